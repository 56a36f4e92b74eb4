# Dambulla-PTA

Dambulla-PTA is the segment linker and the momentum and velocity fit of the
barrel muon track-finder ASIC. For one wheel-sector it takes four station
inputs of up to six segments per bunch crossing, links the inner stations'
seeds to the outer stations through window tables, fits curvature and inverse
velocity, cancels ghosts and sends the best two candidates of each crossing to
the muon sorter. It is one flat sky130hd block with seven SRAM macros, clocked
at 80.16 MHz, with full scan, clock gating and spare cells. It comes in three
revisions: the base, a metal-only respin that adds curvature saturation and
a station-enable register with spare cells, and a metal-only third stepping
on the respin that adds a seed quality cut (register `SEED_CUT`).

<img src="doc/layout.png" alt="Routed layout" width="480">

The picture (`make picture`, base layout of run r28) shows
the window tables T12 and T13 in the west column above the keep-out
(southwest), T23 and T24 in the south row, and the velocity table, momentum
table and T14 in the east column, with the placement density of the logic
between them.

## Status

The three revisions on main are signed off with every goal met: SIGNOFF PASS
for the base, the respin and the third stepping (run r28, commit `f01f364`),
and again in `make signoff` from a clean clone with an empty build folder at
commit `d2d9349`, which rebuilt the same layouts (run r28).
The base RTL carries the register port's reset rules of the interface: the
port settles for seven core cycles after a core reset before it takes a
request or acknowledges, the table row, data, weight number and pattern
registers load at the access start, and the access state returns to idle
whenever the synchronized request is low. The base is a new synthesis and
layout of that RTL, and the respin and the third stepping are metal-only
changes laid out again on it. `make check-core-reset-write`,
`check-table-reset`, `check-abandon-reset` and `check-reset-paths` pass on
the RTL and the final netlist or layout of all three.

Release 1.2 (tag `v1.2`, run r23) is the last tagged release. Its three
layouts predate the mend, so their register port can acknowledge during a
core reset, write a row that was not addressed when a core reset meets a
table write, and finish a request with the completion of an abandoned one.
Releases 1.1 and 1.0 (tags `v1.1` and `v1.0`) are older still. The
metal-only fourth stepping, which mended those three layouts, is no longer
built, since the base now carries its changes. Its patches
(`eco/core_settle.patch`, `port_load.patch`, `request_drop.patch`,
`stepping4_bench.patch`), scripts (`flow/settle_eco.tcl`,
`scripts/settle_nets.py`, `settle_netlist.py`, `settle_paths.tcl`,
`settle_plan.tcl`) and configuration (`signoff/dambulla_pta_stepping4.toml`,
`design_stepping4.json`) stay in the tree and run at commit `473739a`
(runs r24 to r27).

| Target (specification) | Limit | Base | Respin | Third stepping |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS |
| Setup at ss, 0.4 ns uncertainty | slack >= 0 | +0.240 ns | +0.237 ns | +0.239 ns |
| Hold at ff (also ss and tt) | slack >= 0 | +0.070 ns | +0.069 ns | +0.070 ns |
| Clock network power, workload at tt | at most 6.5 mW | 6.22 mW | 6.22 mW | 6.22 mW |
| Block power, workload at tt | at most 82.5 mW | 81.10 mW | 81.12 mW | 81.12 mW |
| Cell area | at most 579,661 um2 | 572,376 um2 | same cells | same cells |
| Port registers, offset from the registers' mean | 0.10 ns in the tree's budget; 0.30 ns at sign-off | +0.066 ns at ss, -0.042 at ff | same tree | same tree |
| SRAM clock pins, offset from the registers' mean | at most 0.25 ns | -0.069 to +0.179 ns at ss, at most +0.053 at ff | same tree | same tree |
| Mean insertion at ss, bound of the derates | at most 4.0 ns | 3.914 ns (sign-off) | same tree | same tree |
| Register spread (specification) | 0.40 ns at ss, 0.15 at ff | 0.514 ns, 0.155 (missed) | same tree | same tree |
| Spare cells | 2% of cell area, a group with a flop in every 100 um square | 5.72%, 338 groups, 11 spare gates | same cells | same cells |
| Spare gates for each metal-only change | at most 30 | \- | station enable 29 (25 gates and 4 flops, with the opened gate), saturation 19 | seed cut 22 (21 gates and 1 flop, with the opened gate), the respin's two as before |
| Nets routed anew against the respin | only the change's | \- | \- | 47: 20 new, 27 joined or split |
| Edge of every pin on the change's nets | at most 0.5 ns at ss | \- | 0.497 ns | 0.478 ns |
| Core reset assertion path to `reg_ack` | below 21.6 ns at ss | 19.281 ns | 19.287 ns | 19.295 ns |
| Momentum address reserve | at least 3.0 ns at ss | 9.54 ns | 7.01 ns | 7.01 ns |
| Core clock buffers (tree target) | at most 700 | 1,183 (missed) | same tree | same tree |
| Levels from the pin to a register (tree target) | at most 9 | 10 to 13 (missed) | same tree | same tree |
| Mean insertion at ss (tree target) | at most 2.5 ns | 3.88 ns (missed) | same tree | same tree |
| Hold buffers (tree target) | at most 1,500 | 2,001 (missed): 23 port, 197 scan data, 1,781 functional | \- | \- |

