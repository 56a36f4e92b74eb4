Dambulla-PTA interface
======================

This note gives what is seen at the ports and registers of Dambulla-PTA, fully
enough to verify the block from. The function behind them is given in
*Dambulla-PTA specification*.

Ports
-----

=============== ===== ======= ========= ==========================================
Port            Width Dir     Clock     Function
=============== ===== ======= ========= ==========================================
``clk_core``    1     in      \-        core clock, 12.475 ns
``rst_core_n``  1     in      async     core reset, active low
``clk_reg``     1     in      \-        register-port clock, 50 ns
``rst_reg_n``   1     in      async     register-port reset, active low
``st1_seg``     102   in      clk_core  station 1 bus, slots 0 to 2
``st2_seg``     102   in      clk_core  station 2 bus
``st3_seg``     102   in      clk_core  station 3 bus
``st4_seg``     102   in      clk_core  station 4 bus
``st1_valid``   1     in      clk_core  station 1 bus valid
``st2_valid``   1     in      clk_core  station 2 bus valid
``st3_valid``   1     in      clk_core  station 3 bus valid
``st4_valid``   1     in      clk_core  station 4 bus valid
``st_bx_first`` 1     in      clk_core  marks cycle A of a crossing
``cand_word``   40    out     clk_core  candidate word, zero when not valid
``cand_valid``  1     out     clk_core  candidate word valid
``reg_req``     1     in      clk_reg   access request
``reg_write``   1     in      clk_reg   1 write, 0 read
``reg_addr``    16    in      clk_reg   word address
``reg_wdata``   32    in      clk_reg   write data
``reg_rdata``   32    out     clk_reg   read data
``reg_ack``     1     out     clk_reg   access acknowledge
``scan_en``     1     in      \-        scan shift enable, clock-gate test enable
``test_mode``   1     in      \-        holds the synchronized resets inactive
``scan_in``     9     in      shift     scan chain inputs
``scan_out``    9     out     shift     scan chain outputs
=============== ===== ======= ========= ==========================================

Every input on ``clk_core`` is sampled at the rising edge, and the outputs
change right after it. Every ``reg_*`` input is sampled on the rising edge of
``clk_reg`` and ``reg_rdata`` and ``reg_ack`` are registers on ``clk_reg``.
The timing budgets are 5.0 ns of input delay on ``st*``, 6.2 ns of output
delay on ``cand_*`` and 22 ns on ``reg_*``.

In functional use ``scan_en`` and ``test_mode`` are low. ``scan_out[i]`` is
driven by the last flop of chain ``i`` and has no meaning outside shift mode.
The RTL ties it low, because the chains are stitched in layout.

Station inputs
--------------

The segment and crossing formats are given in the specification. A station
bus is sampled in every cycle. The block has no flow control: every accepted
crossing is processed, and its two candidate cycles leave 16 cycles after its
cycle A was sampled (word 1 is seen at the 16th rising edge after the edge
that sampled cycle A, word 2 at the 17th).

Register port
-------------

The port is a four-phase handshake, registered on ``clk_reg``:

1. The master drives ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``. It holds all of them until
   ``reg_ack`` is high.
2. The block loads address, data and direction into its own ``clk_reg``
   registers when it sees ``reg_req`` high while it is idle, and performs the
   access in the core domain.
3. ``reg_ack`` rises. For a read, ``reg_rdata`` holds the data from the same
   edge on, and keeps it until the next access is acknowledged, except
   across a reset (see *Resets*). For a write ``reg_rdata`` is zero.
4. The master lowers ``reg_req``. The block lowers ``reg_ack`` at the first
   ``clk_reg`` edge that sees ``reg_req`` low.
5. The master may raise ``reg_req`` again once ``reg_ack`` is low. The block
   takes the new request only when the previous one has finished in both
   domains, which can add up to three ``clk_reg`` cycles.

One access is outstanding at a time. An access that does not wait for the
pipeline is acknowledged at the fourth to sixth rising edge of ``clk_reg``
after ``reg_req`` rises. An access that waits for the pipeline to drain is
acknowledged later.

Register map
------------

Addresses are word addresses. Data is 32 bits.

