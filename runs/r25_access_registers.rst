r25: fourth stepping, access registers at a core reset
======================================================

A core reset whose assertion lands at the ``clk_core`` edge that ends an
issue cycle let the port controls and the row, data, number and pattern
registers load apart, so that a table or weight write could hit a row that
was not addressed (design review Y1). The fourth stepping now loads the row,
data, number and pattern registers at the access start, by a patch on its
RTL (``eco/port_load.patch``) and the same change added by metal to its ECO
stage (*Dambulla-PTA specification*, section *Fourth stepping: access
registers at a core reset*). The layouts were rebuilt from an empty build
folder first; the base, the respin and the third stepping came out byte for
byte as in run r24.

Bench before the mend
---------------------

``tests/table_reset_tb.sv`` lets the reset meet the start edge, the issue
edge or the edge after, and gives every register without reset whose input
the reset moves either value at that edge (on RTL the port registers of the
control page, on a netlist every such flop of the control page). It then reads
back every row or weight that a split of the row register can reach. Seed 1,
commit 20e7bd1:

=========================================== ================= ===================
Revision                                    RTL, 10,000 cases Netlist, 3,000 cases
=========================================== ================= ===================
fourth stepping of run r24 (load at issue)  571 other rows    171 other rows
base, respin, third stepping                571 other rows    171 other rows
=========================================== ================= ===================

About one issue-edge split in seven writes a wrong row: the write controls
must all load the new access while the row splits away from the addressed
one. No revision split at the start edge before the mend, since the
registers loaded only at the issue.

Trial layouts
-------------

Each trial was judged on the ECO stage's routing, the edge of every pin of
every net that the change adds, extends or splits at ss, and the proof:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Trial
     - Result
     - Cause
   * - NAND2 of the issue's and the start's complements (load on start or issue) in the nearest spare group
     - 4 shorts left
     - the group was already wired by the settling
   * - the moved loads on the start net itself
     - 0.541 ns
     - the start inverter's net had 17 pins
   * - ``!held_address[4]`` from a spare inverter beside the gate
     - no pin access
     - held wiring of an earlier change over it
   * - size-1 inverter 160 um from the gate
     - 0.600 ns
     - long output wire
   * - strong inverter 240 um away, fed by the register's copy
     - 0.587 ns
     - the copy's net of about 700 um
   * - start copy from a spare inverter, the existing decode of ``!held_address[4] & held_address[5]`` for ``weight_write[7]``
     - 0.488 ns, NOT-EQUIVALENT
     - a second decode of the issue in the mux of ``table_row[6]`` (T12 address bit 6)
   * - as above, that decode's two inputs on the start's complement
     - 0.484 ns, EQUIVALENT
     - kept

The first trial was dropped on its cause as well: with the load on start or
issue the muxes' selects still move at the issue edge, where an AO22 with
both data inputs at 1 can pass a short pulse (design review Y2).

The kept layout
---------------

.. code-block:: text

   make stepping4-checks, stepping4-checks-bad, check-table-reset, stepping4-equivalence; build of 052fa83
   pass  stepping 4's change: 24 gates and 3 flops (1 and2_1, 5 inv_1, 6 inv_8, 6 mux2_1, 1 nand2_1,
         2 nor2_1, 3 sdfrtp_1, 1 sdlclkp_1, 2 xor2_1), limit 30, opens spare_gate_3_1, shares no earlier spare
   53 of 57527 nets routed differently: 23 new nets of the change and 30 nets that it joins or splits
   routing: only the change's nets differ
   layer XOR: no change below mcon
   momentum address slack 7.149 ns at ss, reserve 3.0 ns kept
   worst edge on the change's 49 nets: 0.484 ns                        (ss)
   eco_port_start  4 pins  0.292 ns  3.228 ns to table_data[31]/D      (ss)
   assertion path to acknowledge: 21.505 ns                            (ss)
   start gate: reset at 12.013 ns, cleared state at 16.279 ns, margin 4.266 ns   (ss)
   start gate: reset at 3.923 ns, cleared state at 5.278 ns, margin 1.355 ns     (ff)
   station reset passed (four phases); scan shift passed through 9 chains; XPROP PASS
   Verdict: EQUIVALENT (exit 0), 12 s
   FAIL  spare_16_12_inv_strong of an earlier change is rewired in stepping 4 (pins A)   (bad input)
   FAIL  _0001_ is routed anew, yet its pins are the same                               (bad input)
   FAIL  u_control_page._0826_ changed pins without a spare cell or rewired cell ...    (without the record)

The layout's DEF md5 is 43f23898. The flow's own timing report gives +0.068
ns of setup at ss (r24 +0.080 ns).

Bench after the mend
--------------------

.. code-block:: text

   table reset: stepping4 RTL, seed 1, 10000 cases
     cases split at the start edge 4178, at the issue edge 4164, at the edge after the issue 0
     register bits split 95304, 47736 took the value without the reset, 47568 the value with it
     rows checked 47513 in the cases and 4724 at the end
   table reset passed
   table reset: stepping4 netlist, seed 1, 3000 cases
     cases split at the start edge 1270, at the issue edge 1241, at the edge after the issue 17
     flops split 29134, 14653 took the value without the reset, 14481 the value with it
     rows checked 14256 in the cases and 4151 at the end
   table reset passed

``make check-table-reset-bad`` (the fourth stepping's RTL with the registers
loading at the issue) fails with 571 other rows, and ``make
check-table-reset-older`` fails on the base, the respin and the third
stepping with the counts above, a listed miss of those revisions. ``make
check-core-reset-write`` still passes on the fourth stepping's RTL and final
netlist: per phase about 31,330 acknowledges, none in the reset, 118 to 151
before the reset counted.

The sign-off command's mutants check on the patched sources passes with a
third survivor, the start inverted in the registers' load condition, which
loads the same values in every cycle but the start edge (design review Y7).

Sign-off of the fourth stepping alone
-------------------------------------

``signoff run signoff/dambulla_pta_stepping4.toml -j 4 --record`` on the
build of commit 052fa83 (documents only in 3850fe1), layout DEF md5
43f23898, wrote the stepping's record to ``runs/signoff.csv``:

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed, 474 s
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1430 s
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS dambulla_pta_stepping4: 30 passed; not applicable: rebuilt, levels, faults, record

================================= =========== ===========
Figure                            r24         r25
================================= =========== ===========
Setup at ss                       +0.161 ns   +0.161 ns
Hold at ff                        +0.081 ns   +0.081 ns
Clock power, workload at tt       6.366 mW    6.367 mW
Block power, workload at tt       80.94 mW    80.95 mW
Cells in the sign-off netlist     32,516      32,566
Spare gates and flops             23 and 3    24 and 3
Nets routed anew                  44          53
Worst edge on the change's nets   0.482 ns    0.484 ns
================================= =========== ===========

The run took 24 minutes of wall time; its largest process peaked at
10.4 GB (the whole process tree was not measured here).

What was not run
----------------

No back-annotated simulation, so a pulse at a mux whose select moves (design
review Y2) is argued from the start gate's margin and not simulated. The
request synchronizer's ``clk_core`` edge is not forced (Y9), and a register
reset while the core waits in HOLD followed by a different access is not
tested (Y8). ``make signoff SIGNOFF_ARGS=--release`` over the four revisions
was not run, so release 1.3 is not made.
