#!/usr/bin/env python3
import argparse
import sys

from eco_nets import Design, fail, match_function
from seed_cut_nets import q_net


def output_net(design, instance):
    master, pins = design.instances[instance]
    outputs = [net for pin, net in pins.items() if design.cells[master]["direction"].get(pin) == "output"]
    return outputs[0] if len(outputs) == 1 else None


def complement_of(design, net, reference, support):
    order = sorted(support)
    return design.truth_table(net, order) == ~design.truth_table(reference, order) & ((1 << (1 << len(order))) - 1)


# GATING PINS
# Of the input pins in a register's next-state cone, the one nearest the register whose net equals the wanted
# function or its complement. Returns the pin's cell, pin and net, and 1 where the net is the complement.
def gating_pin(design, register, support, function, label):
    cone = design.cone_nets(design.net(register, "D"))
    nets = match_function(design, cone, support, function, label)
    complement = [net for net in cone if design.support(net, len(support)) == set(support)
                  and net not in nets and complement_of(design, net, nets[0], support)]
    for net in cone:
        if net in nets or net in complement:
            loads = [(instance, pin) for instance, pin in design.loads.get(net, [])
                     if design.combinational(instance) and output_net(design, instance) in cone]
            if len(loads) != 1:
                fail(f"{label} reaches {register} through {len(loads)} pins of {net}")
            instance, pin = loads[0]
            return instance, pin, net, int(net in complement)
    fail(f"no pin carries {label} into {register}")


# CORE RESET
# The synchronized core reset as the gate that joins the synchronizer's last stage and test mode, ahead of the
# buffers and hold buffers of the reset tree.
def core_reset(design):
    stage = q_net(design, "u_core_reset.stages[1]")
    reset = design.net(design.register("u_control_page.state[2]"), "RESET_B")
    nets = match_function(design, design.cone_nets(reset), [stage, "test_mode"],
                          lambda bits: bits[stage] or bits["test_mode"], "the core reset")
    roots = [net for net in nets if not design.single_input(design.driver[net][0])]
    if len(roots) != 1:
        fail(f"{len(roots)} gates join the core reset synchronizer and test mode")
    return roots[0]


def find(design, layout=True):
    sys.setrecursionlimit(100000)
    chosen = {}

    # CORE SIDE
    state = [q_net(design, f"u_control_page.state[{bit}]") for bit in range(3)]
    core_request = q_net(design, "u_config_port.u_request_sync.synced")
    chosen["done_state"] = state[2]
    start_flop = design.register("u_control_page.run")
    chosen["start"] = match_function(design, design.cone_nets(design.net(start_flop, "D")), state + [core_request],
                                     lambda bits: bits[core_request] and not any(bits[net] for net in state),
                                     "start")[0]
    inverter, _ = design.driver[chosen["start"]]
    repeater = design.single_input(inverter)
    if layout and (not repeater or not repeater[2]):
        fail(f"start is driven by {inverter}, not an inverter")
    chosen["start_inverter"] = inverter
    chosen["core_reset"] = core_reset(design)
    chosen["request_sync"] = design.register("u_config_port.u_request_sync.first_stage")

    # PORT SIDE
    done = q_net(design, "u_config_port.u_done_sync.synced")
    request = q_net(design, "u_config_port.request")
    acknowledge = q_net(design, "u_config_port.reg_ack")
    reset = q_net(design, "u_reg_reset.stages[1]")
    test_mode = "test_mode"
    port_request = "reg_req"
    support = [done, request, acknowledge, reset, test_mode, port_request]

    def take(bits):
        return ((bits[reset] or bits[test_mode]) and bits[port_request] and not bits[acknowledge]
                and not bits[request] and not bits[done])

    request_flop = design.register("u_config_port.request")
    instance, pin, net, inverted = gating_pin(design, request_flop, support, take, "take")
    chosen.update(take_cell=instance, take_pin=pin, take_net=net, take_inverted=inverted)

    acknowledge_flop = design.register("u_config_port.reg_ack")
    instance, pin, net, inverted = gating_pin(design, acknowledge_flop, [done], lambda bits: bits[done], "done")
    chosen.update(done_cell=instance, done_pin=pin, done_net=net, done_inverted=inverted)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    options = parser.parse_args()

    design = Design(options.netlist, options.liberty)
    print(f"{len(design.instances)} instances read")
    chosen = find(design)
    with open(options.tcl, "w") as handle:
        handle.write(f"# Written by scripts/settle_nets.py from {options.netlist}\n")
        for key, value in chosen.items():
            handle.write(f"set settle_name({key}) {{{value}}}\n")
    for key, value in chosen.items():
        print(f"{key:20s} {value}")


if __name__ == "__main__":
    main()
