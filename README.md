# DORADO-2SB slice

DORADO-2SB is one slice of the adaptive sideband and polarization separator
of a millimeter-wave receiver back end. It filters each channel-sample vector
of four complex 8-bit streams with its channel's 4x4 complex FIR, returns four
complex 12-bit outputs, and adapts the taps of one group of eight channels
against a reference stream. The slice serves 32 channels at one vector every
16 cycles, and the chip places it 64 times. This repository hardens it as one
flat block, `dorado`, on ASAP7 with nine SRAM macros, signed off at 1.0 GHz
and as a 1.1 GHz speed grade, and as two derivatives for chips whose slices
stand in columns: the tall one, and the paired one with seven macros for a
chip whose memory list has the 256x128 bank and not the 64-bit one.

![Routed block of release 2.0](doc/images/dorado_routed.png)

Release 2.0's routed block (run 70's layout), with the register file fenced
at the centre.

## Status

The block and both derivatives are signed off, and every target of the
specification is met. Release 3.0 is commit 50453ba. Its release run, run
114, rebuilt it from a clean clone and ended `SIGNOFF PASS` in all four
sign-off configurations, also with `signoff run --release`, with all 154
of the project's own check lines passing. The configurations are `dorado`
(1.0 GHz), `dorado_1100` (909 ps), `dorado_tall` and `dorado_paired` (the
derivatives at 1.0 GHz). Release 3.0 adds the paired tap bank derivative,
whose RTL pairs the four 64-bit tap banks into two 256x128 banks and whose
layout keeps release 2.1's outline and pins. Release 2.0's base layout
still equals release run 75's DEF, and the tall derivative's is now held
to release 2.1's.

