#!/usr/bin/env python3
import argparse
import re

from eco_nets import Design, fail, match_function
from seed_cut_netlist import net_text, statement
from seed_cut_nets import q_net
from settle_nets import find

TEMPLATE = "u_control_page.state[2]"


def move(text, instance, pin, net):
    start, end = statement(text, instance)
    body, count = re.subn(r"\." + re.escape(pin) + r"\(\s*[^()]*?\s*\)", f".{pin}({net_text(net)})", text[start:end], count=1)
    if count != 1:
        fail(f"no pin {pin} on {instance}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    design = Design(options.netlist, options.liberty)
    chosen = find(design, layout=False)
    text = open(options.netlist).read()
    name = {key: net_text(str(value)) for key, value in chosen.items()}

    # LOADS MOVED TO THE NEW GATES
    # Every copy of the access start takes the gated start, from the root copy that no other copy drives. The
    # request and reg_ack registers get next-state logic of their own, since a synthesized netlist shares the
    # finish term with the read data register.
    state = [q_net(design, f"u_control_page.state[{bit}]") for bit in range(3)]
    core_request = q_net(design, "u_config_port.u_request_sync.synced")
    starts = match_function(design, design.cone_nets(design.net(design.register("u_control_page.run"), "D"))
                            + [net for net in design.driver if net not in design.ports], state + [core_request],
                            lambda bits: bits[core_request] and not any(bits[net] for net in state), "start")
    starts = sorted(set(starts))
    moves = [(instance, pin, f"settle_start_{index}") for index, net in enumerate(starts)
             for instance, pin in design.loads.get(net, [])]
    moves.append((chosen["request_sync"], "D", "settle_request"))
    request_flop = design.register("u_config_port.request")
    acknowledge_flop = design.register("u_config_port.reg_ack")
    moves.append((request_flop, "D", "settle_request_next"))
    moves.append((acknowledge_flop, "D", "settle_acknowledge_next"))
    # The access's row, data, number and pattern registers load the held registers at the gated start, each through
    # a mux of its own.
    loads = [(f"u_control_page.table_row[{bit}]", f"u_config_port.held_address[{bit}]") for bit in range(10)]
    loads += [(f"u_control_page.table_data[{bit}]", f"u_config_port.held_data[{bit}]") for bit in range(32)]
    loads += [(f"u_control_page.weight_number[{bit}]", f"u_config_port.held_address[{bit}]") for bit in range(4)]
    loads += [(f"u_control_page.weight_pattern[{bit}]", f"u_config_port.held_address[{bit + 4}]") for bit in range(4)]
    # The access state goes to idle whenever the synchronized request is low: each state bit's next value is
    # gated by the request.
    drop_cells = ""
    for bit in range(3):
        flop = design.register(f"u_control_page.state[{bit}]")
        moves.append((flop, "D", f"settle_drop_{bit}"))
        drop_cells += (f"  sky130_fd_sc_hd__and2_1 settle_drop_{bit}_cell (.A({net_text(design.net(flop, 'D'))}), "
                       f".B({net_text(core_request)}), .X(settle_drop_{bit}));\n")
    load_cells = ""
    for index, (register, held) in enumerate(loads):
        flop = design.register(register)
        moves.append((flop, "D", f"settle_load_{index}"))
        load_cells += (f"  sky130_fd_sc_hd__mux2_1 settle_load_{index}_cell (.A0({net_text(q_net(design, register))}), "
                       f".A1({net_text(q_net(design, held))}), .S(settle_start_0), .X(settle_load_{index}));\n")
    for instance, pin, net in moves:
        text = move(text, instance, pin, net)

    # NEW GATES
    flop = design.register(TEMPLATE)
    clock = net_text(design.net(flop, "CLK"))
    reset = net_text(design.net(flop, "RESET_B"))
    master = design.master(flop)
    request_input = net_text(design.net(chosen["request_sync"], "D"))
    request = net_text(q_net(design, "u_config_port.request"))
    acknowledge = net_text(q_net(design, "u_config_port.reg_ack"))
    done = net_text(q_net(design, "u_config_port.u_done_sync.synced"))
    take = net_text(chosen["take_net"])
    if chosen["take_inverted"]:
        take_cell = f"sky130_fd_sc_hd__nor2_1 settle_take_cell (.A({take}), .B(settle_settled_n), .Y(settle_take));"
    else:
        take_cell = f"sky130_fd_sc_hd__and2_1 settle_take_cell (.A({take}), .B(settle_settled), .X(settle_take));"
    cells = f"""
  sky130_fd_sc_hd__and2_1 settle_request_cell (.A({request_input}), .B({name['core_reset']}), .X(settle_request));
  sky130_fd_sc_hd__nor2_1 settle_idle_cell (.A({name['done_state']}), .B(settle_start_0), .Y(settle_idle));
  sky130_fd_sc_hd__and2_1 settle_carry_cell (.A(settle_count_0), .B(settle_count_1), .X(settle_carry));
  sky130_fd_sc_hd__nand3_1 settle_settled_n_cell (.A(settle_count_0), .B(settle_count_1), .C(settle_count_2), .Y(settle_settled_n));
  sky130_fd_sc_hd__inv_1 settle_settled_cell (.A(settle_settled_n), .Y(settle_settled));
  sky130_fd_sc_hd__and2b_1 settle_step_0_cell (.A_N(settle_count_0), .B(settle_idle), .X(settle_step_0));
  sky130_fd_sc_hd__xor2_1 settle_sum_1_cell (.A(settle_count_1), .B(settle_count_0), .X(settle_sum_1));
  sky130_fd_sc_hd__and2_1 settle_step_1_cell (.A(settle_sum_1), .B(settle_idle), .X(settle_step_1));
  sky130_fd_sc_hd__xor2_1 settle_sum_2_cell (.A(settle_count_2), .B(settle_carry), .X(settle_sum_2));
  sky130_fd_sc_hd__and2_1 settle_step_2_cell (.A(settle_sum_2), .B(settle_idle), .X(settle_step_2));
  {take_cell}
  sky130_fd_sc_hd__and2b_1 settle_hold_request_cell (.A_N({done}), .B({request}), .X(settle_request_held));
  sky130_fd_sc_hd__or2_1 settle_request_cell_next (.A(settle_take), .B(settle_request_held), .X(settle_request_next));
  sky130_fd_sc_hd__and3_1 settle_finish_cell (.A({request}), .B({done}), .C(settle_settled), .X(settle_finish));
  sky130_fd_sc_hd__a21o_1 settle_acknowledge_cell (.A1({acknowledge}), .A2(reg_req), .B1(settle_finish), .X(settle_acknowledge_next));
"""
    cells += load_cells + drop_cells
    for index, net in enumerate(starts):
        cells += f"""  sky130_fd_sc_hd__and2_1 settle_start_{index}_cell (.A({net_text(net)}), .B({name['core_reset']}), .X(settle_start_{index}));
"""
    for bit in range(3):
        cells += f"""  sky130_fd_sc_hd__mux2_1 settle_hold_{bit}_cell (.A0(settle_step_{bit}), .A1(settle_count_{bit}), .S(settle_settled), .X(settle_next_{bit}));
  {master} \\u_control_page.settle_count[{bit}]$_DFFE_PN0N_  (.CLK({clock}), .D(settle_next_{bit}), .Q(settle_count_{bit}), .RESET_B({reset}));
"""
    wires = re.findall(r"\.\w+\((settle_\w*)\)", cells)
    declarations = "".join(f"  wire {wire};\n" for wire in sorted(set(wires)))
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    if not first_wire or "endmodule" not in text:
        fail(f"{options.netlist}: no wire declaration or no end of module")
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    end = text.rindex("endmodule")
    text = text[:end] + cells.lstrip("\n") + text[end:]
    with open(options.output, "w") as handle:
        handle.write(f"// Written by scripts/settle_netlist.py from {options.netlist}\n")
        handle.write(text)
    print(f"{len(moves)} loads moved, {cells.count(';')} cells added")


if __name__ == "__main__":
    main()
