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

The picture shows the routed block of release 1.3 (run 54): tap banks on
the north edge, accumulator banks on the south edge, the overlap buffer in
the south-west corner, the register file fenced at the centre, inputs on
the west edge and outputs on the east edge. The pink verticals over the
macros are the M5 straps that join their supply pins to the mesh.

## Status

Release 1.3 is commit ea9a741 (`doc/release.rst`). It signs off one layout
at two functional clocks: the specification's 1.0 GHz
(`signoff/dorado.toml`) and a 1.1 GHz speed grade (909 ps,
`signoff/dorado_1100.toml`), whose SDC differs in the period alone. Release
1.3 recovers cell area in synthesis (an RTL change in the update engine's
rounding and synthesis for area, 116 um2 less), puts 504 spare cells in 24
groups into the base layers for metal-only fixes, and tries such a fix on
them: `make eco-trial` maps a trial change onto the spares of the routed
base, and sign-off's `frozen`, `equiv`, slack, LVS and DRC checks pass on
it (`runs/eco_trial.rst`; the trial is not released). A slew limit of
45 ps at the register clock pins evens the tree's leaves into the register
file's fence, so the clock skew is 29.0 ps (33.7 ps in release 1.2). The
function, the testbench, the reference model, the outline, the macro
places, the pins and the locked limits are those of release 1.2. Releases 1.2 (dd85311),
1.1 (f17ecc6) and 1.0 (ce57642) stay buildable.

RTL freeze was declared at commit 7c0e92d (core 153.144 x 102.330 um, die
155.304 x 104.490 um, 16,228 um2, at 56% utilization as the specification
defines it). The implementation report (`doc/implementation.rst`) gives
the figures of the layout in full, the integration notes
(`doc/integration.rst`) what the chip needs at each clock and how its ECO
flow finds the spare cells, and `runs/runs.rst` the runs of each release.

The table gives each target of the specification at both clocks. Every
figure comes from run 54, `signoff run --record` in both configurations on
the layout of commit cf72324, and from the project's own checks on the same
layout. The release run, run 56, rebuilt commit ea9a741 from a clean clone
(`runs/release.rst`). Release 1.2's figure follows in brackets where
it changed. A target that does not depend on the clock has one figure.

