Design review record
====================

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it (see *Design review of the architecture*).
A second reading of the plan later gave five more cases. Each row below is a
fault that was shown on a concrete case, what was done about it, and the test
or run that covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Muon P on slot 0 of cycle A in stations 1 to 4 and muon Q on stations
       3 and 4, slot 0 of cycle B. Matching segments by station and slot only
       made them ghosts, and Q was lost.
     - high
     - A segment is named by station, cycle and slot everywhere, from the
       plane to ghost cancellation.
     - bench run ``ghost`` (both tracks must be sent, in three variants)
   * - 2
     - Nothing read curvature bits 13:10, so synthesis removed them and a
       metal-only saturation change had nothing to work on.
     - high
     - The fit tests every bit above the code's sign bit and an out-of-range
       flag travels to the winner register and the output word, where the
       ``OUT_OF_RANGE`` counter reads it. 3.0 ns of setup slack is kept on the
       momentum address path.
     - bench run ``fit`` (out-of-range curvature wraps and is counted), the
       flag registers in the synthesized netlist, the momentum address slack
       check
   * - 3
     - The register port was sampled in the core domain. A request with
       ``rst_reg_n`` low halted the trigger, and a register reset in mid-request
       changed address and data while the core used them.
     - high
     - The port is registered on ``clk_reg``. The request flop is cleared by
       ``rst_reg_n``, address and data load only while idle and are never
       reset, and read data return through a ``clk_reg`` register.
     - bench run ``reset_reg``, sign-off timing of ``reg_*`` on ``clk_reg``,
       the crossings check
   * - 4
     - Turning the west macros to face east needed 1,366 um of height where
       1,287 um were free, and turned macros put their met4 stripes parallel
       to met5.
     - high
     - No macro is turned by 90 degrees. West column of two over a gap above
       the keep-out, south row of two, east column of three above the south
       row.
     - floorplan script and the floorplan check (orientation, overlap,
       channels, keep-out), layout picture
   * - 5
     - A fixed station per lane dropped a seed when three station 1 seeds came
       with no station 2 seed.
     - medium
     - Each inner station brings one own-sector seed per cycle, and the lanes
       swap stations between phases, so the four seeds always fill the four
       lane slots.
     - bench run ``workload`` (``seeds_per_crossing_per_lane`` of 2.0), bench
       run ``fit`` (station 1 seeds only, station 2 seeds only)
   * - 6
     - C1 shares a segment with C2 and C2 with C3. Pairwise cancellation sent
       only C1, and equal candidates had no order.
     - medium
     - Cancellation runs in rank order over survivors only, with a total
       order (stations, quality sum, seed station, seed cycle).
     - bench run ``ghost`` (chain crossing and four tie orders)
   * - 7
     - The unit estimates summed to 28,100 cells, not 33,000, and a lane built
       from its datapath widths is near 12,000 cells.
     - medium
     - Corrected unit table, recounted after the first synthesis.
     - run r01, the first synthesis counted by unit
   * - 8
     - The station-enable respin reset to all stations off, and a spare flop on
       a gated or ``clk_reg`` leaf would miss writes.
     - medium
     - The respin stores disable bits and reads back their complement. Spare
       flops hang only on ungated ``clk_core`` leaves.
     - spare-cell check of each spare flop's clock net, and respin bench run
       ``station_enable`` (a core reset alone in mid-traffic with two stations
       disabled, then traffic without writing the register)
   * - 9
     - ``rst_core_n`` falling just before a table write edge cleared the access
       state asynchronously, so chip select, write enable and address could
       change apart at the macro.
     - medium
     - Macro inputs and clock-gate enables come from registers without an
       asynchronous reset that change only at a clock edge. The controls can
       still load apart at the edge where the reset lands, so the row, data,
       number and pattern load at the access start and any split performs
       the addressed access or none (row Y1).
     - bench run ``reset_core`` (core reset at twelve offsets in a table
       load, then every loaded row read back, without delays); ``make
       check-table-reset`` for the edge itself, on the RTL and final
       netlists of the three revisions (run r28)
   * - 10
     - The station-enable respin took 27 to 31 gates with repeaters on 1,600 um
       nets.
     - medium
     - Spare groups have an AND2, and the control page lies between the north
       band and the lanes, so the change is about 23 gates on short nets.
     - the respin script's report of spare gates used by each change, which
       comes with the respin (not built yet)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Station valid was not part of the match rule. A stale plane copy, or
       bus content with valid low, could still match, and the planned
       station-enable respin masked only the valid bits.
     - high
     - A valid bit per station and cycle is kept with the plane and loaded for
       every accepted crossing. A segment must be present (valid, quality not
       0) to seed or match, and every use is taken after the point where the
       respin's AND gates go.
     - bench run ``fit`` (valid low with strong segments left on the bus)
   * - S2
     - A core reset after an acknowledge, with ``reg_req`` still high, made the
       core see the request as new, repeat the write of ``RUN`` and
       acknowledge twice.
     - high
     - The register side clears its request when done returns and holds
       ``reg_ack`` until ``reg_req`` falls. The next request is taken only
       after the synchronized done is low.
     - bench run ``reset_core``
   * - S3
     - A curvature of 2^24 read as code 0 with the flag clear, and code +600
       passed the guard test while its address wrapped.
     - high
     - The flag is set when any bit of the full 28-bit sum above the code's
       sign bit differs from it, and the sign is the sum's top bit.
     - bench run ``fit`` (sums of plus and minus 2^24, both ends of the code
       range, code +600)
   * - S4
     - A table access while running had no defined outcome, and holding it
       hung the port, because the write that halts the trigger could not be
       sent.
     - medium
     - While ``RUN`` is 1 table and weight accesses are acknowledged and not
       performed (reads return 0). After a halt they wait only for the drain.
     - bench run ``halt_run``
   * - S5
     - A ``RUN`` write between cycles A and B split a crossing and sent a
       wrong track with ``cand_valid`` high.
     - medium
     - ``RUN`` is sampled in cycle A only, so a crossing is accepted whole or
       not at all, and counted by the same rule.
     - bench run ``halt_run``

Review of the respin's gate-level plan
--------------------------------------

The gate-level plan in *Dambulla-PTA specification*, section *Respin
provisions*, was read by a reviewer who had no part in it, with the
requirements, the specification and the base netlist and layout. Four cases
were shown. The gate counts, the decode nets found by function, the spare
flops' leaves, resets and chains, and the slack of the momentum address and
valid paths held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Each station's six spares taken from the group beside its valid
       register left the write enable, the data bits and the read-back nets
       about 1 mm long on size-1 drivers, at least nine nets over the 0.5 ns
       slew limit, with one spare gate left for repeaters.
     - high
     - Flops, inverters and both MUX2 of each station come from the groups
       beside the control page. Only the enable bit, on a strong inverter,
       crosses to the AND2 beside the valid register.
     - the respin's sign-off run (electrical, slack) and the spare count.
       Run r08 kept the station enable within 30 gates but left 23 pins over
       the slew limit (worst 0.565 ns). Run r09, with the write data
       inverters placed by the strengths on each side, has every pin within
       0.5 ns at ss (worst 0.492 ns, the output of a disable flop) and the
       station enable still at 30
   * - E2
     - Address bit 4 reads the code through an inverter that also feeds the
       winner register's hold logic. Moving that inverter's input would load
       the saturated value back into the register, and the respin would no
       longer match the patched RTL.
     - medium
     - Each tap is found by tracing back from the address pin to a load that
       leads only to the address, and the saturated value is taken in that
       net's polarity.
     - the respin's equivalence proofs (sign-off equiv and rtl, and the
       project's equivalence step)
   * - E3
     - The out-of-range flag, on a size-2 flop, would span about 750 um and
       ten select pins, about 1 ns of slew against 0.5 ns.
     - medium
     - A strong inverter beside the winner register takes the flag, and one
       strong inverter for each half of the muxes drives their selects; the
       sign goes the same way (18 gates in all). The mux of the distant
       address bit comes from the group beside its gate. On the mended base
       a size-1 inverter takes the flag first and a strong one follows it
       (19 gates, run r28).
     - the respin's sign-off run (electrical) and the momentum address check.
       The flag's net was the worst slew of run r08 (0.565 ns); in run r09
       the flag's and sign's nets are within 0.5 ns, and the momentum
       address keeps 7.32 ns
   * - E4
     - A ``STATION_ENABLE`` write while running can act between the two
       cycles of an accepted crossing, and the interface note gave no outcome.
       It also did not say what a core reset does to the register.
     - low
     - The interface note states that a write acts from the next cycle loaded
       into the input register, so a crossing may keep one cycle's segments
       of the station and drop the other's, and that a core reset sets the
       register to 0xF.
     - respin bench run ``station_enable``, which accepts a split only for a
       crossing inside a write's window and at most one per write, and prints
       how many were split (5 of the 100 crossings sent during writes). The
       interface note also says that a master writes the register with
       ``RUN`` = 0 to keep crossings whole.

