r12: clock structure for release 1.1
=====================================

The targets of release 1.1 ask for a core clock tree of at most 700 buffers
and nine levels with a mean insertion of at most 2.5 ns at ss, at most 1,500
hold buffers, and a clock network of at most 6.5 mW on the workload at tt
(release 1.0: 9.28 mW, run r11). We first read
where the released tree spends its buffers and time, then tried three
structures on the placed database of release 1.0 (commit 2540a4f), each
judged after the tree and the post-tree repair at both corners, on placement
parasitics. None was routed.

Release 1.0 tree
----------------

``scripts/clock_report.tcl`` (``make clock-report``) on the final database of
release 1.0 with the slow extraction of its views:

.. code-block:: text

   registers                                          8432
   SRAM clock pins                                      14
   clock gates                                          37
   clock buffers and inverters                        1405
   leaf buffers                                        912
   sinks per leaf buffer, mean                         9.3
   levels from the pin to a register                12 to 16
   insertion delay, mean over registers (ns)         3.916
   insertion delay, range (ns)                   3.673 to 4.024
   SRAM clock pins, offset from the mean (ns)   -0.241 to -0.024
   FAIL  core clock buffers 1405, target at most 700
   FAIL  levels from the pin to a register 16, target at most 9
   FAIL  hold buffers 2965, target at most 1500
   FAIL  mean insertion delay at ss (ns) 3.916, target at most 2.5

The report fails on this layout, as it must. The tree was built with
``CTS_ARGS = -max_skew 0.2``, no buffer list, ``HOLD_SLACK_MARGIN = 0.15`` and
the post-tree repair at both corners; these settings stay the default.

- Cells: 576 ``buf_12``, 329 ``buf_8``, 282 ``buf_6``, 120 ``buf_16`` and 98
  smaller buffers, no clock buffer.
- Levels 1 to 3 are a trunk of single ``buf_16`` cells from the pin, 1.13 ns
  at the output of the third. Levels 4 to 9 split in twos and threes (3, 5,
  9, 15, 22 and 26 buffers) at about 0.2 ns each, so the gates are reached at
  2.04 to 3.04 ns.
- Behind each gate the branch takes 0.87 to 1.85 ns more through 4 to 81
  buffers. Gates stand 10 to 966 um from the centre of their registers
  (``u_segment_input.u_gate_half_b`` the farthest), and the 18 large gates
  250 to 530 um.
- Levels 12 to 15 hold 1,228 buffers, most of them leaves with 9 to 16
  registers each (412 leaves drive 8 or fewer).
- Hold buffers by class: 24 on input ports, 1,118 on scan data and 1,823
  functional.

Clock wire and pin capacitance on placement parasitics, in pF:

============================ ========== ========== ========== ==========
Tree                         leaf nets  leaf nets  upper nets upper nets
                             ungated    gated      ungated    gated
============================ ========== ========== ========== ==========
release 1.0                  8.5        35.1       9.0        25.8
designed tree (d1 below)     12.9       41.6       7.5        12.6
============================ ========== ========== ========== ==========

The wire of the gated leaves dominates. The registers of one gate are
interleaved with those of other gates over 250 to 620 um, so a leaf of one
gate cannot share wire with its neighbours. The 338 spare flops, one a 100 um
square, carry about 9.5 pF of leaf wire in the designed tree.

Three structures
----------------

1. The builder with clock buffers (``-buf_list`` of ``clkbuf_4``, ``_8``,
   ``_16``, ``-root_buf clkbuf_16``, clusters of 30 to 40 within 100 to 120
   um), with and without the gates moved to their registers. The builder
   aims the leaves at 163 ps at the registers (LPN-0154) and so drove 4.5 to
   5.3 registers a leaf: 2,135 to 2,484 buffers, 14 to 18 levels, 4.39 to
   4.89 ns.
2. Our leaves with the builder above them, once over the whole clock and
   once with each gate's net and the clock net listed. The first replaced
   our leaves (1,499 buffers, 4.76 ns); the second balanced each net on its
   own, and its registers spread from 4.40 to 7.85 ns.
3. The designed structure of commit 43f2026 (``CLOCK_TREE = designed``;
   its later form is in run r13): each gate moved to the centre of its registers and sized to
   ``sdlclkp_4``; leaves of ``clkbuf_16`` cut by load from each gate's
   registers, from each unit's ungated registers and from the spare flops;
   drivers beside each gate, and a ``clkbuf_4`` stand-in with drivers for
   each area of ungated registers; a leaf, driver and stand-in for each
   SRAM; four loads a buffer above that, to one top buffer, and a trunk of
   two ``clkbuf_16`` from the pin. Versions c1 to c7 cut the levels by count
   and span or by estimated load, d1 to d3 added the drivers beside the gates,
   and b1 to b6 a balancing pass that resizes drivers and stand-ins.

======= ======== ======== ============ ============== ============ ===========
Try     Buffers  Levels   Insertion    Registers      SRAM offset  Hold
                          mean (ns)    range (ns)     (ns)         buffers
======= ======== ======== ============ ============== ============ ===========
1.0     1,405    12-16    3.906        3.86-3.95      -0.03/+0.04  2,290
e3      2,135    12-16    4.559        4.50-4.62      -0.04/+0.09  3,254
h1      1,499    12-16    4.757        4.66-4.86      -0.07/+0.08  3,317
c7      501      10       4.905        3.63-5.70      -1.64/-0.59  2,698
d1      517      8        3.840        3.02-4.63      -0.34/+0.09  1,974
b5      517      8        3.886        3.07-4.49      -0.30/+0.13  1,887
======= ======== ======== ============ ============== ============ ===========

All figures are at ss after the post-tree repair, on placement parasitics
(1.0 reads 3.916 ns once extracted), with the hold margin of 0.15 ns. Hold
buffers are those of the tree step; release 1.0 had 2,965 in its final
layout. On default activities the clock network of d1 takes 10.7 mW at ss
against 13.2 mW for release 1.0, with half the internal power (3.0 against
5.7 mW) and the same switching power.

Cause
-----

At ss a ``clkbuf_16`` takes 0.3 to 0.5 ns with the 100 to 300 fF that a net
of this floorplan carries, and ``sdlclkp_4`` 0.45 to 0.6 ns. The trunk
reaches the register mass at 0.94 ns through two buffers, the upper levels
need three more to reach the 37 gates and 18 stand-ins spread over 1.3 by
1.1 mm, and each gate's registers need a driver and a leaf after the gate.
That is eight levels and about 3.4 ns before any balancing. The gates reach
their registers in 0.93 to 1.63 ns, depending on the spread of their
registers and the number of drivers, and the upper levels reach the gates at
2.31 to 2.84 ns. Resizing drivers and stand-ins slowed the early nodes but
cannot speed the late ones, and the post-tree repair resizes clock cells
again, so the registers still spread over 1.4 ns. T14 and the momentum table
stay up to 0.30 ns before the registers, past the flow's 0.25 ns check, which
stops the flow after the tree.

Without copies of the gates, a mean insertion of 2.5 ns at ss is not in
reach of this placement: the gated registers alone need about 2.8 to 3.0 ns
with one driver level. Copying gates to their leaves, placing each gate's
registers closer together, and balancing the upper levels by arrival are
the next steps. Clock power and hold repair on the workload cannot be judged
until a designed tree is routed.

Not checked
-----------

No designed tree was routed, extracted or signed off, and the scan chains
were not re-ordered by leaf. The power figures above use default activities
on placement parasitics, not the workload. The default flow is unchanged:
with ``CLOCK_TREE = builder`` the final netlist equals that of release 1.0
byte for byte.
