r26: fourth stepping, abandoned access after a register reset
===============================================================

With ``RUN`` just cleared and ``BUSY`` still 1, a register reset abandoned a
table or weight access that the core held in HOLD. When ``BUSY`` fell the
core performed it and was in DONE for one cycle, and that done could reach
the port's synchronizer after the port had taken the master's next request.
``finish`` then acknowledged that request, a read with zero in
``reg_rdata`` (design review Z1). All four revisions did this. The fourth
stepping now returns the access state to IDLE whenever the synchronized
request is low, by a patch on its RTL (``eco/request_drop.patch``) and two
pin moves in its ECO stage (*Dambulla-PTA specification*, section *Fourth
stepping: abandoned access after a register reset*).

Bench before the mend
---------------------

``tests/abandon_reset_tb.sv`` clears ``RUN`` while crossings are accepted
every second or third cycle, lets a register reset fall between the first
and second ``clk_core`` edge after the port takes a table or weight access,
has the master make another access before it repeats the abandoned one, and
resets the port the same way again. Each phase of ``clk_reg`` to
``clk_core`` (0, 7.3, 19.1 and 33.7 ns) runs its own seed. Commit 402990f,
totals over the four phases:

=============================== ======================= =======================
Revision                        RTL, 80,000 cases       Final netlist, 20,000
=============================== ======================= =======================
fourth stepping of run r25      9,657 early, 4,841 read 2,041 early, 999 read
base, respin, third stepping    9,657 early, 4,841 read 2,041 early, 999 read
=============================== ======================= =======================

"Early" counts acknowledges that came before the core had performed the
request, "read" reads that returned data not their own. About half of the
eight directed cases (the velocity write at 0x258c, then the T12 read at
0x118c) fail on the base at every phase, with 0x00000000 returned.

Trial layouts
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Trial
     - Result
     - Cause
   * - hold term through a NAND2 and an XOR2 of the request in spare group 16_13, the enable by a pin move
     - 6 met1 shorts and spacing violations left
     - the group's pins were already wired by the settling's start gate
   * - the hold term's NAND2 and the enable's O21BAI each take the request on one input, no spare
     - clean, 0.487 ns, EQUIVALENT
     - kept

The second structure came from a truth-table search over the nets that
could serve as the NAND2's input: only the synchronized request itself met
the conditions exactly.

The kept layout
---------------

.. code-block:: text

   make stepping4-checks, stepping4-checks-bad, check-core-reset-write, check-table-reset,
   check-abandon-reset, stepping4-equivalence; build of bf101b8
   pass  stepping 4's change: 24 gates and 3 flops (1 and2_1, 5 inv_1, 6 inv_8, 6 mux2_1, 1 nand2_1,
         2 nor2_1, 3 sdfrtp_1, 1 sdlclkp_1, 2 xor2_1), limit 30, opens spare_gate_3_1, shares no earlier spare
   55 of 57527 nets routed differently: 23 new nets of the change and 32 nets that it joins or splits
   layer XOR: no change below mcon
   momentum address slack 7.149 ns at ss, reserve 3.0 ns kept
   worst edge on the change's 54 nets: 0.487 ns                        (ss)
   _3133_  6 pins  0.305 ns  2.626 ns to u_control_page.read_data[9]/D  (ss, the synchronized request)
   assertion path to acknowledge: 21.505 ns                            (ss)
   start gate: reset at 12.013 ns, cleared state at 16.282 ns, margin 4.269 ns   (ss)
   start gate: reset at 3.923 ns, cleared state at 5.279 ns, margin 1.356 ns     (ff)
   station reset passed (four phases); scan shift passed through 9 chains
   core reset passed (four phases, RTL and netlist); table reset passed (RTL and netlist)
   Verdict: EQUIVALENT (exit 0)

The layout's DEF md5 is 62051bd4. The flow's own timing report gives +0.068
ns of setup at ss, as in run r25.

Bench after the mend
--------------------

.. code-block:: text

   abandon reset: stepping4 RTL, phase 0.00 ns, seed 1, 20000 cases
     cases of the abandoned table write: 4978, held while BUSY 2854
     next access a table read: 4073
     next access a register read: 4036
     abandoned accesses performed 8384, after the next request was taken 0
     abandoned writes found written 4202, left old 5776
     acknowledges 90048, before their access was performed 0, rows read back at the end 35
   abandon reset passed
   abandon reset: stepping4 netlist, phase 0.00 ns, seed 1, 5000 cases
     acknowledges 22518, before their access was performed 0, rows read back at the end 35
   abandon reset passed

All four phases pass on the RTL and on the final netlist. ``make
check-abandon-reset-bad`` (the fourth stepping's RTL with the patch taken
out) fails with 2,400 early acknowledges and 1,221 wrong reads, and ``make
check-abandon-reset-older`` fails on the base, the respin and the third
stepping with the counts above, a listed miss of those revisions. The
fourth stepping's bench runs (12) pass on the patched sources.

Software action of the earlier revisions
----------------------------------------

With ``+software_wait_ns=500`` (commit 633630e) the master raises no request
until 500 ns after the fall of the reset that abandoned the held access.
``make check-abandon-reset-software`` then passes on the base, the respin
and the third stepping, RTL and final netlists at all four phases, with 11,637
to 11,732 held cases a run on RTL and 2,395 to 2,524 on the netlists, no early
acknowledge, and the latest abandoned completion 112 ns after the fall. The
bench passes from a wait of 150 ns up and fails at 100 ns with the counts
above. With ``+repeat_first`` (the abandoned access repeated before any
other) the base RTL fails at every phase, 3,001 to 3,099 early acknowledges
and 1,134 to 1,219 reads returning zero, so repeating first is no software
action for a read.

Sign-off of the fourth stepping alone
-------------------------------------

``signoff run signoff/dambulla_pta_stepping4.toml -j 4`` on the build of
commit bf101b8, layout DEF md5 62051bd4:

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed, 503 s
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS dambulla_pta_stepping4: 31 passed; not applicable: rebuilt, levels, faults

The same command with ``--record`` on the same build then gave SIGNOFF PASS
(30 passed, the record not compared) and wrote the stepping's figures to
``runs/signoff.csv``. The two runs took 19 and 27 minutes of wall time, the
second beside the bench runs below.

The mutants check keeps the three survivors of run r25 (``compare_valid``,
``start`` held at 0 in the settle count, ``start`` inverted in the access
registers' load), and no new one.

================================= =========== ===========
Figure                            r25         r26
================================= =========== ===========
Setup at ss                       +0.161 ns   +0.161 ns
Hold at ff                        +0.081 ns   +0.081 ns
Clock power, workload at tt       6.367 mW    6.367 mW
Block power, workload at tt       80.95 mW    80.95 mW
Cells in the sign-off netlist     32,566      32,569
Spare gates and flops             24 and 3    24 and 3
Nets routed anew                  53          55
Worst edge on the change's nets   0.484 ns    0.487 ns
================================= =========== ===========

What was not run
----------------

The bench's held accesses complete at most 112 ns after the reset's fall,
so the specification's 375 ns bound behind the earlier revisions' 500 ns
wait is derived and not reached. No back-annotated simulation
was run, and metastability in the synchronizers is not modelled. The bench
drives empty crossings, takes register writes and counter reads out of the
next accesses, and never lands a core reset in the sequence. ``make signoff
SIGNOFF_ARGS=--release`` over the four revisions was not run, so release
1.3 is not made.
