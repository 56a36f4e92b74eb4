#!/usr/bin/env python3
import argparse
import itertools
import re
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


# ACCESS LOADS
# The access's address and data registers take their value through muxes whose select is the issue net, shared
# with the controls' next state. The issue net is the one nearest the registers in every such cone, and its load
# pins split into those that reach an address or data register, which move to the access start, and those that
# reach only the controls and the access state, which keep the issue. A control's gate that takes a net behind
# the moved pins is given the net that the issue's high value leaves of it, found among the copies of one
# register's output, so that no control sees the start.
LOADED = ("u_control_page.table_row[", "u_control_page.table_data[", "u_control_page.weight_number[",
          "u_control_page.weight_pattern[")
CONTROLS = ("u_control_page.table_access", "u_control_page.table_select_n[", "u_control_page.table_write_n",
            "u_control_page.weight_read", "u_control_page.weight_write[", "u_control_page.state[")


def forward_nets(design, pins):
    nets, stack = set(), list(pins)
    while stack:
        instance, _ = stack.pop()
        if not design.combinational(instance):
            continue
        net = output_net(design, instance)
        if net is not None and net not in nets:
            nets.add(net)
            stack.extend(design.loads.get(net, []))
    return nets


def port_issue(design):
    loaded = [name for name, (master, _) in design.instances.items()
              if name.startswith(LOADED) and re.search(r"__s?df", master)]
    if len(loaded) != 50:
        fail(f"{len(loaded)} address and data registers found, 50 expected")
    common = set(design.cone_nets(design.net(design.register("u_control_page.table_access"), "D")))
    for flop in loaded:
        common &= set(design.cone_nets(design.net(flop, "D")))

    def drives_common(net):
        return any(design.combinational(instance) and output_net(design, instance) in common
                   for instance, _ in design.loads.get(net, []))

    lowest = [net for net in common if not drives_common(net)]
    if len(lowest) != 1:
        fail(f"{len(lowest)} nets are nearest the port registers in every cone: {sorted(lowest)[:4]}")
    issue = lowest[0]

    moved, kept = [], []
    for instance, pin in design.loads.get(issue, []):
        reached = {flop for flop, _ in design.endpoints(instance, pin)}
        if any(flop.startswith(LOADED) for flop in reached):
            moved.append((instance, pin))
        elif reached and all(flop.startswith(CONTROLS) for flop in reached):
            kept.append((instance, pin))
        else:
            fail(f"{instance}/{pin} on the issue net reaches {sorted(reached)[:3]}")
    if not moved:
        fail(f"the issue net {issue} has no loads for the address and data")

    behind = forward_nets(design, moved)
    gates = {}
    for net in sorted(behind):
        if not any(flop.startswith(LOADED) for load in design.loads.get(net, []) for flop, _ in design.endpoints(*load)):
            continue
        for instance, pin in design.loads.get(net, []):
            reached = {flop for flop, _ in design.endpoints(instance, pin)}
            if reached and all(flop.startswith(CONTROLS) for flop in reached):
                gates.setdefault(instance, set()).add(pin)
    crossing = [(gate, pins, replacements(design, gate, pins, issue, behind)) for gate, pins in gates.items()]
    return issue, moved, kept, crossing, parallel_decodes(design, issue, behind)


# A control gate's pins behind the moved loads are given nets outside them for which the gate computes exactly
# what it computed before, with the issue net taken as an input: copies of the issue or of a register output
# that the gate read, or gates of those copies alone.
def evaluate(expression, values):
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"_v({m.group(1)!r})", expression)
    python = python.replace("!", "~").replace("+", "|").replace("*", "&")
    return eval(python, {"_v": lambda name: values[name]})


def leaves_to(design, net, issue):
    leaves, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == issue or design.leaf(current):
            leaves.add(current)
            continue
        instance, _ = design.driver[current]
        master, pins = design.instances[instance]
        stack.extend(source for pin, source in pins.items() if design.cells[master]["direction"].get(pin) == "input")
    return leaves


