import argparse
import re
import sys

# The later stepping borrows the station enable's first decode gate: its input A moves from the net that it
# decodes to the seed cut's low-address net, as a change would that reused the gate instead of taking a free one.
# The first gate is the address AND2 where the respin builds its own low-address decode, else the select NOR2.
parser = argparse.ArgumentParser()
parser.add_argument("--respin-record", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("layout")
parser.add_argument("bad")
options = parser.parse_args()

rows = [line.rstrip("\n").split("\t") for line in open(options.respin_record)]
borrowed = ([row[2] for row in rows if row[:2] == ["station_enable", "address_low_pair"]]
            or [row[2] for row in rows if row[:2] == ["station_enable", "address_select"]])
rows = [line.rstrip("\n").split("\t") for line in open(options.record)]
target = [row[2] for row in rows if row[:2] == ["seed_cut", "address_low"]]
if len(borrowed) != 1 or len(target) != 1:
    sys.exit("the records name no station decode gate or no seed cut decode gate")

text = open(options.layout).read()
pin = re.compile(r"\(\s*" + re.escape(borrowed[0]) + r"\s+A\s*\)")
text, removed = pin.subn("", text, count=1)
net = re.compile(r"(\n\s*- eco_cut_address_low\s)")
text, added = net.subn(lambda match: match.group(1) + f"( {borrowed[0]} A ) ", text, count=1)
if removed != 1 or added != 1:
    sys.exit(f"{options.layout}: pin {borrowed[0]}/A or net eco_cut_address_low not found")
open(options.bad, "w").write(text)
