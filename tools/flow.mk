# SYNTHESIS
SYNTH_TOOL = gatesyn
synthesize = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(LANES) $(3) > $(1)/synth.log 2>&1

# LAYOUT
LAYOUT_TOOL = /usr/local/bin/laypnr

# Options of the layout tool's own clock tree builder, which flow/config.mk adds to the tree step. -max_skew
# bounds the skew that the builder would otherwise spend on timing. Left to itself the builder aims its leaves
# at the libraries' pace, 163 ps at ss (LPN-0154); -max_slew 0.22 with up to 24 registers a leaf aims them at
# the edge that sign-off's 150 ps at tt allows, which took the always-on part of the tree from 5.78 to 5.00 mW
# on the placement estimate where sizing the default tree took it to 5.51 (run r20).
TREE_BUILDER_OPTIONS = -max_skew 0.2 -max_slew 0.22 -sink_clustering_size 24

# Options of the layout tool's timing repair behind the tree and after global routing. Where the worst slack on
# the estimate lies under its aim of 1 to 1.5% of the period, the repair sizes all cells together; on a tree
# with 0.18 ns in hand that upsized 10,259 cells and added 24,000 um2, and after global routing four paths short
# of the respin's reserve upsized 4,196. -few_cells changes only cells of the paths that fall short.
TIMING_REPAIR_OPTIONS = -few_cells
# A build with another seed of the global placer (make PLACEMENT_SEED=2) shows how much the figures move with
# a small change of the placement; the default is the placer's own seed.
PLACEMENT_SEED =
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    OPENROAD_EXE=$(LAYOUT_TOOL) PNR_TOOL=laypnr NUM_CORES=8 \
    TREE_BUILDER_OPTIONS="$(TREE_BUILDER_OPTIONS)" TIMING_REPAIR_OPTIONS="$(TIMING_REPAIR_OPTIONS)" \
    $(if $(PLACEMENT_SEED),GLOBAL_PLACEMENT_ARGS="-random_seed $(PLACEMENT_SEED)")
layout_script = $(LAYOUT_TOOL) -exit -no_init -threads 8 $(1)
# The same with its own thread count, for reports that run side by side.
layout_script_threads = $(LAYOUT_TOOL) -exit -no_init -threads $(2) $(1)

# A database of the layout tool opens only in that tool, so checks in other tools read a DEF.
write_def = LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(LAYOUT_TOOL) -exit -no_init -threads 8 tools/write_def.tcl

# EQUIVALENCE
REFERENCE_TOOL = $(SYNTH_TOOL) ref

# The respin clocks the station enable's flops through a spare clock gate that its write enable opens, where
# the patched RTL has a register with an enable. The gate's latch has no fixed state at power-up, and the
# checker pairs the flops only from a reset of both clock domains with test mode off, held for three ticks, so
# the respin's proof covers operation from that reset on (run r18).
RESPIN_EQUIV_KEYS = "reset: {rst_core_n: 0, rst_reg_n: 0, test_mode: 0}" "reset_cycles: 3"
EQUIV_TOOL = eqcheck
EQUIV_WALL_S = 3600

# The proof runs on four threads beside the two sign-off runs. Without the station flops' names, the search on
# the final layout of run r19 ended in 12 minutes on four threads but was still open after 39 on eight.
EQUIV_THREADS = 4

# The checker refuses inputs reached through a link or lying in its own folder, so it runs in the real folder
# with its inputs one level below. Scan shifting is held off and the scan outputs, which the RTL ties low,
# are taken off both sides. The file $(6) lists flops that an ECO made of spare flops, each with the RTL
# register that it holds. The copy of the netlist gives each the name that synthesis gave that register, since
# the checker pairs registers by name first and may not find such a partner by its search within the budget
# (run r19). $(7) names an instance and two of its pins whose nets trade places, for a bad input.
define equivalence_job
	rm -rf $(1) && mkdir -p $(1)/in
	LAYOUT_DB=$(2) LAYOUT_NETLIST=$(1)/in/layout.v $(LAYOUT_TOOL) -exit -no_init -threads 8 tools/write_netlist.tcl > $(1)/write_netlist.log 2>&1
	python3 tools/equivalence_netlist.py --top $(TOP) --remove-output scan_out \
	    $(if $(6),--names $(6) --registers $(SYNTH_DIR)/registers.tsv) $(if $(7),--swap $(7)) $(1)/in/layout.v $(1)/in/net.v
	$(REFERENCE_TOOL) --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
	    --findings $(1)/in/ref.found -o $(1)/in/ref.v $(4) > $(1)/reference.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(3),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_reg]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  $(if $(5),printf '%s\n' $($(5));) \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

# Only a proof passes (exit 0). A difference (1), no answer (2) and a refused job fail.
define equivalence
$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6))
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml
endef

# The bad input passes only where the checker finds a difference (exit 1).
define equivalence_bad
$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
	cd $$(realpath $(1)); status=0; $(EQUIV_TOOL) --config job.yaml || status=$$?; test $$status -eq 1
endef
comma = ,