def replacements(design, gate, pins, issue, behind):
    master, gate_pins = design.instances[gate]
    cell = design.cells[master]
    inputs = {pin: net for pin, net in gate_pins.items() if cell["direction"].get(pin) == "input"}
    output = [pin for pin in gate_pins if cell["direction"].get(pin) == "output"][0]
    order = sorted(leaves_to(design, gate_pins[output], issue))
    if len(order) > 24:
        fail(f"{gate} depends on {len(order)} nets")
    size = 1 << len(order)
    mask = (1 << size) - 1
    leaf_tables = {leaf: design.truth_table(leaf, order) for leaf in order}

    def table(net):
        return design.truth_table(net, order) if net not in leaf_tables else leaf_tables[net]

    # Copies of the issue and of the register outputs that the pins read, with their polarity, and gates of them
    roots = set()
    for pin in pins:
        roots |= leaves_to(design, inputs[pin], issue)
    candidates = {}
    for root in roots:
        stack = [(root, 0)]
        if root == issue:
            driver = design.driver.get(issue)
            repeater = design.single_input(driver[0]) if driver else None
            if repeater and repeater[2]:
                stack.append((design.net(driver[0], repeater[0]), 1))
        while stack:
            net, polarity = stack.pop()
            if net in candidates or net in behind:
                continue
            candidates[net] = leaf_tables[root] ^ (mask if polarity else 0)
            for instance, _ in design.loads.get(net, []):
                repeater = design.single_input(instance)
                if repeater:
                    stack.append((output_net(design, instance), polarity ^ repeater[2]))
    for net in list(candidates):
        for instance, _ in design.loads.get(net, []):
            master_name, instance_pins = design.instances[instance]
            sources = [source for pin, source in instance_pins.items()
                       if design.cells.get(master_name, {}).get("direction", {}).get(pin) == "input"]
            result = output_net(design, instance)
            if (design.combinational(instance) and result not in behind and result not in candidates
                    and all(source in candidates for source in sources)):
                candidates[result] = table(result)

    values = {pin: table(net) for pin, net in inputs.items()}
    target = evaluate(cell["function"][output], values) & mask
    found = []
    names = sorted(pins)
    for choice in itertools.product(sorted(candidates), repeat=len(names)):
        trial = dict(values)
        trial.update({pin: candidates[net] for pin, net in zip(names, choice)})
        if evaluate(cell["function"][output], trial) & mask == target:
            found.append(dict(zip(names, choice)))
    if not found:
        fail(f"no nets outside the moved loads give {gate} its function")
    return found


