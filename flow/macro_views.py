#!/usr/bin/env python3
import pathlib
import re
import sys

KIT = pathlib.Path(sys.argv[1])
OUT = pathlib.Path(sys.argv[2])
MACROS = sys.argv[3:]


def lef_with_antenna(text):
    # The kit's LEF has no antenna figures, so nets into the SRAM would escape the antenna repair.
    lines = []
    for line in text.splitlines():
        lines.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA 0.06 ;")
    return "\n".join(lines) + "\n"


def liberty_without_pin_slew(text):
    # The 0.04 ns pin limit is out of reach of every cell and stops repair; the SDC sets the limit instead.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


OUT.mkdir(parents=True, exist_ok=True)
for macro in MACROS:
    lef = KIT / "lef" / f"{macro}.lef"
    (OUT / f"{macro}.lef").write_text(lef_with_antenna(lef.read_text()))
    libs = sorted((KIT / "lib").glob(f"{macro}_TT_*.lib"))
    if len(libs) != 1:
        sys.exit(f"expected one typical Liberty view of {macro}, found {len(libs)}")
    text = liberty_without_pin_slew(libs[0].read_text())
    if re.search(r"max_transition\s*:\s*0\.04\s*;", text):
        sys.exit(f"{macro}: pin slew limit left in the Liberty copy")
    (OUT / f"{macro}.lib").write_text(text)
