r22: third stepping, seed quality cut
=====================================

The third stepping adds register ``SEED_CUT`` at 0x0004 as a metal-only
change on the respin's routed database of release 1.1 (*Dambulla-PTA
specification*, section *Third stepping: seed quality cut*). The base and the
respin were rebuilt from their committed scripts first, and both DEFs matched
release 1.1's byte for byte (md5 7d20edc3 and af99276d), also after the
respin's spare queries moved into ``flow/eco_spares.tcl``.

Plan measurements
-----------------

``make stepping3-plan`` finds the nets in the respin's final netlist and
measures them on its extraction. The seed present bits are nets of their own
(outputs of an o311a_1 and an o31a_1 with one load each) with 7.10 and 6.41
ns of setup slack at ss and 0.58 and 0.65 ns of hold at ff. The read value of
read data bit 0 (an and3_1) keeps 3.78 ns at ss. The net finder's random
check of the whole logic of read data bit 0 (16,384 samples, half of them at
the cut's address and half in an access's start cycle) found ten nets that
take the cut at the address, and the stage takes the one nearest the
register.

Trial layouts
-------------

The stage routes only the change's nets. Every other routed net (57,203) is
held as special wiring of the same shapes during the detailed route and gets
its wire back afterwards. Each trial routed in about 10 seconds with no
violation left, and the routing check found only the change's nets
different. The trials differed in the structure of the decode, and each was
judged on the edges of every pin on the change's nets at ss on the
extraction of the finished views:

========================================================= =========== ==========================================
Trial                                                     Worst edge  Cause
========================================================= =========== ==========================================
plan: NOR2 and AND2 of size 1 by the control page          0.815 ns    decode 100 to 300 um from its taps, weak
                                                                       copies loaded (an inv_1 copy 0.790 ns)
each gate nearest its own taps                             0.851 ns    a NOR2_1 driving 94 um, data copy 0.544
MUX2 chain, taps in either polarity                        1.045 ns    a 300 um hop between two groups
chain in pairs, each pair by the mux before it             0.570 ns    chain drifted east, start copy loaded
pairs drawn toward the read-back mux                       0.866 ns    read select with two 100 um branches
read select on a strong inverter, repeated                 0.507 ns    one 100 um hop from a mux to a mux
address AND2 and strong inverter in one group              0.459 ns    kept
========================================================= =========== ==========================================

In the first trial the cut flop had a 99 um scan hop, which gave its Q
0.570 ns with the strong inverter. The query now counts a hop beyond 40 um
twenty times.

The kept layout
---------------

.. code-block:: text

   make stepping3-checks, build of commit 40cab2c
   pass  later stepping's change: 21 gates and 1 flops (3 and2_1, 1 inv_1, 8 inv_8, 8 mux2_1, 1 sdfrtp_1,
         1 sdlclkp_1), limit 30, opens spare_gate_2_1, shares no earlier spare
   49 of 57504 nets routed differently: 20 new nets of the change and 29 nets that it joins or splits
   layer XOR: no change below mcon
   momentum address slack 7.137 ns at ss, reserve 3.0 ns kept
   worst edge on the change's 44 nets: 0.459 ns  (ss)
   slack through eco_cut_read_value: 1.705 ns to u_control_page.read_data[0]/D  (ss)
   slack through eco_cut_seed_present_0: 6.176 ns, eco_cut_seed_present_1: 5.504 ns  (ss)
   slack through eco_cut_seed_present_0: 0.699 ns, eco_cut_seed_present_1: 0.759 ns  (ff, hold)
   Verdict: EQUIVALENT (exit 0)            make stepping3-equivalence
   Verdict: NOT-EQUIVALENT (exit 1)        make stepping3-equivalence-bad (read-back mux inputs swapped)
   station reset: 690 cases, seed cut reset: 690 cases at four phases, passed

The bad inputs failed as they must: the reset bench on a netlist whose cut
gate opens on the port's request register ("cut gate enable moved to 1 in
the latch's open phase"), the spare count on a third stepping that rewires
the station enable's first decode gate ("spare_16_13_and of an earlier
change is rewired"), and the routing check on a DEF with one other net's
wire moved.

Core reset across a write
-------------------------

The reset bench's core reset cases (``make check-core-reset-write``) fail
at every phase: of 60 cases, 9 were acknowledged while the core was in reset
and 6 or 7 of them lost the write. The done synchronizer of the register
port has no reset, so a done that is on its way back when the core reset
falls still raises the acknowledge. This is the base's register port, so all
three revisions do it. It is listed in the design review (W18), the
interface and the README, and the check stays in as a miss.

Sign-off record
---------------

``signoff run signoff/dambulla_pta_stepping3.toml --record`` on the build of
commit 40cab2c (55 minutes, 10.4 GB at most) passed every check but one and
wrote the third stepping's rows of ``runs/signoff.csv``: setup +0.171 ns at
ss, hold +0.081 ns at ff, block power 80.93 mW, cell area 570,294 um2, the
goals 10 of 10, DRC, LVS, antennas and IR drop clean.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1177 s
           error registers: 144 of 8186 registers' next states are undecided:
           g_lane[0].u_track_fit.bend_high7[1][10], ... and 139 more
   SIGNOFF FAIL dambulla_pta_stepping3 (not signed off): 29 passed; failed: equiv

That check proves the layout against the synthesized netlist. The patched
RTL synthesized afresh had a different fit logic in both lanes (g_lane[0]'s
fit 66,795 um2 in the respin's netlist and 68,989 um2 in the new one), while
the layout keeps the base's. The netlist for sign-off is now the respin's
synthesized netlist with the seed cut added as 13 gates
(``scripts/seed_cut_netlist.py``, which finds the cut points by function:
neither seed present bit is a net of its own there). The patched RTL stays
proved against the layout by the project's proof, which was EQUIVALENT.
