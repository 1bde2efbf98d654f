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
with nine SRAM macros of the kit and about 38,500 placed standard cells.
Release 1.3 is commit 9c53080. Like release 1.2, it signs off one layout at
two functional clocks. One is the specification's 1.0 GHz (1,000 ps), and
the other is a 1.1 GHz speed grade of the same part (909 ps). Both are mode
``func`` and differ in the period alone, and the grade has its own SDC and
sign-off configuration. Synthesis and layout are constrained at 909 ps, the
tighter clock. As in release 1.2, 68 clock gates serve 5,009 of the 6,870
registers (section 11.1 of the specification). The function, the ports, the
outline, the macro places, the pins, the testbench, the reference model and
the locked limits are those of release 1.2.

Release 1.3 makes room in the base layers for a metal-only fix and tries
one. The changes from release 1.2 are listed below with their commits, the
run that first showed each on a layout, and the section that describes it.

=========================================================  ==================  ======  =======
Change                                                     Commits             Run     Section
=========================================================  ==================  ======  =======
Area recovered in synthesis: the update engine's rounding  69f2d78, 33efb1d    42      2.2
shifts only the 14 bits that it keeps, and synthesis
works for area (28,775 cells and 4,348.9 um2, from 29,972
and 4,465.1 um2)
504 spare cells in 24 groups, fixed in the floorplan       8f0762a             43      2.1
Clock tree skew bounded at 30 ps                           efdce7b             44      6
Macro clock branch stages take delay cells as well as      245a876             47      6
buffers
Hand-off SDC written for each mode and corner              abacaf3             44      12
Metal-only ECO flow, tried on a change that is not         db9ad1d to 8e932f6  45, 48  15
released
=========================================================  ==================  ======  =======

The release layout is that of commit 4bbd45d. Sign-off run 47 judged it in
both configurations with ``signoff run --record`` and ended ``SIGNOFF
PASS`` in each with 30 checks, and every own check and read-back of the
hand-off views passed at both clocks. The commits from 4bbd45d to 9c53080
change only documents and run records. The release run, run 49, rebuilt
commit 9c53080 from a clean clone with an empty build folder and ran ``make
signoff``. It ended ``SIGNOFF PASS`` in both configurations with 31 checks
each, all 62 of its own check lines and read-backs (31 for each clock)
passed, and it exited with code 0. ``signoff run --release`` then passed
in both configurations on the same build. Its recorded figures equal run
47's, which the record check holds.

Every figure below comes from run 47 unless another run is named. A figure
that no committed record holds, such as power by part, timing and clock
figures at each corner, the register file's ports, worst paths and DRC
markers by class, is read from the reports of run 49 on commit 9c53080 and
is marked so. Where the period does not enter a figure (hold, transitions,
area, the clock tree), it holds at both clocks. Release 1.2's figures, given
for comparison where they changed, are those of run 37, which equal those
of its release run (run 40). Figures that rest on the macros' typical-only
views (paths through a macro, power and drop) are marked as estimates.

The releases of the block are listed below by commit.

=======  ==========  ===========
Release  Commit      Release run
=======  ==========  ===========
1.0      ce57642     23
1.1      f17ecc6     31
1.2      dd85311     40
1.3      9c53080     49
=======  ==========  ===========

The design is described in the DORADO-2SB slice specification datasheet,
and the views and figures that chip integration needs are given in the
DORADO-2SB slice integration notes.

2 Outline, core and utilization
===============================

The outline was frozen at RTL freeze (commit 7c0e92d), and release 1.3
holds it, as listed below. The utilization follows the specification's
definition (cells over the core less the macros and their halos), as the
project's utilization check measures it, and its cell areas are run 49's.
Sign-off counts the macros as used area.

=====================================  ===================================  ===========================================
Item                                   Release 1.2                          Release 1.3
=====================================  ===================================  ===========================================
Die                                    155.304 x 104.490 um, 16,228 um2     same
Core                                   153.144 x 102.330 um, 15,671 um2     same
Aspect ratio                           1.486, wider west to east            same
Core less macros and halos             8,859 um2                            same
Utilization at the floorplan           57.0% (5,048 um2), no spare cells    56.4% (4,999 um2) with the spare cells,
                                                                            target 56% +- 1%
Utilization, final                     65.3% (5,789 um2)                    65.4% (5,795 um2)
Sign-off's placed cells                38,329, 5,706.2 um2                  38,515, 5,713.1 um2
Sign-off's macro area                  5,488.6 um2                          5,488.6 um2
Sign-off's utilization                 72.0%                                72.0%
Sign-off's synthesized cells           29,972 (6,870 registers)             28,775 (6,870 registers)
=====================================  ===================================  ===========================================

The synthesized netlist is 116.2 um2 smaller than release 1.2's (section
2.2), and the spare cells add 66.5 um2 at the floorplan (section 2.1), so
the start falls from 57.0% to 56.43%. The routed signal wire is 289,675 um
long (283,130 um in release 1.2), with 405,719 vias (run 49), on M2 to M7
only (M4 66,499 um and M3 60,013 um carry the most). The router left no
violation, short or open.

2.1 Spare cells
---------------

The base layers carry 24 groups of spare cells, so that a functional fix
after tape-out can be made in metal alone. Together they hold 66.5 um2,
1.53% of the synthesized netlist's 4,348.9 um2 of standard cells, which
the floorplan counts (run 49). Each group holds the gates and two
flip-flops of a small control fix in any unit, all LVT. The library has no
2:1 mux, so an AO22 with one of the group's inverters on the select stands
in for it. The mix of one group is listed below.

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

The group count is 1.5% of the synthesized area divided by a group's
2.77 um2, rounded. The groups are spread over the free rows so that each
serves an equal share of them. Their centres start far apart and are then
moved to the centroids of the row area nearest to them. No free row lies
more than 15.6 um from a group centre, and no placed cell of the final
layout more than 16.1 um, against an aim of 20 um. Three groups stand in
the register file's fence and join its region, and each of the four
macro channels, two north and two south, holds at least one. Each group is
packed into three abutting rows of about 3.4 um.