| Target | Specification | 1.0 GHz | 1.1 GHz grade (909 ps) |
|---|---|---|---|
| Power, TT workload | at most 41.0 mW | 37.51 mW (37.17) | 39.62 mW (39.25) |
| Setup, SS, 5% OCV, 30 ps uncertainty | slack at least 0 in both modes | +126.0 ps in `func` (+124.9), +5,443 ps in `shift` | +35.0 ps in `func` (+33.9) |
| Hold, SS and FF, 8 ps uncertainty | slack at least 0 in both modes | +6.9 ps at FF (+5.8), +18.7 ps at SS (+17.8) | the same |
| Clock gate enables, SS and FF | setup and hold met | setup +352.2 ps at SS (+270.5), hold +58.4 ps at FF (+59.5) | setup +261.2 ps at SS (+179.5), hold the same |
| Port budgets | 400, 500 and 450 ps | met; port-register skew at most 8.5 ps in `func` (16.0 ps in `shift`, limit 500; 22.3 in release 1.2) | met, worst port slack +63.2 ps (`out_ready`) |
| Throughput | 16 cycles per vector | 16 (bench workload) | the same; the bench runs at 0.909 ns for power |
| Latency | at most 28 cycles | 26 (bench workload) | the same |
| Starting utilization | 56% | 56.4% at the floorplan with the spare cells (57.0% without), 66.2% final (72.5% by sign-off's count) | one layout |
| Outline | at most 1.5:1, frozen at RTL freeze | 1.486:1, die 16,228 um2 (goal met in both), pins at release 1.0's places | one layout |
| Clock-path transition, SS | 75 ps on every pin of the tree | 72.5 ps at SS (60.5), 61.9 ps at TT, 58.8 ps at FF; register pins 49.2 ps at TT (sign-off, bar 60) | the same |
| Data-path transition, SS | 150 ps, by clock and on the design | 98.0 ps (102.6) | the same |
| Macros' clock lead | 40 ps (clock plan) | 37.2 to 45.6 ps on sign-off's extraction (37.3 to 42.5) | the same |
| SLVT share | at most 35% of cells | 8.9% of 39,584 cells (8.9%) | the same |
| Hold buffers | under 8% of cell area | 4.84% (4.03%) | the same |
| Static IR drop, TT, worst bump offset | 3% per rail | VDD 1.82%, VSS 1.66% (1.76%, 1.64%) | VDD 1.93%, VSS 1.77% (1.87%, 1.76%) |
| Register file slack per read port | reported | FIR ports 134 to 143 ps, gradient ports 156 to 184 ps | FIR ports 43 to 52 ps, gradient ports 65 to 93 ps |
| Register file placed box | reported | 47 x 22 um, fenced at the centre | one layout |
| Scan | 8 chains | 8 chains of 858 to 859 flip-flops, shift simulation passes; the 48 spare flip-flops are off the chains | one layout |
| Spare cells | for metal-only fixes | 504 cells in 24 groups (66.5 um2), no placed cell more than 16.2 um from a group, all 504 at placement and at final | one layout |
| Routing and DRC | clean, signals M1 to M7 | 0 router markers, 0 DRC beyond the stock-block classes | one layout |
| Coverage | 90% of lines and branches | 100% of lines, 91.5% of branches | one RTL |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | one RTL |
| Planned size | 30,000 cells (sign-off's cell figure 60,000) | 28,775 at synthesis (29,972), 39,584 placed | one layout |

## Sign-off

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs the installed `signoff` command on the routed layout
in both configurations, and after each the project's own checks and the
read-back of the hand-off views against that configuration's period. Run
54 recorded the figures of both configurations into `runs/signoff.csv`
(`signoff run --record`) on the release layout and ended `SIGNOFF PASS` in
both (30 checks each). The release run of release 1.3 is run 56: commit
ea9a741 rebuilt from a clean clone with an empty build folder, where `make
signoff` and `signoff run --release` ended `SIGNOFF PASS` in both
configurations (31 checks each), with every own check and read-back
passing, run 54's figures and a DEF equal to run 54's
(`runs/release.rst`). Run 49 was the release run of an earlier
candidate, commit 9c53080, which no release takes since the clock tree
changed. Release 1.2's release run was run
40 on commit dd85311, release 1.1's run 31 on commit f17ecc6 and release
1.0's run 23 on commit ce57642.
`signoff/pending` is empty.

What the verdict rests on, and what it leaves out:

- The three macros have typical-only timing views and no power model, so
  paths through them, the power and the drop are estimates, as sign-off
  notes.
- The kit ships no GDS for the macros, and ASAP7 has no LVS deck. DRC and
  LVS treat the macros as black boxes, and LVS traces metal and vias to the
  cells' pins without extracting devices. A whole run checks 36 of the
  die's 176 windows, and eight further draws on the release run's layout
  (run 57) check more (`runs/drc_draws.rst`).
- The drop analysis feeds each rail at the bump sites of its worst offset
  of a 50 um grid, found in steps of 12.5 um at release 1.2's grade power
  (`runs/bump_offsets.rst`). The sweep was not run again on release 1.3's
  layout. Finer steps and mirrored copies of the slice were not swept.
- The ECO trial was judged by sign-off's `frozen`, `equiv`, `slack`,
  `electrical`, `lvs` and `drc` checks alone, with `--only`, since its
  change is not released and the locked bench is expected to fail on it.

Open items:

- The start is 56.43% with the spare cells, 0.07 point under the 56.5% that
  the specification's 56% rounds to: about 6 um2 more cells would start at
  57% as the specification rounds it.
- The project's clock slew check reads 72.5 ps at SS against its limit of
  75 ps, at the input of a leaf buffer behind the register file's first
  window gate. The register pin slew limit moved the tightest clock slew
  there from the register pins (57.5 ps at TT against sign-off's 60 ps in
  run 47), and why the gate's net is that slow was not traced.
- The register pin slew limit took 810 more hold buffers (4.84% of the
  cell area against 3.95% in run 47), which was not traced.
- The clock skew, 29.0 ps, is under release 1.2's 33.7 ps but above
  release 1.1's 19.6 ps (`runs/review_findings_13.rst`, section 7).
- 18 of the 212 branches are not covered: the hold arms of the gated
  registers' load conditions, which only scan shift reaches, and the bench
  holds `scan_en` at 0 (`doc/verification.rst`, section 8).
- The layout tool's timing-model writer appears to leave out paths across
  an arc between two outputs of one cell, such as the full adder's. No
  port path crosses one, and the SS model reads `out_ready` 7.7 ps worse
  than sign-off at the grade (`tools/README.rst`). A port path that came to
  cross one would again read better than sign-off, which the views' port
  timing check fails.
- `scan_out` is unknown after reset in mode `func` until traffic writes the
  last flip-flop of each chain. It is test data and the four-state check
  leaves it out, but chip integration must not read it outside test.
- While adaptation is on and the reference stream is starved, packets wait
  too, so adaptation can only be switched off once a reference arrives
  (interface datasheet, section 5).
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
cores. `make signoff` took about 45 minutes from an empty build folder
in run 56. `make worst-paths` groups the worst placed setup
paths by register bus, and `make path-classes` gives the worst slack of
each budget class of the specification from sign-off's SS timing
(`GRADE=1100` for the grade). `make views`
writes the hand-off views (GDS, abstract LEF, Liberty for each corner,
netlist, SPEF and SDC) under `build/views`, and `make update-views` copies
the abstract and the Liberty views to `views/`, where sign-off's rebuilt
check holds them. `make eco-trial` runs the metal-only ECO of the trial change in
`tests/cases/` on the routed base (`signoff/dorado_eco.toml` and
`signoff/dorado_eco_1100.toml` judge it), `make area-by-unit` splits the
synthesized area by unit and cause, `make check-spares` counts the spare
cells from the floorplan to the final layout, and `make
check-handoff-sdc` holds the hand-off SDC's port slacks to sign-off's, and
`make clock-arrivals` lists the registers' clock arrivals by clock gate
branch on sign-off's SS extraction, and `make rounding-proof` proves the
update engine's rounding equal to release 1.2's for every input.
`make ir-offsets` sweeps the drop over the bump grid's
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