The figures are from run r28 on commit `f01f364`. The base meets the latency
(16 cycles), throughput, port budgets, die area, keep-out, full scan and
clock gating, and the run r28 record gives each check of the three
revisions. Power is on the workload at tt, 63.3 mW of it in the SRAMs, whose
typical views make power, drop and the paths through the SRAMs estimates.

Open items:

- Release 1.3 is not made: the three revisions have not been signed off
  together in one `make signoff SIGNOFF_ARGS=--release`.
- A core reset pulse of a few ns whose release lands within a few ns of a
  `clk_core` edge, before the reset's root reaches the request
  synchronizer's gate, is not covered by any check (design review X10), no
  back-annotated simulation was run, and `reg_rdata` may change before the
  acknowledge of an access held over a core reset, which the interface
  states. A held access issued at the very edge where the access state
  returns to idle is performed but never completed (design review Z3), which
  the interface allows.
- The third stepping's netlist for sign-off is the respin's synthesized
  netlist with the seed cut added as gates, because sign-off's proof of the
  layout against a fresh synthesis of the patched RTL left 144 fit registers
  undecided (run r22). The layout is proved equal to the patched RTL by the
  project's own proof (`make stepping3-equivalence`).
- The four tree targets: 1,183 clock buffers against 700, 10 to 13 levels
  against 9, 3.88 ns of mean insertion at ss against 2.5 ns, and 2,001 hold
  buffers against 1,500 (run r28). The insertion target is out of reach of
  this floorplan, with one clock pin on the south edge and 0.45 to 0.6 ns a
  stage at ss, for every structure tried (runs r12 to r21).
- The specification's register spread: 0.514 ns at ss and 0.155 ns at ff
  against 0.40 and 0.15 (run r28). Setup and hold are met with it.
- A second build with seed 2 of the global placer met the clock power goal
  but not the port registers' budget or the spread on release 1.1's base
  (run r21); it was not repeated on the mended RTL.