Every input of a group is tied low by its ``TIELOx1``, and every output
is open. The ``TIEHIx1`` is left unconnected, as a constant one for a fix
that needs it. The gates, the tie cells and the tie nets are
``dont_touch``, and every spare is placed ``FIRM`` in the floorplan stage,
ahead of global placement. The flip-flops are not ``dont_touch``, because
the tree builder stops at such a flip-flop. Their clock pins join the
clock port's net before the tree is built, so that they are leaves of the
ungated register tree (48 pins on 24 leaf nets of the final layout, run
49). Using one later changes no branch of the tree.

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
It passed in run 49 with all 504 spares at placement and at the final
layout.

2.2 Area recovery
-----------------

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
the release layout (run 47, leakage from run 49).

==========================================  ===============  ===============  ===============
Figure                                      Release 1.2      Attempt 2,       Release 1.3
                                                             run 42
==========================================  ===============  ===============  ===============
Setup SS, 1.0 GHz (ps)                      +124.9           +119.3           +121.0
Setup SS, grade (ps)                        +33.9            +28.3            +30.0
Hold FF (ps)                                +5.8             +5.4             +5.6
SLVT share                                  8.9%             10.7%            9.8%
Leakage TT (uW)                             1,243.1          1,248.5          1,248.2
Power TT, 1.0 GHz and grade (mW)            37.17, 39.25     37.27, 39.36     37.35, 39.44
==========================================  ===============  ===============  ===============

On its own layout the recovery cost 5.6 ps of setup at the grade and
0.4 ps of hold, and repair gave 658 more SLVT cells. The leakage rose by
5.4 uW and the power by about 0.1 mW at both clocks. On the release layout
the leakage is 5.1 uW and the power 0.18 mW (0.19 mW at the grade) above
release 1.2's.

3 Macro and pin placement
=========================

The tap banks stand on the north edge and the accumulator banks on the
south edge, in pairs whose pins face the channel between them. The overlap
buffer takes the south-west corner, the register file is fenced at the
centre, the inputs enter on the west edge and the output leaves on the east
edge. The picture below is of release 1.3's layout (run 47).

.. image:: images/dorado_routed.png
   :width: 100%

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
that list. It belongs to ``make ci`` rather than ``make signoff``, and its
pin places were not recorded on release 1.3's databases. In run 49 the
abstract that the build wrote equals the committed one (sign-off's rebuilt
check), and all 261 of its pins matched the Liberty views and the placed
instance in the read-back of the views (section 12).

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
11). There are no other supply straps on M3 to M7. Release 1.3 does not
change the grid.

The static drop is read at TT on the workload's power, with each rail fed
at the offset of the chip's 50 um bump grid that gives it the highest drop.
The 16 offsets were swept in steps of 12.5 um at release 1.2's grade power
(run 38), and sign-off feeds each rail at the worst offset found there in
both configurations. The sweep was not run again on release 1.3's layout.
The drop at those offsets is listed below, with release 1.2's figures
(run 39) and the millivolts of run 49.

==============================================  ==================  ==================
Figure                                          ``VDD``             ``VSS``
==============================================  ==================  ==================
Release 1.3, grade's power                      1.97% (13.8 mV)     1.73% (12.1 mV)
Release 1.3, 1.0 GHz                            1.85% (13.0 mV)     1.62% (11.3 mV)
Release 1.2 (run 39), grade's power             1.87% (13.1 mV)     1.76% (12.3 mV)
Release 1.2 (run 39), 1.0 GHz                   1.76% (12.4 mV)     1.64% (11.5 mV)
Limit                                           3% (21 mV)          3% (21 mV)
==============================================  ==================  ==================

The worst ``VDD`` point is at the clock leaf buffer ``clkbuf_leaf_111_clk``
(136.2, 20.8 um) and the worst ``VSS`` point at the south-east macro clock
buffer (103.2, 33.5 um), in both configurations (run 49). All these
figures are estimates, because the macros' power is.

5 Power
=======

Sign-off measured the power at TT over the same 9,712 cycles of the bench's
workload (full-rate round-robin traffic with adaptation on) at each clock,
9,712 ns at 1.0 GHz and 8,828 ns at the grade. The totals are run 47's and
the parts run 49's, as listed below. The total adds the SRAM power that
the specification assigns (15.0 mW) to the macros' Liberty figure, so the
macro share and the total are estimates.

==============================  ====================  ====================  ====================
Part                            Release 1.2,          Release 1.3,          Release 1.3,
                                1.0 GHz (mW)          1.0 GHz (mW)          grade (mW)
==============================  ====================  ====================  ====================
Macros                          27.67                 27.67                 28.81
Sequential cells                3.67                  3.67                  4.03
Combinational cells             4.08                  4.07                  4.47
Clock tree                      1.76                  1.94                  2.13
Total                           37.17                 37.35                 39.44
==============================  ====================  ====================  ====================

Both totals meet the power goal of at most 41.0 mW that section 11.1 of
the specification sets, which sign-off's goals check judges in each
configuration. The grade draws 5.6% more power than 1.0 GHz, less than the
10% rise of the clock, because the leakage and the specification's SRAM
figures do not scale with it. The clock tree draws 0.18 mW more than in
release 1.2, and the rest of the cells about the same. Of the cells' and
the macros' Liberty power, 16.95 mW is internal, 4.15 mW switching and
1.25 mW leakage at 1.0 GHz (18.63, 4.56 and 1.25 mW at the grade). The
total is 53.4 mA on each rail at 0.7 V at 1.0 GHz and 56.3 mA at the
grade. The activity comes from a simulation without cell delays, so glitch
power is left out.

6 Clock tree
============

The tree is built of LVT buffers from ``clk`` on the south edge to 6,927
clock pins (run 49), and passes 81 clock gates, as in release 1.2.
Thirteen gate the macros' clocks. The other 68 are the register clock
gates, which serve 5,009 registers in groups of 24 to 256 (section 11.1 of
the specification). Each register clock gate stands among its registers,
and the tree builder builds a branch behind each gate and balances it
against the root tree. The root tree holds the 1,861 ungated registers,
which include every register on a port path, and the 48 spare flip-flops.
The gates' test enable is ``scan_en``, so every gate is open in scan shift.

