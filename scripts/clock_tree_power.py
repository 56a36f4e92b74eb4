#!/usr/bin/env python3
"""Splits the clock network's power on the workload by part of the core clock tree.

Reads the tree's cells by part (scripts/clock_tree_parts.tcl), the per-instance power of a sign-off run
(power/instances.tsv in its folder) and that run's report.json for the clock power figure. Prints, for each
part, the cells, the registers they drive, their output wire and their internal and switching power, and the
clock power that no part of the core tree accounts for (the register-port clock). Fails on a missing file,
column or instance, and on an unread line.

usage: clock_tree_power.py TREE_PARTS INSTANCES REPORT_JSON
"""
import csv
import json
import re
import sys

SPARE_GATE = re.compile(r"^spare_gate_\d+_\d+$")


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_tsv(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    for number, row in enumerate(rows, start=2):
        if None in row or any(row[column] in (None, "") for column in columns):
            fail(f"{path} line {number} is not a full row")
    return rows


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[-1])
    parts = read_tsv(sys.argv[1], ["instance", "master", "gate", "leaf", "registers", "spares", "wire_um"])
    power_rows = read_tsv(sys.argv[2], ["instance", "cell", "internal_w", "switching_w"])
    try:
        with open(sys.argv[3]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {sys.argv[3]}: {error}")
    figures = report.get("figures", {})
    if "clock_power_mw" not in figures:
        fail(f"{sys.argv[3]} has no clock_power_mw figure")
    clock_mw = float(figures["clock_power_mw"])

    power = {}
    for row in power_rows:
        try:
            power[row["instance"]] = (float(row["internal_w"]) * 1e3, float(row["switching_w"]) * 1e3,
                                      row["cell"])
        except ValueError:
            fail(f"unread power of {row['instance']}")

    order = ["gated leaves", "gated upper levels", "spare gate leaves", "spare gate upper levels",
             "ungated leaves, spare flops only", "ungated leaves, with spare flops", "ungated leaves, no spare flops",
             "ungated upper levels", "clock gates", "spare clock gates"]
    totals = {name: [0, 0, 0, 0.0, 0.0, 0.0] for name in order}
    for row in parts:
        if row["instance"] not in power:
            fail(f"no power for clock cell {row['instance']}")
        internal, switching, _ = power[row["instance"]]
        registers, spares = int(row["registers"]), int(row["spares"])
        if SPARE_GATE.match(row["gate"]):
            name = "spare gate leaves" if row["leaf"] == "1" else "spare gate upper levels"
        elif row["gate"] != "-":
            name = "gated leaves" if row["leaf"] == "1" else "gated upper levels"
        elif row["leaf"] != "1":
            name = "ungated upper levels"
        elif spares == registers:
            name = "ungated leaves, spare flops only"
        elif spares:
            name = "ungated leaves, with spare flops"
        else:
            name = "ungated leaves, no spare flops"
        total = totals[name]
        total[0] += 1
        total[1] += registers
        total[2] += spares
        total[3] += float(row["wire_um"]) / 1000.0
        total[4] += internal
        total[5] += switching
    gates = [name for name, (_, _, cell) in power.items() if "dlclkp" in cell]
    if not gates:
        fail("no clock gate in the power file")
    for name in gates:
        internal, switching, _ = power[name]
        part = "spare clock gates" if SPARE_GATE.match(name) else "clock gates"
        totals[part][0] += 1
        totals[part][4] += internal
        totals[part][5] += switching

    print(f"{'part':36} {'cells':>6} {'registers':>9} {'spares':>6} {'wire mm':>8} {'internal':>9} "
          f"{'switching':>9} {'total mW':>9}")
    tree_mw = 0.0
    for name in order:
        cells, registers, spares, wire, internal, switching = totals[name]
        tree_mw += internal + switching
        print(f"{name:36} {cells:6d} {registers:9d} {spares:6d} {wire:8.1f} {internal:9.3f} {switching:9.3f} "
              f"{internal + switching:9.3f}")
    print(f"{'core clock tree and gates':36} {'':6} {'':9} {'':6} {'':8} {'':9} {'':9} {tree_mw:9.3f}")
    print(f"{'clock_power_mw of the run':36} {'':6} {'':9} {'':6} {'':8} {'':9} {'':9} {clock_mw:9.3f}")
    print(f"{'not in the core tree':36} {'':6} {'':9} {'':6} {'':8} {'':9} {'':9} {clock_mw - tree_mw:9.3f}")
    if tree_mw > clock_mw * 1.001:
        fail(f"the core tree's {tree_mw:.3f} mW exceed the run's clock power of {clock_mw:.3f} mW")


if __name__ == "__main__":
    main()
