include = "signoff/dambulla_pta.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dambulla_pta.v"
def = "build/flow/views/dambulla_pta.def"
gds = "build/flow/views/dambulla_pta.gds"

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement, so the RTL and the synthesized netlist have no chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "both resets assert asynchronously and release through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.request"]
reason = "the register-port request level crosses from clk_reg into clk_core through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_page.state[2]"]
reason = "the core's done level crosses from clk_core back into clk_reg through u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_port.held_write", "u_config_port.held_address", "u_config_port.held_data"]
reason = "direction, address and data are loaded only while the port is idle and held until done has crossed back, so the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control_page.read_data"]
reason = "read data is held in the core until the next request and captured on clk_reg only when the synchronized done bit finishes the access"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
