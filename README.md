# DORADO-2SB slice

DORADO-2SB is one slice of the adaptive sideband and polarization separator
of a millimeter-wave receiver back end. It filters each channel-sample vector
of four complex 8-bit streams with its channel's 4x4 complex FIR, returns four
complex 12-bit outputs, and adapts the taps of one group of eight channels
against a reference stream. The slice serves 32 channels at one vector every
16 cycles, and the chip places it 64 times. This repository hardens it as
one flat block, `dorado`, on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Routed block](doc/images/dorado_routed.png)

The picture shows the routed block of runs 21 and 23: tap banks on the north
edge, accumulator banks on the south edge, the overlap buffer in the
south-west corner, the register file fenced at the centre, inputs on the
west edge and outputs on the east edge. The pink verticals over the macros
are the M5 straps that join their supply pins to the mesh.

## Status

RTL freeze was declared at commit 7c0e92d (29,807 cells at synthesis; core
153.144 x 102.330 um, die 155.304 x 104.490 um, 16,228 um2, at 56%
utilization as the specification defines it). The layout was closed again
under the final locked limits: clock-path and data-path transition limits
at SS, the static drop at each rail's worst bump offset, the outline held
as a goal, and hand-off views that every whole run rebuilds and compares.
The implementation report (`doc/implementation.rst`) gives the figures of
the layout in full, and the integration notes (`doc/integration.rst`) what
the chip needs.

Release 1.0 is commit ce57642 (`doc/release.rst`). The table gives each
target of the specification against the measured result. Every figure comes
from the release run, run 23, which rebuilt commit ce57642 from a clean
checkout and passed `make signoff` and `signoff run --release`, and from
the project's own checks in the same run. Its figures equal those of run
21 on the same layout (see `runs/runs.rst` and `runs/release.rst`).

