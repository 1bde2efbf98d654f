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

The picture shows the routed block of release 2.0 (run 70's layout): tap
banks on the north edge, accumulator banks on the south edge, the overlap
buffer in the south-west corner, the register file fenced at the centre,
inputs on the west edge and outputs on the east edge. The pink verticals
over the macros are the M5 straps that join their supply pins to the mesh.

## Status

Release 2.1 adds a tall derivative of the slice beside the unchanged
release 2.0 block, for a chip whose slices stand in columns. It has the
same RTL, netlist, function, macros, clock, modes, port names and port
budgets in an outline taller than wide, 104.49 x 155.25 um (1.486:1,
16,222 um2). `make VARIANT=tall` lays it out in `build/tall` with
`flow/tall.tcl` read over the settings, `signoff/dorado_tall.toml` signs it
off at 1.0 GHz, and its views stand in `views/tall`. The floorplan keeps
the released data flow turned to the new proportions: the tap banks on the
north edge, the overlap buffer at R180 in the south-west corner, the
accumulator banks at R180 and MX in the rest of the south row and the
register file at the centre. Its scan chains are ordered by leaf and by
place within each leaf, its bump sites were swept again over the new die,
and its hold repair on the routed wires keeps 12 ps in hand (the run record
Runs 79 to 89, the tall derivative). Release 2.0's layout is unchanged:
`make base` still equals release run 75's DEF.

Release 2.1 is commit c70cd21. Its release run, run 90, rebuilt it from a
clean clone with an empty build folder, an empty HOME and the lock in
place. `make signoff` took 4,837 s and ended `SIGNOFF PASS` in all three
configurations (32 checks each for `dorado` and `dorado_1100`, 31 for
`dorado_tall`), with release 2.0's base equal to run 75's DEF, release
1.4's layout equal to run 66's, the derivative's DEF equal to run 89's and
all 96 of the project's own check lines and read-backs passing.
`signoff run --release` then passed in all three configurations, and every
figure equals its record in `runs/signoff.csv`.

Release 2.0 lays every layer of the block again, on the outline frozen at
RTL freeze and with release 1.0's pin places. Its function is release
1.4's, whose input grant lets a configuration packet pass a starved
reference stream (interface datasheet, section 5). The RTL is unchanged
since release 1.4, and the function now stands in ordinary cells rather
than as a metal-only ECO on release 1.3's base, so the layout has no ECO
gate and all 504 spare cells are free. The layout flow changes in three
places (the run record Release 2.0, the base laid again):

- Each of the register file's three window clock gates is split before the
  tree is built (`flow/gate_split.tcl`). The gate keeps the west half of
  its 256 registers and a copy on the same enable takes the east half, so
  the layout holds 84 clock gates where release 1.4 held 81.
- The scan chains are ordered by clock leaf once the tree is built, ahead
  of hold repair (`flow/scan_order.tcl`). The order is handed off as
  `views/dorado_scan_order.txt`, and test patterns must follow it.
- Hold repair treats only the ends that miss its margin of 8 ps, in the
  tree stage, on global routes and on the routed wires. It had padded ends
  that already met the margin, so on the first 2.0 layout (run 68) the
  buffer chains of the macros' write data and the port registers ended
  with a mean hold slack of 22.6 to 31.5 ps at FF against a margin of 5 ps.

These mend the three figures that release 1.4 could not change in metal:
the clock-tree pin slew falls from 72.5 to 59.4 ps at SS, the hold buffers
from 4.84% to 1.38% of cell area, and sign-off's clock skew from 29.0 to
23.1 ps. Both sign-off configurations hold the new layout's pins, pin order
and outline to release 1.4's with a `[frozen]` table, whose base layers and
placement are left out because every cell and wire is new. `make
release14` rebuilds release 1.4's layout from its own commit (fe82e9f) in
`build/release14` and stops unless its DEF equals release run 66's by
SHA-256 (`prior/release14.def.sha256`), and `make signoff` runs it every
time. The layout is signed off at the specification's 1.0 GHz
(`signoff/dorado.toml`) and at a 1.1 GHz speed grade (909 ps,
`signoff/dorado_1100.toml`), whose SDC differs in the period alone.

The testbench and the reference model are release 1.4's, and the lock
holds them again with the two limits files. The locked pending list of
the bench holds one row, `*`, while the base layers are rebuilt, and the
project lists no open item against it. Sign-off's `rtl` check now runs with
a patience of 3, since its last proof round stopped without a note under
the load of a whole run (run 71). The patch step of a metal-only ECO
(`flow/eco_patch.py`) refuses a patch that would tap a hold, delay or clock
cell's net or a scan-only net, and cuts a dropped term by tying an input
of a base gate before it takes new gates (run 72). Releases 1.4 (fe82e9f),
1.3 (ea9a741), 1.2 (dd85311), 1.1 (f17ecc6) and 1.0 (ce57642) stay
buildable from their commits.

RTL freeze was declared at commit 7c0e92d (core 153.144 x 102.330 um, die
155.304 x 104.490 um, 16,228 um2, at 56% utilization as the specification
defines it). The implementation report gives the figures of the layout in
full, the integration notes what the chip needs at each clock and where
the spare cells stand, and the run table the runs of each release.

The table gives each target of the specification at both clocks, and for
the tall derivative at 1.0 GHz. The derivative's figures come from run 89,
`signoff run --record` of `signoff/dorado_tall.toml` on the layout of
commit c060363, with the project's own checks and the views' read-back on
the same build and the bump sweep of run 86; the aims in its column are
those of the derivative's release. Every
figure comes from run 74, `signoff run --record` in both configurations on
run 70's layout with commit c6100dd, followed by the project's own checks
and the views' read-back at both clocks, and from run 73 for the drop
sweep. Release 1.4's figure (run 65, with run 63's or run 66's own checks)
follows in brackets where it changed. A target that does not depend on the
clock has one figure.

Release 2.0 is commit c6100dd. Its release run, run 75, rebuilt it from a
clean clone with an empty build folder, an empty HOME and the lock in
place. `make signoff` took 3,311 s and ended `SIGNOFF PASS` in both
configurations with 32 checks each (frozen and record included; antenna
and levels not applicable), with release 1.4's layout rebuilt equal to
release run 66's DEF and all 64 of the project's own check lines and
read-backs passing. `signoff run --release` then passed in both
configurations. The rebuilt DEF equals run 70's to the byte, and every
figure equals run 74's (the release record).

The head after release 2.0, commit 6b8ec72, no longer built the synthesized
netlist that both sign-off configurations read, and its clean `make
signoff` (run 77) ended SIGNOFF FAIL on size, equiv, gatesim and record in
both. Commit 2ed0a39 synthesizes the RTL in `make signoff` again and holds
the committed base netlist to that synthesis. Its clean `make signoff` from
an empty build folder with an empty HOME and the lock in place (run 78)
took 3,596 s and ended `SIGNOFF PASS` in both configurations with 32 checks
each, all 64 own check lines passing and every measured figure equal to
release 2.0's record (`runs/signoff_inputs.rst`).

| Target | Specification | 1.0 GHz | 1.1 GHz grade (909 ps) | Tall derivative, 1.0 GHz |
|---|---|---|---|---|
| Power, TT workload | at most 41.0 mW | 37.47 mW (37.51) | 39.58 mW (39.62) | 37.29 mW |
| Setup, SS, 5% OCV, 30 ps uncertainty | slack at least 0 in both modes | +123.1 ps in `func` (+126.0), +5,492.6 ps in `shift` (+5,443.1) | +32.1 ps in `func` (+35.0) | +120.9 ps in `func` (aim +60), +5,549.5 ps in `shift` |
| Hold, SS and FF, 8 ps uncertainty | slack at least 0 in both modes | +7.6 ps at FF (+6.9), +20.9 ps at SS (+18.7) | the same | +9.1 ps at FF (aim +6), +22.7 ps at SS |
| Clock gate enables, SS and FF | setup and hold met | 84 gates (81): setup +353.7 ps at SS (+352.2), hold +63.0 ps at FF (+58.4) | setup +262.7 ps at SS (+261.2), hold the same | 84 gates: setup +237.8 ps at SS, hold +63.2 ps at FF |
| Port budgets | 400, 500 and 450 ps | met, worst port slack +185.8 ps (`out_ready`, +154.0); port-register skew 12.3 ps in `func` (8.5), 12.4 ps in `shift` (16.0, limit 500) | met, worst port slack +94.8 ps (`out_ready`, +63.0) | met; port-register skew 6.0 ps in `func`, 10.9 ps in `shift` |
| Throughput | 16 cycles per vector | 16 (bench workload) | the same; the bench runs at 0.909 ns for power | 16 (bench workload) |
| Latency | at most 28 cycles | 26 (bench workload) | the same | 26 (bench workload) |
| Starting utilization | 56% | 56.4% at the floorplan with the spare cells, 63.8% final (66.2%), 71.1% by sign-off's count (72.5%) | one layout | 55.5% with the spare cells, 62.5% final, 71.0% by sign-off's count |
| Outline | at most 1.5:1, frozen at RTL freeze | 1.486:1, die 16,228 um2 (goal met in both) | one layout | taller than wide, 1.486:1, die 104.49 x 155.25 um, 16,222 um2 (at most 16,228) |
| Pins and outline | release 1.4's, sign-off's `[frozen]` check | 0 changes of pins, pin order and outline against release 1.4's layout | one layout | its own: `in_*`, `ref_*` west, `out_*` east, `clk`, `rst_n`, `scan_*` south (no `[frozen]` table) |
| Clock-path transition | 75 ps on every pin of the tree at SS (release 2.0's aim 65 ps) | 59.4 ps at SS (72.5), 51.4 ps at TT (61.9), 49.1 ps at FF (58.8), at `clkbuf_leaf_3_clk/A`, an ungated leaf buffer's input; register pins 29.6 ps at TT (49.2, sign-off, bar 60) | the same | 62.3 ps at SS (aim 65) at `clkbuf_leaf_4_clk/A` |
| Clock skew, SS | release 2.0's aim: at most 24 ps | 23.1 ps (29.0), latency 211.5 ps (218.3) | the same | 20.0 ps (aim 24), latency 215.2 ps |
| Data-path transition, SS | 150 ps, by clock and on the design | 97.4 ps (98.0) | the same | 95.2 ps |
| Macros' clock lead | 40 ps +- 8 (clock plan) | 35.6 to 42.7 ps (37.2 to 45.6) on sign-off's extraction | the same | 37.0 to 45.4 ps |
| SLVT share | at most 35% of cells | 10.2% of 35,925 cells (8.9% of 39,584) | the same | 10.0% of 35,594 cells |
| Hold buffers | under 8% of cell area (release 2.0's aim 3.0%) | 1.38%, 1,006 cells of 76.7 um2 (4.84%, 4,293 cells) | the same | 1.88%, 1,389 cells of 104.2 um2 (aim 3.0%) |
| Static IR drop, TT, worst bump offset | 3% per rail | VDD 1.74%, VSS 1.66% (1.82%, 1.81%) | VDD 1.84%, VSS 1.79% (1.93%, 1.93%) | VDD 2.37%, VSS 2.81% (swept over the new die) |
| Register file slack per read port | reported | FIR ports 130 to 144 ps (134 to 143), gradient ports 154 to 166 ps (156 to 184) | FIR ports 39 to 53 ps (43 to 52), gradient ports 63 to 75 ps (65 to 93) | FIR ports 136 to 150 ps, gradient ports 174 to 196 ps |
| Register file placed box | reported | 47 x 22 um, fenced at the centre | one layout | 36 x 30 um, fenced at the centre |
| Scan | 8 chains | 8 chains of 858 to 859 flip-flops ordered by clock leaf, shift simulation passes; the 48 spare flip-flops are off the chains; steps 26,833 um pin to pin (22,700) | one layout | 8 chains of 858 to 859 flip-flops by leaf and by place, shift passes, spares off; 15,846 um pin to pin |
| Spare cells | for metal-only fixes | 504 cells in 24 groups (66.5 um2), all 504 free (502), no placed cell more than 16.2 um from a group | one layout | 504 cells in 24 groups, all free, worst reach 18.5 um |
| Routing and DRC | clean, signals M1 to M7 | 0 router markers, 0 DRC beyond the stock-block classes (25,968 stock markers, 25,779) | one layout | 0 router markers, 0 DRC beyond the stock classes (25,174 stock markers) |
| Coverage | 90% of lines and branches | 100% of lines, 91.5% of branches | one RTL | one RTL |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | one RTL | one RTL |
| Planned size | 30,000 cells (sign-off's cell figure 60,000) | 28,643 at synthesis, 35,925 placed (39,584) | one layout | 28,643 at synthesis, 35,594 placed |

## Sign-off

`make signoff` synthesizes the RTL, holds the committed base netlist to
that synthesis, rebuilds every stage of both layouts from a clean checkout
to GDS and the hand-off views, rebuilds release 1.4's layout for the frozen
check (`make release14`), runs the installed `signoff` command on release
2.0's layout in both of its configurations and on the tall derivative's in
its own, and after each the project's own checks and the read-back of the
hand-off views against that configuration's period. Run 89 recorded the
tall derivative's figures (`signoff run --record`, `SIGNOFF PASS
dorado_tall: 30 passed; not applicable: frozen, antenna, levels, record`)
on the layout of commit c060363; the derivative has no `[frozen]` table,
since its outline and pins are its own. Run
74 recorded the figures of both configurations into `runs/signoff.csv`
(`signoff run --record`) on run 70's layout, and each ended `SIGNOFF PASS
dorado: 31 passed; not applicable: antenna, levels, record` (the same for
`dorado_1100`). The `frozen` check found no change of pins, pin order or
outline against release 1.4's rebuilt layout. Release 1.4's release run was
run 66 on commit fe82e9f, release 1.3's run 56 on commit ea9a741, release
1.2's run 40 on commit dd85311, release 1.1's run 31 on commit f17ecc6 and
release 1.0's run 23 on commit ce57642.

What the verdict rests on, and what it leaves out:

- The three macros have typical-only timing views and no power model, so
  paths through them, the power and the drop are estimates, as sign-off
  notes.
- The kit ships no GDS for the macros, and ASAP7 has no LVS deck. DRC and
  LVS treat the macros as black boxes, and LVS traces metal and vias to the
  cells' pins without extracting devices. A whole run checks 36 of the
  die's 176 windows.
- The project's own equivalence proves the placed netlist equal to the RTL
  (`make equiv`). On run 68's routed netlist, with the split gates, the
  tree and the new scan order, the same tool ended undecided, so the
  routed netlist rests on sign-off's `equiv` and `rtl` checks. The `rtl`
  check leaves 71 of 21,877 compare points to 64 random runs of 20,000
  cycles (run 74).
- The drop analysis feeds each rail at the bump sites of its worst offset
  of a 50 um grid, found in steps of 12.5 um on the 2.0 layout at both
  clocks' power (run 73, the run record Bump grid offsets). `VSS` is fed
  at the grade's worst offset, (12.5, 12.5) um, which reads 0.005 point
  under its worst at 1.0 GHz. Finer steps and mirrored copies of the slice
  were not swept.
- The project's own checks and the views' read-back ran after run 74 at
  both clocks, and all 64 of their lines passed (32 for each clock). They
  had first run on the same layout at 1.0 GHz in run 70, where the bench
  figures check failed because that partial sign-off ran no bench.

The DRC draws of seeds 1 to 8 on release 2.0's release run build (run 76)
checked 126 of the 176 windows with the default draw, and seeds 9 to 47 on
the same GDS (run 81) raised that to 154, with no violation and no marker
outside the stock classes in any draw (the DRC draw record). The other 22
windows lie over the overlap buffer and the tap banks of FIR lanes 0 to 2,
with few or no signal shapes, and the draw, which favours signal wiring,
reached none of them in 48 draws; they were not checked by DRC.

Open items:

- The start is 56.4% with the spare cells (4,998 um2 over 8,859 um2), less
  than 0.1 point under the 56.5% that the specification's 56% rounds to.
- 71 compare points of the `rtl` check rest on random runs (68 on release
  1.4's netlist). They are middle bits, 6 to 10, of the gradient lanes' 6
  by 8 products (`u_grad[*].u_lane.prod_*_q`). Split into partial products
  they proved in full in a synthesis-only trial, but the split adds 128
  registers and 84 um2, which would start the frozen outline at 57.4%, so
  it was not taken (run 71).
- The `rtl` check stops its last proof round after 120 s times the
  configuration's patience and then rests all 652 open points without a
  note. With `patience = 3` the round ended in both configurations of run
  74, which ran side by side, but a heavier load could still stop it.
- Release 2.0's order by clock leaf lengthens its scan steps by 18% pin to
  pin (26,833 against 22,700 um), because a leaf's registers are visited
  in their old order. The flow now orders within a leaf by place as an
  option, which the derivative uses (15,846 um); release 2.0's base layers
  keep their order.
- The hold buffers left are mostly on the macros' write data and the input
  port registers, by the block's plan: the macros' data inputs have a
  library hold time of 50 ps against a clock lead of 35 to 43 ps, and the
  input ports carry a minimum delay of 0 ps.
- 18 of the 212 branches are not covered: the hold arms of the gated
  registers' load conditions, which only scan shift reaches, and the bench
  holds `scan_en` at 0 (verification datasheet, section 8).
- The testbench does not time the credit term of the input grant: a copy
  of the RTL without it passes every run, since the interface gives no
  FIFO depth from which to time `in_ready`. Its `starved` run assumes that
  `ref_ready` is 1 while the reference FIFO is empty, and the goals of
  `stalls` were tried on the default seed only (the run record The
  testbench for a starved stream).
- A vector that waits for its reference holds every word behind it, a
  `MODE` write included, until the reference arrives or the slice is
  reset (interface datasheet, section 5).
- The layout tool's timing-model writer appears to leave out paths across
  an arc between two outputs of one cell, such as the full adder's. No
  port path crosses one, and the SS model reads `out_ready` 13.0 ps worse
  than sign-off at both clocks (172.8 against 185.8 ps at 1.0 GHz, run
  74), within the 25 ps that the views' port timing check allows
  (`tools/README.rst`). Run 83 traced the gap to the layout tool's delay
  term for inputs that switch together, on the output word's load mux,
  and to its extraction. A chip takes sign-off's figure (integration
  notes, section 5).
- `scan_out` is unknown after reset in mode `func` until traffic writes the
  last flip-flop of each chain. It is test data and the four-state check
  leaves it out, but chip integration must not read it outside test.
- One control mutant of 20 survives (`u_upd.tap_read_cycle`), the same as
  in release 1.0, and the mutant draw of seed 2 leaves a survivor in the
  update engine's overflow mask (`u_cfg.step_q[0]`). Both are argued
  unobservable (verification datasheet), and no formal proof was run.

Open items of the tall derivative:

- Its start is 55.5% with the spare cells, within the floorplan check's
  56 +- 1% and under 56.5%, 0.9 point under the released block's, because
  its macros stand against the core's edges.
- Its DRC was drawn on the release GDS with the default draw and seeds 1
  to 22 (run 91): 137 of its 176 windows, no violation and no marker
  outside the stock classes. The 39 windows left all lie over macros,
  which the draw seldom picks, and were not checked.
- `VSS` reads 2.81% of drop at its worst offset, 0.19 point under the
  limit, at the south-east half buffer of the macros' clock branch; the
  sweep (run 86) ran on the layout before the 12 ps hold margin.
- The views' read-back's small top reads the hold out of the derivative at
  -16.2 ps at SS (+70.5 ps for release 2.0). That check sets no bar on it,
  and it was not traced; sign-off's hold at the ports is met.
- Its layout is held to no digest, so it is not yet the base of a
  metal-only fix, and it was not laid out at the 1.1 GHz grade.
- The design review's risk for the released orientations in the south row
  did not show as overflow or markers in either candidate's first global
  route; the plan's orientations were taken for wire length and setup.

Release 1.4's open item on the DRC windows (1, 3) and (1, 4) of its ECO
nets no longer applies, since the layout is replaced.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks
(`function`), the flow through placement (`ci-flow`), the equivalence check
of the placed netlist against the base netlist (`equiv`), the early sign-off
of the placed layout in both configurations (`early`) and the floorplan
check with its bad input (`check-floorplan`, `check-floorplan-bad`). It then
builds the base layout from release 2.0's committed netlist and checks its
digest against release run 75's DEF (`base`), has the check refuse a moved
cell (`check-base-bad`), takes the final layout from the base (`final`) and
has the patch step refuse an unchanged netlist (`eco-patch-bad`). Last it
checks the sign-off inputs below and builds the tall derivative's
floorplan and placement, with the floorplan check on both
(`tall-floorplan`).

`make ci` took 383 s (6.4 minutes) through `.ci/run` on a clean clone of
commit 80c090a with an empty HOME, on the project's 15-core machine, and
453 s on commit 3b14ef1 with the DRC draws of run 76 beside it. With the
checks below and the tall derivative's floorplan it took 925 s on commit
c060363, beside a sign-off run, and 419 s on commit 375a85a, whose later
commits change only documents. `make signoff` took 3,311 s from an empty build folder in the release
run (run 75) and 3,596 s on commit 2ed0a39 (run 78), on a machine shared
with other layout runs.

CI also checks the inputs of sign-off that it can't run itself. `make
check-signoff-files` reads every sign-off configuration and make's
database, and fails when a configuration names a file under `build/` that
no prerequisite of `make signoff` builds, or any other file that git does
not track; its twin runs it on commit 6b8ec72 and is refused for the
synthesized netlist. `make check-base-netlist` holds `base/dorado.synth.v`
equal, line for line after the leading comment lines, to the synthesis of
the RTL (to release 2.0's sources synthesized again once `METAL_ECO=yes`),
and its twin draws one NAND2 as a NOR2 and is refused.

`make VARIANT=tall` builds the tall derivative the same way into
`build/tall`, and every layout target takes `VARIANT=tall` (`make
VARIANT=tall views`, `update-views`, `checks`, `check-views`, `picture`,
`ir-offsets`, `drc-draws`); `make tall` builds its files for sign-off from
the released block's make. A candidate takes its own settings file and
build folder (`FLOW_SETTINGS=flow/tall_released_orient.tcl
BUILD=build/tall_b`), and `scripts/south_row_map.py` maps the route stage's
overflow and router markers over the south row.

`make` builds the layout stage by stage into `build/base` and `build/final`,
and `make signoff` also rebuilds release 1.4's layout in `build/release14`
for the frozen check and for the patch step's twin that must refuse a hold
buffer's net (`make eco-patch-tap-bad`). After an RTL change, `METAL_ECO=yes`
makes `make final` map the difference onto the free spares. `make worst-paths` groups the worst placed setup paths by
register bus, and `make path-classes` gives the worst slack of each budget
class of the specification from sign-off's SS timing (`GRADE=1100` for the
grade). `make views` writes the hand-off views (GDS, abstract LEF, Liberty
for each corner, netlist, SPEF and SDC) under `build/views`, and `make
update-views` copies the abstract and the Liberty views to `views/`, where
sign-off's rebuilt check holds them, and writes the scan chain order to
`views/dorado_scan_order.txt`, which `make check-scan-order` holds to the
layout. `make scan-length` measures the chains' steps pin to pin and the
routed wire of the scan-only nets. `make area-by-unit` splits the
synthesized area by unit and cause, `make check-spares` counts the spare
cells from the floorplan to the final layout and lists those left free by
group, `make check-handoff-sdc` holds the hand-off SDC's port slacks to
sign-off's, and `make rounding-proof` proves the update engine's rounding
equal to release 1.2's for every input. `make clock-arrivals` lists the
registers' clock arrivals by clock gate branch on sign-off's SS
extraction, `make clock-net` traces one clock net, and `make
hold-buffer-paths` groups the hold buffers by the registers at the ends of
their paths. `make port-clock-paths` lists the port registers of mode
`func` farthest from the mean arrival with their clock paths, and `make
port-arcs` holds an input port's arcs in the SS model against the flat
paths that they stand for. `make ir-offsets` sweeps the drop over the bump grid's offsets
(`IR_CONFIG` names the configuration), `make drc-draws` runs DRC on eight
further draws of windows (`DRC_SEEDS` names others) and `make drc-classes`
counts a DRC run's markers by rule class. `make load-rates` reads a
sign-off power run's register power and load rates, `make gate-duty`
counts each clock gate's enable on the workload, and `make gates-open` runs
the bench with every gate held open.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree (with the window gate split, `flow/gate_split.tcl`, and the scan order by leaf, `flow/scan_order.tcl`), routing, repair, GDS and view stages, and the ECO patch step; the tall derivative's settings and macro plan (`flow/tall.tcl`, `flow/macros_tall.tcl`) |
| `scripts/` | the project's own checks, the scan step lengths (`scripts/scan_length.tcl`), the bump-offset sweep and the DRC draws |
| `views/` | generated abstract LEF and Liberty views of the block and the scan chain order (`views/dorado_scan_order.txt`), from `make update-views`; those of the tall derivative in `views/tall` |
| `prior/` | the SHA-256 digest of release 1.4's DEF, which `make release14` holds its rebuild to |
| `base/` | release 2.0's synthesized netlist (generated by `make base-netlist`) and the release run's DEF digest, the base of the next metal-only fix |
| `signoff/` | sign-off configurations (`dorado`, `dorado_1100`, `dorado_tall`) and the locked limits |
| `doc/` | specification, interface, pipeline, verification, review, implementation and integration datasheets, release note |
| `runs/` | table of runs, their records (release 2.0's in `runs/base_respin.rst`) and the recorded sign-off figures |
| `tests/cases/` | deliberately bad inputs for the project's own checks |
