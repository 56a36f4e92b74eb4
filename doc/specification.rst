Dambulla-PTA specification
==========================

Dambulla-PTA is the segment linker and the momentum and velocity fit of the
barrel muon track-finder ASIC. One ASIC serves one of the barrel's 60
wheel-sectors. Each bunch crossing, four station inputs bring up to six
segments each, seed lanes link the segments of the inner stations to those of
the outer ones, a fit gives curvature and inverse velocity, and ghost
cancellation sends the best two candidates of the crossing to the muon sorter.

The block is flat, in sky130hd, with seven SRAM macros. It runs on
``clk_core`` at 80.16 MHz (12.475 ns), twice the bunch clock, so a crossing
takes two core cycles, A and B. A register port on the asynchronous
``clk_reg`` (20 MHz) loads weights and tables while the trigger is halted.
The ports, the register map and the behaviour seen at them are given in
*Dambulla-PTA interface*. Where the block's plan and this document differ,
this document holds.

Two seed lanes are built (``LANES`` = 2). The RTL checks the parameter at
elaboration and accepts no other value, because the one-lane seed selection
of the plan was not built (see *Size*).

Data formats
------------

Segment
~~~~~~~

A segment is 34 bits.

=============== ====== ================================================
Field           Bits   Format
=============== ====== ================================================
position        33:21  13-bit two's complement, sector-local
bending angle   20:11  10-bit two's complement
quality         10:8   0 is an empty slot, 1 to 7
time            7:0    8-bit unsigned
=============== ====== ================================================

Station bus
~~~~~~~~~~~

Each station ``n`` (1 to 4) has a 102-bit bus ``stn_seg`` and one valid bit
``stn_valid`` for the whole word. Slot 0 (bits 33:0) carries an own-sector
segment, slot 1 (bits 67:34) one from the west neighbour and slot 2
(bits 101:68) one from the east neighbour, already in own-sector coordinates.

A segment is named by station, cycle and slot. Within its station it has the
index ``3 x cycle + slot`` (cycle A is 0, cycle B is 1), so indices 0 to 2
are cycle A and 3 to 5 cycle B. The same name is used from the input register
to ghost cancellation.

A segment is *present* when its crossing is accepted, its station's valid bit
was high in its cycle and its quality is not 0. A segment that is not present
never seeds, never matches and never reaches the fit, whatever the bus held.
The valid bits are kept per station and cycle beside the segment plane and
are loaded for every accepted crossing, also when they are low.

Candidate word
~~~~~~~~~~~~~~

======== ====== ==================================================
Bits     Width  Field
======== ====== ==================================================
39:32    8      momentum code (momentum table output)
31:24    8      velocity code (velocity table output)
23:11    13     seed position
10:7     4      station pattern (bit 0 station 1 to bit 3 station 4)
6:4      3      seed quality
3        1      seed station (0 station 1, 1 station 2)
2        1      seed cycle (0 A, 1 B)
1        1      curvature sign (1 negative)
0        1      curvature out of range
======== ====== ==================================================

``cand_word`` is all zeros in every cycle in which ``cand_valid`` is low.

Crossings and run
-----------------

``st_bx_first`` marks cycle A. A cycle is a cycle A when ``st_bx_first`` is
high in it and the cycle before was not a cycle A. After a core reset the
first cycle sampled after the release follows a cycle that was not a cycle
A. The cycle after a cycle A is its cycle B, whatever ``st_bx_first`` is
then. Any other cycle is idle and its bus contents are ignored. In normal
operation ``st_bx_first`` is high in every second cycle.

The run bit (``CONTROL.RUN``) is sampled in cycle A only. A crossing is
accepted when the run bit is set in its cycle A, and then both of its cycles
are accepted. Writing the run bit therefore never splits a crossing: a change
acts from the next cycle A on. A crossing that is not accepted produces no
seed, no count and no candidate.

Seeds and lanes
---------------

Seeds are the present slot-0 segments of stations 1 and 2, so a crossing has
up to four. Station 1 is never a target station, so its neighbour slots 1 and
2 (bits 101:34 of ``st1_seg``) are not used. The phase of a seed is the cycle it arrived in. Lane 0 takes the
station 1 seed in phase A and the station 2 seed in phase B. Lane 1 takes the
station 2 seed in phase A and the station 1 seed in phase B. Every seed is
processed, and an empty seed leaves its lane idle for that cycle. Throughput
is therefore two seeds per crossing per lane.

A station 1 seed is tested against stations 2, 3 and 4, through window tables
T12, T13 and T14. A station 2 seed is tested against stations 3 and 4, through
T23 and T24, and its lane's station 2 compare group is idle.

Window test
-----------

A window table entry is 32 bits.

======== ====== ==========================================
Bits     Width  Field
======== ====== ==========================================
31:19    13     centre offset, two's complement
18:8     11     half-width, unsigned
7:0      8      time tolerance, unsigned
======== ====== ==========================================

The row is the seed's bending angle bits 9:1, read as an unsigned number from
0 to 511 (a bending angle of -1 reads row 511).

A present segment ``g`` of the target station matches the seed ``s`` when both
of these hold, computed exactly without wrap-around:

- ``|g.position - (s.position + centre)| <= half-width``
- ``|g.time - s.time| <= tolerance``

The distance of a match is ``|g.position - (s.position + centre)|``. The best
match of a station is the match with the smallest distance, and on equal
distances the one with the lower segment index. A station without a match
contributes nothing.

A seed links when it has at least one match. A seed with no match gives no
track.

Link crossbar and fit
---------------------

The station pattern is the 4-bit mask of the seed station and the matched
stations. There are ten valid patterns. Each has an index, which selects its
weights:

======= ====== ======= ====== ======= ======
Pattern Index  Pattern Index  Pattern Index
======= ====== ======= ====== ======= ======
0011    0      0111    3      1011    6
0101    1      1001    4      1101    7
0110    2      1010    5      1110    8
\                             1111    9
======= ====== ======= ====== ======= ======

Every pattern has twelve 12-bit two's-complement weights. Weight ``w`` of a
pattern (0 to 11) belongs to station ``k = w / 3 + 1`` and is a position
weight when ``w mod 3`` is 0, a bending weight when it is 1 and a time weight
when it is 2.

For a track with pattern ``p``, with position ``x_k``, bending angle ``b_k``
and time ``t_k`` of the segment on station ``k`` (the seed on its own
station), the fit forms two exact sums over the stations ``k`` in ``p``:

- curvature ``C = sum(wx_k x x_k + wb_k x b_k)``, held in 28 bits
- inverse velocity ``V = sum(wt_k x t_k)``, with ``t_k`` unsigned, held in
  24 bits

=========================== ================================================
Result                      Rule
=========================== ================================================
curvature code (10 bits)    ``C[19:10]``, the momentum table row
curvature sign              ``C[27]``
curvature out of range      set when any of ``C[27:20]`` differs from ``C[19]``
velocity code (10 bits)     ``V[17:8]``, the velocity table row
=========================== ================================================

The out-of-range test covers every bit above the code's sign bit, so it is
set exactly when ``C`` lies outside -2^19 to 2^19 - 1. The base design looks
up the momentum table with the code as it is, so an out-of-range curvature
wraps, as the validated emulator does. The flag travels with the candidate
to the winner register and the output word, and each sent candidate with the
flag set is counted (``OUT_OF_RANGE``). The velocity code wraps and has no
flag.

Ghost cancellation
------------------

The candidates of a crossing (up to four tracks) are ranked by, in order:

1. number of stations in the pattern, more first
2. sum of the qualities of the seed and its matched segments, higher first
3. seed station 1 before seed station 2
4. seed cycle A before seed cycle B

Rules 3 and 4 separate every pair of seeds, so the order is total.
Cancellation runs in rank order over survivors only: a candidate is dropped
when it shares a segment (same station, cycle and slot) with a higher-ranked
candidate that survived. A candidate that shares a segment only with a
dropped candidate survives. The first survivor in rank order is sent as word
1 and the second as word 2.

Code lookup and output
----------------------

