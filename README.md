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

The picture (`make picture`, base layout) shows the window tables T12 and T13
in the west column above the keep-out (southwest), T23 and T24 in the south
row, and the velocity table, momentum table and T14 in the east column, with
the placement density of the logic between them.

## Release 1.0

Release 1.0 is tagged `v1.0`. Both revisions are signed off: SIGNOFF PASS in
`--release` runs (r10) in a clean clone, the base's at commit `34a71e6` and
the respin's at commit `e2d0b0a`. Both judged the clone's one build, which
`make` brought up to date at `34a71e6`: only the respin's stage, its views
and checks ran again, since the base's inputs have not changed since r07.
The commit between the two runs records the respin's figures in
`runs/signoff.csv` (from its recording run, r09) and changes documents.
From an empty build at commit `81f87d2`, `make signoff
SIGNOFF_ARGS=--release` gave the same two passes and the same figures, with
every project check passed (r11). Later commits add the release 1.1 work
below behind flow variables that are off by default, and its goals; the
default flow's final netlists and DEFs of both revisions are still those of
release 1.0 byte for byte (checked at commit `07f1195`).

- **Base: SIGNOFF PASS** (r10; also r07 at `4b4c5a7`, the same layout), and
  every project check passed on the same build.
- **Respin: SIGNOFF PASS** (r10). Every slew is within 0.5 ns at ss since
  the fourth choice of spares (r09): the saturation's flag and sign go
  through trees of strong inverters, and the station enable's write data
  inverters stand where the drive strengths share the way. Its equivalence
  to the patched RTL, the frozen base layers, the layer XOR and the spare
  count passed.

| Target (specification) | Limit | Base | Respin | Run |
|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns setup uncertainty | 12.475 ns, slack >= 0 | +0.422 ns | +0.110 ns | r10 |
| Hold at ff (also ss and tt), 50 ps uncertainty | slack >= 0 | +0.124 ns | +0.124 ns | r10 |
| Scan shift mode at 20 MHz | slack >= 0 | met | met | r10 |
| Station input, candidate output and register-port budgets | 5.0, 6.2 and 22 ns | met, port skew 0.089 ns | met, port skew 0.089 ns | r10, r09 |
| Slew, capacitance, fanout | Liberty and 0.5 ns | met | met, worst rewired pin 0.492 ns | r10, r09 |
| Latency, segment input register to candidate output register | at most 18 cycles | 16 cycles | 16 cycles | bench `workload` |
| Throughput | 2 seeds per crossing per lane | 2.0 | 2.0 | bench `workload` |
| Static IR drop per rail, 5 mW per SRAM | at most 3% | 0.047% (estimate) | 0.047% (estimate) | r10 |
| Spare cells | at least 2% of cell area, a group with a flop in every 100 um square of free core | 5.54%, 338 groups | same cells | r10 |
| Spare gates for each respin change | at most 30 | \- | saturation 18, station enable 30 (26 gates, 4 flops) | r09 |
| Metal-only respin | no cell added, removed, resized or moved; no change below mcon | \- | 0 cells changed; layer XOR clean below mcon | r10, r09 |
| Die area (outline fixed at RTL freeze) | at most 5,640,000 um2 | 5,639,116 um2 | same | r10 |
| Utilization | 46% starting | 45.9% at the floorplan, 49.4% routed | same | r04, r09 |
| Southwest keep-out, 30% x 35% | no cells, no routing | 836.74 x 699.04 um, empty | same | r10, r09 |
| Full scan and clock gating | every flop in a chain | 9 chains (8 x 1,054 and 87 flops), 37 clock gates | same | r10, r09 |
| Momentum address reserve for the respin | at least 3.0 ns at ss | 9.41 ns | 7.32 ns after saturation | r07, r09 |
| Coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 100%, 99.4%; 29 of 30, 20 of 20 | 100%, 99.4%; 29 of 30, 20 of 20 | r10 |
| Planned size | about 37,000 cells | 32,831 synthesized at `LANES` = 2 (planned size corrected to about 33,000) | 32,480 (patched RTL, for its equivalence proof) | r10 |

Power on the workload is 85.0 mW at tt for the base and 85.1 mW for the respin, 63.3 mW of it in the SRAMs. The SRAMs have typical views only,
so power, drop and the paths through the SRAMs are estimates.

Closed in this release: the designed clock structure was measured against the
builder's tree and the builder's tree kept (r05), the base's whole sign-off
from a clean checkout, the respin's patched RTL, model and bench, its
gate-level plan and review, the metal-only ECO stage and its slews (r09),
its equivalence proof, layer XOR and spare count, the sign-off of both
revisions, and the hand-off views of both revisions.

Open items:

- Mutants: `compare_valid` without reset survives the default draw and
  `ghost_cancel` candidate bit 157 inverted survives the seed-2 draw. Neither
  changes anything at the ports (see the notes in the testbench).
- The station enable uses all 30 spare gates because station 1's write data
  comes from an inverter already in the base. A base rebuilt without such an
  inverter near the control page would need 31.
