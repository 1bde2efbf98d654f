.. ==========================================================================
.. implementation.rst
.. DORADO-2SB layout and sign-off results
.. ==========================================================================

==========================================
DORADO-2SB slice implementation report
==========================================

1 Design
========

DORADO-2SB is hardened as one flat block, ``dorado``, on the ASAP7 PDK,
with nine SRAM macros of the kit and about 35,900 placed standard cells.
Releases 2.1 and 2.2 hold two layouts of the same synthesis. Release 2.0's
layout, unchanged since, is signed off at two functional clocks, and a tall
derivative for chips whose slices stand in columns is signed off at 1.0 GHz
(section 18). Release 3.0 adds the paired tap bank derivative, a layout of
its own RTL in the tall derivative's outline for a column chip whose memory
list holds the 256x128 tap bank, with seven macros, signed off at 1.0 GHz
(section 19). The two clocks of release 2.0's layout are the
specification's 1.0 GHz (1,000 ps) and a 1.1 GHz speed grade of the same
part (909 ps). Both are mode ``func`` and differ in the period alone, and
the grade has its own SDC and sign-off configuration. Synthesis and layout
are constrained at 909 ps, the tighter clock. The RTL's 68 clock gates
serve 5,009 of the 6,870 registers (section 11.1 of the specification), and
the layout splits three of them in two (section 6).

Release 2.0 lays every layer again from the synthesis of release 1.4's RTL,
on the outline frozen at RTL freeze and with release 1.0's pin and macro
places. Release 1.4 carried its input grant as a metal-only ECO on release
1.3's base layers, and three of that base's figures could only be mended
in the base layers: the clock-tree pin slew (72.5 ps at SS against the
75 ps limit), the hold buffers (4.84% of cell area) and sign-off's clock
skew (29.0 ps). Release 2.0 builds the fix that runs 60 to 62 named into
the flow (the run record Release 2.0, the base laid again). The function
now stands in ordinary cells, so the layout has no ECO gate and every spare
cell is free. The changes from release 1.4 are listed below with their
commits, the run that first showed each on a layout, and the section that
describes it.

=========================================================  ==================  ======  =======
Change                                                     Commits             Run     Section
=========================================================  ==================  ======  =======
Every layer laid again from the synthesis, the base and    69821c1             68      2
metal-only ECO stages out of the flow
Register file window gates split into a west and an east   6e1a593             68      6
copy before the tree
Scan chains ordered by clock leaf after the tree           6e1a593             68      7
Hold repair only at the ends that miss the margin of 8 ps  5200feb             69, 70  9.1
Scan step lengths measured (``make scan-length``)          5200feb             70      7
Sign-off's ``rtl`` check given a patience of 3             7a1a0ce             71      14
Scan chain order handed off with the views                 ec83f63             70      12
``VSS`` fed at the offset (12.5, 12.5) um                  7c4fd15             73      4
Release 1.4's layout rebuilt from its commit and held by   69821c1             68, 74  3.1
the frozen check
Patch step of a metal-only ECO: tie form and tap screen    2731282, 0dde0c8    72      17
=========================================================  ==================  ======  =======

The release candidate layout was built by run 70 from commit 5200feb, and
its DEF equals that of hold repair trial H8 (run 69). Sign-off run 74
judged it in both configurations with ``signoff run --record`` on commit
c6100dd, and ended ``SIGNOFF PASS`` in each with 31 checks (antenna, levels
and record not applicable). The project's own checks and the read-back of
the hand-off views then ran on the same build at both clocks, and all 64
of their lines passed. They had first run on run 70's partial sign-off at
1.0 GHz with the same figures, but for the bench figures check, which had
no bench to read there.

Release 2.0 is commit c6100dd. Its release run, run 75, rebuilt it from a
clean clone with an empty build folder, an empty home folder and the lock
in place. ``make signoff`` took 3,311 s and ended ``SIGNOFF PASS`` in both
configurations with 32 checks each (frozen and record included; antenna
and levels not applicable), with release 1.4's layout rebuilt equal to
release run 66's DEF and all 64 of the project's own check lines and
read-backs passing. ``signoff run --release`` then passed in both
configurations. The rebuilt DEF equals run 70's to the byte, and every
figure equals run 74's (the release record).

Release 2.1 is commit c70cd21. Its release run, run 90, rebuilt it from a
clean clone in the same way and ended ``SIGNOFF PASS`` in all three
configurations, also with ``signoff run --release``, with release 2.0's
base equal to release run 75's DEF, the derivative's DEF equal to run 89's,
every figure equal to its record and all 96 of the project's own check
lines passing (the run record of the release runs).

Release 2.2 is commit 30f3e85. It changes no RTL, netlist, layout or view.
Its release run, run 104, rebuilt it from a clean clone in the same way and
ended ``SIGNOFF PASS`` in all three configurations, also with ``signoff run
--release``, with both base digests equal, every figure equal to its record
and all 112 of the project's own check lines passing. The views' read-back
now balances its small top and bars hold at 0 ps (section 12), and the
derivative's drop was swept again and traced (section 18.4).

Release 3.0 changes no RTL, netlist or layout of release 2.2's block or
tall derivative. The layout scripts that the paired derivative shares with
them were edited for it, and on the build of commit d444aae ``make base``
still equalled release run 75's DEF, the base netlist the synthesis of the
released RTL, and ``make VARIANT=tall`` run 89's DEF (the DORADO-2SB
design review record, P4). The paired derivative's figures are those of
run 111 (section 19.5).

Release 3.0 is commit 50453ba. Its release run, run 114, rebuilt it from a
clean clone in the same way and ended ``SIGNOFF PASS`` in all four
configurations, also with ``signoff run --release``, with the base, release
1.4's layout and the tall derivative equal to their release DEFs, the
paired derivative's DEF equal to run 111's, every figure equal to its
record and all 154 of the project's own check lines passing. ``make
signoff`` took 5,202 s. Run 112 had passed the same way on commit 1819a0d,
whose hand-off SDCs still held the layout tool's header lines.

Every figure below comes from run 74 and the own checks and read-back that
followed it, unless another run is named or the section is one of the
derivatives'. Where the period does not enter a figure (hold, transitions,
area, the clock tree), it holds at both clocks. Release 1.4's figures,
given for comparison in brackets or in their own column, are those of run
65 and of run 63's own checks on the same layout. Figures that rest on the
macros' typical-only views (paths through a macro, power and drop) are
marked as estimates.

Release 1.3 (commit ea9a741, layout of commit cf72324, run 54) made room
in the base layers for a metal-only fix and removed the cause of the clock
skew that the release 1.2 review found. Its changes from release 1.2 are
listed below with their commits, the run that first showed each on a
layout, and the section that describes it.

=========================================================  ==================  ======  =======
Change                                                     Commits             Run     Section
=========================================================  ==================  ======  =======
Area recovered in synthesis: the update engine's rounding  69f2d78, 33efb1d    42      2.2
shifts only the 14 bits that it keeps, and synthesis
works for area (28,775 cells and 4,348.9 um2, from 29,972
and 4,465.1 um2)
504 spare cells in 24 groups, fixed in the floorplan       8f0762a             43      2.1
Clock tree skew bounded at 30 ps                           efdce7b             44      6
Macro clock branch stages take delay cells as well as      245a876             47      6.2
buffers
Clock slew at register pins limited to 45 ps in the tree   fd11969, bb192c0    53, 54  6.1
builder
Hand-off SDC written for each mode and corner              abacaf3             44      12
Metal-only ECO flow, tried on a change that is not         db9ad1d to 8e932f6  45, 55  15
released
=========================================================  ==================  ======  =======

The releases of the block are listed below by commit.

=======  ==========  ===========
Release  Commit      Release run
=======  ==========  ===========
1.0      ce57642     23
1.1      f17ecc6     31
1.2      dd85311     40
1.3      ea9a741     56
1.4      fe82e9f     66
2.0      c6100dd     75
2.1      c70cd21     90
2.2      30f3e85     104
=======  ==========  ===========

The design is described in the DORADO-2SB slice specification datasheet,
and the views and figures that chip integration needs are given in the
DORADO-2SB slice integration notes.

2 Outline, core and utilization
===============================

The outline was frozen at RTL freeze (commit 7c0e92d), and release 2.0
holds it, as listed below. The utilization follows the specification's
definition (cells over the core less the macros and their halos), as the
project's utilization check measures it. Sign-off counts the macros as
used area and leaves the tap cells out of its cell area.

=====================================  ===========================================  ===========================================
Item                                   Release 1.4 (release 1.3's layers)           Release 2.0
=====================================  ===========================================  ===========================================
Die                                    155.304 x 104.490 um, 16,228 um2             same
Core                                   153.144 x 102.330 um, 15,671 um2             same
Aspect ratio                           1.486, wider west to east                    same
Core less macros and halos             8,859 um2                                    same
Utilization at the floorplan           56.4% (4,999 um2) with the spare cells       56.4% (4,998 um2) with the spare cells,
                                                                                    target 56% +- 1%
Utilization, final                     66.2% (5,866 um2)                            63.8% (5,649 um2)
Sign-off's placed cells                39,584, 5,783.7 um2                          35,925, 5,566.3 um2
Sign-off's macro area                  5,488.6 um2                                  5,488.6 um2
Sign-off's utilization                 72.5%                                        71.1%
Sign-off's synthesized cells           28,643 (release 1.3's netlist placed,        28,643 (6,870 registers)
                                       28,775)
=====================================  ===========================================  ===========================================

The floorplan starts from the same synthesis of the same RTL as release
1.4's reference netlist, and the spare cells add 66.5 um2 (section 2.1), so
the start stays at 56.4%. The layout ends 217 um2 smaller than release
1.4's, most of it in hold buffers (section 9). The routed signal wire is
286,487 um long (289,037 um in release 1.4), with 390,241 vias (407,652),
on M2 to M7 only (M4 63,462 um and M3 63,067 um carry the most). The router
left no violation, short or open on the 38,503 signal nets.

2.1 Spare cells
---------------

The base layers carry 24 groups of spare cells, so that a functional fix
after tape-out can be made in metal alone. Together they hold 66.5 um2,
1.53% of the synthesized netlist's 4,348.9 um2 of standard cells, which the
floorplan counts. Each group holds the gates and two flip-flops of a small
control fix in any unit, all LVT. The library has no 2:1 mux, so an AO22
with one of the group's inverters on the select stands in for it. The mix
of one group is listed below.

=============================  =========  =======  ===========
Master (``_ASAP7_75t_L``)      A group    In all   Area (um2)
=============================  =========  =======  ===========
``INVx1``, ``INVx2``           1 each     48       2.45
``BUFx2``, ``BUFx4``           1 each     48       4.20
``NAND2x1``                    2          48       4.20
``NAND3x1``                    1          24       3.85
``NOR2x1``                     2          48       4.20
``NOR3x1``                     1          24       3.85
``AOI21x1``, ``AOI22x1``       1 each     48       6.30
``OAI21x1``, ``OAI22x1``       1 each     48       6.30
``AO22x1`` (mux)               1          24       3.15
``XOR2x1``, ``XNOR2x1``        1 each     48       8.40
``SDFHx1``                     2          48       17.50
``TIELOx1``, ``TIEHIx1``       1 each     48       2.10
Total                          21         504      66.48
=============================  =========  =======  ===========

The group count is 1.5% of the synthesized area divided by a group's 2.77
um2, rounded. The groups are spread over the free rows so that each serves
an equal share of them. Their centres start far apart and are then moved
to the centroids of the row area nearest to them. No free row lies more
than 15.6 um from a group centre (release 1.3), and no placed cell of the
release 2.0 layout more than 16.2 um, against an aim of 20 um. The
integration notes list each group's place. Three groups stand in the
register file's fence and join its region, and each of the four macro
channels, two north and two south, holds at least one. Each group is
packed into three abutting rows of about 3.4 um.

Every input of a group is tied low by its ``TIELOx1``, and every output is
open. The ``TIEHIx1`` is left unconnected, as a constant one for a fix
that needs it. The gates, the tie cells and the tie nets are
``dont_touch``, and every spare is placed ``FIRM`` in the floorplan stage,
ahead of global placement. The flip-flops are not ``dont_touch``, because
the tree builder stops at such a flip-flop. Their clock pins join the
clock port's net before the tree is built, so that they are leaves of the
ungated register tree (48 pins on 25 clock nets of the release 2.0 layout,
27 in release 1.4). Using one later changes no branch of the tree.

The spare flip-flops stay off the scan chains, with ``D``, ``SI`` and
``SE`` tied low, and the 8 chains keep their 858 to 859 flip-flops. In a
chain, a spare taken into use would change the chain's content and could
not be tested on its own, and the chains are stitched after placement, so
the base would shift stages with the spares. The stitching, the shift
check and the floorplan check pass over instances named ``spare_*``.

The project's spare check (``make check-spares``) holds every spare from
placement to the final layout: the same name, master, place and
orientation, inputs on its group's tie cell, outputs open, and the clock
of each flip-flop traced back to ``clk`` through buffers alone. It also
gives the worst distance from a placed cell to the nearest group centre.
In release 2.0 the spares are placed again with the rest of the base
layers, and none is wired. The check passed in runs 70 and 74 from the
floorplan to placement and from placement to the final layout, with all
504 spares both times and a worst reach of 16.2 um::

    pass spares: 504 spares in 24 groups (48 flip-flops on 1 clock nets) as at floorplan; worst reach 16.2 um (_35159_, limit 20.0) over 33541 cells
    pass spares: 504 spares in 24 groups (48 flip-flops on 25 clock nets) as at place; worst reach 16.2 um (rebuffer1144, limit 20.0) over 35035 cells

The scan reorder of the tree stage (section 7) traces each chain from its
``scan_in`` port and moves only the flip-flops that it finds there, so the
spare flip-flops stay off the chains.

2.2 Area recovery of release 1.3
--------------------------------

Release 1.2 started at 57.0% (5,048 um2 of cells over 8,859 um2). Spare
cells of about 75 um2, 0.85 point, were to join the base, and the start
with them had to stay under 56.5%, the highest figure that still rounds to
the specification's 56%. The start without them could therefore be at
most 55.6%, about 120 um2 below release 1.2.

The project's area report (``make area-by-unit``) splits the synthesized
standard-cell area by top-level unit and by cause. Against release 1.1,
the 909 ps synthesis of release 1.2 had spent 63 um2 more, on arithmetic
in the gradient lanes (43.0 um2) and the FIR lanes (11.7 um2) and on other
logic in the update engine (39.6 um2). Of release 1.2's logic, 2,230 um2
lay on cones whose every endpoint kept over 40 ps of setup slack at SS at
909 ps, so synthesis had spent area there that the layout did not need.
The largest cone by register group was the update engine's rounded steps
(``u_upd.g_slice[*].delta_*_q``), 301 um2 of logic for 112 registers. Each
of the eight rounding functions shifted the whole 33-bit biased sum by the
step and then clamped it to 14 bits, so a 33-bit barrel shifter stood
behind each.

