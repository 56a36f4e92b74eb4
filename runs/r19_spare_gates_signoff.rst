r19: sign-off of the release 1.1 candidate
==========================================

A clean clone of commit 2cc26bf inside the project folder, with an empty
build folder, built both revisions to GDS and views in 13 minutes, with the
same slacks in its views as candidate c12 of run r18. At commit f733121,
which adds only the recorded figures and the open rows, ``make signoff`` then
ran the sign-off command on both configurations side by side and the
project's checks (71 minutes, the two DRC runs ending last).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4226 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail clock_power_mw: 6.7223 (at most 6.5) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN dambulla_pta (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   OPEN  goals        9 of 10 items passed, 0 s
           fail clock_power_mw: 6.7251 (at most 6.5) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN dambulla_pta_respin (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Every sign-off check but the clock power goal passed on both revisions:
function, equivalence of synthesis, structure and crossings, timing at ss,
tt and ff in both modes, electrical, clocks, DRC (0), LVS, antennas, IR drop
(0.047%), the frozen base layers and the respin's zero changed cells, and
the record. No ``--release`` run was made, since the goal is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 base
     - 1.1 respin
     - 1.0 base (r10)
     - 1.0 respin (r10)
   * - setup slack at ss (ns)
     - +0.193
     - +0.192
     - +0.422
     - +0.110
   * - hold slack at ff (ns)
     - +0.114
     - +0.114
     - +0.124
     - +0.124
   * - clock power (mW)
     - 6.722
     - 6.725
     - 9.28
     - 9.29
   * - block power (mW)
     - 81.24
     - 81.26
     - 85.03
     - 85.05
   * - cell area (um2)
     - 574,610
     - 574,610
     - 579,661
     - 579,661
   * - clock-pin edge at tt (ps)
     - 118.7
     - \-
     - \-
     - \-
   * - port register skew, sign-off (ns)
     - 0.154
     - \-
     - 0.089
     - 0.089

Clock power by part of the tree (``make clock-power`` on the base's power
run), in mW:

.. code-block:: text

   part                                  cells registers spares  wire mm  internal switching  total mW
   gated leaves                            555      7136      0    146.2     0.093     0.358     0.450
   gated upper levels                      436         0      0     98.2     0.071     0.435     0.506
   spare gate leaves                        71       338    338     27.4     0.000     0.000     0.000
   spare gate upper levels                  78         0      0     15.6     0.000     0.000     0.000
   ungated leaves, with spare flops          6        38      6      1.9     0.067     0.087     0.154
   ungated leaves, no spare flops           82       940      0     13.3     0.713     0.965     1.678
   ungated upper levels                    310         0      0     36.2     1.625     2.088     3.713
   clock gates                              37         0      0      0.0     0.088     0.010     0.098
   spare clock gates                        11         0      0      0.0     0.024     0.000     0.024
   core clock tree and gates                                                                     6.639
   clock_power_mw of the run                                                                     6.722

(The "spares" on ungated leaves are the spare gates' hold flops. The row of
ungated leaves holding spare flops only, 5 cells and 0.015 mW, is left out
above.) The always-on part takes 5.56 mW, the spare gates' branches nothing.
Against release 1.0 the leaves that held the spare flops (3.2 mW) are gone,
and the upper levels take 3.71 mW in 310 cells against 4.21 mW in 169.

The clock report on the extracted views gave 1,542 core clock buffers, 11
to 19 levels, a mean insertion of 3.953 ns at ss and 1.470 ns at ff, the
SRAM clock pins within -0.123 to +0.163 ns of the registers' mean at ss and
-0.072 to +0.026 ns at ff, and 1,934 hold buffers (36 for input ports, 184
for scan data, 1,714 functional). The four tree targets (700 buffers, nine
levels, 2.5 ns, 1,500 hold buffers) are missed. The project's port register
check found 0.184 ns at ss (limit 0.300), over the 0.10 ns of the tree's
budget in the specification.

What would cut the clock power further: on the tree-stage database of this
layout, with the placement estimate, sizing each always-on buffer down to
the smallest size that keeps its loads' edge within 0.22 ns at ss took
0.86 mW off those buffers' 5.78 mW (182 of 304 resized; the scratch proxy of
run r16). It is not in the flow: on run r14's tree the same sizing spread
the registers by 0.34 ns more, and this layout's port registers are already
0.184 ns from the mean.

Project checks
--------------

In the run, the floorplan and scan targets, port register skew, momentum
address (9.34 ns at ss on the base, 6.87 ns on the respin), scan shift
through nine chains on both revisions, the respin's floorplan and spare
checks, its four-state check, layer XOR (no change below mcon) and spare
count (station enable 25 gates and 4 flops with the opened gate, saturation
18) passed. Two failed:

- The base's spare check failed: timing repair had put buffers after three
  spare gates' hold flops, and the check wanted the enable net itself on the
  gate. The check now follows the enable through buffers (commit 619144d),
  and run alone on the same build it passed. The base's two four-state
  checks, which the failed check had stopped, ran then as well.
- The respin's equivalence proof ran beside the two sign-off runs and ended
  undecided when its search used up its share of the hour's budget (2,925
  s). It was run again alone on the same build with a budget of two hours
  (``make respin-equivalence EQUIV_WALL_S=7200``) and had not ended after 38
  minutes when work stopped, so the respin's equivalence on this layout is
  open. The same job keys proved candidate c1's respin equivalent (run r18).
