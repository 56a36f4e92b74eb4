r18: spare flops behind spare clock gates
=========================================

Run r16 found that the part of the clock tree that never stops takes 8.0 of
release 1.0's 9.28 mW on the workload, and the leaves that hold the spare
flops about 3 mW of that. This run hangs the spare flops behind spare clock
gates and builds candidate bases around that, each with the respin's ECO and
views, until both revisions met their checks on the flow's views. The
candidates were built in clones of the working tree, each from the previous
one's build; a flow variable or script changed between them as listed.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Candidate
     - Change on the one before
     - Clock / block power (mW)
     - Cell area (um2)
     - Setup ss / hold ff (ns)
     - Hold buffers
     - Respin
   * - c1
     - 11 spare gates with tied-low enables, builder's tree, chains by location
     - 6.28 / 81.06
     - 607,600
     - +0.680 / +0.130
     - 3,284
     - \-
   * - c2
     - as c1 with ``CLOCK_TREE = relaxed``
     - \-
     - \-
     - \-
     - \-
     - stopped after the tree: T12 ``clk1`` 0.338 ns early
   * - c3
     - chains by leaf
     - \-
     - 602,724
     - +0.805 / +0.128
     - 2,090
     - \-
   * - c4
     - ``-few_cells`` for the repair behind the tree
     - 6.31 / 80.88
     - 576,588
     - +0.094 / +0.122
     - 1,965
     - -0.257 ns into ``read_data[0]``, 17 pins over 0.5 ns (1.07 ns at the
       opened gate)
   * - c5
     - 1.2 ns setup reserve into read data bits 0 to 3; four rounds of the
       ECO's spare choice
     - \-
     - about 586,700
     - \-
     - \-
     - +0.716 ns, no slew over 0.5 ns, 29 spares
   * - c6
     - a clock buffer before each early ``clk1`` of the SRAMs
     - \-
     - 586,679
     - +0.778 / +0.130
     - 1,889
     - \-
   * - c7
     - ``-few_cells`` for the repair after global routing too
     - 6.35 / 80.88
     - 576,510
     - +0.022 / +0.122
     - 1,889
     - +0.022 ns
   * - c8
     - hold flops in front of the spare gates' enables
     - \-
     - 569,770
     - +0.018 / +0.113
     - 1,651
     - two read-back pins at 0.59 and 0.75 ns
   * - c10
     - a delay buffer before every SRAM clock pin that the estimate shows
       early; spare read-back muxes placed with the spare groups
     - \-
     - \-
     - \-
     - \-
     - -0.026 ns and 0.64 ns at an ``o21ai_1`` output: the muxes ended 350 um
       from their drivers
   * - c11
     - read-back muxes placed after global placement; three more rounds of
       the ECO's choice
     - 6.69 / 81.22
     - 574,564
     - +0.187 / +0.122 (sign-off)
     - 1,971
     - +0.090 ns in the views, no slew over 0.5 ns, 29 spares; T23 ``clk1``
       0.252 ns early once extracted
   * - c12
     - SRAM pins delayed to 0.05 ns after the mean on the estimate; the tree
       variants taken out of the flow (commit 2cc26bf)
     - 6.72 / 81.24
     - 574,610
     - +0.193 / +0.114 (sign-off)
     - 1,934
     - +0.064 ns in the views, sign-off +0.192 ns; the layout of run r19

Power comes from ``signoff run --only power`` on the candidate's views, area
from ``--only placement``, slacks from the flow's views (``make views``)
unless marked sign-off. The clone of run r19 built c12's layouts again with
the same slacks in its views.

What each step found
--------------------

- **Spare gates.** On c4 ``make clock-power`` gave the gated branches 1.06
  mW, the spare gates' branches 0 mW (the gates are closed on the whole
  workload), the ungated leaves 1.96 mW for 972 registers and the upper
  levels 3.11 mW in 222 cells: 6.25 of the run's 6.31 mW. Both power goals
  were met from the first candidate on.
- **Sizing.** The layout tool's repair sizes every cell together when the
  worst slack on its estimate lies under its aim of 1 to 1.5% of the period.
  On c1 that upsized 10,259 cells behind the tree for 0.18 ns that it did not
  need, and the cell area went 28,000 um2 over the goal. With ``-few_cells``
  the repair changes only cells of the paths that fall short.
- **The respin's read-back.** The read-back mux in front of read data bit 0
  takes about 1.0 ns at ss with its wire. The base kept 0.79 ns there on c4,
  and the respin missed setup by 0.257 ns. The layout constraints now keep
  1.2 ns of setup slack into read data bits 0 to 3 for it. The muxes follow
  weak gates (``o21ai_1``, ``a21oi_1``) that could not drive the 56 to 108 um
  to the nearest group's mux within 0.5 ns, so the base places one spare
  MUX2 beside each of these four drivers after global placement (c11). Placed
  after the first placement (c10) they ended 350 um away from the gates.
- **The ECO.** The station enable's four write muxes are gone; the opened
  gate, two strong inverters that carry the write enable to it, the read-back
  muxes, and a data inverter at the copy of each data bit take 29 spares.
  The ECO checks that every station flop is behind the opened gate.
- **Sign-off timing of the spare flops.** With a tie cell on the gates'
  enables, sign-off's constrained check failed on c4: the timer passes no
  clock through a gate whose enable is constant, even with the test enable
  set in shift mode, so 114 scan data inputs after spare flops were
  unconstrained in both modes (``endpoints/func`` and ``endpoints/shift``).
  With the hold flops (c8) the check passed, 19 of 19 items.
- **SRAM clock pins.** On c4 the extraction put every SRAM clock pin 0.10 to
  0.24 ns earlier than the flow's estimate, momentum ``clk1`` at -0.373 ns
  from the registers' mean against the 0.25 ns window. On c8, whose tree the
  builder grew differently, T23 ``clk0`` ended at -0.337 ns (estimate
  -0.122 ns, shift -0.215 ns). So every pin that the estimate shows early now
  gets a clock buffer of about 0.22 ns; on c6, which delayed only the
  ``clk1`` pins, the largest offset extracted was 0.164 ns at ss and 0.087
  ns at ff.
- **Equivalence of the respin.** The proof of the respin against the
  patched RTL ended undecided with the flops behind the opened spare gate: no
  partner was found for the four ``station_disable`` registers, and the
  checker's own clock-gate setting did not change that. Naming the reset of
  both domains with test mode off, held three ticks, proved candidate c1's
  respin equivalent in 20 minutes on four threads, with the RTL unchanged;
  the proof now covers operation from that reset on. A patched RTL with a
  clock gate wrapper for the register also passed with those keys, and
  without them ended undecided.

Not checked here
----------------

DRC, LVS, antennas, IR drop and the function checks ran only in run r19.
Candidates c2, c3, c5, c6, c9 and c10 were not taken to power or sign-off's
timing. c9 was stopped before its respin. The clock power goal was met only
by c4 and c7, which failed other checks; the final layout misses it (run
r19). A sizing pass on the always-on buffers was not tried in the flow.