# PARALLEL DECODES
# Synthesis can fold the issue's own decode into a register's mux a second time, from the access state and the
# busy terms rather than from the issue net. Such a gate's inputs over the issue's support are given the start or
# its complement so that the gate computes with the start what it computed with the issue.
def parallel_decodes(design, issue, behind):
    upstream = set(design.cone_nets(issue))
    issue_support = design.support(issue, 32)
    if issue_support is None:
        fail("the issue net's support is too large")
    state = {q_net(design, f"u_control_page.state[{bit}]") for bit in range(3)}
    supports = {}

    def support(net):
        if net not in supports:
            supports[net] = design.support(net, 32) or set()
        return supports[net]

    gates = {}
    for flop in [name for name, (master, _) in design.instances.items()
                 if name.startswith(LOADED) and re.search(r"__s?df", master)]:
        for net in design.cone_nets(design.net(flop, "D")):
            if net in behind or net in upstream or design.leaf(net):
                continue
            instance, _ = design.driver[net]
            if instance in gates or design.single_input(instance):
                continue
            master, pins = design.instances[instance]
            inputs = {pin: source for pin, source in pins.items() if design.cells[master]["direction"].get(pin) == "input"}
            issue_side = [source for source in inputs.values() if support(source) & state]
            if issue_side and all(source in upstream for source in issue_side):
                gates[instance] = inputs
    found = []
    for gate, inputs in sorted(gates.items()):
        cell = design.cells[design.master(gate)]
        output = output_net(design, gate)
        side = sorted(pin for pin, source in inputs.items() if support(source) <= issue_support)
        others = sorted(pin for pin in inputs if pin not in side)
        order = sorted(support(output) | issue_support)
        mask = (1 << (1 << len(order))) - 1
        gate_table = design.truth_table(output, order)
        columns = [design.truth_table(issue, order)] + [design.truth_table(inputs[pin], order) for pin in others]
        wanted = {}
        for key in itertools.product((0, 1), repeat=len(columns)):
            rows = mask
            for bit, column in zip(key, columns):
                rows &= column if bit else ~column & mask
            if rows == 0:
                continue
            if gate_table & rows == rows:
                wanted[key] = 1
            elif gate_table & rows == 0:
                wanted[key] = 0
            else:
                fail(f"{gate} is not a function of the issue and its other inputs")
        function = cell["function"][[pin for pin in design.instances[gate][1]
                                     if cell["direction"].get(pin) == "output"][0]]
        choices = []
        for polarities in itertools.product((0, 1), repeat=len(side)):
            values = [dict({pin: key[0] ^ polarity for pin, polarity in zip(side, polarities)},
                           **{pin: bit for pin, bit in zip(others, key[1:])}) for key in wanted]
            if all(evaluate(function, value) & 1 == wanted[key] for key, value in zip(wanted, values)):
                choices.append(dict(zip(side, polarities)))
        if not choices:
            fail(f"no start or its complement on {gate}'s pins {' '.join(side)} keeps its function")
        found.append((gate, choices[0]))
    return found


# ACCESS STATE WITHOUT A REQUEST
# Each state bit's next value comes from an OAI22 whose one pair holds the shared enable and whose other pair
# holds the shared hold term, the NAND2 of the enable and the done state's complement. The enable becomes
# enable | !request, and the hold term 1 while the request is low, each by one pin of its gate moved onto the
# request, found by truth table. With both pairs at 1 every bit goes to 0, so the state returns to idle whenever
# the request is low, and nothing changes while it is high.
def rewired_pin(design, gate, net, wanted, order):
    master, pins = design.instances[gate]
    for pin in sorted(pins):
        if design.cells[master]["direction"].get(pin) != "input" or pins[pin] == net:
            continue
        kept = pins[pin]
        pins[pin] = net
        if design.truth_table(output_net(design, gate), order) == wanted:
            return pin
        pins[pin] = kept
    return None