Release 1.1 clock and hold plan
-------------------------------

The plan to redesign the core clock tree and the hold repair for release 1.1
was read for cases that break it. Rows R1 to R5 are the cases found with the
plan. Rows F1 to F8 come from a fresh reading of the plan and its first
measured tree against the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A new base moves the spare cells' neighbours and clock leaves, so the
       respin's choice of spares can need more than 30 gates or leave a
       rewired pin over 0.5 ns, and the respin cannot add or resize a cell to
       mend it.
     - high
     - Every candidate base is judged with the respin's spare selection and
       timing applied before it is routed; only a base on which each change
       fits in 30 spare gates and every rewired pin stays within 0.5 ns at ss
       is routed.
     - open: run r13 ran the respin's ECO on four routed candidates. It
       stopped on one and fitted 30 and 18 gates on three; their rewired
       slews were not read and no respin was signed off.
   * - R2
     - A new SRAM clock target moves the window tables' read clock, and the
       paths from the tables through the read-back muxes to ``read_data`` had
       only +0.110 ns of setup at ss in release 1.0.
     - high
     - The SRAM pins keep their own arrival target at the registers' mean,
       and the respin's setup at ss on these paths is judged on every
       candidate base.
     - open: with a leaf beside each pin the SRAMs lie within 0.18 ns of
       the mean (run r13, F1), and the respin's setup at ss in the views was
       -0.196, +0.193 and -0.391 ns on three candidates. On the relaxed
       builder's tree, delay buffers that brought the SRAM pins within 0.25
       ns left the T24 read-back path at -0.086 ns (run r14)
   * - R3
     - A lockup latch between clock leaves would be barred and would stop
       the scan check, which follows a chain only through scan data pins and
       buffers.
     - medium
     - Chains are re-ordered by leaf within each chain, on one clock and one
       edge, with no lockup latch.
     - run r13, candidate C: the floorplan and scan check (102 items) and
       the scan shift bench through all nine chains passed on the re-ordered
       routed netlist
   * - R4
     - The hold budget of the specification derives the ff tree targets from
       the 0.15 ns repair margin, which a new tree's cells and wire rule
       change.
     - medium
     - The margin is set from the measured difference between the flow's
       estimate and the sign-off extraction on hold paths of the first routed
       new tree, with a stated allowance, and the budget is rewritten from it.
     - run r13: on the first routed designed tree the extraction read
       0.077 ns more to 0.018 ns less slack than the estimate, and the
       specification's budget now names the margin of each tree
   * - R5
     - A release 1.1 target that stays missed would make a ``--release`` run
       fail, since such a run allows nothing open.
     - medium
     - The release 1.1 goals stand in both configurations and each miss is a
       row of the pending list with its figure; release 1.0 stays the
       hand-off and no release 1.1 is tagged while a row stands.
     - the pending list and the README's open items (run r12)
   * - F1
     - Each SRAM's one leaf stood midway between ``clk0`` and ``clk1``, which
       lie on opposite corners 809 to 1,028 um apart, so the leaf drove about
       235 fF and the pins came 0.2 to 0.5 ns early. Resizing the stand-in
       cannot move them, and the flow stops at its 0.25 ns check.
     - high
     - Each SRAM clock pin gets a leaf beside it, and the balancing pass
       resizes those leaves with the stand-in.
     - run r13: the SRAM pins lie -0.18 to +0.06 ns (B) and -0.15 to +0.06
       ns (C) from the registers' mean at ss, and the flow's check passes
   * - F2
     - Leaves of 280 fF on the estimate carry about 140 fF once placed, over
       the 132 fF at which ``clkbuf_16`` reaches 150 ps at tt.
     - high
     - Leaves take 180 fF, the spare flops' leaves 120 fF.
     - run r13: 273 ps at tt on A, 222 ps on B; C below. The buffer count then
       passes 700, which stays a missed target
   * - F3
     - Resizing a gate's drivers to ``clkbuf_8`` or smaller breaks the 0.5 ns
       slew limit on their long nets.
     - high
     - Gate drivers keep ``clkbuf_16``; only stand-ins and SRAM leaves are
       resized, and early gates hang one buffer deeper.
     - run r13: 125 pins over 0.5 ns on A (drivers at 1.12 ns), 22 on B, all
       on nets above the gates
   * - F4
     - Late gates are never corrected, so the registers spread over 1.4 to
       1.6 ns at ss, and the balancing aims at the median, not the mean.
     - high
     - Late nodes move one level up, early ones one level down; the spread
       still stands.
     - open: 0.9 to 1.0 ns at ss on the routed candidates (run r13)
   * - F5
     - Eight levels at ss put the gated registers near 3.2 ns at best, so a
       mean insertion of 2.5 ns is out of reach of the structure.
     - medium
     - None within this placement; the target stays and is missed.
     - runs r12 and r13 (best routed mean 4.28 ns with the designed tree,
       3.92 ns with the builder's); run r16 (copies of the gates beside their
       leaves: 6 to 8 levels, 3.71 ns on the estimate, 4.06 ns routed)
   * - F6
     - Ungated clock capacitance alone costs 5.3 mW at tt, of which the spare
       flops' own leaves take about 2.5 mW, so 6.5 mW is not in reach of a
       new tree alone.
     - medium
     - Not fixed: the spare leaves would need clock gates tied off in the
       base and enabled in metal by the respin, or the spare flops would
       need to hang on functional leaves.
     - run r13: 8.23 mW on A, 9.27 mW on B. Corrected by run r16, which
       splits the measured clock power on the workload by part of the tree
       (``make clock-power``): the part that never stops takes 8.0 mW of
       release 1.0's 9.28 mW and 6.3 of E's 7.30 mW, the leaves that hold
       spare flops 3.2 and 3.0 mW of it, and the gated branches only 1.1 and
       0.85 mW, since the gates are closed most of the workload. The finding
       stands with these figures in place of the estimate.
   * - F7
     - The 20 to 26 ps between the flow's hold estimate and the extraction was
       measured on the builder's tree, whose upper nets had no double-width
       rule.
     - medium
     - The difference was measured on the first routed designed tree, and
       the released tree keeps its 0.15 ns margin.
     - run r13: extraction reads 0.077 ns more to 0.018 ns less slack on A;
       a margin of 0.04 ns missed hold by 7 ps on B, 0.05 ns passed on A and
       C
   * - F8
     - The station enable fits 30 gates only through an inverted held-data
       copy near the control page that the base has by chance, the respin's
       read-back paths had +0.110 ns, and the ECO expects the base's exact
       read data gates.
     - high
     - Each candidate base runs the respin's ECO stage and views, and the ECO
       now traces buffered copies of the hold mux's inputs back through
       buffers (run r14, candidate G). The held-data copy is not yet made
       deliberate.
     - run r13: the ECO stopped on A (read data bit 2 no longer an ``o21ai``
       hold mux), fitted 30 and 18 gates on B, C and D, and gave -0.196 ns
       (B), +0.193 ns (C) and -0.391 ns (D) of setup at ss in the views