The tree builder is given a skew bound of 30 ps (commit efdce7b). Without a
bound it allows 10% of the period, and on release 1.2's placement it left
the register file's gated window branches late. Bounds of 30 to 50 ps gave
the same tree, and bounds of 15 and 25 ps a larger skew and a later
insertion (run 44).

The insertion delay, the mean clock arrival at the registers, is listed
below for each corner with the port-register skew of mode ``func``, and
release 1.2's port-register skew in brackets. It is the same in both modes
and at both clocks. The port-register skews at TT and FF are run 49's.

======  ======================  ======================  =============================
Corner  Release 1.2 (ps)        Release 1.3 (ps)        Port-register skew, func (ps)
======  ======================  ======================  =============================
SS      206.7                   222.8                   13.5 (9.5)
TT      153.6                   166.1                   10.7 (7.7)
FF      124.1                   134.2                   9.2 (7.2)
======  ======================  ======================  =============================

The earliest port register is ``u_out.out_word_q[65]`` at each corner.
Sign-off's clock skew figure, the spread of the registers' clock arrival at
SS, is 34.8 ps (208.0 to 242.8 ps in run 49), against 33.7 ps in release
1.2. The latest register is a register file window register behind its
gate (``u_hrf.g_window[0].window_q[1][1][1]``). Its port skew figure, the
largest over both modes and all corners, is 20.0 ps (22.3 ps in release
1.2), in mode ``shift`` at SS, where every register counts as a port
register. Sign-off allows 500 ps in ``shift`` and 50 ps in ``func``
(45.5 ps at the grade).

Review finding 3 of release 1.2 traced both figures to the register file's
gated window branches, which the tree left late. The skew bound took them
to 26.2 and 15.1 ps on release 1.2's synthesis without spare cells (run
44). The 48 spare flip-flops are sinks spread over the whole core, and on
release 1.2's tree they raised the skew by 5.0 ps (run 43, 38.7 ps). On
the release layout the window branches are again the latest, 20.0 ps after
the mean of 222.8 ps, so the finding is fixed only in part. The
port-register skew in ``shift`` fell from 22.3 to 20.0 ps, but the clock
skew rose from 33.7 to 34.8 ps. A bound of 20 ps on the release layout
(run 51, not released) gave 30.3 ps of clock skew and 19.4 ps of
port-register skew, so the bound alone does not reach run 44's figures.
Run 52 read every register's clock arrival on run 49's SS extraction by
the clock gate branch that it hangs on (``make clock-arrivals``, late and
without derates). The 6,918 registers and spare flip-flops span 215.4 to
252.0 ps around a mean of 231.1 ps. The ungated tree alone spans 216.4 to
247.3 ps, and its latest registers are the register file's read
registers (``u_hrf.fir_read_q[2]``, 247.3 ps), inside the same fence as
the windows, while its earliest are the scheduler's (216.4 ps). The 48
spare flip-flops average 230.0 ps. The spread therefore comes from the
tree's late reach into the register file's fence, gated and ungated
alike, and balancing the three window branches alone would leave about
33 ps. A branch of its own for the fenced register file, balanced against
the rest, was not tried in release 1.3.

The macros' gates hang on a branch of their own, which should reach each
macro clock pin 40 ps before the registers' mean arrival. The tree stage
delays each half of a macro edge by stages chosen to land nearest the
planned lead on placement estimates, and the ECO stage sizes those stages
again on the routed database's extraction, trying every combination of
the stage cells and keeping the one whose pins lie nearest 40 ps at their
worst. On the first layout with spare cells and the recovered synthesis
(run 46), the tree stage left the north halves 7.6 to 7.9 ps and the
south-east half 4.5 ps beyond the planned lead on the placement estimate,
with the slowest buffer of the list in place. One more buffer stage moved a half by 20 to
25 ps, and the project's macro lead check failed at 39.2 to 50.9 ps.
Commit 245a876 adds BUFx4f, BUFx5 and the delay cells HB1xp67 and HB2xp67
to the stage cells. The leads at SS are listed below as each stage's
report (run 49) and the project's macro lead check (``make
check-macro-lead``, sign-off's extraction) give them, with release 1.2's
on sign-off's extraction.

====================================================  ============  ============  ============  ============
Macros                                                Tree stage    ECO trim      Sign-off      Release 1.2
                                                      (ps)          (ps)          (ps)          (ps)
====================================================  ============  ============  ============  ============
North edge, tap banks ``u_fir[0]`` to ``u_fir[3]``    34.9 to 35.7  34.2 to 46.4  33.6 to 45.3  38.1 to 39.7
South edge, accumulator banks and overlap buffer      36.5 to 43.9  36.0 to 43.5  35.8 to 43.8  37.3 to 42.5
====================================================  ============  ============  ============  ============

The tree stage reads nominal delays on estimated wires, and the ECO trim
reads the extracted wires without derates. All 13 macro clock pins lie
within the check's 40 +- 8 ps. The trim gives the north-east half a BUFx4
stage, which leaves ``u_fir[2]`` and ``u_fir[3]`` at 45.0 and 45.3 ps,
2.7 ps inside the check. Hold into the macros is +62.9 ps at SS (+79.7 ps
in release 1.2) and +14.4 ps at FF (+14.6 ps), both at the overlap
buffer's write data, and setup into them keeps +625.6 ps at 1.0 GHz and
+534.6 ps at the grade (+623.8 ps in release 1.2), all from run 49.

The project's clock slew check reads every pin of the tree (buffers,
gates, registers and macros) on sign-off's extraction, against the
clock-path limit of 75 ps. Its results are listed below.

======  ================================================  ===========  ===========  ===============
Corner  Worst pin, both modes, both clocks                Slew (ps)    Pins over    Release 1.2
======  ================================================  ===========  ===========  ===============
SS      ``u_hrf.g_window[0].window_q[1][1][1]/CLK``       63.3         0 of 7,873   60.5 ps
TT      ``u_hrf.g_window[0].window_q[1][1][1]/CLK``       57.5         0 of 7,873   46.4 ps
FF      ``u_hrf.g_window[0].window_q[1][1][1]/CLK``       56.5         0 of 7,873   43.4 ps
======  ================================================  ===========  ===========  ===============

