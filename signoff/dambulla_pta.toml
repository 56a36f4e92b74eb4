include = "signoff/dambulla_pta.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dambulla_pta.v"
def = "build/flow/views/dambulla_pta.def"
gds = "build/flow/views/dambulla_pta.gds"

# MACROS
# The layout is made with run-time copies of the kit's LEFs that give every input pin an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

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
scheme = "other"
from = ["u_control_page.settle_count"]
to = ["u_config_port.reg_ack", "u_config_port.request"]
reason = "the settled level falls at once with the core reset and rises only after seven core cycles with no completion and no access start; it reaches the request register only through take, while no request is held, and reg_ack only through finish, while one is held, so one register samples it at an edge and either value taken there is safe, though a reg_ack that settles late reaches the master as it is; make check-core-reset-write forces both values at that edge on the final netlist"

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

# PORTS THAT THE LOCKED BUDGETS LEAVE OUT
# The station, candidate and register budgets hold in shift mode as in func.
[[timing.port]]
name = "st*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[[timing.port]]
name = "cand_*"
modes = ["shift"]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 25.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# Scan ports are timed against a tester that launches and captures at a fifth of the period.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 20.0]
load_ff = 10.0

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"

# SRAM PINS
[[timing.macro_pin]]
name = ["u_table_t*.u_sram/addr*", "u_code_lookup.u_*_table.u_sram/addr*"]
reason = "the kit's SRAM views limit address slew to 0.04 ns, which no standard cell reaches; these pins are held to the design-wide 0.5 ns limit of the SDC instead"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["st1_seg"]
reason = "station 1 only seeds, from slot 0, and is never a target station, so its neighbour slots 1 and 2 (bits 101:34) are not used"

# RELEASE 1.1
# Clock and hold power recovery on the workload at tt, with no more cell area than release 1.0 had.
[[goal]]
figure = "clock_power_mw"
max = 6.5

[[goal]]
figure = "power_mw"
max = 82.5

[[goal]]
figure = "cell_area_um2"
max = 579661
