#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

from check_floorplan import Netlist, Report, box_of, overlap, read_config, read_def, read_lef

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
SPARE_GATE = re.compile(r"^spare_gate_\d+_\d+$")
SPARE_GATE_TIE = re.compile(r"^spare_gate_\d+_\d+_(tie|hold)$")
SPARE_GATE_NET = re.compile(r"^(spare_gate_\d+_\d+)_(low|enable|clock)$")
HOLD_CELLS = re.compile(r"sky130_fd_sc_hd__sdfxtp_\d+")
TILE = 100.0
MACRO_HALO = 10.0
GROUP_SPAN = 50.0
NOT_CELLS = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_")
GROUP = {
    "flop": r"sdfrtp_\d+",
    "mux": r"mux2_\d+",
    "and": r"and2_\d+",
    "nand": r"nand2_\d+",
    "nor": r"nor2_\d+",
    "xor": r"xor2_\d+",
    "inv": r"(clk)?inv_\d+",
}
GROUP_COUNT = {"mux": 2, "inv": 2}
STRONG_INVERTER = 8
CLOCK_TREE_CELLS = re.compile(r"sky130_fd_sc_hd__\w*(buf|inv)\w*_\d+")
CLOCK_GATE_CELLS = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+")
SPARE_GATE_CELLS = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+")
TIE_CELLS = re.compile(r"sky130_fd_sc_hd__conb_\d+")


def free_spans(design, core, keepout, closed):
    """Row stretches clear of macros, their halo and the keep-out, by tile."""
    spans = collections.defaultdict(list)
    for _, x0, y, x1 in design["rows"]:
        row = [x0, y, x1, y + 2.72]
        pieces = [(x0, x1)]
        for box in closed + [keepout]:
            if box[1] < row[3] - 1e-6 and row[1] < box[3] - 1e-6:
                pieces = [piece for start, end in pieces
                          for piece in ((start, min(end, box[0])), (max(start, box[2]), end)) if piece[1] - piece[0] > 1e-6]
        line = math.floor((y - core[1]) / TILE + 1e-9)
        if math.floor((y + 2.72 - core[1]) / TILE - 1e-9) != line:
            continue
        for start, end in pieces:
            column = math.floor((start - core[0]) / TILE + 1e-9)
            while core[0] + column * TILE < end - 1e-6:
                left = max(start, core[0] + column * TILE)
                right = min(end, core[0] + (column + 1) * TILE)
                spans[(column, line)].append(right - left)
                column += 1
    return spans