Modes ``func`` and ``shift`` and the two clocks read the same figures,
because they share the tree and differ only in period and port delays. The
worst pin (run 49) is a register file window register behind its gate.
Sign-off's own clock slew check reads the registers' clock pins at TT and
gives 57.5 ps at the same register (46.4 ps in release 1.2) against its bar
of 60 ps, with no pin over, which leaves 2.5 ps.

The project's gate check times the enable pin of each of the 81 clock gates
at each corner and mode on sign-off's extraction, once against each clock.
Every enable meets setup and hold, with the least slacks of mode ``func``
listed below. The setup figures at SS and the hold figure at FF are run
47's, the others run 49's.

======  ==================  ==================  ==================  ==========================
Corner  Enable setup,       Enable setup,       Enable hold (ps)    Release 1.2, setup and
        1.0 GHz (ps)        grade (ps)                              hold (ps)
======  ==================  ==================  ==================  ==========================
SS      +341.6              +250.6              +117.5              +270.5, +118.9
TT      +510.4              +419.4              +79.2               +468.4, +82.5
FF      +602.7              +511.7              +55.4               +576.1, +59.5
======  ==================  ==================  ==================  ==========================

The worst setup is at the gate ``u_upd.g_word_gate[5].u_low_gate`` at SS
and at ``u_upd.g_word_gate[3].u_high_gate`` at TT and FF, and the worst
hold at ``u_grad[3].u_lane.u_term_gate`` (``u_grad[0]``'s in release 1.2)
in every corner. Mode ``shift`` gives the same hold figures, and setup
figures 9,000 ps larger than those of mode ``func`` at 1.0 GHz.

7 Scan
======

Full scan is stitched in 8 chains of 858 to 859 flip-flops, 6,870 in all,
the gated registers included and the 48 spare flip-flops left out. Each
register clock gate takes ``scan_en`` as its test enable, so it is open in
shift and every flip-flop takes each shift edge. The project's shift
simulation on the final netlist passed 256 bits through each chain, which
all arrived intact after 1,115 cycles, in each configuration's checks of
run 49. Sign-off's equivalence checks compare the netlist with scan held
off (``scan_en`` = 0), so the chains themselves rest on this simulation.

8 Setup and hold
================

Setup in each mode and corner is listed below with its worst path, on
extracted parasitics with 5% OCV (10% on the macros) and 30 ps of
uncertainty. The figures at SS are run 47's, the others and the paths run
49's. Paths that pass through a macro are estimates, and none of the worst
paths below does. Every setup slack of mode ``func`` is exactly 91 ps
smaller at the grade, because only the period changes (the port budgets
are absolute), so the two clocks share their worst paths.
Mode ``shift`` has the same 10 ns period in both configurations.

=====  ======  =========  =========  ===========  ==========================================================
Mode   Corner  1.0 GHz    Grade      Release 1.2  Worst setup path, both clocks
               (ps)       (ps)       (ps)
=====  ======  =========  =========  ===========  ==========================================================
func   SS      +121.0     +30.0      +124.9       ``u_fir[1].u_lane.sum_i_q[0]`` to
                                                  ``u_fir[1].u_lane.sum_i_q[22]``
func   TT      +262.3     +171.3     +269.0       ``out_ready`` to ``u_out.write_q[1]``
func   FF      +316.0     +225.0     +316.1       ``out_ready`` to ``u_out.write_q[1]``
shift  SS      +5,434.1   +5,434.1   +5,241.1     ``scan_en`` to the gate ``u_fir[1].u_lane.u_tap_ram.u_gate``
shift  TT      +5,578.5   +5,578.5   +5,428.1     ``scan_en`` to the gate ``u_fir[1].u_lane.u_tap_ram.u_gate``
shift  FF      +5,653.0   +5,653.0   +5,532.2     ``scan_en`` to the gate ``u_fir[1].u_lane.u_tap_ram.u_gate``
=====  ======  =========  =========  ===========  ==========================================================

The grade meets setup at SS with +30.0 ps, in a FIR lane's accumulate
stage. The worst setup slack of each class of the specification's timing
budgets (section 12 of the specification), at SS in mode ``func``, is
listed below at both clocks from the project's class report on run 49's
timer tables, with release 1.2's at 1.0 GHz (run 37) for comparison. Each
endpoint counts once, in the first class that its worst path matches. The
first six classes pass through a macro and are estimates.

=============================================  =========  =========  ====================
Path class                                     1.0 GHz    Grade      Release 1.2 at
                                               (ps)       (ps)       1.0 GHz (ps)
=============================================  =========  =========  ====================
Tap bank read into the lane's registers        +591.3     +500.3     +649.6
Register to tap bank address, data and enable  +625.6     +534.6     +634.0
Accumulator read into the lane register        +668.7     +577.7     +677.5
Accumulator add and write                      +635.4     +544.4     +623.8
Overlap buffer read and write                  +649.6     +558.6     none
Register to overlap buffer                     +645.6     +554.6     +634.2
Register-file read port to a lane              +132.9     +41.9      +136.1
Multiplier and accumulate stages               +121.0     +30.0      +124.9
Lane sums into the reduction                   +125.2     +34.2      +137.3
Gradient lanes into the update engine          +132.7     +41.7      +126.9
Sample input pin to its registers              +377.0     +286.0     +373.6
Reference input pin to its registers           +260.3     +169.3     +278.6
``out_ready`` pin to its registers             +162.7     +71.7      +176.1
``rst_n`` and scan pins to their registers     +343.2     +252.2     +331.8
Registers to the ``out_*`` pins                +223.3     +132.3     +222.4
Registers to ``in_ready``                      +313.1     +222.1     +345.3
Registers to ``ref_ready``                     +220.2     +129.2     +225.2
Registers to ``scan_out``                      +384.5     +293.5     +379.8
Other register to register paths               +137.9     +46.9      +135.9
=============================================  =========  =========  ====================

At the grade, after the multiplier stage, the lane sums into the reduction
(``u_red.total_q_q[23]``, +34.2 ps), the gradient lanes into the update
engine (``u_upd.g_slice[2].delta_q_q[12]``, +41.7 ps), the register file's
read ports (``u_fir[3].u_lane.part_qq_q[1][14]``, +41.9 ps) and the update
engine's own paths (``u_upd.g_slice[0].delta_q_q[3]``, +46.9 ps) limit the
clock. In release 1.2 no endpoint's worst path was a read of the overlap
buffer, and in release 1.3 ten are, the worst at +649.6 ps.

Hold is the same in both modes and at both clocks, with 8 ps of
uncertainty, and is listed below. The SS and FF figures are run 47's, the
TT figure and the paths run 49's. Each worst path is a scan connection
into a flip-flop's ``SI``.

======  =========  ===========  ==========================================================================
Corner  Hold (ps)  Release 1.2  Worst hold path, both modes and both clocks
======  =========  ===========  ==========================================================================
SS      +19.5      +17.8        ``u_upd.bias_q[18]`` to ``u_grad[2].u_lane.acc_rdata_q[46]/SI``
TT      +11.5      +9.9         ``u_fir[1].u_lane.prod_i_q[0]`` to ``u_fir[1].u_lane.part_ii_q[0][0]/SI``
FF      +5.6       +5.8         ``u_grad[1].u_lane.prod_iq_q[11]`` to ``u_grad[1].u_lane.term_q_q[7]/SI``
======  =========  ===========  ==========================================================================

Hold does not depend on the period. Hold repair runs in the clock-tree and
routing stages against the 909 ps constraints with a margin of 5 ps, and the
ECO stage repairs only paths that miss. At FF, where repair works to its
margin, the flow's final report reads +6.7 ps and sign-off +5.6 ps
(run 49).

The worst output path is ``ref_ready`` at +220.2 ps at 1.0 GHz and
+129.2 ps at the grade (SS), and the worst of the ``out_*`` pins is
``out_data[30]`` at +223.3 and +132.3 ps (``out_data[84]`` at +222.4 ps at
1.0 GHz in release 1.2). The worst output hold is ``scan_out[4]`` at
+39.3 ps (FF, ``scan_out[3]`` at +44.5 ps in release 1.2). The
minimum-period check leaves 843 ps at the tap banks' clock pins at 1.0 GHz
and 752 ps at the grade. These figures are run 49's.

Every data-path transition stays within 150 ps. The worst at SS is
107.4 ps in both modes, 42.6 ps under the limit (102.6 ps in release 1.2),
at the output of ``_32256_`` (run 49). Repair in placement and routing
keeps a third of the limit in hand, with a slew margin of 33%, and the
INVx1 cells that synthesis puts between a flip-flop and a macro input are
swapped for INVx2, as in release 1.2. No capacitance limit is reached
(worst 3.9 fF at SS, against 23.0 fF, run 49).

9 Vt mix and hold buffers
=========================

The project's checks on the final netlist and layout give the figures
below, with the cell and buffer counts of run 49.

===================  ==================================================  ===================  =====================
Target               Release 1.3                                         Release 1.2          Limit
===================  ==================================================  ===================  =====================
SLVT share           9.8% of 38,515 cells (3,792 SLVT, 34,723 LVT)       8.9% (3,411 SLVT)    at most 35% of cells
Hold buffers         3.95% of cell area (3,483 buffers, 225.9 um2)       4.03% (3,489,        under 8% of cell area
                                                                         230.1 um2)
===================  ==================================================  ===================  =====================

Taps, fillers and macros are left out of both counts, and the hold-buffer
share is taken of the 5,713.1 um2 of the remaining cells. The recovered
synthesis leaves less drive, so repair at 909 ps puts in 381 more SLVT
cells than in release 1.2. Hold repair needs 6 buffers fewer. Unlike the
first layout with spare cells (run 46), the release layout took no round
of hold repair on the extracted wires in the route stage.

The leakage at TT, summed by flavour from the instance report of sign-off's
power check in run 49, is listed below. It is the same at both clocks.

==============  ====================  ====================
Part            Release 1.2 (uW)      Release 1.3 (uW)
==============  ====================  ====================
SLVT cells      38.3                  44.0
LVT cells       44.7                  44.1
Macros          1,160.1               1,160.1
Total           1,243.1               1,248.2
==============  ====================  ====================

The cells' leakage rose by 5.1 uW with the extra SLVT cells (section 2.2).
The macros, whose figure is the kit's Liberty view, hold 93% of the total.

10 Register file
================

The specification asks for the register file's worst setup slack at each
of its eight read ports and its placed bounding box. The project's register
file check reads them at SS in mode ``func`` on sign-off's SS extraction
of the final layout, once against each clock, as listed below from run 49.
A port's slack is the worse of the paths into its 16 registers (the window
select) and out of them (the read bus to the lanes). The three clock gates
of the windows are not counted among the registers.

