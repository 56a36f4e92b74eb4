r05: clock structure
====================

Commit 089e4b5. We compared the builder's own tree (``CTS_ARGS =
-max_skew 0.2``, the tree of r04) with a designed structure: a trunk of
``clkbuf_16`` cells placed at 700 um steps from the ``clk_core`` pin up the
channel beside the keep-out, east above the south row and north to the
centre of the register mass at (1,565, 1,451) um, on met3 and met4 at double
width and spacing, with one tap for each region (input band, lanes, fit,
output, control) at the centre of its loads. The builder then grew the
leaves from each tap and the tree behind each clock gate
(``clock_tree_synthesis -clk_nets``). Both were judged after the tree and
the post-tree repair at both corners, on placement parasitics, from the same
placed database. The builder's tree kept its figures when the flow was run
on to GDS and views at this commit.

Before and after
----------------

=========================================== ============= ============= ============= =============
After the tree and repair                   Builder ss    Builder ff    Trunk ss      Trunk ff
=========================================== ============= ============= ============= =============
insertion delay, mean over registers (ns)   3.906         1.518         5.783         2.269
spread over all registers (ns)              0.089         0.108         5.405         2.049
port registers, largest offset (ns)         0.042         0.035         0.327         0.155
SRAM clock pins, largest offset (ns)        0.041         0.056         1.754         0.713
clock buffers                               1,425         1,425         4,760         4,760
clock network power (mW)                    13.2          19.2          25.1          43.2
worst setup slack (ns)                      +0.396        +3.881        -0.524        +3.785
worst hold slack (ns)                       +0.505        +0.148        -0.052        +0.116
hold buffers                                2,290         2,290         7,239         7,239
=========================================== ============= ============= ============= =============

Power is the clock network's share of ``report_power`` with the default
activities. The trunk missed setup at ss and hold at ss, and its SRAM clock
pins lay 1.75 ns before the registers, which the post-tree check of the flow
refuses (limit 0.25 ns). We did not route it.

Cause
-----

With ``-clk_nets`` the builder balances each listed net on its own. The
earliest registers were clocked at 2.7 ns at ss and the latest, behind a
gate, at 8.1 ns, so nothing ties the taps and the gates to one arrival.
Two other arrangements, measured after the tree but before repair, did no
better:

- One tap at the centre, with the trees behind the gates listed too: 7.05 ns
  mean insertion at ss, 2.49 ns spread. The centre tap's tree was padded to
  12 levels while the gated branches were not balanced against it.
- The trunk placed and the builder run from the pin without ``-clk_nets``:
  the builder took the trunk into its own tree and built 17 to 20 levels
  below it, 4.53 ns mean insertion at ss and 0.137 ns spread, against 3.91
  ns and 0.089 ns without the trunk.

The builder's own tree already starts with a trunk of three ``buf_16`` cells
from the pin to (1,351, 1,237) um, reached at 1.24 ns at ss. Its depth comes
from balancing: the 37 clock gates are reached at 2.5 to 2.8 ns, their
branches take 1.2 to 1.6 ns more, and the ungated registers and the SRAM pins
get chains of buffers to match. A placed trunk could only gain if the taps
and the gates were balanced by hand with delay cells in front of the early
branches. Through the trunk and one tap the gates would be reached at
about 1.5 ns. That was not tried.

The builder's tree is kept. The trunk script stays in
``flow/clock_tree.tcl`` and runs with ``CLOCK_TRUNK = 1``.

Final layout
------------

``make views`` and ``make checks`` on the builder's tree at this commit, with
the parasitics of the views:

=========================================== ============= =============
Figure                                      ss            ff
=========================================== ============= =============
setup slack, func (ns)                      +0.309        +3.995
hold slack, func (ns)                       +0.439        +0.124
setup slack, shift (ns)                     +19.840       +22.757
hold slack, shift (ns)                      +0.439        +0.124
insertion delay, mean over registers (ns)   3.916         1.431
spread over all registers (ns)              0.352         0.100
port registers, largest offset (ns)         0.089         0.040
SRAM clock pins, largest offset (ns)        0.241         0.059
=========================================== ============= =============

There are 1,425 clock buffers and 2,965 hold buffers, the clock network
takes 16.0 mW of 101.8 mW at tt, and the router left no violation. The
port skew, momentum reserve (9.413 ns), scan shift through nine chains,
spare cell and routed floorplan checks passed. The figures equal those of
the build before this change, since the default flow is unchanged.

Worst paths
-----------

Five worst setup paths at ss:

=================================================== =================================================== ======
Start                                               End                                                 Slack
=================================================== =================================================== ======
``g_lane[1].u_track_fit.position_product8[1][0]``   ``g_lane[1].u_track_fit.curvature_inner9[25]``      +0.309
``u_segment_input.compare_segments[21]``            ``g_lane[0].u_link_lane.match4[0]``                 +0.316
``g_lane[1].u_track_fit.measurement6[8]``           ``g_lane[1].u_track_fit.bend_high7[0][14]``         +0.318
``g_lane[1].u_track_fit.measurement6[8]``           ``g_lane[1].u_track_fit.bend_high7[0][15]``         +0.325
``g_lane[1].u_track_fit.measurement6[8]``           ``g_lane[1].u_track_fit.bend_high7[0][13]``         +0.349
=================================================== =================================================== ======

Logic limits these. The fit's weighted sums take 17 to 24 cells between
registers and the lane's match 19, about 11 ns of the 12.475 ns period at
ss. The tree adds 0.16 to 0.27 ns: the launch clock arrives at 4.10 to 4.15
ns late, the capture clock at 3.72 to 3.74 ns early, and reconvergence gives
back 0.12 to 0.23 ns of that.

Five worst hold paths at ff:

=================================================== =================================================== ======
Start                                               End                                                 Slack
=================================================== =================================================== ======
``st2_seg[17]`` (input)                             ``u_segment_input.segments[119]``                   +0.124
``reg_wdata[18]`` (input)                           ``u_config_port.held_data[18]``                     +0.128
``reg_wdata[6]`` (input)                            ``u_config_port.held_data[6]``                      +0.129
``u_segment_input.half_a[97]``                      ``g_lane[1].u_link_lane.match4[5]`` (scan input)    +0.130
``st2_seg[81]`` (input)                             ``u_segment_input.segments[183]``                   +0.130
=================================================== =================================================== ======

Repair limits these. It pads every hold path to its 0.15 ns margin on the
flow's estimate, and extraction ends 20 to 26 ps lower. The input paths
start from the mean arrival with no delay outside, and their registers are
clocked 0.07 to 0.17 ns later than the reference with the derates. The scan
path joins neighbouring flops of one chain.

Not checked
-----------

The sign-off command was not run, so setup and hold here are the views'
figures, not sign-off's (r04 read +0.422 ns and +0.124 ns there on the same
layout). KLayout DRC and LVS were not run. The trunk was judged after the
tree only and was not routed.
