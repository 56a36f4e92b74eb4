import re
import sys

# One routed net outside the change gets its first wire point moved by one met1 pitch, as if the router had
# moved a neighbour.
layout, bad = sys.argv[1:3]
text = open(layout).read()
nets = text.index("\nNETS ")
pattern = re.compile(r"(\n\s*- (?!eco_)(\S+) [^;]*?\+ ROUTED \S+ \( )(\d+)( )")
match = next((found for found in pattern.finditer(text, nets) if "spare_" not in found.group(0)), None)
if not match:
    sys.exit(f"{layout}: no routed net outside the change found")
moved = str(int(match.group(3)) + 340)
text = text[:match.start(3)] + moved + text[match.end(3):]
open(bad, "w").write(text)
print(f"moved the first point of {match.group(2)}")
