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
    inside = [name for name, component in placed.items() if overlap(box_of(component, masters), keepout)]
    report.check(not inside, f"no instance in the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")
    rows_inside = [row for row in rows if row[2] < keepout_y - 1e-6 and row[1] < keepout_x - 1e-6]
    report.check(not rows_inside, f"no row in the keep-out ({len(rows_inside)} found)")

    # UTILIZATION
    core_area = core_width * core_height
    keepout_area = (keepout_x - core[0]) * (keepout_y - core[1])
    used = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1] for component in placed.values())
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


def check_chains(design, masters, report):
    drivers = {}
    loads = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                port_direction = design["pins"].get(pin, {}).get("direction", "INPUT")
                (drivers if port_direction == "INPUT" else loads).setdefault(net, []).append((instance, pin))
                continue
            master = masters[design["components"][instance]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((instance, pin))

    def master_of(instance):
        return design["components"][instance]["master"]

    def is_scan_flop(instance):
        return re.match(r"sky130_fd_sc_hd__sdf", master_of(instance)) is not None

    def repeater_output(instance):
        master = master_of(instance)
        if re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)", master):
            return "X"
        if re.match(r"sky130_fd_sc_hd__(inv|clkinv)_", master):
            return "Y"
        return None

    def clock_port(instance):
        net = pin_net.get((instance, "CLK"))
        inverted = False
        for _ in range(64):
            if net is None or net not in drivers:
                return None, inverted
            source, pin = drivers[net][0]
            if source == "PIN":
                return pin, inverted
            cell = master_of(source)
            if "inv" in cell:
                inverted = not inverted
            net = pin_net.get((source, CLOCK_GATE_INPUT if "dlclkp" in cell else "A"))
        return None, inverted

    def next_in_chain(net):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif pin == "SCD" and is_scan_flop(instance):
                found.append((instance, "SCD"))
            elif pin in BUFFER_INPUTS and repeater_output(instance):
                output = pin_net.get((instance, repeater_output(instance)))
                found.extend(next_in_chain(output) if output else [])
        return found

    flops = sorted(instance for instance, component in design["components"].items() if is_scan_flop(instance))
    chained = set()
    lengths = {}
    for index in range(9):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        chain = []
        end = None
        while net is not None and len(chain) <= len(flops):
            steps = next_in_chain(net)
            flop_steps = [step for step in steps if step[0] != "PIN"]
            port_steps = [step for step in steps if step[0] == "PIN" and step[1].startswith("scan_out")]
            if flop_steps:
                instance = flop_steps[0][0]
                chain.append(instance)
                net = pin_net.get((instance, "Q"))
            else:
                end = port_steps[0][1] if port_steps else None
                net = None
        clocks = {clock_port(instance) for instance in chain}
        wanted = "clk_reg" if index == 8 else "clk_core"
        report.check(end == f"scan_out[{index}]" and chain != [],
                     f"chain {index}: {len(chain)} flops from scan_in[{index}] to {end}")
        report.check(clocks == {(wanted, False)}, f"chain {index} runs on the rising edge of {wanted} only")
        chained.update(chain)
        lengths[index] = len(chain)
        if chain:
            last = chain[-1]
            source_net = pin_net.get((last, "D"))
            source = drivers.get(source_net, [("", "")])[0][0] if source_net else ""
            tied = source in design["components"] and "conb" in master_of(source)
            crossing = source == "PIN" or tied or (source in design["components"] and is_scan_flop(source)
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