Three attempts were made. Each synthesis setting was first compared on
synthesis alone, and the figures of each attempt are listed below
(run 42 for the layout of attempt 2).

====================================  ==========  ==========  ==========  ==========
Figure                                Release     Attempt 1   Attempt 2   Attempt 3
                                      1.2
====================================  ==========  ==========  ==========  ==========
Synthesized cells                     29,972      27,945      28,775      27,944
Standard-cell area (um2)              4,465.1     4,379.6     4,348.9     4,361.7
Start without spares, plan figure     57.0%       56.0%       55.7%       not run
Setup SS at 909 ps (ps)               +33.9       +33.0       +28.3       not run
Hold FF (ps)                          +5.8        +6.0        +5.4        not run
====================================  ==========  ==========  ==========  ==========

Attempt 1 (commit fda97da) synthesizes at high effort and gives pin load no
price against area, and saved 86 um2. Attempt 2 (commits 69f2d78 and
33efb1d) adds an area goal and an RTL change. The update engine now shifts
only the 14 bits that it keeps and finds the overflow by comparing the
biased sum's bits from ``STEP + 13`` upward with its sign. A proof of the
old rounding function against the new one over every input found them
equal, and the rounding logic fell from 301 to 265 um2. Attempt 3 held the
rounding bias as the 5-bit step of the cycle before and decoded it, which
is the same function with 28 registers fewer. It gave 12.8 to 16.7 um2
more than attempt 2, since the decoder sits before all eight adders, and
was not laid out.

Attempt 2 is released. Its netlist is 116.2 um2 under release 1.2's, of
which the update engine gives 69.8 um2, the FIR lanes 33.5 um2 and the
gradient lanes 11.3 um2. With the spare cells the release layout starts at
56.43% (4,999 um2 of cells over 8,859 um2), 0.07 point under 56.5%. About
6 um2 more cells would start at 57% as the specification rounds it, and
about 50 um2 more would fail the floorplan check's 56 +- 1%.

The recovery cost slack and saved neither leakage nor power. The area goal
leaves less drive, so repair puts in more SLVT cells. The figures are
listed below for release 1.2, attempt 2 without spare cells (run 42) and
the release layout (run 54).

==========================================  ===============  ===============  ===============
Figure                                      Release 1.2      Attempt 2,       Release 1.3
                                                             run 42
==========================================  ===============  ===============  ===============
Setup SS, 1.0 GHz (ps)                      +124.9           +119.3           +126.0
Setup SS, grade (ps)                        +33.9            +28.3            +35.0
Hold FF (ps)                                +5.8             +5.4             +6.9
SLVT share                                  8.9%             10.7%            8.9%
Leakage TT (uW)                             1,243.1          1,248.5          1,246.0
Power TT, 1.0 GHz and grade (mW)            37.17, 39.25     37.27, 39.36     37.51, 39.62
==========================================  ===============  ===============  ===============

On its own layout the recovery cost 5.6 ps of setup at the grade and
0.4 ps of hold, and repair gave 658 more SLVT cells. The leakage rose by
5.4 uW and the power by about 0.1 mW at both clocks. The release layout
also carries the register pin slew limit (section 6.1), which costs clock
power and hold buffers. Its leakage is 2.9 uW and its power 0.34 mW
(0.37 mW at the grade) above release 1.2's.

3 Macro and pin placement
=========================

The tap banks stand on the north edge and the accumulator banks on the
south edge, in pairs whose pins face the channel between them. The overlap
buffer takes the south-west corner, the register file is fenced at the
centre, the inputs enter on the west edge and the output leaves on the east
edge. The picture below is drawn from run 70's database, the release 2.0
layout, by ``make picture`` (commit 0791175).

.. image:: images/dorado_routed.png
   :width: 100%

The pink verticals over the macros in the picture are the M5 straps that
join the macros' supply pins to the mesh (section 4).

The macros are placed as listed below, at the places of release 1.0.
Coordinates are the lower-left corner in the die, and every macro lies on
the core's north or south edge.

============================  ====================  ==============  ==================  ======  ======
Instance                      Macro                 Size (um)       Lower left (um)     Orient  Pins
============================  ====================  ==============  ==================  ======  ======
``u_fir[0]`` tap bank         fakeram_256x64        16.72 x 42.00   (44.280, 61.392)    MY      east
``u_fir[1]`` tap bank         fakeram_256x64        16.72 x 42.00   (75.364, 61.392)    R0      west
``u_fir[2]`` tap bank         fakeram_256x64        16.72 x 42.00   (92.084, 61.392)    MY      east
``u_fir[3]`` tap bank         fakeram_256x64        16.72 x 42.00   (123.168, 61.392)   R0      west
``u_grad[0]`` accumulator     fakeregfile_128x64    8.36 x 33.60    (52.660, 1.104)     MY      east
``u_grad[1]`` accumulator     fakeregfile_128x64    8.36 x 33.60    (83.724, 1.104)     R0      west
``u_grad[2]`` accumulator     fakeregfile_128x64    8.36 x 33.60    (92.084, 1.104)     MY      east
``u_grad[3]`` accumulator     fakeregfile_128x64    8.36 x 33.60    (123.180, 1.104)    R0      west
``u_ovb`` overlap buffer      fakeram7_64x256       33.25 x 46.80   (1.080, 1.104)      MY      east
============================  ====================  ==============  ==================  ======  ======

The channel between the tap banks of a pair is 14.364 um wide and that
between the accumulator banks 22.7 um, and the inner banks of the two
pairs stand back to back at x = 92.084 um. The register
file's fence runs from (68.182, 36.704) to (115.986, 59.392) um, 47.8 x
22.7 um.

The 261 signal pins stand at their release 1.0 places, on M4 on the west
and east edges and on M5 on the south edge, as section 2 of the DORADO-2SB
slice integration notes lists them. The flow places each pin at the layer,
centre and size of release 1.0's abstract instead of running the pin
placer. The floorplan check holds the floorplan and the placed database to
that list. It belongs to ``make ci`` rather than ``make signoff``. In run
74 the abstract that the build wrote equals the committed one (sign-off's
rebuilt check), and in run 70 all 261 of its pins matched the Liberty
views and the placed instance in the read-back of the views (section 12).

3.1 Frozen pins and outline
---------------------------

Every cell and wire of release 2.0 is new, but its pins, their order and
the outline must stay those of release 1.4, which the chip has placed. Both
sign-off configurations of this layout hold them with a ``[frozen]`` table
whose start is release 1.4's final DEF and whose kept items are ``pins``,
``pin_order`` and ``outline``. The base layers and the placement are left
out, since the new layout changes both.

``make release14`` rebuilds release 1.4's layout from its own commit,
fe82e9f, taken by ``git archive`` into ``build/release14`` and built there
with that commit's own make, and ``scripts/check_base.py`` stops the build
unless its DEF equals release run 66's by SHA-256
(``prior/release14.def.sha256``). ``make signoff`` depends on it. Run 68
rebuilt it in 165 s::

    pass release14: build/release14/build/final/dorado.def equals the release DEF (SHA-256 6b718c0aa0cebaeb), 149531 placed instances

Sign-off's ``frozen`` check passed in both configurations of run 74 with
no change of pins, pin order or outline. Its figures of the cells and nets
that differ from release 1.4 are listed below for the record, the same in
both configurations.

=========================  ======
Figure                     Run 74
=========================  ======
``cells_added``            3,767
``cells_removed``          7,426
``cells_resized``          20,611
``cells_moved``            31,648
``nets_rerouted``          44,266
=========================  ======

4 Power grid
============

The grid is built from the layers below, with the widths and pitches of
the flow's settings. Pitches are those of one net, and the two nets
alternate.

======  ===========  ==========  ==========  =======================================================
Layer   Direction    Width (um)  Pitch (um)  Use
======  ===========  ==========  ==========  =======================================================
M1, M2  east-west    0.018       0.54        cell rails, following the rows
M8      east-west    0.36        3.78        bands of 3 straps a net, each on a rail of its net
M9      north-south  1.60        5.40        mesh and supply pins, stacks two cuts wide to the rails
M5      north-south  0.216       4.32        over the macros only, joining their M4 pins to M8
======  ===========  ==========  ==========  =======================================================

The macros' M5 straps have been 0.216 um wide since release 1.2, the width
of the kit's wide M4-M5 via, whose cut bar then spans the strap (section
11). There are no other supply straps on M3 to M7. Releases 1.3 to 2.1 do
not change the grid of this layout, and both derivatives' M8 bands stand
two rails lower (sections 18.1 and 19.4).

The static drop is read at TT on the workload's power, with each rail fed
at the offset of the chip's 50 um bump grid that gives it the highest drop.
Run 73 swept the 16 offsets in steps of 12.5 um on the release 2.0 layout,
once at each clock's power (the run record Bump grid offsets). ``VDD``'s
worst offset stays at (37.5, 37.5) um. ``VSS``'s worst is (12.5, 12.5) um
at the grade's power and (12.5, 37.5) um at 1.0 GHz, 0.005 point above
(12.5, 12.5) um there, so sign-off feeds ``VSS`` at (12.5, 12.5) um in both
configurations since commit 7c4fd15. Release 1.4 fed it at (12.5, 37.5) um.
The drop at the fed sites is listed below (run 74), with release 1.4's
(run 65).

==============================================  ==================  ==================
Figure                                          ``VDD``             ``VSS``
==============================================  ==================  ==================
Release 2.0, grade's power                      1.84% (12.9 mV)     1.79% (12.5 mV)
Release 2.0, 1.0 GHz                            1.74% (12.2 mV)     1.66% (11.6 mV)
Release 1.4, grade's power                      1.93% (13.5 mV)     1.93% (13.5 mV)
Release 1.4, 1.0 GHz                            1.82% (12.7 mV)     1.81% (12.7 mV)
Limit                                           3% (21 mV)          3% (21 mV)
==============================================  ==================  ==================

The worst ``VDD`` point is at the clock leaf buffer ``clkbuf_leaf_6_clk``
(134.14, 18.09 um) and the worst ``VSS`` point at the clock leaf buffer
``clkbuf_leaf_117_clk`` (80.68, 35.64 um), just south of the register
file's fence, in both configurations. At 1.0 GHz the sweep reads
``VSS`` 1.67% at (12.5, 37.5) um. All these figures are estimates, because
the macros' power is.

5 Power
=======

Sign-off measured the power at TT over the same 9,712 cycles of the bench's
workload (full-rate round-robin traffic with adaptation on) at each clock,
9,712 ns at 1.0 GHz and 8,828 ns at the grade, as listed below. The total
adds the SRAM power that the specification assigns (15.0 mW) to the
macros' Liberty figure, so the macro share and the total are estimates.

==============================  ====================  ====================  ====================
Part                            Release 1.3,          Release 2.0,          Release 2.0,
                                1.0 GHz (mW)          1.0 GHz (mW)          grade (mW)
==============================  ====================  ====================  ====================
Macros                          27.67                 27.67                 28.81
Sequential cells                3.67                  3.68                  4.04
Combinational cells             4.04                  4.08                  4.48
Clock tree                      2.14                  2.04                  2.24
Total                           37.51                 37.47                 39.58
==============================  ====================  ====================  ====================

Both totals meet the power goal of at most 41.0 mW that section 11.1 of
the specification sets, which sign-off's goals check judges in each
configuration. The grade draws 5.6% more power than 1.0 GHz, less than the
10% rise of the clock, because the leakage and the specification's SRAM
figures do not scale with it. Release 1.4 kept release 1.3's cells and
read the same totals (run 65), whose parts were not read again. The clock
tree draws 0.10 mW less than in release 1.3, with 7,993 tree pins against
8,193, and the cells about the same. Of the cells' and the macros' Liberty
power, 17.01 mW is internal, 4.21 mW switching and 1.24 mW leakage at
1.0 GHz (18.70, 4.63 and 1.24 mW at the grade). The total is 53.5 mA on each
rail at 0.7 V at 1.0 GHz and 56.5 mA at the grade. The activity comes from
a simulation without cell delays, so glitch power is left out.

6 Clock tree
============

The tree is built of LVT buffers from ``clk`` on the south edge to 6,927
clock pins (the 6,870 registers, the 48 spare flip-flops and the nine
macros), and passes 84 clock gates. Thirteen gate the macros' clocks. The
other 71 are the register clock gates, the RTL's 68 with the three window
gates of the register file split in two (section 6.3), and each serves 24
to 192 registers. Each register clock gate stands among its registers, and
the tree builder builds a branch behind each gate and balances it against
the root tree. The root tree holds the 1,861 ungated registers, which
include every register on a port path, and the 48 spare flip-flops. The
gates' test enable is ``scan_en``, so every gate is open in scan shift.

The tree builder is given a skew bound of 30 ps (commit efdce7b) and keeps
the clock slew at register pins to 45 ps (commit bb192c0, section 6.1), as
in releases 1.3 and 1.4. Without a bound it allows 10% of the period, and
on release 1.2's placement it left the register file's gated window
branches late. Bounds of 30 to 50 ps gave the same tree, and bounds of 15
and 25 ps a larger skew and a later insertion (run 44).

The insertion delay, the mean clock arrival at the registers, is listed
below for each corner with the port-register skew of mode ``func``, over
all port registers and over those of the functional ports alone, and
release 1.4's figures in brackets. The insertion is the same in both modes
and at both clocks.

======  ================  ================  ========================  ========================
Corner  Release 1.4       Release 2.0       Port-register skew,       Functional ports
        (ps)              (ps)              func (ps)                 alone (ps)
======  ================  ================  ========================  ========================
SS      218.3             211.5             12.3 (8.5)                6.7 (8.5)
TT      163.6             158.5             11.5 (7.7)                5.3 (7.7)
FF      133.3             128.9             11.5 (7.8)                4.9 (7.8)
======  ================  ================  ========================  ========================

