Integration notes
=================

These notes are for the chip team that places Dambulla-PTA. The block is one
flat hard macro in sky130hd with seven SRAMs inside. Its function, floorplan
and clocking are given in *Dambulla-PTA specification* and its ports and
registers in *Dambulla-PTA interface*.

Placement at the chip
---------------------

- The southwest corner of the block (30% of its width by 35% of its height)
  is left free for the chip's PLL. It holds no cell and no routing on met1 to
  met5, the power grid included, so the PLL and its wiring may sit over it.
- Station inputs are on the north edge, where the deserializers are expected
  to sit. Candidate outputs are on the east edge, toward the muon sorter. The
  register port, both clocks, both resets and the scan pins are on the south
  edge. ``clk_core`` is the first pin east of the keep-out.
- Signals use met1 to met4 inside the block. The supplies ``VDD`` and
  ``VSS`` are pins on the met5 straps, and the chip grid joins them from
  above. The block's own static drop is 0.05% with every strap fed (run
  r04), so nearly all of the 3% budget is left for the levels above it.

Clocks and resets
-----------------

- ``clk_core`` is 12.475 ns from the PLL. The tree inside the block is
  balanced to the block's registers and SRAM clock pins, and the block's port
  budgets are counted from the mean clock arrival at its registers.
- ``clk_reg`` is 50 ns and asynchronous to ``clk_core``. The block
  synchronizes everything that crosses between them.
- ``rst_core_n`` and ``rst_reg_n`` may assert at any time and are released
  through synchronizers inside the block. Each may be used alone.
- After a core reset the register port takes its first request only once the
  core has been idle for seven ``clk_core`` cycles after the release (see
  *Dambulla-PTA interface*, section *Resets*).

Timing budgets
--------------

============== ============================== =================================
Interface      Budget at the block's ports    Drive and load assumed
============== ============================== =================================
``st*``        5.0 ns input delay, clk_core   ``sky130_fd_sc_hd__buf_2``, 10 fF
``cand_*``     6.2 ns output delay, clk_core  25 fF
``reg_*``      22 ns input and output delay,  ``sky130_fd_sc_hd__buf_2``, 10 fF
               clk_reg
============== ============================== =================================

Test
----

- ``shift`` mode runs both clocks at 50 ns with ``scan_en`` and ``test_mode``
  high. There are nine chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to
  7 on ``clk_core`` and chain 8 on ``clk_reg``.
- ``capture`` mode has ``scan_en`` low and ``test_mode`` high, and the flops
  load their functional inputs as in functional use.
- ``test_mode`` holds both synchronized resets inactive. It must be low in
  functional use.

Respin
------

The base carries spare groups in every 100 um square of free core. The second
stepping changes only mcon, met1 to met5 and vias, so the chip's base layers
stay valid for both revisions. Its layout is made from the base's final
database by rewiring spare cells (``make respin``), and ``make views`` writes
the hand-off views of every revision, the base's under ``build/flow/views``
and the respin's under ``build/respin/flow/views``.

What differs at the ports and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port list, the register map and the timing budgets are the same in both
revisions. Two behaviours change:

=================== ==================================== ====================================
Item                Base                                 Respin
=================== ==================================== ====================================
momentum field of   table row taken from the curvature   row 511 for a positive and row 512
``cand_word``       code, which wraps when the fit flags for a negative curvature whenever the
                    it out of range                      out-of-range flag is set
``STATION_ENABLE``  read-only, reads 0                   read-write, bits 3:0 enable stations
(0x0003)                                                 1 to 4, reset value 0xF
station valid bits  every valid segment is used          a station whose bit is 0 has no
                                                         present segment
=================== ==================================== ====================================

A core reset clears the four disable flops, so both revisions behave alike
after reset until ``STATION_ENABLE`` is written. Software that never writes it
sees the base's behaviour except for out-of-range candidates.

Views
~~~~~

- The abstract has the same size, pins, pin shapes and layers in both
  revisions. Only a few of its met1 to met4 obstruction shapes differ, where
  the rewired nets run, so the chip must be routed against the abstract of the
  revision that it builds.
- Liberty models of the two revisions have the same pins and arcs and differ
  only in delay values, which were not compared arc by arc. The SDC files are
  the same.
- Each Liberty model is written in a session of its own corner, so no model
  carries another corner's delays. Its arcs hold no drive delay at the
  inputs: the base's fast model written once without the SDC's board-side
  driving cell was byte for byte the same as the one written with it. The
  chip's timing gives each input its real drive.
- Netlist, SPEF and GDS belong to one revision each and must not be mixed.
  Gate-level simulation and timing of the chip take the netlist and SPEF of
  the revision being checked.
- The scan chains keep their lengths and order, since the four spare flops
  that hold the station disable bits stay where they were in their chains. Test
  patterns must still be generated from the respin's netlist, because the
  rewired spares change the capture logic.
- The layer XOR of the two GDS files (``make check-respin-xor``) shows changes
  on mcon, met1 to met4 and the vias only.

Third stepping
--------------

The third stepping is made from the respin's final database in the same way,
and ``make views`` writes its views under ``build/stepping3/flow/views``.
What holds for the respin's views above holds for its views, and its layer
XOR against the base shows changes on mcon, met1 to met4 and the vias only.
It adds ``SEED_CUT`` (see *Dambulla-PTA interface*, section *Third
stepping*). Its scan chains keep their lengths, and test patterns must be
generated from its own netlist.
