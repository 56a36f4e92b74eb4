# Dambulla-PTA

Dambulla-PTA is the segment linker and the momentum and velocity fit of the
barrel muon track-finder ASIC. For one wheel-sector it takes four station
inputs of up to six segments per bunch crossing, links the inner stations'
seeds to the outer stations through window tables, fits curvature and inverse
velocity, cancels ghosts and sends the best two candidates of each crossing to
the muon sorter. It is one flat sky130hd block with seven SRAM macros, clocked
at 80.16 MHz, with full scan, clock gating and spare cells. It comes in two
revisions: the base, and a metal-only respin that adds curvature saturation
and a station-enable register with spare cells.

<img src="doc/layout.png" alt="Routed layout" width="480">

The picture (`make picture`, base layout of release 1.1's candidate) shows
the window tables T12 and T13 in the west column above the keep-out
(southwest), T23 and T24 in the south row, and the velocity table, momentum
table and T14 in the east column, with the placement density of the logic
between them.

## Status

Release 1.0 (tag `v1.0`) is the hand-off. Both its revisions are signed off:
SIGNOFF PASS in `--release` runs (r10) at commits `34a71e6` (base) and
`e2d0b0a` (respin), and again from an empty build at `81f87d2` (r11).

Release 1.1 set out to cut the clock and block power on both revisions
without more cell area. Its candidate, which the default flow now builds,
hangs the spare flops behind spare clock gates, keeps the builder's tree,
orders the chains by leaf and rebuilds the respin's station enable around
the opened spare gate (runs r18 and r19). It meets the block power and cell
area goals and every other sign-off check, but its clock network takes 6.72
mW against the goal of 6.5 mW, so no release 1.1 is tagged, and its port
registers sit 0.184 ns from the registers' mean, over the tree budget's 0.10
ns that release 1.0 met. The figures below come from commit `f733121` (run r19: `make signoff`
in a clean clone, whose layouts were built from an empty folder at `2cc26bf`,
the commit before, which changes no build input). Every other sign-off check
of both revisions passed, DRC, LVS, antennas and IR drop among them. The
project's checks passed but for two: the spare check, which passed when run
again on the same build with the fix of commit `619144d`, and the respin's
equivalence proof against the patched RTL, which ran out of its budget
beside the sign-off runs and, run again alone with two hours, had not ended
after 38 minutes when work stopped. It is open (run r19).

| Target (specification) | Limit | 1.1 base | 1.1 respin | 1.0 base | 1.0 respin |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN: clock power goal only | OPEN: clock power goal only | PASS | PASS |
| Setup at ss, 0.4 ns uncertainty | slack >= 0 | +0.193 ns | +0.192 ns | +0.422 ns | +0.110 ns |
| Hold at ff (also ss and tt) | slack >= 0 | +0.114 ns | +0.114 ns | +0.124 ns | +0.124 ns |
| Clock network power, workload at tt | at most 6.5 mW | 6.72 mW (missed) | 6.73 mW (missed) | 9.28 mW | 9.29 mW |
| Block power, workload at tt | at most 82.5 mW | 81.24 mW | 81.26 mW | 85.03 mW | 85.05 mW |
| Cell area | at most 579,661 um2 | 574,610 um2 | same cells | 579,661 um2 | same cells |
| Port register skew from the mean | 0.30 ns (sign-off); 0.10 ns in the tree's budget | 0.184 ns at ss (over the budget), 0.057 at ff | same tree | 0.089 ns, 0.040 | same tree |
| SRAM clock pins, offset from the registers' mean | at most 0.25 ns | 0.163 ns (ss), 0.072 (ff) | same tree | 0.241 ns | same tree |
| Spare cells | 2% of cell area, a group with a flop in every 100 um square | 5.7%, 338 groups, 11 spare gates | same cells | 5.54%, 338 groups | same cells |
| Spare gates for each respin change | at most 30 | \- | station enable 29 (with the opened gate), saturation 18 | \- | 30, 18 |
| Momentum address reserve | at least 3.0 ns at ss | 9.34 ns | 6.90 ns | 9.41 ns | 7.32 ns |
| Core clock buffers (tree target) | at most 700 | 1,542 (missed) | same tree | 1,405 | same tree |
| Levels from the pin to a register (tree target) | at most 9 | 11 to 19 (missed) | same tree | 12 to 16 | same tree |
| Mean insertion at ss (tree target) | at most 2.5 ns | 3.95 ns (missed) | same tree | 3.92 ns | same tree |
| Hold buffers (tree target) | at most 1,500 | 1,934 (missed): 36 port, 184 scan data, 1,714 functional | \- | 2,965 | \- |

The base meets the latency (16 cycles), throughput, port budgets, die area,
keep-out, full scan and clock gating as in release 1.0; the run r19 record
gives each check of both revisions. Power is on the workload at tt, 63.3 mW
of it in the SRAMs, whose typical views make power, drop and the paths
through the SRAMs estimates.

What limits the clock power: the spare flops' leaves now stop (their branches
take 0 mW on the workload), the gated branches take about 1 mW, and the part
of the tree that never stops, the builder's upper levels and the ungated
leaves of 969 registers, varies from build to build with small changes of the
placement, between 3.1 and 3.7 mW for the upper levels alone. Candidates of
run r18 gave 6.31 and 6.35 mW; the final layout, with a clock buffer at nine
SRAM clock pins and the spare gates' hold flops, 6.72 mW. A pass that sizes
the always-on buffers down to their edge was not put into the flow.

