.. ==========================================================================
.. release.rst
.. DORADO-2SB release notes
.. ==========================================================================

==========================
DORADO-2SB release notes
==========================

1 Release 1.3
=============

1.1 Release
-----------

Release 1.3 is commit ea9a741. It recovers cell area in synthesis, puts
504 spare cells into the base layers, tries a metal-only ECO on them, and
fixes the findings of the release 1.2 review. The function, the ports,
the outline, the macro places, the pins, the testbench, the reference
model and the locked limits are those of release 1.2, and the same layout
is signed off at 1.0 GHz (``signoff/dorado.toml``) and at the 1.1 GHz
grade (``signoff/dorado_1100.toml``).

The release layout is that of commit cf72324, which run 54 judged in both
configurations and recorded into ``runs/signoff.csv``, ending ``SIGNOFF
PASS`` in both with every own check and read-back passing. The figures
below are run 54's. The release run, run 56, rebuilt commit ea9a741 from
a clean checkout with an empty build folder and the locked files in
place. Its ``make signoff`` and ``signoff run --release`` ended
``SIGNOFF PASS`` in both configurations, with every own check and
read-back passing, on a DEF equal to run 54's and with run 54's figures
(``runs/release.rst``). Run 57 ran the DRC draws of seeds 1 to 8 on the
release run's database. An earlier candidate, commit 9c53080, passed its
own release run (run 49) before the register pin slew limit changed the
clock tree, and no release takes it.

1.2 Changes from release 1.2
----------------------------

The changes are listed below with the run that showed each on a layout.

==================  ===========================================================  =====
Change              Effect                                                       Run
==================  ===========================================================  =====
Update engine's     the rounded step shifts only the 14 bits that it keeps       42
rounding            (commit 69f2d78, the run record Area recovery of the 909
                    ps synthesis): the rounding logic falls from 301 to 265
                    um2, the same function (bench, equivalence and rtl pass)
Synthesis for area  high effort, an area goal and no price on pin load: 28,775   42
                    cells and 4,348.9 um2 of standard cells, from 29,972 and
                    4,465.1 um2
Spare cells         24 groups of 21 LVT cells (504 cells, 66.5 um2, 1.53% of     43
                    the synthesized area) fixed in the floorplan, inputs tied
                    low, flip-flops on the ungated tree and off the chains;
                    start 56.4% with them (57.0% without in release 1.2)
Clock tree          skew bound of 30 ps; macro branch stages take delay cells    47
                    as well as buffers: lead 37.2 to 45.6 ps
Register pin slew   the tree's leaves aim at 45 ps at register clock pins, so    54
limit               the register file's fence arrives with the rest: clock
                    skew 29.0 ps, port-register skew in shift 16.0 ps
Hand-off SDC        written for each mode and corner as sign-off reads it;       44
                    every interface group's port slack within 2.5 ps of
                    sign-off's (``make check-handoff-sdc``)
Metal-only ECO      ``make eco-trial``: a trial change mapped onto 20 spares,    55
                    39 nets rewired and 53 rerouted; sign-off's frozen, equiv,
                    slack, lvs and drc pass (the trial is not released)
New reports         ``make area-by-unit`` splits synthesized area by unit and    n/a
                    cause; ``make check-spares`` counts the spares from the
                    floorplan to the final layout; ``make clock-arrivals``
                    lists the registers' clock arrivals by branch (run 52)
==================  ===========================================================  =====

The Liberty views and the abstract change with the layout; the abstract's
pins and size equal release 1.0's. The hand-off SDC now comes as one file
for each mode and corner (``dorado_MODE_CORNER.sdc``). The integration
notes give the spare cells' names and mix for a chip's ECO flow.

1.3 Figures
-----------

The main figures of run 54 are listed below for each clock, with release
1.2's in brackets where they changed. The implementation report gives them
in full.

=====================================  ==================================  ==================================
Figure                                 1.0 GHz                             1.1 GHz grade
=====================================  ==================================  ==================================
Setup, SS, modes func and shift        +126.0 ps (+124.9), +5,443 ps       +35.0 ps (+33.9), +5,443 ps
Hold, FF and SS                        +6.9 ps (+5.8), +18.7 ps (+17.8)    +6.9 ps, +18.7 ps
Clock gate enables, 81 gates           setup +352.2 ps at SS,              setup +261.2 ps at SS,
                                       hold +58.4 ps at FF                 hold +58.4 ps at FF