The port register farthest from the mean is ``u_ovb.ovb_wd_q[84]`` at each
corner, which arrives late (223.8 ps at SS), where release 1.4's was
``u_out.out_word_q[86]``, which arrived early. Run 82 traced the rise on
commit c6100dd's layout (the run record Review findings of release 2.0).
In mode ``func`` the scan ports carry port delays, so the first and last
flip-flop of each chain count as port registers beside the 252 of the
functional ports, and ``u_ovb.ovb_wd_q[84]`` is the last flip-flop of
chain 1. It hangs on the overlap buffer's write gate, whose branch of 192
registers the tree builder fed from a root-tree leaf buffer and left 11.3
ps after the mean at SS, within its skew bound (0.6 ps before the mean in
release 1.4). The stitch at placement chose that chain end, since each
chain ends on the southernmost flip-flop of its band's eastern half, and
the order by clock leaf keeps every chain's first and last flip-flop. The
functional port registers come nearer the mean than in release 1.4, as the
table shows, and no port register hangs on the split window gates.

Sign-off's clock skew figure, the spread of the registers' clock arrival
at SS, is 23.1 ps, against 29.0 ps in release 1.4 and 19.6 ps in release
1.1. Its port skew figure, the largest over both modes and all corners, is
12.4 ps (16.0 ps in release 1.4), in mode ``shift`` at SS at
``u_upd.g_slice[0].g_word[0].high_q[12]``, where every register counts as
a port register. Sign-off allows 500 ps in ``shift`` and 50 ps in ``func``
(45.5 ps at the grade).

6.1 Register pin slew limit
---------------------------

The limit came with release 1.3, and this section gives its trace on that
release's layouts. Review finding 3 of release 1.2 traced both skew
figures to the register file's gated window branches, which the tree left
late. The skew bound took them to 26.2 and 15.1 ps on release 1.2's
synthesis without spare cells (run 44). The 48 spare flip-flops are sinks
spread over the whole core, and on release 1.2's tree they raised the skew
by 5.0 ps (run 43, 38.7 ps). On the first release 1.3 layout (run 47,
commit 4bbd45d) the window branches were again the latest, 20.0 ps after
the mean of 222.8 ps, and sign-off read 34.8 ps of clock skew and 20.0 ps
of port-register skew in ``shift``. A bound of 20 ps on that layout (run
51, not released) gave 30.3 and 19.4 ps, so the bound alone did not reach
run 44's figures.

Run 52 read every register's clock arrival on run 49's SS extraction by
the clock gate branch that it hangs on (``make clock-arrivals``, late and
without derates). The 6,918 registers and spare flip-flops spanned 215.4
to 252.0 ps around a mean of 231.1 ps. The ungated tree alone spanned
216.4 to 247.3 ps. Its latest registers were the register file's read
registers (``u_hrf.fir_read_q[2]``, 247.3 ps), inside the same fence as
the windows, and its earliest the scheduler's (216.4 ps). The spread
therefore came from the tree's late reach into the register file's fence,
gated and ungated alike.

The clock paths of run 49 show the cause. The tree builder fills a leaf up
to the slew that it aims at on register pins, which defaults to the
clock's 60 ps limit, so the leaves in the dense fence were the heaviest
and longest. The leaf of ``u_hrf.g_window[0]`` drove 42 registers with
30.1 fF and reached ``window_q[1][1][1]`` with 54.7 ps of slew, and the
read register ``u_hrf.fir_read_q[2][0]`` hung on a leaf of 23 sinks.

Run 53 built the tree in three ways from run 49's placement, each in a
separate checkout, as listed below with the tree stage's estimate.

==========================================  ==========  ===============  ===============
Tree                                        Skew (ps)   Latency (ps)     Largest slew at
                                                                         a register (ps)
==========================================  ==========  ===============  ===============
Run 49's tree, skew bound of 30 ps alone    35.8        208.8 to 244.6   84.1
Leaf clusters of 24 sinks, 20 um across     38.6        213.9 to 252.6   60.4
Slew limit of 40 ps at register pins        31.9        207.1 to 239.0   61.8
Slew limit of 45 ps at register pins        27.4        205.8 to 233.2   79.2
==========================================  ==========  ===============  ===============

Smaller clusters moved the whole tree later without evening it, and the
40 ps limit took more buffer levels than the 45 ps limit. Neither was
routed. The 45 ps tree was carried through routing to sign-off's
``clocks``, ``slack``, ``electrical`` and ``parasitics`` checks at both
clocks, which all passed. Commit bb192c0 sets the limit in the flow's
clock tree settings (``clock_max_sink_slew``), and commit fd11969 hands it
to the tree builder together with the skew bound.

On the release layout (run 54) the registers' clock arrivals (``make
clock-arrivals``, SS, without derates) have a mean of 226.6 ps and span
213.2 to 242.1 ps, 28.8 ps. The window branches end 4.0 to 9.8 ps after
the mean (19.4 to 20.9 ps in run 52), and the latest branch is
``u_fir[1]``'s side gate, 15.5 ps after the mean. Sign-off's clock skew
fell from 34.8 to 29.0 ps and the port-register skew in ``shift`` from
20.0 to 16.0 ps, both below release 1.2's 33.7 and 22.3 ps, so review
finding 3 is fixed. The clock skew stays 9.4 ps above release 1.1's.

Against run 47's layout the limit costs 0.20 mW of clock tree power
(2.14 against 1.94 mW at 1.0 GHz) and 70.6 um2 of cells. Most of that area
is hold buffers, 4,293 of 280.1 um2 against 3,483 of 225.9 um2, and why
hold repair needed 810 more buffers was not traced. The tree has 8,193
pins against 7,873. Setup gained 5.0 ps at both clocks and hold at FF
1.3 ps. The route stage reports that on the routed wires the slew at
register pins reaches 56.0 ps, above the 45 ps that the tree was built to,
and no repair of the tree followed. The tightest clock slew margin has
moved from sign-off's register pins to the input of a leaf buffer, which
release 2.0 mends by splitting the window gates (section 6.3).

6.2 Macro clocks
----------------

The macros' gates hang on a branch of their own, which should reach each
macro clock pin 40 ps before the registers' mean arrival. The tree stage
delays each half of a macro edge by stages chosen to land nearest the
planned lead on placement estimates, and the ECO stage sizes those stages
again on the routed database's extraction, trying every combination of
the stage cells and keeping the one whose pins lie nearest 40 ps at their
worst. On the first layout with spare cells and the recovered synthesis
(run 46), the tree stage left the north halves 7.6 to 7.9 ps and the
south-east half 4.5 ps beyond the planned lead on the placement estimate,
with the slowest buffer of the list in place. One more buffer stage moved
a half by 20 to 25 ps, and the project's macro lead check failed at 39.2
to 50.9 ps. Commit 245a876 adds BUFx4f, BUFx5 and the delay cells
HB1xp67 and HB2xp67 to the stage cells. The leads at SS are listed below
as each stage's report and the project's macro lead check (``make
check-macro-lead``, sign-off's extraction) give them, with release 1.2's
on sign-off's extraction.

====================================================  ============  ============  ============  ============
Macros                                                Tree stage    ECO trim      Sign-off      Release 1.2
                                                      (ps)          (ps)          (ps)          (ps)
====================================================  ============  ============  ============  ============
North edge, tap banks ``u_fir[0]`` to ``u_fir[3]``    42.0 to 42.9  41.7 to 43.7  37.8 to 41.1  38.1 to 39.7
South edge, accumulator banks and overlap buffer      35.1 to 41.7  37.7 to 45.9  37.2 to 45.6  37.3 to 42.5
====================================================  ============  ============  ============  ============

The tree stage reads nominal delays on estimated wires, and the ECO trim
reads the extracted wires without derates. All 13 macro clock pins lie
within the check's 40 +- 8 ps. The tree stage gives each north half a
BUFx4 stage, and the trim replaces the south-west half's HB2xp67 and BUFx2
stages by two HB1xp67. The largest lead is that of ``u_grad[2]``'s write
clock, 45.6 ps, 2.4 ps inside the check, and the smallest that of
``u_grad[3]``'s read clock, 37.2 ps. Hold into the macros is +64.1 ps at
SS (+79.7 ps in release 1.2), at the overlap buffer's write data, and
+15.8 ps at FF (+14.6 ps), at the write data of ``u_fir[1]``'s tap bank.
Setup into them keeps +626.5 ps at 1.0 GHz and +535.5 ps at the grade
(+623.8 ps in release 1.2), at the write data of ``u_grad[3]``'s
accumulator bank.

The table and the paths above are release 1.3's (run 54), which release
1.4 kept. On the release 2.0 layout the 13 macro clock pins lead by 35.6 to
42.7 ps on sign-off's extraction (run 74, ``make check-macro-lead``), all
within the check's 40 +- 8 ps, and the stages' own figures and the leads
by edge were not read.

6.3 Window gate split
---------------------

Runs 60 to 62 traced release 1.3's clock slew margin to the gate of
register file window 0 (``u_hrf.g_window[0].u_gate.u_icg``, ICGx8DC),
which drove eight leaf buffers over 104 um of M6 and M7: 55.5 ps at the
gate's output and 17.0 ps added by the wire. Rerouting that net in metal
alone gained no margin (the release 1.3 open items record). Release 2.0
splits each of the three window gates before the tree is built
(``flow/gate_split.tcl``). The gate keeps the west half of its 256
registers by place, and a copy, ``u_icg_east``, on the same clock, enable
and test enable, takes the east half. Each stands at the centre of its
half, so each net spans half the fence. The registers keep their load
conditions, so no register's next state changes, and sign-off's ``equiv``,
``rtl`` and gate-level checks and the project's gate check read the final
netlist with the copies.

Run 70 read window 0's two nets on sign-off's SS extraction (``make
clock-net``), as listed below against release 1.4's one net (run 60).

====================================  ==============  ============  ===================  ==================
Net                                   Driver          Leaf          Worst leaf input     Added by the wire
                                                      buffers       slew (ps)            (ps)
====================================  ==============  ============  ===================  ==================
``_07685_``, release 1.4              ``u_icg``       8             72.5                 17.0
``_07685_``, west half                ``u_icg``       5             31.7                 1.2
``window_clk_east``, east half        ``u_icg_east``  6             29.8                 1.1
====================================  ==============  ============  ===================  ==================

Against release 1.4 the insertion at SS is 6.8 ps shorter and sign-off's
clock skew 5.9 ps smaller (run 74). Which part of that comes from the split
and which from the new placement was not separated.

6.4 Clock slew and gate enables
-------------------------------

The project's clock slew check reads every pin of the tree (buffers,
gates, registers and macros) on sign-off's extraction, against the
clock-path limit of 75 ps. Its results are listed below (run 74).

======  ================================================  ===========  ===========  ===============
Corner  Worst pin, both modes                             Slew (ps)    Pins over    Release 1.4
======  ================================================  ===========  ===========  ===============
SS      ``clkbuf_leaf_3_clk/A``                           59.4         0 of 7,993   72.5 ps
TT      ``clkbuf_leaf_3_clk/A``                           51.4         0 of 7,993   61.9 ps
FF      ``clkbuf_leaf_3_clk/A``                           49.1         0 of 7,993   58.8 ps
======  ================================================  ===========  ===========  ===============

Modes ``func`` and ``shift`` read the same figures, because they share the
tree and differ only in period and port delays. The worst pin is now the
input of an ungated leaf buffer, 15.6 ps under the limit at SS (2.5 ps in
release 1.4) and under the 65 ps that release 2.0 aimed at. Sign-off's own
clock slew check reads the registers' clock pins at TT and gives 29.6 ps
at ``u_hrf.g_window[0].window_q[1][1][6]`` (49.2 ps in release 1.4)
against its bar of 60 ps, with none of 6,918 pins over (run 74).

The project's gate check times the enable pin of each of the 84 clock gates
at each corner and mode on sign-off's extraction, once against each clock
(run 74). Every enable meets setup and hold, with the least slacks of mode
``func`` listed below.

======  ==================  ==================  ==================  ==========================
Corner  Enable setup,       Enable setup,       Enable hold (ps)    Release 1.4, 81 gates,
        1.0 GHz (ps)        grade (ps)                              setup and hold (ps)
======  ==================  ==================  ==================  ==========================
SS      +353.7              +262.7              +117.0              +352.2, +122.3
TT      +520.5              +429.5              +82.9               +526.8, +83.9
FF      +614.2              +523.2              +63.0               +613.9, +58.4
======  ==================  ==================  ==================  ==========================

The worst setup is at the gate ``u_out.g_entry[2].u_gate.u_icg`` and the
worst hold at ``u_grad[1].u_lane.u_term_gate.u_icg`` in every corner, at
both clocks. Mode ``shift`` gives the same hold figures, and setup figures
9,000 ps larger than those of mode ``func`` at 1.0 GHz.

7 Scan
======

Full scan is stitched in 8 chains of 858 to 859 flip-flops, 6,870 in all,
the gated registers included and the 48 spare flip-flops left out. Each
register clock gate takes ``scan_en`` as its test enable, so it is open in
shift and every flip-flop takes each shift edge. The chains are stitched
in placement order and, from release 2.0, ordered again by clock leaf in
the tree stage, after the tree and ahead of hold repair
(``flow/scan_order.tcl``). A chain keeps its flip-flops, its first and its
last, and visits its interior leaf by leaf, the leaves in the order of
their mean place in the stitched chain. In release 1.4 a shift step often
joined two registers on different leaves, whose unshared clock paths then
took a hold buffer: 759 of the 810 hold buffers that release 1.3 added sat
on such steps (runs 60 and 62).

