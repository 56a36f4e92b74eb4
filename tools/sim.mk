# SIMULATION
SIM_TOOL = poppy
GATE_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# Scan shift through a netlist: $(1) netlist, $(2) macro models, $(3) chain lengths as plusargs. The cell models'
# flops switch one step after their clock, so that the zero-delay clock tree cannot race the chains.
scan_shift = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 --top scan_shift_tb $(GATE_MODELS) $(2) $(1) \
    tests/scan_shift_tb.sv $(3)
