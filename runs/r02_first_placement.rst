r02: first placement on the designed floorplan
==============================================

Commit 80ce396, ``make place``. The core was derived from the utilization rule
(46% of the core less the keep-out, counting cells, the scan swap, taps and
the SRAMs) as 2,788.98 x 1,996.48 um, with a keep-out of 836.74 x 699.04 um.
Scan flops were swapped after the floorplan and stitched by location after
global placement into eight ``clk_core`` chains of 1,011 to 1,012 flops and
one ``clk_reg`` chain of 87.

Timing at ss with ideal clocks, 5% derates and 0.4 ns of setup uncertainty:

========================================= ====== ====== ============
Endpoint group                            Before After  Change
========================================= ====== ====== ============
worst setup slack (ns)                    +0.333 +0.722 synthesis derate
total negative slack (ns)                 0      0
========================================= ====== ====== ============

The first placement used a netlist synthesized with the layout's derates
alone. Its worst paths ran through compare adders and fit adder trees that
synthesis had built for area. Synthesizing under a late cell derate 5% above
the layout's cost 0.25% of area and gave the second column.

The five worst paths after the change:

======== ====================================================== ===========================================
Slack    Start                                                  End
======== ====================================================== ===========================================
+0.722   ``u_segment_input.compare_segments[362]``              ``g_lane[1].u_link_lane.match4[10]``
+0.742   ``g_lane[1].u_track_fit.position_product8[3][0]``      ``g_lane[1].u_track_fit.curvature_outer9[25]``
+0.742   ``g_lane[1].u_track_fit.position_product8[3][0]``      ``g_lane[1].u_track_fit.curvature_outer9[26]``
+0.762   ``g_lane[1].u_link_lane.low3[2][0]``                   ``g_lane[1].u_link_lane.match4[16]``
+0.769   ``g_lane[0].u_track_fit.measurement6[62]``             ``g_lane[0].u_track_fit.time_low7[2][12]``
======== ====================================================== ===========================================

The paths from the momentum winner register into the momentum table's
address pins have +6.91 ns of slack, against the 3.0 ns kept for the
saturation respin.

Not checked in this run: clocks are ideal, there are no parasitics from a
routed layout and the fast corner was not judged. pdngen reported four
missing vias under T14 (PDN-0110) while check_power_grid found both supplies
connected.
