# Dambulla-PTA

Dambulla-PTA is the segment linker and the momentum and velocity fit of the
barrel muon track-finder ASIC. For one wheel-sector it takes four station
inputs of up to six segments per bunch crossing, links the inner stations'
seeds to the outer stations through window tables, fits curvature and inverse
velocity, cancels ghosts and sends the best two candidates of each crossing to
the muon sorter. It is one flat sky130hd block with seven SRAM macros, clocked
at 80.16 MHz, with full scan, clock gating and spare cells for a metal-only
respin.

![Routed layout](doc/layout.png)

The picture (`make picture`, from run r04) shows the routed block: the window tables T12 and T13 in the west
column above the keep-out (dark, southwest), T23 and T24 in the south row,
and the velocity table, momentum table and T14 in the east column.

## Status

Figures below come from commit `30983f5` (run r04 in `runs/`, a full
`make signoff` from an empty build folder), except where a row names another
run. That run gave **SIGNOFF PASS** for the base design, and the project's
own checks passed on the same build. The lock is compared by CI on every
landing (it had nothing to compare in the release folder). The respin is not
built yet, so the hand-off of both revisions is still open.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns setup uncertainty | 12.475 ns, slack >= 0 | setup slack +0.422 ns | r04 |
| Hold at ff (also ss and tt), 50 ps uncertainty | slack >= 0 | hold slack +0.124 ns | r04 |
| Register-port clock and scan shift mode | 50 ns, slack >= 0 | setup +19.888 ns, hold +0.124 ns | r04 |
| Station input, candidate output and register-port budgets | 5.0, 6.2 and 22 ns | met (port skew 0.22 ns) | r04 |
| Latency, segment input register to candidate output register | at most 18 cycles | 16 cycles | r04, bench `workload` |
| Throughput | 2 seeds per crossing per lane | 2.0 | r04, bench `workload` |
| Static IR drop per rail, 5 mW per SRAM | at most 3% | 0.047% (VDD), 0.045% (VSS), estimate | r04 |
| Spare cells | at least 2% of cell area, a group with a flop in every 100 um square of free core | 5.5%, 338 groups, every free square | r04 |
| Utilization | 46% starting | 45.9% at the floorplan, 49.4% routed | r02, r04 |
| Southwest keep-out, 30% x 35% | no cells, no routing | 836.74 x 699.04 um, nothing inside | r04 |
| Full scan and clock gating | every flop in a chain | 9 chains (8 x 1,054 and 87 flops), 37 clock gates | r04 |
| Momentum address reserve for the respin | at least 3.0 ns at ss | 9.41 ns | r04 |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100%, 99.4%, 27 of 30 and 18 of 20 | r04 |
| Planned size | about 37,000 cells | 32,818 synthesized at `LANES` = 2 | r01 |

Power on the workload is 84.7 mW at tt, 63.3 mW of it in the SRAMs. The
SRAMs have typical views only, so power and drop are estimates.

Open items:

- The respin (saturation and station enable as a metal-only change with its
  own sign-off configuration, and the layer XOR) is not built.
- The locked limits plan 74,000 cells where the requirements estimate about
  37,000 (row `cells_limit` in `signoff/pending`).
- Mutants: the bench of r04 caught 27 of 30 and 18 of 20. The bench was
  then improved, and at commit `066f36e` it catches 29 of 30 and 20 of 20 on
  the default draw. The survivor (`compare_valid` never reset) changes
  nothing at the ports, because every crossing reloads that register before
  a lane reads it.

The RTL is frozen at commit `93de21d`. A change after it needs a reason from
a report, a review or a failing test. Timing is flat, because the block has
no hardened partition.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants,
coverage), synthesis and the flow through global placement with its
constraint, macro and supply checks, an equivalence proof of that netlist
against the RTL, the floorplan and scan check with its bad input, the
four-state reset check with its bad input, and the sign-off command's early
checks on the placed design.

    make signoff

rebuilds everything from an empty `build/` to GDS and the hand-off views
(GDS, LEF, Liberty at three corners, netlist, SPEF, SDC in `build/flow/views`)
and runs the sign-off command and the project's own checks. Single stages are
`make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `views`,
`checks` and `picture`. Each stage reruns only when the content of its inputs
changes.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts, the
sky130A PDK with its SRAM macros, Verilator, Yosys, KLayout, Magic and
Netgen, and the team tools listed in `tools/README.rst`, which also says which
tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dambulla_pta` |
| `tb/` | reference model and self-checking testbench |
| `tests/` | four-state and scan shift benches, bad inputs for the project's checks in `tests/cases/` |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and for the layout |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan, spare, clock, routing and view scripts |
| `scripts/` | the project's own layout checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, design review record |
| `runs/` | table and records of the deciding runs |
| `tools/` | tool commands, synthesis script and tool notes |