=========  ===========  ===========  ====================
Port       1.0 GHz      Grade        Release 1.2,
           (ps)         (ps)         1.0 GHz (ps)
=========  ===========  ===========  ====================
``fir0``   +137.1       +46.1        +141.7
``fir1``   +137.3       +46.3        +141.0
``fir2``   +140.4       +49.4        +136.1
``fir3``   +132.9       +41.9        +141.8
``grad0``  +166.8       +75.8        +155.7
``grad1``  +182.3       +91.3        +175.0
``grad2``  +169.5       +78.5        +173.5
``grad3``  +169.8       +78.8        +171.5
=========  ===========  ===========  ====================

At both clocks every port's worst path is the read bus out to the lanes.
The paths into the registers keep at least +246.6 ps at 1.0 GHz and
+155.6 ps at the grade, both at ``grad1``.

The 896 registers of the register file lie within (68.0, 36.0) to (115.0,
59.0) um, a box of 47.0 x 22.0 um inside the fence, as in release 1.2. The
2,637 cells of logic that feed them spread over (2.0, 34.0) to (116.0,
62.0) um, 114.0 x 28.0 um (2,589 cells over 115.0 x 26.0 um in release
1.2), reaching the input stage on the west edge.

11 DRC and LVS
==============

Sign-off's DRC ran the deck's 258 rules on 36 of the die's 176 windows, its
default draw, in each configuration, and found no marker outside the
classes that stock blocks break too. The 25,996 markers in those 15 stock
classes are not judged. The macros are black boxes taken as their LEF pins,
because the kit has no GDS for them, and the GDS matched the database (no
wire, via, pin or cell missing or different).

