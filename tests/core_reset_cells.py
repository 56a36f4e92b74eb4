import argparse
import re
import sys

CELL = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\(")
KEPT = re.compile(r"\$_\w+_$")


def read_flops(netlist):
    flops = {}
    with open(netlist) as source:
        for line in source:
            match = CELL.match(line)
            if not match or "df" not in match.group(1):
                continue
            cell, instance = match.groups()
            flops[KEPT.sub("", instance)] = (cell, instance)
    return flops


def read_record(path):
    count = {}
    with open(path) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 4 and fields[0] == "core_settle" and fields[1].startswith("count_flop_"):
                count[int(fields[1][len("count_flop_"):])] = (fields[3], fields[2])
    return count


def pin(instance, name):
    return f"dut.\\{instance} .{name}"


def main():
    parser = argparse.ArgumentParser(description="Name the port's and the core's flops for tests/core_reset_tb.sv.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--record", help="ECO record whose core_settle count flops are the settle count")
    parser.add_argument("--expect-settle", action="store_true", help="fail unless the settle count is found")
    args = parser.parse_args()

    flops = read_flops(args.netlist)
    missing = []

    def flop(name):
        if name not in flops:
            missing.append(name)
            return ("", name)
        return flops[name]

    def vector(prefix, width):
        return "{" + ", ".join(pin(flop(f"{prefix}[{bit}]")[1], "Q") for bit in reversed(range(width))) + "}"

    lines = ["`define NETLIST"]
    lines.append(f"`define CORE_RESET_N {pin(flop('u_core_reset.stages[1]')[1], 'Q')}")
    lines.append(f"`define REG_RESET_N {pin(flop('u_reg_reset.stages[1]')[1], 'Q')}")
    lines.append(f"`define ACCESS_STATE {vector('u_control_page.state', 3)}")
    lines.append(f"`define DONE_FIRST {pin(flop('u_config_port.u_done_sync.first_stage')[1], 'Q')}")
    lines.append(f"`define DONE_SYNCED {pin(flop('u_config_port.u_done_sync.synced')[1], 'Q')}")
    lines.append(f"`define HELD_WRITE {pin(flop('u_config_port.held_write')[1], 'Q')}")
    lines.append(f"`define HELD_ADDRESS {vector('u_config_port.held_address', 16)}")
    lines.append(f"`define HELD_DATA {vector('u_config_port.held_data', 32)}")
    lines.append(f"`define CORE_READ_DATA {vector('u_control_page.read_data', 32)}")
    for name, register in (("REQUEST", "u_config_port.request"), ("ACK", "u_config_port.reg_ack")):
        cell, instance = flop(register)
        lines.append(f"`define {name}_Q {pin(instance, 'Q')}")
        lines.append(f"`define {name}_D {pin(instance, 'D')}")
        if cell.startswith("sky130_fd_sc_hd__sdf"):
            lines.append(f"`define {name}_SCE {pin(instance, 'SCE')}")

    # SETTLE COUNT
    # Synthesis keeps the count under its register name, and an ECO records the spare flops that it took.
    settle = {bit: flops[f"u_control_page.settle_count[{bit}]"] for bit in range(3)
              if f"u_control_page.settle_count[{bit}]" in flops}
    if args.record:
        for bit, (cell, instance) in read_record(args.record).items():
            if KEPT.sub("", instance) not in flops:
                missing.append(f"{instance} (settle count bit {bit} in {args.record})")
            settle[bit] = (cell, instance)
    if settle:
        if sorted(settle) != [0, 1, 2]:
            sys.exit(f"settle count flops {sorted(settle)} found, three expected")
        lines.append("`define SETTLE_COUNT {" + ", ".join(pin(settle[bit][1], "Q") for bit in (2, 1, 0)) + "}")

    if args.expect_settle and not settle:
        missing.append("u_control_page.settle_count")
    if missing:
        sys.exit(f"{args.netlist}: no flop for " + ", ".join(missing))
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(flops)} flops read, settle count {'found' if settle else 'absent'}")


if __name__ == "__main__":
    main()
