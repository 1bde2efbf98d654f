# DORADO-2SB slice

DORADO-2SB is one slice of the adaptive sideband and polarization separator
of a millimeter-wave receiver back end. It filters each channel-sample vector
of four complex 8-bit streams with its channel's 4x4 complex FIR, returns four
complex 12-bit outputs, and adapts the taps of one group of eight channels
against a reference stream. The slice serves 32 channels at one vector every
16 cycles, and the chip places it 64 times. This repository hardens it as
one flat block, `dorado`, on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Routed block](doc/images/dorado_routed.png)

The picture shows the routed block of release 1.1 (runs 28 and 31): tap
banks on the north edge, accumulator banks on the south edge, the overlap buffer in the
south-west corner, the register file fenced at the centre, inputs on the
west edge and outputs on the east edge. The pink verticals over the macros
are the M5 straps that join their supply pins to the mesh.

## Status

Release 1.2, a 1.1 GHz speed grade (909 ps) of the same layout, is in
progress and not yet released. The grade's sign-off configuration is
`signoff/dorado_1100.toml`, and `make signoff` signs off the one layout in
both configurations and runs the project's checks against each period.
Synthesis and layout now close at 909 ps. On the layouts of runs 33 and 34
sign-off's timing meets setup at the grade (+33.1 and +30.9 ps at SS, from
-23.9 ps on the release 1.1 layout) and at 1.0 GHz (+121.9 ps in run 34),
with hold met (+5.1 ps at FF). The macros' M5 strap vias are rule-clean
(the `V4.M5.AUX.2` class is gone on a trial layout), the macros' clock
branch is balanced to the planned 40 ps lead, and the worst data-path
transition fell to 94.6 ps on a trial layout. Still open for 1.2: a whole
sign-off of the merged layout in both configurations (run 33 failed
`rebuilt`, `record`, the clock slew check, which commit d5a1f04
addresses, and the views' port timing on `out_ready`, whose model reads
about 11 ps better than sign-off), the drop sweep at the grade's
power, the recorded figures, the views, the DRC draws, the release runs
and the documents. The figures and runs are in `runs/speed_grade.rst`.
The README's tables below still give release 1.1.

Release 1.1 is commit f17ecc6 (`doc/release.rst`). It gates the clocks of
5,009 of the 6,870 registers with 68 clock gates, on the load conditions
that the design already had, to lower the power of the TT workload from
45.06 mW to 37.12 mW against a goal of at most 41.0 mW. The function, the
testbench and the reference model are those of release 1.0, and the
outline, the macro places and the pins are held where release 1.0 put them.
The gating plan is in the specification (section 11.1) and its measurement
and layouts in `runs/clock_gating.rst`. Release 1.0 is commit ce57642,
which stays buildable.

RTL freeze was declared at commit 7c0e92d (core 153.144 x 102.330 um, die
155.304 x 104.490 um, 16,228 um2, at 56% utilization as the specification
defines it). Release 1.1 changes the RTL for power alone. The
implementation report (`doc/implementation.rst`) gives the figures of the
layout in full, and the integration notes (`doc/integration.rst`) what the
chip needs.

The table gives each target of the specification against the measured
result. Every figure comes from the release run, run 31, which rebuilt
commit f17ecc6 from a clean checkout and passed `make signoff` and
`signoff run --release`, and from the project's own checks in the same
run. Its layout equals run 28's to the byte, and its figures equal those
of runs 28 and 30 (`runs/runs.rst`, `runs/release.rst`). Release 1.0's
figure follows in brackets where it changed.