Only the two winners are looked up. The momentum table (1024 x 8) is read at
the curvature code and the velocity table (1024 x 8) at the velocity code.
Each crossing gives two output cycles: word 1 and then word 2. A missing
winner gives a cycle with ``cand_valid`` low and ``cand_word`` zero.

Pipeline and latency
--------------------

Edge E0 captures cycle A of a crossing in the input register. Phase B runs one
edge behind phase A. Every stage is a register on ``clk_core``.

============================================== =========== ===========
Stage                                          Phase A     Phase B
============================================== =========== ===========
segment input register                         E0          E1
window address into the SRAM input latches     E1          E2
window data register                           E2          E3
window bounds                                  E3          E4
in-window flags and distances                  E4          E5
best match per station                         E5          E6
link crossbar and weight fetch                 E6          E7
fit products                                   E7, E8      E8, E9
fit sums, codes and out-of-range flag          E9, E10     E10, E11
ghost cancellation                             E12, E13
code table address, words 1 and 2              E14, E15
output register, words 1 and 2                 E15, E16
============================================== =========== ===========

The latency is 16 cycles for every crossing: word 1 is loaded into the output
register at E15 and word 2 at E16, and a receiver samples them at E16 and
E17. The requirements allow 18 cycles from the segment input register to the
candidate output register. The two spare cycles are kept as the reserve for
the window read and compare, and the crossbar and fit have none.

The segment plane of stations 2 to 4 (three stations, six segments of 34
bits, 612 bits) is held three times, because a new crossing arrives every two
cycles while the cycle-A segments are still needed at E7:

- the staging copy takes the cycle-A half at E1 and the cycle-B half at E2
- the compare copy, with the six valid bits of the three stations, is loaded
  at E3 and serves the in-window stage of both phases (E4 and E5)
- the crossbar copy is loaded at E5 and serves the crossbar of both phases
  (E6 and E7)

Event counters
--------------

Five 32-bit counters count on ``clk_core``. They wrap, are read-only and are
cleared by a core reset.

================= ========================================================== ==========================
Counter           Counts                                                     Counted at
================= ========================================================== ==========================
``CROSSINGS``     accepted crossings, once each                              E1
``SEEDS``         present seeds that entered a lane                          E3 (phase A), E4 (phase B)
``TRACKS``        seeds that linked (at least one match), one per fit result E12 (phase A), E13 (phase B)
``CANDIDATES``    output cycles with ``cand_valid`` high                     E17 (word 1), E18 (word 2)
``OUT_OF_RANGE``  output cycles with ``cand_valid`` high and the flag set    E17 (word 1), E18 (word 2)
================= ========================================================== ==========================

The throughput is ``SEEDS / CROSSINGS / LANES``. With every own-sector slot
of stations 1 and 2 filled it is 2.0.

Clocks, resets and modes
------------------------

========== =============================== ==================================
Clock      Period                          Source
========== =============================== ==================================
clk_core   12.475 ns (func), 50 ns (shift) chip PLL, south edge beside the
                                           keep-out
clk_reg    50 ns, asynchronous             register-port master, south edge
========== =============================== ==================================

``rst_core_n`` and ``rst_reg_n`` assert asynchronously and release through a
two-stage synchronizer in their own domain. What each reset does alone is
given in *Dambulla-PTA interface*. A core reset clears the pipeline, the
counters and the run bit, and keeps weights and tables.

Every macro input and every clock-gate enable comes from a register without
asynchronous reset, through a mux whose select is also such a register, so it
changes only at a ``clk_core`` edge and takes its idle value from the second
edge after the reset asserts. The chip selects, write enables and weight
write enables load the issue, which is decoded from the access state, so at
the edge where the reset's assertion lands each of them can load its old or
its new value on its own. The row, data, weight number and pattern load
when the access starts and keep their value at the issue, so any such split
performs the addressed access or none (see *Register port*).

There are three modes:

- ``func``: ``scan_en`` = 0 and ``test_mode`` = 0.
- ``shift``: ``scan_en`` = 1 and ``test_mode`` = 1, both clocks at 50 ns.
- ``capture``: ``scan_en`` = 0 and ``test_mode`` = 1. The flops load their
  functional inputs as in ``func`` and both resets are held inactive.

``test_mode`` holds both synchronized resets inactive.

Core clock tree
~~~~~~~~~~~~~~~

``clk_core`` enters on the south edge in the 60 um channel between the
keep-out and T23. The centre of the register mass, counting every register
behind a clock gate, lies at about (1,562, 1,450) um, 1,590 um from the pin
in a straight line and 2,110 um along the channel and the rows. Of the 8,443
registers on ``clk_core``, 7,136 sit behind the 37 clock gates, which are
placed within 450 um of that centre, and the 338 spare flops, which are
spread over all free core, behind the 11 spare gates. The 969 others are the
input registers, the output register, the control page, the synchronizers
and the spare gates' hold flops. The 14 SRAM clock pins lie on the macro
edges, 550 to 1,100 um from the centre. These counts come from the layouts
built before the register port's mend (see *RTL freeze*), which adds three
control-page flops.

The tree is the builder's own, grown from the pin with ``-max_skew 0.2``.
Its first three buffers form a trunk of ``buf_16`` cells from the pin up the
channel to the centre. Below that it balances the gated branches against
the ungated registers and the SRAM pins, which gives 12 to 16 levels and
1,405 buffers. Every gated branch stays under its own gate, since the
builder does not copy clock gates.

We also built the structure that the floorplan suggests: a placed trunk of
``clkbuf_16`` cells at 700 um steps from the pin to the centre, on met3 and
met4 with double width and spacing, and a tap at the centre of each region
(input band, lanes, fit, output and control) from which the builder grows the
leaves and the trees behind the gates. The builder then balances each tap
and each gate on its own and not against each other, so the registers
spread over 5.4 ns at ss. The trunk was kept in the clock tree script
behind a flow variable until release 1.1. Run r05 in *Runs* has the
figures.

Release 1.1 is to cut the tree to at most 700 buffers and nine levels with a
mean insertion of at most 2.5 ns at ss, and the clock network to 6.5 mW on
the workload (run r12 in *Runs*). The released tree spends levels 4 to 9 on
splits in twos and threes at about 0.2 ns each, reaches the gates at 2.0 to
3.0 ns, and leaves 412 of its 912 leaves with eight registers or fewer. Its
gates stand up to 966 um from the centre of their registers.

We also built a designed structure (``CLOCK_TREE = designed`` up to commit
2d503dc, which holds it and the two structures below; none of the three was
run on the base with spare gates):

- Each gate is moved to the centre of its registers and sized to
  ``sdlclkp_4``.
- Leaves of ``clkbuf_16`` are cut from each gate's registers, from each
  unit's ungated registers and from the spare flops, by an estimated load of
  180 fF (120 fF for the spare flops), which keeps a leaf near 90 fF once
  placed and about 15 registers.
- Drivers of ``clkbuf_16`` stand beside each gate, each feeding the leaves of
  one part of its area. Ungated areas get a ``clkbuf_4`` stand-in in the
  gate's place with drivers beside it. Each SRAM clock pin has a leaf beside
  it, and a driver and stand-in serve both pins.
- Three loads a buffer above the gates and stand-ins, and a trunk of two
  ``clkbuf_16`` from the pin, with double width and spacing on the nets above
  the gates.
- A balancing pass hangs each gate or stand-in that is a quarter of a
  nanosecond early one buffer deeper, moves each as late one level up, and
  resizes stand-ins and SRAM leaves toward the median register.

Routed, it has 807 buffers and 9 to 11 levels, a mean insertion of 4.55 ns at
ss with the registers spread from 3.98 to 4.91 ns, and 1,605 hold buffers
with the chains ordered by leaf (run r13 in *Runs*). At ss a ``clkbuf_16``
takes 0.3 to 0.7 ns with the nets of this floorplan and a gate 0.45 to 0.6
ns, so a gated register needs about 3.2 ns even with one driver level, and
the 2.5 ns target is out of reach of this placement. Leaves that keep the
register edges under 150 ps at tt bring the clock power back to release
1.0's. The released tree stays the default.