=============== =================== ====== ======== ===============================================
Address         Name                Access Reset    Content
=============== =================== ====== ======== ===============================================
0x0000          ``ID``              RO     \-       0x5054_0100 plus ``LANES`` in bits 7:0
0x0001          ``CONTROL``         RW     0        bit 0 ``RUN``, other bits read 0
0x0002          ``STATUS``          RO     0        bit 0 ``RUN`` (the value of ``CONTROL.RUN``), bit 1 ``BUSY`` (an accepted crossing is in the pipeline)
0x0003          ``STATION_ENABLE``  RO     0        reserved for the respin, reads 0 in the base (see *Respin*)
0x0004          ``SEED_CUT``        RO     0        reserved for the third stepping, reads 0 in the base and the respin (see *Third stepping*)
0x0010          ``CROSSINGS``       RO     0        accepted crossings
0x0011          ``SEEDS``           RO     0        seeds that entered a lane
0x0012          ``TRACKS``          RO     0        seeds that linked
0x0013          ``CANDIDATES``      RO     0        candidate words sent
0x0014          ``OUT_OF_RANGE``    RO     0        candidate words sent with the out-of-range flag
0x0100-0x019F   ``WEIGHT``          RW     kept     0x0100 + 16 x pattern index + weight number (0 to 11)
0x1000-0x11FF   ``T12``             RW     kept     window table T12, row = address - 0x1000
0x1200-0x13FF   ``T13``             RW     kept     window table T13
0x1400-0x15FF   ``T14``             RW     kept     window table T14
0x1600-0x17FF   ``T23``             RW     kept     window table T23
0x1800-0x19FF   ``T24``             RW     kept     window table T24
0x2000-0x23FF   ``MOMENTUM``        RW     kept     momentum table, bits 7:0, row = address - 0x2000
0x2400-0x27FF   ``VELOCITY``        RW     kept     velocity table, bits 7:0, row = address - 0x2400
=============== =================== ====== ======== ===============================================

- A weight is written from bits 11:0 and read back sign-extended to 32 bits.
  Weight numbers 12 to 15 of each pattern are unmapped.
- A code table entry is written from bits 7:0 and read back with bits 31:8
  zero.
- Every other address is unmapped: a write is ignored and a read returns 0.
  Writes to read-only registers are ignored. Every access is acknowledged.
- Weights and tables are not initialised and are kept through both resets.

After the respin, ``STATION_ENABLE`` is read-write (see *Respin*), and in the
third stepping ``SEED_CUT`` is read-write too (see *Third stepping*).

Accesses and the trigger
------------------------

Control, status, ID, counter and station-enable accesses are performed at
once, whether the trigger runs or not.

Weight and table accesses share the pipeline's table ports and weight file,
so their outcome depends on the run bit:

================================== ============================================
State when the access reaches       Outcome
the core
================================== ============================================
``RUN`` = 1                         acknowledged and not performed: a write is
                                    discarded, a read returns 0
``RUN`` = 0 and ``BUSY`` = 1        held until ``BUSY`` is 0, then performed
``RUN`` = 0 and ``BUSY`` = 0        performed
================================== ============================================

``BUSY`` rises at E0 of an accepted crossing and falls at E16 of the last
one, 17 cycles after its cycle A, when its word 2 has left (edges as in
*Pipeline and latency* in the specification).

A write of ``RUN`` acts at the next cycle A (see *Crossings and run* in the
specification), so a crossing is accepted whole or not at all. A crossing
whose cycle A comes before the write of 0 completes and sends its candidates.

A counter read returns the count as it stands in the core cycle in which the
read is performed. An event in that same cycle may or may not be included.

Resets
------

``rst_core_n`` and ``rst_reg_n`` each act alone. Each asserts at once and
releases two edges of its own clock after the pin rises. While ``test_mode``
is high both are held inactive.

Core reset (``rst_core_n`` low):

- The pipeline, the counters and ``RUN`` are cleared. ``cand_valid`` and
  ``cand_word`` go low at once and crossings in flight are lost.
- Weights and tables keep their contents. A table or weight write that the
  reset meets either completes or does not happen, and no other row or
  weight changes.
- No register access is performed and ``reg_ack`` does not rise while the
  core is in reset.
- An access that was requested and not yet acknowledged is performed after the
  release and then acknowledged. A write that the core had already performed
  is then performed a second time with the same data.
- An access that was already acknowledged is not repeated, however long the
  master holds ``reg_req`` after ``reg_ack`` rose.
- The first cycle A after the release is taken only if ``RUN`` has been set
  again, so the trigger stays halted after a core reset.

The reset counts at the port from the first ``clk_reg`` edge that follows the
fall of ``rst_core_n`` by at least 21.6 ns. The assertion path, from the pin
to the point where the port can no longer raise ``reg_ack``, lies within that
bound (19.3 ns at ss in all three revisions, run r28). An access acknowledged at an
earlier edge completed before the reset, and a write then takes the reset's
value. After the release the port takes no request and raises no
acknowledge until the core has been idle for seven ``clk_core`` cycles. An
access held over the reset is then performed and acknowledged once, with the
data of that performance. Until that acknowledge ``reg_rdata`` may change.

Register reset (``rst_reg_n`` low):

- ``reg_ack`` and ``reg_rdata`` go low at once and the port's request
  register is cleared. No request is taken while the reset is low.
