# Dambulla-PTA

Dambulla-PTA is the segment linker and the momentum and velocity fit of the
barrel muon track-finder ASIC. For one wheel-sector it takes four station
inputs of up to six segments per bunch crossing, links the inner stations'
seeds to the outer stations through window tables, fits curvature and inverse
velocity, cancels ghosts and sends the best two candidates of each crossing to
the muon sorter. It is one flat sky130hd block with seven SRAM macros, clocked
at 80.16 MHz, with full scan, clock gating and spare cells. It comes in four
revisions: the base, a metal-only respin that adds curvature saturation and
a station-enable register with spare cells, a metal-only third stepping
on the respin that adds a seed quality cut (register `SEED_CUT`), and a
metal-only fourth stepping on the third that keeps the register port from
acknowledging while the core is in reset, a core reset from writing a
table row or weight that was not addressed, and an access abandoned by a
register reset from finishing the master's next request.

<img src="doc/layout.png" alt="Routed layout" width="480">

The picture (`make picture`, base layout of release 1.1) shows
the window tables T12 and T13 in the west column above the keep-out
(southwest), T23 and T24 in the south row, and the velocity table, momentum
table and T14 in the east column, with the placement density of the logic
between them.

## Status

Release 1.2 (tag `v1.2`) is the hand-off. Its three revisions are signed off
with every goal met: SIGNOFF PASS in `--release` runs (r23) from a clean
clone with an empty build folder at commit `31829bd`; the commits after it
change only documents. The base and the
respin are release 1.1's layouts, rebuilt byte for byte. The third stepping
is a metal-only change on the respin's routed database: 22 spare cells
(21 gates and one flop, the opened spare gate included) add `SEED_CUT` at
0x0004, which keeps slot-0 segments of stations 1 and 2 with quality 1 to 3
from seeding (runs r22 and r23).
Release 1.1 (tag `v1.1`; base at `fa96c1f`, respin at `3d3498d`, r21) and
release 1.0 (tag `v1.0`, commit `2540a4f`, r10 and r11) stay signed off as
before.

| Target (specification) | Limit | 1.2 base | 1.2 respin | 1.2 third stepping | 1.0 base | 1.0 respin |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| Setup at ss, 0.4 ns uncertainty | slack >= 0 | +0.177 ns | +0.175 ns | +0.171 ns | +0.422 ns | +0.110 ns |
| Hold at ff (also ss and tt) | slack >= 0 | +0.081 ns | +0.081 ns | +0.081 ns | +0.124 ns | +0.124 ns |
| Clock network power, workload at tt | at most 6.5 mW | 6.35 mW | 6.36 mW | 6.36 mW | 9.28 mW | 9.29 mW |
| Block power, workload at tt | at most 82.5 mW | 80.90 mW | 80.92 mW | 80.93 mW | 85.03 mW | 85.05 mW |
| Cell area | at most 579,661 um2 | 570,294 um2 | same cells | same cells | 579,661 um2 | same cells |
| Port registers, offset from the registers' mean | 0.10 ns in the tree's budget; 0.30 ns at sign-off | +0.049 ns at ss, -0.038 at ff | same tree | same tree | 0.089 ns, 0.040 | same tree |
| SRAM clock pins, offset from the registers' mean | at most 0.25 ns | -0.084 to +0.156 ns at ss, -0.029 to +0.066 at ff | same tree | same tree | 0.241 ns | same tree |
| Mean insertion at ss, bound of the derates | at most 4.0 ns | 3.916 ns | same tree | same tree | 3.916 ns | same tree |
| Register spread (specification) | 0.40 ns at ss, 0.15 at ff | 0.473 ns, 0.154 (missed) | same tree | same tree | 0.352 ns, 0.100 | same tree |
| Spare cells | 2% of cell area, a group with a flop in every 100 um square | 5.74%, 338 groups, 11 spare gates | same cells | same cells | 5.54%, 338 groups | same cells |
| Spare gates for each metal-only change | at most 30 | \- | station enable 29 (with the opened gate), saturation 18 | seed cut 22 (with the opened gate and its flop), the respin's two as before | \- | 30, 18 |
| Nets routed anew against the respin | only the change's | \- | \- | 49: 20 new, 29 joined or split | \- | \- |
| Edge of every pin on the change's nets | at most 0.5 ns at ss | \- | see r09, r21 | 0.459 ns | \- | 0.492 ns |
| Read-back of `SEED_CUT` into read data bit 0 | setup slack >= 0 at ss | \- | \- | +1.705 ns | \- | \- |
| Momentum address reserve | at least 3.0 ns at ss | 9.34 ns | 7.14 ns | 7.14 ns | 9.41 ns | 7.32 ns |
| Core clock buffers (tree target) | at most 700 | 1,215 (missed) | same tree | same tree | 1,405 | same tree |
| Levels from the pin to a register (tree target) | at most 9 | 5 to 14 (missed) | same tree | same tree | 12 to 16 | same tree |
| Mean insertion at ss (tree target) | at most 2.5 ns | 3.92 ns (missed) | same tree | same tree | 3.92 ns | same tree |
| Hold buffers (tree target) | at most 1,500 | 1,903 (missed): 44 port, 144 scan data, 1,715 functional | \- | \- | 2,965 | \- |