The builder itself does better once its leaves may carry the edge that
sign-off allows. Aimed at 220 ps at ss, which gave 137 ps at tt, it drives
12.2 registers a leaf with 973 buffers and 3.29 ns of mean insertion, and the
clock network takes 7.30 mW (run r14, ``CLOCK_TREE = relaxed``). Its SRAM
clock pins then end 0.14 to 0.35 ns before the registers once extracted,
although the estimate after the tree shows them within 0.11 ns. A delay
buffer at the early pins brings them back but takes the respin's read-back
path from T24 to 0.086 ns below zero, so the SRAM clock target and the
respin's margin bound the tree from both sides.

A third structure (``CLOCK_TREE = cloned``) keeps the designed tree's
leaves and puts a copy of each gate, with its enable and test enable, at the
centre of each 60 fF part of its leaves, so that no driver level stands
behind a gate. The upper levels must then reach 271 copies besides the gates,
stand-ins and SRAM leaves: with 923 buffers and 6 to 8 levels the mean
insertion is 3.71 ns at ss before routing and 4.06 ns routed (run r16 in
*Runs*). Each level above the gates takes 0.45 to 0.6 ns at ss on this
floorplan, and one pin on the south edge must reach gates spread over the
core, so a gated register needs about six stages and 2.7 ns or more; the
mean insertion target of 2.5 ns is not met by any of the four structures.

On the workload the clock gates are closed most of the time. Of release
1.0's 9.28 mW of clock power, the gated branches take 1.1 mW and the part of
the tree that never stops 8.0 mW: 4.2 mW in the upper levels from the pin to
the gates and 3.8 mW in the ungated leaves, whose 1,310 registers include the
338 spare flops (run r16, ``make clock-power``). The clock power target
therefore bounds the ungated part of the tree, its buffer count and sizes
and the spare flops' leaves, and not the gated branches.

Release 1.1 takes the spare flops' leaves out of the part that never stops:
they hang behind spare gates (see *Spare cells*), and the chains are ordered
by leaf. It then builds the always-on part for power (runs r20 and r21):

- The builder is aimed at the edge that sign-off allows, 0.22 ns at ss with
  up to 24 registers a leaf.
- After the tree, each always-on buffer, leaves first, is sized down to the
  smallest of its family that keeps the edges at its loads within 0.20 ns at
  ss on the placement estimate. Extraction made register clock edges up to
  0.031 ns slower at ss and 0.011 ns at tt, and a tt edge is about 0.66
  times the ss edge, which keeps sign-off's 150 ps at tt. The branches are
  then balanced to 0.05 ns of the registers' mean, and any driver of the
  tree, gated branches included, whose loads see a slower edge than 0.20 ns
  at a register, gate or SRAM pin, or 0.30 ns between buffers, is sized up.
- After global routing, on its estimate, a clock net whose edge stays over
  0.40 ns at its largest driver is split: a copy of the driver beside it, on
  the same input, takes the far half of the loads, so that no load gains a
  stage. The builder had left 0.52 to 0.56 ns at ss on twenty nets behind
  the weight file's and the lanes' clock gates once extracted. The new nets
  are routed first. Then the branches are balanced again, the SRAM clock
  pins are landed again, and the buffers and gates above the port registers
  are sized to bring every port register within 0.05 ns of the registers'
  mean at ss and ff. A leaf that stays early by more than 0.10 ns gets a
  clock buffer in front of it.
- After detailed routing both corners are extracted, and the same pass runs
  twice on the extracted routes, with a clock buffer put in front of each
  leaf still early by more than 0.10 ns between the two, and the changed
  cells' nets routed again each time.

The placement estimate misreads the arrival of the upper levels at ss by up
to 0.15 ns and the global-route estimate by up to 0.14 ns, most where weak
buffers drive long wires, so the port registers and SRAM pins are settled
on the extraction. The flow's figures are late arrivals at ss and early
arrivals at ff against the mean over every eighth register; the checks take
the midpoint of the two against the mean over all registers.

Each SRAM clock pin has a window on each estimate: from 0.05 ns to 0.19 ns
after the registers' mean at ss on the placement estimate and from 0.05 to
0.22 ns on the global-route estimate, since extraction moved the pins 0.06
ns later to 0.25 ns earlier than the first and 0.01 ns later to 0.24 ns
earlier than the second (runs r19 and r20). A pin outside the window takes
the smallest sizes of its own chain that land it 0.03 ns inside the late
edge, and a pin still early gets the smallest clock buffer in front that
does so. On the extracted routes a pin more than 0.20 ns from the mean is
sized back to 0.15 ns or less. The port check holds every pin within 0.25
ns on the extracted views.

Both port budgets count from the mean arrival of ``clk_core`` at the
registers, so the insertion delay itself drops out of every port path. What
remains on a port path is the port register's offset from that mean and
the 5% derates on the part of the tree that the port register does not share
with the register that stands for the mean. We derive the targets from
these:

- Setup at ss does not bound the tree. An input gets 12.475 - 5.0 - 0.4 =
  7.075 ns inside the block and an output 12.475 - 6.2 - 0.4 = 5.875 ns.
  The longest pin-to-register path takes 1.8 ns with its hold buffers and
  the longest clock-to-pin path 3.3 ns, which leaves 4.4 ns and 2.2 ns of
  slack.
- Hold at ff bounds the port registers. The minimum port delays are 0 from
  the mean, so an input register clocked late by its offset needs that
  offset plus the 0.05 ns hold uncertainty as extra delay on its path. We
  keep the offset to 0.10 ns, so that the delay that repair adds for it
  stays small. Repair sees the offset and the uncertainty, and its own
  margin only covers the difference between its estimate and the
  extraction.
- The derates charge 10% of the unshared part of the tree to every register
  path, launch late against capture early. At ss this charge must stay
  within the 0.4 ns setup uncertainty, which bounds the insertion to 4.0 ns.
  At ff the tree runs at about 0.38 times its ss delay, so the same tree
  gives about 1.5 ns and a charge of 0.15 ns, which repair sees.
- Skew over all registers adds to the derate charge on register paths. It
  must stay within the setup uncertainty at ss and within 0.15 ns at ff.

=========================================== =========== ============== ==============
Clock tree figure (ns)                      Target      1.0, ss / ff   1.1, ss / ff
=========================================== =========== ============== ==============
insertion delay, mean over the registers    4.0 / 1.5   3.916 / 1.431  3.916 / 1.423
port registers, largest offset from mean    0.10        0.089 / 0.040  0.049 / 0.038
spread over all registers                   0.40 / 0.15 0.352 / 0.100  0.473 / 0.154
SRAM clock pins, largest offset from mean   0.25        0.241 / 0.059  0.156 / 0.066
=========================================== =========== ============== ==============

The figures are those of the routed layouts with extracted parasitics,
release 1.0's from run r05 and release 1.1's from run r21 (``make checks``
and the clock report), the spread over the registers outside the spare
gates' branches. The sign-off limit on port register skew is 0.30 ns. The
sizing, the routed passes and the split nets leave the registers spread over
0.47 ns at ss and 0.154 ns at ff, over both targets; setup and hold are met
with that spread, since repair sees it.

Repair already sees the derates, the uncertainty and the skew, so its hold
margin only has to cover the difference between the flow's estimate and the
extraction on hold paths. ``make hold-margin`` compares the hold slack of
every endpoint on the global-route estimate, where hold is repaired last,
with the final layout's extraction at ss, tt and ff, by class of path. On the
layout of run r19 the extraction read ff hold up to 0.046 ns below the
estimate over the 100 worst endpoints of each class and up to 0.070 ns on
the endpoints within 0.05 ns of the margin, and every endpoint had 0.36 ns
or more at ss. Release 1.1 therefore repairs hold to 0.10 ns, which leaves
0.03 ns over the largest difference; run r21 repeats the comparison on the
routed base of the final tree. Setup is repaired to 0.10 ns as well, since
the port registers still move after routing.

Register port
-------------

The handshake runs on ``clk_reg`` and the access on ``clk_core``. In the
core, ``request`` is the output of ``u_request_sync`` and ``reset_n`` the
synchronized core reset.

===================== ========= ==============================================================
Signal                Domain    Function
===================== ========= ==============================================================
``take``              clk_reg   ``reg_req & !reg_ack & !request & !done`` while the register
                                reset is released; loads the held address, data and direction
