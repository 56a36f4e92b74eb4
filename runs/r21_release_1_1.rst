r21: release 1.1
================

A clone of commit fa96c1f inside the project folder, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release``: both revisions were
built to GDS and views, the sign-off command ran on both configurations side
by side with the release bars, and the project's checks ran on both. The
figures recorded in ``runs/signoff.csv`` at that commit were taken from a
build of commit d07329b in a scratch clone, whose base the release run
rebuilt from empty with the same figures (the commits between change the
respin's ECO and the record only).

The respin of that run failed sign-off's electrical check on the valid gate
that the ECO had moved toward its enable inverter (0.653 ns at ss on its
valid input), so its sign-off run was stopped; the clone was fast-forwarded
to 3d3498d while the base's sign-off ran, which changes no file that the
base's run reads. Commit 3d3498d moves the gate
a twentieth of the way instead, which a scratch build passed, and changes
only ``flow/eco.tcl``. A second clean clone, of 3d3498d, built both
revisions from empty; its base matched the first run's, and the respin's
``--release`` run and the respin's project checks ran there.

.. code-block:: text

   base, clone of fa96c1f, make signoff SIGNOFF_ARGS=--release (60 minutes):
   PASS  electrical   19 of 19 items passed, 704 s
   PASS  slack        42 of 42 items passed, 709 s
   PASS  power        4 of 4 items passed, 789 s
   PASS  clocks       16 of 16 items passed, 1009 s
   PASS  ir           2 of 2 items passed, 1156 s
   PASS  lvs          11 of 11 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 3081 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dambulla_pta: 30 passed; not applicable: frozen, rebuilt, levels, faults

   respin, clone of 3d3498d, sign-off run with --release after make views (55 minutes):
   PASS  power        4 of 4 items passed, 696 s
   PASS  electrical   19 of 19 items passed, 762 s
   PASS  slack        42 of 42 items passed, 764 s
   PASS  frozen       7 of 7 items passed, 836 s
   PASS  clocks       16 of 16 items passed, 1153 s
   PASS  lvs          11 of 11 items passed, 1985 s
   PASS  drc          3 of 3 items passed, 3286 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dambulla_pta_respin: 31 passed; not applicable: rebuilt, levels, faults

The project's checks passed on both revisions of the second clone: layout
and scan targets, port registers (+0.049 ns at ss, -0.038 at ff) and SRAM
clock pins (+0.155 ns at ss) from the registers' mean, momentum reserve
(9.34 ns base, 7.14 ns respin), scan shift, spares, four-state reset on RTL
and both netlists, layer XOR (no change below mcon), spare count (station
enable 25 gates and 4 flops, saturation 18), the register-port reset bench
at four phases, and the respin's equivalence (EQUIVALENT). Every bad input
of ``make checks-bad``, ``respin-checks-bad`` and
``respin-equivalence-bad`` failed as it must. CI (``.ci/run`` with an empty
HOME) passed on a clean clone of 3d3498d in 9 minutes.

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - limit
     - 1.1 base
     - 1.1 respin
     - 1.0 base (r10)
     - 1.0 respin (r10)
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup at ss (ns)
     - >= 0
     - +0.177
     - +0.175
     - +0.422
     - +0.110
   * - hold at ff (ns)
     - >= 0
     - +0.081
     - +0.081
     - +0.124
     - +0.124
   * - clock network power (mW)
     - <= 6.5
     - 6.354
     - 6.357
     - 9.28
     - 9.29
   * - block power (mW)
     - <= 82.5
     - 80.90
     - 80.92
     - 85.03
     - 85.05
   * - cell area (um2)
     - <= 579,661
     - 570,294
     - 570,294
     - 579,661
     - 579,661
   * - clock slew at tt (ps)
     - <= 150
     - 126
     - 126
     - \-
     - \-
   * - IR drop, DRC violations
     - \-
     - 0.047%, 0
     - 0.047%, 0
     - see r10
     - see r10
   * - hold buffers: ports, scan data, functional
     - 1,500 (target)
     - 44, 144, 1,715
     - same
     - 2,965
     - same

Clock power by part
-------------------

``make clock-power`` on the final base, from sign-off's power run of the
workload at tt:

.. code-block:: text

   part                                  cells registers spares  wire mm  internal switching  total mW
   gated leaves                            567      7136      0    144.6     0.112     0.356     0.468
   gated upper levels                      213         0      0    106.2     0.053     0.368     0.422
   spare gate leaves                        71       338    338     27.4     0.000     0.000     0.000
   spare gate upper levels                  42         0      0     14.8     0.000     0.000     0.000
   ungated leaves, spare flops only          4         5      5      0.5     0.042     0.020     0.062
   ungated leaves, with spare flops          6        36      6      1.8     0.058     0.085     0.144
   ungated leaves, no spare flops           85       942      0     14.0     0.683     0.996     1.679
   ungated upper levels                    231         0      0     37.9     1.419     1.971     3.391
   clock gates                              37         0      0      0.0     0.088     0.014     0.102
   spare clock gates                        11         0      0      0.0     0.024     0.000     0.024
   core clock tree and gates                                                                     6.291
   clock_power_mw of the run                                                                     6.354

The part that never stops takes 5.28 mW, 3.39 of it in the upper levels
(run r19: 5.56 and 3.71 mW; release 1.0: 8.0 and 4.21 mW). These figures
come from the build of d07329b with its own power run, whose base equals
the release run's.

Repeatability
-------------

A second build with seed 2 of the global placer (``PLACEMENT_SEED=2``, the
same commit) differs from the default by a small change of the placement.

.. list-table::
   :header-rows: 1

   * - Base figure, sign-off's runs
     - default placement
     - seed 2
   * - clock network power (mW)
     - 6.354
     - 6.017
   * - always-on part: ungated leaves and upper levels (mW)
     - 5.276
     - 4.970
   * - ungated upper levels (mW, cells)
     - 3.391, 231
     - 2.895, 147
   * - block power (mW)
     - 80.90
     - 80.20
   * - registers at ss, extracted (ns)
     - 3.667 to 4.140 (0.473)
     - 3.434 to 3.926 (0.492)
   * - registers at ff, extracted (ns)
     - 1.346 to 1.500 (0.154)
     - 1.258 to 1.445 (0.187)
   * - port registers from the mean, the flow's measure (ns)
     - 0.052
     - 0.136
   * - setup at ss, hold at ff (ns)
     - +0.177, +0.081
     - +0.252, +0.055
   * - clock slew at tt (ps)
     - 126
     - 144

The clock power goal holds on both builds, with 0.33 mW between them; the
builder's tree differs most in its upper levels (231 against 147 cells).
The seed-2 build was made at commit 3348dc7 (its base equals 3d3498d's)
and judged by sign-off's power, slack, clocks and electrical checks
(``--only``) and ``make clock-power``. Its port registers end 0.136 ns from
the mean by the flow's measure, over the budget: the routed pass does not
settle on that tree.

Hold
----

``make hold-margin`` on the routed base, with the views' extraction. The
estimate is the global-route stage's, before the routed passes changed the
tree; the comparison includes what those passes moved.

.. code-block:: text

   corner   class         ends  worst diff  100 worst: mean diff  worst diff  worst est  worst extr
   slow     input_port     406     -0.0630               +0.0177     -0.0234     0.5597      0.5777
   slow     scan_data     8521     -0.2204               +0.0089     -0.1016     0.4897      0.4922
   slow     functional    8760     -0.3198               +0.0068     -0.0755     0.4832      0.4920
   typical  input_port     406     -0.1424               -0.0208     -0.0789     0.2911      0.2476
   typical  scan_data     8521     -0.1407               +0.0013     -0.0695     0.2195      0.2107
   typical  functional    8760     -0.2070               +0.0056     -0.0480     0.2033      0.1952
   fast     input_port     406     -0.1441               -0.0210     -0.0662     0.1668      0.1314
   fast     scan_data     8521     -0.1155               -0.0002     -0.0470     0.1180      0.1023
   fast     functional    8760     -0.2196               +0.0028     -0.0272     0.1035      0.0848
   fast: worst difference over the 100 worst endpoints of each class -0.0662 ns, over the 366
         endpoints within 0.05 ns of the 0.1 ns margin -0.0523 ns

The margin of 0.10 ns covers the difference near it at ff with 0.048 ns
left, and the 100 worst of each class with 0.034 ns. At ss and tt no
endpoint lies near the margin. Hold buffers: 1,903 (44 input ports, 144
scan data, 1,715 functional), against 1,934 in run r19, 2,965 in release
1.0 and the target of 1,500.

Worst paths
-----------

From the base's sign-off timing reports of the release run, func mode:

.. code-block:: text

   setup at ss  +0.1767  g_lane[1].u_track_fit.measurement6[72] -> g_lane[1].u_track_fit.bend_high7[2][14]
                +0.2300  g_lane[1].u_track_fit.measurement6[95] -> g_lane[1].u_track_fit.time_low7[3][12]
                +0.2513  g_lane[1].u_track_fit.measurement6[95] -> g_lane[1].u_track_fit.time_low7[3][13]
   hold at ff   +0.0808  g_lane[1].u_track_fit.info9[33] -> g_lane[1].u_track_fit.track[33]
                +0.0894  g_lane[1].u_track_fit.info9[10] -> g_lane[1].u_track_fit.track[10]
                +0.0897  g_lane[1].u_link_lane.seed2[1] -> g_lane[0].u_link_lane.closeness4[176]

Setup is bound by the fit's multiply stages, as in release 1.0, and hold by
the fit's short register-to-register hops, which repair left at its 0.10 ns
margin less the extraction's difference.

What failed or went unchecked
-----------------------------

- The seed-2 build's port registers (0.136 ns by the flow's measure) are over
  the budget, and its register spread at ss (0.49 ns) over the target; it
  was not signed off in full.
- The register spread of the released base is over the specification's
  targets (0.473 ns at ss, 0.154 at ff), and the four tree targets are
  missed (see the README).
- The hold comparison's estimate is that of global routing, before the
  routed passes changed the tree; the passes' own effect on hold is in the
  difference, not separated from the extraction's.
- The first run's respin (fa96c1f) was not signed off; its sign-off run was
  stopped after the scratch build showed the electrical failure.
