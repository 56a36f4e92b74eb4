r09: respin slews, fourth choice of spares, and its recording run
=================================================================

Commit 34a71e6, in the clean clone of r07 and r08, whose base layout was
unchanged: ``make respin views respin-checks respin-equivalence`` rebuilt
the respin on the base's final database (the ECO stage took under a minute)
and ran the project's checks on it, and ``signoff run
signoff/dambulla_pta_respin.toml -j 8 --record`` judged it in 57 minutes,
beside the base's release run of r10.

.. code-block:: text

   SIGNOFF FAIL dambulla_pta_respin (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
   figures: bench_seeds_per_crossing_per_lane=2 bench_latency_cycles=16 synth_cells=32480
            die_area_um2=5.6391e+06 cell_area_um2=5.7966e+05 power_mw=85.05
            setup_slack_ns=0.11022 hold_slack_ns=0.12391

Every slew, capacitance and fanout item passed. The one failing item was the
pending row of r08, under which nothing failed any more:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row dambulla_pta_respin:electrical: remove the row
   PASS  slack        42 of 42 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The row was removed, and the figures written to ``runs/signoff.csv`` (setup
slack 0.128 to 0.110 ns, hold 0.1236 to 0.1239 ns, wire length and power
within 0.02%). The respin's ``--release`` run is r10.

What changed against r08 (``flow/eco.tcl``, as-built section of the
specification):

- The flag and the sign each feed one strong inverter beside the copy of
  their net nearest the muxes. That drives one strong inverter for each half
  of the ten muxes; for the sign a third inverter in each half gives its
  complement. The flag's inverter now stands about 50 um from the flag flop
  (sdfxtp_2) instead of 170 um, and the flop's net has 22 fF of wire in the
  flow's extraction, against 47 fF in r08's sign-off parasitics.
- The row muxes are matched to the bits by the least largest cost (driver
  wire over its strength plus mux wire), 173 um here, in place of the
  weakest-first choice that put bit 2's mux about 200 um from its driver.
- A write data inverter stands on the way from the data copy to the write
  mux at the share that the two strengths give, so the inverter of station
  4 no longer drives 1.1 mm alone.

Slews of the rewired nets at ss, read by the project's own report
(``report_check_types`` and pin slews in the layout tool) on the sign-off run's
parasitics:

========================================== ========= ============================================
Pin                                        Slew (ns) Net
========================================== ========= ============================================
``spare_16_14_flop/Q``                     0.492     disable flop of station 1 (scan hop and the
                                                     strong inverter)
``spare_16_10_mux_1/X``                    0.468     row mux of bit 1 to its address gate
``spare_17_15_mux_1/X``                    0.457     read-back of read data bit 2
``spare_16_10_mux_0/X``                    0.449     row mux of bit 2
``spare_11_19_and/B``                      0.439     enable bit of station 3 to its AND2
========================================== ========= ============================================

Two tries on the way were dropped, each measured with the flow's own
extraction at ss (about 0.02 ns above the sign-off's): a double-spacing
rule on every rerouted net moved wires round and raised the disable flop to
0.576 ns and the write data of station 4 to 0.537 ns; choosing station groups
by an estimate of every net's load spread them over the die and the write
enable reached 0.683 ns. A half-perimeter penalty for the flop's output net
sent station 2's group far from its valid gate (0.697 ns).

Project checks on the same build, all passed:

- layer XOR of the two GDS files: no change on the 33 layers below mcon;
  changed shapes on mcon, met1 to met4 and their vias only
- spare count: station enable 26 gates and 4 flops, saturation 18 gates,
  each within 30 (48 of 3,380 spare cells rewired)
- momentum address slack 7.321 ns at ss after saturation, reserve 3.0 ns
- the project's equivalence step: respin netlist EQUIVALENT to the patched
  RTL
- floorplan and scan targets, port register skew (0.089 ns ss, 0.041 ns ff),
  scan shift through nine chains, spare groups (5.54%), and the four-state
  check on the respin netlist

=================================== ============== ==============
Figure                              r08            r09
=================================== ============== ==============
slew misses at ss (pins, worst)     23, 0.565 ns   0, 0.492 ns
setup slack at ss (ns)              +0.128         +0.110
hold slack at ff (ns)               +0.124         +0.124
momentum address slack (ns)         7.32           7.32
station enable spares               30             30
saturation spares                   13             18
=================================== ============== ==============

Setup at ss is limited, as in r08, by the window table T23 through the
read-back muxes into ``read_data[0]``. DRC density was not checked. Power,
IR drop and the paths through the SRAMs are estimates, as for the base.
