#!/usr/bin/env python3
import argparse
import re

import random

from eco_nets import Design, fail
from seed_cut_nets import SAMPLES, Sampler, find, q_net

TEMPLATE = "u_control_page.station_disable[0]"


def statement(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    name = re.escape("\\" + instance + " ") if not re.fullmatch(r"\w+", instance) else re.escape(instance) + r"\s"
    match = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M)
    if not match:
        fail(f"no instance {instance} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end + 2


def net_text(net):
    return net if re.fullmatch(r"\w+", net) else f"\\{net} "


# SEED POINTS
# A synthesized netlist need not hold the seed present bit as a net of its own. The cut point of a station is
# then the net of the lanes' seed valid logic that, forced low (or high, in its complement) while the kill
# term is high, gives both lanes' next state as if the station's valid register were low in those samples,
# which is the seed present bit anded with the complement of the kill term.
def seed_point(design, station, lanes):
    valid = q_net(design, f"u_segment_input.valid[{station}]")
    quality = q_net(design, f"u_segment_input.segments[{station * 102 + 10}]")
    targets = [design.net(lane, "D") for lane in lanes]
    cone = []
    for target in targets:
        cone.extend(net for net in design.cone_nets(target) if net not in cone)
    leaves = {net for net in cone if design.leaf(net)}
    if valid not in leaves or quality not in leaves:
        fail(f"the seed valid logic does not read station {station + 1}'s valid and quality registers")
    generator = random.Random(station + 1)
    mask = (1 << SAMPLES) - 1
    values = {net: generator.getrandbits(SAMPLES) for net in leaves}
    kill = generator.getrandbits(SAMPLES) & ~values[quality] & mask
    expected_values = dict(values)
    expected_values[valid] = values[valid] & ~kill & mask
    expected = [Sampler(design, target, leaves).evaluate(expected_values) for target in targets]
    for net in cone:
        if net in targets or design.leaf(net):
            continue
        reached = set()
        for instance, pin in design.loads.get(net, []):
            reached |= design.endpoints(instance, pin)
        if reached != {(lane, "D") for lane in lanes}:
            continue
        value = Sampler(design, net, leaves).evaluate(values)
        for inverted in (0, 1):
            forced = (value | kill) & mask if inverted else value & ~kill & mask
            if all(Sampler(design, target, leaves).evaluate(values, {net: forced}) == wanted
                   for target, wanted in zip(targets, expected)):
                print(f"station {station + 1} cut on {net}{' (complement)' if inverted else ''}")
                return net, inverted, quality
    fail(f"no net of the seed valid logic takes station {station + 1}'s cut")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    design = Design(options.netlist, options.liberty)
    chosen = find(design, seeds=False)
    lanes = [design.register(f"g_lane[{lane}].u_link_lane.valid1") for lane in range(2)]
    inverted = {}
    for station in (0, 1):
        chosen[f"seed_present_{station}"], inverted[station], chosen[f"quality_2_{station}"] = \
            seed_point(design, station, lanes)
    text = open(options.netlist).read()

    # LOADS MOVED TO THE NEW GATES
    moves = []
    for station in (0, 1):
        moves += [(instance, pin, f"seed_cut_present_{station}")
                  for instance, pin in design.loads.get(chosen[f"seed_present_{station}"], [])]
    moves += [(instance, pin, "seed_cut_read_value") for instance, pin in design.loads.get(chosen["read_value"], [])]
    for instance, pin, net in moves:
        start, end = statement(text, instance)
        body, count = re.subn(r"\." + re.escape(pin) + r"\(\s*[^()]*?\s*\)", f".{pin}({net_text(net)})",
                              text[start:end], count=1)
        if count != 1:
            fail(f"no pin {pin} on {instance}")
        text = text[:start] + body + text[end:]

    # NEW GATES
    flop = design.register(TEMPLATE)
    clock = design.net(flop, "CLK")
    reset = design.net(flop, "RESET_B")
    master = design.master(flop)
    name = {key: net_text(chosen[key]) for key in chosen if key != "read_value_inverted"}
    cut_read = "seed_cut_n" if chosen["read_value_inverted"] else "seed_cut"
    cells = f"""
  sky130_fd_sc_hd__nor2_1 cut_low_zero_cell (.A({name['address_1']}), .B({name['address_0']}), .Y(seed_cut_low_zero));
  sky130_fd_sc_hd__nor2_1 cut_high_zero_cell (.A({name['page_nonzero']}), .B({name['address_3']}), .Y(seed_cut_high_zero));
  sky130_fd_sc_hd__and3_1 cut_decode_cell (.A(seed_cut_low_zero), .B(seed_cut_high_zero), .C({name['address_2']}), .X(seed_cut_select));
  sky130_fd_sc_hd__and2_1 cut_start_cell (.A(seed_cut_select), .B({name['start']}), .X(seed_cut_read_select));
  sky130_fd_sc_hd__and2_1 cut_write_cell (.A(seed_cut_read_select), .B({name['write']}), .X(seed_cut_write_enable));
  sky130_fd_sc_hd__mux2_1 cut_hold_cell (.A0(seed_cut), .A1({name['data_0']}), .S(seed_cut_write_enable), .X(seed_cut_next));
  {master} \\u_control_page.seed_cut$_DFFE_PP0P_  (.CLK({net_text(clock)}), .D(seed_cut_next), .Q(seed_cut), .RESET_B({net_text(reset)}));
  sky130_fd_sc_hd__inv_1 cut_invert_cell (.A(seed_cut), .Y(seed_cut_n));
  sky130_fd_sc_hd__mux2_1 cut_read_cell (.A0({name['read_value']}), .A1({cut_read}), .S(seed_cut_read_select), .X(seed_cut_read_value));
"""
    for station in (0, 1):
        cells += f"""  sky130_fd_sc_hd__nor2_1 cut_kill_{station}_cell (.A({name[f'quality_2_{station}']}), .B(seed_cut_n), .Y(seed_cut_kill_{station}));
"""
        if inverted[station]:
            cells += f"""  sky130_fd_sc_hd__or2_1 cut_gate_{station}_cell (.A(seed_cut_kill_{station}), .B({name[f'seed_present_{station}']}), .X(seed_cut_present_{station}));
"""
        else:
            cells += f"""  sky130_fd_sc_hd__and2b_1 cut_gate_{station}_cell (.A_N(seed_cut_kill_{station}), .B({name[f'seed_present_{station}']}), .X(seed_cut_present_{station}));
"""
    wires = re.findall(r"\.\w+\((seed_cut\w*)\)", cells)
    declarations = "".join(f"  wire {wire};\n" for wire in sorted(set(wires)))
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    if not first_wire or "endmodule" not in text:
        fail(f"{options.netlist}: no wire declaration or no end of module")
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    end = text.rindex("endmodule")
    text = text[:end] + cells.lstrip("\n") + text[end:]
    with open(options.output, "w") as handle:
        handle.write(f"// Written by scripts/seed_cut_netlist.py from {options.netlist}\n")
        handle.write(text)
    print(f"{len(moves)} loads moved, {cells.count(';')} cells added")


if __name__ == "__main__":
    main()