- Address, data and direction registers are not reset, so the core never sees
  them change while it performs an access.
- An access in flight is abandoned. The core may still perform it, if it had
  already seen the request, but it is not acknowledged. The master must
  repeat it after the release, and may make other accesses before it.
- The core returns to idle at the first ``clk_core`` edge at which its
  synchronized request is low. An abandoned table or weight access that is
  still waiting for the pipeline to drain is then not performed, unless it
  is issued at that same edge, and no abandoned access completes after it.
- After the release the port takes a request that is held high once the core
  has finished any access it was performing, within five ``clk_reg`` cycles
  of the release, or of the end of that access if it ends later.
- The core, its pipeline and its counters are not affected.

Respin
------

The metal-only respin changes the momentum code of an out-of-range candidate
and makes ``STATION_ENABLE`` read-write. All else in this note holds for both
revisions.

Momentum code
~~~~~~~~~~~~~

A candidate with the out-of-range flag set carries row 511 of the momentum
table when its curvature sign is 0 and row 512 when it is 1, instead of the
row that the wrapped code gives. The flag, the sign and the ``OUT_OF_RANGE``
count are as in the base.

Station enable
~~~~~~~~~~~~~~

===== ==========================================================
Bits  Content
===== ==========================================================
3:0   bit ``n - 1`` enables station ``n`` (1 enabled, 0 disabled)
31:4  ignored on write, read as 0
===== ==========================================================

A disabled station has no present segment. Its segments neither seed nor
match, whatever its bus and valid bit carry, and its seeds are not counted in
``SEEDS``.

- A write is performed at once, whether the trigger runs or not, in one core
  cycle between the request and the acknowledge. The new value applies to the
  station cycles that the input register samples at the ``clk_core`` edge that
  ends that core cycle and at every later edge. Station cycles sampled earlier
  keep the old value through the rest of the pipeline.
- The write does not wait for a cycle A, as ``RUN`` does. A crossing whose
  cycle A was sampled one edge before the write's edge is judged with the old
  value in cycle A and the new value in cycle B, so one write splits at most
  one crossing. A master that needs every crossing judged whole writes the
  register while ``RUN`` is 0.
- A read returns the value in force in the core cycle in which it is
  performed.
- A core reset sets the register to 0xF. A write that is outstanding over a
  core reset is performed after the release, as any access is, and its value
  then holds.
- A register reset itself leaves the register unchanged. A write that it
  abandons takes effect whole, if the core had already seen the request, or
  not at all.

Third stepping
--------------

The third stepping is a metal-only change on the respin that adds the seed
quality cut. All of *Respin* holds for it.

Seed cut
~~~~~~~~

===== ==========================================================
Bits  Content
===== ==========================================================
0     ``CUT``: 1 keeps slot-0 segments of stations 1 and 2 with
      quality 1, 2 or 3 from seeding
31:1  ignored on write, read as 0
===== ==========================================================

While ``CUT`` is 1, a slot-0 segment of station 1 or 2 with quality 1, 2 or
3 does not seed: no lane takes it and it is not counted in ``SEEDS``. It is
still a present segment in every other respect, so a station 2 slot-0
segment of low quality still matches a station 1 seed. Quality 4 to 7 seeds
as before, quality 0 never seeds, and slots 1 and 2 are not affected. While
``CUT`` is 0 the block behaves exactly as the respin.

- A write is performed at once, whether the trigger runs or not, and acts
  as a write to ``STATION_ENABLE`` does: from the station cycles that the
  input register samples at the ``clk_core`` edge that ends the core cycle
  of the write. One write splits at most one crossing, whose cycle A is
  judged with the old value and cycle B with the new. A master that needs
  every crossing judged whole writes the register while ``RUN`` is 0.
- A read returns the value in force in the core cycle in which it is
  performed.
- A core reset sets ``CUT`` to 0. A write that is outstanding over a core
  reset is performed after the release, and its value then holds.
- A register reset leaves ``CUT`` unchanged. A write that it abandons takes
  effect whole, if the core had already seen the request, or not at all.
- ``STATION_ENABLE`` writes leave ``CUT`` unchanged, and ``SEED_CUT`` writes
  leave ``STATION_ENABLE`` unchanged.

Telling the steppings apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` is the same in all three revisions. With ``RUN`` at 0, software
writes 0xF to ``STATION_ENABLE`` and 1 to ``SEED_CUT`` and reads both back:

=============== =================== =============
Stepping        ``STATION_ENABLE``  ``SEED_CUT``
=============== =================== =============
Base            0                   0
Respin          0xF                 0
Third stepping  0xF                 1
=============== =================== =============

It then writes ``SEED_CUT`` back to 0, or to the value it wants.