``request``           clk_reg   set on ``take & settled``, cleared on ``finish`` and by the
                                register reset
``finish``            clk_reg   ``request & done``; clears ``request`` and loads ``reg_rdata``
``reg_ack``           clk_reg   set on ``finish & settled``, cleared while ``reg_req`` is low
``done``              clk_reg   bit 2 of the access state through ``u_done_sync``, two flops
                                without reset
request synchronizer  clk_core  ``u_request_sync`` of ``request & reset_n``
``start``             clk_core  ``IDLE & request & reset_n``
``issue``             clk_core  ``HOLD & !busy``
``settle_count[2:0]`` clk_core  cleared by the core reset, counts cycles with ``!done & !start``,
                                clears on any other, and stops at 7
``settled``           clk_core  ``&settle_count``
===================== ========= ==============================================================

Access sequence
~~~~~~~~~~~~~~~

The access state leaves IDLE on ``start``. Every access but a table or
weight access with ``RUN`` at 0 goes to DONE at once. A table or weight
access with ``RUN`` at 0 waits in HOLD until ``busy`` is 0, and ``issue``
moves it to ACCESS, where it takes the macro or weight file port for one
cycle. A table
read then passes READ, where ``read_data`` captures the table's output, and
every access ends in DONE, which holds until the request falls. The state
returns to IDLE at every ``clk_core`` edge at which ``request`` is low,
whatever state it is in.

``read_data`` loads at ``start`` (the register value, or 0 outside the
registers), in ACCESS for a weight read and in READ for a table read. The row,
data, weight number and pattern registers load at ``start`` and hold until
the next start. The port controls (``table_access``, ``table_select_n``,
``table_write_n``, ``weight_read`` and ``weight_write``) load ``issue``
decoded with the held address, so they are active only in ACCESS.

Settling after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access held over a core reset is acknowledged only on a completion that
the core raised after the release, with the data of that performance,
exactly once, and never while the core is in reset. The reset counts at the
port from the first ``clk_reg`` edge that follows the pin's fall by at least
the assertion path at ss, from ``rst_core_n`` to the point where the port
can no longer raise ``reg_ack``. The checks bound that path by 21.6 ns, and
``make check-reset-paths`` measures it on each final layout: 19.281 ns on the
base, 19.287 ns on the respin and 19.295 ns on the third stepping at ss (run
r28). An acknowledge at an earlier
edge is an access completed before the reset. The rule holds for every reset
that the core reset synchronizer turns into a reset, for every phase against
``clk_reg`` and every stage of the handshake, and for reads, register writes
and table and weight writes alike.

``u_done_sync`` has no reset, so a completion already in either of its
stages when the reset falls reaches ``finish`` at one of the next two
``clk_reg`` edges. The count keeps that completion from raising ``reg_ack``
during the reset, where the reset would then clear what a write set, and
keeps it, or the completion of an access performed again after a short
reset, from finishing the master's next request.

``finish`` clears ``request`` and loads ``reg_rdata`` whether the core has
settled or not. So while the core has not settled, a completion clears the request without an
acknowledge, the master's held request is taken again once the core has
settled, and the core performs it again. Seven cycles (87.3 ns) is longer
than a ``clk_reg`` period with the synchronizer's sampling, so when
``settled`` rises the done samples of the last 50 ns are 0 and no take can
meet a completion of an earlier access. A request held over the reset
restarts within two ``clk_core`` edges of the release, and that start
clears the count, so a completion that entered ``u_done_sync`` before the
reset, which can act up to about 125 ns after the pin fell, meets
``settled`` low. An access in progress counts as idle for at most three
cycles, since after a core reset the pipeline is empty until ``RUN`` is set
again and a memory access waits one cycle in HOLD.

No access starts in reset, so the read data register keeps the value of the
last access, which the port may still capture at the edge where the reset
meets it. The request synchronizer's input is low during the reset, so that
after a short reset the core does not act on a request that the port had
finished before it.

``settled`` is the one signal of the count that crosses into ``clk_reg``. It
reaches ``request`` only through ``take``, while no request is held, and
``reg_ack`` only through ``finish``, while one is held, so at any edge one
flop samples it:

- Its fall comes with the core reset's assertion, with no timing relation to
  ``clk_reg``. At the edge where it meets the port, ``request`` set means a
  take before the reset, which the core performs after the release, and not
  set means the master's request is taken after the core has settled.
  ``reg_ack`` set is an access completed before the reset, whose read data
  the core still holds, since ``start`` is blocked in reset. Not set means
  the request is cleared and taken again. A ``reg_ack`` that settles late at
  that edge reaches the master as it is.
- Its rise comes at a ``clk_core`` edge seven idle cycles after the
  release, while no request is held, so ``finish`` is 0 and a take that
  misses that edge comes one edge later. Its latest arrival at the port is
  timed by the core-to-port bound of one core period.

The sign-off configuration of each revision lists this crossing, from
``u_control_page.settle_count`` to ``u_config_port.reg_ack`` and
``u_config_port.request``, with that reason, which the command takes as
stated. ``make check-core-reset-write`` carries the proof: on each final
netlist it gives ``request`` and ``reg_ack`` either value at random at the
``clk_reg`` edge that follows the pin's fall by less than 21.6 ns.

The access state leaves IDLE on ``start``, the start gated by the reset. In
silicon the reset holds the state register, but the prover releases the
reset synchronizer and the state register at the same edge, and a state
machine that left IDLE on the ungated request would differ there from a
netlist whose state logic shares the start's net (design review X12).

Access registers at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At any edge where the core reset can change the data or enable input of a
register without reset, every outcome of the registers that load apart must
perform the addressed access or none. The row, data, number and pattern
registers must not change at the issue edge whether the reset lands before
or after it, and their mux selects must not move there, since a mux whose
select moves while both its inputs are equal can pass a short pulse to the
flop.

``issue`` is decoded from the access state, which the core reset clears at
once, and none of the port controls has a reset. Where the reset's
assertion lands at the edge that ends the issue cycle, each control loads
its old or its new value on its own. The row, data, number and pattern
therefore load on ``start``, which is 0 in HOLD and gated by the
synchronized reset, so it does not move when the reset lands in HOLD as long
as the reset reaches the start gate before the cleared access state does.
``make check-reset-paths`` times this on each final layout: every gate that
joins the reset and the access state must see the reset first, at ss and at
ff.
The held address and data do not change between the start and the
completion, so the registers hold the addressed access from the start on.
At the issue edge only the controls can split, and every mix of them gives
either the addressed write, a read of the addressed row, or nothing,
because no select is active but the addressed one. A split at the start
edge is harmless, because the reset holds the access state in IDLE and the
next start loads the registers again.

Three other groups of registers without reset see the reset through their
inputs: ``read_data``, the counter gate enables and the request
synchronizer's first stage. The read data register is reloaded by the access
performed again after the release before its completion can be
acknowledged, and the counters are held in reset until the enables have
loaded 0. The request synchronizer is the corner given in design review X10.

Abandoned access after a register reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port takes a request while ``request`` and ``done`` are low and
finishes it when ``done`` is high, and nothing ties a completion to the
request that it answers. A register reset clears ``request`` at once, while
a table or weight access that the core holds in HOLD, because ``RUN`` has
been cleared while ``BUSY`` is still 1, would wait for ``BUSY`` to fall.
Its completion could then finish the master's next request. A request must
therefore be acknowledged only on the completion of its own performance,
and once the port has taken its first request after a register reset, no
completion of an access taken before the reset may reach ``finish``.

The access state returns to IDLE at every ``clk_core`` edge at which
``request`` is low. Normal operation is unchanged, because the request stays
high from the take until the core's completion has been acknowledged, and
DONE returns to IDLE when the request falls. After a register reset, with
``t0`` the time at which the port's request clears:

- The core sees the request low by ``t0`` + 25 ns and is in IDLE one edge
  later, by ``t0`` + 37.5 ns. An abandoned access can be in DONE only until
  then, as an access that completes at once can, and the bound of *Port
  reset during a station-enable write* applies: its done has fallen 12.5 ns
  before the sample that the first take's finish could use.