The reorder moved 5,139 scan inputs, and the steps between two clock
leaves fell from 5,062 to 543 (run 70's tree stage log). ``make
scan-length`` measures each step from one flip-flop's ``QN`` pin to the
next one's ``SI`` pin and sums the routed wire of the nets that only the
scan path loads, with the figures below.

=================================  ==================  ==================
Figure                             Release 1.4 (66)    Release 2.0 (70)
=================================  ==================  ==================
Steps, pin to pin                  22,700 um           26,833 um
Mean step                          3.31 um             3.91 um
Routed wire on scan-only nets      704 um              424 um
=================================  ==================  ==================

The order by leaf costs 18% of pin-to-pin length, because a leaf's
registers are visited in their old order and a chain returns to places
that it has passed. The shared functional nets carry the rest of each
step, so their routed share was not measured apart.

Release 2.0's base layers keep that order, because their DEF is held to a
digest. The flow has since gained two settings of the order stage,
``scan_order_leaves`` and ``scan_order_within_leaf``, which order the
leaves of a chain and each leaf's flip-flops by place. Their defaults give
release 2.0's order. On release 2.0's placement both at ``place`` shorten
the steps at the tree stage from 26,833 to 15,983 um pin to pin, for 80
more hold buffers in that stage (run 84, the run record Scan chains
ordered by place within clock leaves). The tall derivative takes both and
measures 15,846 um on its final layout (section 18.2), and the paired
derivative 14,405 um (section 19.3).

The order is handed off with the views as ``views/dorado_scan_order.txt``
(section 12), one line for each flip-flop with its chain and its place from
``scan_in``. ``make check-scan-order`` traces the chains of the final
layout and holds the file equal to them, and its twin swaps two flip-flops
and is refused. The project's shift simulation on the final netlist passed
256 bits through each chain, which all arrived intact after 1,115 cycles
(runs 70 and 74), and it passed again in release run 90. Sign-off's
equivalence checks compare the netlist with scan held off (``scan_en`` =
0), so the chains themselves rest on this simulation.

8 Setup and hold
================

Setup in each mode and corner is listed below with its worst path, on
extracted parasitics with 5% OCV (10% on the macros) and 30 ps of
uncertainty (run 74). Paths that pass through a macro are estimates, and
none of the worst paths below does. Every setup slack of mode ``func`` is
exactly 91 ps smaller at the grade, because only the period changes (the
port budgets are absolute), so the two clocks share their worst paths.
Mode ``shift`` has the same 10 ns period in both configurations.

=====  ======  =========  =========  ===========  ==========================================================
Mode   Corner  1.0 GHz    Grade      Release 1.4  Worst setup path, both clocks
               (ps)       (ps)       (ps)
=====  ======  =========  =========  ===========  ==========================================================
func   SS      +123.1     +32.1      +126.0       ``u_fir[3].u_lane.sum_q_q[0]`` to
                                                  ``u_fir[3].u_lane.sum_q_q[22]``
func   TT      +278.4     +187.4     +254.0       ``out_ready`` to ``u_out.out_word_q[31]``
func   FF      +328.4     +237.4     +306.8       ``out_ready`` to ``u_out.out_word_q[31]``
shift  SS      +5,492.6   +5,492.6   +5,443.1     ``scan_en`` to the gate ``u_hrf.g_window[2].u_gate.u_icg``
shift  TT      +5,615.9   +5,615.9   +5,586.0     ``scan_en`` to the gate ``u_hrf.g_window[1].u_gate.u_icg``
shift  FF      +5,680.4   +5,680.4   +5,665.2     ``scan_en`` to the gate ``u_hrf.g_window[1].u_gate.u_icg``
=====  ======  =========  =========  ===========  ==========================================================

The grade meets setup at SS with +32.1 ps, from bit 0 to bit 22 of FIR
lane 3's ``Q`` sum, 2.9 ps under release 1.4. Release 2.0 aimed at +30 ps
at the grade and +120 ps at 1.0 GHz.

The worst setup slack of each class of the specification's timing budgets
(section 12 of the specification) was not read on the 2.0 layout (``make
path-classes``). Release 1.3's, which release 1.4 kept, are listed below
at both clocks from the project's class report on run 54's timer tables,
with release 1.2's at 1.0 GHz (run 37) for comparison. Each
endpoint counts once, in the first class that its worst path matches. The
first six classes pass through a macro and are estimates.

=============================================  =========  =========  ====================
Path class                                     1.0 GHz    Grade      Release 1.2 at
                                               (ps)       (ps)       1.0 GHz (ps)
=============================================  =========  =========  ====================
Tap bank read into the lane's registers        +594.5     +503.5     +649.6
Register to tap bank address, data and enable  +640.0     +549.0     +634.0
Accumulator read into the lane register        +671.1     +580.1     +677.5
Accumulator add and write                      +626.5     +535.5     +623.8
Overlap buffer read and write                  none       none       none
Register to overlap buffer                     +656.1     +565.1     +634.2
Register-file read port to a lane              +133.7     +42.7      +136.1
Multiplier and accumulate stages               +127.7     +36.7      +124.9
Lane sums into the reduction                   +126.0     +35.0      +137.3
Gradient lanes into the update engine          +155.2     +64.2      +126.9
Sample input pin to its registers              +359.4     +268.5     +373.6
Reference input pin to its registers           +249.6     +158.6     +278.6
``out_ready`` pin to its registers             +154.2     +63.2      +176.1
``rst_n`` and scan pins to their registers     +352.7     +261.7     +331.8
Registers to the ``out_*`` pins                +241.8     +150.8     +222.4
Registers to ``in_ready``                      +332.4     +241.4     +345.3
Registers to ``ref_ready``                     +231.8     +140.8     +225.2
Registers to ``scan_out``                      +390.7     +299.7     +379.8
Other register to register paths               +165.7     +74.6      +135.9
=============================================  =========  =========  ====================

At the grade the lane sums into the reduction (``u_red.total_i_q[24]``,
+35.0 ps), the multiplier and accumulate stages
(``u_fir[1].u_lane.sum_i_q[22]``, +36.7 ps) and the register file's read
ports (``u_fir[3].u_lane.part_qq_q[0][14]``, +42.7 ps) limit the clock,
followed by the ``out_ready`` pin (+63.2 ps) and the gradient lanes into
the update engine (``u_upd.g_slice[3].delta_i_q[8]``, +64.2 ps). As in
release 1.2, no endpoint's worst path is a read of the overlap buffer. On
run 49's layout ten were, the worst at +649.6 ps.

Hold is the same in both modes and at both clocks, with 8 ps of
uncertainty, and is listed below (run 74).

======  =========  ===========  ==========================================================================
Corner  Hold (ps)  Release 1.4  Worst hold path, both modes and both clocks
======  =========  ===========  ==========================================================================
SS      +20.9      +18.7        ``u_out.out_word_q[22]`` to ``u_fir[1].u_lane.part_qq_q[0][8]/SI``
TT      +12.8      +11.6        ``u_fir[3].u_lane.part_iq_q[0][0]`` to
                                ``u_fir[3].u_lane.part_iq_q[1][10]/SI``
FF      +7.6       +6.9         ``u_ovb.ovb_wd_q[11]`` to the overlap buffer's write data
                                ``u_ovb.u_overlap_ram.u_ram/wd_in[11]``
======  =========  ===========  ==========================================================================

Hold does not depend on the period. Hold repair runs in the clock-tree
stage, on global routes and on the routed wires against the 909 ps
constraints with a margin of 8 ps, and treats only the ends that miss it
(section 9.1). At FF, where repair works to its margin, the flow's final
report reads +8.1 ps and sign-off +7.6 ps, above the 6 ps that release 2.0
aimed at. The worst hold path at FF now ends at the overlap buffer's write
data, one of the classes that keep their buffers by the block's plan
(section 9.1), and rests on the macro's typical-only view, so it is an
estimate.

The worst output path is ``out_data[24]`` at +241.7 ps at 1.0 GHz and
+150.7 ps at the grade (SS, ``out_data[65]`` at +241.8 ps in release 1.4).
The worst output hold is ``scan_out[4]`` at +39.0 ps (FF, +38.0 ps in
release 1.4). The minimum-period check leaves 843 ps at the tap banks'
clock pins at 1.0 GHz and 752 ps at the grade.

Every data-path transition stays within 150 ps. The worst at SS is
97.4 ps in both modes, 52.6 ps under the limit (98.0 ps in release 1.4),
at the input ``A3`` of ``_34313_``. Repair in placement and routing keeps
a third of the limit in hand, with a slew margin of 33%, and the INVx1
cells that synthesis puts between a flip-flop and a macro input are
swapped for INVx2, as in release 1.2. No capacitance limit is reached
(worst 4.0 fF at SS and 4.3 fF at FF, against 23.0 fF).

9 Vt mix and hold buffers
=========================

The project's checks on the final netlist and layout give the figures
below (run 74).

===================  ==================================================  ===================  =====================
Target               Release 2.0                                         Release 1.4          Limit
===================  ==================================================  ===================  =====================
SLVT share           10.2% of 35,925 cells (3,678 SLVT, 32,247 LVT)      8.9% of 39,584       at most 35% of cells
                                                                         (3,507 SLVT)
Hold buffers         1.38% of cell area (1,006 buffers, 76.7 um2)        4.84% (4,293,        under 8% of cell area
                                                                         280.1 um2)
===================  ==================================================  ===================  =====================

Taps, fillers and macros are left out of both counts, and the hold-buffer
share is taken of the 5,566.3 um2 of the remaining cells. Of the 1,006
buffers 993 are delay cells. Release 2.0 aimed at 3.0% of cell area. Repair
puts in 171 more SLVT cells than in release 1.4 on 3,659 fewer cells in
all, and why was not traced.

The leakage at TT, summed by flavour from the instance report of sign-off's
power check (run 74), is listed below. It is the same at both clocks.

==============  ====================  ====================
Part            Release 1.3 (uW)      Release 2.0 (uW)
==============  ====================  ====================
SLVT cells      41.0                  40.2
LVT cells       44.9                  43.7
Macros          1,160.1               1,160.1
Total           1,246.0               1,244.0
==============  ====================  ====================

The macros, whose figure is the kit's Liberty view, hold 93% of the total.

9.1 Hold repair
---------------

Run 68, the first 2.0 layout with the window gates split and the chains
ordered by leaf, still had 2,117 hold and delay cells (2.53% of cell
area), and the functional paths took 1,883 of them against 1,229 in
release 1.4. ``make hold-buffer-paths`` grouped them by the register bus
at either end of their worst path at FF on sign-off's extraction. The
chains of the functional classes ended far above the 5 ps margin that
repair then aimed at: the mean hold slack of a class's chains was 26.6 ps
at the overlap buffer's write data, 31.5 ps at the accumulator banks' and
22.6 to 24.5 ps at the port registers. One hold buffer gives 15 to 25 ps
at FF, so most chains held one buffer more than they needed.

The layout tool's hold repair pads ends that already meet its margin
unless it is told to treat only the ends that miss it, and the flow calls
it three times: in the tree stage, on global routes and on the routed
wires. In run 68 the tree stage put in 1,011 cells and the repair on
global routes another 1,012, while it reported three ends under the
margin. Release 1.3's flow did the same, but there the 3,064 buffers of
the scan paths hid it. Run 69 rebuilt the stages from run 68's placement
three ways, as listed below. Trial G dropped the repair on global routes,
and trials H5 and H8 give every call only the ends that miss, with a
margin of 5 and 8 ps.

=================================  ==========  ==========  ==========  ==========
Figure                             Run 68      Trial G     Trial H5    Trial H8
=================================  ==========  ==========  ==========  ==========
Hold and delay cells               2,117       1,862       802         993
Hold, FF, flow's last report       +7.8 ps     +7.8 ps     +5.1 ps     +8.1 ps
Hold, FF, sign-off                 +7.8 ps     n/r         n/r         +7.6 ps
Setup, SS, 1.0 GHz, sign-off       +123.5 ps   n/r         n/r         +123.1 ps
=================================  ==========  ==========  ==========  ==========

Trial H5 would end near 5 ps at FF, under the 6 ps aimed at, so trial H8
became the flow (commit 5200feb), and run 70's DEF equals its DEF to the
byte. The chains that remain are listed below by the class of their worst
path in either mode at FF, with the mean hold slack of the class's chains
on sign-off's extraction (release 1.3's layout, which release 1.4 kept,
is run 54).

=================================  ==================  ==================  ==================
Class                              Release 1.4 (54)    Run 68              Run 70
=================================  ==================  ==================  ==================
Overlap buffer write data          280, 25.0 ps        390, 26.6 ps        217, 18.5 ps
Accumulator bank write data        323, 25.3 ps        574, 31.5 ps        281, 19.0 ps
Tap bank write data                221, 21.1 ps        304, 27.6 ps        136, 20.3 ps
``in_data`` port registers         90, 17.5 ps         142, 22.6 ps        73, 13.5 ps
``ref_data`` port registers        124, 21.4 ps        153, 24.5 ps        64, 15.5 ps
Other functional paths             188, 23.9 ps        318, 30.8 ps        128, 20.3 ps
Scan shift                         3,064, 19.9 ps      237, 23.5 ps        105, 17.2 ps
All                                4,290               2,118               1,004
=================================  ==================  ==================  ==================

What remains has a cause in the block's plan. A macro's data inputs have a
library hold time of 50 ps, and the macros are clocked 35 to 43 ps ahead
of their registers by the clock plan, so a flip-flop's clock-to-output and
one inverter end within a few ps of the requirement at FF, and each macro
write-data bit takes one buffer. The input ports carry a minimum delay of
0 ps from the registers' mean clock arrival, so a port register needs the
8 ps uncertainty and its hold time from its input wire, which takes about
one buffer a bit. Neither class was changed further: a longer macro lead
leaves the clock plan's 40 ps +- 8, and the port budgets are the
specification's. The run record Release 2.0, the base laid again gives
the repair's logs.

10 Register file
================

The specification asks for the register file's worst setup slack at each
of its eight read ports and its placed bounding box. The project's register
file check reads them at SS in mode ``func`` on sign-off's SS extraction
of the final layout, once against each clock, as listed below (run 74). A
port's slack is the worse of the paths into its 16 registers (the window
select) and out of them (the read bus to the lanes). The window clock gates
and their east copies are not counted among the registers.

=========  ============  ============  ============  ============  ====================
Port       1.0 GHz       1.0 GHz,      Grade         Grade, into   Release 1.4,
           (ps)          into (ps)     (ps)          (ps)          1.0 GHz (ps)
=========  ============  ============  ============  ============  ====================
``fir0``   +144.2        +409.4        +53.2         +318.4        +137.2
``fir1``   +136.7        +405.9        +45.7         +314.9        +142.5
``fir2``   +129.8        +397.4        +38.8         +306.4        +141.4
``fir3``   +135.8        +409.8        +44.8         +318.8        +133.7
``grad0``  +160.4        +426.2        +69.4         +335.2        +155.9
``grad1``  +166.2        +433.9        +75.2         +342.9        +183.5
``grad2``  +155.7        +416.4        +64.7         +325.4        +164.4
``grad3``  +154.1        +361.9        +63.1         +270.9        +170.8
=========  ============  ============  ============  ============  ====================

At both clocks every port's worst path is the read bus out to the lanes,
and the columns marked into give the paths into the registers. Every
slack at the grade is 91.0 ps below the one at 1.0 GHz, since the paths run
from register to register. Against release 1.4 the ports move by -17.3
to +7.0 ps, and the worst is now ``fir2`` at +129.8 ps (``fir3`` at
+133.7 ps). The paths were not compared one by one.

The 896 registers of the register file lie within (68.0, 36.0) to (115.0,
59.0) um, a box of 47.0 x 22.0 um inside the fence, as in the earlier
releases. The 2,607 cells of logic that feed them spread over (3.0, 34.0)
to (117.0, 70.0) um, 113.0 x 36.0 um (2,646 cells over 114.0 x 27.0 um in
release 1.3), reaching the input stage on the west edge.

