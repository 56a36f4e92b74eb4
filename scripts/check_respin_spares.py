#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SPARE = re.compile(r"^spare_\d+_\d+_\w+$")
FLOP = re.compile(r"__s?df\w*_\d+$")
# Tie nets, which every spare group has, do not tie one change to another
SHARED = re.compile(r"^spare_\d+_\d+_low$")


def read_def(path):
    """Masters of the spare cells and, for each of their pins, the net on it."""
    if not os.path.isfile(path):
        print(f"FAIL  no DEF {path}")
        sys.exit(1)
    masters = {}
    pins = collections.defaultdict(dict)
    section = None
    statement = []

    def finish(words):
        if section == "COMPONENTS" and len(words) > 2 and SPARE.match(words[1]):
            masters[words[1]] = words[2]
        elif section == "NETS" and len(words) > 1:
            net = words[1].replace("\\", "")
            text = " ".join(words[2:]).split("+")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if SPARE.match(instance):
                    pins[instance][pin] = net

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = words
            else:
                statement.extend(words)
            if statement and statement[-1].endswith(";"):
                finish(statement)
                statement = []
    if not masters:
        print(f"FAIL  no spare cells in {path}")
        sys.exit(1)
    return masters, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--respin", required=True)
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--changes", type=int, default=2)
    options = parser.parse_args()

    base_masters, base_pins = read_def(options.base)
    respin_masters, respin_pins = read_def(options.respin)
    failures = 0
    if set(base_masters) != set(respin_masters):
        print(f"FAIL  spare cells differ: {sorted(set(base_masters) ^ set(respin_masters))[:5]}")
        failures += 1
    for name in sorted(set(base_masters) & set(respin_masters)):
        if base_masters[name] != respin_masters[name]:
            print(f"FAIL  {name} is {respin_masters[name]} in the respin and {base_masters[name]} in the base")
            failures += 1

    # SPARES IN USE
    changed = sorted(name for name in respin_masters
                     if respin_pins.get(name, {}) != base_pins.get(name, {}))

    # CHANGES
    # Spares in use that share a net of their own belong to the same change.
    parent = {name: name for name in changed}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    # A scan chain runs through the spare flops, so the scan input of a flop joins no change.
    by_net = collections.defaultdict(list)
    for name in changed:
        for pin, net in respin_pins[name].items():
            if pin != "SCD" and not SHARED.match(net):
                by_net[net].append(name)
    for members in by_net.values():
        for name in members[1:]:
            parent[root(name)] = root(members[0])
    groups = collections.defaultdict(list)
    for name in changed:
        groups[root(name)].append(name)

    print(f"{len(changed)} of {len(respin_masters)} spare cells changed connections, in {len(groups)} changes")
    for index, members in enumerate(sorted(groups.values(), key=lambda members: (-len(members), members[0]))):
        flops = [name for name in members if FLOP.search(respin_masters[name])]
        kinds = collections.Counter(respin_masters[name].replace("sky130_fd_sc_hd__", "") for name in members)
        verdict = "pass" if len(members) <= options.limit else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict:5s} change {index + 1}: {len(members) - len(flops)} gates and {len(flops)} flops "
              f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), limit {options.limit}")
    if len(groups) != options.changes:
        print(f"FAIL  {len(groups)} changes found, {options.changes} expected")
        failures += 1
    if failures:
        print(f"spare count: {failures} failed")
        sys.exit(1)
    print("spare count: every change within its spares")


if __name__ == "__main__":
    main()