- A held access that is issued at the edge where the state returns to IDLE
  is performed, since its controls load at that edge, but it does not
  complete. A master that repeats it performs it again with the same data.
- The next access starts from IDLE and loads its own row, data, number and
  pattern at its start, so no held access can continue with another
  access's request.

Reset checks
~~~~~~~~~~~~

Each check runs on the RTL and on the final netlist of the base, the respin
and the third stepping (sub-targets ``-base``, ``-respin`` and
``-stepping3``), and ``make signoff`` runs the three in a check group. Each
must fail on its bad input, which is made from the base RTL.

================================ ============================================ ==========================================
Check                            Case                                         Bad input
================================ ============================================ ==========================================
``make check-core-reset-write``  core reset across accesses of every kind,    ``make check-core-reset-bad``:
                                 every acknowledge paired with one            ``settled`` tied high
                                 performance
``make check-table-reset``       core reset at the start, the issue and the   ``make check-table-reset-bad``: row
                                 edge after of table and weight accesses      registers load at the issue alone
``make check-abandon-reset``     register reset at held table and weight      ``make check-abandon-reset-bad``:
                                 accesses, another access next                request drop taken out
================================ ============================================ ==========================================

The respin's and the third stepping's benches also have the ``core_settle``
run. The base's testbench is locked and does not have it.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. The flops are swapped after the
floorplan and stitched by location after the first global placement into nine
chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 on ``clk_core`` and
chain 8 on ``clk_reg``. No chain ends on the first stage of a synchronizer. After the clock tree
each chain is ordered again so that neighbouring flops share a leaf or a
parent, keeping its flops, its first and last flop and every spare flop's
hop (``SCAN_ORDER = leaf``, the default since release 1.1; ``location``
keeps the stitch's order, as release 1.0 did). This cut the scan data hold
buffers from 1,118 to 262 on release 1.0's tree (run r13).
The RTL declares the scan ports, leaves ``scan_in`` unread and ties
``scan_out`` low. In the layout ``scan_out[i]`` is the output of the last flop
of chain ``i``, so it follows the chain's contents in functional use.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate``
wrapper, with ``scan_en`` as their test enable. They enable the plane copies
on accepted crossings, the lane stages on seed valid, the weight words on
write and the counters. The input registers and the control page stay on
ungated branches. The spare flops sit behind spare gates of the same cell
(see *Spare cells*).

Size
----

The first synthesis at two lanes gave 32,818 cells and 355,225 um2 of cell
area (run r01 in *Runs*). One lane would give about 22,000 cells and three
about 43,600, so two lanes are the nearest to the requirements' estimate of
37,000, and the planned size is corrected to about 33,000 cells before
layout. The cell figure in the specification's limits (74,000) is not the
planned size but the ceiling of the size check, set at twice the estimate
because synthesis settings alone can move a count by half. The one-lane seed selection (the two best seeds by quality) and a
third lane are therefore not built.

Floorplan
---------

The macros dominate the floorplan. Five 683.1 x 416.54 um window tables and
two 455.3 x 446.46 um code tables take 1,829,239 um2.

Core size
~~~~~~~~~

Utilization is the area of standard cells, taps and macros over the core
less the keep-out. At the first synthesis that area is 2,288,612 um2: cells
355,225, the scan swap 51,180, taps 52,968 and the SRAMs 1,829,239. The
keep-out takes 30% of the width by 35% of the height, 10.5% of the core, so
46% needs a core of 2,288,612 / (0.46 x 0.895) = 5.559 mm2, about 2,790 x
1,993 um at 1.4:1. We use 2,788.98 x 1,996.48 um (6,063 sites by 734 rows,
45.9%) inside a die of 2,809.22 x 2,007.36 um. The core's south and north
edges are set so that the top edge of every SRAM that lies flush with a core
edge is 0.9 to 1.1 um above a multiple of 6.9 um, where the macros' pins
route cleanly.

The die outline was fixed at RTL freeze from this floorplan. Its area,
5,639,116 um2, is the figure behind the specification's outline limit of at
most 5,640,000 um2, so a later change must fit the same die.

The 46% is the starting utilization. The spare groups (338 groups, 32,141
um2, 5.5% of cell area) are added after global placement, and the clock
tree, 1,692 hold buffers and timing repair follow, so the routed design
stands at 49.5% by the same rule (run r03 in *Runs*).

Keep-out and macros
~~~~~~~~~~~~~~~~~~~

The southwest keep-out is 836.74 x 699.04 um from the core corner, blocked
for placement and for routing on met1 to met5. No macro is turned by 90
degrees, so the macros' met4 supply stripes stay vertical under the met5
straps. Coordinates are the lower-left corners in the die.

============ ================== ====== =================================================
Macro        Place (um)         Orient Position
============ ================== ====== =================================================
T12          (10.12, 771.36)    S      west column, 66.9 um above the keep-out
T13          (10.12, 1254.36)   S      west column, 66.5 um above T12
T23          (906.86, 5.44)     FS     south row, 60 um east of the keep-out
T24          (1649.96, 5.44)    S      south row, 60 um east of T23
velocity     (2343.80, 486.14)  N      east column, 64.2 um above the south row
momentum     (2343.80, 1072.64) N      east column, 140 um above the velocity table
T14          (2116.00, 1585.38) N      east column, flush with the north edge
============ ================== ====== =================================================

Each macro's port-0 pin edges face a channel of at least 60 um that opens to
the logic. The channels between macros carry soft placement blockages, so
that the placer does not fill their mouths.

Pins
~~~~

- Station inputs (``st*``) on the north edge, above the input registers and
  the plane.
- Candidate outputs (``cand_*``) on the east edge, in the 140 um channel
  between the velocity and momentum tables, beside the output register.
- Register port, ``clk_reg``, resets and scan pins on the south edge east of
  T24. ``clk_core`` enters on the south edge right beside the keep-out.

Power grid
~~~~~~~~~~

Signals use met1 to met4. The grid uses met4 stripes and met5 straps, with
supply pins on met5. Met5 straps cross every macro and join its met4 supply
stripes (``vccd1`` and ``vssd1``). The grid is left out of the keep-out.

Respin provisions
-----------------

The base is built so that two metal-only changes fit in at most 30 spare
gates each. The respin changes only mcon, met1 to met5 and vias.

- **Saturation.** The out-of-range flag and the curvature sign reach the
  winner register. The change puts ten muxes and one inverter between that
  register and the lookup side of the momentum table's address mux, so that
  an out-of-range curvature reads row 511 (positive) or row 512 (negative)
  instead of wrapping. The base keeps at least 3.0 ns of setup slack at ss on
  every path from the winner register into the momentum table's address pins.
- **Station enable.** Register ``STATION_ENABLE`` (see *Dambulla-PTA
  interface*) is added in four spare flops near the input registers, with a
  write decode from the control page, four data muxes, four AND gates on the
  station valid bits right after the input register and four read-back
  gates. The flops reset to 0 and store disable bits, and the register reads
  back their complement, so a reset leaves every station enabled. Every use
  of a station valid bit is taken after the point where the AND gates go.

Spare cells
~~~~~~~~~~~

Spare groups cover every 100 um square of free core. Each group has one scan
flop with asynchronous reset, in a chain, two MUX2, AND2, NAND2, NOR2, XOR2
and two inverters, one of them strong enough to repeat a long net.

The respin's read-back muxes follow weak gates of the register-port read
logic, which cannot drive the 60 um to the nearest group's mux within the
slew limit. So one more spare MUX2 stands beside the gate that drives each
of read data bits 0 to 3, placed after global placement and kept there for
detailed placement, with its inputs on the tie net of the group in its
square. The layout constraints also keep 1.2 ns of setup slack into these
four registers on top of the clock's uncertainty, since the respin's mux
takes about 1.0 ns at ss with its wire. The placement of these spares and
the reserve are part of the base's design.

The spare flops sit on ``clk_core`` leaves behind spare clock gates. The core
is divided into a grid of 4 by 3 regions, and each region that holds spare
flops gets one gate, 11 in all, placed at the centre of its flops. A spare
gate is an ``sdlclkp_1``, the design's gate cell. Its enable comes from a
hold flop beside it (``sdfxtp_1`` on an ungated leaf, in a chain, without
reset) whose data input is tied low by a tie cell of its own, so the enable
is 0 from the first clock edge on. Its test enable is ``scan_en``. The spare
flops therefore shift with their chains in scan shift mode, hold their state
in functional mode and in scan capture, and clear on the core reset. Their
leaves stop in functional mode, which takes about 3 mW of release 1.0's 9.28
mW of clock power out of the part of the tree that never stops.

A tie cell on the gate's enable itself would be simpler, but the sign-off
timer then passes no clock through the gate in either mode, whatever the
test enable, and every scan data input after a spare flop is left
unconstrained (run r18). Through the hold flop the timer sees a clock at the
spare flops in both modes, as it did in release 1.0.

An ECO that uses a spare flop opens the gate of that flop's region with a
metal change: the gate's enable pin moves from its hold flop to a net that
the change already drives. The station enable opens its gate with its write
enable, so the gate clocks the four disable flops only on a write, and the
write muxes that held them are not needed. The other spare flops of that
region then load their tied-low data input at each write, which is the value
that reset gave them.

An opened gate counts as one spare gate of the change whose flops it clocks,
and every change stays within 30 spare gates with it. Its hold flop and tie
cell are not counted while they stay as built. A gate opened by its tie
cell's high output makes the tie cell a used spare and the opening a change
of its own, and the respin's spare count fails an opened gate behind which
no change uses a flop. The spare check fails a spare flop whose clock comes
through a functional clock gate or from ``clk_reg``, and in the base a spare
gate whose enable is not its hold flop's.

Gate-level plan
~~~~~~~~~~~~~~~

The respin takes every spare by query, as the nearest free spare of the
needed kind to the pins that it joins, and finds the nets below by the
register that drives them or, where synthesis lost the name, by their
function in the base netlist. Nets are cut and joined on met1 and above
only: each change moves the input pins of existing cells from one net to
another and ties nothing below mcon.

The winner register holds the candidate with the curvature code in bits
43:34, the curvature sign in bit 3 and the out-of-range flag in bit 2.

=========== ====================== ==========================================================
Change      Spares taken           Connections
=========== ====================== ==========================================================
Saturation  2 strong inverters     ``FLAG_N = INV(flag)`` drives the ten selects, and
                                   ``SIGN_N = INV(sign)`` the saturated data inputs
            10 MUX2                bit i: select = ``FLAG_N``, 1 = the code net of bit i,
                                   0 = the saturated value of bit i (sign for bit 9, the
                                   inverted sign for bits 0 to 8), taken in the polarity
                                   of the code net. The output takes over the one load of
                                   that net which leads only to the momentum table's
                                   address bit i.
Station     3 AND2, NAND2, NOR2    decode of address 0x0003: ``G1 = AND2(a1, a0)``,
enable                             ``G2 = NAND2(G1, A3A2_ZERO)``, ``SEL = NOR2(HIGH_SET, G2)``,
                                   ``RSEL = AND2(SEL, START)``, ``WE = AND2(RSEL, WRITE)``
            4 flops                disable bit n, D = ``INV(data n)``. Clock, reset, scan
                                   input and scan enable stay, so the flop stays on its
                                   leaf and in its chain. All four sit behind one spare gate.
            1 spare clock gate     enable = WE in place of its tie net, so the flops load
                                   only on a write
            4 inverters            ``INV(data n)``, the written value
            4 strong inverters     ``E_n = INV(Q)``, the enable bit, which crosses to the
                                   input registers
            4 AND2                 ``AND2(valid n, E_n)`` takes over every functional load of
                                   the valid register of station n; its scan output to the
                                   next flop stays
            4 MUX2                 read-back: select = RSEL, 0 = the net on the D pin of
                                   read data bit n, 1 = ``E_n``, into that D pin
=========== ====================== ==========================================================

The code net of each address bit is found by tracing back from the momentum
table's address pin through the address mux to the first net that carries
the code bit or its complement and has a load that leads only to the
address. Moving a load of the flop's own output is not enough, because
synthesis shares an inverted code bit between the address mux and the winner
register's hold logic, and the saturated value must not reach the register.
The flag crosses about 750 um to ten selects, so it is repeated by a strong
inverter, and the mux of the bit whose address gate lies apart is taken from
the group beside that gate.

Saturation takes 12 gates. The station enable takes 26, flops and the opened
spare gate included: five for the decode, the gate and five for each
station. Each station's flop, both inverters and the read-back MUX2 come from
the groups beside the control page, in the region of one spare gate, so the
write enable, the access start, the data bits and the read-back stay short, and
only the enable bit ``E_n``, on a strong inverter, crosses about 950 um to
the AND2 from the group nearest the valid register. The nets that the decode
reads are the held address bits 0 and 1 and the held write bit (registers of
the register port), and three nets of the RUN register's write decode, found
by function: bits 3 and 2 of the held address both zero, any of bits 15 to 4
set, and the control page's access start. The read-back mux overrides read
data bit n only in the cycle that starts an access to 0x0003, where the base
loads 0, so no other address reads differently.

As built
~~~~~~~~

The layout of the respin showed that size-1 spares cannot drive the nets of
the plan within the 0.5 ns slew limit at ss (run r06 in *Runs*), so the
function stayed and the structure changed, within the same limit of 30 gates:

- Saturation takes 19 gates: the ten MUX2, eight strong inverters and one
  inverter of size 1. The flag feeds the size-1 inverter beside the copy of
  its net nearest the muxes, so that the copy sees one small input, and a
  strong inverter beside it gives the flag again. The sign feeds one strong
  inverter beside the copy of its net nearest the muxes. Each of these
  drives one strong inverter for each half of the muxes (split along their
  wider spread), which gives the half's selects the in-range bit or, for the
  sign, drives the muxes of the bits that saturate to the sign; a third
  strong inverter among the half's other muxes gives them its complement.
  The muxes therefore take the saturated value on input 0 and the code net
  on input 1. The muxes are matched to the bits so that the largest cost,
  the wire that a bit's driver gains over that driver's strength plus the
  wire that the mux drives on, is least.
- The station enable takes 30 in release 1.0, on ungated leaves. The decode
  has seven: ``AND2(a1, a0)``, the NAND2 and NOR2 of the plan,
  ``AND2(SEL, START)`` and its strong inverter, a MUX2 that passes the held
  write bit while the inverted read select is low and its group's tie-low
  otherwise, and a strong inverter of that write enable. Each station has its
  flop, its write MUX2, its read-back MUX2, the strong inverter of its enable
  bit and its AND2, and three stations a strong inverter of their data bit.
- Since release 1.1 the four flops sit behind one spare gate. On the mended
  base it is ``spare_gate_2_1``, and the station enable takes 25 gates, the
  opened gate included, and 4 flops, 29 of the 30. The decode takes the read logic's
  own ``a[3:0] != 3`` net in place of its own AND2 and NAND2 and has four:
  the NOR2 of that net and the page bits, ``AND2(SEL, START)`` and its
  strong inverter, and the write gate. The access start that it taps
  includes the core reset (see *Register port*). The write gate takes the
  copy of the held write bit nearest the spare clock gate and drives the
  gate's enable directly, because it stands within 150 um of the gate.
- Each station has its flop, its read-back MUX2, the strong inverter of its
  enable bit and a strong inverter of its data bit. The data inverter is
  paired with the copy of the held data bit that it loads least, since those
  copies run 600 um or more from the control page and their nets are long
  already. The read-back MUX2 of each bit is the spare placed beside that
  bit's driving gate (see *Spare cells*), and each flop comes from the group
  nearest to its mux. Every station's enable bit runs more than 900 um from
  its read-back mux to the valid loads, so each gets a strong inverter
  halfway, and its valid gate is a MUX2 that passes the valid bit while the
  repeated disable bit is low and its group's tie-low otherwise.
- Read data bit 2 is driven by a hold mux of size 0 (o21ai with a NAND2 of
  its own output) in release 1.0. Its read-back mux goes in front of the
  gate's data input and passes the disable bit while an access to 0x0003
  starts, which the gate inverts into the enable bit. The ECO keeps this for
  any such gate of size 0.

The station enable was exactly at the limit in release 1.0. Since release
1.1 it needs 29 with the opened gate.

Both changes keep the base's timing structure. The saturation adds one MUX2,
and up to three inverters on the select, to paths that kept at least 3.0 ns
of slack. The station enable adds a MUX2 (an AND2 where the enable bit runs
shorter) after the valid register, and its own flops are timed on the core
clock like the RUN register.

On the mended base's respin (run r28) every pin on the change's nets has an
edge of 0.497 ns or less at ss, within the 0.5 ns limit (``make
check-respin-edges`` in ``respin-checks``), and the momentum address keeps
7.012 ns of setup slack at ss against its 3.0 ns reserve. The layer XOR
against the base shows no change below mcon.

Port reset during a station-enable write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The opened gate's enable is the AND of the held write bit, the decode of
the held address and the control page's access start. The held registers
are ``clk_reg`` registers without reset, but the access start is a term of
core registers (the state is idle, the synchronized request is high and the
core is out of reset). It is high for one core cycle of each access, and the
gate's latch samples the enable at the rising edge that ends that cycle.
While the start is low, the decode's AND2 holds the read select low and the
write gate passes its tie-low, so the held registers can change without
moving the enable. They change only at a take, which needs the port's
request and its synchronized done low and the port out of reset.

A port reset clears the request and the acknowledge at once and leaves the
held registers as they are. We take ``t0`` as the time the request clears:

- The request synchronizer's first stage can last see the request at an
  edge shortly after ``t0``, so the last start cycle that the abandoned write
  can cause ends, and the latch closes, two core periods later, by ``t0`` +
  25 ns. The core's done for that write falls one period after that.
- The reset releases at the second ``clk_reg`` edge after the pin rises, so
  the first take after it comes more than two port periods (100 ns) after
  ``t0``. The held registers therefore stay unchanged for at least 75 ns
  after the abandoned write's last latch closing, whatever the phase
  between the clocks, less the reset's delay to the request register and
  the skew between the two trees.
- The abandoned write's done has fallen at least 12.5 ns before the done
  synchronizer's sample that the first take could use, so the next access
  is never acknowledged on it.
- The next access loads the held registers while the start is low. The
  start rises at least one core period after the take, through the request
  synchronizer, which the one-period bound on every ``clk_reg`` to
  ``clk_core`` path covers, as in normal operation.

These bounds hold for an access that completes at once, as a register write
does. A table or weight access that the core holds until the pipeline has
drained is dropped when the request falls, so it cannot complete later (see
*Register port*, *Abandoned access after a register reset*).

A port reset during a write therefore either loses the write or completes it
cleanly. The four flops see one whole ``clk_core`` pulse with the new value
on their data pins, or none, and never a partial load or a runt pulse. This
is the outcome that *Dambulla-PTA interface* requires: the access is
abandoned, the core may still perform it, and a master that repeats it
after the release writes the same value again.

The station enable's reset bench (``make check-station-reset``) resets the
port at points across a write on the respin's final netlist, with the cell
models and both clocks at their own periods. It sweeps the reset from 90 ns
before the request to 300 ns after it in 1.7 ns steps, with pulses of 1.5,
3, 41 and 130 ns. After each reset the master repeats the write, writes the
read-only ``STATUS`` or reads ``STATION_ENABLE``. The bench fails when the
gate's enable moves in the latch's open phase or at its closing edge, when
a station flop's clock rises off a ``clk_core`` edge or pulses for less than
a high phase, when a flop goes unknown, when the register holds neither the
old nor the new value, when it holds a value that the number of pulses does
not explain, or when the read-back after the reset differs. On the respin
netlist of the release candidate (the build of run r19) every phase passed,
and the bench passes on the respin of run r28 as well:

======================================== ========= ========= ========= =========
clk_reg phase to clk_core (ns)           0         7.3       19.1      33.7
======================================== ========= ========= ========= =========
cases                                    690       690       690       690
resets that met the write                411       411       411       411
reset in the enable cycle                23        23        22        23
repeated write: new once, twice          38, 99    38, 99    39, 98    38, 99
write then STATUS: old, new              37, 100   37, 100   37, 100   37, 100
write then read: old, new                37, 100   37, 100   37, 100   37, 100
faults                                   0         0         0         0
======================================== ========= ========= ========= =========

The netlist runs without delays and its flops switch 1 ns after their clock,
so the bench shows the order of events and not the latch's setup and hold.
Those are left to static timing (the gate's clock-gating check and the
one-period bound on the crossings), which the bench does not read. Metastability in the synchronizers is not
modelled; the bound above counts its extra core period. A netlist copy
whose read select takes the port's request register in place of the access
start fails the bench (``make check-station-reset-bad``).

Equivalence of the respin
~~~~~~~~~~~~~~~~~~~~~~~~~

The respin's final netlist is proved equivalent to the patched RTL with
scan shifting held off and the scan outputs taken off both sides (run r28).
The opened gate's latch has no fixed state at power-up, so the proof starts from
a reset of both clock domains with test mode off, held for three ticks, and
covers operation from that reset on. It does not cover a reset of one domain
alone, which the reset bench above covers for the station enable, nor the
latch's timing. The station flops are spare flops in the layout, so the
proof's copy of the netlist gives them the names that synthesis gives the
registers they hold, and the checker pairs them by name before it searches.
The names only guide the pairing, which is still proved: with two stations'
names crossed the proof ends undecided, and with a read-back mux's inputs
swapped it ends not equivalent (``make respin-equivalence-bad``).

Third stepping: seed quality cut
--------------------------------

When chambers are noisy, seeds from low-quality segments make fake tracks.
The third stepping, metal-only on the respin, adds register ``SEED_CUT`` at
0x0004 (see *Dambulla-PTA interface*). While its bit 0 is set, a slot-0
segment of station 1 or 2 with quality 1, 2 or 3 does not seed: no lane
takes it and it is not counted in ``SEEDS``. Such a segment is otherwise
present, so a station 2 slot-0 segment of low quality still matches a
station 1 seed, and the station enable acts on it as before. With the bit
clear the third stepping behaves exactly as the respin. In the RTL the seed
present bit of station n becomes

.. code-block:: text

   seed_present[n] = present_valid[n] & (quality != 0) & !(seed_cut & !quality[2])

and ``seed_cut`` is a core register with asynchronous core reset, loaded
from write data bit 0 in the cycle that starts a write to 0x0004, as the
station disable bits are. A write therefore acts from the station cycles
that the input register samples at the edge that ends that cycle, and one
write splits at most one crossing. The bit is not a fifth bit of
``STATION_ENABLE``, because both earlier steppings ignore bits 31:4 of that
register on write, their benches write random values there, and software
written for them would set the cut at random.

The change is made on the respin's routed database. The respin's spares keep
their connections and wiring, and only the nets that the change joins or
splits are routed again.

Measured on the respin
~~~~~~~~~~~~~~~~~~~~~~

The nets were found in the respin's final netlist by register and by
function (``scripts/seed_cut_nets.py``), and measured on the respin's routed
database with its extraction (run r22 in *Runs*). The seed present bits
exist as nets of their own: each is the output of the gate that joins the
station's enabled valid bit (after the respin's AND2), the input phase and
the nonzero quality, and it reaches only the two lanes' seed valid
registers. The read value is the one net of read data bit 0's logic that
carries only register values and takes the cut at its address: it is the
complement of the start-cycle register value of bit 0 (an AND3 whose
output the access logic inverts), so the read-back takes the cut's
complement.

