# DORADO-2SB slice

DORADO-2SB is one slice of the adaptive sideband and polarization separator
of a millimeter-wave receiver back end. It filters each channel-sample vector
of four complex 8-bit streams with its channel's 4x4 complex FIR, returns four
complex 12-bit outputs, and adapts the taps of one group of eight channels
against a reference stream. The slice serves 32 channels at one vector every
16 cycles, and the chip places it 64 times. This repository hardens it as
one flat block, `dorado`, on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Routed block](doc/images/dorado_routed.png)

The picture shows the routed block of run 13: tap banks on the north
edge, accumulator banks on the south edge, the overlap buffer in the
south-west corner, the register file fenced at the centre, inputs on the
west edge and outputs on the east edge.

## Status

RTL freeze was declared at commit 7c0e92d (29,807 cells at synthesis; core
153.144 x 102.330 um, die 155.304 x 104.490 um, 16,228 um2, at 56%
utilization as the specification defines it). The layout is routed, and the
whole sign-off run ends SIGNOFF PASS (runs 10 and 13). "Sign-off" below says what
that verdict rests on and what stays open.

The table gives each target of the specification against the measured
result. Every figure comes from sign-off runs 12 and 13 or the project's own
checks on the same layout, the layout of commit 9463d0a, which adds the register
file region (see `runs/runs.rst` and `runs/register_file_region.rst`).

| Target | Specification | Measured |
|---|---|---|
| Setup, SS, 5% OCV, 30 ps uncertainty | slack at least 0 in both modes | +45.2 ps in `func`, +5,516 ps in `shift` |
| Hold, SS and FF, 8 ps uncertainty | slack at least 0 in both modes | +8.2 ps at FF, +21.4 ps at SS |
| Port budgets | 400, 500 and 450 ps | met; port-register skew at most 16.2 ps |
| Throughput | 16 cycles per vector | 16 (bench workload) |
| Latency | at most 28 cycles | 26 (bench workload) |
| Starting utilization | 56% | 55.9% at the floorplan, 60.2% final (69.0% by sign-off's count) |
| Outline | at most 1.5:1, inputs west, output east | 1.486:1, pin sides held by the floorplan check |
| SLVT share | at most 35% of cells | 6.2% of 34,126 cells |
| Hold buffers | under 8% of cell area | 2.76% |
| Static IR drop, TT | 3% per rail | VDD 2.40%, VSS 2.79% (bump-site assumption below) |
| Power, TT workload | none (grid sized for it) | 44.6 mW, 27.7 mW of it in the macros |
| Register file slack per read port | reported | FIR ports 50 to 72 ps, gradient ports 137 to 159 ps |
| Register file placed box | reported | 47 x 22 um, fenced at the centre |
| Scan | 8 chains | 8 chains of 858 to 859 flip-flops, shift simulation passes |
| Routing and DRC | clean, signals M1 to M7 | 0 router markers, 0 DRC beyond the stock-block classes |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 |
| Planned size | about 50,000 cells | 29,807 at synthesis, 34,126 placed |

## Sign-off

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs the installed `signoff` command on the routed layout,
and then the project's own checks. Run 13 ends `SIGNOFF PASS`, and the
project's own checks pass on the same layout
(`runs/register_file_region.rst`). The figures of that run stand in
`runs/signoff.csv`, which `signoff run --record` writes, and later runs are
held to them. `signoff/pending` is empty.

What the verdict rests on, and what it leaves out:

- The three macros have typical-only timing views and no power model, so
  paths through them and the drop are estimates, as sign-off notes.
- The kit ships no GDS for the macros, and ASAP7 has no LVS deck. DRC and
  LVS treat the macros as black boxes, and LVS traces metal and vias to the
  cells' pins without extracting devices. The DRC deck ran on 36 of the
  die's 176 windows, sign-off's default draw.
- The drop analysis is fed at bump sites assumed on a 50 um grid, in three
  rows a rail through the middle of the core. Other offsets of that grid
  were not run on the final mesh, and an earlier offset on a weaker mesh
  read 4%.

Open items:

- The locked limits plan 100,000 cells, against the specification's 50,000
  and the 29,807 measured, so sign-off's size check does not bind.
- `scan_out` is unknown after reset in mode `func` until traffic writes the
  last flip-flop of each chain. It is test data and the four-state check
  leaves it out, but chip integration must not read it outside test.
- The macros' gated clock branches arrive 23 to 39 ps before the registers,
  short of the planned 40 ps. Hold into the macros is met.
- While adaptation is on and the reference stream is starved, packets wait
  too, so adaptation can only be switched off once a reference arrives
  (interface datasheet, section 5).
- The ECO stage exists and runs, but the final layout needed no change from
  it.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow
through placement, the equivalence check of the placed netlist against the
RTL, the early sign-off of the placed layout and the floorplan check with
its bad input. It takes about three minutes on 15 cores. `make signoff`
takes about nine minutes and `make views` writes the hand-off views (GDS,
abstract LEF, Liberty for each corner, netlist, SPEF and SDC) under
`build/views`.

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, pipeline, verification, review and integration datasheets |
| `runs/` | table of runs, their records and the recorded sign-off figures |
| `tests/cases/` | deliberately bad inputs for the project's own checks |
