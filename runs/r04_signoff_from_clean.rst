r04: sign-off from an empty build folder
========================================

Commit 30983f5, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with
an empty ``build/``. The run rebuilt synthesis, the layout and the views and
then ran the sign-off command and the project's own checks, in 55 minutes on
eight layout threads. It followed the fixes of r03: port budgets for scan,
clock, reset and test ports and for shift mode, the SRAM address pins listed
as macro pins, station 1's unused slots allowed, chains ending on spare
flops, and the bench no longer judging ``scan_out`` outside shift mode.

.. code-block:: text

   SIGNOFF PASS dambulla_pta: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_seeds_per_crossing_per_lane=2 bench_latency_cycles=16 synth_cells=32831
            power_mw=84.735 period_ns=12.475 setup_slack_ns=0.4219 hold_slack_ns=0.12357

The clone lay outside the project's working folder, so the lock had nothing
to compare there; CI compares it on every landing and it passed at commit
066f36e. ``record`` wrote ``runs/signoff.csv`` and compared nothing, as a
first recording does.

Timing with extracted parasitics and 5% derates:

=========================== ========= ========= =========
Figure (ns)                 ss        tt        ff
=========================== ========= ========= =========
setup slack, func           +0.422    +3.186    +4.011
hold slack, func            +0.441    +0.222    +0.124
setup slack, shift          +19.888   +21.948   +22.773
hold slack, shift           +0.441    +0.222    +0.124
=========================== ========= ========= =========

Before and after the fixes of r03:

================================ ================ ================
Check                            r03              r04
================================ ================ ================
gatesim                          9 of 18 failed   18 of 18
structure                        68 unread inputs pass
electrical                       67 SRAM pins     pass
sdc                              8 items failed   21 of 21
power, ir                        error            pass
worst setup slack at ss (ns)     +0.985           +0.422
worst hold slack at ff (ns)      +0.121           +0.124
================================ ================ ================

The setup slack fell because the new chain ends moved the stitching and the
placement that follows it. The worst path still has 0.42 ns to spare.

Other figures of the run:

- 56,809 placed cells (32,820 logic cells in synthesis), 579,661 um2 of cell
  area, 2.96 m of signal wire, 409,108 vias, no router violation, DRC and LVS
  clean.
- Power 84.7 mW on the workload at tt, 63.3 mW of it in the SRAMs with 5 mW
  added for each. The SRAMs have a typical view only, so the power and the
  drop are estimates.
- Static IR drop 0.047% on VDD and 0.045% on VSS, with the grid fed at every
  met5 supply pin. The chip's own grid adds its drop to this, so the block
  keeps nearly all of the 3% for the levels above it.
- Port registers: clk_core skew 0.089 ns at ss and 0.040 ns at ff from the
  mean insertion delay (3.884 and 1.447 ns), clk_reg 0.027 and 0.009 ns.
- The momentum address paths have 9.41 ns of slack at ss against the 3.0 ns
  reserve.
- Spare cells 5.5% of cell area in 338 groups, scan shift through all nine
  chains, the four-state reset check on RTL and on the final netlist, and the
  floorplan check on the routed layout all passed.

The project's checks first stopped on a folder that only the CI flow made,
so a clean build could not write the port skew log. The Makefile now makes
it, and the checks were run again on the same build and passed.
