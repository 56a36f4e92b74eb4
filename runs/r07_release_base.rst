r07: base release run from a clean checkout
===========================================

Commit 4b4c5a7, cloned into a fresh folder beside the project's own, with an
empty ``build/``. ``make signoff`` rebuilt synthesis, the base layout, the
respin and the views of both revisions and ran the project's own checks on
both, which all passed. Its two sign-off runs had been given ``--release
--record`` together, which the command refuses ("CI and releases compare
figures with the record; write it in a run of your own"), so the base's
sign-off was then run on the same build as ``signoff run
signoff/dambulla_pta.toml --release`` in 53 minutes. Its figures were within
2% of ``runs/signoff.csv`` (the ``record`` check passed), so the record was
not renewed.

.. code-block:: text

   SIGNOFF PASS dambulla_pta: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_seeds_per_crossing_per_lane=2 bench_latency_cycles=16 synth_cells=32831
            die_area_um2=5.6391e+06 cell_area_um2=5.7966e+05 power_mw=85.034
            setup_slack_ns=0.4219 hold_slack_ns=0.12357

Lines of the run:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 0 (all): rtl/segment_input.sv:134: u_segment_input.compare_valid is never reset
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 73 pin shapes on met5; VSS over its 73 pin shapes on met5
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed

Timing with extracted parasitics and 5% derates:

=========================== ========= ========= =========
Figure (ns)                 ss        tt        ff
=========================== ========= ========= =========
setup slack, func           +0.422    +3.186    +4.011
hold slack, func            +0.441    +0.222    +0.124
setup slack, shift          +19.888   \-        +22.773
hold slack, shift           +0.441    \-        +0.124
=========================== ========= ========= =========

Before and after, against r04 (the last whole run):

=================================== ============== ==============
Figure                              r04            r07
=================================== ============== ==============
verdict                             PASS (28)      PASS (30)
lock                                N/A            pass
die area goal (um2)                 \-             5,639,116
setup slack at ss (ns)              +0.422         +0.422
hold slack at ff (ns)               +0.124         +0.124
power at tt, estimate (mW)          84.7           85.0
mutants, all and control            27/30, 18/20   29/30, 20/20
coverage, lines and branches        100%, 99.4%    100%, 99.4%
=================================== ============== ==============

The layout is the one of r04: the clock structure of r05 kept the builder's
tree, and no base script changed its output since. Power rose by 0.3 mW,
which was not traced; the testbench changed in between. The project's
checks in the ``make signoff`` run gave port register skew 0.090 ns (ss) and
0.040 ns (ff), momentum address slack 9.413 ns, nine chains shifted, 338
spare groups with 5.54% of cell area, and the four-state check passed on the
RTL and the final netlist.

Not checked: DRC density (the command's note). The SRAMs are black boxes to
DRC and LVS and have typical views only, so power, drop and the paths through
them are estimates.