- Mutants: `compare_valid` without reset, `start` held at 0 in the settle
  count's idle term and `start` inverted in the access registers' load
  condition survive the base's draw (run r28), and `ghost_cancel` candidate
  bit 157 inverted survived the seed-2 draw. None changes anything at the
  ports (see the testbench's notes and design review X16 and Y7).
- IR drop is fed at every met5 supply pin, so it is a block-only figure. DRC
  density was not checked.

The base RTL last changed at commit `f5f0f62` (the register port's reset
rules); the changes of the respin and the third stepping are patches in
`eco/` that make applies to copies. Timing is flat, because the block has no
hardened partition. The history of the releases and their candidates is in
`runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the tools are installed, that `make signoff` reaches a rule for
every file the three sign-off configurations read and that every build file a
rule needs has a rule of its own (`check-signoff-inputs`, with two bad
inputs: the third stepping's netlist section moved below the signoff rule,
and no rule for the third stepping's final database), runs the sign-off
command's function checks (lock, design, bench, mutants, coverage) on the
base, the lock, design and bench checks on the respin's patched sources and
the lock, design, bench and mutants checks on the third stepping's, synthesis
and the flow through global placement with its constraint, macro and supply
checks, an equivalence proof of that netlist against the RTL, the floorplan
and scan check with its bad input, the four-state reset check with its bad
input, and the sign-off command's early checks on the placed design.

    make signoff

rebuilds the three revisions from an empty `build/` to GDS and their
hand-off views (GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC by
mode; the base's in `build/flow/views`, the others' in
`build/respin/flow/views` and `build/stepping3/flow/views`), runs the
sign-off command on the three configurations in `signoff/` and the project's
own checks on all three: layout and scan targets, the port registers' and
SRAM clock pins' offsets from the registers' mean, momentum address reserve,
scan shift through every chain, spare cells, the four-state reset check, for
each metal-only change the layer XOR against the base, the spare count of
every change, the nets routed anew, the change's edges and slack,
register-port resets across writes and the equivalence proof against the
patched RTL, and on every revision the core reset's assertion path and start
gate (`check-reset-paths`), the core reset sweep across register accesses
(`check-core-reset-write`), the core reset at table and weight writes
(`check-table-reset`) and register resets at held table and weight accesses
(`check-abandon-reset`), each on RTL and on the final netlist.
`scripts/run_schedule.py` starts each job only while the memory estimates of
the running ones stay within 40 GB: a sign-off run's process tree peaks at
21.6 GB until its routing check ends, 23 to 30 minutes in, and at 12.7 GB
after it, so at most two runs share the machine, and the check groups run one
at a time (about 3.5 GB each). The target needs about 48 GB of memory; from
an empty build folder it took 89 minutes on 15 cores, 6 of them to build the
layouts, with no run's process tree above 21.4 GB (run r28). The peak of
every job is printed at the end and kept in
`build/signoff_memory.tsv`. Single stages are `make synth`, `floorplan`,
`place`, `cts`, `route`, `finish`, `views`, `checks`, `clock-report`,
`clock-power`, `hold-margin` (hold slack of every endpoint on the
global-route estimate against the extraction at ss, tt and ff), `picture`,
and for the later revisions `respin-sources`, `respin-synth`,
`respin-bench`, `respin`, `respin-checks`, `check-respin-edges`,
`check-station-reset`, `respin-equivalence`, `stepping3-sources`,
`stepping3-bench`, `stepping3-plan`, `stepping3`, `stepping3-checks`,
`check-seed-cut-reset` and `stepping3-equivalence`. `make checks-bad`,
`respin-checks-bad`, `stepping3-checks-bad`, `check-reset-paths-bad`,
`check-core-reset-bad`, `check-table-reset-bad`, `check-abandon-reset-bad`
and the `-bad` proofs run the project's checks on their bad inputs, and
`PLACEMENT_SEED=2` builds with another seed of the global placer. Each stage
reruns only when the content of its inputs changes.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts, the
sky130A PDK with its SRAM macros, Verilator, Yosys, KLayout, Magic and
Netgen, and the team tools listed in `tools/README.rst`, which also says which
tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dambulla_pta` (the base) |
| `eco/` | the RTL, model and testbench changes of the respin and the third stepping as patches, and the fourth stepping's, which are not built |
| `tb/` | reference model and self-checking testbench |
| `tests/` | four-state, scan shift, register-port reset benches (across station-enable writes and at held table and weight accesses) and core reset benches (across register accesses and at table and weight writes), bad inputs for the project's checks in `tests/cases/` |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and for the layout |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan, spare, clock, routing and view scripts, and the ECO scripts of the respin and the third stepping (and the fourth stepping's, not built) |
| `scripts/` | the project's own layout checks, the net finders of the metal-only changes, the third stepping's netlist for sign-off, the reset path report, the sign-off schedule, layer XOR, spare count and routing difference |
| `signoff/` | sign-off configurations of the three revisions (and the fourth stepping's, not run), the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, design review record |
| `runs/` | table and records of the deciding runs |
| `tools/` | tool commands, synthesis script and tool notes |
