import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEPT = re.compile(r"\$_\w+_$")
RESET_PINS = ("RESET_B", "SET_B")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK")


def read_cells(netlist):
    cells = []
    loads = collections.Counter()
    tied_high = set()
    with open(netlist) as source:
        text = source.read()
    for match in INSTANCE.finditer(text):
        cell, instance, body = match.groups()
        pins = {name: net.strip() for name, net in PIN.findall(body)}
        for name, net in pins.items():
            if name not in OUTPUT_PINS:
                loads[net] += 1
        if cell.startswith("sky130_fd_sc_hd__conb") and "HI" in pins:
            tied_high.add(pins["HI"])
        cells.append((cell, instance.lstrip("\\"), pins))
    return cells, loads, tied_high


def read_record(path):
    flops = []
    with open(path) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 4 and "df" in fields[3]:
                flops.append((f"{fields[0]}.{fields[1]}", fields[2]))
    return flops


def name_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin(instance, name):
    return f"dut.\\{instance} .{name}"


# Next value and forced pins of a flop without reset, by its pins: scan flops load SCD while SCE is high,
# flops with an enable keep Q while DE is low.
def next_value(instance, pins):
    value = pin(instance, "D")
    if "DE" in pins:
        value = f"({pin(instance, 'DE')} ? {value} : {pin(instance, 'Q')})"
    if "SCE" in pins:
        value = f"({pin(instance, 'SCE')} ? {pin(instance, 'SCD')} : {value})"
    return value


# D takes a constant on either branch, because a force to a constant costs the simulator far less than a
# force to a variable
def forced_pins(instance, pins, index):
    data = pin(instance, "D")
    forces = [f"if (VALUE[{index}]) force {data} = 1'b1; else force {data} = 1'b0;"]
    if "DE" in pins:
        forces.append(f"force {pin(instance, 'DE')} = 1'b1;")
    if "SCE" in pins:
        forces.append(f"force {pin(instance, 'SCE')} = 1'b0;")
    return forces


def released_pins(instance, pins):
    return [f"release {pin(instance, name)} ;" for name in ("D", "DE", "SCE") if name in pins]


def macro(name, lines):
    return f"`define {name} \\\n" + " \\\n".join(f"  {line}" for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Name the control page's flops without reset for "
                                                 "tests/table_reset_tb.sv.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--record", help="ECO record, whose flops without reset are forced too")
    args = parser.parse_args()

    cells, loads, tied_high = read_cells(args.netlist)
    flops = {KEPT.sub("", instance): (cell, instance, pins) for cell, instance, pins in cells if "df" in cell}
    missing = []

    def flop(name):
        if name not in flops:
            missing.append(name)
            return ("", name, {})
        return flops[name]

    def vector(prefix, width):
        return "{" + ", ".join(pin(flop(f"{prefix}[{bit}]")[1], "Q") for bit in reversed(range(width))) + "}"

    lines = ["`define NETLIST"]
    lines.append(f"`define CORE_RESET_N {pin(flop('u_core_reset.stages[1]')[1], 'Q')}")
    lines.append(f"`define ACCESS_STATE {vector('u_control_page.state', 3)}")
    lines.append(f"`define CORE_REQUEST {pin(flop('u_config_port.u_request_sync.synced')[1], 'Q')}")

    # LOOSE FLOPS
    # Every flop of the control page without a reset pin, or with it tied inactive, in name order, and the
    # ECO's flops of that kind, which keep the names of their spare cells
    def without_reset(pins):
        return all(pins[reset] in tied_high for reset in RESET_PINS if reset in pins)

    named = [(name[len("u_control_page."):], flops[name]) for name in sorted(flops, key=name_order)
             if name.startswith("u_control_page.")]
    if args.record:
        for role, instance in read_record(args.record):
            if KEPT.sub("", instance) not in flops:
                missing.append(f"{instance} ({role} in {args.record})")
                continue
            named.append((f"{role} ({instance})", flops[KEPT.sub("", instance)]))
    loose = []
    for name, (cell, instance, pins) in named:
        if not without_reset(pins):
            continue
        if "D" not in pins or "Q" not in pins:
            sys.exit(f"{args.netlist}: {instance} ({cell}) has no D or no Q pin")
        loose.append((name, cell, instance, pins))
    if not loose:
        missing.append("u_control_page flops without reset")
    if missing:
        sys.exit(f"{args.netlist}: no flop for " + ", ".join(missing))

    # The simulator forces the net on a D pin, so flops that share one take a single draw, and the bench
    # checks every Q after the edge for the other loads of a forced net.
    first_on_net = {}
    groups = []
    shared = 0
    for index, (name, cell, instance, pins) in enumerate(loose):
        net = pins["D"]
        groups.append(first_on_net.setdefault(net, index))
        if loads[net] > 1:
            shared += 1

    count = len(loose)
    lines.append(f"`define LOOSE_FLOPS {count}")
    lines.append("`define LOOSE_NAMES '{" + ", ".join(f'"{name}"' for name, *_ in loose) + "}")
    lines.append("`define LOOSE_GROUPS '{" + ", ".join(str(group) for group in groups) + "}")
    lines.append(macro("LOOSE_NEXT", ["{" + ", ".join(next_value(instance, pins)
                                                      for _, _, instance, pins in reversed(loose)) + "}"]))
    lines.append(macro("LOOSE_Q", ["{" + ", ".join(pin(instance, "Q") for _, _, instance, _ in reversed(loose)) + "}"]))
    force_lines = []
    release_lines = []
    for index, (_, _, instance, pins) in enumerate(loose):
        force_lines.append(f"if (PICK[{index}]) begin " + " ".join(forced_pins(instance, pins, index)) + " end")
        release_lines.append(f"if (PICK[{index}]) begin " + " ".join(released_pins(instance, pins)) + " end")
    lines.append(macro("LOOSE_FORCE(VALUE, PICK)", force_lines))
    lines.append(macro("LOOSE_RELEASE(PICK)", release_lines))

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    kinds = collections.Counter(cell for _, cell, _, _ in loose)
    print(f"{args.output}: {count} flops without reset ("
          + ", ".join(f"{number} {cell}" for cell, number in sorted(kinds.items()))
          + f"), {shared} with other loads on the D net, {count - len(set(groups))} sharing a D net")


if __name__ == "__main__":
    main()