Release 1.1, spare clock gates and the always-on tree
-----------------------------------------------------

The second approach to release 1.1 hangs the spare flops behind spare clock
gates, keeps the builder's tree with the chains ordered by leaf, delays the
unused SRAM ports' clock pins and keeps a setup reserve on the read-back
paths for the respin. Rows S1 to S10 are the cases found with the plan. Rows
T1 to T13 come from a fresh reading of the built flow, the spare checks and
the respin's ECO against the requirements and the specification, on the
candidate layouts of run r18.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare gate's enable on a tie cell is a constant that synthesis,
       repair or the power and equivalence tools could fold, and with it the
       stopped leaves.
     - high
     - The spare gates are placed after synthesis, each with a tie cell of
       its own marked dont_touch; the gate stays free for the tree builder.
     - the spare check on every final layout (11 spare gates, each with its
       enable on its own tie net and its test enable on ``scan_en``; a gate
       without its tie, or a tie without its gate, fails); ``make
       clock-power`` shows the spare gates' branches at 0 mW in sign-off's
       power run (run r18)
   * - S2
     - The respin opens a spare gate, so its region's leaves run and the
       respin's clock power rises over the base's.
     - medium
     - The respin's goals are judged on its own layout. Its gate opens only
       on a write to ``STATION_ENABLE``.
     - the respin's sign-off run (power goals)
   * - S3
     - Spare flops behind a closed gate do not capture in scan capture mode,
       and their outputs feed the next flop's scan data pin.
     - medium
     - The spare gates take ``scan_en`` as test enable, so they open for
       shifting only. Capture leaves the spare flops holding, which the
       chains' expected values do not read.
     - the scan shift bench through every chain on the final netlists of
       both revisions; the four-state check on the final netlists
   * - S4
     - The station enable took exactly 30 gates in release 1.0, so an opened
       gate counted on top breaks the limit unless the change is re-planned.
     - high
     - The opened gate's enable is the write enable, which replaces the four
       write muxes; the station enable takes 29 with the gate and two strong
       inverters that carry the write enable to it. On the mended base it
       still takes 29, with the write gate driving the spare gate directly
       (run r28).
     - the respin's spare count on the new base (run r18)
   * - S5
     - A spare gate between the pin and spare leaves far apart adds an
       always-on net across the core.
     - low
     - Each gate stands at the centre of its region's flops and is one sink
       of the always-on tree; its own branch stops.
     - ``make clock-power`` lists the spare gates and their branches apart
       (run r18)
   * - S6
     - A common SRAM target set from the extraction shift, with the flow's
       0.25 ns check on the estimate, leaves a narrow band, and centring the
       window tables' pins costs the read-back path up to 0.3 ns.
     - medium
     - Release 1.1's third approach lands every pin, both ports, in a window
       on each estimate and once more on the extracted routes (row V5). The
       0.25 ns window is judged on the extracted views by the port check.
     - the clock report on two builds (runs r18 and r19): largest offset
       0.164 ns at ss, and each pin's estimate-to-extraction shift compared
   * - S7
     - Checking only the read-back path lets a base through whose respin
       fails recovery into far spare flops, as run r13's candidate D did.
     - high
     - Each candidate's respin views are read on every class at ss and ff.
       Recovery into the opened region's spare flops has over 3.5 ns at ss.
     - the respin's views and sign-off slack check (run r18, r19)
   * - S8
     - A hold margin taken from an ff measurement fails hold at ss.
     - medium
     - The margin is 0.10 ns from the per-endpoint comparison at ss, tt and
       ff (rows U3 and V7), and hold is read at ss, tt and ff on the views and
       in sign-off's corners.
     - sign-off's slack and corners checks (runs r19 and r21)
   * - S9
     - Buffers sized at sign-off's edge on the estimate break the edge and
       the register spread once routed.
     - medium
     - The third approach sizes the always-on buffers to a 0.20 ns aim and
       mends slow edges anywhere in the tree (row V4).
     - sign-off's clocks and electrical checks; the clock report's spread
       (run r21)
   * - S10
     - A gate opened by a tie-high makes the tie cell a used spare and the
       opening a change of its own.
     - medium
     - The respin's spare count counts a tie cell whose output moved as a
       used spare, joins an opened gate to the change whose flops it clocks,
       and fails a gate that no change claims.
     - ``make respin-checks-bad`` (a gate opened by its tie cell's high
       output with no changed flop behind it fails)
   * - T1
     - The respin's read-back mux in front of read data bit 0 missed setup
       at ss by 0.257 ns on the first base with spare gates: the mux takes
       about 1.0 ns with its wire, and the base kept 0.79 ns on that path.
     - high
     - The layout constraints keep 1.2 ns of setup slack into read data
       bits 0 to 3 on top of the clock's uncertainty (a pin uncertainty on
       their clock pins), so the base is built for the respin's mux. The
       constraint finds the four registers by name and sets nothing if they
       are missing; no check of the routed base reads that reserve.
     - the respin's views and sign-off slack check at ss (runs r18, r19)
   * - T2
     - The opened gate's enable pin and two disable flops' data pins were
       over the 0.5 ns slew limit at ss (1.07, 0.61 and 0.53 ns).
     - high
     - Two strong inverters carry the write enable to the gate; each data
       inverter stands at the copy of its data bit; the write gate sits by
       the copy of the write bit that it takes; an OAI hold mux gets its
       read-back in front of it; the flops' groups count as farther where a
       strong inverter would drive more than about 1,000 um. On the mended
       base the write gate drives the gate directly within 150 um, each data
       inverter is paired with the copy of its bit that it loads least, and
       an enable bit that runs over 900 um gets a strong inverter halfway.
     - the respin's views and sign-off electrical check (runs r18, r19);
       ``make check-respin-edges``, worst edge 0.497 ns at ss (run r28)
   * - T3
     - With the spare gates' enables on tie cells, the sign-off timer passes
       no clock through them, in shift mode either, so the 114 scan data
       inputs that follow a spare flop are unconstrained and the recovery of
       the spare flops is timed in no mode.
     - high
     - Each spare gate's enable comes from a hold flop with its data input
       tied low, so the timer sees a clock at every spare flop in both
       modes, as in release 1.0.
     - sign-off's constrained check, which failed on run r18's candidate
       c4 and passes with the hold flops (runs r18, r19)
   * - T4
     - The patched RTL holds the station enable in a register with an
       enable, the respin clocks the four flops through a spare gate, and
       the equivalence proof found no partner for those registers.
     - medium
     - See run r18 for the proof's setting; the outcome stands in the
       respin's equivalence row of the README.
     - the respin's equivalence check (runs r18, r19)
   * - T5
     - The opened gate's enable is decoded from the register port's held
       address and write bit, which are loaded on ``clk_reg``. They are held
       while an access is in flight, but a register-port reset alone in the
       middle of a write to ``STATION_ENABLE`` could move them inside the
       gate's latch window.
     - low
     - None needed. The enable also takes the control page's access start,
       a core term that is high for one cycle, and the first take after a
       port reset comes at least 75 ns after the abandoned write's last
       latch closing, so the write is lost or completed whole (see *Port
       reset during a station-enable write* in the specification).
     - ``make check-station-reset`` on the release candidate's respin
       netlist: 2,760 cases at four clock phases, 1,644 resets that met a
       write, no fault; ``make check-station-reset-bad`` (a gate opened by
       the port's request register fails)
   * - T6
     - No spare flop is left on a free-running leaf, so a change that needs
       a flop loading every cycle must open a whole region with a
       tie-high, and two changes cannot share one region's enable.
     - medium
     - Accepted with the plan: the respin's two changes use one region. A
       tie-high opening counts as a change of its own.
     - the respin's spare count (run r19)
   * - T7
     - 174 clock cells stand behind the 11 spare gates, and the spare flops
       sit up to 18 levels deep, further from the 700-buffer and 9-level
       targets.
     - medium
     - Not fixed: those targets are missed by every structure tried and
       stay open; the always-on part of the tree shrank.
     - the clock report (runs r18, r19)
   * - T8
     - The ECO could take a flop from another region if the station gate's
       region ran out of free groups, and the flop would never be clocked.
     - medium
     - The ECO stops with an error when a station's flop is not behind the
       opened gate, and the respin's spare count fails a changed flop behind
       a gate that stays closed.
     - code review of ``flow/eco.tcl``; no bad input exercises that line
   * - T9
     - The spare check accepts a spare flop on an ungated leaf.
     - low
     - As specified: a spare flop's clock is an ungated leaf or a spare
       gate's leaf.
     - the spare check
   * - T10
     - The ECO traced a flop's clock back to its gate through buffers and
       inverters only, and would stop at a ``bufbuf`` or delay cell.
     - low
     - The trace takes every repeater kind.
     - the respin's ECO stage (run r19)
   * - T11
     - The region border between the control page and its gate's region
       leaves the gate about 300 um from the decode.
     - low
     - The write enable reaches the gate through two strong inverters (T2).
       On the mended base the write gate takes the copy of the write bit
       nearest the spare gate and drives it directly within 150 um (run
       r28).
     - the respin's electrical check
   * - T12
     - The specification's clock, scan and as-built sections still
       described release 1.0.
     - low
     - Updated, and again for the third approach (row V13).
     - this record and the specification
   * - T13
     - The clock tree script read its repair options from an environment
       variable that the flow settings did not set.
     - low
     - The flow settings set an empty default.
     - the flow run outside the make include

Release 1.1, the always-on tree built for power
-----------------------------------------------

The third approach to release 1.1 aims the builder at the sign-off edge,
sizes the always-on buffers down to an edge aim, balances the branches, the
SRAM clock pins and the port registers on the placement estimate, on the
global-route estimate and once more on the extracted routes, lowers the hold
margin to what the per-endpoint comparison measured, and decides the respin's
equivalence. Rows U1 to U5 are the cases found with the plan. Rows V1 to V14
come from a fresh reading of the flow as built, before the first routed run,
against the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The port register check measured each port register from the port
       registers' own mean, while the tree's budget and the port delays count
       from the mean over all ``clk_core`` registers, so a shift of the whole
       port group was not seen.
     - high
     - The port check holds each ``clk_core`` port register against the mean
       over all registers with the 0.10 ns budget, at ss and ff on the
       extracted views, beside sign-off's own limit.
     - ``make check-port-offset-bad`` (every port register one buffer late:
       0.180 ns from its own mean, which passes, and +0.327 ns from the
       registers' mean, which fails); the layout of run r19 fails it at
       +0.149 ns
   * - U2
     - An SRAM clock delay cell chosen only to reach the window lands a pin
       near an edge that extraction then crosses.
     - medium
     - The smallest cell that lands a pin 0.03 ns inside the late edge is
       taken, the window's edges come from the shifts measured on the
       estimates against the extraction, the pins are landed again on the
       global-route estimate and once more on the extracted routes, and the
       port check fails an SRAM clock pin more than 0.25 ns from the mean on
       the extracted views.
     - ``make check-port-offset-bad`` (one pin three buffers late, +0.517
       ns); the port check on the final layouts (run r21)
   * - U3
     - A hold margin changed after the base is judged makes the signed-off
       layout one that no check saw.
     - medium
     - The margin was set to 0.10 ns from the comparison on the layout of
       run r19 before any tree of this approach was judged, and kept; the
       comparison was repeated on the routed base.
     - ``make hold-margin`` on the layouts of runs r19 and r21
   * - U4
     - A bench of the patched RTL cannot exercise the opened gate's latch
       (design review T5), since that RTL has a register with an enable and
       no gate.
     - medium
     - The handshake argument is in the specification, and a gate-level
       bench resets the register port across writes to ``STATION_ENABLE`` on
       the respin's final netlist.
     - ``make check-station-reset`` in ``respin-checks``, with its bad input
       (a gate opened by the request register fails)
   * - U5
     - A third miss of the clock power goal would not stop the release.
     - low
     - The release goes on from the best routed database with the goal in
       ``signoff/pending``, as the requirements' Verification and sign-off
       section says; the goal was met (run r21).
     - the release runs (run r21)
   * - V1
     - The port pass measured against a registers' mean taken once, so a
       size change high in the tree, which moves every register and the mean
       together, counted as a gain.
     - high
     - The mean is taken again for every size tried, in the port pass and in
       the balancing pass.
     - the port check on the extracted views against the pass's own figure
       (FLW-0973 of the route stage, run r21)
   * - V2
     - Nothing judged the port registers and SRAM clock pins after global
       routing, and the repair after it may change the tree a little.
     - high
     - A stage after detailed routing extracts both corners, resizes the
       tree's buffers and routes their nets again, in two rounds; the port
       check holds the port registers and the SRAM clock pins on the
       extracted views in ``make checks``.
     - ``make checks`` on the final layouts (run r21)
   * - V3
     - The port delays' reference register was chosen on the tree as built,
       before sizing moved it.
     - medium
     - The constraints are read again after each stage that changes the
       tree, so the reference is chosen anew.
     - sign-off's hold at ff on the input ports (run r21)
   * - V4
     - The sizing kept any edge of the builder's over the aim, sized leaves
       before their parents without looking at the leaves' edges again, and
       took the ratio of tt to ss edges from the smaller leaves of run r19.
     - medium
     - A pass over every buffer and gate of the tree, gated branches
       included, sizes up any driver whose loads see an edge over 0.20 ns at
       a register, gate or SRAM pin, or 0.30 ns between buffers, after the
       sizing and before and between the rounds of the port pass. At global
       route a net still over 0.40 ns at its largest driver gets a copy of
       the driver for the far half of its loads. The builder had left up to
       0.558 ns at ss behind the weight file's clock gates once extracted,
       which sign-off's electrical check failed on test builds.
     - sign-off's clocks check (clock slew at tt) and electrical check on the
       final layouts (run r21)
   * - V5
     - The SRAM landing took the smallest cell with no slew check, and moved
       the used port-0 pins too, against row S6.
     - medium
     - Sizes that put an edge over the aim are skipped. All fourteen pins are
       now landed, because the window is judged on the extracted views for
       every pin; the read-back path from T23 and T24 into ``read_data`` is
       timed with its 1.2 ns reserve and in the respin.
     - the respin's setup at ss (run r21)
   * - V6
     - The SRAM window's late edge came from the shifts of one layout.
     - medium
     - The global-route window comes from the shifts of two layouts (runs r19
       and r20), the pins are judged once more on the extracted routes, and
       the port check fails a pin outside 0.25 ns there.
     - the port check on two builds (run r21)
   * - V7
     - The 0.10 ns hold margin was measured on the tree of run r19, and the
       figure of 0.070 ns was not one that the comparison printed.
     - medium
     - The comparison prints the worst difference over the endpoints within
       0.05 ns of the margin, and was run on the routed base of this tree at
       ss, tt and ff.
     - ``make hold-margin`` (run r21)
   * - V8
     - Hold buffers added behind the tree stay when the branches are
       balanced again, and the spread over all registers was not checked.
     - medium
     - Not changed. The spread and the hold buffers by class are read from
       the clock report of the final layouts.
     - the clock report (run r21)
   * - V9
     - Sizing every always-on buffer down makes the mean insertion later
       than the specification's bound of 4.0 ns at ss, which keeps the derate
       charge within the setup uncertainty.
     - medium
     - Not changed. The insertion is over the bound (run r21); setup at ss
       is met with the derates counted.
     - the clock report and sign-off's slack check (run r21)
   * - V10
     - A clock power figure from one build, on the placement estimate, does
       not show that the goal holds.
     - high
     - The goal is judged by sign-off's power check on two builds that
       differ by the placer's seed.
     - sign-off's power check on both builds (run r21)
   * - V11
     - Renaming the ECO's station flops in the proof's copy of the netlist
       could hide a difference if the names were wrong.
     - medium
     - Only instance names change, and the names guide the checker's
       pairing, which it still proves. With two stations' names crossed the
       proof ended undecided after 558 s of a 600 s budget, which fails the
       check, and a swapped mux input ends not equivalent.
     - ``make respin-equivalence-bad``
   * - V12
     - The proof's keys cover operation from a reset of both domains with
       test mode off, not a register-port reset alone during a write.
     - medium
     - The register-port reset case is run on the respin's final netlist by
       the reset bench (U4); the proof's keys are stated in the
       specification.
     - ``make check-station-reset`` (run r21)
   * - V13
     - Rows S6, S8, S9 and T12 and the specification's clock tree section
       still described the second approach.
     - low
     - Updated.
     - this record and the specification
   * - V14
     - The port check holds ``clk_reg`` port registers only to their own
       mean, the spare flops' branches are not sized, and the flow measures
       late arrivals at ss and early arrivals at ff where the checks take the
       midpoint of the two.
     - low
     - Not changed. The ``clk_reg`` tree has 9 buffers and its port
       registers lie within 0.01 ns of each other; the spare branches take
       no power on the workload; the two measures differ by the 5% derate.
     - the port check's ``clk_reg`` line (run r21)

Release 1.2, the seed quality cut
---------------------------------

The plan for the third stepping (*Dambulla-PTA specification*, section
*Third stepping: seed quality cut*) was read by a reviewer who had no part in
it, while the first trial layouts of the stage ran, and before the layout
kept here was made. Rows W1 to W5 are the cases found with the plan, rows W6
to W17 come from reading it against the requirements, the specification and
the respin's scripts, and W18 from the bench that W9 asked for. The fix
column says what was done.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A cut flop behind the station enable's opened gate would be cleared by
       every ``STATION_ENABLE`` write, because that gate clocks every spare
       flop of its region and they load their tied-low data. The flop would
       also count in the station enable, which is at 29 of 30.
     - high
     - The flop is the nearest free spare flop behind a spare gate that no
       change has opened, and the change opens that gate with its own write
       enable. The spare count fails a changed flop whose gate was opened by
       another change, since a count by difference from the respin would
       otherwise miss the gate.
     - ``make stepping3-equivalence`` (a cleared cut is a difference),
       ``make stepping3-checks`` (spare count by change) and
       ``make check-seed-cut-reset`` (no pulse at the cut flop in a
       ``STATION_ENABLE`` write)
   * - W2
     - No read-back path for the cut existed at the SRAM side. The four
       read-back MUX2 beside read data bits 0 to 3 belong to the station
       enable, and a mux on the next state of read data bit 0 would lie on
       the SRAMs' read path, which kept only 0.79 ns at ss on an earlier base.
     - high
     - The read-back enters on the read value net of bit 0, which carries
       only register values, is constant at 0x0004 in the respin and reaches
       read data bit 0 alone. A MUX2 selected by the read select (decode and
       access start) passes ``CUT_N`` there, which the access logic inverts.
     - the net finder's random samples in ``make stepping3-plan``,
       ``make stepping3-equivalence`` and ``make stepping3-equivalence-bad``
       (the mux's data inputs swapped)
   * - W3
     - A cut in bit 4 of ``STATION_ENABLE`` would be set at random, because
       both earlier steppings ignore bits 31:4 on write, their benches write
       random values there and software may write all ones.
     - high
     - The cut is bit 0 of its own register ``SEED_CUT`` at 0x0004, which
       reads 0 in the base and the respin.
     - the respin's station enable run on the third stepping's patched bench
       (random upper bits with the cut checked clear) and
       ``make check-seed-cut-reset``
   * - W4
     - The respin's spare count joins spares that share a net. The new
       decode's gates sit on the access start and held address nets beside
       the station enable's decode gates, so the two changes would merge
       into one change of 46 or more.
     - high
     - The third stepping's change is found as the spares whose connections
       differ from the respin's, plus any spare of an earlier change whose
       output it reads, so a shared spare counts in both. The count fails a
       rewired spare of an earlier change, and the base to respin count
       keeps its own grouping.
     - ``make stepping3-checks`` (spare count by change with its own limit)
       and ``make stepping3-checks-bad`` (a change of 31 and a rewired
       respin spare)
   * - W5
     - Measurements on the base miss the respin's valid AND2, which now feeds
       the seed present gates, its read-back muxes on read data bits 0 to 3
       and every spare that the respin took, so the nets, slacks and nearest
       free spares would be wrong.
     - medium
     - The nets are found in the respin's final netlist and measured on its
       routed database with its extraction (run r22).
     - ``make stepping3-plan``
   * - W6
     - ``CUT_N`` runs about 1,000 um on one strong inverter to the repeater
       by the input registers, with a branch to the read-back mux by the
       control page. The respin found that a strong inverter keeps its edge
       within 0.5 ns at ss over about 900 um only, so the repeater's input
       fails the slew limit.
     - high
     - The repeater stands halfway between the cut's inverter and the seed
       gates, so ``CUT_N`` with its read-back branch and ``CUT`` with both
       seed AND2 each run well under 900 um.
     - the edge of every pin on the change's nets at ss in
       ``make stepping3-checks`` (worst 0.459 ns, run r22)
   * - W7
     - The measured nearest free flop (21 um from write data 0) lies behind
       the station enable's opened gate, which the plan excludes. The flop
       that the plan takes lies in another region, so the wire from the
       nearest copy of write data bit 0, a size-1 register or one of the
       copies that already run 600 um, to its D pin was not measured. The
       same holds for the write enable's run to the new gate.
     - medium
     - The flop is the nearest behind a closed gate, with a scan hop over 40
       um counting 20 times, since its Q drives a strong inverter. The data
       copies near it had no edge to spare (0.475 ns on 585 um), so a strong
       inverter at the nearest copy of the bit's complement drives D. The
       measurement before the layout was not extended to the flop's wires.
     - the edges at ss in ``make stepping3-checks`` (run r22)
   * - W8
     - The read-back select path runs from the held address through the
       page-nonzero net (any of bits 15 to 4), NOR2, two AND2 and the mux's
       select into read data bit 0. The held address keeps only 1.77 ns into
       the read data register, the page-nonzero net has no row in the
       table, and the spares add three size-1 levels and a select input.
     - medium
     - The measurement gives the page-nonzero net's row and an estimate of
       this path at ss with the spares' wires. The read data paths must stay
       positive at ss under the one-period bound on ``clk_reg`` to
       ``clk_core`` paths.
     - setup at ss in ``make stepping3-checks`` (1.705 ns into read data bit
       0, run r22) and sign-off's slack check. The estimate before the
       layout is not covered.
   * - W9
     - The request synchronizer has no reset, so the access start stays high
       through a core reset while a write to 0x0004 is held, and the opened
       gate passes every edge of the reset and the edge of its release. The
       flop is held by its asynchronous reset and loads at the first edge
       after the release, as the RTL does.
     - low
     - None in the design, since recovery and removal decide the release
       edge. The proof starts from a reset of both domains and the port
       bench resets only the port, so the bench also gets core reset pulses
       across ``SEED_CUT`` writes, and checks that the cut then reads 0 or
       the written value.
     - recovery at ss and removal at ff and ss in sign-off, and
       ``make check-core-reset-write``, which found W18
   * - W10
     - The port reset bench finds its gate and flops in the respin's spare
       record and writes only 0x0003, so as planned it would not watch the
       new gate's enable or the cut flop at all.
     - medium
     - The bench reads both spare records, applies its faults to the new
       gate's enable and the cut flop's clock, sweeps writes to 0x0004 with
       random bits 31:1, reads both registers back, and fails on a pulse at
       the cut flop in a ``STATION_ENABLE`` write or at a station flop in a
       ``SEED_CUT`` write. A netlist whose cut gate opens on the port's
       request register must fail it.
     - ``make check-seed-cut-reset``, and ``make stepping3-checks-bad``
       (the cut gate opened on the port's request register)
   * - W11
     - The stage starts from the respin's database and records only its own
       spares, so proof names built from its record would name the cut flop
       alone. The four station flops would then be paired by search, which
       on the respin ended undecided after 49 minutes on eight threads.
     - high
     - The names are built from both records, five lines checked by count,
       the cut flop under the name that synthesis gives ``seed_cut``. The
       respin's keys stay as they are, because the new gate's enable holds 0
       only once the request synchronizer, which has no reset, has settled
       within the three ticks of the reset. The bad input swaps the new
       read-back mux's data inputs. Crossed names were tried on the fourth
       stepping: with the names of two count flops crossed the proof still
       ended EQUIVALENT, since the prover pairs registers by behaviour where
       the names do not match, so a crossed name cannot pass a wrong layout
       and is no bad input for it (run r24).
     - ``make stepping3-equivalence`` and ``make stepping3-equivalence-bad``
   * - W12
     - The cut flop loads at the edge that ends the start cycle, the edge at
       which the input register samples, and the lanes take the seed present
       bit one edge later, so one crossing splits as the interface states.
       The bench's model applies the station enable inside its presence
       test, which serves targets too, so a cut patched in there would drop
       station 2 targets.
     - medium
     - None in the layout, since the path from the cut flop to the lanes'
       seed valid registers is long and its hold is met with margin. The
       model applies the cut per cycle and to seeding only. A seed cut run
       writes the register at every phase of running crossings, counts the
       split crossings, and sends low-quality station 2 slot-0 segments as
       targets of station 1 seeds with the cut set.
     - the third stepping's patched bench, seed cut run
   * - W13
     - The respin's stage removes the whole wire of every net that gains or
       loses a pin and then repairs across the die. The held address,
       page-nonzero, access start, held write and write data nets that the
       new decode taps also carry the station enable's pins, so rerouting
       them moves the respin's wiring. The stage also reports the route
       violations left without failing on them.
     - medium
     - Every net that the change does not join or split is held as fixed
       wiring while the change is routed, and gets its own wire back. The
       taps skip the respin's own nets, and a tapped base net is routed anew
       whole, as a net that the change joins. The routing check allows only
       nets whose pins differ and that hold a spare, and fails on any change
       of the respin's ``eco_station``, ``eco_curvature`` and
       ``eco_momentum`` nets. The stage fails on any route violation left.
       Taps that avoid copies carrying a respin pin were not tried.
     - ``make stepping3-checks`` (49 nets differ, run r22) and
       ``make stepping3-checks-bad`` (a moved neighbour)
   * - W14
     - The seed present MUX2 takes over the one load of the seed present
       net, 36 and 61 um from the o311a_1 and o31a_1, which then drive that
       wire as well. The seed present edges are 0.32 and 0.23 ns at ss now.
     - low
     - None, since the net finder takes the net ahead of the repeaters that
       split it between the lanes, so the mux drives one nearby pin.
     - the rewired pins' slew at ss on the views of ``make stepping3``
   * - W15
     - In shift mode the opened gate passes the clock through its test
       enable, so the cut flop shifts in its chain, and the hold flop stays
       in its chain with only the next flop's scan input on its output. The
       cut moves the seed muxes' selects during shift, which reach only
       functional data inputs. In capture the cut flop loads only on a
       decoded write, as the station flops do.
     - low
     - None. The chain lengths are those of the base.
     - scan shift in ``make stepping3-checks``. Scan capture is not covered.
   * - W16
     - The read-back mux's select is unknown after reset until the first
       register access, because the held address has no reset. The read
       value net is already unknown there in the respin through the same
       address, and ``KILL_n`` is 0 from the cut's reset, so unknown quality
       bits do not reach the lanes.
     - low
     - None.
     - four-state check in ``make stepping3-checks``
   * - W17
     - Every ``SEED_CUT`` write now clocks the other spare flops of the new
       gate's region, which load their tied-low data. A later change that
       takes a flop there would be cleared by these writes, as in W1.
     - low
     - The specification names both opened gates with the register whose
       write opens each.
     - the spare check's list of opened gates in ``make stepping3-checks``
   * - W18
     - A core reset that falls while the done of a performed write is on its
       way back through the done synchronizer, which has no reset, lets
       ``reg_ack`` rise during the reset. The write was performed, the reset
       clears it, and the master, which saw the acknowledge, does not repeat
       it, so ``SEED_CUT`` ends at 0 after an acknowledged write of 1. Of 60
       cases at each of four phases, 9 were acknowledged in the reset and 6 or
       7 of them lost the write. The interface says that the acknowledge does
       not rise while the core is in reset, and the requirements that no port
       accepts a transfer while the logic behind it is in reset. The base's
       register port did this for every write before the mend.
     - high
     - The port settles after a core reset: a count holds off the take and
       the acknowledge until the core has been idle for seven cycles after
       the release (rows X1 to X17, and the specification's *Register
       port*). The mend is in the base RTL, so all three revisions carry it.
     - ``make check-core-reset-write`` on the RTL and final netlists of the
       base, the respin and the third stepping, and ``make
       check-core-reset-bad`` (``settled`` tied high fails), run r28

Release 1.3, settling after a core reset
----------------------------------------

Rows X1 to X8 are the cases found with the plan for the fourth stepping.
Rows X9 to X17 come from a reading of the plan, the patch, the layout stage
and its measurements by a reviewer who had no part in them, made after the
trial layouts, and from the benches. The fix column says what was done. The
settling is now part of the base RTL (*Dambulla-PTA specification*, section
*Register port*), and the fourth stepping's metal change is not built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A rule of "no acknowledge in reset" alone passes a fix that
       acknowledges a stale completion after a short reset and then lets the
       completion of the access performed again finish the next request,
       whose read returns old data.
     - high
     - The port takes no request until the core has been idle for seven
       cycles after the release, so no take meets a completion of an earlier
       access; the scoreboard pairs every acknowledge with one performance.
       The mend is in the base RTL, so all three revisions carry it.
     - ``make check-core-reset-write`` (next request at once) on the RTL and
       final netlists of the three revisions (run r28)
   * - X2
     - The reset's assertion reaches the port's flops with no timing relation
       to ``clk_reg``, so a measured arrival proves nothing, and the crossing
       check takes any stated reason.
     - high
     - One flop samples ``settled`` at an edge; the bench gives ``request``
       and ``reg_ack`` either value at the edge within 21.6 ns of the pin's
       fall, which covers the assertion path (19.281 ns at ss on the base).
     - ``make check-core-reset-write`` on the final netlists of the three
       revisions (run r28)
   * - X3
     - A spare flop moved onto ``clk_reg`` would change the frozen tree's
       sinks.
     - high
     - The fourth stepping's metal change is not built since the mend moved
       into the base RTL (its scripts run at commit 473739a, runs r24 to
       r26). In the base RTL the count is three ``clk_core`` flops of the
       control page, and no flop is added on ``clk_reg``.
     - sign-off's frozen check (run r24)
   * - X4
     - A tapped ``clk_core`` net gains wire and load at sinks that no
       rewired-pin check sees.
     - medium
     - The path report takes every pin of every net that a pin of the change
       joins, the existing loads included, and fails an edge over 0.5 ns at ss.
       The reset tree's root, which a branch took to 0.531 ns, drives a strong
       inverter beside it. The fourth stepping's metal change is not built
       since the mend moved into the base RTL (its scripts run at commit
       473739a, runs r24 to r26).
     - ``make check-stepping4-paths`` (run r24)
   * - X5
     - A peak taken from the largest process undercounts a sign-off run that
       runs its checks side by side.
     - medium
     - ``scripts/run_schedule.py`` sums the resident memory of each job's
       process tree every second. A run's tree peaked at 21.6 GB with 9.9 GB
       in its largest process.
     - the scheduler's table of sign-off runs alone (run r24) and of ``make signoff`` over four revisions, two runs side by side at most, tree peak 23.4 GB (run r27)
   * - X6
     - After a 2 ns reset a stale completion acknowledges a table read with
       the zero that the core's read data register loaded during the reset.
     - high
     - No access starts in reset, so the register is not loaded, and no
       acknowledge comes before the core settles. The mend is in the base
       RTL, so all three revisions carry it.
     - ``make check-core-reset-write`` (table reads of known rows, 2 ns
       resets) on the three revisions (run r28)
   * - X7
     - A spare gate held open runs a whole spare leaf every cycle, about
       0.27 mW against 0.14 mW of margin to the clock power goal.
     - medium
     - The gate's enable is ``!settled``, which is high only from a core reset
       until the core settles. That leaf would take 0.283 mW at tt if it ran
       every cycle. The fourth stepping's metal change is not built since the
       mend moved into the base RTL (its scripts run at commit 473739a, runs
       r24 to r26).
     - ``make stepping4-plan``; sign-off's clock power, 6.37 mW (run r24)
   * - X8
     - A spare flop moved onto ``clk_reg`` would stay in a ``clk_core`` scan
       chain with no lockup latch, and hold between the clocks is not timed
       in shift.
     - medium
     - No flop moves. The count flops shift in their chains through their
       gate's test enable. The fourth stepping's metal change is not built
       since the mend moved into the base RTL (its scripts run at commit
       473739a, runs r24 to r26).
     - scan shift in ``make stepping4-checks`` (run r24)
   * - X9
     - After an acknowledge at the edge where the reset meets the port and a
       reset of 2 ns, the core was released before its request synchronizer
       saw the request low, and performed the acknowledged
       ``STATION_ENABLE`` write again after the reset.
     - high
     - The request synchronizer's input is ``request & reset_n``, so it is
       low while the core is in reset. The mend is in the base RTL, so all
       three revisions carry it.
     - ``make check-core-reset-write`` (found there in run r24), which
       passes on the three revisions (run r28)
   * - X10
     - A pin pulse so short that the first ``clk_core`` edge after the
       synchronizer's clear ends comes before the synchronized reset reaches
       the request synchronizer's input gate could still let the first stage
       sample a finished request once.
     - medium
     - None. The window needs a pulse of a few ns that lands within a few ns
       of that edge. The interface gives no minimum reset width.
     - Not covered on any revision: the netlist bench runs with one time
       unit a cell, and no timing report bounds it. Listed as open.
   * - X11
     - A completion that arrives before the core has settled clears the
       request without an acknowledge and loads ``reg_rdata``, which the
       interface had kept until the next acknowledge.
     - medium
     - The interface now says that ``reg_rdata`` may change between a core
       reset and the acknowledge of the access held over it. Gating its load
       too would have let 32 more flops sample ``settled``.
     - the bench run ``core_settle`` of the respin and the third stepping,
       and ``make check-core-reset-write`` on the three revisions, count it
       (run r28)
   * - X12
     - The prover releases the reset synchronizer and the access state at
       the same edge, so a start gated by the reset in the state's next-state
       logic differs from the RTL there, which the silicon's reset tree does
       not.
     - medium
     - The RTL's state machine leaves IDLE on the gated start. This is now
       the base RTL, so every revision's netlist has it from synthesis.
     - ``make respin-equivalence`` and ``make stepping3-equivalence`` (run
       r28); ``make stepping4-equivalence`` (run r24)
   * - X13
     - The layout stage's antenna check reports 18 nets whose pins left their
       guides, as the held nets are not rerouted, so it does not see their
       wires.
     - medium
     - None in the stage. Sign-off's antenna check reads the whole layout.
       The fourth stepping's metal change is not built since the mend moved
       into the base RTL (its scripts run at commit 473739a, runs r24 to
       r26).
     - sign-off's antenna check (run r24)
   * - X14
     - Worst setup at ss in the flow's report fell from 0.083 ns to 0.071 ns,
       on a fit path that the change does not touch, likely by coupling to
       the idle term's 1.4 mm wire.
     - low
     - None; the margin stayed positive. The fourth stepping's metal change is
       not built since the mend moved into the base RTL (its scripts run at
       commit 473739a, runs r24 to r26).
     - sign-off's slack, +0.161 ns (run r24)
   * - X15
     - A reset that clears the request while the core is still in HOLD or
       ACCESS of the access performed again lets the next take reload the
       held registers while the core reads them. It is safe only because the
       master holds its inputs until ``reg_ack``, which the interface asks.
     - low
     - The access state returns to IDLE at the first edge at which the core
       sees the request low, by ``t0`` + 37.5 ns, before the first take
       after the reset (row Z1). The mend is in the base RTL, so all three
       revisions carry it. The crossing reason for the held registers still
       names the hold.
     - ``make check-abandon-reset`` on the RTL and final netlists of the
       three revisions (run r28)
   * - X16
     - The mutant that holds ``start`` at 0 in the count's idle term
       survives: before settling an access starts only at the first edges
       after a release, and the done state clears the count within four
       cycles, so no port shows it.
     - low
     - None. It is listed as a survivor with that reason.
     - sign-off's mutants (run r24), and on the base of run r28, where it
       survives again
   * - X17
     - The count's spare gate clocks 19 other spare flops during each reset
       and for seven cycles after it, so a later change cannot keep state in
       them across a reset.
     - low
     - The fourth stepping's metal change is not built since the mend moved
       into the base RTL (its scripts run at commit 473739a, runs r24 to
       r26). The settle count is not a spare change, so no spare gate is
       opened for it.
     - Not a test. In the three revisions the settle count is a synthesized
       register on the core clock tree and opens no spare gate (run r28).

Access registers at a core reset
--------------------------------

Rows Y1 to Y9 come from the case that found the fault, a reading of every
register without reset against the core reset, the fourth stepping's layout
trials and proofs of the mend, and its mutants. The mend is now part of the
base RTL (*Dambulla-PTA specification*, section *Register port*).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - A core reset whose assertion meets the edge that ends the issue cycle
       of a T12 write to row 6, after an acknowledged write to row 5, lets
       ``table_access``, ``table_select_n[0]``, ``table_write_n`` and
       ``table_row[1]`` load the new access while ``table_row[0]`` keeps the
       old row, so T12 writes row 7. ``weight_write[p]`` with a split
       ``weight_number`` overwrites another weight the same way.
     - high
     - The row, data, number and pattern load at the access start, so at the
       issue edge only the controls can split. The mend is in the base RTL,
       so all three revisions carry it.
     - ``make check-table-reset`` on the RTL and final netlists of the base,
       the respin and the third stepping, and ``make check-table-reset-bad``
       (the base RTL with the row registers loading at the issue alone
       fails), run r28
   * - Y2
     - A mend that loads the row and data on ``start | issue`` keeps their
       values at the issue edge but lets their mux selects move there. The
       muxes are AO22 gates whose select and its complement come through
       different branches of the tree, so with both data inputs at 1 the
       output can fall for the skew between them and a flop can capture
       that pulse.
     - medium
     - The registers load on ``start`` alone, which the gated start holds low
       while the reset lands in HOLD, as long as the synchronized reset
       reaches the start gate before the cleared access state does. The
       mend is in the base RTL, so all three revisions carry it.
     - ``make check-reset-paths`` on the final layouts of the three
       revisions: the reset reaches the start gate 3.624 to 3.631 ns at ss
       and 1.174 to 1.176 ns at ff before the cleared access state does, and
       ``make check-reset-paths-bad`` fails with the gate's pins swapped
       (run r28). A pulse is not shown by any bench, since the benches run
       without delays.
   * - Y3
     - The decode of ``weight_write[7]`` took two nets of the issue tree
       behind the pins that move to the start, so with the start there it
       would never write pattern 7.
     - high
     - The decode takes a copy of ``held_address[5]`` and the existing decode
       of ``!held_address[4] & held_address[5]``, found by truth table.
       The fourth stepping's metal change is not built since the mend moved
       into the base RTL (its scripts run at commit 473739a, runs r24 to
       r26).
     - ``make stepping4-equivalence`` and the weight writes of ``make
       check-table-reset``, run r25
   * - Y4
     - Synthesis decoded the issue a second time into the mux of
       ``table_row[6]``, from the access state and the busy terms, so moving
       the issue tree alone left that register loading 0 at the start. The
       first proof of the layout ended NOT-EQUIVALENT at T12's address
       bit 6.
     - high
     - The finder looks for such decodes in every register's cone and gives
       their inputs over the issue's support copies of the start or its
       complement that keep the gate's function. The fourth stepping's metal
       change is not built since the mend moved into the base RTL (its scripts
       run at commit 473739a, runs r24 to r26).
     - ``make stepping4-equivalence``, run r25
   * - Y5
     - ``read_data`` loads on ``start``, in ACCESS and in READ, and can load
       apart at the edge where the reset lands. The counters' gate enables
       load ``reset_n & activity`` and can load apart too.
     - low
     - None. In all three revisions the access held over the reset is
       performed again and reloads ``read_data`` before its completion can
       be acknowledged. The counters are held in reset until the release,
       and the enables load 0 at every edge of the reset.
     - ``make check-core-reset-write`` (reads of rows with known values) on
       the three revisions, run r28
   * - Y6
     - A spare inverter for ``!held_address[4]`` found no place: the nearest
       free one, in a group wired by an earlier change, had no pin access
       under the held wiring, a size-1 inverter 160 um from the gate gave a
       0.60 ns edge, and a strong one 240 um away put 0.59 ns on the
       register's copy that fed it.
     - low
     - No inverter is needed (row Y3). The start copy's inverter is chosen by
       distance and by the number of other nets that cross it on met1.
       The fourth stepping's metal change is not built since the mend moved
       into the base RTL (its scripts run at commit 473739a, runs r24 to
       r26).
     - ECO stage and paths check, run r25
   * - Y7
     - The mutant that inverts the start in the registers' load condition
       survives: loading in every cycle but the start edge gives the same
       values, because the held registers do not change between the take
       and the completion, and its select does not move at the issue edge
       either.
     - low
     - None. It is listed as a survivor with that reason.
     - sign-off's mutants (run r25), and on the base of run r28, where it
       survives again
   * - Y8
     - With the registers loaded at the start, a register reset while the
       core waits in HOLD, followed by a different access, would write the
       old row and data into the new access's table, where loading at the
       issue wrote the new access.
     - medium
     - The access state returns to IDLE when the request falls, so the held
       access is dropped and the next access loads its own row and data at
       its start (row Z1).
     - ``make check-abandon-reset`` on the three revisions (run r28)
   * - Y9
     - The request synchronizer's first stage samples ``request & reset_n``
       and can take either value at the edge where the reset lands.
     - low
     - None beyond row X10: the count blocks any acknowledge until the core
       has settled.
     - ``make check-core-reset-write`` for the outcomes at ``clk_reg``, on
       the three revisions (run r28); the ``clk_core`` edge itself is not
       forced

Abandoned access after a register reset
---------------------------------------

Rows Z1 to Z6 come from the case that found the fault, the software action
that the revisions without the mend needed, and the fourth stepping's layout
trials and proofs of the mend. The mend is now part of the base RTL
(*Dambulla-PTA specification*, section *Register port*).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - With ``RUN`` just cleared and ``BUSY`` at 1, a register reset abandons
       a velocity-table write that the core holds in HOLD, and the master
       then reads T12. When ``BUSY`` falls the core performs the write and
       is in DONE for one cycle. That done reaches the port after it has
       taken the read, which is acknowledged at the third ``clk_reg`` edge
       with ``reg_rdata`` at zero. Every revision did this before the mend.
     - high
     - The access state returns to IDLE at every edge at which the
       synchronized request is low. The mend is in the base RTL, so all
       three revisions carry it.
     - ``make check-abandon-reset`` on the RTL and final netlists of the
       base, the respin and the third stepping, and ``make
       check-abandon-reset-bad`` (the base RTL with the request drop taken
       out fails), run r28
   * - Z2
     - Repeating the abandoned access before any other does not avoid Z1
       without the mend: when the held access completes before the
       repeated read reaches the core, the stale done acknowledges the
       repeat after its start has loaded zero into ``read_data``.
     - medium
     - No software action is needed, because every revision carries the
       mend of row Z1, and the interface asks for no wait after a register
       reset.
     - ``make check-abandon-reset`` on the three revisions (run r28). Before
       the mend, the bench with ``+repeat_first`` failed on the base, and a
       wait of 500 ns after the fall of ``rst_reg_n`` passed on all three
       revisions (run r26).
   * - Z3
     - A held access that is issued at the edge where the state returns to
       IDLE is performed, since its controls load at that edge, but it never
       completes.
     - low
     - None. The access was abandoned, so the interface lets the core
       perform it, and a master that repeats it writes the same data.
     - ``make check-abandon-reset`` accepts the old or the new value of an
       abandoned write and reads it back at the end, on the three revisions
       (run r28)
   * - Z4
     - A first structure with a NAND2 and an XOR2 on the hold term, in the
       spare group nearest the state gates, left six met1 shorts and spacing
       violations at their pins under the held wiring of the earlier changes.
     - low
     - Two pin moves and no spare: the enable's O21BAI and the hold term's
       NAND2 each take the request on one input, found by truth table.
       The fourth stepping's metal change is not built since the mend moved
       into the base RTL (its scripts run at commit 473739a, runs r24 to
       r26).
     - ECO stage (run r26)
   * - Z5
     - The hold term's pin move keeps its value while the request is high
       only because the enable is never 1 in DONE while the request is high.
       Another synthesis of the state logic may not allow it.
     - low
     - ``scripts/settle_nets.py`` checks both moves by truth table over the
       nets' supports and stops if either fails. The fourth stepping's metal
       change is not built since the mend moved into the base RTL (its scripts
       run at commit 473739a, runs r24 to r26).
     - ``make stepping4-equivalence`` (run r26)
   * - Z6
     - The sign-off netlist gates each state bit with an AND2 of the
       synchronized request, while the layout moves two pins, so sign-off's
       equivalence compares different structures of the same function.
     - low
     - None needed: both give ``request ? next : IDLE`` for every input.
       The fourth stepping's metal change is not built since the mend moved
       into the base RTL (its scripts run at commit 473739a, runs r24 to
       r26).
     - sign-off's ``equiv`` (run r26)

Register port mended in the base RTL
------------------------------------

Row M1 records the move of the three register-port mends from the fourth
stepping's metal change into the base RTL (*Dambulla-PTA specification*,
sections *Register port* and *RTL freeze*).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The base, the respin and the third stepping carried the faults of rows
       W18, Y1 and Z1, which only the fourth stepping mended, in metal, and
       software on the three delivered revisions needed the interface's
       actions to avoid them.
     - high
     - The three mends are in the base RTL (commit f5f0f62): the settle
       count, the row, data, number and pattern registers loaded at the
       access start, and the access state's return to IDLE while the request
       is low. The base is laid out again, the respin and the third stepping
       are made on it, and the fourth stepping is not built.
     - ``make check-core-reset-write``, ``make check-table-reset`` and
       ``make check-abandon-reset`` on the RTL and final netlists of the
       three revisions, in the check group of ``make signoff``, with their
       bad inputs ``make check-core-reset-bad``, ``make
       check-table-reset-bad`` and ``make check-abandon-reset-bad``;
       sign-off's mutants on the base, where ``compare_valid`` and the
       mutants of rows X16 and Y7 survive (run r28)
