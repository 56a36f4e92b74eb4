#!/usr/bin/env python3
import argparse

from eco_nets import Design, fail
from seed_cut_nets import q_net


# GATES THAT JOIN THE RESET AND THE ACCESS STATE
# A gate with one input that carries the synchronized core reset and not the access state, and another that
# carries the state and not the reset. At such a gate the reset must arrive before the state that it clears.
def joins(design, reset, state):
    found = []
    for instance, (master, pins) in sorted(design.instances.items()):
        if not design.combinational(instance):
            continue
        directions = design.cells[master]["direction"]
        reset_pins, state_pins = [], []
        for pin, net in sorted(pins.items()):
            if directions.get(pin) != "input":
                continue
            support = design.support(net, 48)
            if support is None:
                continue
            if reset in support and not support & state:
                reset_pins.append(pin)
            elif support & state and reset not in support:
                state_pins.append(pin)
        if reset_pins and state_pins:
            found.append((instance, reset_pins, state_pins))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    options = parser.parse_args()

    design = Design(options.netlist, options.liberty)
    reset = q_net(design, "u_core_reset.stages[1]")
    state = {q_net(design, f"u_control_page.state[{bit}]") for bit in range(3)}
    found = joins(design, reset, state)
    if not found:
        fail("no gate joins the core reset and the access state")
    count = [design.register(f"u_control_page.settle_count[{bit}]") for bit in range(3)]
    with open(options.tcl, "w") as handle:
        handle.write(f"# Written by scripts/reset_join.py from {options.netlist}\n")
        handle.write("set reset_joins {" + " ".join(f"{{{{{instance}}} {{{' '.join(r)}}} {{{' '.join(s)}}}}}"
                                                    for instance, r, s in found) + "}\n")
        handle.write("set settle_flops {" + " ".join(f"{{{name}}}" for name in count) + "}\n")
        handle.write(f"set acknowledge_flop {{{design.register('u_config_port.reg_ack')}}}\n")
        handle.write(f"set request_flop {{{design.register('u_config_port.request')}}}\n")
    for instance, reset_pins, state_pins in found:
        print(f"{instance}: reset on {' '.join(reset_pins)}, access state on {' '.join(state_pins)}")


if __name__ == "__main__":
    main()
