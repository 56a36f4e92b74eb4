#!/usr/bin/env python3
import argparse
import math
import re
import sys

ALLOWED_ORIENTATIONS = {"N", "S", "FN", "FS"}
TURNED_ORIENTATIONS = {"E", "W", "FE", "FW"}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
BUFFER_INPUTS = {"A"}
CLOCK_GATE_INPUT = "CLK"
FILLERS = re.compile(r"sky130_fd_sc_hd__(fill|decap)_")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def statements(section):
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def read_def(path):
    text = open(path).read().replace("\\", "")
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}}
    design["units"] = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    scale = design["units"]
    box = [float(value) / scale for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = box

    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y = float(match.group(3)) / scale, float(match.group(4)) / scale
        count, step = int(match.group(6)), float(match.group(8)) / scale
        design["rows"].append((match.group(2), x, y, x + count * step))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        component = {"master": words[1], "status": None}
        if place:
            component.update(status=place.group(1), x=float(place.group(2)) / scale,
                             y=float(place.group(3)) / scale, orient=place.group(4))
        design["components"][words[0]] = component

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        name = statement.split()[0]
        pin = {"net": None, "layers": set(), "use": "SIGNAL", "place": None, "direction": "INPUT"}
        if re.search(r"\+\s*DIRECTION\s+(\S+)", statement):
            pin["direction"] = re.search(r"\+\s*DIRECTION\s+(\S+)", statement).group(1)
        if re.search(r"\+\s*NET\s+(\S+)", statement):
            pin["net"] = re.search(r"\+\s*NET\s+(\S+)", statement).group(1)
        if re.search(r"\+\s*USE\s+(\S+)", statement):
            pin["use"] = re.search(r"\+\s*USE\s+(\S+)", statement).group(1)
        pin["layers"] = set(re.findall(r"\+\s*LAYER\s+(\S+)", statement))
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        if place:
            pin["place"] = (float(place.group(1)) / scale, float(place.group(2)) / scale)
        design["pins"][name] = pin

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        words = statement.split()
        kind = words[0]
        layer = words[1] if kind == "LAYER" else None
        soft = "SOFT" in words
        for rect in re.finditer(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement):
            box = [float(value) / scale for value in rect.groups()]
            design["blockages"].append({"kind": kind, "layer": layer, "soft": soft, "box": box})

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        name = statement.split()[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    return design


ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"}


def wire_boxes(section, special):
    """Boxes of the wires and vias in a NETS or SPECIALNETS section, by layer and net."""
    for statement in statements(section):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        net = tokens[0]
        layer = None
        width = 0.0
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ROUTE_KEYWORDS and index + 1 < len(tokens):
                layer = tokens[index + 1]
                index += 2
                last = None
                width = 0.0
                if special and index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
                    width = float(tokens[index])
                    index += 1
                continue
            if token == "RECT" and layer and index + 6 < len(tokens) and tokens[index + 1] == "(":
                if last is not None:
                    values = [float(value) for value in tokens[index + 2:index + 6]]
                    yield layer, net, [last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]]
                index += 7
                continue
            if token == "(" and layer:
                end = tokens.index(")", index)
                words = tokens[index + 1:end]
                x = last[0] if words[0] == "*" else float(words[0])
                y = last[1] if words[1] == "*" else float(words[1])
                point = (x, y)
                if last is None:
                    yield layer, net, [x - width / 2, y - width / 2, x + width / 2, y + width / 2]
                else:
                    yield layer, net, [min(last[0], x) - width / 2, min(last[1], y) - width / 2,
                                       max(last[0], x) + width / 2, max(last[1], y) + width / 2]
                last = point
                index = end + 1
                continue
            if token == "+" and (tokens[index + 1] if index + 1 < len(tokens) else "") not in ROUTE_KEYWORDS | {"SHAPE", "MASK"}:
                layer = None
            index += 1


def routed_in(path, box):
    """Wires and vias of any net that reach into the box, by layer."""
    text = open(path).read().replace("\\", "")
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    found = {}
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        section = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        for layer, net, shape in wire_boxes(section.group(1) if section else "", special):
            shape = [value / scale for value in shape]
            if shape[0] < box[2] - 1e-3 and box[0] < shape[2] - 1e-3 and shape[1] < box[3] - 1e-3 and box[1] < shape[3] - 1e-3:
                found.setdefault(layer, []).append(net)
    return found


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in TURNED_ORIENTATIONS:
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=46.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--routed", action="store_true")
    options = parser.parse_args()

    settings = read_config(options.config)
    masters = read_lef(options.lef)
    design = read_def(options.def_file)
    report = Report()

    # SETTINGS
    report.check(settings.get("MAX_ROUTING_LAYER") == "met4",
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, signals stay on met1 to met4")
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    report.check(abs(core_width / core_height - 1.4) <= 0.05, f"core {core_width:.2f} x {core_height:.2f} um, aspect {core_width / core_height:.3f}")

    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    report.check(not unknown, f"every master has a LEF view{': missing ' + ' '.join(unknown[:5]) if unknown else ''}")
    if unknown:
        return 1
    unplaced = [name for name, component in design["components"].items() if component["status"] is None]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    placed = {name: component for name, component in design["components"].items() if component["status"]}

    # KEEP-OUT
    rows = design["rows"]
    keepout_x = core[0] + math.ceil(float(settings["KEEPOUT_WIDTH_SHARE"]) * core_width / SITE_WIDTH - 1e-6) * SITE_WIDTH
    keepout_y = core[1] + math.ceil(float(settings["KEEPOUT_HEIGHT_SHARE"]) * core_height / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
    keepout = [core[0], core[1], keepout_x, keepout_y]
    placement_blocks = [blockage["box"] for blockage in design["blockages"] if blockage["kind"] == "PLACEMENT" and not blockage["soft"]]
    report.check(any(covers(box, keepout) for box in placement_blocks),
                 f"keep-out {keepout_x - core[0]:.2f} x {keepout_y - core[1]:.2f} um has a hard placement blockage")
    for layer in ROUTING_LAYERS:
        boxes = [blockage["box"] for blockage in design["blockages"] if blockage["kind"] == "LAYER" and blockage["layer"] == layer]
        report.check(any(covers(box, keepout) for box in boxes), f"keep-out has a routing blockage on {layer}")
    # Before legalization a cell may overlap the edge by part of its width, so there its centre counts.
    def in_keepout(component):
        box = box_of(component, masters)
        if options.routed or component["status"] != "PLACED":
            return overlap(box, keepout)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]
    inside = [name for name, component in placed.items() if in_keepout(component)]
    report.check(not inside, f"no instance in the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")
    rows_inside = [row for row in rows if row[2] < keepout_y - 1e-6 and row[1] < keepout_x - 1e-6]
    report.check(not rows_inside, f"no row in the keep-out ({len(rows_inside)} found)")
    if options.routed:
        # The keep-out reaches the die edges on the west and south, so a wire there would pass the PLL.
        wires = routed_in(options.def_file, [design["die"][0], design["die"][1], keepout_x, keepout_y])
        for layer in ROUTING_LAYERS:
            nets = sorted(set(wires.get(layer, [])))
            report.check(not nets, f"no wire or via on {layer} in the keep-out ({len(nets)} nets{': ' + nets[0] if nets else ''})")

    # UTILIZATION
    core_area = core_width * core_height
    keepout_area = (keepout_x - core[0]) * (keepout_y - core[1])
    counted = [component for component in placed.values() if not FILLERS.match(component["master"])]
    used = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1] for component in counted)
    utilization = 100.0 * used / (core_area - keepout_area)
    report.check(abs(utilization - options.utilization) <= options.tolerance,
                 f"utilization {utilization:.1f}% (cells, taps and macros {used:.0f} um2 over {core_area - keepout_area:.0f} um2), "
                 f"planned {options.utilization:.0f}% within {options.tolerance:.0f} points")

    # MACROS
    macros = {name: component for name, component in placed.items() if masters[component["master"]]["class"] == "BLOCK"}
    report.check(len(macros) == 7, f"{len(macros)} macros placed, 7 planned")
    for name, component in sorted(macros.items()):
        box = box_of(component, masters)
        report.check(component["orient"] in ALLOWED_ORIENTATIONS, f"{name} orientation {component['orient']}")
        report.check(component["status"] in {"FIXED", "FIRM"}, f"{name} is fixed")
        report.check(covers(core, box), f"{name} lies inside the core")
        report.check(not overlap(box, keepout), f"{name} stays out of the keep-out")
        report.check(all(abs(value * 200 - round(value * 200)) < 1e-6 for value in box[:2]), f"{name} lies on the 5 nm grid")
        others = [other for other, placed_other in macros.items() if other != name and overlap(box, box_of(placed_other, masters))]
        report.check(not others, f"{name} overlaps no other macro")

    # PINS
    die = design["die"]
    expected_sides = [(r"^st", "north"), (r"^cand_", "east"), (r"^(reg_|clk_|rst_|scan_|test_mode)", "south")]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        if pin["place"] is None:
            report.check(False, f"pin {name} is placed")
            continue
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = next((edge for pattern, edge in expected_sides if re.match(pattern, name)), None)
        if wanted is None:
            report.check(False, f"pin {name} has a planned side")
            continue
        if side != wanted:
            report.check(False, f"pin {name} on the {side} edge, planned {wanted}")
        if not pin["layers"] <= SIGNAL_LAYERS:
            report.check(False, f"pin {name} on {' '.join(sorted(pin['layers']))}, signals stay on met1 to met4")
    signal_pins = [name for name, pin in design["pins"].items() if pin["use"] not in {"POWER", "GROUND"}]
    report.check(True, f"{len(signal_pins)} signal pins checked for side and layer")
    if "clk_core" in design["pins"] and design["pins"]["clk_core"]["place"]:
        x = design["pins"]["clk_core"]["place"][0]
        channel = float(settings.get("MACRO_CHANNEL", 60))
        report.check(keepout_x <= x <= keepout_x + channel, f"clk_core at x = {x:.2f} um, beside the keep-out ({keepout_x:.2f} um)")
    else:
        report.check(False, "clk_core is placed")

    # SCAN CHAINS
    check_chains(design, masters, report)

    print(f"{report.failures} failed" if report.failures else "floorplan and scan targets met")
    return 1 if report.failures else 0


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    port_direction = design["pins"].get(pin, {}).get("direction", "INPUT")
                    (self.drivers if port_direction == "INPUT" else self.loads).setdefault(net, []).append((instance, pin))
                    continue
                master = masters[design["components"][instance]["master"]]
                direction = master["pins"].get(pin, {}).get("direction", "INPUT")
                (self.drivers if direction == "OUTPUT" else self.loads).setdefault(net, []).append((instance, pin))

    def master_of(self, instance):
        return self.design["components"][instance]["master"]

    def is_scan_flop(self, instance):
        return re.match(r"sky130_fd_sc_hd__sdf", self.master_of(instance)) is not None

    def repeater_output(self, instance):
        master = self.master_of(instance)
        if re.match(r"sky130_fd_sc_hd__(buf_|clkbuf_|bufbuf_|dlygate|dlymetal|clkdlybuf)", master):
            return "X"
        if re.match(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)_", master):
            return "Y"
        return None

    def clock_trace(self, instance):
        """The port behind a clock pin, whether the way inverts, and each instance on the way with its master."""
        net = self.pin_net.get((instance, "CLK"))
        inverted = False
        steps = []
        for _ in range(64):
            if net is None or net not in self.drivers:
                return None, inverted, steps
            source, pin = self.drivers[net][0]
            if source == "PIN":
                return pin, inverted, steps
            cell = self.master_of(source)
            steps.append((source, cell))
            if "inv" in cell:
                inverted = not inverted
            net = self.pin_net.get((source, CLOCK_GATE_INPUT if "dlclkp" in cell else "A"))
        return None, inverted, steps

    def clock_path(self, instance):
        """The port behind a clock pin, whether the way inverts, and the cells on the way."""
        port, inverted, steps = self.clock_trace(instance)
        return port, inverted, [cell for _, cell in steps]

    def clock_port(self, instance):
        port, inverted, _ = self.clock_path(instance)
        return port, inverted

    def next_in_chain(self, net):
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif pin == "SCD" and self.is_scan_flop(instance):
                found.append((instance, "SCD"))
            elif pin in BUFFER_INPUTS and self.repeater_output(instance):
                output = self.pin_net.get((instance, self.repeater_output(instance)))
                found.extend(self.next_in_chain(output) if output else [])
        return found

    def chains(self, count=9):
        """Each chain from its scan input: the flops in order and the port it ends on."""
        flops = [instance for instance in self.design["components"] if self.is_scan_flop(instance)]
        found = {}
        for index in range(count):
            net = self.design["pins"].get(f"scan_in[{index}]", {}).get("net")
            chain = []
            end = None
            while net is not None and len(chain) <= len(flops):
                steps = self.next_in_chain(net)
                flop_steps = [step for step in steps if step[0] != "PIN"]
                port_steps = [step for step in steps if step[0] == "PIN" and step[1].startswith("scan_out")]
                if flop_steps:
                    instance = flop_steps[0][0]
                    chain.append(instance)
                    net = self.pin_net.get((instance, "Q"))
                else:
                    end = port_steps[0][1] if port_steps else None
                    net = None
            found[index] = (chain, end)
        return found