| Target | Specification | Measured |
|---|---|---|
| Power, TT workload | at most 41.0 mW | 37.12 mW, 27.67 mW of it in the macros (45.06) |
| Setup, SS, 5% OCV, 30 ps uncertainty | slack at least 0 in both modes | +67.1 ps in `func` (+50.5), +5,240 ps in `shift` |
| Hold, SS and FF, 8 ps uncertainty | slack at least 0 in both modes | +5.8 ps at FF (+6.9), +9.7 ps at SS (+20.1) |
| Clock gate enables, SS and FF | setup and hold met | worst enable setup +288.9 ps at SS, hold +61.0 ps at FF |
| Port budgets | 400, 500 and 450 ps | met; port-register skew at most 10.2 ps |
| Throughput | 16 cycles per vector | 16 (bench workload) |
| Latency | at most 28 cycles | 26 (bench workload) |
| Starting utilization | 56% | 56.3% at the floorplan, 64.3% final (71.4% by sign-off's count) |
| Outline | at most 1.5:1, frozen at RTL freeze | 1.486:1, die 16,228 um2 (goal met), pins at release 1.0's places |
| Clock-path transition, SS | 75 ps on every pin of the tree | 61.8 ps at SS, 52.0 ps at TT, 49.8 ps at FF (both modes) |
| Data-path transition, SS | 150 ps, by clock and on the design | 141.4 ps in both modes, at a scan input (105.3 in `func`, 111.1 in `shift`) |
| SLVT share | at most 35% of cells | 9.2% of 38,071 cells (7.2%) |
| Hold buffers | under 8% of cell area | 3.14% (2.64%) |
| Static IR drop, TT, worst bump offset | 3% per rail | VDD 1.82% (2.28%), VSS 1.76% (1.91%) |
| Register file slack per read port | reported | FIR ports 84 to 136 ps, gradient ports 113 to 161 ps |
| Register file placed box | reported | 47 x 22 um, fenced at the centre |
| Scan | 8 chains | 8 chains of 858 to 859 flip-flops, shift simulation passes |
| Routing and DRC | clean, signals M1 to M7 | 0 router markers, 0 DRC beyond the stock-block classes |
| Coverage | 90% of lines and branches | 100% of lines, 91.5% of branches (100%) |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 |
| Planned size | 30,000 cells (sign-off's cell figure 60,000) | 30,166 at synthesis (30,157 by sign-off's count), 38,071 placed |

## Sign-off

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs the installed `signoff` command on the routed layout,
then the project's own checks and the read-back of the hand-off views. The
release run, run 31, did so from a clean checkout of commit f17ecc6 with an
empty build folder and ended `SIGNOFF PASS` (31 checks), with every own
check and read-back passing, and `signoff run signoff/dorado.toml
--release` passed on the same build. The recorded figures stand in
`runs/signoff.csv`, which `signoff run --record` writes (run 30).
`signoff/pending` is empty.

What the verdict rests on, and what it leaves out:

- The three macros have typical-only timing views and no power model, so
  paths through them, the power and the drop are estimates, as sign-off
  notes.
- The kit ships no GDS for the macros, and ASAP7 has no LVS deck. DRC and
  LVS treat the macros as black boxes, and LVS traces metal and vias to the
  cells' pins without extracting devices. A whole run checks 36 of the
  die's 176 windows. Eight further draws were checked on the release
  build, and the nine draws together checked 126 of the 176 windows
  (`runs/drc_draws.rst`).
- The drop analysis feeds each rail at the bump sites of its worst offset
  of a 50 um grid, found in steps of 12.5 um (`runs/bump_offsets.rst`).
  Finer steps and mirrored copies of the slice were not swept.

Open items:

- 18 of the 212 branches are not covered: the hold arms of the gated
  registers' load conditions, which only scan shift reaches, and the bench
  holds `scan_en` at 0 (`doc/verification.rst`, section 8).
- The macros' clocks lead the registers by more than the planned 40 ps on
  the south edge, 68 to 74 ps on sign-off's extraction (north 36 to 39 ps),
  because the registers' mean arrival moved a gate later while the macros'
  branch stayed. Hold into the macros is easier for it; setup into them
  keeps over 600 ps.
- The layout tool's timing-model writer appears to leave out paths across
  an arc between two outputs of one cell, such as the full adder's. The
  final layout's worst `out_ready` path does not cross one, and the SS
  model reads `out_ready` 11.1 ps worse than sign-off, but a layout whose
  worst path crossed one read 12.2 ps better (run 27, `tools/README.rst`).
- The DRC markers of class V4.M5.AUX.2, which sign-off counts among the
  stock-block classes, lie on the via of the M5 straps over the macros and
  are the project's own (`runs/drc_classes.rst`). The gated layout adds no
  class.
- `scan_out` is unknown after reset in mode `func` until traffic writes the
  last flip-flop of each chain. It is test data and the four-state check
  leaves it out, but chip integration must not read it outside test.
- While adaptation is on and the reference stream is starved, packets wait
  too, so adaptation can only be switched off once a reference arrives
  (interface datasheet, section 5).
- The ECO stage exists and runs, but the final layout needed no change from
  it.
- One control mutant of 20 survives, the same as in release 1.0; it is
  argued unobservable from lockstep simulation (`doc/verification.rst`),
  and no formal proof was run.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow
through placement, the equivalence check of the placed netlist against the
RTL, the early sign-off of the placed layout and the floorplan check with
its bad input. It takes about three minutes on 15 cores. `make signoff`
took 16 minutes from a clean checkout in the release run. `make views`
writes the hand-off views (GDS, abstract LEF, Liberty for each corner,
netlist, SPEF and SDC) under `build/views`, and `make update-views` copies
the abstract and the Liberty views to `views/`, where sign-off's rebuilt
check holds them. `make ir-offsets` sweeps the drop over the bump grid's
offsets, `make drc-draws` runs DRC on four further draws of windows
(`DRC_SEEDS` names others) and `make drc-classes` counts a DRC run's
markers by rule class. `make load-rates` reads a sign-off power run's
register power and load rates, `make gate-duty` counts each clock gate's
enable on the workload, and `make gates-open` runs the bench with every
gate held open.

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
