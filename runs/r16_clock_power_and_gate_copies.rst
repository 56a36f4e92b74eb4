r16: where the clock power goes, and gate copies at the leaves
==============================================================

Two questions were left by runs r12 to r14: where on the workload the clock
network's power actually goes, and whether copies of the clock gates beside
their leaves, the step that run r12 named next, bring the mean insertion at
ss to the release 1.1 target of 2.5 ns.

Clock power by part of the tree
-------------------------------

``signoff run signoff/dambulla_pta.toml --only power`` was run on two
layouts, and ``make clock-power`` (commit 0c29072) joined its per-instance
power with the tree's structure: the default flow's layout, which is release
1.0's (its final database, netlists and DEFs were rebuilt at commit 7435ba5
byte for byte equal), and candidate E of run r14 (``CLOCK_TREE = relaxed``,
rebuilt at commit 384ed42 with the same figures as in r14). Power is on the
workload at tt, in mW. A cell is gated when a clock gate stands between it
and the pin.

.. code-block:: text

   release 1.0                           cells registers spares  wire mm  internal switching  total mW
   gated leaves                            758      7136      0    140.9     0.260     0.345     0.605
   gated upper levels                      324         0      0    113.2     0.164     0.310     0.474
   ungated leaves, spare flops only         56       206    206     15.4     0.644     0.644     1.288
   ungated leaves, with spare flops         67       779    132     16.9     0.873     1.044     1.917
   ungated leaves, no spare flops           31       325      0      3.8     0.263     0.317     0.581
   ungated upper levels                    169         0      0     38.2     1.949     2.258     4.207
   clock gates                              37         0      0      0.0     0.086     0.004     0.090
   core clock tree and gates                                                                     9.162
   clock_power_mw of the run                                                                     9.284
   not in the core tree                                                                          0.122

   E (relaxed builder)                   cells registers spares  wire mm  internal switching  total mW
   gated leaves                            568      7136      0    144.2     0.117     0.351     0.467
   gated upper levels                      182         0      0     95.2     0.047     0.332     0.379
   ungated leaves, spare flops only         43       200    200     16.1     0.510     0.684     1.194
   ungated leaves, with spare flops         55       839    138     18.6     0.718     1.129     1.847
   ungated leaves, no spare flops           25       271      0      4.3     0.178     0.300     0.478
   ungated upper levels                    100         0      0     37.1     0.885     1.879     2.763
   clock gates                              37         0      0      0.0     0.087     0.011     0.098
   core clock tree and gates                                                                     7.227
   clock_power_mw of the run                                                                     7.299
   not in the core tree                                                                          0.073

What is not in the core tree is the register-port clock's tree. Sign-off's
placement check on E's layout (``--only placement``) gave a cell area of
564,076 um2, within the goal of 579,661 um2.

- The gates are closed for most of the workload, so the 7,136 gated
  registers and their 1,082 buffers (254 mm of wire) take 1.08 mW in
  release 1.0 and 0.85 mW in E.
- The part of the tree that never stops takes 8.0 mW in release 1.0 and
  6.3 mW in E: the upper levels from the pin down to the gates and the
  ungated leaves (4.21 and 2.76 mW), and the 154 and 123 ungated leaves of
  1,310 registers, 338 of them spare flops (3.79 and 3.52 mW).
- Of release 1.0's 8.0 mW, 3.7 mW are the buffers' own internal power. At
  80.16 MHz and tt a ``buf_16`` of the tree takes 17.4 uW and a ``buf_12``
  12.4 uW whatever it drives; the 169 upper buffers are mostly those sizes.
- The leaves that hold spare flops take 3.2 mW in release 1.0 and 3.0 mW in
  E, 1.29 and 1.19 mW of it on leaves that hold nothing else.