Open items:

- The clock power goal of release 1.1, 6.72 mW against 6.5 mW on both
  revisions (`signoff/pending`), and the four tree targets: the mean
  insertion target of 2.5 ns at ss is out of reach of this floorplan with any
  of the five structures tried (runs r12 to r19).
- The port registers' largest offset from the registers' mean is 0.184 ns at
  ss, over the 0.10 ns that the tree's budget in the specification allows
  for them; the sign-off limit of 0.30 ns and hold at every corner are met.
- The respin's equivalence to the patched RTL is not proved on the final
  layout: the proof ended undecided beside the sign-off runs, and its rerun
  alone had not ended at the stop (run r19). With the same setting it proved
  an earlier candidate's respin equivalent in 20 minutes (run r18). That
  setting covers operation from a reset of both clock domains with test mode
  off, since the opened spare gate's latch has no fixed state at power-up.
- Mutants: `compare_valid` without reset survives the default draw and
  `ghost_cancel` candidate bit 157 inverted survives the seed-2 draw. Neither
  changes anything at the ports (see the notes in the testbench).
- IR drop is fed at every met5 supply pin, so it is a block-only figure. DRC
  density was not checked.

The RTL is frozen at commit `93de21d`; the respin's changes are patches in
`eco/` that make applies to a copy. Timing is flat, because the block has no
hardened partition. The history of the release 1.1 candidates is in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the tools are installed, runs the sign-off command's function
checks (lock, design, bench, mutants, coverage) on the base and the lock,
design and bench checks on the respin's patched sources, synthesis and the
flow through global placement with its constraint, macro and supply checks,
an equivalence proof of that netlist against the RTL, the floorplan and scan
check with its bad input, the four-state reset check with its bad input, and
the sign-off command's early checks on the placed design.

    make signoff

rebuilds both revisions from an empty `build/` to GDS and their hand-off
views (GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC by mode; the
base's in `build/flow/views`, the respin's in `build/respin/flow/views`),
runs the sign-off command on `signoff/dambulla_pta.toml` and
`signoff/dambulla_pta_respin.toml` side by side, and the project's own checks
on both: layout and scan targets, port register skew, momentum address
reserve, scan shift through every chain, spare cells, the four-state reset
check on RTL and netlists, and for the respin the layer XOR against the base,
the spare count of each change, register-port resets across writes to
`STATION_ENABLE` and the equivalence proof against the patched RTL. Single
stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`,
`views`, `checks`, `clock-report`, `picture`, and for the respin
`respin-sources`, `respin-synth`, `respin-bench`, `respin`, `respin-checks`,
`check-station-reset` and `respin-equivalence`. Each stage reruns only when
the content of its inputs changes.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts, the
sky130A PDK with its SRAM macros, Verilator, Yosys, KLayout, Magic and
Netgen, and the team tools listed in `tools/README.rst`, which also says which
tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dambulla_pta` (frozen base) |
| `eco/` | the respin's RTL, model and testbench changes as patches |
| `tb/` | reference model and self-checking testbench |
| `tests/` | four-state, scan shift and station enable reset benches, bad inputs for the project's checks in `tests/cases/` |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and for the layout |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan, spare, clock, routing, view and respin ECO scripts |
| `scripts/` | the project's own layout checks, the respin's net finder, layer XOR and spare count |
| `signoff/` | sign-off configurations of both revisions, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, design review record |
| `runs/` | table and records of the deciding runs |
| `tools/` | tool commands, synthesis script and tool notes |
