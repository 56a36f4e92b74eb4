import re
import sys

# The cut's read select takes the port's request register in place of the core's access start, so the cut
# gate's enable follows a clk_reg register that no synchronizer stands behind.
netlist, bad = sys.argv[1:3]
text = open(netlist).read()
select = re.compile(r"(\.A0\()([^)]*)(\),\s*\.A1\([^)]*\),\s*\.S\(eco_cut_select_n\),\s*\.X\(eco_cut_read_select\)\))")
text, count = select.subn(lambda match: match.group(1) + "\\u_config_port.request " + match.group(3), text)
if count != 1:
    sys.exit(f"{netlist}: {count} read selects of the seed cut found, expected 1")
open(bad, "w").write(text)