This corrects runs r12 and r13 and design review row F6, which read the
clock capacitance on placement parasitics and took the gated leaves' wire
(35 pF of 78 pF) for the main cost. On the workload the gated branches cost
little, and a clock power of 6.5 mW rests on the part that never stops:
fewer and smaller buffers above the gates and in the ungated leaves, and
the spare flops' leaves. A tree that adds cells there, as the designed
tree's stand-ins and drivers did, pays for them at every edge.

Gate copies at the leaves
-------------------------

``CLOCK_TREE = cloned`` (``flow/clock_tree.tcl``, commit 4e42a20, which
names each copy's clock net apart from the copy) builds the designed tree's
leaves (150 fF on its estimate), cuts each gate's leaves by
load into parts of 60 fF and places a copy of the gate, with its enable and
test enable, at the centre of each part, the gate itself serving the first.
Ungated leaves get a ``clkbuf_4`` stand-in in a copy's place, each SRAM
clock pin a leaf and each SRAM a stand-in. Buffers above are cut by load up
to 300 fF until two remain, and one buffer beside the pin drives them. The
balancing pass of the designed tree follows, and the hold margin is 0.05 ns.

On release 1.0's placement the flow's SRAM check stopped the run after the
tree: ``u_table_t13.u_sram/clk1`` at -0.252 ns from the registers' mean at ss
(FLW-0952). To read the tree anyway, the check was made a warning in a
scratch copy of ``flow/post_cts.tcl``, which was not committed, and the
project's clock report read the tree stage's database with the placement
estimate:

.. code-block:: text

   clock gates                                         308
   clock buffers and inverters                         923
   leaf buffers                                        666
   levels from the pin to a register                 6 to 8
   insertion delay, mean over registers (ns)         3.712
   insertion delay, range (ns)                   3.347 to 4.475
   SRAM clock pins, offset from the mean (ns)   -0.238 to +0.256

   Buffers by level     count   ungated   mean delay (ns)   mean arrival at output (ns)
     1                      1         1             0.591                         0.661
     2                      2         2             0.592                         1.324
     3                      4         4             0.463                         1.793
     4                     10        10             0.560                         2.358
     5                     49        49             0.547                         2.957
     6                    229       174             0.339                         3.363
     7                    540       140             0.338                         3.641
     8                     88        35             0.288                         3.575

   Hold buffers: 86 input ports, 352 scan data, 210 functional (648)
   worst slack after the tree's repair: setup +0.089 ns (ss), hold +0.050 ns

The 271 copies shorten the branch behind a gate to one copy and one leaf
(0.56 to 0.89 ns), but the upper levels must now reach 388 copies and
stand-ins, which takes the root and four levels of 0.46 to 0.59 ns each at
ss: the copies are reached at 2.7 to 3.1 ns. Levels (8) and hold buffers
(648 at the tree stage) meet their targets; buffers (923) and insertion
(3.71 ns before routing) do not; release 1.0's tree read 3.906 ns on the
estimate and 3.916 ns routed, the designed tree about 0.4 ns more once
routed (runs r12 and r13).

Routed in the same scratch copy, through views (commit 4e42a20), and read
with the project's clock report on the extracted views and with
``signoff run --only power,clocks,placement``:

.. code-block:: text

   clock buffers and inverters                         923
   levels from the pin to a register                 6 to 8
   insertion delay, mean over registers (ns)         4.062
   insertion delay, range (ns)                   3.559 to 4.986
   SRAM clock pins, offset from the mean (ns)   -0.519 to +0.303   (ss)
   Hold buffers: 177 input ports, 1,188 scan data, 905 functional (2,270)
   views: setup +0.704 ns (ss), hold -0.057 ns (ss), +0.038 ns (ff)
   clock_power_mw 12.36, power_mw 88.15, cell_area_um2 588,369
   clocks: port register skew 0.527 ns at ss (limit 0.5), clock-pin edge
   171 ps at tt (limit 150 ps, 157 of 8,519 pins over); placement passed

Split by part as above, the ungated leaves take 4.93 mW, the ungated upper
levels 5.79 mW, the gates with their copies 0.84 mW and the gated leaves
0.73 mW: the copies move the branching below the gates into the part that
never stops, so the clock power rises by a third over release 1.0's.

Routing adds 0.35 ns to the mean insertion and spreads the registers over
1.4 ns, and the final layout holds 1,622 more hold buffers than the 648 of
the tree stage, mostly on the scan data, since the chains keep their order
by location. The copies' tree meets only the levels target. It has fewer
buffers and hold buffers than release 1.0, but a later insertion, a third
more clock power, a hold miss at ss, and it fails sign-off's port register
skew and clock-pin edge.

The part of the tree that never stops can be read at the tree stage too:
OpenSTA's power at tt with the clock's own activity on the ungated buffers
(placement estimate) gave 8.46 mW for release 1.0 (8.00 routed), 6.80 mW
for E (6.28 routed) and 11.22 mW for the copies (10.72 routed), about 6 to 8%
above the routed figure. One more variant was read so in a scratch copy and
not committed: E with each gate moved to the centre of its registers before
the builder ran, which gave 7.11 mW, more than E. A second scratch pass
took E's tree-stage database and gave each ungated buffer, leaves first,
the smallest size of its family that kept the edges at its loads within
0.22 ns at ss (or within its own edge where that was slower): 149 of 192
buffers became smaller and the estimate fell from 6.80 to 6.46 mW, but the
registers then spread over 3.20 to 3.66 ns at ss in place of 3.24 to 3.37.
With 0.30 ns it gave 5.89 mW and 3.20 to 3.91 ns, and an edge of 0.30 ns at
ss is past the 150 ps that sign-off allows at tt. Neither was routed.

Why 2.5 ns is out of reach
--------------------------

The SDC drives ``clk_core`` from a ``buf_2``, so a buffer must stand at the
pin on the south edge, and the 37 gates and the ungated areas lie over the
2.8 by 2.0 mm core. At ss a ``clkbuf_16`` takes about 0.26 ns plus 1.15 ns a
picofarad (Liberty, 0.22 ns input edge), and the nets of this floorplan carry
150 to 600 fF, so each level above the gates takes 0.45 to 0.6 ns (measured
0.46 to 0.59 ns above, 0.2 to 0.36 ns in release 1.0 where the builder split
in twos and threes over many more levels). A gate or a copy takes 0.45 to 0.6
ns, and a leaf that keeps the 150 ps edge at tt 0.3 to 0.4 ns. Reaching 37
gates, or their copies, from one pin takes the root and at least two levels
at a fanout of six to eight, and a gate with 47 to 618 registers spread over
250 to 620 um needs a driver level below it or copies that add a level above
it. That is six stages of 0.45 to 0.6 ns, 2.7 to 3.6 ns, with nothing left
for balancing.

Four structures were measured: the builder's tree (3.92 ns routed, release
1.0), the builder at the sign-off edge (3.29 ns routed, r14), the designed
tree with drivers beside the gates (3.84 ns on the estimate, 4.28 to 4.55 ns
routed, r12 and r13), and gate copies at the leaves (3.71 ns on the
estimate, 4.06 ns routed, here). The mean insertion target of 2.5 ns at ss is therefore
recorded as missed; its best figure is E's 3.29 ns, and what limits it is the
stage delay at ss against the spread of 37 gates over the core from one pin
on its edge. The clock power target of 6.5 mW is missed too: the best
figure stays E's 7.30 mW, and what limits it is the part of the tree that never stops,
6.3 mW in E, which every structure that shortens the gated branches makes
larger (the designed tree's 8.23 to 10.30 mW, the copies' 12.36 mW).

Not checked
-----------

The copies' tree was not signed off: only the placement, power and clocks
checks ran on it, no DRC, LVS, antenna, IR drop, slack, equivalence or
function check, and the respin's ECO was not applied to it. The power
split covers only the core clock tree and the clock gates; the split's parts follow from the tree's connectivity, not from
sign-off's own grouping of its clock power, whose total it is compared with.