- The respin's margins are thin: setup +0.110 ns at ss (window table T23
  through the read-back muxes into `read_data`), and the output of station
  1's disable flop at 0.492 ns against the 0.5 ns slew limit.
- IR drop is fed at every met5 supply pin, so it is a block-only figure. DRC
  density was not checked.
- The release 1.1 targets below are missed (runs r12 to r14 and r16), and the
  clock and block power goals stand open in both configurations. The mean
  insertion target of 2.5 ns at ss is out of reach of this floorplan with
  any of the four tree structures tried. The designed tree
  still breaks the clock-pin slew at tt and the 0.5 ns slew on nets above
  the gates, the relaxed builder's tree leaves the SRAM clock pins up to
  0.35 ns early, and the respin has not been signed off on any new base.

## Release 1.1 targets (not met)

Release 1.1 set out to recover clock and hold power on both revisions. Its
goals stand in both sign-off configurations, and its tree targets in the
project's clock report (`make clock-report`, which reads the final layout at
ss and ff and fails while a target is missed). No layout met them all, so
release 1.0 above stays the hand-off, no release 1.1 is tagged, and the two
power goals are listed as open in `signoff/pending`. The default flow still
builds release 1.0's layout (its final netlist and DEF are unchanged), so a
sign-off run of main now ends SIGNOFF OPEN on those goals, with every other
check and every project check passed: `make signoff` from an empty build at
commit `53b18c0` (r17; before it r15 at `92834a0`), whose final layouts are
release 1.0's byte for byte.

| Release 1.1 target | Limit | Release 1.0 | Best candidate | Run |
|---|---|---|---|---|
| Clock network power, workload at tt | at most 6.5 mW | 9.28 mW | 7.30 mW (relaxed builder, E, whose SRAM pins end 0.35 ns early) | r14, r16 |
| Block power, workload at tt | at most 82.5 mW | 85.03 mW | 83.15 mW (E) | r14 |
| Cell area | at most 579,661 um2 | 579,661 um2 | 564,076 um2 (E) | r16 |
| Core clock buffers | at most 700 | 1,405 | 560 (designed tree, A, whose register edges reach 273 ps at tt); 973 (E) | r13, r14 |
| Levels from the pin to a register | at most 9 | 12 to 16 | 6 to 8 (gate copies, whose insertion is 4.06 ns); 7 to 9 (A, B) | r13, r16 |
| Mean insertion at ss | at most 2.5 ns | 3.92 ns | 3.29 ns (E) | r14, r16 |
| Hold buffers | at most 1,500 | 2,965 | 1,605 (designed tree with chains by leaf, C) | r13 |

Two flow variables hold the candidates, both off by default. `CLOCK_TREE =
relaxed` lets the builder's leaves carry the edge that sign-off allows at tt,
which passed sign-off's power, clock, electrical and slack checks with the
clock network 21% lower, but its SRAM clock pins end up to 0.35 ns before
the registers, and delaying them took the respin's read-back path below zero
(r14). `CLOCK_TREE = designed` places each clock gate at its registers and
builds leaves, drivers and upper levels by script (r12, r13), and
`CLOCK_TREE = cloned` does the same with a copy of each gate beside its
leaves in place of the drivers (r16). `SCAN_ORDER = leaf` orders the chains
by clock leaf after the tree, which cut the scan data hold buffers from 1,118
to 262 on the released tree (r13).
What limits the targets: at ss each buffer level of this floorplan takes
0.45 to 0.6 ns and a gate as much, and one pin on the south edge must reach
37 gates, or their copies, spread over the core, so a gated register needs
six stages, 2.7 to 3.6 ns; four tree structures gave 3.29 to 4.55 ns routed
(r12 to r14, r16). On the workload the gates are closed most of the time, so
the gated branches take only about 1 mW of the clock power; the rest is the
part of the tree that never stops, 8.0 mW in release 1.0 and 6.3 mW in E,
of which the leaves holding the 338 spare flops take about 3 mW
(`make clock-power`, r16).

The RTL is frozen at commit `93de21d`; the respin's changes are patches in
`eco/` that make applies to a copy. Timing is flat, because the block has no
hardened partition.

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
the spare count of each change and the equivalence proof against the patched
RTL. Single stages are `make synth`, `floorplan`, `place`, `cts`, `route`,
`finish`, `views`, `checks`, `clock-report`, `picture`, and for the respin `respin-sources`,
`respin-synth`, `respin-bench`, `respin`, `respin-checks` and
`respin-equivalence`. Each stage reruns only when the content of its inputs
changes.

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
| `tests/` | four-state and scan shift benches, bad inputs for the project's checks in `tests/cases/` |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and for the layout |
| `flow/` | flow settings and the floorplan, macro, pin, grid, scan, spare, clock, routing, view and respin ECO scripts |
| `scripts/` | the project's own layout checks, the respin's net finder, layer XOR and spare count |
| `signoff/` | sign-off configurations of both revisions, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, design review record |
| `runs/` | table and records of the deciding runs |
| `tools/` | tool commands, synthesis script and tool notes |
