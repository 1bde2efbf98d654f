# DORADO-2SB slice

DORADO-2SB is one slice of the adaptive sideband and polarization separator
of a millimeter-wave receiver back end. It filters each channel-sample vector
of four complex 8-bit streams with its channel's 4x4 complex FIR, returns four
complex 12-bit outputs, and adapts the taps of one group of eight channels
against a reference stream. The slice serves 32 channels at one vector every
16 cycles, and the chip places it 64 times. This repository hardens it as
one flat block, `dorado`, on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Placed block](doc/images/dorado_placed.png)

The picture shows the placed block of commit 7c0e92d (run 2): tap banks on
the north edge, accumulator banks on the south edge, the overlap buffer in
the south-west corner, inputs on the west edge and outputs on the east edge.

## Status

The block is **not signed off**. The RTL, testbench, constraints and the
layout through the clock tree are in place. Routing, the GDS and the whole
sign-off run are open, and RTL freeze has not been declared.

The table gives each target of the specification against the measured
result, with the run (see `runs/runs.rst`) and the commit it comes from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | placed WNS +27.5 ps, after the tree +23.5 ps (no routed figure yet) | runs 2 and 3, 7c0e92d |
| Hold | met at SS and FF, 8 ps uncertainty | +5.6 ps at FF, +16.8 ps at SS, after the tree | run 3, 7c0e92d |
| Throughput | 16 cycles per vector | 16 (bench workload) | sign-off bench, d71ec5b |
| Latency | at most 28 cycles | 26 (bench workload) | sign-off bench, d71ec5b |
| Starting utilization | 56% | 55.9% at the floorplan (66.6% by sign-off's count) | run 2, 7c0e92d |
| Outline | at most 1.5:1, inputs west, output east | core 153.144 x 102.330 um, 1.486:1 | run 2, 7c0e92d |
| SLVT share | at most 35% of cells | 4.8% after the tree | run 3, 7c0e92d |
| Hold buffers | under 8% of cell area | 1,199 cells, about 2% | run 3, 7c0e92d |
| Static IR drop | 3% per rail | not measured | open |
| Register file | slack per read port and bounding box | not measured | open |
| Coverage | 90% of lines and branches | 100% of lines and branches | sign-off coverage, d71ec5b |
| Mutants | 26 of 30, 14 of 20 in control | passed, one survivor | sign-off mutants, d71ec5b |
| Planned size | about 50,000 cells | 29,807 cells at synthesis | run 1, 7c0e92d |

Open items:

- Routing, antennas, GDS, DRC, LVS, power, IR drop and sign-off timing on
  extracted parasitics have not been run.
- The project's own post-layout scripts (scan shift through the chains,
  four-state simulation after reset, register-file slack per port) are not
  in yet.
- Mutant survivor in the update engine's tap-read enable
  (`u_upd.tap_read_cycle` stuck at 1) has no test that catches it yet.
- The locked limits plan 100,000 cells, against the specification's 50,000
  and the 29,807 measured. The size check does not bind at either figure.
- The macros' gated clock branches arrive 23 to 39 ps early, short of the
  planned 40 ps.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow
through placement, the equivalence check of the placed netlist against the
RTL, the early sign-off of the placed layout and the floorplan check. It
takes about three minutes on 15 cores. `make cts` carries the layout on
through the clock tree.

The project needs the installed `signoff` command (the project's sign-off),
the in-house synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions, OpenROAD, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the slice RTL, one module per file, file list `rtl/files.f` |
| `macros/` | behavioural models of the three SRAM macros and the clock gate cell |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench |
| `constraints/` | constraints for modes `func` and `shift` |
| `tools/` | synthesis script, equivalence job and the tool commands |
| `flow/` | floorplan, power grid, scan, placement and clock tree stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, pipeline, verification, review and integration datasheets |
| `runs/` | table of runs and their records |
| `tests/cases/` | deliberately bad inputs for the project's own checks |
