#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

from check_floorplan import Netlist, Report, box_of, overlap, read_config, read_def, read_lef

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--share", type=float, default=2.0)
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
    cell_area = sum(area(name) for name in cells)
    share = 100.0 * spare_area / cell_area
    report.check(share >= options.share, f"spare cells {spare_area:.0f} um2, {share:.2f}% of {cell_area:.0f} um2 of cells "
                 f"(at least {options.share:.0f}%)")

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
    gated = []
    for flop in flops.values():
        port, inverted, path = netlist.clock_path(flop)
        if port != "clk_core" or inverted or any(not CLOCK_TREE_CELLS.fullmatch(cell) for cell in path):
            gated.append(f"{flop} ({port}, {' '.join(path) or 'no cells'})")
    report.check(not gated, f"every spare flop clocked by an ungated clk_core leaf ({len(gated)} not"
                 f"{': ' + gated[0] if gated else ''})")

    # CHAINS
    chained = {flop for chain, _ in netlist.chains().values() for flop in chain}
    missing = [flop for flop in flops.values() if flop not in chained]
    report.check(not missing, f"every spare flop is in a scan chain ({len(missing)} left out"
                 f"{': ' + missing[0] if missing else ''})")

    print(f"{report.failures} failed" if report.failures else "spare cell targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
