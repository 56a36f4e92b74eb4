#!/usr/bin/env python3
import argparse
import random
import re
import sys

from eco_nets import Design, fail, match_function

CUT_ADDRESS = 0x0004
SAMPLES = 1 << 14


def q_net(design, register):
    instance = design.register(register)
    net = design.net(instance, "Q")
    if net is None:
        fail(f"{instance} has no Q net")
    return net


# SEED PRESENT BITS
# Of the nets in the cone of the lanes' seed valid registers, the one that equals the seed present bit of a
# station: the station's valid register, its enable bit from the respin's disable flop (a spare flop in the
# layout, the station disable register in a synthesized netlist), either input phase, and a nonzero quality
# of the slot-0 segment. The disable flop is the one leaf beside the known ones.
def seed_present(design, station, phases, cone):
    valid = q_net(design, f"u_segment_input.valid[{station}]")
    quality = [q_net(design, f"u_segment_input.segments[{station * 102 + 8 + bit}]") for bit in range(3)]
    known = {valid, *phases, *quality}
    found = []
    for net in cone:
        leaves = design.support(net, len(known) + 1)
        if leaves is None or not known < leaves or len(leaves) != len(known) + 1:
            continue
        disabled = (leaves - known).pop()
        flop = design.driver.get(disabled)
        if flop is None or not (flop[0].startswith("spare_") or flop[0].startswith("u_control_page.station_disable[")):
            continue
        order = sorted(leaves)
        wanted = 0
        for row in range(1 << len(order)):
            bits = {leaf: row >> index & 1 for index, leaf in enumerate(order)}
            if (bits[valid] and not bits[disabled] and any(bits[phase] for phase in phases)
                    and any(bits[bit] for bit in quality)):
                wanted |= 1 << row
        if design.truth_table(net, order) == wanted:
            found.append(net)
    if not found:
        fail(f"no net equals the seed present bit of station {station + 1}")
    print(f"{len(found)} nets equal the seed present bit of station {station + 1}: {' '.join(found)}")

    # The copy that the gate itself drives, ahead of the repeaters that split it between the lanes
    source = [net for net in found if not design.single_input(design.driver[net][0])]
    return (source or found)[-1], quality[2]


# READ-BACK NET
# A net in the cone of read data bit 0 that carries only register values: its leaves are the held address
# and registers outside the access sequence, and it holds one value for the cut's address. Driving it from
# the cut at that address must change the register's next state exactly in the cycle that starts an access
# to that address, which random samples of the whole cone test.
class Sampler:
    def __init__(self, design, net, leaves):
        self.design = design
        self.net = net
        self.leaves = sorted(leaves)
        self.mask = (1 << SAMPLES) - 1

    def evaluate(self, values, forced=None):
        design, cache = self.design, dict(values)
        if forced:
            cache.update(forced)

        def value(current):
            if current in cache:
                return cache[current]
            instance, pin = design.driver[current]
            master, pins = design.instances[instance]
            expression = design.cells[master]["function"][pin]
            python = expression.replace("!", "~").replace("+", "|").replace("*", "&")
            python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"_v({m.group(1)!r})", python)
            result = eval(python, {"_v": lambda name: value(pins[name])}) & self.mask
            cache[current] = result
            return result

        return value(self.net)