============== ========================= =========== =========== ========= ====================
Net            Driver                    Setup at ss Hold at ff  Edge, ss  Nearest free spares
============== ========================= =========== =========== ========= ====================
seed present 1 o311a_1, one load         7.10 ns     0.58 ns     0.32 ns   MUX2 36 um, NOR2 28
seed present 2 o31a_1, one load          6.41 ns     0.65 ns     0.23 ns   MUX2 61 um, AND2 57
read value     and3_1, one load          3.78 ns     \-          0.32 ns   MUX2 82 um
held address   registers, 3 loads each   1.77 ns     0.22 ns     0.19 ns   AND2 39 to 66 um
access start   inv_4, 11 loads           2.65 ns     0.54 ns     0.28 ns   AND2 140 um, MUX2 51
held write     register, 3 loads         3.13 ns     0.21 ns     0.16 ns   AND2 40 um
write data 0   register, 2 loads         9.38 ns     0.23 ns     0.18 ns   flop 21 um
============== ========================= =========== =========== ========= ====================

The setup slack of the held address, start and write nets is that of their
worst path, into the read data register. Their hold at ff is that of a scan
path. The read value keeps 3.78 ns at ss, where a MUX2 with its wire takes
about 1.0 ns, and it lies off the SRAMs' read data path.

