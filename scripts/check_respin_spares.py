#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SPARE = re.compile(r"^spare_(\d+_\d+_\w+|gate_\d+_\d+(_tie|_hold)?)$")
SPARE_GATE = re.compile(r"^spare_gate_\d+_\d+$")
FLOP = re.compile(r"__s?df\w*_\d+$")
TIE = re.compile(r"__conb_\d+$")
REPEATER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp|bufinv)_\d+$")
# Tie nets, which every spare group and spare gate has, do not tie one change to another
SHARED = re.compile(r"^spare_(gate_)?\d+_\d+_(low|enable)$")


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_def(path):
    """Masters and nets of all cells, the net on each pin of a spare, and the net on each A input."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    layout = {"masters": {}, "nets": {}, "pins": collections.defaultdict(dict), "inputs": {}}
    declared = {}
    section = None
    statement = []

    def finish(words):
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed {section} statement {' '.join(words[:6])}")
        if section == "COMPONENTS":
            layout["masters"][words[1]] = words[2]
            return
        text = " ".join(words[2:]).split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        layout["nets"][words[1]] = connections
        for instance, pin in connections:
            if SPARE.match(instance):
                layout["pins"][instance][pin] = words[1]
            if pin == "A":
                layout["inputs"][instance] = words[1]

    with open(path) as handle:
        for line in handle:
            words = line.replace("\\", "").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                if words[0] in declared or len(words) < 2 or not words[1].isdigit():
                    fail(f"{path}: unparsed section header {line.strip()}")
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    fail(f"{path}: {section} statement without its end: {' '.join(statement[:6])}")
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1].endswith(";"):
                finish(statement)
                statement = []

    found = {"COMPONENTS": len(layout["masters"]), "NETS": len(layout["nets"])}
    for name, count in found.items():
        if name not in declared or section == name:
            fail(f"{path}: no complete {name} section")
        if count != declared[name]:
            fail(f"{path}: {count} {name.lower()} read, {declared[name]} declared")
    layout["spares"] = {name: master for name, master in layout["masters"].items() if SPARE.match(name)}
    if not layout["spares"]:
        fail(f"no spare cells in {path}")
    return layout


def clock_gate(layout, flop):
    """The spare gate whose clock reaches a flop through buffers and inverters, if any."""
    net = layout["pins"][flop].get("CLK")
    for _ in range(64):
        sources = [(instance, pin) for instance, pin in layout["nets"].get(net, [])
                   if (pin == "GCLK" and SPARE_GATE.match(instance))
                   or (pin in ("X", "Y") and REPEATER.search(layout["masters"].get(instance, "")))]
        if not sources:
            return None
        instance, pin = sources[0]
        if pin == "GCLK":
            return instance
        net = layout["inputs"].get(instance)
    return None


def links(name, pin, master):
    """Whether a pin's net can join a spare to a change."""
    # The scan chain, the clock and the scan enable reach spares of every change.
    if pin == "SCD":
        return False
    if FLOP.search(master) and pin == "CLK":
        return False
    return not (SPARE_GATE.match(name) and pin in ("CLK", "SCE", "GCLK"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--respin", required=True)
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--changes", type=int, default=2)
    parser.add_argument("--stepping", action="append", default=[],
                        help="DEF of a later stepping, each made on the one before, the first on the respin")
    options = parser.parse_args()

    base = read_def(options.base)
    respin = read_def(options.respin)
    base_masters, respin_masters = base["spares"], respin["spares"]
    failures = 0
    if set(base_masters) != set(respin_masters):
        print(f"FAIL  spare cells differ: {sorted(set(base_masters) ^ set(respin_masters))[:5]}")
        failures += 1
    for name in sorted(set(base_masters) & set(respin_masters)):
        if base_masters[name] != respin_masters[name]:
            print(f"FAIL  {name} is {respin_masters[name]} in the respin and {base_masters[name]} in the base")
            failures += 1

    # SPARES IN USE
    # A tie cell counts once a pin of it drives a new net, not when its tie net goes away with the last load.
    def in_use(name):
        before, after = base["pins"].get(name, {}), respin["pins"].get(name, {})
        if TIE.search(respin_masters[name]):
            return any(net != before.get(pin) for pin, net in after.items())
        return before != after
    changed = sorted(name for name in respin_masters if in_use(name))
    parent = {name: name for name in changed}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def join(first, second):
        parent[root(second)] = root(first)

    # CHANGES
    # Spares in use that share a net of their own belong to the same change.
    by_net = collections.defaultdict(list)
    for name in changed:
        for pin, net in respin["pins"][name].items():
            if links(name, pin, respin_masters[name]) and not SHARED.match(net):
                by_net[net].append(name)
    for members in by_net.values():
        for name in members[1:]:
            join(members[0], name)

    # OPENED SPARE GATES
    # An opened gate belongs to the change whose flops it clocks, unless a tie cell opens it: that opening is a
    # change of its own, with the tie cell as a used spare.
    behind = collections.defaultdict(list)
    for name in changed:
        if FLOP.search(respin_masters[name]):
            gate = clock_gate(respin, name)
            if gate:
                behind[gate].append(name)
    opened = [name for name in changed if SPARE_GATE.match(name)]
    for gate in opened:
        if not behind.get(gate):
            print(f"FAIL  {gate} opened by no change: no changed spare flop behind it")
            failures += 1
        enable = respin["pins"][gate].get("GATE")
        tied = any(TIE.search(respin_masters.get(cell, "")) and pin == "HI"
                   for cell, pin in respin["nets"].get(enable, []))
        for flop in [] if tied else behind.get(gate, []):
            join(flop, gate)
    for gate, flops in sorted(behind.items()):
        if gate not in opened:
            print(f"FAIL  {gate} stays closed, yet {' '.join(flops)} behind it changed")
            failures += 1
    for name in changed:
        high = respin["pins"][name].get("HI") if TIE.search(respin_masters[name]) else None
        for gate, pin in respin["nets"].get(high, []):
            if pin == "GATE" and SPARE_GATE.match(gate) and not behind.get(gate):
                print(f"FAIL  {name} drives GATE of {gate} high, and no change claims the gate")
                failures += 1

    groups = collections.defaultdict(list)
    for name in changed:
        groups[root(name)].append(name)

    print(f"{len(changed)} of {len(respin_masters)} spare cells changed connections, in {len(groups)} changes")
    for index, members in enumerate(sorted(groups.values(), key=lambda members: (-len(members), members[0]))):
        flops = [name for name in members if FLOP.search(respin_masters[name])]
        gates = [name for name in members if SPARE_GATE.match(name)]
        kinds = collections.Counter(respin_masters[name].replace("sky130_fd_sc_hd__", "") for name in members)
        verdict = "pass" if len(members) <= options.limit else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict:5s} change {index + 1}: {len(members) - len(flops)} gates and {len(flops)} flops "
              f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), limit {options.limit}, "
              f"opens {' '.join(gates) or 'no spare gate'}")
    if len(groups) != options.changes:
        print(f"FAIL  {len(groups)} changes found, {options.changes} expected")
        failures += 1
    previous, earlier = respin, list(changed)
    for number, path in enumerate(options.stepping, start=3):
        stepping = read_def(path)
        found, members = count_stepping(base, previous, stepping, earlier, options.limit, number)
        failures += found
        previous, earlier = stepping, earlier + [name for name in members if name not in earlier]
    if failures:
        print(f"spare count: {failures} failed")
        sys.exit(1)
    print("spare count: every change within its spares")