def read_back(design, read_flop, address, access, sequence):
    next_state = design.net(read_flop, "D")
    cone = design.cone_nets(next_state)
    leaves = {net for net in cone if design.leaf(net)}
    print(f"{len(cone)} nets and {len(leaves)} leaves in the cone of read data bit 0")
    generator = random.Random(1)
    mask = (1 << SAMPLES) - 1
    values = {net: generator.getrandbits(SAMPLES) for net in leaves}

    # Half the samples hold the cut's address, and half of all samples start an access.
    at_cut = generator.getrandbits(SAMPLES)
    for bit, net in address.items():
        wanted = mask if CUT_ADDRESS >> bit & 1 else 0
        values[net] = (values[net] & ~at_cut | wanted & at_cut) & mask
    request, state, reset = sequence
    starting = generator.getrandbits(SAMPLES)
    values[request] |= starting
    values[reset] |= starting
    for net in state:
        values[net] &= ~starting & mask
    start = values[request] & (values[reset] | values.get("test_mode", 0))
    for net in state:
        start &= ~values[net] & mask
    cut = generator.getrandbits(SAMPLES)

    sampler = Sampler(design, next_state, leaves)
    before = sampler.evaluate(values)
    selected = start & at_cut
    register_leaves = {net for net in leaves - set(access)
                       if net in design.driver and re.search(r"__s?df", design.master(design.driver[net][0]))
                       and not design.driver[net][0].startswith("u_weight_file.")}
    found = []
    for net in cone:
        if net == next_state or design.leaf(net):
            continue
        support = design.support(net, 64)
        if support is None or not support <= register_leaves:
            continue
        reached = set()
        for instance, pin in design.loads.get(net, []):
            reached |= design.endpoints(instance, pin)
        if reached != {(read_flop, "D")}:
            continue
        at_address = Sampler(design, net, leaves).evaluate(values) & at_cut
        if at_address not in (0, at_cut):
            continue
        inverted = at_address == at_cut
        drive = (~cut & mask) if inverted else cut
        forced = (Sampler(design, net, leaves).evaluate(values) & ~at_cut | drive & at_cut) & mask
        after = sampler.evaluate(values, {net: forced})
        wanted = (before & ~selected | cut & selected) & mask
        if after == wanted:
            found.append((net, int(inverted)))
    if not found:
        fail("no register-value net in the cone of read data bit 0 takes the cut at its address")
    print(f"{len(found)} register-value nets take the cut: {' '.join(net for net, _ in found)}")
    # A complement lets the read-back mux take the cut's complement from its strong inverter, so that the flop
    # drives only that inverter and its scan hop.
    return next((entry for entry in found if entry[1]), found[0])


def find(design, seeds=True):
    sys.setrecursionlimit(100000)
    chosen = {}

    # DECODE
    address = {bit: q_net(design, f"u_config_port.held_address[{bit}]") for bit in range(16)}
    for bit in range(4):
        chosen[f"address_{bit}"] = address[bit]
    chosen["write"] = q_net(design, "u_config_port.held_write")
    chosen["data_0"] = q_net(design, "u_config_port.held_data[0]")
    run_flop = design.register("u_control_page.run")
    cone = design.cone_nets(design.net(run_flop, "D"))
    high = [address[bit] for bit in range(4, 16)]
    chosen["page_nonzero"] = match_function(design, cone, high, lambda bits: any(bits[net] for net in high),
                                            "a[15:4] != 0")[0]
    state = [q_net(design, f"u_control_page.state[{bit}]") for bit in range(3)]
    request = q_net(design, "u_config_port.u_request_sync.synced")
    reset = q_net(design, "u_core_reset.stages[1]")
    # The copy that the gate itself drives, so that the layout stage reaches every copy in either polarity
    starts = match_function(design, cone, state + [request, reset, "test_mode"],
                            lambda bits: bits[request] and not any(bits[net] for net in state)
                            and (bits[reset] or bits["test_mode"]), "start")
    roots = [net for net in starts if not design.single_input(design.driver[net][0])]
    chosen["start"] = (roots or starts)[0]

    # SEED PRESENT BITS
    phases = [q_net(design, "u_segment_input.input_a"), q_net(design, "u_segment_input.input_b")]
    lanes = [design.register(f"g_lane[{lane}].u_link_lane.valid1") for lane in range(2)]
    cone = []
    for lane in lanes:
        cone.extend(net for net in design.cone_nets(design.net(lane, "D")) if net not in cone)
    for station in range(2 if seeds else 0):
        net, quality = seed_present(design, station, phases, cone)
        reached = set()
        for instance, pin in design.loads.get(net, []):
            reached |= design.endpoints(instance, pin)
        if reached != {(lane, "D") for lane in lanes}:
            fail(f"{net} also reaches {sorted(reached)[:3]}")
        chosen[f"seed_present_{station}"] = net
        chosen[f"quality_2_{station}"] = quality

    # READ-BACK
    read_flop = design.register("u_control_page.read_data[0]")
    chosen["read_flop_0"] = read_flop
    net, inverted = read_back(design, read_flop, address, state + [request, reset], (request, state, reset))
    chosen["read_value"] = net
    chosen["read_value_inverted"] = inverted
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
        handle.write(f"# Written by scripts/seed_cut_nets.py from {options.netlist}\n")
        for key, value in chosen.items():
            handle.write(f"set cut_name({key}) {{{value}}}\n")
    for key, value in chosen.items():
        print(f"{key:20s} {value}")


if __name__ == "__main__":
    main()
