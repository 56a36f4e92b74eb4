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
       asynchronous reset that change only at a clock edge.
     - bench run ``reset_core`` (core reset at twelve offsets in a table
       load, then every loaded row read back)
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
       address bit comes from the group beside its gate.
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
