r10: release runs of both revisions
===================================

In the clean clone of r07 to r09, whose build ``make`` had brought up to
date at commit 34a71e6 (only the respin's stage, views and checks ran again
for r09; the base's inputs are unchanged since r07):

- ``signoff run signoff/dambulla_pta.toml -j 4 --release`` at commit
  34a71e6, beside the respin's recording run of r09, in 60 minutes;
- ``signoff run signoff/dambulla_pta_respin.toml -j 14 --release`` at
  commit e2d0b0a, which adds the figures of r09 to ``runs/signoff.csv``,
  empties ``signoff/pending`` and changes documents, in 47 minutes.

Base:

.. code-block:: text

   SIGNOFF PASS dambulla_pta: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_seeds_per_crossing_per_lane=2 bench_latency_cycles=16 synth_cells=32831
            die_area_um2=5.6391e+06 cell_area_um2=5.7966e+05 power_mw=85.034
            setup_slack_ns=0.4219 hold_slack_ns=0.12357

Respin:

.. code-block:: text

   SIGNOFF PASS dambulla_pta_respin: 31 passed; not applicable: rebuilt, levels, faults
   figures: bench_seeds_per_crossing_per_lane=2 bench_latency_cycles=16 synth_cells=32480
            die_area_um2=5.6391e+06 cell_area_um2=5.7966e+05 power_mw=85.05
            setup_slack_ns=0.11022 hold_slack_ns=0.12391

Lines of the respin's run that the base does not have, or that changed
since r08:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  lvs          11 of 11 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed

Each slack item of the respin's release run equals the recording run's (r09)
to the last digit printed.

Timing with extracted parasitics and 5% derates (the base's figures equal
r07's):

=========================== ========= ========= ========= ========= ========= =========
Figure (ns)                 base ss   base tt   base ff   respin ss respin tt respin ff
=========================== ========= ========= ========= ========= ========= =========
setup slack, func           +0.422    +3.186    +4.011    +0.110    +2.733    +3.761
hold slack, func            +0.441    +0.222    +0.124    +0.444    +0.224    +0.124
setup slack, shift          +19.888   +21.948   +22.773   +18.873   +21.496   +22.524
hold slack, shift           +0.441    +0.222    +0.124    +0.444    +0.224    +0.124
=========================== ========= ========= ========= ========= ========= =========

The respin's worst setup path at ss and tt runs from window table T23's
output through the read-back muxes into ``read_data[0]``; the base's at ss
is in the fit (``measurement6`` to ``bend_high7``). Hold at ff is the same
path in both (``track_fit.track`` to ``ghost_cancel.late``).

The project's checks ran on the same build: for the base after the runs
(floorplan and scan targets, port register skew 0.089 ns ss and 0.040 ns
ff, momentum address 9.413 ns, scan shift through nine chains, spare cells
5.54%, the four-state check on RTL and netlist), for the respin as listed in
r09. All passed.

Not checked: DRC density (the command's note). Power, IR drop and the paths
through the SRAMs are estimates, since the SRAMs have typical views only.