11 DRC and LVS
==============

Sign-off's DRC ran the deck's 258 rules on 36 of the die's 176 windows, its
default draw, in each configuration of run 74, and found no marker outside
the classes that stock blocks break too. The 25,968 markers in those 15
stock classes are not judged (25,779 in release 1.4). The macros are black
boxes taken as their LEF pins, because the kit has no GDS for them, and the
GDS matched the database (no wire, via, pin or cell missing or different).

The project's DRC class count splits sign-off's markers by rule class. The
markers that sign-off listed are given below for release 1.4 (run 65) and
release 2.0 (run 74), and the run record Stock-block DRC classes by rule
gives every release and the markers that sign-off did not list.

==============  ================  ================
Rule class      Release 1.4       Release 2.0
==============  ================  ================
GATE.S.1        33                44
LIG.LISD.S.7    604               426
LIG.S.4-5       1,760             1,886
M1.S.2          1,842             2,014
M4.S.3          6                 10
M4.S.4          2                 8
M4.S.5          857               979
M5.S.5          220               208
M8.S.6          1,506             1,520
M8.S.8          195               200
M8.W.2          2,112             2,150
V0.S.1          169               131
V2.M3.AUX.2     3,516             3,622
V5.M6.AUX.2     8,249             8,114
V7.M8.AUX.2     4,708             4,656
Total           25,779            25,968
==============  ================  ================

Release 2.0 adds no class. Every cell and wire is new and the two runs drew
different windows, which were not compared one by one, so how much of the
change comes from the layout and how much from the draw was not
established. DRC on the release layout rests on a sample.

The DRC draws of seeds 1 to 8 on the release run's build (run 76) checked
126 of the 176 windows together with the default draw, and seeds 9 to 47
on the same GDS (run 81) 154, with no violation and no marker outside the
stock classes (the DRC draw record). The other 22 windows lie over the
overlap buffer and three tap banks, with few or no signal shapes, and the
draw reached none of them in 48 draws.

ASAP7 has no LVS deck. Sign-off's LVS traces the GDS's metal and vias to
the cells' pins and checks that every n-well reaches a tap, that nothing
is drawn on the device layers over the cells, that each of the 263 ports
carries its label, and that none of the 38,505 nets (42,130 in release
1.4) is shorted or open. It extracts no device and compares no transistor
with the netlist, and it sees nothing inside the macros. The kit has no
antenna rules, so no antenna check was run.

12 Hand-off views
=================

``make views`` writes the GDS, the abstract LEF, a Liberty view for each
corner, the netlist, its SPEF and the SDC. The SDC comes as one file for
each mode and corner, ``dorado_MODE_CORNER.sdc``, for the modes ``func``,
``func_1100`` and ``shift`` at SS, TT and FF. ``make update-views`` copies
the abstract and the Liberty views to ``views/`` and writes the scan chain
order of the final layout to ``views/dorado_scan_order.txt`` (section 7).
The committed views are those of run 70's layout (commit ec83f63), and
sign-off's rebuilt check found the abstract and Liberty views equal to
those that the build wrote in run 74. The abstract's pins and size equal
release 1.0's.

Since release 1.3 each hand-off SDC is written in a session of one mode and
one corner, as sign-off reads it, which fixed review finding 1 of release
1.2 (a single SDC of a mode ranked its reference register over two corners
and named the SS library in every driving cell). ``make
check-handoff-sdc`` times the hand-off netlist at each corner with that
corner's SDC and sign-off's own parasitics, so that only the constraints
differ, and holds every interface group's worst setup and hold slack
within 2.5 ps of sign-off's. Every group moves by the same amount at a
corner, since only the reference arrival differs. The largest differences
are listed below, the same at both clocks (run 74), with release 1.3's (run
54).

======  ===============  ==============  ============================
Corner  Setup (ps)       Hold (ps)       Release 1.3, setup and hold
                                         (ps)
======  ===============  ==============  ============================
SS      0.9              0.4             0.7, 0.1
TT      0.3              0.4             0.1, 0.5
FF      0.5              1.0             0.7, 0.8
======  ===============  ==============  ============================

``make check-views`` reads back the hand-off views of run 74's build, once
against each clock, in four steps, and all passed at both clocks. The
fourth step is the hand-off SDC check above.

At each corner the abstract LEF and that corner's Liberty are placed in a
small top, in which a kit flip-flop launches or captures every pin of the
block but the clock and scan pins. All 261 signal pins of the LEF matched
the Liberty and the instance, and the top timed into and out of the block
with the slacks listed below, at 1.0 GHz and at the grade, with release
1.3's figure at 1.0 GHz in brackets (run 54).

======  ============================  ==================  ============================  ==================
Corner  Into, setup (ps)              Into, hold (ps)     Out of, setup (ps)            Out of, hold (ps)
======  ============================  ==================  ============================  ==================
SS      +373.7, +282.7 (+352.8)       +195.8 (+192.4)     +635.3, +544.3 (+634.2)       +70.5 (+83.2)
TT      +538.6, +447.6 (+516.2)       +132.8 (+131.8)     +739.3, +648.3 (+739.0)       +41.8 (+52.5)
FF      +626.7, +535.7 (+607.2)       +97.0 (+93.8)       +789.2, +698.2 (+789.0)       +26.1 (+34.7)
======  ============================  ==================  ============================  ==================

The table above is the read-back of release run 75, whose small top did
not balance the block's insertion. Run 97 (the run record Hold into and out
of the block in the views' read-back) traced it: the tree builder left the
top's flip-flops 8.7 to 15.5 ps after the block's registers in release 2.0
and 61.4 to 89.9 ps after them in the tall derivative, whose clock port
lies on the south edge below its flip-flops. Release 2.0's FF figure of
+26.1 ps is ``ref_ready``, with the clock pin at 31.6 ps, a clock-to-output
of 201.3 ps and the capture clock at 190.5 ps. The models' earliest
clock-to-output agrees with the hand-off netlist on sign-off's parasitics
within 1.1 ps at every corner of both layouts, so the views were not
changed.

Since commit 1534688 the small top balances the block's insertion as the
integration notes ask, with buffers in front of the block's clock pin or
of its own flip-flops until the flip-flops' mean arrival lies within half a
buffer's delay of the block's registers (the pin's arrival plus the maximum
clock-tree arc), and hold into and out of the block must be 0 ps or more at
every corner. Balanced (run 98), release 2.0 reads the hold figures below at
both clocks, the tall derivative those of section 18.3 and the paired
derivative those of section 19.5. A fast view
with ``ref_ready``'s clock-to-output 100 to 300 ps short is refused in every
configuration (run 99).

======  ==================  ==================
Corner  Into, hold (ps)     Out of, hold (ps)
======  ==================  ==================
SS      +171.5              +94.5
TT      +114.8              +59.5
FF      +97.0               +26.1
======  ==================  ==================

The figures include the small top's own tree skew, up to 45.6 ps among its
capture flip-flops at SS, and the maximum arc lies about 12 ps after the
registers' mean, so hold out of the block reads pessimistic by about that
much. Sign-off's worst output hold at FF is ``scan_out[4]`` at +39.0 ps
(run 74).

The netlist, its SPEF and the SDC of mode ``func`` at SS give a worst
setup slack of +119.8 ps at 1.0 GHz and +28.8 ps at the grade, and hold of
+21.8 ps. Sign-off's setup slack is 3.3 ps better at each clock (+123.1 and
+32.1 ps), where the check allows 10 ps.

The SS Liberty's port slacks, referred to the clock arrival at sign-off's
reference register (``u_grad[0].u_lane.acc_waddr_q[0]``, 230.5 ps late),
are compared with sign-off's port paths for each interface group, as
listed below. The check allows the model to read 10 ps better or 25 ps
worse than sign-off, because a better reading would hide a miss at the top
while a worse one only costs margin.

=============  =====  ==========  ==========  ==========  ==========  ==========  ====================
Group          Ports  1.0 GHz,    1.0 GHz,    Grade,      Grade,      Apart       Release 1.4, apart
                      model       sign-off    model       sign-off    (ps)        (run 63, ps)
                      (ps)        (ps)        (ps)        (ps)
=============  =====  ==========  ==========  ==========  ==========  ==========  ====================
``in_*``       71     +372.1      +372.3      +281.1      +281.3      -0.2        -0.6
``ref_*``      65     +271.3      +272.0      +180.3      +181.0      -0.7        -0.4
``out_ready``  1      +172.8      +185.8      +81.8       +94.8       -13.0       -7.9
``in_ready``   1      +270.4      +273.6      +179.4      +182.6      -3.1        -4.2
``ref_ready``  1      +280.6      +282.6      +189.6      +191.6      -2.0        -2.8
``out_*``      103    +226.9      +241.7      +135.9      +150.7      -14.8       -12.2
=============  =====  ==========  ==========  ==========  ==========  ==========  ====================

One pin of ``in_*`` heads no sign-off path and is left out. The layout
tool's timing-model writer appears to leave out paths across an arc
between two outputs of one cell, such as the full adder's ``CON`` to
``SN``. Since release 1.2 the count of output credits (``u_out.credit_q``)
is written as the bits that toggle (commit 694780d), so ``out_ready``
reaches it through gates only. The SS model reads ``out_ready`` 13.0 ps
worse than sign-off at both clocks (7.9 ps in release 1.4) and ``out_*``
14.8 ps worse, at ``out_data[24]``, both on the safe side and within the
check's 25 ps.

Run 83 traced the gap on ``out_ready`` on commit c6100dd's layout (the run
record Review findings of release 2.0, ``make port-arcs``). The model's
setup arc holds exactly what the layout tool's own timer reads on its
extraction, so the writer leaves out no path of this port. Of the 13.0 ps,
9.6 ps is a delay that the layout tool's delay calculator adds where
several inputs of one cell switch together, and sign-off's timer adds
none. ``out_ready``'s worst path now meets the output word's load mux, an
OA332x1 whose inputs ``A1``, ``B1`` and ``C1`` all take the load enable,
which the layout tool reads at 70.8 ps and OpenROAD's timer at 61.4 ps.
The other 3.4 ps come from the layout tool's extraction, on which the
model and the hand-off SPEF are timed. In release 1.4 the worst path ended
at ``u_out.write_q[1]`` through an AO332x1 with two such inputs, and the
two parts were 5.1 and 2.9 ps. The model's rising hold arc of
``out_ready`` reads 12.0 ps pessimistic at SS, mostly from the same term,
and the falling hold arc 1.3 ps better than sign-off, from the extraction
alone. The gap of ``out_*`` was not traced. The Liberty views are one
corner each and rest on the macros' typical-only views wherever a port
path meets a macro.

13 Targets
==========

The targets of the specification are listed below against release 2.0
(run 74, with its own checks at both clocks) at both clocks, with release
1.4's figure (run 65, with run 63's own checks) in brackets where it
changed. The port budgets are those of section 12 of the DORADO-2SB slice
specification datasheet. The last row is the ``[frozen]`` table of both
sign-off configurations.

========================================  ======================  ==================================  ==================================
Target                                    Limit                   1.0 GHz                             1.1 GHz grade (909 ps)
========================================  ======================  ==================================  ==================================
Setup, SS, mode ``func``                  slack at least 0        +123.1 ps (+126.0)                  +32.1 ps (+35.0)
Setup, SS, mode ``shift``                 slack at least 0        +5,492.6 ps (+5,443.1)              the same
Hold, both modes, SS and FF               slack at least 0        +7.6 ps at FF, +20.9 ps at SS       the same
                                                                  (+6.9, +18.7)
Port budgets                              section 12              met, worst port slack +185.8 ps     met, worst port slack +94.8 ps
                                                                  (``out_ready``, +154.0),            (``out_ready``, +63.0)
                                                                  port-register skew 12.3 ps in
                                                                  ``func`` (8.5)
Cycles per vector                         at most 16              16 (workload)                       16 (workload)
Latency                                   at most 28 cycles       26 (workload)                       26 (workload)
Starting utilization                      56%                     56.4% with the spare cells          one layout
Aspect ratio                              at most 1.5:1           1.486                               one layout
SLVT share                                at most 35% of cells    10.2% (8.9%)                        one layout
Hold buffers                              under 8% of cell area   1.38% (4.84%)                       one layout
Static IR drop, worst bump offset         3% on each rail         ``VDD`` 1.74%, ``VSS`` 1.66%        ``VDD`` 1.84%, ``VSS`` 1.79%
                                                                  (1.82%, 1.81%), estimates           (1.93%, 1.93%), estimates
Clock-path transition, SS                 75 ps on every tree     59.4 ps (72.5)                      the same
                                          pin
Data-path transition, SS                  150 ps                  97.4 ps (98.0), both modes          the same
Die area                                  at most 16,228 um2      16,228 um2                          one layout
Power, TT workload                        at most 41.0 mW         37.47 mW (37.51), estimate          39.58 mW (39.62), estimate
Clock gate enables, SS and FF             setup and hold met      84 gates: setup +353.7 ps at SS,    setup +262.7 ps at SS (+261.2),
                                                                  hold +63.0 ps at FF (+352.2,        hold the same
                                                                  +58.4)
Pin places                                those of release 1.0    261 pins, the abstract's pins       one layout
                                                                  equal to release 1.0's (section 3)
Register file, worst setup slack          for each read port      FIR ports 130 to 144 ps, gradient   FIR ports 39 to 53 ps, gradient
                                                                  ports 154 to 166 ps (134 to 143,    ports 63 to 75 ps (43 to 52,
                                                                  156 to 184)                         65 to 93)
Register file, placed bounding box        reported                47.0 x 22.0 um                      one layout
Scan shift                                8 chains                8 chains, shift simulation passes   one layout
Outline                                   fixed at RTL freeze     held                                one layout
Pins, pin order, outline                  those of release 1.4    0 changes                           one layout
========================================  ======================  ==================================  ==================================

14 Failures and checks not run
==============================

Run 74 ended ``SIGNOFF PASS`` in both configurations with 31 checks each.
The antenna and levels checks do not apply to this block, and the record
check wrote the figures without comparing them. The frozen check held the
pins, the pin order and the outline to release 1.4's rebuilt layout.
Sign-off's constraint check passed all 22 of its items in each
configuration. The faults check planted a stuck-off gate on register file
window 1, which the workload run caught in each configuration.

The project's own checks ran after run 74 against each clock: the scan
shift simulation and the scan order, the four-state check after reset on
the RTL and the final netlist, utilization, SLVT share, hold buffers, the
bench figures, the register file, the clock slew and the gate enables at
the six corners and modes, the macros' clock lead and the spare cells all
passed, as did the four read-back checks of the hand-off views, 64 lines
in all. On run 70's partial sign-off at 1.0 GHz the same checks had given
the same figures, but the bench figures check had failed, because that
run ran no bench.

