r24: fourth stepping, settling after a core reset
=================================================

The fourth stepping keeps the register port from acknowledging while the
core is in reset (design review W18), as a metal-only change on the third
stepping's routed database (*Dambulla-PTA specification*, section *Fourth
stepping: settling after a core reset*). The base, the respin and the third
stepping were rebuilt from an empty build folder on a new machine first.

Plan measurements
-----------------

``make stepping4-plan`` finds the nets in the third stepping's final netlist
by register and function and measures them on its extraction. The done state
(state bit 2) has an inv_8 copy by the control page; the access start is an
inv_4 with 12 loads and 2.565 ns of setup slack at ss, into read data bit 9;
the reset tree's root is an or2_2 with a 0.139 ns edge; the port's take pin
carries the complement of take (an inv_4 with one load) and reg_ack's done
pin carries done. The closed spare gate nearest the port, ``spare_gate_3_1``,
would take 0.283 mW at tt if its leaf ran every cycle.

Trial layouts
-------------

Each trial routed in about a minute with no violation left, only the
change's nets routed anew, and was judged on the edge of every pin of every
net that a pin of the change joins, at ss on the extraction:

============================================================ =========== ==========================================
Trial                                                        Worst edge  Cause
============================================================ =========== ==========================================
idle term from the request synchronizer's flop, NOR2 at 145   0.669 ns    sdfxtp_1 driving a 150 um branch
um, count flops 100 to 400 um apart
count in three adjacent groups, carries across groups         0.644 ns    NOR2 and flop outputs into the next group
idle term from the start's copy                               0.606 ns    a NOR2_1 into a strong inverter
XOR2 sum driving into the next group                          0.758 ns    XOR2_1 over 100 um
every size-1 output within its group                          0.470 ns    kept structure
start gated by a leaf of the reset tree                       0.477 ns    setup -3.429 ns at the release
start gated by the reset tree's root                          0.531 ns    or2_2 root with a 200 um branch
root through a strong inverter beside it                      0.468 ns    kept
take pin through a NAND2 (take net left without load)         0.482 ns    routing check failed on the take net
request synchronizer gated by the reset (MUX2)                0.482 ns    kept
access state on an ungated start copy                         0.683 ns    second load on the decode's NAND3
============================================================ =========== ==========================================

The last trial was taken back: the RTL's state machine leaves IDLE on the
gated start instead, because the proof of the layout in which the state logic
took the gated start ended NOT-EQUIVALENT at the reset's release (design
review X12).

The core reset bench (``tests/core_reset_tb.sv``) found, with the port's
registers forced either way at the edge within the assertion path, one case
in 36,440 where an acknowledged ``STATION_ENABLE`` write was performed again
after a 2 ns reset: the core was released before its request synchronizer saw
the request low. The synchronizer's first stage now takes its group's
tie-low during the reset.

The kept layout
---------------

.. code-block:: text

   make stepping4-checks and stepping4-checks-bad, build of commit a4215f3
   pass  stepping 4's change: 23 gates and 3 flops (1 and2_1, 4 inv_1, 6 inv_8, 6 mux2_1, 1 nand2_1,
         2 nor2_1, 3 sdfrtp_1, 1 sdlclkp_1, 2 xor2_1), limit 30, opens spare_gate_3_1, shares no earlier spare
   44 of 57526 nets routed differently: 22 new nets of the change and 22 nets that it joins or splits
   routing: only the change's nets differ
   layer XOR: no change below mcon
   momentum address slack 7.149 ns at ss, reserve 3.0 ns kept
   worst edge on the change's 32 nets: 0.482 ns                        (ss)
   assertion path to acknowledge: 21.506 ns                            (ss)
   start gate: reset at 12.013 ns, cleared state at 16.270 ns, margin 4.257 ns   (ss)
   start gate: reset at 3.923 ns, cleared state at 5.276 ns, margin 1.353 ns     (ff)
   station reset: phase 0.00 ns, 690 cases, the reset met 411 writes ... station reset passed (four phases)
   scan shift passed through 9 chains; XPROP PASS; spare cell targets met
   FAIL  spare_16_12_inv_strong of an earlier change is rewired in stepping 4 (pins A)   (bad input)
   FAIL  _0001_ is routed anew, yet its pins are the same                               (bad input)

