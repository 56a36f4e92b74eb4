import argparse
import re
import sys

# The fourth stepping borrows the seed cut's write enable driver: its input moves to the settling count's idle
# term, as a change would that reused the inverter instead of taking a free one.
parser = argparse.ArgumentParser()
parser.add_argument("--record", required=True)
parser.add_argument("layout")
parser.add_argument("bad")
options = parser.parse_args()

rows = [line.rstrip("\n").split("\t") for line in open(options.record)]
borrowed = [row[2] for row in rows if row[:2] == ["seed_cut", "write_enable_driver"]]
if len(borrowed) != 1:
    sys.exit("the record names no seed cut write enable driver")

text = open(options.layout).read()
pin = re.compile(r"\(\s*" + re.escape(borrowed[0]) + r"\s+A\s*\)")
text, removed = pin.subn("", text, count=1)
net = re.compile(r"(\n\s*- eco_settle_idle\s)")
text, added = net.subn(lambda match: match.group(1) + f"( {borrowed[0]} A ) ", text, count=1)
if removed != 1 or added != 1:
    sys.exit(f"{options.layout}: pin {borrowed[0]}/A or net eco_settle_idle not found")
open(options.bad, "w").write(text)