Clock insertion SS, TT, FF             218.3, 163.6, 133.3 ps              the same
Clock skew, port skew in shift, SS     29.0 ps (33.7), 16.0 ps (22.3)      the same
Clock-path slew, SS (limit 75 ps)      72.5 ps (60.5)                      the same
Macros' clock lead, SS                 37.2 to 45.6 ps (37.3 to 42.5)      the same
Data-path transition, SS (150 ps)      98.0 ps (102.6)                     the same
Power, TT workload (estimate)          37.51 mW (37.17)                    39.62 mW (39.25)
SLVT share                             8.9% of 39,584 cells (8.9%)         the same
Hold buffers                           4.84% of cell area (4.03%)          the same
Register file read ports, setup        FIR 134 to 143 ps,                  FIR 43 to 52 ps,
                                       gradient 156 to 184 ps              gradient 65 to 93 ps
Throughput and latency                 16 and 26 cycles                    16 and 26 cycles
Static drop, worst offset (estimate)   VDD 1.82%, VSS 1.66%                VDD 1.93%, VSS 1.77%
Start utilization, spares included     56.4% (57.0% without spares)        one layout
Cells                                  28,775 synthesized, 39,584 placed   one layout
=====================================  ==================================  ==================================

1.4 Review findings of release 1.2
----------------------------------

* Hand-off constraints: fixed. Each SDC names the reference register that
  sign-off picks in its session, and the driving cells name a cell without
  a library, so each file reads with its corner's own (the old single file
  named the SS library and did not read at TT or FF). Every interface
  group's port slack lies within 0.8 ps of sign-off's (run 54).
* Hold out of the block at FF in the views' read-back: +34.7 ps on the
  release layout (run 54), +30.2 ps on ``out_data[11]`` in run 47 (+9.3 ps
  on ``out_data[29]`` in release 1.2). The 909 ps placement had pulled
  seven output registers to the east edge; the area-recovered layout does
  not.
* Clock skew and port-register skew: fixed. The skew bound took them to
  26.2 and 15.1 ps on release 1.2's netlist without spare cells (run 44),
  but the layout with its spare cells read 34.8 and 20.0 ps (run 47). The
  register clock arrivals by branch (run 52) traced the rest to the
  tree's leaves into the register file's fence, which drove 23 to 42
  sinks over long wires. A slew limit of 45 ps at register pins (run 53)
  evens them: 29.0 and 16.0 ps on the release layout (run 54), both under
  release 1.2's.
* DRC draws: seeds 1 to 8 ran on the release run's own database (run 57,
  ``runs/drc_draws.rst``), as they did on the earlier candidate's (run 50).

1.5 Open items
--------------

The following stay open in release 1.3. None of them fails a check.

* The spare cells cost 0.75 points of utilization, and the start is
  56.43% (4,999 um2 of cells over 8,859 um2), 0.07 point under the 56.5%
  that the specification's 56% rounds to. An RTL change that adds about
  6 um2 of cells starts at 57% as the specification rounds it, and one
  that adds about 50 um2 fails the floorplan check's 56 +- 1%.
* The ECO trial rests on a sample of DRC windows, and the bench, gatesim,
  rtl and power checks were not run on it. The patch step pairs the
  netlists by simulation, and sign-off's ``equiv`` proves the result.
* The project's clock slew check reads 72.5 ps at SS against its limit of
  75 ps, at the input of a leaf buffer behind the register file's first
  window gate, and the register pin slew limit took 810 more hold buffers
  than run 47's tree. Neither was traced.
* The open items of release 1.2 below stay open, except the starting
  utilization at the check's edge, which the area recovery closed.

2 Release 1.2
=============

2.1 Release
-----------

