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
- ``test_mode`` holds both synchronized resets inactive. It must be low in
  functional use.

Respin
------

The base carries spare groups in every 100 um square of free core. The second
stepping changes only mcon, met1 to met5 and vias, so the chip's base layers
stay valid for both revisions.
