r28: the register port's reset mend in the base, three revisions laid out again
===============================================================================

The base, the respin and the third stepping of release 1.2 carried three
register-port reset defects: ``reg_ack`` could rise during a core reset, a
core reset at the issue edge could write a table row or weight that was not
addressed, and an access abandoned by a register reset could finish the
master's next request. Only the metal-only fourth stepping mended them (runs
r24 to r26). The three changes now stand in the base RTL (commit f5f0f62):
the settle count, the access registers' load at the start, and the access
state's return to idle whenever the synchronized request is low. The locked
testbench is unchanged; the respin's and third stepping's bench patches carry
the core_settle run (commit b35c57e). The fourth stepping is no longer built.

Base
----

A new synthesis of the mended RTL went through the whole flow unchanged, in
4.5 minutes on eight threads (flow's own worst setup +0.124 ns at ss, hold
+0.068 ns at ff). Against release 1.2's base:

================================= ============= =============
Figure                            release 1.2   r28
================================= ============= =============
Setup at ss (sign-off)            +0.177 ns     +0.240 ns
Hold at ff (sign-off)             +0.081 ns     +0.070 ns
Clock power, workload at tt       6.354 mW      6.217 mW
Block power, workload at tt       80.90 mW      81.10 mW
Cell area                         570,294 um2   572,376 um2
Cells in the synthesized netlist  32,831        32,671
Core clock buffers                1,215         1,183
Hold buffers                      1,903         2,001
Register spread at ss / ff        0.473 / 0.154 0.514 / 0.155
Momentum address reserve          9.34 ns       9.54 ns
================================= ============= =============

Metal-only changes on the new base
----------------------------------

The net finders (``scripts/eco_nets.py``, ``scripts/seed_cut_nets.py``) no
longer found their nets: the access start now carries the core reset, and
the address terms of the station decode were not in the run register's cone.
Once found, the first layouts broke the 0.5 ns edge limit on the nets of both
changes, so each was judged at the views' extraction at ss
(``scripts/seed_cut_paths.tcl``, which now also judges the respin) and laid
out again, about a minute a trial:

================================================== ========= ========= =========================================
Trial                                              Respin    Third st. Cause of the worst edge
================================================== ========= ========= =========================================
finders mended, stages as before                   1.131     0.645     address AND2 450 um from its decode; cut
                                                                       flop driving its inverter and the mux
read logic's a[3:0] != 3 decode taken              0.610     \-        a NAND3_1 copy with a 90 um branch
enable repeater and mux valid gate over 900 um     0.610     \-        spares over 30 with all four repeated
write gate driving the spare gate directly         0.514     \-        data copy loaded by a far inverter
copy and spare paired by load (tap_with_group)     0.497     0.557     access start's copy 540 um long
start and write muxes paired with their copies     \-        0.603     NOR2 of size 1 driving a strong inverter
read value in its complement, mux start kept       0.497     0.478     kept
================================================== ========= ========= =========================================

Spares: station enable 25 gates and 4 flops (the opened spare gate among
them), saturation 19 gates, seed cut 21 gates and 1 flop, each within 30.

.. code-block:: text

   make respin-checks stepping3-checks respin-equivalence stepping3-equivalence, layouts of commit f01f364
   pass  change 1: 25 gates and 4 flops (1 and2_1, 13 inv_8, 9 mux2_1, 1 nor2_1, 4 sdfrtp_1, 1 sdlclkp_1), limit 30, opens spare_gate_2_1
   pass  change 2: 19 gates and 0 flops (1 inv_1, 8 inv_8, 10 mux2_1), limit 30, opens no spare gate
   pass  stepping 3's change: 21 gates and 1 flops (...), limit 30, opens spare_gate_2_2, shares no earlier spare
   worst edge on the change's 92 nets: 0.497 ns           (respin, ss)
   worst edge on the change's 44 nets: 0.478 ns           (third stepping, ss)
   47 of 57306 nets routed differently: 20 new nets of the change and 27 nets that it joins or splits
   layer XOR: no change below mcon                        (respin and third stepping)
   momentum address slack 7.012 ns / 7.009 ns at ss, reserve 3.0 ns kept
   Verdict: EQUIVALENT (exit 0)                           respin and third stepping against their patched RTL
   Verdict: NOT-EQUIVALENT (exit 1)                       both -bad proofs
   station reset passed                                   four phases, respin and third stepping