Release 1.2 is commit dd85311. It signs off one layout at two
functional clocks: the specification's 1.0 GHz (``signoff/dorado.toml``,
mode ``func`` at 1,000 ps) and a 1.1 GHz speed grade
(``signoff/dorado_1100.toml``, mode ``func`` at 909 ps). The grade's
constraints, ``constraints/func_1100.sdc``, set the period and source the
1.0 GHz ones, so the uncertainty, the derates, the transition limits and
the port budgets are shared. The function, the ports, the outline, the
macro places, the pins and the scan modes are those of release 1.1.

The release layout is that of commit 93a6793, which sign-off run 37 judged
in both configurations, and the figures below are run 37's. Each
configuration ended ``SIGNOFF FAIL`` on two checks alone: rebuilt, because
``views/`` still held release 1.1's views, and record, because the
recorded figures were release 1.1's and the grade had none. Every other
check passed at both clocks, as did the project's own checks and the
read-back of the views at each clock. Run 39 recorded the figures of
both configurations into ``runs/signoff.csv`` on the same layout, with the
committed views and each rail fed at its worst bump offset, and ended
``SIGNOFF PASS`` in both. The release run, run 40, rebuilt commit
dd85311 from a clean checkout with an empty build folder and the locked
files in place, and ran ``make signoff`` and ``signoff run --release`` in
both configurations. Each ended ``SIGNOFF PASS`` with 31 checks passed, as
did the project's own checks and the read-back of the views at each
clock. Its DEF equals run 37's to the byte, and KLayout finds the GDS
files equal.

2.2 Changes from release 1.1
----------------------------

The changes are listed below with the run that showed each on a layout.

==================  ===========================================================  =====
Change              Effect                                                       Run
==================  ===========================================================  =====
909 ps layout       synthesis and layout closed at 909 ps: setup at SS at 909    33
                    ps +33.1 ps, from -23.9 ps on release 1.1's layout (run
                    33a), and +124.1 ps at 1.0 GHz
Credit count        written as the bits that toggle, so ``out_ready`` meets no   36
                    full adder: the SS view reads ``out_ready`` 10.0 ps worse
                    than sign-off (166.1 against 176.1 ps), where run 33 read
                    it 11.3 ps better (bench and equivalence pass)
Macros' clock       branch balanced in the tree stage and trimmed in the ECO     37
                    stage on the routed wires' extraction: lead at SS 37.3 to
                    42.5 ps on all 13 macro clock pins, from 68 to 74 ps on
                    the south edge (``make check-macro-lead``, 40 +- 8 ps)
Data-path slew      repair keeps a 33% slew margin, and macro inputs get INVx2   37
                    drivers: worst data-path transition at SS 102.6 ps (141.4)