The project's DRC class count splits sign-off's markers by rule class. The
markers that sign-off listed are given below for release 1.2 (run 37) and
release 1.3 (run 49).

==============  ================  ================
Rule class      Release 1.2       Release 1.3
==============  ================  ================
GATE.S.1        22                11
LIG.LISD.S.7    374               446
LIG.S.4-5       1,709             1,708
M1.S.2          1,773             1,776
M4.S.3          3                 13
M4.S.4          1                 5
M4.S.5          906               908
M5.S.5          237               276
M8.S.6          1,520             1,476
M8.S.8          200               195
M8.W.2          2,150             2,072
V0.S.1          119               133
V2.M3.AUX.2     3,622             3,446
V5.M6.AUX.2     7,921             8,725
V7.M8.AUX.2     4,656             4,806
Total           25,213            25,996
==============  ================  ================

Release 1.3 adds no class, and the class count finds no ``V4.M5.AUX.2``
marker, which the narrow M5 straps of release 1.1 caused, in any of the 36
windows, listed or not. DRC on release 1.3's layout rests on a sample. Run
50 ran eight further draws (seeds 1 to 8) on the release run's own
database, and none found a marker outside the stock classes. With the
default draw they checked 125 of the die's 176 windows (126 over release
1.2's nine draws, run 41).

ASAP7 has no LVS deck. Sign-off's LVS traces the GDS's metal and vias to
the cells' pins and checks that every n-well reaches a tap, that nothing
is drawn on the device layers over the cells, that each of the 263 ports
carries its label, and that none of the 41,060 nets (run 49) is shorted or
open. It extracts no device and compares no transistor with the netlist,
and it sees nothing inside the macros. The kit has no antenna rules, so no
antenna check was run.

12 Hand-off views
=================

``make views`` writes the GDS, the abstract LEF, a Liberty view for each
corner, the netlist, its SPEF and the SDC. Since commit abacaf3 the SDC
comes as one file for each mode and corner, ``dorado_MODE_CORNER.sdc``, for
the modes ``func``, ``func_1100`` and ``shift`` at SS, TT and FF. The
committed abstract and Liberty views are those of the release layout, and
sign-off's rebuilt check found them equal to those that run 49's build
wrote.

Review finding 1 of release 1.2 showed that the single SDC of a mode did
not serve every corner. It was written in one session with the SS and FF
corners loaded, so the port budgets' reference register was ranked over
both corners, where sign-off picks one in each session of one mode and one
corner. The same session wrote every driving cell with the SS library's
name, so a timer with the TT or FF library refused the file. Each hand-off
SDC is now written in a session of one mode and one corner, as sign-off
reads it. ``make check-handoff-sdc`` times the hand-off netlist at each
corner with that corner's SDC and sign-off's own parasitics, so that only
the constraints differ, and holds every interface group's worst setup and
hold slack within 2.5 ps of sign-off's. Every group moves by the same
amount at a corner, since only the reference arrival differs. The largest
differences are listed below (run 49, the same at both clocks).

======  ===============  ==============  ============================
Corner  Setup (ps)       Hold (ps)       Release 1.2, single SDC (ps)
======  ===============  ==============  ============================
SS      1.5              2.0             1.3 setup, 0.2 hold
TT      0.8              1.3             does not read
FF      0.5              0.5             does not read
======  ===============  ==============  ============================

``make check-views`` reads back the hand-off views that run 49's build
made, once against each clock, in four steps, and all passed at both
clocks. The fourth step is the hand-off SDC check above.

At each corner the abstract LEF and that corner's Liberty are placed in a
small top, in which a kit flip-flop launches or captures every pin of the
block but the clock and scan pins. All 261 signal pins of the LEF matched
the Liberty and the instance, and the top timed into and out of the block
with the slacks listed below (run 49), at 1.0 GHz and at the grade, with
release 1.2's figure at 1.0 GHz in brackets.

======  ============================  ==================  ============================  ==================
Corner  Into, setup (ps)              Into, hold (ps)     Out of, setup (ps)            Out of, hold (ps)
======  ============================  ==================  ============================  ==================
SS      +365.5, +274.5 (+360.4)       +183.0 (+198.5)     +641.8, +550.8 (+658.4)       +97.9 (+34.5)
TT      +527.8, +436.8 (+526.3)       +125.7 (+139.5)     +741.3, +650.3 (+754.8)       +64.6 (+22.3)
FF      +603.6, +512.6 (+614.2)       +106.7 (+102.7)     +805.9, +714.9 (+806.7)       +30.2 (+9.3)
======  ============================  ==================  ============================  ==================

Review finding 2 of release 1.2 concerned the hold out of the block at FF,
+9.3 ps on ``out_data[29]``. The 909 ps placement of release 1.2 had
pulled seven output registers (bits 29, 36, 38, 40, 65, 66 and 69 of the
output word) to the east edge, within 4 um of their output buffers,
because their load enable from ``out_ready`` bound setup at 909 ps. The
model's minimum clock to output fell to 173.9 ps at FF. The area-recovered
netlist no longer pulls them east, so the output paths have their
repeaters again. The worst hold out of the block at FF is now
``out_data[11]`` at +30.2 ps, with a minimum clock to output of 215.3 ps,
near release 1.1's +33.4 ps. The small top's tree does not balance the
block's insertion, which the integration notes ask a chip to balance, so
the read-back reads less margin than sign-off, whose worst output hold at
FF is ``scan_out[4]`` at +39.3 ps.

The netlist, its SPEF and the SDC of mode ``func`` at SS give a worst
setup slack of +118.0 ps at 1.0 GHz and +27.0 ps at the grade, and hold of
+19.9 ps. Sign-off's setup slack is 3.0 ps better at each clock (+121.0
and +30.0 ps), where the check allows 10 ps.

