r06: respin layout on the base's final database
===============================================

Commit 10ed801, ``make views respin-checks respin-checks-bad`` and the respin's equivalence step
on the base build of r04's flow, then ``signoff run
signoff/dambulla_pta_respin.toml --only`` by groups. The patched RTL was a
local copy for this run, synthesized with the project's synthesis script,
since the respin's RTL targets had not landed yet.

The stage found the decode nets by their function in the base netlist
(``held_address[3:2] == 0`` and ``held_address[15:4] != 0`` had two copies
each, ``start`` one), rewired 43 spare cells and routed 92 nets again in
about five seconds. The router cured five antenna violations on the new nets
with seven metal jumpers and added no cell.

================================= ======================== ========================
Figure                            Saturation               Station enable
================================= ======================== ========================
spare gates (limit 30)            13                       26 and 4 flops
cells added, removed, resized,    0                        0
moved
================================= ======================== ========================

The plan's cells were kept, with changes of form that keep its function:

- the row muxes take the inverted out-of-range flag from a strong inverter,
  with their inputs swapped
- a second strong inverter gives the sign to the two bits that saturate to it
- the read and write selects each get a strong inverter, and the write enable
  is a NAND and an inverter
- bit 4 of the row reaches the address mux inverted, so its mux takes the
  inverted code and the complement of the saturated value
- station 0's write data is taken from an inverter already on its way, so it
  needs no spare inverter

The first try placed the decode between the register port and the control
page and left weak spares on long nets: 3.36 ns of slew and -2.73 ns of setup
slack at ss. Gathering the decode, the disable flops and the read-back muxes
at the control page, tapping each input from its nearest copy and driving the
fanouts with strong inverters brought it to the figures below.

================================= =============== ===============
Figure                            Base            Respin
================================= =============== ===============
setup slack at ss (views)         +0.309          +0.047
setup slack at ss (sign-off)      +0.422 (r04)    +0.121
hold slack at ff (sign-off)       +0.124 (r04)    +0.124
momentum address slack at ss      +9.41           +7.48
nets rerouted (sign-off)          \-              147
router violations                 0               0
================================= =============== ===============

The worst respin paths run from the window tables through the read-back
muxes into ``read_data``. They rest on the SRAMs' typical view.

Layer XOR of the two GDS files, whole die, four minutes:

=========== ======== =========== ========
Layer       Shapes   Layer       Shapes
=========== ======== =========== ========
mcon        223      via2        432
met1        481      met3        315
via         617      via3        205
met2        528      met4        101
=========== ======== =========== ========

The 33 layers below mcon, and met5, via4 and every pin and label datatype,
show no difference.

Sign-off groups on this layout: equiv, frozen, placement, routing, antenna,
slack and clocks passed. ``electrical`` failed on 20 pins of 7 nets over the 0.5 ns
slew limit at ss (worst 0.78 ns), now listed in ``signoff/pending``:

- three write data inverters that reach copies of ``held_data`` 100 to
  300 um away through small inverters
- the read select's AND gate, which drives its strong inverter and the
  write NAND 100 um away
- the o21ai_0 that drives ``read_data[2]``, 34 um from the nearest spare mux
- the row bits 4 and 7, whose drivers are an inv_1 and a flop

rtl, crossings, structure, size, grid, macros, corners, parasitics, DRC and
LVS passed on the layout of commit 8bf34c8, which has the same cells
and connections and started the incremental route after the edits. ``rtl``
rests on random cycles for 652 of 24,992 compare points in the track fit.

A try that moved the read-back mux of bit 2 in front of a stronger input of
that o21ai_0 moved the miss onto the disable flop's output instead. The
bench, gatesim, coverage, mutants, power and IR were not run on the respin.

Slew burn-down
--------------

The misses were then taken net by net, each with its load read from the
flow's extraction of the respin (``report_net`` on the slow corner), and the
spare choice in ``flow/eco.tcl`` was changed at the cause:

- ``net2075``, the copy of ``held_data[3]`` that fed the data inverter, had
  156 fF of wire: its inv_4 stood 1 mm from the control page. Every copy of a
  held data bit runs 600 um or more from there, so the data is now inverted
  by a strong inverter beside the nearest copy, which then drives the long
  net.
- The read select (and2_1) carried a strong inverter and the write NAND of
  another group, 47 fF. It now drives its own group's strong inverter only,
  and the write gate is a MUX2 on the inverted read select, which drives its
  strong inverter better than a NOR2 did (0.60 ns).
- ``read_data[2]`` is loaded through an o21ai_0, which reached 0.68 ns with
  the 40 um to the nearest spare mux. Its read-back now goes in front of the
  gate's data input, from the disable flop of a group chosen beside it.
- The row muxes of the weakest drivers are chosen first, and a driver of
  size 1 gets the mux nearest to itself, so the flop of bit 7 and the inv_1
  of bit 4 keep their short nets. The strong inverters of the flag and sign
  stand two thirds of the way to the muxes, which balances the flag net
  against the ten select pins.

=============================================== ============ ================
Attempt                                         Pins > 0.5   Worst slew (ns)
=============================================== ============ ================
1, the plan's placement (first try)             \-           3.36
2, gathered at the control page (10ed801)       20           0.78
3, spares chosen by drive (5f5a275)             21           0.57
=============================================== ============ ================

Attempts 1 and 2 are sign-off figures, attempt 3 the flow's extraction at
ss (run r07 has its sign-off figure). Steps within attempt 3 traded one
net against another: placing the flag's inverter halfway moved the miss to
the select pins (0.58 ns), and a heavier penalty on long scan hops moved
the station group of bit 2 away from its gate (0.74 ns). What remains are
the flag's flop (sdfxtp_2) with its strong inverter, the sign's strong
inverter with the ten data inputs, and one disable flop whose scan hop and
strong inverter load it to 0.51 ns. The station enable has no gate left
for a repeater. The saturation has 17 left, and repeating the flag and the
sign with more strong inverters was not tried.

A fourth attempt, with inverter trees for the flag and the sign, row muxes
matched by cost and the write data inverters placed by strength, brought
every pin within the limit; it is recorded in r09.