The figures above are release 1.2's, from commit `31829bd`; the fourth
stepping's are from run r26, on the build of commit `bf101b8`, and run r27
gave the same figures for all four revisions in one `make signoff`. The base meets the latency (16 cycles), throughput, port budgets, die area,
keep-out, full scan and clock gating as in release 1.0; the run r23 record
gives each check of the three revisions. Power is on the workload at tt, 63.3 mW
of it in the SRAMs, whose typical views make power, drop and the paths
through the SRAMs estimates.

Open items:

- A core reset that falls while the completion of a performed access is on
  its way back to `clk_reg` leaves that completion in the done synchronizer.
  It can let `reg_ack` rise during the reset, after which the reset clears
  what a write set, acknowledge a read in the reset or after the release
  with data of no performance (zero for a table or weight read), and finish
  the master's next request. The interface rules this out. The base, the
  respin and the third stepping carry it (`make
  check-core-reset-write-older` fails on all three, runs r22 and r24), and
  the interface states it as a known deviation of those revisions. Software
  on them writes `CONTROL`, `STATION_ENABLE` and `SEED_CUT` again after a
  core reset, and discards the data of every read whose access met a core
  reset or was the next request after one that did, and reads again. The
  fourth stepping fixes it (below).
- A core reset whose assertion meets the `clk_core` edge that issues a table
  or weight write can let the port's row, data, weight number and write
  enables load apart, so that a row or weight that was not addressed is
  written. The base, the respin and the third stepping carry it (`make
  check-table-reset-older` fails on all three, run r25), and the interface
  states it as a known deviation of those revisions: software on them loads
  the tables and weights again after a core reset that met their loading.
  The fourth stepping fixes it (below).