The released block's figures come from run 74 (commit c6100dd), the tall
derivative's from run 89 (commit c060363) and the paired derivative's from
run 111 (commit 03e084c's configuration on the layout of commit d444aae).
Runs 112 and 114 reproduced every recorded figure. The DORADO-2SB release notes
give the history of each release (release 3.0 in section 1), and the
DORADO-2SB slice implementation report gives the figures in full.

The items below stay open. None of them fails a check, and the release notes
(section 1.4) give each with its cause.

- The start utilization is 56.4% in the block and the paired derivative, less than 0.1 point under the 56.5% that rounds to 56%.
- 71 compare points of sign-off's `rtl` check rest on random cycles, and the routed netlist's equivalence rests on its `equiv` and `rtl` checks.
- DRC is sampled (154 of 176 windows on release 2.0, 137 on the tall derivative, 125 on the paired one) and LVS extracts no device.
- The macros' timing and power views are typical only, so power, drop and macro paths are estimates.
- 18 of 212 branches are not covered (91.5%), and the tap read window mutant survives without a proof in both RTLs.
- `stalls` misses its block-end goal at six of seven seed draws besides its default.
- The grant check leaves open the grant edges at which a packet or a vector behind a block end may still wait.
- The SS timing model reads `out_ready` 13.0 ps worse than sign-off.
- `scan_out` is unknown after reset in mode `func`.
- The hold buffers left on the macros' write data and the input port registers stay by the block's plan.
- Both derivatives' `VSS` drop reads 2.81% and 2.88%, worst at the macros' south-east clock buffer.
- The derivatives have no 1.1 GHz grade, and the paired one's layout is held to no digest.

## Targets

The table gives each target of the specification with release 2.0's figures
at both clocks (run 74), the tall derivative's (run 89) and the paired
one's (run 111). Figures that include the macros' power or timing are
estimates.

| Target | Specification | Release 2.0, 1.0 GHz | 1.1 GHz grade | Tall | Paired |
|---|---|---|---|---|---|
| Setup, SS, `func` | slack at least 0 | +123.1 ps | +32.1 ps | +120.9 ps | +137.4 ps |
| Setup, SS, `shift` | slack at least 0 | +5,492.6 ps | the same | +5,549.5 ps | +5,566.6 ps |
| Hold, FF and SS | slack at least 0 | +7.6, +20.9 ps | the same | +9.1, +22.7 ps | +11.0, +25.3 ps |
| Port budgets | 400, 500, 450 ps | met, worst +185.8 ps | met, +94.8 ps | met | met |
| Throughput, latency | 16 cycles, at most 28 | 16, 26 | 16, 26 | 16, 26 | 16, 26 |
| Power, TT workload | at most 41.0 mW | 37.47 mW | 39.58 mW | 37.29 mW | 34.47 mW |
| Static IR drop, `VDD`, `VSS` | 3% per rail | 1.74%, 1.66% | 1.84%, 1.79% | 2.37%, 2.81% | 2.40%, 2.88% |
| Starting utilization | 56% | 56.4% | one layout | 55.5% | 56.4% |
| Outline | at most 1.5:1, frozen | 1.486:1, 16,228 um2 | one layout | 1.486:1 tall, 16,222 um2 | release 2.1's |
| SLVT share | at most 35% of cells | 10.2% | the same | 10.0% | 14.0% |
| Hold buffers | under 8% of cell area | 1.38% | the same | 1.88% | 2.21% |
| Clock-path transition, SS | 75 ps | 59.4 ps | the same | 62.3 ps | 58.2 ps |
| Data-path transition, SS | 150 ps | 97.4 ps | the same | 95.2 ps | 98.1 ps |
| Register file, read port setup | reported | 130 to 166 ps | 39 to 75 ps | 136 to 196 ps | 142 to 197 ps |
| Register file, placed box | reported | 47 x 22 um | one layout | 36 x 30 um | 36 x 30 um |
| Scan | 8 chains | shift passes | one layout | shift passes | shift passes |
| DRC | stock-block classes only | none beyond them | one layout | none beyond | none beyond |
| Coverage, mutants | 90%, 90%, 26 of 30 | 100%, 91.5%, 30 of 30 | one RTL | one RTL | 100%, 91.6%, 30 of 30 |

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks on both
RTLs, the flow through placement with its equivalence and early sign-off,
the floorplan checks, the base layout against release run 75's DEF, the
checks of sign-off's inputs, both derivatives' floorplans, the paired
netlist's proof against its RTL, the mutant proofs and the lockstep runs,
and has the checks refuse their bad inputs. It took 516 s on a clean clone
of commit 50453ba, beside release run 114.

The main targets are listed below. `tools/README.rst` lists every target with
its step.

| Command | Result |
|---|---|
| `make` | layout stage by stage into `build/base` and `build/final`, then the GDS |
| `make signoff` | every layout rebuilt to GDS and views, sign-off in all four configurations, own checks and read-back (5,202 s in run 114) |
| `make VARIANT=tall`, `make VARIANT=paired` | the same for a derivative in `build/tall` or `build/paired` |
| `make views`, `make update-views` | hand-off views in `build/views`, committed copies in `views/` |
| `make checks`, `make check-views` | the project's own checks, read-back of the views (`GRADE=1100` for the grade) |
| `make base`, `make release14` | release 2.0's base and release 1.4's layout, each held to its release DEF |
| `make final METAL_ECO=yes` | an RTL change mapped onto the free spare cells |
| `make picture` | placed and routed pictures in `doc/images` |

The project needs the machine's `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
KLayout, Yosys and Python 3. For the synthesis, layout, simulation and
equivalence tools, see `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | slice RTL, one module per file, file list `rtl/files.f`; `rtl/paired/` the paired derivative's |
| `macros/` | behavioural models of the SRAM macros and the clock gate |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench |
| `constraints/` | constraints of modes `func` and `shift` and of the grade |
| `flow/` | layout stages, ECO patch step, derivative's settings |
| `scripts/` | the project's own checks and reports |
| `tools/` | synthesis script, equivalence job, tool commands and notes |
| `signoff/` | sign-off configurations and locked limits |
| `views/` | abstract, Liberty and scan order (`views/tall`, `views/paired` with its SDC), from `make update-views` |
| `base/`, `prior/` | release 2.0's netlist (`make base-netlist`) and release DEF digests |
| `doc/` | specification, interface, pipeline, verification, review, implementation, integration, release notes |
| `runs/` | run table, run records and recorded sign-off figures |
| `tests/cases/` | bad inputs for the project's own checks |