The SS Liberty's port slacks, referred to the clock arrival at sign-off's
reference register (``u_upd.g_slice[0].g_word[6].high_q[10]``, 241.9 ps
late), are compared with sign-off's port paths for each interface group, as
listed below (run 49). The check allows the model to read 10 ps better or
25 ps worse than sign-off, because a better reading would hide a miss at
the top while a worse one only costs margin.

=============  =====  ==========  ==========  ==========  ==========  ==========
Group          Ports  1.0 GHz,    1.0 GHz,    Grade,      Grade,      Apart
                      model       sign-off    model       sign-off    (ps)
                      (ps)        (ps)        (ps)        (ps)
=============  =====  ==========  ==========  ==========  ==========  ==========
``in_*``       71     +372.4      +377.0      +281.4      +286.0      -4.6
``ref_*``      65     +259.3      +260.3      +168.3      +169.3      -1.0
``out_ready``  1      +153.6      +162.7      +62.6       +71.7       -9.1
``in_ready``   1      +309.8      +313.1      +218.8      +222.1      -3.3
``ref_ready``  1      +217.1      +220.2      +126.1      +129.2      -3.2
``out_*``      103    +218.0      +223.3      +127.0      +132.3      -5.3
=============  =====  ==========  ==========  ==========  ==========  ==========

One pin of ``in_*`` heads no sign-off path and is left out. The layout
tool's timing-model writer appears to leave out paths across an arc
between two outputs of one cell, such as the full adder's ``CON`` to
``SN``. Since release 1.2 the count of output credits (``u_out.credit_q``)
is written as the bits that toggle (commit 694780d), so ``out_ready``
reaches it through gates only, and the SS model reads ``out_ready`` 9.1 ps
worse than sign-off at both clocks (10.0 ps in release 1.2), on the safe
side. The Liberty views are one corner each and rest on the macros'
typical-only views wherever a port path meets a macro.

13 Targets
==========

The targets of the specification are listed below against release 1.3
(run 47) at both clocks, with release 1.2's figure in brackets where it
changed. Run 49 gives the same figures. The port budgets are those of
section 12 of the DORADO-2SB slice specification datasheet.

========================================  ======================  ==================================  ==================================
Target                                    Limit                   1.0 GHz                             1.1 GHz grade (909 ps)
========================================  ======================  ==================================  ==================================
Setup, SS, mode ``func``                  slack at least 0        +121.0 ps (+124.9)                  +30.0 ps (+33.9)
Setup, SS, mode ``shift``                 slack at least 0        +5,434.1 ps (+5,241.1)              the same
Hold, both modes, SS and FF               slack at least 0        +5.6 ps at FF (+5.8), +19.5 ps at   the same
                                                                  SS (+17.8)
Port budgets                              section 12              met, port-register skew at most     met, worst port slack +71.7 ps
                                                                  13.5 ps in ``func`` (9.5)           (``out_ready``)
Cycles per vector                         at most 16              16 (workload)                       16 (workload)
Latency                                   at most 28 cycles       26 (workload)                       26 (workload)
Starting utilization                      56%                     56.4% with the spare cells (57.0%   one layout
                                                                  without)
Aspect ratio                              at most 1.5:1           1.486                               one layout
SLVT share                                at most 35% of cells    9.8% (8.9%)                         one layout
Hold buffers                              under 8% of cell area   3.95% (4.03%)                       one layout
Static IR drop, worst bump offset         3% on each rail         ``VDD`` 1.85%, ``VSS`` 1.62%        ``VDD`` 1.97%, ``VSS`` 1.73%
                                                                  (1.76%, 1.64%), estimates           (1.87%, 1.76%), estimates
Clock-path transition, SS                 75 ps on every tree     63.3 ps (60.5)                      the same
                                          pin
Data-path transition, SS                  150 ps                  107.4 ps, both modes (102.6)        the same
Die area                                  at most 16,228 um2      16,228 um2                          one layout
Power, TT workload                        at most 41.0 mW         37.35 mW (37.17), estimate          39.44 mW (39.25), estimate
Clock gate enables, SS and FF             setup and hold met      setup +341.6 ps at SS (+270.5),     setup +250.6 ps at SS (+179.5),
                                                                  hold +55.4 ps at FF (+59.5)         hold the same
Pin places                                those of release 1.0    261 pins, the abstract's pins       one layout
                                                                  equal to release 1.0's (section 3)
Register file, worst setup slack          for each read port      FIR ports 133 to 140 ps, gradient   FIR ports 42 to 49 ps, gradient
                                                                  ports 167 to 182 ps                 ports 76 to 91 ps
Register file, placed bounding box        reported                47.0 x 22.0 um                      one layout
Scan shift                                8 chains                8 chains, shift simulation passes   one layout
Outline                                   fixed at RTL freeze     held                                one layout
========================================  ======================  ==================================  ==================================

14 Failures and checks not run
==============================

Run 47 ended ``SIGNOFF PASS`` in both configurations with 30 checks each,
and the release run, run 49, ended ``SIGNOFF PASS`` in both with 31 checks
each. The frozen, antenna and levels checks do not apply to this block.
Run 49's two sign-off runs closed with the lines below.

::

  PASS  faults       1 of 1 items passed, 33 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dorado: 31 passed; not applicable: frozen, antenna, levels
  ...
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dorado_1100: 31 passed; not applicable: frozen, antenna, levels

Sign-off's constraint check passed all 22 of its items in each
configuration. The faults check planted a stuck-off gate on register file
window 1, which the workload run caught in each configuration. The
project's own checks all passed on the same layout against each clock:
the scan shift simulation, the four-state check after reset on the RTL and
the final netlist, utilization, SLVT share, hold buffers, throughput and
latency, the register file, the clock slew and the gate enables at the six
corners and modes, the macros' clock lead and the spare cells. The four
read-back checks of the hand-off views passed at both clocks.

Release 1.2 left the items below open or partly open, which release 1.3
closes or narrows.

