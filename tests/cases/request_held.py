import sys

# The access state returns to idle on a low request from DONE alone, so an access abandoned in HOLD, ACCESS or
# READ still completes after the request has fallen.
EDITS = (
    ("    end else if (!request) begin\n      state <= IDLE;\n    end else begin\n",
     "    end else begin\n"),
    ("          // DONE holds until the request falls.\n",
     "          if (!request) begin\n            state <= IDLE;\n          end\n"),
)

source, bad = sys.argv[1:3]
text = open(source).read()
for old, new in EDITS:
    if text.count(old) != 1:
        sys.exit(f"{source}: {old.strip().splitlines()[0]!r} found {text.count(old)} times, once expected")
    text = text.replace(old, new)
open(bad, "w").write(text)
print(f"{bad}: request drop taken out")
