# DORADO-2SB slice

DORADO-2SB is one slice of the adaptive sideband and polarization separator
of a millimeter-wave receiver back end. It filters each channel-sample vector
of four complex 8-bit streams with its channel's 4x4 complex FIR, returns four
complex 12-bit outputs, and adapts the taps of one group of eight channels
against a reference stream. The slice serves 32 channels at one vector every
16 cycles, and the chip places it 64 times. This repository hardens it as
one flat block, `dorado`, on ASAP7 at 1.0 GHz and as a 1.1 GHz speed grade,
with nine SRAM macros.

![Routed block](doc/images/dorado_routed.png)

The picture shows the routed block of release 1.2 (run 37): tap banks on
the north edge, accumulator banks on the south edge, the overlap buffer in
the south-west corner, the register file fenced at the centre, inputs on
the west edge and outputs on the east edge. The pink verticals over the
macros are the M5 straps that join their supply pins to the mesh.

## Status

Release 1.2 is commit dd85311 (`doc/release.rst`). It signs off one layout
at two functional clocks: the specification's 1.0 GHz
(`signoff/dorado.toml`) and a 1.1 GHz speed grade (909 ps,
`signoff/dorado_1100.toml`). The grade's SDC differs from the 1.0 GHz one in
the period alone. Synthesis and layout are constrained at 909 ps, and `make
signoff` signs off the layout in both configurations and runs the project's
own checks and the read-back of the views against each period. The function,
the testbench, the reference model, the outline, the macro places and the
pins are those of release 1.1. The one RTL change writes the count of output
credits without an adder, for the timing model of `out_ready`. The three
findings of the release 1.1 review are fixed: the macros' clock lead (now
37.3 to 42.5 ps against the planned 40 ps), the worst data-path transition
(102.6 ps, from 141.4 ps) and the `V4.M5.AUX.2` DRC class (gone). Release
1.1 is commit f17ecc6 and release 1.0 is commit ce57642, and both stay
buildable.

RTL freeze was declared at commit 7c0e92d (core 153.144 x 102.330 um, die
155.304 x 104.490 um, 16,228 um2, at 56% utilization as the specification
defines it). The implementation report (`doc/implementation.rst`) gives
the figures of the layout in full, the integration notes
(`doc/integration.rst`) what the chip needs at each clock, and
`runs/speed_grade.rst` the runs of this release.

The table gives each target of the specification at both clocks. Every
figure comes from run 37, `make signoff` on the layout of commit 93a6793,
whose figures run 39 recorded and the release run, run 40, reproduced, and
from the project's own checks on the same layout, except the drop, which run
39 read at the worst bump offsets of run 38's sweep. Release 1.1's figure
follows in brackets where it changed. A target that does not depend on the
clock has one figure.