M5 straps           0.216 um wide, taking the kit's wide M4-M5 via: class        37
                    ``V4.M5.AUX.2`` gone (524 markers in run 28's windows)
Two clocks          sign-off, the project's checks and the views' read-back      37
                    run in each configuration, and the views add
                    ``dorado_func_1100.sdc``
New reports         ``make worst-paths`` groups the worst 200 placed setup       n/a
                    paths by register bus, and ``make path-classes`` gives the
                    worst slack of each budget class from sign-off's SS
                    timing, first read on release 1.1's placement at 909 ps
==================  ===========================================================  =====

The Liberty views change with the tree and the layout. They are written
from the 1.0 GHz constraints and serve both clocks, and the hand-off adds
the grade's SDC beside the 1.0 GHz one. The abstract's pins and size equal
release 1.0's. The integration notes give the port timing at each clock and
what the chip does differently for the grade.

2.3 Figures
-----------

The main figures of run 37 are listed below for each clock. The
implementation report gives them in full.

=====================================  ==================================  ==================================
Figure                                 1.0 GHz                             1.1 GHz grade
=====================================  ==================================  ==================================
Setup, SS, modes func and shift        +124.9 ps, +5,241 ps                +33.9 ps, +5,241 ps
Hold, FF and SS                        +5.8 ps, +17.8 ps                   +5.8 ps, +17.8 ps
Clock gate enables, 81 gates           setup +270.5 ps at SS,              setup +179.5 ps at SS,
                                       hold +59.5 ps at FF                 hold +59.5 ps at FF
Clock insertion SS, TT, FF             206.7, 153.6, 124.1 ps              206.7, 153.6, 124.1 ps
Clock-path slew, SS (limit 75 ps)      60.5 ps                             60.5 ps
Macros' clock lead, SS                 37.3 to 42.5 ps                     37.3 to 42.5 ps
Data-path transition, SS (150 ps)      102.6 ps                            102.6 ps
Power, TT workload (estimate)          37.17 mW                            39.25 mW
SLVT share                             8.9% of 38,329 cells                8.9% of 38,329 cells
Hold buffers                           4.03% of cell area                  4.03% of cell area
Register file read ports, setup        FIR 136 to 142 ps,                  FIR 45 to 51 ps,
                                       gradient 156 to 175 ps              gradient 65 to 84 ps
Throughput and latency                 16 and 26 cycles                    16 and 26 cycles
Static drop, worst offset (estimate)   VDD 1.76%, VSS 1.64% (run 39)       VDD 1.87%, VSS 1.76% (run 39)
Die                                    155.304 x 104.490 um, 16,228 um2    same
Cells                                  29,972 synthesized, 38,329 placed   same
=====================================  ==================================  ==================================

2.4 Open items
--------------

The following stay open in release 1.2. None of them fails a check.

* 18 of 212 branches are not covered by the bench: the hold arms of the
  gated registers' load conditions, reached only in scan shift.
* The layout tool's timing-model writer appears to leave out paths across
  an arc between two outputs of one cell. No port path crosses one since
  the credit count lost its adder, and the SS view reads ``out_ready``
  10.0 ps worse than sign-off at both clocks.
* One control mutant of 20 survives. It is argued unobservable from
  lockstep simulation, and no formal proof was run.
* DRC covered 126 of the 176 windows on release 1.2's layout, in the
  default draw and eight further draws (run 41). LVS traces metal to the
  cells' pins and extracts no device.
* The drop was swept at the grade's power in steps of 12.5 um, without
  mirrored copies of the slice.
* The other items of release 1.0 below stay open. Its north macros' short
  clock lead was closed in release 1.1, and its ``out_ready`` model item
  is the second one above.

Two items of release 1.1 are closed. The south macros' clocks now lead the
registers by 37.3 to 42.5 ps, as planned, and the ``V4.M5.AUX.2`` markers
are gone with the wider M5 straps. The model writer's gap stays open as a
fault of the tool, but no longer reaches a port of the block.

3 Release 1.1
=============

3.1 Release
-----------

Release 1.1 is commit f17ecc6. It gates the clocks of the registers for
power and changes nothing in the function, the ports, the outline, the
macro places or the pins. Its release run, run 31, rebuilt that commit
from a clean checkout with an empty build folder and the locked files in
place, and ran ``make signoff`` and ``signoff run signoff/dorado.toml
--release``. Both ended ``SIGNOFF PASS`` with 31 checks passed, as did
the project's own checks and the read-back of the views. The rebuilt
layout is that of runs 28 and 30, whose figures are listed below. Its
DEF is the same to the byte.

3.2 Changes from release 1.0
----------------------------

The changes are listed below.

==================  ================================================================
Change              Effect
==================  ================================================================
Clock gates         68 gates on 5,009 registers (specification, section 11.1): power
                    of the TT workload 37.12 mW (45.06), sequential 3.63 mW (9.61),
                    clock tree 1.77 mW (3.29)
Clock tree          through the gates: insertion at SS 202.3 ps (185.7), TT 150.9
                    (137.2), FF 122.3 (109.9); setup at SS +67.1 ps (+50.5)
Pins                placed from release 1.0's abstract, whose pins and size the new
                    abstract equals
Data-path limit     150 ps on the whole design in both SDCs as well as by clock, and
                    ``max_slew_ns = 0.15`` for sign-off's sdc check; synthesis adds
                    about 300 cells for it
Power goal          at most 41.0 mW, met at 37.12 mW
Checks              clock gate enables (``make check-gating``), pin places (floorplan
                    check), gates held open (``make gates-open``), load rates and
                    gate duty, DRC classes by rule
==================  ================================================================

The Liberty views change with the tree: the clock insertion and the port
arcs follow the figures above. The views hold no power figures, in either
release, so the chip takes the block's power from the integration notes.
The abstract's pins equal release 1.0's.

3.3 Open items
--------------

The following stay open in release 1.1. None of them fails a check.

* 18 of 212 branches are not covered by the bench: the hold arms of the
  gated registers' load conditions, reached only in scan shift.
* The south macros' clocks lead the registers by 68 to 74 ps on sign-off's
  extraction, more than the planned 40 ps (north 36 to 39 ps).
* The layout tool's timing-model writer appears to leave out paths across
  an arc between two outputs of one cell. The final layout's worst
  ``out_ready`` path crosses none, and the SS model reads it 11.1 ps worse
  than sign-off.
* The V4.M5.AUX.2 markers on the vias of the macros' M5 straps are the
  project's own, though sign-off counts the class among the stock blocks'.
* The items of release 1.0 below stay open, except the north macros' short
  clock lead, which is now 36 to 39 ps, and the ``out_ready`` model gap,
  which is now the one above.

4 Release 1.0
=============

4.1 Release
-----------

Release 1.0 hands the DORADO-2SB slice, the hardened flat block ``dorado``,
to chip integration. It is commit ce57642. Its figures come from the
release run, run 23, which rebuilt that commit from a clean checkout with
an empty build folder, from synthesis to GDS and the hand-off views, and
then ran ``make signoff`` and ``signoff run signoff/dorado.toml
--release``. Both passed, as did the project's own checks and the read-back
of the views. The layout of run 23 is the one that runs 21 and 22 judged:
its DEF is the same to the byte, and KLayout's layout comparison finds its
GDS equal, the files differing only in the date in the header.

4.2 Contents
------------

The release holds the items listed below. The views that are not committed
are rebuilt by ``make views`` from the commit.

====================================  ========================================================
Item                                  Where
====================================  ========================================================
RTL, testbench, reference model       ``rtl/``, ``tb/``, ``model/``, ``macros/``
Constraints, modes func and shift     ``constraints/``
Flow and sign-off configuration       ``flow/``, ``tools/``, ``signoff/``, ``Makefile``
Abstract LEF, Liberty SS, TT and FF   ``views/`` (generated by ``make views``)
GDS, netlist, SPEF, SDC               ``build/views/`` after ``make views``
Specification, interface datasheet    ``doc/``
Implementation report                 ``doc/``
Integration notes                     ``doc/``
Run records                           ``runs/``
====================================  ========================================================

4.3 Figures
-----------

The main figures of run 23 are listed below. The implementation report
gives them in full.

=====================================  ==================================================
Figure                                 Run 23
=====================================  ==================================================
Verdict                                SIGNOFF PASS, and --release passes
Setup, SS, modes func and shift        +50.5 ps, +5,452 ps
Hold, worst corner (FF)                +6.9 ps
Clock insertion SS, TT, FF             185.7, 137.2, 109.9 ps
Clock-path slew, SS (limit 75 ps)      59.5 ps
Static drop at the worst bump offsets  VDD 2.28%, VSS 1.91% (estimates)
Power, TT workload                     45.1 mW (estimate)
Die                                    155.304 x 104.490 um, 16,228 um2
Cells                                  29,807 synthesized, 36,414 placed
=====================================  ==================================================

4.4 Open items
--------------

The following stay open in release 1.0. None of them fails a check.

* The macros have typical-only timing views and no power model, so paths
  through them, the power and the drop are estimates. The kit has no GDS
  for them, so the chip's stream-out must merge their layouts, and the
  chip's own DRC and LVS must cover the block with them.
* DRC ran on draws of the die's windows, 124 of 176 over nine draws (run
  24). LVS traces metal to the cells' pins and extracts no device.
* The drop was swept over the bump grid in steps of 12.5 um, without
  mirrored copies of the slice.
* The north macros' clocks lead the registers by 26 to 28 ps, short of the
  planned 40 ps. Hold into the macros is met.
* The SS timing model reads ``out_ready`` 11.5 ps worse than sign-off.
* ``scan_out`` is unknown after reset in mode ``func`` until traffic writes
  the last flip-flop of each chain.
* With adaptation on and a starved reference stream, packets wait too.
