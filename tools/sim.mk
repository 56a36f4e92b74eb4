# SIMULATION
SIM_TOOL = poppy
GATE_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# Scan shift through a netlist: $(1) netlist, $(2) macro models, $(3) chain lengths as plusargs. The cell models'
# flops switch one step after their clock, so that the zero-delay clock tree cannot race the chains.
scan_shift = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 --top scan_shift_tb $(GATE_MODELS) $(2) $(1) \
    tests/scan_shift_tb.sv $(3)

# TESTBENCH ON RTL
# One run of the top-level testbench: $(1) RTL files, $(2) bench files, $(3) the run's plusargs, $(4) its log. The
# functional clock period comes last, as in sign-off, and the run passes when its last line is BENCH PASS.
bench_run = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top dambulla_pta_tb $(GATE_MODELS) \
    $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/verilog/$(macro).v) $(1) $(2) $(3) +period_ns=12.475 > $(4) 2>&1 \
    && grep -v "^poppy: " $(4) | tail -1 | grep -qx "BENCH PASS"

# Register-port resets across writes to the station enable, on a netlist: $(1) netlist, $(2) macro models, $(3) the
# folder of station_cells.svh, which names the station's gate and flops, $(4) plusargs.
station_reset = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 --threads 1 --top station_reset_tb -I $(3) \
    $(GATE_MODELS) $(2) $(1) tests/station_reset_tb.sv $(4)

# Core resets across register port accesses, on RTL: $(1) design files with the macro models, $(2) plusargs,
# $(3) log. On a netlist: $(1) netlist with the macro models, $(2) the folder of its core_reset_cells.svh, $(3)
# plusargs, $(4) log. A run passes when it exits 0 and its last line is "core reset passed".
CORE_RESET_SIM = --timescale 1ns/1ps --threads 1 --build-threads 1 --top core_reset_tb $(GATE_MODELS)
core_reset_rtl = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(CORE_RESET_SIM) $(1) tests/core_reset_tb.sv \
    $(2) > $(3) 2>&1 && grep -v "^poppy: " $(3) | tail -1 | grep -qx "core reset passed"
core_reset_netlist = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 -DNETLIST_CELLS -I $(2) $(CORE_RESET_SIM) \
    $(1) tests/core_reset_tb.sv $(3) > $(4) 2>&1 && grep -v "^poppy: " $(4) | tail -1 | grep -qx "core reset passed"

# Core resets at the edges that start and issue table and weight accesses, on RTL: $(1) design files with the
# macro models, $(2) plusargs, $(3) log. On a netlist: $(1) netlist with the macro models, $(2) the folder of
# its table_reset_cells.svh, $(3) plusargs, $(4) log. A run passes when it exits 0 and its last line is
# "table reset passed".
TABLE_RESET_SIM = --timescale 1ns/1ps --threads 1 --build-threads 1 --top table_reset_tb $(GATE_MODELS)
table_reset_rtl = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(TABLE_RESET_SIM) $(1) tests/table_reset_tb.sv \
    $(2) > $(3) 2>&1 && grep -v "^poppy: " $(3) | tail -1 | grep -qx "table reset passed"
table_reset_netlist = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 -DNETLIST_CELLS -I $(2) $(TABLE_RESET_SIM) \
    $(1) tests/table_reset_tb.sv $(3) > $(4) 2>&1 && grep -v "^poppy: " $(4) | tail -1 | grep -qx "table reset passed"

# Register-port resets that abandon table and weight accesses held while the pipeline drains, on RTL: $(1)
# design files with the macro models, $(2) plusargs, $(3) log. On a netlist: $(1) netlist with the macro models,
# $(2) the folder of its abandon_reset_cells.svh, $(3) plusargs, $(4) log. A run passes when it exits 0 and its
# last line is "abandon reset passed".
ABANDON_RESET_SIM = --timescale 1ns/1ps --threads 1 --build-threads 1 --top abandon_reset_tb $(GATE_MODELS)
abandon_reset_rtl = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(ABANDON_RESET_SIM) $(1) \
    tests/abandon_reset_tb.sv $(2) > $(3) 2>&1 && grep -v "^poppy: " $(3) | tail -1 | grep -qx "abandon reset passed"
abandon_reset_netlist = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 -DNETLIST_CELLS -I $(2) \
    $(ABANDON_RESET_SIM) $(1) tests/abandon_reset_tb.sv $(3) > $(4) 2>&1 \
    && grep -v "^poppy: " $(4) | tail -1 | grep -qx "abandon reset passed"