Release 1.4 left the items below open, which release 2.0 closes or
narrows.

==========================================  ============================  ============================
Item                                        Release 1.4                   Release 2.0
==========================================  ============================  ============================
Clock-tree pin slew, SS (section 6.4)       72.5 ps                       59.4 ps
Hold buffers (section 9)                    4.84% of cell area            1.38%
Clock skew, SS (section 6)                  29.0 ps                       23.1 ps
Port-register skew, ``shift`` (section 6)   16.0 ps                       12.4 ps
``rtl`` points on random cycles             68 or 652, cause not read     71, with the cause of 652
                                                                          found and mended
Patch step taps a hold buffer's net         ``net11040`` taken            refused
(section 17)
==========================================  ============================  ============================

The ``rtl`` check compares the final netlist with the RTL register by
register and rests the points that its proof does not settle on 64 random
runs of 20,000 cycles. It proves the next states in three rounds. On
release 1.4's netlist two rounds of 100 conflicts a point left 652 points,
and a third of 3,000 conflicts proved 584 of them. The third round is
stopped after 120 s of wall time times the configuration's patience, and a
stopped round rests all 652 points with neither the verdict nor a note
saying so. Alone the round takes 68 to 74 s, and beside the rest of a
whole run it took up to 333 s, so in release 1.4 the count followed the
load (run 71: 68 at 1.0 GHz and 652 at the grade in run 65, the reverse in
run 66). Both configurations set ``patience = 3`` (360 s) since commit
7a1a0ce, and in run 74, with the two configurations side by side, the
round ended in both. Release 1.4's DRC windows (1, 3) and (1, 4) of the
ECO's nets no longer apply, since every layer is new.

The following stays open in release 2.0, or was not run or run only in
part. None of it fails a check.

- The start is 56.4% with the spare cells (4,998 um2 over 8,859 um2), less
  than 0.1 point under the 56.5% that the specification's 56% rounds to
  (section 2).
- 71 of 21,877 compare points of the ``rtl`` check rest on random cycles
  (68 on release 1.4's netlist). They are bits 6 to 10 of the gradient
  lanes' 6 by 8 products (``u_grad[*].u_lane.prod_{ii,iq,qi,qq}_q``), 16 to
  20 a lane. Split into 6 by 4 partial products as in the FIR lanes, the
  products proved in full in a synthesis-only trial, but the split adds
  128 registers and 84 um2, which would start the frozen outline at 57.4%
  against 56.5%, so it was not taken (run 71). The check's stop of its last
  round stays silent, and ``patience = 3`` only widens its time.
- The project's own equivalence (``make equiv``) proves the placed netlist
  equal in mode ``func`` to the base netlist, release 2.0's synthesized
  netlist, which ``make check-base-netlist`` holds equal to the synthesis
  of the RTL line for line (commits 0ead9f7 and 2ed0a39). At release 2.0's
  own commit it proved the placed netlist against the RTL directly. The
  tree stage then splits the window gates and adds the tree, the buffers
  and the new scan order, and the same tool, run on run 68's final netlist
  by hand, ended without an answer (exit 2). The routed netlist rests on
  sign-off's ``equiv`` and ``rtl`` checks, which compare with ``scan_en``
  held at 0 and leave ``scan_out`` out.
- DRC is sampled. Run 74 checked the default draw of 36 of the die's 176
  windows, and with the draws of runs 76 and 81, 154 of them (section 11).
  LVS extracted no device. Neither saw inside the macros, and no antenna
  check exists for the kit.
- The macros have typical-only timing views with a 10% derate and no power
  model, so paths through them, the power and the drop are estimates. One
  set of RC rules serves the slow and the fast corners. Power leaves out
  glitches. The drop is static only, at TT, and a mirrored copy of the
  slice was not computed separately.
- The order by clock leaf lengthens release 2.0's scan steps by 18% pin to
  pin (section 7). The order by place that run 84 tried is an option of
  the flow that both derivatives use, and release 2.0's base layers keep
  their order.
- The hold buffers left sit on the macros' write data and the input port
  registers by the block's plan (section 9.1).
- ``scan_out`` is unknown after reset in mode ``func`` until traffic writes
  the last flip-flop of each chain. It is test data, and the four-state
  check leaves it out.
- One control mutant of 20 survives (``u_upd.tap_read_cycle``), as
  sign-off reports, and the draw of seed 2 leaves a survivor in the update
  engine's overflow mask (``u_cfg.step_q[0]``, DORADO-2SB verification
  datasheet). No formal proof was run.
- 18 of 212 branches are not covered (91.5%, against a bar of 90%). They
  are the hold arms of the gated registers' load conditions, which only
  scan shift reaches (section 8 of the DORADO-2SB verification datasheet).
- The testbench does not time the credit term of the input grant, its
  ``starved`` run assumes that ``ref_ready`` is 1 while the reference FIFO
  is empty, and the goals of ``stalls`` were tried on the default seed
  only. A waiting vector holds every word behind it, a ``MODE`` write
  included, until its reference arrives (section 5 of the DORADO-2SB slice
  interface datasheet).
- The timing-model writer's gap on arcs between two outputs of one cell
  stays in the tool (section 12). The port timing check passes, and the SS
  model reads ``out_ready`` 13.0 ps worse than sign-off at both clocks,
  from the layout tool's delay term for inputs that switch together and
  from its extraction (run 83).

15 Metal-only ECO trial of release 1.3
======================================

Release 1.4 removes ``make eco-trial``, its two sign-off configurations
and its trial patch, since the release's own ECO (section 16) takes the
same patch, spare and wiring steps. The trial is kept below as it ran in
release 1.3.

The slice is placed 64 times on the chip, so a functional fix after
tape-out must be made in the metal layers alone, on the spare cells of
section 2.1. The frozen design's RTL and scripts stay as they are, so that
``make`` rebuilds the base database, and the change comes as a patch that
the flow applies to a copy of the RTL. ``make eco-trial``
(``scripts/eco_trial.mk``) runs the stages below on the routed base of the
same build, and each stage writes its result under ``build/eco_trial/``.

=====  ==================================================  ========================  ==============================
Stage  Work                                                Script                    Result
=====  ==================================================  ========================  ==============================
1      RTL copied and the patch applied to the copy        ``scripts/eco_trial.mk``  ``rtl/files.f``
2      Synthesis of the patched RTL with the base's        ``scripts/eco_trial.mk``  ``synth/dorado.synth.v``
       synthesis script and constraints
3      Functional patch against the base's final netlist   ``flow/eco_patch.py``     ``patch/patch.v``,
                                                                                     ``patch/patch.json``
4      Free spare cells of the base database               ``flow/eco_spares.tcl``   ``spares/spares.tsv``
5      Patch mapped by synthesis onto the masters of the   ``flow/eco_patch.py``     ``map/patch_mapped.v``,
       free spare gates                                                              ``patch/patch.tcl``
6      Spares wired in, touched nets routed again          ``flow/eco_connect.tcl``  ``route/dorado.odb``
7      Fillers, checks, DEF and netlist, then the GDS      ``flow/final.tcl``,       ``final/``
                                                           ``flow/gds.py``
=====  ==================================================  ========================  ==============================

The patch step pairs the registers of the base and the patched netlist by
name. It pairs nets by simulating both netlists on 4,096 random values of
the inputs, the register states and the macro outputs, and takes a net of
the patched netlist from the base where their values, or their
complements, are equal. A register whose next state differs is changed,
and one that the base lacks is new. The step then tries three forms of
patch in turn, each checked by the same simulation: moving the loads of
one base net to a new register's output, one gate over a base net and a
new register's output, and last a copy of the new fan-in cone down to nets
that the base already has. The pairing rests on simulation alone, so
sign-off's ``equiv`` check proves the result. Its twin (``make
eco-trial-patch-bad``) feeds the base against itself, which the step must
refuse.

A spare is free while every signal input sits on its group's tie net (a
flip-flop's ``SE`` and ``SI`` aside) and its output drives nothing. The
mapping uses the free gates alone, and leaves flip-flops and tie cells
out. Each new register takes a spare ``SDFHx1``, whose clock stays on its
ungated leaf net and whose scan pins stay tied, and its state is read from
``QN``, as the synthesized register's is. Each flip-flop and gate takes
the nearest free spare of its master to the mean of the cells it joins.
A new register whose next state comes from patch gates alone is placed by
the base nets of that state's fan-in cone (commit 8e932f6). The wiring
step lifts ``dont_touch`` from each pin that it rewires and sets it again,
and the router then routes the touched nets incrementally.

``signoff/dorado_eco.toml`` and ``signoff/dorado_eco_1100.toml`` judge
the trial at 1.0 GHz and at the grade. Each includes the block's locked
limits for its clock, reads the trial's DEF and GDS, and takes the trial's
synthesis as the reference of the equivalence check. Its ``[frozen]``
table holds the base layers, the pins and the outline to the base's routed
DEF, so that only metal may differ.

The trial change is ``tests/cases/eco_trial.patch``. It adds one flip-flop
and a qualifying term in the input stage and one flip-flop in the output
stage, as listed below. It is not released, and the locked bench is
expected to fail on it.

=========================  ========  ======================================================
Register                   Unit      Change
=========================  ========  ======================================================
``u_in.ref_pop_q``         input     new: ``pop_ref`` delayed one cycle
``u_in.in_ready_q``        input     next state also needs ``!ref_pop_q``
``u_out.credit_return_q``  output    new: ``out_valid_q && out_ready``, cleared by ``rst_q``
``u_out.credit_q[2:0]``    output    the credit returns one cycle after its word leaves
=========================  ========  ======================================================

Run 45 first tried the change on the first layout with spare cells (commit
8f0762a), where it used 6 spares. Run 48 tried it on the layout of commit
4bbd45d, the base of the earlier candidate. Its first attempt stopped in
the wiring step, because both new registers now take their next state from
patch gates alone and a spare flip-flop could be placed only by a base net
or a rewired load. Commit 8e932f6 places such a flip-flop by its fan-in
cone, and the trial then ran through. The area-recovered synthesis builds
the credit counter differently, so the rewiring form served ``credit_q[0]``
alone, and ``credit_q[1]`` and ``credit_q[2]`` needed new cones.

The register pin slew limit rebuilt the tree and the routing after run 48,
so run 55 ran the trial again on the release layout of commit cf72324. The
patch took the same 20 spares from the same groups, since the spares are
placed in the floorplan ahead of the design's own placement. The figures
of both runs are listed below.

======================================  ==========================================  ==========================================
Figure                                  Run 48                                      Run 55
======================================  ==========================================  ==========================================
Registers changed, added                4, 2                                        4, 2
Patch                                   10 gates of the patched netlist over 9      the same
                                        base nets
Spares used                             20: 18 gates and 2 flip-flops from groups   the same
                                        04, 06, 10, 11, 12, 22 and 23
New flip-flops                          ``spare_10_sdfh_1`` (``u_in.ref_pop_q``),   the same
                                        ``spare_11_sdfh_1``
                                        (``u_out.credit_return_q``)
Farthest gate from the cells it joins   26.0 um (``spare_12_inv_0``)                26.0 um (``spare_12_inv_0``)
Nets touched                            39: 22 new, 10 base nets, the tie nets of   39: 20 new, 12 base nets, the tie nets of
                                        7 groups                                    7 groups
Nets rerouted                           52, the router having moved 13              53, the router having moved 14
                                        neighbours                                  neighbours
Cells added, removed, resized, moved    0, 0, 0, 0                                  0, 0, 0, 0
Router markers after detailed routing   0                                           0
======================================  ==========================================  ==========================================

Sign-off ran ``signoff/dorado_eco.toml`` with ``--only
frozen,equiv,slack,electrical,lvs,drc`` and ``signoff/dorado_eco_1100.toml``
with ``--only frozen,equiv,slack,electrical`` in both runs. Every check
that ran passed. Run 55's results are listed below with the base's figures
of run 54.

==========================  ====================  ====================
Check or figure             1.0 GHz               1.1 GHz grade
==========================  ====================  ====================
``frozen``                  PASS, 3 of 3 items    PASS, 3 of 3 items
``equiv``                   PASS, 6 of 6 items    PASS, 6 of 6 items
``slack``, ``electrical``   PASS                  PASS
``lvs``                     PASS, 7 of 7 items    not run (same GDS)
``drc``, default draw       PASS, 0 violations    not run (same GDS)
Setup SS, base and trial    +126.0, +126.0 ps     +35.0, +35.0 ps
Hold FF, base and trial     +6.9, +6.0 ps         +6.9, +6.0 ps
==========================  ====================  ====================

The trial's worst hold at FF runs from ``out_ready`` into
``spare_11_sdfh_1``, the new register ``u_out.credit_return_q``, and lies
0.9 ps under the base's. In run 48 the trial's setup and hold equalled
its base's (+121.0 and +30.0 ps of setup, +5.6 ps of hold).

The following was not run on the trial. Sign-off's bench, gate-level
simulation (``gatesim``), ``rtl``, ``structure`` and ``power`` checks were
not run, nor a whole sign-off run, since the change is not released and the
locked bench is expected to fail on it. Sign-off's ``equiv`` proves the
routed netlist equal to the trial's synthesis, with ``scan_en`` held at 0,
and the ``rtl`` check, which would hold it to the patched RTL, did not
run. DRC checked the default draw of 36 windows, and which of the windows
that the rerouted nets reach it covered was not counted, so the trial's
DRC rests on a sample. On run 45's base the default draw and five further
draws covered 26 of the 30 windows that its rerouted nets reached.

16 Base and metal-only ECO of release 1.4
=========================================

Release 2.0 lays every layer again and takes none of this flow, and its
spare cells are all free (section 2.1). This section is kept as release
1.4 built it, and ``make release14`` rebuilds that layout from its commit
(section 3.1). The files and targets named below are those of commit
fe82e9f. Since commit 0ead9f7 the same targets serve release 2.0 as the
base of the next metal-only fix: ``base/dorado.synth.v`` holds release
2.0's synthesized netlist (``make base-netlist`` from commit c6100dd),
``base/dorado.def.sha256`` holds release run 75's digest, and the final
layout is the base until an RTL change sets ``METAL_ECO = yes``. Release 1.4 is built in two parts, so that its change stays
in the metal layers. ``make base`` builds release 1.3's layout from
release 1.3's synthesized netlist (``base/dorado.synth.v``, whose
generator is ``make base-netlist``) through the unchanged floorplan,
placement, tree, routing and repair stages into ``build/base``.
``scripts/check_base.py`` then holds the base DEF to release run 56's by
its SHA-256 digest (``base/dorado.def.sha256``) and stops the build if
they differ, and ``make check-base-bad`` moves one cell by one site and
must be refused. ``make final`` (``scripts/eco.mk``) synthesizes the
current RTL, compares it with the base netlist register by register
(``flow/eco_patch.py``), maps the difference onto the free spare gates
(``flow/eco_spares.tcl``), wires them in and routes the touched nets
(``flow/eco_connect.tcl``), and writes the final database into
``build/final``. The stages and the patch step's pairing by simulation are
those of section 15.

