import re
import sys

# The station gate's read select takes the port's request register in place of the core's access start, so the
# gate's enable follows a clk_reg register that no synchronizer stands behind.
netlist, bad = sys.argv[1:3]
text = open(netlist).read()
select = re.compile(r"(\.A\(eco_station_select\),\s*\.B\()([^)]*)(\),\s*\.X\(eco_station_read_select\)\))")
text, count = select.subn(lambda match: match.group(1) + "\\u_config_port.request " + match.group(3), text)
if count != 1:
    sys.exit(f"{netlist}: {count} read selects of the station enable found, expected 1")
open(bad, "w").write(text)