def check_chains(design, masters, report):
    netlist = Netlist(design, masters)
    master_of = netlist.master_of
    clock_port = netlist.clock_port
    flops = sorted(instance for instance in design["components"] if netlist.is_scan_flop(instance))
    chained = set()
    lengths = {}
    for index, (chain, end) in netlist.chains().items():
        clocks = {clock_port(instance) for instance in chain}
        wanted = "clk_reg" if index == 8 else "clk_core"
        report.check(end == f"scan_out[{index}]" and chain != [],
                     f"chain {index}: {len(chain)} flops from scan_in[{index}] to {end}")
        report.check(clocks == {(wanted, False)}, f"chain {index} runs on the rising edge of {wanted} only")
        chained.update(chain)
        lengths[index] = len(chain)
        if chain:
            last = chain[-1]
            source_net = netlist.pin_net.get((last, "D"))
            source = netlist.drivers.get(source_net, [("", "")])[0][0] if source_net else ""
            # Spare flops have tied inputs but are no synchronizer stage.
            tied = source in design["components"] and "conb" in master_of(source) and not last.startswith("spare_")
            report.check(re.match(r"sky130_fd_sc_hd__sdf[rs]", master_of(last)) is not None,
                         f"chain {index} ends on {last}, a flop with a reset, so its scan output is known after reset")
            crossing = source == "PIN" or tied or (source in design["components"] and netlist.is_scan_flop(source)
                                                   and clock_port(source)[0] != clock_port(last)[0])
            report.check(not crossing, f"chain {index} ends on {last}, no first synchronizer stage")
    core_lengths = [lengths[index] for index in range(8)]
    report.check(max(core_lengths) - min(core_lengths) <= 1, f"clk_core chains balanced ({min(core_lengths)} to {max(core_lengths)} flops)")
    missing = [flop for flop in flops if flop not in chained]
    report.check(not missing, f"every scan flop is in a chain ({len(missing)} left out{': ' + missing[0] if missing else ''})")
    plain = [instance for instance in design["components"] if re.match(r"sky130_fd_sc_hd__(df|edf)", master_of(instance))]
    report.check(not plain, f"every flop is a scan flop ({len(plain)} plain)")


if __name__ == "__main__":
    sys.exit(main())