def state_next(design, state, core_request):
    flops = [design.register(f"u_control_page.state[{bit}]") for bit in range(3)]
    drivers = [design.driver[design.net(flop, "D")][0] for flop in flops]
    if not all(re.search(r"__o22ai_\d+$", design.master(driver)) for driver in drivers):
        fail(f"state bits are driven by {' '.join(design.master(driver) for driver in drivers)}, not OAI22 gates")
    pairs = [{pin: design.net(driver, pin) for pin in ("A1", "A2", "B1", "B2")} for driver in drivers]
    common = set(pairs[0].values()) & set(pairs[1].values()) & set(pairs[2].values())
    hold = [net for net in common if design.master(design.driver[net][0]).split("__")[1].startswith("nand2_")]
    enable = [net for net in common if net not in hold]
    if len(hold) != 1 or len(enable) != 1:
        fail(f"the state gates share {len(common)} nets, not an enable and its hold term")
    hold, enable = hold[0], enable[0]
    for driver, pins in zip(drivers, pairs):
        enable_pin = [pin for pin, net in pins.items() if net == enable]
        hold_pin = [pin for pin, net in pins.items() if net == hold]
        if len(enable_pin) != 1 or len(hold_pin) != 1 or enable_pin[0][0] == hold_pin[0][0]:
            fail(f"{driver} does not take the enable and the hold term in different pairs")
    hold_gate = design.driver[hold][0]
    others = [net for pin, net in design.instances[hold_gate][1].items()
              if design.cells[design.master(hold_gate)]["direction"].get(pin) == "input" and net != enable]
    if len(others) != 1 or design.support(others[0], 1) != {state[2]} or design.truth_table(others[0], [state[2]]) != 0b01:
        fail(f"{hold_gate} is not the NAND2 of the enable and the done state's complement")

    order = sorted(design.support(hold, 32) | {core_request})
    mask = (1 << (1 << len(order))) - 1
    request = design.truth_table(core_request, order)
    wanted_enable = design.truth_table(enable, order) | (~request & mask)
    wanted_hold = (design.truth_table(hold, order) & request) | (~request & mask)
    enable_gate = None
    for net in design.cone_nets(enable):
        if design.leaf(net):
            continue
        gate, _ = design.driver[net]
        master, pins = design.instances[gate]
        if core_request not in pins.values():
            continue
        for pin in sorted(pins):
            if design.cells[master]["direction"].get(pin) != "input" or pins[pin] == core_request:
                continue
            kept = pins[pin]
            pins[pin] = core_request
            if design.truth_table(enable, order) == wanted_enable:
                enable_gate = (gate, pin, kept)
                break
            pins[pin] = kept
        if enable_gate:
            break
    if enable_gate is None:
        fail("no pin of a request gate in the enable's cone gives enable | !request")
    reached = set()
    for load in design.loads.get(output_net(design, enable_gate[0]), []):
        reached |= {flop for flop, _ in design.endpoints(*load)}
    if not reached <= set(flops):
        fail(f"{enable_gate[0]} reaches {sorted(reached - set(flops))[:3]} besides the state")

    hold_pin = rewired_pin(design, hold_gate, core_request, wanted_hold, order)
    gate, pin, kept = enable_gate
    design.instances[gate][1][pin] = kept
    if hold_pin is None:
        fail(f"no pin of {hold_gate} on the request gives the hold term 1 while the request is low")
    design.instances[hold_gate][1][hold_pin] = others[0]
    return {"state_enable_rewire": f"{{{gate}}} {pin}", "state_hold_rewire": f"{{{hold_gate}}} {hold_pin}"}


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
    chosen["core_request"] = core_request
    if layout:
        chosen.update(state_next(design, state, core_request))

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

    # ACCESS LOADS
    if not layout:
        return chosen
    issue, moved, kept, crossing, parallel = port_issue(design)
    chosen["issue"] = issue
    chosen["issue_loads"] = " ".join(f"{{{instance}}} {pin}" for instance, pin in moved)
    chosen["issue_kept"] = " ".join(f"{{{instance}}} {pin}" for instance, pin in kept)
    # Each gate with the choices of nets for its pins, every choice a list of pin and net pairs
    entries = []
    for gate, _, choices in crossing:
        lists = ["{" + " ".join(f"{pin} {{{net}}}" for pin, net in sorted(choice.items())) + "}" for choice in choices]
        entries.append(f"{{{gate}}} {{{' '.join(lists)}}}")
    chosen["issue_crossing"] = " ".join(entries)
    chosen["issue_parallel"] = " ".join(f"{{{gate}}} {{{' '.join(f'{pin} {polarity}' for pin, polarity in sorted(pins.items()))}}}"
                                        for gate, pins in parallel)
    chosen["_parallel"] = parallel
    chosen["_moved"] = moved
    chosen["_crossing"] = [(gate, choices[0]) for gate, _, choices in crossing]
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
            if not key.startswith("_"):
                handle.write(f"set settle_name({key}) {{{value}}}\n")
    for key, value in chosen.items():
        if not key.startswith("_"):
            print(f"{key:20s} {value}")


if __name__ == "__main__":
    main()
