r11: release from an empty build
================================

A fresh clone at commit 81f87d2, where the tag ``v1.0`` stood then (it now
stands on the commit that adds this record, which changes documents only),
with ``build/`` linked to an empty folder, ran ``make signoff
SIGNOFF_ARGS=--release`` in 54 minutes: synthesis and the base flow to GDS,
the respin's sources, synthesis, ECO stage and GDS, the views of both
revisions, both sign-off runs with ``--release`` side by side, and the
project's checks on both.

.. code-block:: text

   SIGNOFF PASS dambulla_pta: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dambulla_pta_respin: 31 passed; not applicable: rebuilt, levels, faults

Both ``record`` checks passed (17 of 17 items each), and the figures equal
those of r10 as printed: setup slack 0.4219 and 0.11022 ns, hold slack
0.12357 and 0.12391 ns, power 85.034 and 85.05 mW, wire length 2.9554e+06
and 2.9682e+06 um.

Project checks, all passed: floorplan and scan targets, port register skew
(0.089 ns ss on both, 0.040 and 0.041 ns ff), momentum address 9.413 ns
(base) and 7.321 ns (respin), scan shift through nine chains, spare cells
5.54%, the four-state check on RTL and both netlists, the layer XOR (no
change below mcon), the spare count (26 gates and 4 flops; 18 gates) and the
respin's equivalence to the patched RTL (EQUIVALENT).

The DEF and netlist views of both revisions are byte for byte those of the
build behind r09 and r10. The GDS files differ in bytes; they were not
compared shape by shape.
