r20: the always-on tree built for power, and the port registers
================================================================

The third approach to release 1.1's clock power goal. We set the hold margin
first, compared two tree candidates on the placement of run r19, routed the
one that the tree-stage figures favoured, and then worked on the port
registers, whose offsets from the registers' mean the estimates misread.
The builds named here were made in scratch clones of the commits given;
every figure was read from the logs and reports named beside it.

Hold margin
-----------

``make hold-margin`` on the layout of run r19 (repaired with a 0.15 ns
margin), with the views' extraction. The difference is extracted minus the
global-route estimate, so a negative one means the extraction reads less
hold slack.

.. code-block:: text

   corner   class         ends  worst diff  100 worst: mean diff  worst diff  worst est  worst extr
   slow     input_port     406     -0.0413               +0.0713     -0.0088     0.3586      0.4487
   slow     scan_data     8521     -0.2100               +0.0264     -0.0469     0.4912      0.4913
   slow     functional    8760     -0.2867               +0.0400     -0.0255     0.5113      0.5548
   typical  input_port     406     -0.0785               +0.0016     -0.0301     0.2300      0.2070
   typical  scan_data     8521     -0.1312               +0.0051     -0.0440     0.2441      0.2201
   typical  functional    8760     -0.3128               +0.0111     -0.0459     0.2666      0.2368
   fast     input_port     406     -0.0938               -0.0112     -0.0462     0.1636      0.1247
   fast     scan_data     8521     -0.1318               +0.0037     -0.0372     0.1502      0.1249
   fast     functional    8760     -0.3044               +0.0116     -0.0169     0.1478      0.1184
   fast: worst difference over the 100 worst endpoints of each class -0.0462 ns, over the 1954
         endpoints within 0.05 ns of the 0.15 ns margin -0.0701 ns (spare_gate_2_0_hold/SCD)

The largest differences lie on endpoints far from the margin (an SRAM data
input at 1.55 ns on the estimate). The 17,687 hold endpoints matched one for
one; after global routing only fill, 31 diodes and 17 antenna repeaters of
the router were added. Sign-off's extraction gave -0.042 over the 100 worst
and -0.052 near the margin at ff. We set the margin to 0.10 ns, 0.03 ns over
the worst near-margin difference, before any candidate below was judged.

Tree candidates
---------------

Both candidates start from the placement of run r19 and carry the sizing
pass (0.20 ns edge aim at ss) and the balancing pass. The always-on power is
that of the buffers reached from the pin without a gate, at tt with default
activity on the placement estimate, so it only ranks the candidates.

.. list-table::
   :header-rows: 1

   * - Tree stage, placement estimate
     - r19 (builder, no sizing)
     - A: builder, sized
     - B: builder at the sign-off edge, sized
   * - always-on buffers, power at tt (mW)
     - 5.78
     - 5.51
     - 5.00
   * - always-on buffers
     - 402
     - 407
     - 312
   * - registers at ss, late arrival (ns)
     - 3.79 to 4.10 (extracted)
     - 4.11 to 4.30
     - 4.11 to 4.26
   * - port registers from the mean at ss (ns)
     - -0.019 to +0.028
     - -0.088 to +0.080
     - -0.046 to +0.075
   * - worst setup after the tree's repair (ns)
     - -0.774
     - -0.835
     - -0.319

B (``-max_slew 0.22 -sink_clustering_size 24``) was favoured on every figure
and routed; A was not routed.

The estimates against the extraction
-------------------------------------

On run r19 the placement estimate read the registers at ss within 0.072 ns
of each other, and the extraction 0.308 ns: the offsets changed by -0.156 to
+0.130 ns (standard deviation 0.044), nearly all in the arrival at the
leaves' inputs. The global-route estimate read them within -0.138 to +0.060
ns of the extraction (0.022), and the port registers within -0.036 to
+0.046 ns. The SRAM clock pins came 0.06 ns later to 0.25 ns earlier than the
placement estimate and up to 0.16 ns earlier than the global-route estimate.

On the sized tree the global-route estimate read the port registers up to
0.116 ns late against the extraction. Traced level by level, the error grows
by 0.01 to 0.04 ns a stage over twelve stages, most where a ``buf_1`` or
``clkbuf_2`` drives 0.4 to 1.1 mm of wire. Scaling the estimate's layer
resistance and capacitance by 1.1 made it worse, so the port registers are
settled on the extraction instead.

Port registers
--------------

.. list-table::
   :header-rows: 1

   * - Flow (commit), build
     - port pass on the estimate (ns)
     - port registers once extracted, ss (ns)
     - SRAM pins once extracted (ns)
   * - pass at global route only (bc5c593), default seed
     - 0.054
     - -0.131
     - 0.254
   * - one routed pass, summed excess (6fc5287), default seed
     - 0.050
     - 0.122
     - 0.187
   * - the same, seed 2
     - 0.063
     - 0.252
     - 0.170
   * - two routed rounds with delay cells, largest excess first (8d0dca7),
       default seed
     - 0.049
     - 0.051
     - 0.167
   * - the same, seed 2
     - 0.155
     - 0.082
     - 0.137

   * - slow nets split inside the port pass (50b27b3), default seed
     - 0.055
     - 0.122
     - 0.177
   * - slow nets split and routed first (25ed444), default seed
     - 0.045
     - 0.056
     - 0.164
   * - the same, seed 2
     - 0.075
     - 0.109
     - 0.188

The rows of 8d0dca7 were routed again from the global-route stage of the
builds before them; the others were built from empty. Run r21 signs off the
build of 25ed444.

A fresh reading of the flow (design review V1) found that the pass held the
port registers against a mean taken once, so resizing a buffer high in the
tree looked like a gain; a ``bufinv_16`` that the tree walks did not follow
hid a whole branch from the sizing and the port pass on seed 2; and a sum of
excesses gave up one leaf for many small gains. Each was fixed before the
rows that follow it.

What failed or went unchecked
-----------------------------

- The first routed build of B (commit bc5c593) failed sign-off's electrical
  check: 0.517 ns at eight buffer inputs behind one of lane 0's clock gates,
  left by the builder, and the build of 8d0dca7 66 pins at up to 0.558 ns
  behind the weight file's gates, where a ``clkinv_16`` drives 15 leaves
  over 1.9 mm. The edge pass covers gated branches, and such nets are split
  with a copy of their driver at global route. Splitting them with two new
  buffers (one stage more) at the tree stage moved an SRAM pin 1.07 ns off,
  and inside the port pass it left the port registers at 0.122 ns, since
  the passes timed the new nets before they were routed.
- On seed 2 the final flow leaves the port registers at 0.109 ns once
  extracted, over the 0.10 ns budget, and setup at ss at -0.124 ns on the
  views; the default build is the one released.
- On seed 2 the extracted setup at ss was -0.058 ns with repair to 0 ns
  (commit bc5c593) and -0.030 ns with repair to 0.10 ns (f5e369a with the
  setup margin set). The builds of run r21 give the figures of the final
  flow.
- Moving whole leaves to other parents at global route moved their siblings
  by up to 0.46 ns, and was dropped.
