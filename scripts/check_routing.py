#!/usr/bin/env python3
import argparse
import os
import re
import sys

SPARE = re.compile(r"^spare_(\d+_\d+_\w+|gate_\d+_\d+(_tie|_hold)?)$")


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_nets(path):
    """Pins and routing text of every net in the NETS section."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    nets = {}
    declared = None
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "NETS":
                    if len(words) < 2 or not words[1].isdigit():
                        fail(f"{path}: unparsed section header {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                if statement:
                    fail(f"{path}: net statement without its end: {' '.join(statement[:4])}")
                inside = False
                break
            statement.extend(words)
            if statement[-1].endswith(";"):
                if statement[0] != "-" or len(statement) < 3:
                    fail(f"{path}: unparsed net statement {' '.join(statement[:6])}")
                text = " ".join(statement)
                head, _, rest = text.partition(" + ")
                pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
                route = text.partition("+ ROUTED")[2]
                nets[statement[1]] = (pins, route)
                statement = []
    if declared is None or inside:
        fail(f"{path}: no complete NETS section")
    if len(nets) != declared:
        fail(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--earlier", action="append", default=[], help="name prefix of an earlier change's nets")
    parser.add_argument("--record", help="ECO record whose cells of the change that are not spares moved pins")
    parser.add_argument("--rewired", action="append", default=[], help="change in the record whose cells count")
    options = parser.parse_args()

    rewired = set()
    if options.record:
        with open(options.record) as record:
            for line in record:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 3:
                    fail(f"{options.record}: unparsed line {line.strip()}")
                if fields[0] in options.rewired:
                    rewired.add(fields[2])
        if not rewired:
            fail(f"{options.record}: no cells of {' '.join(options.rewired)}")

    before = read_nets(options.before)
    after = read_nets(options.after)
    differing = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    failures = 0
    joined = []
    for name in differing:
        pins_before = before.get(name, ((), ""))[0]
        pins_after = after.get(name, ((), ""))[0]
        spares = [instance for instance, _ in pins_before + pins_after if SPARE.match(instance) or instance in rewired]
        if any(name.startswith(prefix) for prefix in options.earlier):
            print(f"FAIL  {name} of an earlier change differs")
            failures += 1
        elif pins_before == pins_after:
            print(f"FAIL  {name} is routed anew, yet its pins are the same")
            failures += 1
        elif not spares:
            print(f"FAIL  {name} changed pins without a spare cell or rewired cell of the change on it")
            failures += 1
        else:
            joined.append(name)
    new = [name for name in joined if name not in before]
    print(f"{len(differing)} of {len(after)} nets routed differently: {len(new)} new nets of the change and "
          f"{len(joined) - len(new)} nets that it joins or splits")
    for name in joined:
        print(f"  {'new   ' if name in new else 'split '} {name}")
    missing = [prefix for prefix in options.earlier if not any(name.startswith(prefix) for name in after)]
    if missing:
        print(f"FAIL  no nets of an earlier change named {' '.join(missing)}")
        failures += 1
    if failures:
        print(f"routing: {failures} nets outside the change differ")
        sys.exit(1)
    print("routing: only the change's nets differ")


if __name__ == "__main__":
    main()
