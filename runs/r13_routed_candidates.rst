r13: routed clock and hold candidates for release 1.1
=====================================================

We took four candidates through the whole flow to views: three with the
designed tree of ``flow/clock_tree.tcl`` (``CLOCK_TREE = designed``) and one
with the released builder's tree and the scan chains re-ordered by clock
leaf (``SCAN_ORDER = leaf``). Each was read with ``make clock-report`` and the
views' timing, and three with ``signoff run --only power,clocks,electrical``
(slack too on the first). The respin's ECO stage ran on each new base. C is
commit e62a75a with ``CLOCK_TREE = designed SCAN_ORDER = leaf``, and D the
same commit with ``SCAN_ORDER = leaf``. A and B were built from earlier
states of the tree script, which differ as listed below and were not
committed.

Candidates
----------

- A: designed tree with leaves of 280 fF (estimate), one leaf for both clock
  pins of an SRAM, gate drivers resized by the balancing pass, hold margin
  0.05 ns, chains by location.
- B: leaves of 180 fF, one leaf beside each SRAM clock pin, gate drivers kept
  at ``clkbuf_16``, hold margin 0.04 ns, chains by location.
- C: as B, with 120 fF leaves for the spare flops, three loads a buffer above
  the gates, hold margin 0.05 ns, and the chains re-ordered by leaf.
- D: the builder's tree of release 1.0, hold margin 0.15 ns, and the chains
  re-ordered by leaf.

Figures
-------

=========================================== ========= ========= ========= ========= =========
Figure                                      1.0 (r11) A         B         C         D
=========================================== ========= ========= ========= ========= =========
core clock buffers (at most 700)            1,405     560       755       807       1,405
levels, pin to register (at most 9)         12-16     7-9       7-9       9-11      12-16
mean insertion at ss, ns (at most 2.5)      3.916     4.336     4.278     4.552     3.925
registers at ss, ns                         3.67-4.02 3.73-4.71 3.70-4.59 3.98-4.91 3.69-4.05
mean insertion at ff, ns                    1.431     1.543     1.525     \-        \-
SRAM pins from the mean at ss, ns           -0.24     -0.23     -0.18     -0.15     -0.23
hold buffers (at most 1,500)                2,965     2,102     2,921     1,605     2,074
hold buffers on input ports                 24        83        27        196       25
hold buffers on scan data                   1,118     1,185     1,548     196       262
functional hold buffers                     1,823     834       1,346     1,213     1,787
setup at ss (views), ns                     +0.309    +0.817    +0.579    +0.450    +0.687
hold at ff (views), ns                      +0.124    +0.085    -0.007    +0.091    +0.117
clock_power_mw (at most 6.5)                9.28      8.23      9.27      10.30     \-
power_mw (at most 82.5)                     85.03     84.04     85.11     86.33     \-
clock_slew_ps at tt (at most 150)           103       273       222       194       \-
slew over 0.5 ns (pins at ss)               0         125       22        46        \-
respin ECO on the new base                  30 / 18   stopped   30 / 18   30 / 18   30 / 18
respin setup at ss (views), ns              +0.044    \-        -0.196    +0.193    -0.391
=========================================== ========= ========= ========= ========= =========

The respin's ECO figures are the spare gates of the station enable and of
the saturation. On A it stopped: after the new tree and repair, read data bit
2 of the control page is no longer driven by an ``o21ai`` hold mux, which the
station enable's read-back expects (FLW-0972 of ``flow/eco.tcl``). On D its
worst path at ss is the recovery of far spare flops from the core reset
synchronizer; the re-ordered base changed it, and it was not traced further.

Cause
-----

- The designed tree cuts buffers and levels, but the gated registers are
  interleaved over 250 to 620 um, so each leaf of one gate spans a wide area.
  Leaves small enough for the register edges (B, C) take the buffer count
  past 700 and the clock power to release 1.0's or above (9.27 and 10.30
  mW), and even C leaves 712 register edges over 150 ps at tt. With fewer,
  larger leaves (A) the clock takes 8.23 mW, but half the register edges are
  over 150 ps at tt. The builder's tree of release 1.0, with 9.3 registers a
  leaf of the ``buf`` family, keeps every edge under 103 ps at 9.28 mW.
- The mean insertion stays above 4 ns once routed. The upper nets take
  0.5 to 0.7 ns a level with their double-width wire, and the gate and its
  drivers and leaves add about 1.3 ns. The derivation in run r12 puts the
  floor near 3.2 ns at ss for any structure that keeps one gate a branch.
- Re-ordering the chains by leaf removes most scan data hold buffers (1,118
  to 262 on D, 196 on C), at 7 to 20% more scan wire. On C the floorplan and
  scan check (102 items) and the scan shift bench through all nine chains
  passed on the re-ordered routed netlist. The functional hold
  buffers follow the skew of the tree: 1,787 with the builder's tree at the
  0.15 ns margin, 834 to 1,346 with the designed tree at 0.04 to 0.05 ns.
- About 2.5 mW of the clock power is the spare flops' own leaves, which
  never stop (design review F6). A clock power of 6.5 mW needs those leaves
  gated, or the gated registers placed closer together, besides a new tree.

Hold estimate against extraction
--------------------------------

On A we compared, endpoint by endpoint at ff, the hold slack of the flow's
global-routing estimate on ``5_1_grt.odb`` with that of the extracted final
layout. Of the 283 endpoints within 0.12 ns on the estimate, extraction
reads from 0.077 ns more to 0.018 ns less slack (median 0.018 ns more). The
worst endpoint read +0.094 ns on the estimate and +0.085 ns extracted. On B,
with a margin of 0.04 ns, hold at ff missed by 7 ps, so the difference there
exceeded 0.047 ns on at least one path. A margin of 0.05 ns passed on A and
C. The release keeps 0.15 ns with its tree, since these figures hold only for
the designed tree.

Not checked
-----------

Only power, clocks and electrical (and slack on A) of the sign-off were run
on the candidates; DRC, LVS, antennas, IR drop and the function checks were
not. The respin's candidates were not signed off, and their rewired slews
were not read. D's clock power was not measured. No candidate meets the
release 1.1 targets, so the default flow stays that of release 1.0.