The flow's own timing report gives +0.080 ns of setup at ss (third stepping
+0.083 ns) on a fit path that the change does not touch.

Core reset sweep
----------------

``make check-core-reset-write`` runs 9,110 cases at each of four phases of
``clk_reg`` against ``clk_core`` on RTL and on the final netlist, with the
assertion window at 21.6 ns. Per phase on the fourth stepping's netlist: about
31,300 acknowledges, none in the reset, 118 to 151 before the reset counted,
about 3,150 accesses performed twice and taken again, about 2,480 loads of
``reg_rdata`` without an acknowledge, and 3,920 forced edges with all four
combinations of ``request`` and ``reg_ack`` drawn about 1,000 times each. Every
stage of the handshake was met at least 300 times a phase. The RTL with
``settled`` tied high fails (``make check-core-reset-bad``).

The same sweep on the earlier revisions (``make check-core-reset-write-older``,
which fails as a listed miss) gave at every phase, on RTL and on the final
netlist alike for the base, the respin and the third stepping: about 31,310
acknowledges, 932 to 939 of them in the reset on RTL and 959 to 965 on the
netlists, 264 to 269 before the reset counted. On the third stepping's netlist
at phase 7.3 ns: 962 acknowledged in the reset, 167 acknowledged with no
performance after the release, 562 reads that differ from the core's read,
968 values that differ from the acknowledged writes and 311 performances with
no request open.

Equivalence
-----------

``make stepping4-equivalence``: EQUIVALENT in about 3 minutes with the eight
flop names of the three records. ``make stepping4-equivalence-bad`` (the take
gate's data inputs swapped): NOT-EQUIVALENT. With the names of count flops 0
and 1 crossed the proof still ended EQUIVALENT in 6 minutes, with registers
paired by behaviour, so crossed names are no bad input for this prover
(design review W11).

Sign-off's own proof of the layout against the first sign-off netlist of
the fourth stepping failed on 65 registers: in that synthesized netlist the
done pin that the net finder chose for ``reg_ack`` carried the finish term
that ``request`` and the read data share, and the read data register took a
second copy of the start. The netlist script now gives ``request`` and
``reg_ack`` next-state logic of their own and gates every copy of the start;
the proof then passed (6 of 6 items).

Sign-off of the fourth stepping alone
-------------------------------------

``signoff run signoff/dambulla_pta_stepping4.toml -j 4 --record`` on the
build of commit e83bd17 (layout DEF md5 8c6c11d6) wrote the stepping's record
to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed, 1172 s
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 3464 s
   PASS  goals        10 of 10 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dambulla_pta_stepping4: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.161 ns at ss, hold +0.081 ns, clock power 6.366 mW and block power
80.94 mW on the workload at tt, cell area 570,294 um2, 32,516 cells in the
sign-off netlist. The first run of the same command, with the first sign-off
netlist, failed its equiv check on 65 registers (see *Equivalence*) and was
stopped.

Sign-off runs alone on this machine took 53 to 56 minutes, and the process
tree of a run peaked at 19.6 to 21.6 GB (9.9 GB in the router's rule check,
which ends 23 to 40 minutes in) and held 11.7 to 13.7 GB after it. These
figures set the memory estimates of ``make signoff``. Two runs were never
measured side by side.

What was not run
----------------

No back-annotated simulation at ss, so the shortest reset pulses (design
review X10) are not covered, and the bench never asserts the register-port
reset during a core reset. ``make signoff SIGNOFF_ARGS=--release`` over the
four revisions from a clean checkout was not run, so release 1.3 is not made.
