r01: first synthesis at full size
=================================

Commit 80ce396, ``make synth``. The whole RTL with ``LANES`` = 2 was
synthesized flat at the slow corner, with registers kept and the 37
instantiated clock gates kept.

Cells by unit, after synthesis buffering, counted by instance prefix:

=================== ========
Unit                Cells
=================== ========
link_lane, lane 0   3,869
link_lane, lane 1   3,825
track_fit, lane 0   6,459
track_fit, lane 1   7,383
weight_file         4,088
segment_input       2,206
control_page        1,375
code_lookup         743
ghost_cancel        572
config_port         192
top level glue      2,061
total               32,818
=================== ========

There are 8,181 registers and 355,225 um2 of cells.

Decision
--------

- Two lanes give 32,818 cells. Taking out one lane and its fit (about 10,800
  cells) would give about 22,000, and a third would give about 43,600, so two
  lanes are the nearest to the requirements' 37,000 and ``LANES`` stays 2.
- The plan's unit table put a lane near 5,700 cells and a fit near 6,500.
  The lanes came out smaller (3,800 cells each), and the plane copies are
  counted in ``segment_input`` (2,206) and not in the lanes. The planned size is corrected to about 33,000 cells
  in the specification.
- The tree, buffers, scan and spares add to this in layout, and the count at
  the end of the flow is given in later records.