| Target | Specification | 1.0 GHz | 1.1 GHz grade (909 ps) |
|---|---|---|---|
| Power, TT workload | at most 41.0 mW | 37.17 mW (37.12) | 39.25 mW |
| Setup, SS, 5% OCV, 30 ps uncertainty | slack at least 0 in both modes | +124.9 ps in `func` (+67.1), +5,241 ps in `shift` | +33.9 ps in `func` (-23.9 on release 1.1's layout) |
| Hold, SS and FF, 8 ps uncertainty | slack at least 0 in both modes | +5.8 ps at FF, +17.8 ps at SS (+9.7) | the same |
| Clock gate enables, SS and FF | setup and hold met | setup +270.5 ps at SS (+288.9), hold +59.5 ps at FF (+61.0) | setup +179.5 ps at SS, hold the same |
| Port budgets | 400, 500 and 450 ps | met; port-register skew at most 9.5 ps in `func` (22.3 ps in `shift`, limit 500) | met, worst port slack +85.1 ps (`out_ready`) |
| Throughput | 16 cycles per vector | 16 (bench workload) | the same; the bench runs at 0.909 ns for power |
| Latency | at most 28 cycles | 26 (bench workload) | the same |
| Starting utilization | 56% | 57.0% at the floorplan (56.3), 65.3% final (72.0% by sign-off's count) | one layout |
| Outline | at most 1.5:1, frozen at RTL freeze | 1.486:1, die 16,228 um2 (goal met in both), pins at release 1.0's places | one layout |
| Clock-path transition, SS | 75 ps on every pin of the tree | 60.5 ps at SS (61.8), 46.4 ps at TT, 43.4 ps at FF | the same |
| Data-path transition, SS | 150 ps, by clock and on the design | 102.6 ps (141.4) | the same |
| Macros' clock lead | 40 ps (clock plan) | 37.3 to 42.5 ps on sign-off's extraction (south 68 to 74) | the same |
| SLVT share | at most 35% of cells | 8.9% of 38,329 cells (9.2%) | the same; the grade needed no more SLVT and no more leakage |
| Hold buffers | under 8% of cell area | 4.03% (3.14%) | the same |
| Static IR drop, TT, worst bump offset | 3% per rail | VDD 1.76%, VSS 1.64% (1.82%, 1.76%) | VDD 1.87%, VSS 1.76% |
| Register file slack per read port | reported | FIR ports 136 to 142 ps, gradient ports 156 to 175 ps | FIR ports 45 to 51 ps, gradient ports 65 to 84 ps |
| Register file placed box | reported | 47 x 22 um, fenced at the centre | one layout |
| Scan | 8 chains | 8 chains of 858 to 859 flip-flops, shift simulation passes | one layout |
| Routing and DRC | clean, signals M1 to M7 | 0 router markers, 0 DRC beyond the stock-block classes | one layout |
| Coverage | 90% of lines and branches | 100% of lines, 91.5% of branches | one RTL |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | one RTL |
| Planned size | 30,000 cells (sign-off's cell figure 60,000) | 29,972 at synthesis (29,962 by sign-off's count), 38,329 placed | one layout |

## Sign-off

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs the installed `signoff` command on the routed layout
in both configurations, and after each the project's own checks and the
read-back of the hand-off views against that configuration's period. Run
39 recorded the figures of both configurations into `runs/signoff.csv`
(`signoff run --record`) on the release layout and ended `SIGNOFF PASS` in
both (30 checks each). The release run of release 1.2, run 40, rebuilt
commit dd85311 from a clean checkout with an empty build folder and the
lock in place: `make signoff` ended `SIGNOFF PASS` in both configurations
(31 checks each), every own check and read-back passed at both clocks, and
`signoff run --release` passed in both (`runs/release.rst`). Its DEF equals
run 37's to the byte. Release 1.1's release run was run 31 on commit
f17ecc6. `signoff/pending` is empty.

What the verdict rests on, and what it leaves out:

- The three macros have typical-only timing views and no power model, so
  paths through them, the power and the drop are estimates, as sign-off
  notes.
- The kit ships no GDS for the macros, and ASAP7 has no LVS deck. DRC and
  LVS treat the macros as black boxes, and LVS traces metal and vias to the
  cells' pins without extracting devices. A whole run checks 36 of the
  die's 176 windows. On release 1.1's build eight further draws were
  checked, and the nine draws together checked 126 of the 176 windows
  (`runs/drc_draws.rst`). On release 1.2's layout the nine draws (run 41)
  also checked 126 of the 176 windows.
- The drop analysis feeds each rail at the bump sites of its worst offset
  of a 50 um grid, found in steps of 12.5 um at the grade's power
  (`runs/bump_offsets.rst`).
  Finer steps and mirrored copies of the slice were not swept.

Open items:

- 18 of the 212 branches are not covered: the hold arms of the gated
  registers' load conditions, which only scan shift reaches, and the bench
  holds `scan_en` at 0 (`doc/verification.rst`, section 8).
- The layout tool's timing-model writer appears to leave out paths across
  an arc between two outputs of one cell, such as the full adder's. Since
  the credit count lost its adder no port path crosses one, and the SS
  model reads `out_ready` 10.0 ps worse than sign-off at both clocks
  (`tools/README.rst`). A port path that came to cross one would again
  read better than sign-off, which the views' port timing check fails.
- The starting utilization of the 909 ps synthesis is 57.0%, at the edge of
  the floorplan check's 56 +- 1%. An RTL change that adds about 4 um2 of
  cells fails that check on the frozen outline (run 35).
- `scan_out` is unknown after reset in mode `func` until traffic writes the
  last flip-flop of each chain. It is test data and the four-state check
  leaves it out, but chip integration must not read it outside test.
- While adaptation is on and the reference stream is starved, packets wait
  too, so adaptation can only be switched off once a reference arrives
  (interface datasheet, section 5).
- The ECO stage trims the macros' clock lead, and its timing repair
  changed nothing on the final layout.
- One control mutant of 20 survives, the same as in release 1.0; it is
  argued unobservable from lockstep simulation (`doc/verification.rst`),
  and no formal proof was run.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow
through placement, the equivalence check of the placed netlist against the
RTL, the early sign-off of the placed layout in both configurations and the
floorplan check with its bad input. It takes about five minutes on 15
cores. `make signoff` took about 37 minutes on the layout of run 36, with
other runs beside it. `make worst-paths` groups the worst placed setup
paths by register bus, and `make path-classes` gives the worst slack of
each budget class of the specification from sign-off's SS timing
(`GRADE=1100` for the grade). `make views`
writes the hand-off views (GDS, abstract LEF, Liberty for each corner,
netlist, SPEF and SDC) under `build/views`, and `make update-views` copies
the abstract and the Liberty views to `views/`, where sign-off's rebuilt
check holds them. `make ir-offsets` sweeps the drop over the bump grid's
offsets, `make drc-draws` runs DRC on four further draws of windows
(`DRC_SEEDS="1 2 3 4 5 6 7 8"` runs eight) and `make drc-classes` counts a DRC run's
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