Gate-level plan
~~~~~~~~~~~~~~~

The conventions are the respin's: spares are taken by query as the nearest
free spare of the kind, nets are found by register or function, and input
pins move between nets on met1 and above. The cut's flop is the free spare
flop nearest the control page behind a spare gate that no change has
opened, so it lies outside the station enable's region, whose gate clocks
its flops at every ``STATION_ENABLE`` write and would clear the cut.

============ ======================= ============================================================
Part         Spares taken            Connections
============ ======================= ============================================================
Decode       2 NOR2, 4 AND2          ``NOR2(a1, a0)``, ``NOR2(HIGH, a3)`` with HIGH any of bits 15
                                     to 4 set, their AND2, ``SEL = AND2(that, a2)``,
                                     ``RSEL = AND2(SEL, START)``, ``WE = AND2(RSEL, WRITE)``
Write enable 2 strong inverters      ``WE`` to the spare gate, inverted beside the decode and
                                     again at the gate
Register     1 spare clock gate      enable = ``WE`` in place of its hold flop's output
             1 flop                  D = write data bit 0 (nearest copy), Q = ``CUT``; clock,
                                     reset, scan input and scan enable stay
Cut          2 strong inverters      ``CUT_N`` beside the flop, ``CUT`` again by the input
                                     registers