def count_stepping(base, respin, stepping, earlier, limit, number):
    """A later stepping's change: the spares whose connections differ from the stepping before, the gates it
    opens and the earlier spares whose outputs it reads. A spare of an earlier change must keep its connections."""
    failures = 0
    masters = stepping["spares"]
    if set(masters) != set(respin["spares"]) or any(masters[name] != base["spares"].get(name) for name in masters):
        print(f"FAIL  the spare cells of stepping {number} differ from the base's")
        failures += 1

    def differs(name):
        before, after = respin["pins"].get(name, {}), stepping["pins"].get(name, {})
        if TIE.search(masters[name]):
            return any(net != before.get(pin) for pin, net in after.items())
        return before != after
    changed = sorted(name for name in masters if differs(name))
    for name in changed:
        if name in earlier:
            moved = sorted(pin for pin in stepping["pins"][name]
                           if stepping["pins"][name][pin] != respin["pins"].get(name, {}).get(pin))
            print(f"FAIL  {name} of an earlier change is rewired in stepping {number} (pins {' '.join(moved)})")
            failures += 1

    # An opened gate counts with the flops it clocks; an earlier spare whose output net a new spare reads counts
    # in both changes.
    behind = collections.defaultdict(list)
    for name in changed:
        if FLOP.search(masters[name]):
            gate = clock_gate(stepping, name)
            if gate:
                behind[gate].append(name)
    for gate in [name for name in changed if SPARE_GATE.match(name)]:
        if not behind.get(gate):
            print(f"FAIL  {gate} opened by no change: no changed spare flop behind it")
            failures += 1
    for gate, flops in sorted(behind.items()):
        if gate not in changed:
            print(f"FAIL  {gate} stays closed, yet {' '.join(flops)} behind it changed")
            failures += 1
    read = {net for name in changed for pin, net in stepping["pins"][name].items()
            if pin not in ("X", "Y", "Q", "GCLK", "HI", "LO") and not SHARED.match(net)}
    shared = sorted(name for name in earlier if name not in changed
                    and any(pin in ("X", "Y", "Q", "GCLK") and net in read
                            for pin, net in stepping["pins"].get(name, {}).items()))
    members = changed + shared
    flops = [name for name in members if FLOP.search(masters[name])]
    kinds = collections.Counter(masters[name].replace("sky130_fd_sc_hd__", "") for name in members)
    verdict = "pass" if members and len(members) <= limit else "FAIL"
    if verdict == "FAIL":
        failures += 1
    print(f"{verdict:5s} stepping {number}'s change: {len(members) - len(flops)} gates and {len(flops)} flops "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), limit {limit}, "
          f"opens {' '.join(name for name in changed if SPARE_GATE.match(name)) or 'no spare gate'}, "
          f"shares {' '.join(shared) or 'no earlier spare'}")
    return failures, changed


if __name__ == "__main__":
    main()
