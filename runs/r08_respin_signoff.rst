r08: respin sign-off from a clean checkout
==========================================

Commit 5f5a275, in the clean clone of r07: ``make views respin-checks
respin-equivalence`` rebuilt the respin on the base's final database (the
ECO stage took about a minute), and ``signoff run
signoff/dambulla_pta_respin.toml --record`` judged it in 54 minutes.

.. code-block:: text

   SIGNOFF OPEN dambulla_pta_respin (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   figures: bench_seeds_per_crossing_per_lane=2 bench_latency_cycles=16 synth_cells=32480
            die_area_um2=5.6391e+06 cell_area_um2=5.7966e+05 power_mw=85.05
            setup_slack_ns=0.12822 hold_slack_ns=0.12359

Only ``electrical`` fails, on the slews listed in ``signoff/pending``, so
the verdict is OPEN and no ``--release`` run was made:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 23 pins over; worst spare_16_11_inv_strong/A 0.5653 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 23 pins over; worst spare_16_11_inv_strong/A 0.5653 ns (at most 0.5)
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  bench        14 of 14 items passed
   PASS  goals        7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The worst pins, from the command's slew report at ss:

========================================== ========= ===========================================
Pin                                        Slew (ns) Net
========================================== ========= ===========================================
``spare_16_11_inv_strong/A``               0.565     out-of-range flag from ``winner[2]``
``u_control_page._1208_/A2``               0.530     read-back of read data bit 2
``spare_20_11_mux_0/A0``                   0.528     sign from its repeater to the row muxes
``spare_17_11_inv_strong/A``               0.522     inverted sign into the repeater
``rebuffer2992/X``                         0.507     the sign's copy that the inverter taps
``spare_17_16_mux_0/A0``                   0.505     a write mux's data input
========================================== ========= ===========================================

Project checks on the same build, all passed:

- layer XOR of the two GDS files: no change on the 33 layers below mcon;
  the changed shapes are on mcon, met1 to met4 and their vias only
- spare count: saturation 13 gates, station enable 26 gates and 4 flops,
  each within 30 (43 of 3,380 spare cells rewired)
- momentum address slack 7.324 ns at ss after saturation (base 9.413 ns),
  reserve 3.0 ns
- the project's equivalence step: respin netlist EQUIVALENT to the patched
  RTL
- floorplan and scan targets, port register skew (0.089 ns ss, 0.041 ns ff),
  scan shift through nine chains, spare groups, and the four-state check on
  the respin netlist

The first run of the spare count counted three changes, because it left
every flop's scan-out net out of the grouping, and so cut the enable inverter
of bit 2 from its disable flop. The count now leaves out only the scan input
pin and the tie nets, and gives two changes; its bad input still fails.

Before and after, against the layout of r06:

=================================== ============== ==============
Figure                              r06            r08
=================================== ============== ==============
slew misses at ss (pins, worst)     20, 0.78 ns    23, 0.565 ns
setup slack at ss (ns)              +0.121         +0.128
hold slack at ff (ns)               +0.124         +0.124
momentum address slack (ns)         7.48           7.32
station enable spares               30             30
saturation spares                   13             13
=================================== ============== ==============

Other figures: cells added, removed, resized and moved 0, 174 nets routed
again, no router violation, DRC (density aside) and LVS clean, IR drop
0.047%, power 85.05 mW at tt, coverage 100% of lines and 99.4% of
branches, mutants 29 of 30 and 20 of 20. Setup slack at ss fell from +0.422
to +0.128 ns on the paths from the window tables through the read-back
muxes into ``read_data``.

Not run: ``signoff run --release`` on the respin, which cannot pass while the
slew item is open. DRC density was not checked. Power, IR drop and the paths
through the SRAMs are estimates, as for the base.