| Target | Specification | Measured |
|---|---|---|
| Setup, SS, 5% OCV, 30 ps uncertainty | slack at least 0 in both modes | +50.5 ps in `func`, +5,452 ps in `shift` |
| Hold, SS and FF, 8 ps uncertainty | slack at least 0 in both modes | +6.9 ps at FF, +20.1 ps at SS |
| Port budgets | 400, 500 and 450 ps | met; port-register skew at most 10.2 ps |
| Throughput | 16 cycles per vector | 16 (bench workload) |
| Latency | at most 28 cycles | 26 (bench workload) |
| Starting utilization | 56% | 55.9% at the floorplan, 62.6% final (70.4% by sign-off's count) |
| Outline | at most 1.5:1, frozen at RTL freeze | 1.486:1, die 16,228 um2 (goal met), pin sides held by the floorplan check |
| Clock-path transition, SS | 75 ps on every pin of the tree | 59.5 ps at SS, 47.6 ps at TT, 46.0 ps at FF (both modes) |
| Data-path transition, SS | 150 ps | 105.3 ps in `func`, 111.1 ps in `shift` |
| SLVT share | at most 35% of cells | 7.2% of 36,414 cells |
| Hold buffers | under 8% of cell area | 2.64% |
| Static IR drop, TT, worst bump offset | 3% per rail | VDD 2.28%, VSS 1.91% |
| Power, TT workload | none (grid sized for it) | 45.1 mW, 27.7 mW of it in the macros |
| Register file slack per read port | reported | FIR ports 56 to 81 ps, gradient ports 135 to 151 ps |
| Register file placed box | reported | 47 x 22 um, fenced at the centre |
| Scan | 8 chains | 8 chains of 858 to 859 flip-flops, shift simulation passes |
| Routing and DRC | clean, signals M1 to M7 | 0 router markers, 0 DRC beyond the stock-block classes |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 |
| Planned size | 30,000 cells (sign-off's cell figure 60,000) | 29,807 at synthesis (29,798 by sign-off's count), 36,414 placed |

## Sign-off

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs the installed `signoff` command on the routed layout,
then the project's own checks and the read-back of the hand-off views. The
release run, run 23, did so from a clean checkout of commit ce57642 with an
empty build folder and ended `SIGNOFF PASS`, with every own check and
read-back passing, and `signoff run signoff/dorado.toml --release` passed
on the same build. Run 21 before it had failed only the sdc check, on a
design-wide slew bar that the configuration then asked for and no longer
does (`runs/final_closure.rst`). The recorded figures stand in
`runs/signoff.csv`, which `signoff run --record` writes, and run 23 held
to them. `signoff/pending` is empty.

What the verdict rests on, and what it leaves out:

- The three macros have typical-only timing views and no power model, so
  paths through them, the power and the drop are estimates, as sign-off
  notes.
- The kit ships no GDS for the macros, and ASAP7 has no LVS deck. DRC and
  LVS treat the macros as black boxes, and LVS traces metal and vias to the
  cells' pins without extracting devices. A whole run checks 36 of the
  die's 176 windows. Eight further draws were checked on the release build,
  and the nine draws together checked 124 of the 176 windows
  (`runs/drc_draws.rst`).
- The drop analysis feeds each rail at the bump sites of its worst offset
  of a 50 um grid, found in steps of 12.5 um (`runs/bump_offsets.rst`).
  Finer steps and mirrored copies of the slice were not swept.

Open items:

- `scan_out` is unknown after reset in mode `func` until traffic writes the
  last flip-flop of each chain. It is test data and the four-state check
  leaves it out, but chip integration must not read it outside test.
- The north macros' gated clocks lead the registers by 26 to 28 ps, short of
  the planned 40 ps, because a relay buffer keeps their branch within the
  clock-path transition limit. The south macros lead by 48 to 59 ps. Hold
  into the macros is met.
- The SS timing model reads `out_ready` 11.5 ps worse than sign-off, 8.3 ps
  of it because the layout tool's delay calculator adds a term for inputs
  that switch together, which sign-off's timer does not. The read-back check
  allows a model 25 ps worse and 10 ps better than sign-off.
- While adaptation is on and the reference stream is starved, packets wait
  too, so adaptation can only be switched off once a reference arrives
  (interface datasheet, section 5).
- The ECO stage exists and runs, but the final layout needed no change from
  it.
- DRC markers in the stock-block classes fall in 16 rule classes, against
  15 in run 13. Which class is new was not established, because run 13's
  counts by class were not kept. V4.M5.AUX.2 and M5.S.5 are the classes
  that the M5 straps over the macros could add to.
- One control mutant of 20 survives; it is argued unobservable from lockstep
  simulation (`doc/verification.rst`), and no formal proof was run.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow
through placement, the equivalence check of the placed netlist against the
RTL, the early sign-off of the placed layout and the floorplan check with
its bad input. It takes about three minutes on 15 cores. `make signoff`
took 15 minutes from a clean checkout in the release run. `make views`
writes the hand-off views (GDS, abstract LEF, Liberty for each corner,
netlist, SPEF and SDC) under `build/views`, and `make update-views` copies
the abstract and the Liberty views to `views/`, where sign-off's rebuilt
check holds them. `make ir-offsets` sweeps the drop over the bump grid's
offsets and `make drc-draws` runs DRC on four further draws of windows
(`DRC_SEEDS` names others).

The project needs the installed `signoff` command (the project's sign-off),
the in-house synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions, OpenROAD, Verilator, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the slice RTL, one module per file, file list `rtl/files.f` |
| `macros/` | behavioural models of the three SRAM macros and the clock gate cell |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench |
| `constraints/` | constraints for modes `func` and `shift` |
| `tools/` | synthesis script, equivalence job, tool commands and notes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and view stages |
| `scripts/` | the project's own checks, the bump-offset sweep and the DRC draws |
| `views/` | generated abstract LEF and Liberty views of the block, from `make update-views` |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, pipeline, verification, review, implementation and integration datasheets, release note |
| `runs/` | table of runs, their records and the recorded sign-off figures |
| `tests/cases/` | deliberately bad inputs for the project's own checks |
