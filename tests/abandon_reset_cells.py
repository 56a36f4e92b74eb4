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
            instance = match.group(2)
            flops[KEPT.sub("", instance)] = instance
    return flops


def pin(instance, name):
    return f"dut.\\{instance} .{name}"


def main():
    parser = argparse.ArgumentParser(description="Name the port's and the core's flops for tests/abandon_reset_tb.sv.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    flops = read_flops(args.netlist)
    missing = []

    def q(name):
        if name not in flops:
            missing.append(name)
            return pin(name, "Q")
        return pin(flops[name], "Q")

    def vector(prefix, width):
        return "{" + ", ".join(q(f"{prefix}[{bit}]") for bit in reversed(range(width))) + "}"

    lines = ["`define NETLIST"]
    lines.append(f"`define REQUEST_Q {q('u_config_port.request')}")
    lines.append(f"`define HELD_WRITE {q('u_config_port.held_write')}")
    lines.append(f"`define HELD_ADDRESS {vector('u_config_port.held_address', 16)}")
    lines.append(f"`define HELD_DATA {vector('u_config_port.held_data', 32)}")
    lines.append(f"`define ACCESS_STATE {vector('u_control_page.state', 3)}")
    lines.append(f"`define RUN_Q {q('u_control_page.run')}")
    lines.append(f"`define CORE_READ_DATA {vector('u_control_page.read_data', 32)}")

    # BUSY is a gate, so it is rebuilt from the flops that it ORs
    busy = [q("u_segment_input.input_a"), q("u_segment_input.input_b")]
    busy += [q(f"u_crossing_track.stage[{bit}]") for bit in range(2, 16)]
    lines.append("`define BUSY (" + " | ".join(busy) + ")")

    # PORT CONTROLS
    lines.append(f"`define TABLE_ACCESS {q('u_control_page.table_access')}")
    lines.append(f"`define TABLE_SELECT_N {vector('u_control_page.table_select_n', 7)}")
    lines.append(f"`define TABLE_WRITE_N {q('u_control_page.table_write_n')}")
    lines.append(f"`define TABLE_ROW {vector('u_control_page.table_row', 10)}")
    lines.append(f"`define TABLE_DATA {vector('u_control_page.table_data', 32)}")
    lines.append(f"`define WEIGHT_READ {q('u_control_page.weight_read')}")
    lines.append(f"`define WEIGHT_WRITE {vector('u_control_page.weight_write', 10)}")
    lines.append(f"`define WEIGHT_NUMBER {vector('u_control_page.weight_number', 4)}")
    lines.append(f"`define WEIGHT_PATTERN {vector('u_control_page.weight_pattern', 4)}")

    if missing:
        sys.exit(f"{args.netlist}: no flop for " + ", ".join(missing))
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(flops)} flops read")


if __name__ == "__main__":
    main()