- A register reset that abandons a table or weight access which the core
  holds while `BUSY` is 1 does not stop that access. The core performs it
  when `BUSY` falls, and its completion can finish the master's next
  request, which is then acknowledged before it is performed, a read with
  zero or data not its own. The base, the respin and the third stepping
  carry it (`make check-abandon-reset-older` fails on all three, run r26),
  and the interface states it as a known deviation of those revisions:
  software on them makes no request for 500 ns after `rst_reg_n` falls
  (`make check-abandon-reset-software` passes on all three with that wait;
  the bench's late completions come at most 112 ns after the fall, so the
  specification's 375 ns bound is derived, not reached). The fourth
  stepping fixes it (below).
- The fourth stepping (`make stepping4`, runs r24 to r26) settles the
  register port after a core reset, loads the access registers at the
  access start, and returns the access state to idle whenever the request
  is low, so that an abandoned access never completes later. It is built,
  checked and proved equal to its patched RTL, and its own sign-off run
  gives SIGNOFF PASS (setup +0.161 ns, hold +0.081 ns, clock power 6.37 mW,
  block power 80.95 mW, 24 spare gates with the opened gate and 3 flops,
  the last change by two pin moves and no spare, run r26). `make signoff`
  from a clean checkout with an empty build folder signs off all four
  revisions with SIGNOFF PASS and passes the project's checks (run r27).
  Release 1.3 is not made: the four revisions have not been signed off
  together in one `make signoff SIGNOFF_ARGS=--release`. A core reset pulse of a
  few ns whose release lands within a few ns of a `clk_core` edge is not
  covered by any check (design review X10), and `reg_rdata` may change
  before the acknowledge of an access held over a core reset, which the
  interface states.
- The third stepping's netlist for sign-off is the respin's synthesized
  netlist with the seed cut added as gates, because sign-off's proof of the
  layout against a fresh synthesis of the patched RTL left 144 fit registers
  undecided (run r22). The layout is proved equal to the patched RTL by the
  project's own proof (`make stepping3-equivalence`).
- The four tree targets: 1,215 clock buffers against 700, 5 to 14 levels
  against 9, 3.92 ns of mean insertion at ss against 2.5 ns, and 1,903 hold
  buffers against 1,500 (run r21). The insertion target is out of reach of
  this floorplan, with one clock pin on the south edge and 0.45 to 0.6 ns a
  stage at ss, for every structure tried (runs r12 to r21).
- The specification's register spread: 0.473 ns at ss and 0.154 ns at ff
  against 0.40 and 0.15, after the sizing, the routed port passes and the
  split clock nets (run r21). Setup and hold are met with it.
- A second build with seed 2 of the global placer meets the clock power
  goal (6.02 mW) and sign-off's timing, but leaves its port registers 0.136
  ns from the registers' mean by the flow's measure, over the 0.10 ns
  budget, and its registers spread over 0.49 ns at ss (run r21). The routed
  port pass does not settle on every placement.
- Mutants: `compare_valid` without reset survives the default draw and
  `ghost_cancel` candidate bit 157 inverted survives the seed-2 draw. Neither
  changes anything at the ports (see the notes in the testbench). In the
  fourth stepping, `start` held at 0 in the settle count's idle term and
  `start` inverted in the access registers' load condition survive too, for
  the reasons in design review X16 and Y7.
- IR drop is fed at every met5 supply pin, so it is a block-only figure. DRC
  density was not checked.

The RTL is frozen at commit `93de21d`; the changes of the respin and the
third and fourth steppings are patches in `eco/` that make applies to copies. Timing is flat, because the block has no
hardened partition. The history of the releases and their candidates is in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the tools are installed, that `make signoff` reaches a rule for
every file the four sign-off configurations read and that every build file a
rule needs has a rule of its own (`check-signoff-inputs`, with two bad
inputs: the fourth stepping's netlist variable defined below the signoff
rule, and no rule for the third stepping's final database), runs the sign-off command's function
checks (lock, design, bench, mutants, coverage) on the base and the lock,
design and bench checks on the respin's patched sources, the lock, design,
bench and mutants checks on the third and fourth steppings' patched sources, synthesis and the
flow through global placement with its constraint, macro and supply checks,
an equivalence proof of that netlist against the RTL, the floorplan and scan
check with its bad input, the four-state reset check with its bad input, and
the sign-off command's early checks on the placed design.

    make signoff

rebuilds the four revisions from an empty `build/` to GDS and their
hand-off views (GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC by
mode; the base's in `build/flow/views`, the others' in
`build/respin/flow/views`, `build/stepping3/flow/views` and
`build/stepping4/flow/views`), runs the sign-off command on the four
configurations in `signoff/` and the project's own checks on all four:
layout and scan targets, the port registers' and SRAM clock pins' offsets
from the registers' mean, momentum address reserve, scan shift through every
chain, spare cells, the four-state reset check, and for each metal-only
change the layer XOR against the base, the spare count of every change, the
nets routed anew, the change's edges and slack, register-port resets across
writes, the equivalence proof against the patched RTL, and for the fourth
stepping the core reset sweep on RTL and on its final netlist
(`check-core-reset-write`), the core reset at table and weight writes
(`check-table-reset`) and register resets at held table and weight
accesses (`check-abandon-reset`). `scripts/run_schedule.py` starts each job only
while the memory estimates of the running ones stay within 40 GB: a
sign-off run's process tree peaks at 21.6 GB until its routing check ends,
23 to 30 minutes in, and at 12.7 GB after it, so at most two runs share the
machine, and the check groups run one at a time (about 3.5 GB each). The
target needs about 48 GB of memory; from an empty build folder it took 91
minutes on 15 cores, 6 of them to build the layouts, with no run's process
tree above 23.4 GB (run r27), longer when other work holds memory. The peak of every job is printed at the end and kept in
`build/signoff_memory.tsv`. Single stages are `make synth`, `floorplan`,
`place`, `cts`, `route`, `finish`, `views`, `checks`, `clock-report`,
`clock-power`, `hold-margin` (hold slack of every endpoint on the
global-route estimate against the extraction at ss, tt and ff), `picture`,
and for the later revisions `respin-sources`, `respin-synth`,
`respin-bench`, `respin`, `respin-checks`, `check-station-reset`,
`respin-equivalence`, `stepping3-sources`, `stepping3-bench`,
`stepping3-plan`, `stepping3`, `stepping3-checks`, `check-seed-cut-reset`,
`stepping3-equivalence`, `stepping4-sources`, `stepping4-bench`,
`stepping4-plan` (the nets of the change measured on the third stepping),
`stepping4`, `stepping4-checks`, `check-core-reset-write`,
`stepping4-equivalence`, `check-table-reset`, `check-abandon-reset`, and
`check-core-reset-write-older`, `check-table-reset-older` and
`check-abandon-reset-older` (listed misses of the three earlier
revisions), and `check-abandon-reset-software` (the three earlier revisions
with the interface's software action). `make checks-bad`, `respin-checks-bad`,
`stepping3-checks-bad`, `stepping4-checks-bad`, `check-core-reset-bad`,
`check-table-reset-bad`, `check-abandon-reset-bad` and the `-bad` proofs run the project's checks on their bad inputs, and
`PLACEMENT_SEED=2` builds with another seed of the global placer. Each stage
reruns only when the content of its inputs changes.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts, the
sky130A PDK with its SRAM macros, Verilator, Yosys, KLayout, Magic and
Netgen, and the team tools listed in `tools/README.rst`, which also says which
tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dambulla_pta` (frozen base) |
| `eco/` | the RTL, model and testbench changes of the respin and the third and fourth steppings as patches |
| `tb/` | reference model and self-checking testbench |
| `tests/` | four-state, scan shift, register-port reset benches (across station-enable writes and at held table and weight accesses) and core reset benches (across register accesses and at table and weight writes), bad inputs for the project's checks in `tests/cases/` |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and for the layout |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan, spare, clock, routing and view scripts, and the ECO scripts of the respin and the third and fourth steppings |
| `scripts/` | the project's own layout checks, the net finders of the metal-only changes, the later steppings' netlists for sign-off, the sign-off schedule, layer XOR, spare count and routing difference |
| `signoff/` | sign-off configurations of the four revisions, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, design review record |
| `runs/` | table and records of the deciding runs |
| `tools/` | tool commands, synthesis script and tool notes |