def source_port(netlist, net):
    """The port behind a net through buffers and inverters, and whether the way inverts."""
    inverted = False
    for _ in range(256):
        drivers = netlist.drivers.get(net)
        if not drivers:
            return None, inverted
        source, pin = drivers[0]
        if source == "PIN":
            return pin, inverted
        output = netlist.repeater_output(source)
        if output is None:
            return None, inverted
        inverted ^= output == "Y"
        net = netlist.pin_net.get((source, "A"))
    return None, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--share", type=float, default=2.0)
    parser.add_argument("--opened", action="store_true", help="accept spare gates that a respin opened")
    options = parser.parse_args()

    settings = read_config(options.config)
    masters = read_lef(options.lef)
    design = read_def(options.def_file)
    netlist = Netlist(design, masters)
    report = Report()

    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    keepout_x = core[0] + math.ceil(float(settings["KEEPOUT_WIDTH_SHARE"]) * core_width / 0.46 - 1e-6) * 0.46
    keepout_y = core[1] + math.ceil(float(settings["KEEPOUT_HEIGHT_SHARE"]) * core_height / 2.72 - 1e-6) * 2.72
    keepout = [core[0] - 1e3, core[1] - 1e3, keepout_x, keepout_y]

    # GROUPS
    groups = collections.defaultdict(list)
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if match:
            groups[(int(match.group(1)), int(match.group(2)))].append(name)
    gates = sorted(name for name in design["components"] if SPARE_GATE.match(name))
    gate_ties = sorted(name for name in design["components"] if SPARE_GATE_TIE.match(name))
    report.check(bool(groups), f"{len(groups)} spare groups found")
    if not groups:
        print("1 failed")
        return 1

    incomplete = []
    flops = {}
    for tile, names in sorted(groups.items()):
        kinds = collections.Counter()
        strong = False
        for name in names:
            master = netlist.master_of(name).replace("sky130_fd_sc_hd__", "")
            for kind, pattern in GROUP.items():
                if re.fullmatch(pattern, master):
                    kinds[kind] += 1
                    if kind == "flop":
                        flops[tile] = name
                    if kind == "inv" and int(master.rsplit("_", 1)[1]) >= STRONG_INVERTER:
                        strong = True
        short = [kind for kind in GROUP if kinds[kind] < GROUP_COUNT.get(kind, 1)]
        if short or not strong:
            incomplete.append(f"spare_{tile[0]}_{tile[1]} lacks {' '.join(short) or 'a strong inverter'}")
    report.check(not incomplete, f"every group has a scan flop, two muxes, AND2, NAND2, NOR2, XOR2 and two inverters, "
                 f"one strong ({len(incomplete)} short{': ' + incomplete[0] if incomplete else ''})")

    # AREA SHARE
    def area(name):
        width, height = masters[netlist.master_of(name)]["size"]
        return width * height
    cells = [name for name, component in design["components"].items()
             if masters[component["master"]]["class"] == "CORE" and not NOT_CELLS.match(component["master"])]
    spare_area = sum(area(name) for names in groups.values() for name in names)
    spare_area += sum(area(name) for name in gates + gate_ties)
    cell_area = sum(area(name) for name in cells)
    share = 100.0 * spare_area / cell_area
    report.check(share >= options.share, f"spare cells {spare_area:.0f} um2 with {len(gates)} spare gates and "
                 f"{len(gate_ties)} gate ties and hold flops, {share:.2f}% of {cell_area:.0f} um2 of cells (at least {options.share:.0f}%)")

    # COVER
    # Every 100 um square of the core with a row stretch of 50 um clear of macros, their halo and the keep-out
    # is free core and needs a group with its flop inside the square.
    closed = []
    for name, component in design["components"].items():
        if component["status"] and masters[component["master"]]["class"] == "BLOCK":
            box = box_of(component, masters)
            closed.append([box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO])
    spans = free_spans(design, core, keepout, closed)
    free_tiles = sorted(tile for tile, lengths in spans.items() if max(lengths) >= GROUP_SPAN)
    placed = set()
    for tile, flop in flops.items():
        component = design["components"][flop]
        placed.add((math.floor((component["x"] - core[0]) / TILE), math.floor((component["y"] - core[1]) / TILE)))
    uncovered = [tile for tile in free_tiles if tile not in placed]
    report.check(not uncovered, f"{len(free_tiles)} squares of free core, {len(free_tiles) - len(uncovered)} with a spare flop"
                 f"{': none at ' + str(uncovered[0]) if uncovered else ''}")

    # CLOCKS
    ungated = []
    behind = collections.defaultdict(list)
    astray = []
    functional = []
    for flop in sorted(flops.values()):
        port, inverted, steps = netlist.clock_trace(flop)
        spare_gates = [instance for instance, cell in steps
                       if SPARE_GATE.match(instance) and SPARE_GATE_CELLS.fullmatch(cell)]
        others = [(instance, cell) for instance, cell in steps if instance not in spare_gates]
        clock_gates = [f"{instance} ({cell.replace('sky130_fd_sc_hd__', '')})" for instance, cell in others
                       if CLOCK_GATE_CELLS.fullmatch(cell)]
        if clock_gates:
            functional.append(f"{flop} behind {' '.join(clock_gates)}")
        elif (port != "clk_core" or inverted or len(spare_gates) > 1
              or any(not CLOCK_TREE_CELLS.fullmatch(cell) for _, cell in others)):
            astray.append(f"{flop} ({port}, {' '.join(cell for _, cell in steps) or 'no cells'})")
        elif spare_gates:
            behind[spare_gates[0]].append(flop)
        else:
            ungated.append(flop)
    report.check(not astray, f"every spare flop on the rising edge of clk_core through clock buffers and at most one "
                 f"spare gate ({len(ungated)} on ungated leaves, {sum(map(len, behind.values()))} behind spare gates, "
                 f"{len(astray)} not{': ' + astray[0] if astray else ''})")
    report.check(not functional, f"no spare flop behind a functional clock gate ({len(functional)} found"
                 f"{': ' + functional[0] if functional else ''})")

    # SPARE GATES
    # Closed but for scan shift
    loose = []
    opened = []
    for gate in gates:
        master = netlist.master_of(gate)
        if not SPARE_GATE_CELLS.fullmatch(master):
            loose.append(f"{gate} is {master}")
            continue
        tie, hold, low, held = f"{gate}_tie", f"{gate}_hold", f"{gate}_low", f"{gate}_enable"
        # Timing repair may buffer the enable on its way from the hold flop.
        enable = netlist.pin_net.get((gate, "GATE"))
        for _ in range(16):
            drivers = netlist.drivers.get(enable, [])
            if enable == held or len(drivers) != 1 or drivers[0][0] == "PIN":
                break
            if netlist.repeater_output(drivers[0][0]) != "X":
                break
            enable = netlist.pin_net.get((drivers[0][0], "A"))
        tie_drivers = netlist.drivers.get(low, [])
        hold_drivers = netlist.drivers.get(held, [])
        if enable != held and options.opened and enable:
            opened.append(f"{gate} by {enable}")
        elif enable != held:
            loose.append(f"{gate} GATE on {enable or 'no net'}")
        elif hold_drivers != [(hold, "Q")] or not HOLD_CELLS.fullmatch(netlist.master_of(hold)):
            loose.append(f"{held} driven by {' '.join(f'{instance}/{pin}' for instance, pin in hold_drivers) or 'nothing'}")
        if hold in design["components"]:
            port, inverted, steps = netlist.clock_trace(hold)
            if netlist.pin_net.get((hold, "D")) != low:
                loose.append(f"{hold} D on {netlist.pin_net.get((hold, 'D')) or 'no net'}")
            elif port != "clk_core" or inverted or any(not CLOCK_TREE_CELLS.fullmatch(cell) for _, cell in steps):
                loose.append(f"{hold} not on an ungated clk_core leaf")
        else:
            loose.append(f"{gate} has no {hold}")
        if tie_drivers != [(tie, "LO")] or not TIE_CELLS.fullmatch(netlist.master_of(tie)):
            loose.append(f"{low} driven by {' '.join(f'{instance}/{pin}' for instance, pin in tie_drivers) or 'nothing'}")
        port, inverted = source_port(netlist, netlist.pin_net.get((gate, "SCE")))
        if port != "scan_en" or inverted:
            loose.append(f"{gate} SCE from {port or 'no port'}{' inverted' if inverted else ''}")
    # A gate folded away by synthesis or repair leaves its tie cell or nets behind.
    loose += [f"{tie} without its gate" for tie in gate_ties if tie.rsplit("_", 1)[0] not in gates]
    for net in sorted(design["nets"]):
        match = SPARE_GATE_NET.match(net)
        if match and match.group(1) not in gates:
            loose.append(f"net {net} without its gate")
    report.check(not loose, f"{len(gates)} spare gates, each with GATE on its own hold flop, whose data input is "
                 f"tied low, and SCE on scan_en "
                 f"({len(loose)} faults{': ' + '; '.join(loose) if loose else ''}"
                 f"{'; opened: ' + '; '.join(opened) if opened else ''})")
    idle = [gate for gate in gates if not behind.get(gate)]
    report.check(not idle, f"every spare gate clocks a spare flop ({len(idle)} clock none"
                 f"{': ' + ' '.join(idle) if idle else ''})")

    # CHAINS
    chained = {flop for chain, _ in netlist.chains().values() for flop in chain}
    missing = [flop for flop in flops.values() if flop not in chained]
    report.check(not missing, f"every spare flop is in a scan chain ({len(missing)} left out"
                 f"{': ' + missing[0] if missing else ''})")

    print(f"{report.failures} failed" if report.failures else "spare cell targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