==========================================  ============================  ============================
Item                                        Release 1.2                   Release 1.3
==========================================  ============================  ============================
Starting utilization (section 2)            57.0%, no spare cells         56.4% with 504 spare cells
Hand-off SDC at TT and FF (section 12)      does not read                 within 1.3 ps of sign-off's
Read-back hold out of the block, FF         +9.3 ps                       +30.2 ps
(section 12)
Port-register skew, ``shift`` (section 6)   22.3 ps                       20.0 ps
==========================================  ============================  ============================

The following stays open in release 1.3, or was not run or run only in
part. None of it fails a check.

- The start is 56.43% with the spare cells, only 0.07 point under the
  56.5% that the specification's 56% rounds to (section 2.2).
- Sign-off's clock skew is 34.8 ps, above release 1.2's 33.7 ps, and the
  port-register skew in ``shift`` 20.0 ps. Review finding 3 is fixed only
  in part. Run 52 traces the spread to the tree's late reach into the
  register file's fence, and a balanced branch of its own for the
  register file was not tried (section 6).
- Sign-off's clock-pin slew at TT is 57.5 ps against its bar of 60 ps
  (46.4 ps in release 1.2), at a register file window register, which
  leaves 2.5 ps. Why the window branch's leaf slew rose was not traced
  (section 6).
- The ECO trial's DRC rests on a sample of windows, and sign-off's bench,
  gate-level simulation (``gatesim``) and ``rtl`` checks were not run on
  it (section 15). The trial is not released.
- The bump offsets were not swept again on release 1.3's layout. Each rail
  is fed at the worst offset that run 38 found at release 1.2's grade power
  (section 4). The drop is static only, at TT, and a mirrored copy of the
  slice was not computed separately.
- DRC is sampled: the default draw and eight further draws (run 50)
  covered 125 of the die's 176 windows on release 1.3's layout (section
  11). LVS extracted no device. Neither saw inside the macros, and no
  antenna check exists for the kit.
- The macros have typical-only timing views with a 10% derate and no power
  model, so paths through them, the power and the drop are estimates. One
  set of RC rules serves the slow and the fast corners. Power leaves out
  glitches.
- The equivalence checks compare with ``scan_en`` held at 0 and leave
  ``scan_out`` out. Against the RTL, 74 of 21,877 compare points rest on
  20,000 random cycles rather than a proof (run 49).
- ``scan_out`` is unknown after reset in mode ``func`` until traffic writes
  the last flip-flop of each chain. It is test data, and the four-state
  check leaves it out.
- One control mutant of 20 survives (``u_upd.tap_read_cycle``), as
  sign-off reports. The mutant scores, 100% overall and 95% in control,
  meet sign-off's bars.
- 18 of 212 branches are not covered (91.5%, against a bar of 90%). They
  are the hold arms of the gated registers' load conditions, which only
  scan shift reaches (section 8 of the DORADO-2SB verification datasheet).
- The timing-model writer's gap on arcs between two outputs of one cell
  stays in the tool (section 12). No ``out_ready`` path of the release
  layout meets a full adder, and the port timing check passes at both
  clocks.

15 Metal-only ECO flow
======================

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
8f0762a), where it used 6 spares. Run 48 tried it on the release base, the
layout of commit 4bbd45d. Its first attempt stopped in the wiring step,
because both new registers now take their next state from patch gates
alone and a spare flip-flop could be placed only by a base net or a
rewired load. Commit 8e932f6 places such a flip-flop by its fan-in cone,
and the trial then ran through. The release base's synthesis builds the
credit counter differently, so the rewiring form served ``credit_q[0]``
alone, and ``credit_q[1]`` and ``credit_q[2]`` needed new cones. The
figures of run 48 are listed below.

======================================  ==================================================
Figure                                  Run 48
======================================  ==================================================
Registers changed, added                4, 2
Patch                                   10 gates of the patched netlist over 9 base nets
Spares used                             20: 18 gates and 2 flip-flops from groups 04, 06,
                                        10, 11, 12, 22 and 23
New flip-flops                          ``spare_10_sdfh_1`` (``u_in.ref_pop_q``),
                                        ``spare_11_sdfh_1`` (``u_out.credit_return_q``)
Farthest gate from the cells it joins   26.0 um (``spare_12_inv_0``)
Nets touched                            39: 22 new, 10 base nets, the tie nets of 7 groups
Nets rerouted                           52, the router having moved 13 neighbours
Cells added, removed, resized, moved    0, 0, 0, 0
Router markers after detailed routing   0
======================================  ==================================================

Sign-off ran ``signoff/dorado_eco.toml`` with ``--only
frozen,equiv,slack,electrical,lvs,drc`` and ``signoff/dorado_eco_1100.toml``
with ``--only frozen,equiv,slack,electrical``. Every check that ran passed,
as listed below with the base's figures of run 47.

==========================  ====================  ====================
Check or figure             1.0 GHz               1.1 GHz grade
==========================  ====================  ====================
``frozen``                  PASS, 3 of 3 items    PASS, 3 of 3 items
``equiv``                   PASS, 6 of 6 items    PASS, 6 of 6 items
``slack``, ``electrical``   PASS                  PASS
``lvs``                     PASS, 7 of 7 items    not run (same GDS)
``drc``, default draw       PASS, 0 violations    not run (same GDS)
Setup SS, base and trial    +121.0, +121.0 ps     +30.0, +30.0 ps
Hold FF, base and trial     +5.6, +5.6 ps         +5.6, +5.6 ps
==========================  ====================  ====================

The following was not run on the trial. Sign-off's bench, gate-level
simulation (``gatesim``), ``rtl``, ``structure`` and ``power`` checks were
not run, nor a whole sign-off run, since the change is not released and the
locked bench is expected to fail on it. Sign-off's ``equiv`` proves the
routed netlist equal to the trial's synthesis, with ``scan_en`` held at 0,
and the ``rtl`` check, which would hold it to the patched RTL, did not
run. DRC checked the default draw of 36 windows, and which of the windows
that the rerouted nets reach it covered was not counted, so the trial's
DRC rests on a sample. On run 45's base the default draw and five further draws
covered 26 of the 30 windows that its rerouted nets reached.