For release 1.4 the patch step found one changed register,
``u_in.in_ready_q``, and no new one. Its next state, one AND5x2 over five
nets in the base, loses the reference term and takes two spare gates over
the four other nets, as listed below by group and master (places are cell
centres, run 63).

====================  ==========  ========  ==========================================  ==============
Spare                 Group       Master    Role                                        Place (um)
====================  ==========  ========  ==========================================  ==============
``spare_22_nand3_0``  spare_22    NAND3x1   three of the four terms                     (43.7, 32.8)
``spare_22_nor2_0``   spare_22    NOR2x1    the fourth term, drives ``in_ready_q``'s D  (44.2, 32.8)
====================  ==========  ========  ==========================================  ==============

The base gate that drove the grant stays in place with its output
unloaded, since a metal-only change removes no cell. No flip-flop, buffer
or delay cell was needed. The router rerouted eight nets: the two new
nets ``eco__01_`` and ``eco_next0``, the base nets ``net11040``,
``_27990_``, ``_31462_``, ``_31463_`` and ``_31464_``, and the tie net
``spare_22_tie_low``. Their wires reach 13 of the 176 DRC windows (``make
eco-windows``).

Both sign-off configurations carry a ``[frozen]`` table that starts from
``build/base/dorado.def`` and keeps the base layers, the pins and the
outline, and their reference netlist is the 1.4 RTL's synthesis (28,643
cells). Sign-off's ``frozen`` check gave the figures below in run 65, the
same in both configurations.

=========================  ======
Figure                     Run 65
=========================  ======
``cells_added``            0
``cells_removed``          0
``cells_resized``          0
``cells_moved``            0
``nets_rerouted``          8
=========================  ======

The project's spare check reads 504 spares in 24 groups with a worst
reach of 16.2 um, 2 wired by the ECO and 502 free. The spares left in
each group for the next fix are listed below. Every group held 21 cells
(section 2.1).

==============  ===========  ========================================
Group           Cells free   Used by release 1.4
==============  ===========  ========================================
``spare_00``    21 of 21     none
``spare_01``    21 of 21     none
``spare_02``    21 of 21     none
``spare_03``    21 of 21     none
``spare_04``    21 of 21     none
``spare_05``    21 of 21     none
``spare_06``    21 of 21     none
``spare_07``    21 of 21     none
``spare_08``    21 of 21     none
``spare_09``    21 of 21     none
``spare_10``    21 of 21     none
``spare_11``    21 of 21     none
``spare_12``    21 of 21     none
``spare_13``    21 of 21     none
``spare_14``    21 of 21     none
``spare_15``    21 of 21     none
``spare_16``    21 of 21     none
``spare_17``    21 of 21     none
``spare_18``    21 of 21     none
``spare_19``    21 of 21     none
``spare_20``    21 of 21     none
``spare_21``    21 of 21     none
``spare_22``    19 of 21     ``NAND3x1``, one ``NOR2x1``
``spare_23``    21 of 21     none
==============  ===========  ========================================

The ECO left setup and hold at release 1.3's figures at both clocks
(+126.0 and +35.0 ps of setup, +6.9 ps of hold). The worst setup path into
``in_ready_q``'s D pin now starts at ``rst_n`` (+452.1 ps at FF, run 63),
and no path through the two spares is among the worst. The abstract and
the Liberty views were rebuilt from the ECO layout (commit ada26e8), and
their arcs moved by hundredths of a picosecond. The run record Release 1.4
as a metal-only ECO gives the steps' logs and what was left unchecked.


17 Patch step of a metal-only ECO
=================================

The patch step of a metal-only ECO (``flow/eco_patch.py``) compares the
current synthesis with the base netlist. In release 1.4 it took a hold
buffer's output on a scan path (``net11040``) as an input of its new gate
(section 16). The patch simulated equal with that net, since the buffer
passes the functional value on, but its timing and its place belong to the
hold repair of a scan path. The step now screens every net driven by a
hold, delay or clock cell, every clock net and every net that only scan
inputs or outputs load (5,338 nets on release 1.4's base), traces a
screened net back through its buffers to the functional net, and refuses a
patch that would still take one (commits 2731282 and 0dde0c8).

Before any new gate the step tries to cut a dropped term by tying an input
of a base gate to its non-controlling value with a spare tie cell. It
keeps the tie only if every load that the gate reaches keeps the new
netlist's function, in mode ``func`` and in scan shift. Run 72 ran the
step, its map and its route stages on release 1.4's case (commit 1db4136),
as listed below.

====================================  ==========================  ==========================
Figure                                Release 1.4's patch         Run 72
====================================  ==========================  ==========================
Choice                                new gates                   tie
Spares used                           2 (NAND3x1, NOR2x1)         1 (``spare_22_tiehi``)
Nets rerouted                         8                           2
Net taken from a hold buffer          ``net11040``                none
====================================  ==========================  ==========================

The tie holds input C of ``_53283_``, the AND5x2 ahead of
``u_in.in_ready_q``, at 1, proved over all ten inputs of its cone in both
modes. With the tie form turned off, the new gates take ``_06836_`` where
release 1.4 took ``net11040``. The step's twin turns the tie form off and
ranks hold buffer nets first, and the step refuses it::

  pass eco_patch_tap_bad: FAIL eco_patch: patch input base0 would take net11040, driven by hold buffer hold11461 (HB1xp67_ASAP7_75t_L)

Sign-off was not run on run 72's layout, whose figures come from the
layout tool's reports alone. The run record Release 2.0, the base laid
again gives the step's logs.

18 Tall derivative
==================

18.1 Floorplan
--------------

Release 2.1 lays the synthesis of release 2.0's RTL out a second time, in
an outline taller than wide, for a chip whose slices stand in columns
(``make VARIANT=tall``, ``flow/tall.tcl`` read over the settings with the
macro plan ``flow/macros_tall.tcl``, build folder ``build/tall``). Every
layout target takes ``VARIANT=tall``, and ``make tall`` builds the files
that the derivative's sign-off configuration reads from the released
block's make. The core is 102.33 um wide, the released core's
height, and 567 rows (153.09 um) tall, so the die is 104.49 x 155.25 um,
16,222 um2 and 1.486:1. At 568 rows it would be 16,250 um2, over the
released 16,228 um2. The start utilization by the specification's
definition is 55.5% with the spare cells (4,998 um2 of cells over 9,010
um2 of free rows), against 56.4% in release 2.0: the macros stand against
the core's edges, so less of their halos falls inside the core.

The tap banks keep their released pairs and channels on the north edge,
flush with the east edge, and the overlap buffer and the accumulator banks
share the south edge, with three channels of about 11.9 um. Two candidates
were laid out (runs 79 and 80): the plan's, with the overlap buffer at R180
and the accumulator banks at R180 and MX, and one with the released
orientations. Neither overflowed in the south row, and the plan's was taken
for 4.7% less global route wire and 12 ps more setup after routing. Three
faults of the first layouts were mended in the flow: a macro flipped in y
stands half a track pitch off the unflipped grid, the inner accumulator
pair's east bank stands 0.032 um off its partner so that its pins meet M5
tracks, and the M8 bands stand two rails lower, so that no strap lies on
the core's top rail. The run record Runs 79 to 89, the tall derivative,
gives the comparison and the runs.

18.2 Clock, hold and scan
-------------------------

The clock structure is release 2.0's. At R180 and MX the accumulator
banks' clock pins and gates sit at the bottom of the south channels, where
the legalizer moved a hold-buffer delay stage of the macros' branch 21 um
from its half buffer and the half buffer's input read 86.0 ps of slew. The
derivative's delay stages are buffers only, and the worst tree pin is then
``clkbuf_leaf_4_clk/A`` at 62.3 ps at SS. The ECO stage repairs hold to a
margin of 12 ps in the derivative (0 ps in the released block), since
sign-off read a tap bank's write data 3.2 ps worse than the routed stage
(run 87, +3.3 ps at FF). The hold buffers take 1.88% of cell area (1,389
cells). The chains are ordered by leaf and by place within each leaf, and
their pin-to-pin wire is 15,846 um against release 2.0's 26,833 um.

18.3 Targets
------------

The derivative's targets are listed below against run 89, ``signoff run
--record`` of ``signoff/dorado_tall.toml`` on the layout of commit
c060363, and the project's own checks on the same build. Release 2.0's
figure at 1.0 GHz (run 74) follows in brackets.

==========================================  ======================  ======================================
Target                                      Aim                     Run 89
==========================================  ======================  ======================================
Sign-off                                    SIGNOFF PASS            PASS, 30 checks
Setup, SS, ``func``                         at least +60 ps         +120.9 ps (+123.1)
Setup, SS, ``shift``                        met                     +5,549.5 ps (+5,492.6)
Hold, FF and SS, both modes                 +6 ps at FF, 0 at SS    +9.1 ps at FF, +22.7 ps at SS
                                                                    (+7.6, +20.9)
Port budgets                                met                     met; port-register skew 6.0 ps in
                                                                    ``func``, 10.9 ps in ``shift``
Data-path transition, SS                    at most 150 ps          95.2 ps (97.4)
Clock gate enables, SS and FF               setup and hold met      84 gates: setup +237.8 ps at SS,
                                                                    hold +63.2 ps at FF (+353.7, +63.0)
Clock-tree pin slew, SS                     at most 65 ps           62.3 ps at ``clkbuf_leaf_4_clk/A``
                                                                    (59.4)
Clock skew, sign-off                        at most 24 ps           20.0 ps (23.1)
Macros' clock lead                          40 ps +- 8              37.0 to 45.4 ps (35.6 to 42.7)
Hold buffers                                at most 3.0%            1.88% (1.38%)
SLVT share                                  at most 35% of cells    10.0% of 35,594 cells (10.2%)
Power, TT workload                          under 41.0 mW, within   37.29 mW (37.47)
                                            1.0 mW of release 2.0
Static drop, worst of 16 offsets            at most 3% per rail     VDD 2.37%, VSS 2.81%
Cycles per vector, latency                  16, at most 28          16, 26
Register file, worst setup by read port     reported                FIR 136 to 150 ps, gradient 174 to
                                                                    196 ps; box 36.0 x 30.0 um
Scan                                        8 chains                858 to 859 flip-flops, shift passes,
                                                                    spares off, 15,846 um pin to pin
Spare cells                                 about 1.5%, 20 um       504 in 24 groups, worst reach 18.5 um
Routing and DRC                             no marker beyond the    0 router markers, 0 DRC violations
                                            stock classes           (25,174 stock markers)
Die area                                    at most 16,228 um2      16,222 um2
==========================================  ======================  ======================================

18.4 Not run or open
--------------------

Since release 3.0 the final stage of ``make VARIANT=tall`` stops unless its
DEF equals run 89's by SHA-256 (``prior/release21_tall.def.sha256``),
because the paired derivative's edits of shared scripts could otherwise
move it unseen, and ``make check-tall-bad`` moves one cell by a site and is
refused. Its DRC was drawn further on the release GDS (run 91, the run
record DRC on further draws of windows): the default draw and seeds 1 to 22
checked 137 of its 176 windows with no violation, and the 39 left, all over
macros, stay unchecked. Run 88 had drawn 149 windows with no violation on
run 87's layout, before the 12 ps hold margin, and is not counted with run
91's. The bump sweep (run 86) ran on the layout before the 12 ps hold
margin, and run 89 read the drop at the chosen offsets on the final one.
Run 100 swept the bump offsets again on the released layout and kept run
86's worst offsets, VDD 2.37% at (12.5, 12.5) um and VSS 2.81% at (37.5,
12.5) um. Run 101 found 14.2 of VSS's 19.7 mV at the south-east half buffer
in the mesh, fed by the one bump that reaches the south-east corner at that
offset, and 5.5 mV in the third south channel's single VSS stack column
(the run record Runs 100 and 101, static drop of the tall derivative). No
strap or via is missing against the grid's rules, so the grid was not
changed. Moving the half buffer over the VSS column would give about 2.4%
on each rail by estimate, and was not tried, because it changes the macros'
clock branch.

The views' read-back read the hold out of the derivative at -16.2, -29.4
and -34.1 ps at SS, TT and FF while its small top left the top's
flip-flops 61 to 90 ps after the block's registers (run 97). With the small
top balanced (section 12, run 98) it reads +134.2 and +79.8 ps into and out
of the block at SS, +92.7 and +41.6 ps at TT and +64.9 and +21.8 ps at FF,
against a bar of 0 ps; the worst path out is ``out_data[73]``. The speed
grade was not laid out or signed off for the derivative.

19 Paired tap bank derivative
=============================

19.1 Outline and pins
---------------------

Release 3.0 lays out a second derivative, ``dorado_paired``, for the same
column chip as the tall derivative, whose memory list holds the 256x128
single-port bank ``fakeram_256x128`` (16.72 x 84.0 um) and not the 64-bit
one (section 15 of the specification datasheet). Its RTL
(``rtl/paired/files.f``) keeps the taps of two streams in each of two
paired banks, and the function, the ports and the cycle of every transfer
are the released block's. ``make VARIANT=paired`` synthesizes that file
list into ``build/paired`` and lays the result out with ``flow/paired.tcl``
read over the settings, which name the macro masters. ``make paired``
builds the files that its sign-off configuration,
``signoff/dorado_paired.toml``, reads from the released block's make.

The synthesis has 27,686 cells and 6,854 registers, against 28,652 and
6,870 from the released RTL. The paired bank takes its address from lane
2b, so the odd lanes' bank address registers have no load and synthesis
removes them. Sign-off counts 27,679 synthesized cells.