Seed bits    2 AND2                  ``KILL_n = AND2(quality bit 2 inverted, CUT)`` for station
                                     n, from the nearest inverted copy of that bit (a spare
                                     inverter where none is near)
             2 MUX2                  select ``KILL_n``, 0 = seed present bit, 1 = the group's
                                     tie-low, taking over every load of the seed present bit
Read-back    1 MUX2                  select ``SEL``, 0 = read value, 1 = ``CUT_N``, taking
                                     over the read value's one load
============ ======================= ============================================================

That is 17 spare gates with the opened gate and the flop, or 19 where
neither quality bit has an inverted copy nearby, against the limit of 30.
The read-back select is the decode without the access start: the read value
reaches the register only in the cycle that starts an access, which the
net finder checks on random samples of the whole logic of read data bit 0
and the equivalence proof checks in full. The four read-back MUX2 beside
read data bits 0 to 3 belong to the station enable, and a mux on read data
bit 0 itself would lie on the SRAMs' read path, which kept only 0.79 ns at
ss on an earlier base (design review T1).

The change adds one MUX2 to each seed present bit, which keeps more than 6
ns of setup slack, and one MUX2 to a register-value path that keeps 3.78
ns. The new flop is timed on the core clock like the station flops. The
cut's complement crosses about 1,000 um from the control page to the input
registers, which is why a second strong inverter repeats it there.

The spare count finds the third stepping's change as the spares whose
connections differ from the respin's, and adds any spare of an earlier
change whose output the new change reads, so a shared spare counts in both.
It fails where a spare of an earlier change is rewired. The nets whose
routing differs from the respin's must be the new change's nets and the
nets that it splits: during the change's detailed routing every other net is
held as fixed wiring, and afterwards it gets its own wires back.

As built
~~~~~~~~

The first layouts of the plan (run r22 in *Runs*) left edges of 0.55 to
1.05 ns at ss on the decode's nets and on the weak copies near the control
page that it tapped, since the free NOR2 and AND2 lie 100 to 300 um from
those copies, and on the copy of write data bit 0, which runs 585 um with
0.475 ns already. The function stayed and the structure changed:

- The decode is a chain of MUX2 whose unused data input stays on its
  group's tie-low, so each input can be tapped in the polarity whose copy is
  strongest nearby. It starts from the complement of address bit 0, takes
  the page bits by their buffer first, then address bits 1 and 3 and an AND2
  with bit 2 in one group, whose strong inverter carries the decoded address
  to the access start's mux. Each address mux taps the copy of its bit
  nearest to it. No size-1 spare drives farther than the next group.
- The copies of the access start and the held write bit already drive long
  nets, so the access start's mux and the write enable's mux each come in a
  group with a strong inverter, paired with the copy that the group loads
  least. The start's tap begins at the gate that makes the start, so that
  every copy of it can be reached in either polarity.
- The read select (decode and access start) drives the strong inverter of
  its group. Its complement selects the read-back mux and, given again by a
  second strong inverter, feeds the write enable's mux, whose select is the
  complement of the write bit. That mux stands on the way to the spare gate,
  and its strong inverter and one at the gate carry the write enable there.
  The read-back therefore selects on the read select, not on the decode
  alone as planned.
- The read value is taken in its complement where one exists, so the
  read-back mux takes the cut's complement from its strong inverter and the
  flop drives only that inverter and its scan hop.
- A strong inverter at the nearest copy of the complement of write data bit
  0 gives the bit to the flop.
- The flop is the free spare flop nearest the control page behind a closed
  spare gate whose scan hop runs under 40 um, since its Q also drives the
  strong inverter of the cut's complement. On the mended base it stands
  behind ``spare_gate_2_2``, whose other spare flops now load their
  tied-low data at each ``SEED_CUT`` write, as those behind the station
  enable's ``spare_gate_2_1`` do at each ``STATION_ENABLE`` write.
- The cut's complement gets its second strong inverter halfway to the input
  registers. Where quality bit 2 of a station has no inverted copy within
  150 um, a spare inverter of size 1 gives it.

On the mended base (run r28) the change takes 21 gates and 1 flop, 22 spares
with the opened gate: 8 MUX2, 3 AND2, 8 strong inverters and one of size 1.
It shares no spare with the respin. 47 nets are routed differently from the
respin (20 new nets and 27 that the change joins or splits), while every
other net is held, and the respin's own nets keep their wiring. On the
extraction at ss the worst edge on the change's nets is 0.478 ns and the
momentum address reserve is 7.009 ns. The layer XOR against the base shows
no change below mcon.

Equivalence of the third stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third stepping's final netlist is proved equivalent to the RTL with all
three changes, with the respin's keys (scan shifting held off, the scan
outputs taken off, a reset of both domains with test mode off held for three
ticks). The copy of the netlist names the four station flops from the
respin's record and the cut flop from the third stepping's after the
registers they hold. The proof ends equivalent on the third stepping of run
r28. With the cut's read-back mux inputs swapped it ends not equivalent
(``make stepping3-equivalence-bad``).

The sign-off command proves the layout against a synthesized netlist register
by register. A fresh synthesis of the patched RTL restructured the lanes' fit
logic (g_lane[0]'s fit grew from 66,795 to 68,989 um2), and that proof left
144 fit registers undecided. The netlist given to sign-off is therefore the
respin's synthesized netlist with the seed cut added as 13 gates by
``scripts/seed_cut_netlist.py``, which finds its nets by register and
function as the layout's stage does. The layout's fit logic is then the one
that netlist holds, and the patched RTL is proved against the layout by the
proof above.

RTL freeze
----------

The RTL is frozen at commit 93de21d, after the first full pass to GDS and a
whole sign-off run (runs r03 and r04 in *Runs*). A later change to it needs a
reason from a report, a review or a failing test, and is listed here with
that reason.

- Commit f5f0f62 changes the register port: the settle count, the row,
  data, number and pattern registers loaded at the access start, and the
  access state's return to IDLE while the request is low (see *Register
  port*). The reasons are design review rows W18, Y1 and Z1, each shown by a
  failing reset check. The base is synthesized and laid out again from this
  RTL, and the respin and the third stepping are made on that base.