Reset checks
------------

On the RTL and the final netlist of each revision, all passed:

============================ =============================== ==============================
Check                        RTL, each revision              Final netlist, each revision
============================ =============================== ==============================
check-core-reset-write       4 phases x 9,110 cases          4 phases x 9,110 cases
check-table-reset            10,000 cases                    3,000 cases
check-abandon-reset          4 phases x 20,000 cases         4 phases x 5,000 cases
============================ =============================== ==============================

``make check-reset-paths`` on the three layouts: the assertion path to
``reg_ack`` is 19.281, 19.287 and 19.295 ns at ss (bound 21.6 ns), and the
start gate ``u_control_page._1001_`` sees the reset 3.624 to 3.631 ns at ss
and 1.174 to 1.176 ns at ff before the cleared access state. The bad inputs
failed as they must: settled tied high (1,125 acknowledges in the reset),
row registers loading at the issue alone (571 other rows written), request
drop taken out (2,400 early acknowledges), reset paths with a 15 ns bound
and the gate's pins swapped, the respin's edges with a 0.45 ns limit (26
pins), and the third stepping's borrowed spare and moved route.

Sign-off
--------

Each revision was signed off with ``--record`` on the build of commit
f01f364 (the layouts' inputs last changed at 6e22b46), so ``runs/signoff.csv``
holds the new figures. The views' DEFs have md5 607d5b30, 6078df99 and
ef98d3bf. CI (``.ci/run`` with an empty HOME) passed on a clean clone of
f01f364 in 9 minutes. A first base run without it failed only the record check
(excepted endpoints 584 against 576 recorded; the settle count adds them).

.. code-block:: text

   SIGNOFF PASS dambulla_pta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dambulla_pta_respin: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dambulla_pta_stepping3: 30 passed; not applicable: rebuilt, levels, faults, record

   base       setup +0.240 ns  hold +0.070 ns  clock 6.217 mW  block 81.10 mW  cells 32,671
   respin     setup +0.237 ns  hold +0.069 ns  clock 6.220 mW  block 81.12 mW  cells 32,548
   third st.  setup +0.239 ns  hold +0.070 ns  clock 6.222 mW  block 81.12 mW  cells 32,561

The base's mutant draw leaves three survivors, none visible at the ports:
``compare_valid`` without reset, ``start`` held at 0 in the settle count's
idle term, and ``start`` inverted as the access registers' load condition
(design review X16 and Y7).

make signoff from an empty build folder
---------------------------------------

A clean clone of commit d2d9349, inside the project's folder so that the
lock was compared, ran ``make signoff`` (no ``SIGNOFF_ARGS``) on an empty
build folder. It took 89 minutes and exited 0. The three layouts and views
were built in 6 minutes, byte for byte the views' DEFs above, and the record
check compared the figures with ``runs/signoff.csv``.

.. code-block:: text

   job               start     end       minutes  exit  tree_peak_gb
   base              02:22:45  02:54:02  31.3     0     20.94
   respin            02:54:02  03:23:22  29.3     0     21.42
   stepping3         03:09:10  03:45:45  36.6     0     20.71
   base-checks       02:22:45  02:23:23  0.6      0     0.54
   respin-checks     02:23:23  02:26:26  3.1      0     3.44
   stepping3-checks  02:26:26  02:30:20  3.9      0     3.48
   reset-checks      02:30:20  02:57:12  26.9     0     1.37

   SIGNOFF PASS dambulla_pta: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dambulla_pta_respin: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dambulla_pta_stepping3: 31 passed; not applicable: rebuilt, levels, faults

Not run: the ``--release`` runs. DRC density was not checked, and no
back-annotated simulation was run.