The outline and the pins are release 2.1's, fixed at the derivative's RTL
freeze before its first layout, so that the derivative drops into the tall
derivative's place in the column. The die is 104.49 x 155.25 um (16,222
um2, 1.486:1), the core 102.33 x 153.09 um in 567 rows, and the 261 signal
pins stand at the layers, centres and sizes of release 2.1's abstract
(``flow/frozen_pins_tall.tcl``). Sign-off's ``[frozen]`` table holds the
pins, the pin order and the outline to the tall derivative's layout, which
``make VARIANT=tall`` rebuilds equal to run 89's DEF (section 18.4).
Sign-off reads that start with the derivative's own macro list, which has
no ``fakeram_256x64``, and could not read release 2.1's DEF, so the frozen
check failed in run 109. The start is now
``build/tall/final/dorado_frame.def``, release 2.1's DEF without its four
tap banks and without its nets (``scripts/frame_def.py``), and the check
passed in run 111 with no change of pins, pin order or outline.

The start utilization by the specification's definition is listed below
from the project's utilization check, with the spare cells, against the
earlier layouts' starts. The derivative ends at 64.1% (5,665 um2 of cells)
on its final layout.

=======================  ==========  ==================================
Layout                   Start       Cells over free rows
=======================  ==========  ==================================
Release 2.0              56.4%       4,998 um2 over 8,859 um2
Tall derivative          55.5%       4,998 um2 over 9,010 um2
Paired derivative        56.4%       4,984 um2 over 8,831 um2
=======================  ==========  ==================================

19.2 Macros and arrangements
----------------------------

The derivative has seven macros, placed as listed below (lower-left corner
in the die, orientation as in DEF). The south row is the tall
derivative's, now written once in ``flow/macros_south.tcl`` for both
derivatives. The paired banks stand on the north edge at the core's top,
with ``flow/macros_paired.tcl``.

=======================================  ==================  ===================  ====
Instance                                 Master              Lower left (um)      DEF
=======================================  ==================  ===================  ====
``u_tap_pair[0].u_ram.u_ram``            fakeram_256x128     (7.802, 70.128)      FN
``u_tap_pair[1].u_ram.u_ram``            fakeram_256x128     (84.690, 70.128)     N
``u_ovb.u_overlap_ram.u_ram``            fakeram7_64x256     (1.080, 1.080)       S
``u_grad[0].u_lane.u_acc_ram.u_ram``     fakeregfile_128x64  (46.228, 1.080)      S
``u_grad[1].u_lane.u_acc_ram.u_ram``     fakeregfile_128x64  (66.492, 1.080)      FS
``u_grad[2].u_lane.u_acc_ram.u_ram``     fakeregfile_128x64  (74.884, 1.080)      S
``u_grad[3].u_lane.u_acc_ram.u_ram``     fakeregfile_128x64  (95.004, 1.080)      FS
=======================================  ==================  ===================  ====

The plan fixed no arrangement of the paired banks inside the outline (the
design review record, P2), and two were laid out to the router from commit
d444aae. In arrangement 1 bank 0 stands 6.72 um inside the west edge with
its pins east, and bank 1 against the east edge behind its 2 um halo with
its pins west, so that both face one middle channel 60.17 um wide, which
holds the four FIR lanes. The west corridor carries the ``ref_*`` and
``in_*`` pins that lie above the banks' bottom edge. In arrangement 2
(``flow/paired_facing_out.tcl``) the banks stand 17 um from each edge with
their pins facing out, toward a west and an east channel that each hold a
pair's lanes, with the update engine and the register file between the
banks. The comparison is listed below, at 909 ps as the flow closes it, on
the layout tool's estimates at SS, and from ``make bank-m6-use`` on each
routed DEF (runs 107 and 108).

===============================================  ======================  ======================
Figure                                           Arrangement 1           Arrangement 2
===============================================  ======================  ======================
Placed wire, legalized HPWL                      192,592 um              236,038 um
Global route after its repair, overflow          0                       24 gcells, on M6
Global route wire                                290,094 um              348,859 um
Worst placed setup path                          +39.3 ps                +1.1 ps
Setup after detailed routing                     +30.6 ps                +29.2 ps
Router markers                                   0                       0
M6 tracks taken over bank 0 and bank 1           74 and 123 of 1,312     757 and 871 of 1,312
                                                 (5.6%, 9.4%)            (57.7%, 66.4%)
===============================================  ======================  ======================

M6 is the only horizontal signal layer over the macros. In arrangement 2
the lanes' sums and the update engine's words cross both banks on M6 to
reach the middle, and its overflow lies there. In arrangement 1 only 40
nets cross bank 0 and 74 cross bank 1, mostly the west edge's reference and
input nets and a few output nets. Arrangement 1 is taken, for 18% less
placed wire, 17% less global route wire, no overflow and 38 ps more setup
at placement. The run record Runs 107 to 111, the paired tap bank
derivative, gives the runs and the placed pictures.

On the first floorplan of arrangement 1 the east corridor was 5 um wide,
and the spare placement found no row there for a group (``spares: no room
for spare_01 near 101 134 um``). Bank 1 now stands behind its halo alone,
and the east edge's pins reach the logic on M5 beside the bank or on M6
over it. The register file's region stands at the centre, under the middle
channel, from 34.2 to 70.2 um by 56.2 to 86.4 um.

19.3 Clock, hold and scan
-------------------------

The clock structure is the tall derivative's. The register file's window
gates are split west and east, and the macros' gates hang on a branch from
the root with a buffer for each half of the north and the south edge,
whose delay stages are buffers only. The RTL holds two tap bank clock gates where the
released block holds four, so the layout has 82 clock gates, 11 of them on
macro clock pins. On sign-off's extraction (run 111) the mean clock
arrival at the registers is 215 ps at SS, sign-off's clock skew 21.4 ps,
and the port-register skew 6.1 ps in ``func`` and 13.7 ps in ``shift`` at
SS. The 11 macro clock pins lead the registers by 35.9 to 46.0 ps. The
project's clock slew check reads 58.2 ps at SS as the worst of the tree's
pins, at ``u_grad[0].u_lane.u_acc_ram.u_write_gate.u_icg/CLK``, against
the limit of 75 ps.

The ECO stage repairs hold to a margin of 12 ps, as in the tall
derivative. Hold is +11.0 ps at FF, +16.9 ps at TT and +25.3 ps at SS, and
the 1,648 hold buffers take 2.21% of cell area (123.5 um2). The four-state
check after reset finds the handshakes known from edge A + 1 and every
control output from edges B + 261 to B + 324, on the RTL and on the final
netlist.

The 6,854 flip-flops are stitched in 8 chains of 856 or 857, ordered by
clock leaf with the leaves and each leaf's flip-flops by place, as in the
tall derivative. The pin-to-pin scan wire is 14,405 um (15,846 um in the
tall derivative), and the project's shift simulation passed 256 bits
through each chain, all intact after 1,113 cycles. The order is handed off
as ``views/paired/dorado_scan_order.txt``. The 483 spare cells stand in 23
groups of 21, since the group count follows the derivative's smaller
synthesized area (4,338 um2), and no placed cell lies more than 16.9 um
from a group.

19.4 Supply, power and drop
---------------------------

The grid is the tall derivative's, with its M8 bands two rails lower. The
16 offsets of the chip's bump grid were swept again on the derivative's
layout at its own power (``make VARIANT=paired ir-offsets``, run 110),
with the results listed below (TT, % of the supply).

=======  =======  =======  =======
dx (um)  dy (um)  VDD (%)  VSS (%)
=======  =======  =======  =======
0.0      0.0      1.45     1.99
0.0      12.5     1.88     2.60
0.0      25.0     1.13     1.81
0.0      37.5     1.17     1.74
12.5     0.0      2.18     1.92
12.5     12.5     2.40     2.50
12.5     25.0     1.85     1.37
12.5     37.5     1.92     1.52
25.0     0.0      1.67     1.74
25.0     12.5     2.11     2.39
25.0     25.0     1.29     1.62
25.0     37.5     1.39     1.54
37.5     0.0      1.61     2.40
37.5     12.5     1.97     2.88
37.5     25.0     1.18     2.36
37.5     37.5     1.22     2.23
=======  =======  =======  =======

The worst offsets are the tall derivative's, (12.5, 12.5) um for ``VDD``
and (37.5, 12.5) um for ``VSS``, and sign-off feeds each rail there. Run 111
reads 2.40% (16.8 mV) on ``VDD`` and 2.88% (20.2 mV) on ``VSS``, against
2.37% and 2.81% in the tall derivative. At 13 or more of the 16 offsets the
worst point of both rails is ``macro_clock_south_east_buffer``, the
south-east half buffer of the macros' clock branch, as in the tall
derivative, whose south row the derivative shares.

Sign-off measured 34.47 mW at TT over the workload's steady part (37.29 mW
in the tall derivative). The macros take 24.60 mW with the specified SRAM
power of 15.0 mW (2 x 3.0 + 4 x 2.0 + 1.0 mW), the clock tree 2.18 mW and
leakage 1.01 mW. A paired bank's Liberty view gives an access the energy
and the leakage of one 64-bit bank (section 15.1 of the specification),
and one access serves two lanes. The parts were not compared with the
released block's one by one. The power and the drop are estimates, as in
the released block.

19.5 Targets
------------

The derivative's targets are listed below against run 111, ``signoff run
--record`` of ``signoff/dorado_paired.toml`` on the layout of commit
d444aae, which ended ``SIGNOFF PASS`` with 31 checks passed (antenna,
levels and record not applicable). Run 109, the first sign-off of the same
layout, gave the same figures, and the project's own checks and the views'
read-back ran on that build after it. The tall derivative's figure (run
89) follows in brackets.

==========================================  ======================  ======================================
Target                                      Limit                   Run 111
==========================================  ======================  ======================================
Sign-off                                    SIGNOFF PASS            PASS, 31 checks (30)
Setup, SS, ``func``                         slack at least 0        +137.4 ps (+120.9)
Setup, SS, ``shift``                        slack at least 0        +5,566.6 ps (+5,549.5)
Hold, FF and SS, both modes                 slack at least 0        +11.0 ps at FF, +25.3 ps at SS
                                                                    (+9.1, +22.7)
Port budgets                                section 12 of the       met, worst port slack +182.7 ps
                                            specification           (``out_ready``); port-register skew
                                                                    6.1 ps in ``func``, 13.7 ps in
                                                                    ``shift`` (6.0, 10.9)
Data-path transition, SS                    at most 150 ps          98.1 ps at ``rebuffer3516/A`` (95.2)
Clock-tree pin slew, SS                     75 ps on every pin      58.2 ps (62.3)
Clock skew, sign-off                        reported                21.4 ps (20.0)
Clock gate enables, SS and FF               setup and hold met      82 gates: setup +332.1 ps at SS,
                                                                    hold +59.7 ps at FF (+237.8, +63.2)
Macros' clock lead                          40 ps +- 8              35.9 to 46.0 ps, 11 pins (37.0 to
                                                                    45.4)
Hold buffers                                under 8% of cell area   2.21% (1.88%)
SLVT share                                  at most 35% of cells    14.0% of 34,874 cells (10.0%)
Power, TT workload                          at most 41.0 mW         34.47 mW, estimate (37.29)
Static drop, worst of 16 offsets            3% per rail             ``VDD`` 2.40%, ``VSS`` 2.88%,
                                                                    estimates (2.37%, 2.81%)
Cycles per vector, latency                  16, at most 28          16, 26
Starting utilization                        56%                     56.4% (55.5%)
Register file, worst setup by read port     reported                FIR 142 to 161 ps, gradient 171 to
                                                                    197 ps (136 to 150, 174 to 196)
Register file, placed box                   reported                36.0 x 30.0 um (36.0 x 30.0)
Scan                                        8 chains                856 to 857 flip-flops, shift passes
Spare cells                                 about 1.5%, 20 um       483 in 23 groups, worst reach 16.9 um
Routing and DRC                             no class beyond a       0 router markers, 25,347 stock
                                            stock block's           markers in 15 classes (25,174)
Coverage                                    90% of lines and        506 of 506 lines, 196 of 214
                                            branches                branches (91.6%)
Mutants                                     26 of 30                30 of 30, control 19 of 20
Aspect ratio and die area                   1.5:1, 16,228 um2       1.486:1, 16,222 um2
Pins, pin order, outline                    those of release 2.1    0 changes
Specified SRAM power                        3.0 mW a paired bank    added by sign-off's power
==========================================  ======================  ======================================

The routed signal wire is 220,866 um with 353,159 vias, and sign-off's
placed cells number 34,874 with 5,582.9 um2 of cell area beside 5,488.6
um2 of macros, the released block's macro area. The 18 branches left
uncovered are the released block's, and the one surviving control mutant
is the update engine's ``tap_read_cycle`` (section 9 of the DORADO-2SB
verification datasheet).

The register file's worst setup slack at each read port is listed below
from the project's register file check on sign-off's SS extraction, in
mode ``func`` at 1.0 GHz. Every port's worst path is the read bus out to
the lanes, and the paths into the registers keep more.

=========  ===============  =========================
Port       Worst (ps)       Into the registers (ps)
=========  ===============  =========================
``fir0``   +142.1           +346.8
``fir1``   +160.8           +337.4
``fir2``   +150.9           +394.9
``fir3``   +161.1           +386.5
``grad0``  +170.6           +386.6
``grad1``  +197.2           +384.5
``grad2``  +190.6           +391.8
``grad3``  +176.6           +393.6
=========  ===============  =========================

The 896 registers of the register file lie within (34.0, 56.0) to (70.0,
86.0) um, a box of 36.0 x 30.0 um, and the logic that feeds them within
62.0 x 37.0 um.

The read-back of the views in ``views/paired`` balances its small top as
in section 12. The clock gap between the top's flip-flops and the block's
registers falls from +85.4, +72.0 and +60.7 ps to +12.9, +0.6 and +4.5 ps
at SS, TT and FF, and hold into and out of the block reads +139.0 and
+53.1 ps at SS, +83.1 and +43.0 ps at TT and +63.6 and +25.9 ps at FF,
against the bar of 0 ps. The SS model reads ``out_ready`` at +170.3 ps
against sign-off's +182.7 ps, within the check's 25 ps, and the four bad
views (a dropped pin, a truncated SPEF, a late ``in_ready`` and an early
``ref_ready``) are refused.

19.6 Not run or open
--------------------

DRC ran on the default draw of 36 of the die's 176 windows in run 111,
with no marker outside the 15 stock classes, and no further draw was made.
LVS traced metal to the cells' pins and extracted no device, with the
macros as black boxes taken from their LEF. The paired bank's views are
typical-only, like the other macros', so the paths through it, the power
and the drop are estimates. ``VSS`` reads 2.88%, 0.12 point under the
limit, at the same south-east half buffer as in the tall derivative, and
the grid was not changed. The derivative's layout is held to no digest,
and it was not laid out or signed off at the 1.1 GHz grade.
