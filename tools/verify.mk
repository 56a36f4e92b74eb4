# FOUR-STATE RESET CHECK
# The simulator starts every register at X, so an output still unknown after reset fails the run.
XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8,$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(macro).v)
xprop = poppy sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --top xprop_tb $(XPROP_MODELS) $(XPROP_RTL) $(1)
VERIFY_BUILD = build/verify

.PHONY: check-xprop check-xprop-bad
check-xprop:
	$(call xprop,tests/xprop_tb.sv)

# A copy of the bench without its reset must fail.
check-xprop-bad:
	mkdir -p $(VERIFY_BUILD)/xprop
	sed 's/^    apply_reset();$$/    #300;/' tests/xprop_tb.sv > $(VERIFY_BUILD)/xprop/xprop_no_reset_tb.sv
	! $(call xprop,$(VERIFY_BUILD)/xprop/xprop_no_reset_tb.sv) > $(VERIFY_BUILD)/xprop/no_reset.log 2>&1
	grep -q "unknown after reset" $(VERIFY_BUILD)/xprop/no_reset.log

# TOP-LEVEL BENCH IN FOUR STATES
# Each run of design.json's bench, with the functional clock period added last as sign-off does.
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: check-bench-4state
check-bench-4state:
	mkdir -p $(VERIFY_BUILD)/bench4
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    poppy sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top dambulla_pta_tb $(XPROP_MODELS) $(XPROP_RTL) \
	        $(BENCH_FILES) $$args +period_ns=12.475 > $(VERIFY_BUILD)/bench4/$$run.log 2>&1; \
	    grep -v "^poppy: " $(VERIFY_BUILD)/bench4/$$run.log | tail -1 | grep -qx "BENCH PASS" || { echo "$$run failed"; exit 1; }; \
	    echo "$$run passed"; \
	done

# FOUR-STATE RESET CHECK ON THE FINAL NETLIST
# Each scan output is the last flop of its chain there, so the chains must end on flops with a reset.
xprop_netlist = poppy sim -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 --top xprop_tb $(XPROP_MODELS) $(1) $(2)

.PHONY: check-xprop-netlist
check-xprop-netlist: build/flow/views/.done
	$(call xprop_netlist,build/flow/views/dambulla_pta.v,tests/xprop_tb.sv)
