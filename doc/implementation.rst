.. ==========================================================================
.. implementation.rst
.. DORADO-2SB layout and sign-off results
.. ==========================================================================

==========================================
DORADO-2SB slice implementation report
==========================================

1 Design
========

DORADO-2SB is hardened as one flat block, ``dorado``, on the ASAP7 PDK at
1.0 GHz, with nine SRAM macros of the kit and about 38,000 placed standard
cells. Release 1.1 gates the clocks of 5,009 of the 6,870 registers with 68
clock gates, for power, as section 11.1 of the specification plans. The
function, the ports, the outline, the macro places and the pins are those
of release 1.0.

The final layout is that of commit 3e6ee42. Sign-off run 28 judged it, and
the project's own checks and the read-back of the hand-off views then ran on
the same database. Every figure below comes from run 28 unless another run
is named, and the figures of the flow's own reports (the clock-tree stage)
come from the build that run 28 judged. Release 1.0's figures, given for
comparison, are those of its release run (run 23), which equal run 21's.
Figures that rest on the macros' typical-only views (paths through a
macro, power and drop) are marked as estimates.

Run 28 ended ``SIGNOFF FAIL`` on sign-off's record check alone (section
14), which compared its figures with those recorded for release 1.0. Every
other check of the command passed, as did the project's own checks and the
read-back of the views. Run 30 then recorded the new figures on the same
layout, with each rail fed at the worst offset of run 29's sweep, and ended
``SIGNOFF PASS``. The release run, run 31, rebuilt the release commit
f17ecc6 from a clean checkout with an empty build folder. Its DEF equals
run 28's to the byte, and ``make signoff`` and ``signoff run --release``
both ended ``SIGNOFF PASS`` with 31 checks passed. The design is
described in the DORADO-2SB slice specification datasheet, and the views
and figures that chip integration needs are given in the DORADO-2SB slice
integration notes.

2 Outline, core and utilization
===============================

The outline was frozen at RTL freeze (commit 7c0e92d), and run 28 holds it,
as listed below. The utilization follows the specification's definition
(cells over the core less the macros and their halos), as the project's
utilization check measures it. Sign-off counts the macros as used area.

=====================================  ===================================  ===================================
Item                                   Release 1.0                          Run 28
=====================================  ===================================  ===================================
Die                                    155.304 x 104.490 um, 16,228 um2     same
Core                                   153.144 x 102.330 um, 15,671 um2     same
Aspect ratio                           1.486, wider west to east            same
Core less macros and halos             8,859 um2                            same
Utilization at the floorplan           55.9% (4,949 um2)                    56.3% (4,985 um2), target 56% +- 1%
Utilization, final                     62.6% (5,549 um2)                    64.3% (5,694 um2)
Sign-off's placed cells                36,414, 5,466.3 um2                  38,071, 5,612.0 um2
Sign-off's macro area                  5,488.6 um2                          5,488.6 um2
Sign-off's utilization                 70.4%                                71.4%
Sign-off's synthesized cells           29,798 (6,870 registers)             30,157 (6,870 registers)
=====================================  ===================================  ===================================

The routed signal wire is 281,197 um long (255,178 um in release 1.0), with
400,350 vias, on M2 to M7 only (M4 64,642 um and M3 59,217 um carry the
most). The router left no violation, short or open.

3 Macro and pin placement
=========================

The layout is shown below. The tap banks stand on the north edge and the
accumulator banks on the south edge, in pairs whose pins face the channel
between them. The overlap buffer takes the south-west corner, the register
file is fenced at the centre, the inputs enter on the west edge and the
output leaves on the east edge.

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
placer, which had moved the pins on the first gated layout (run 27). The
floorplan check holds the floorplan and the placed database to that list,
and it passed on both databases of run 28's build.

4 Power grid
============

The grid is built from the layers below, with the widths and pitches of
the flow's settings. Pitches are those of one net, and the two nets
alternate. Release 1.1 leaves the grid as it was.

======  ===========  ==========  ==========  =======================================================
Layer   Direction    Width (um)  Pitch (um)  Use
======  ===========  ==========  ==========  =======================================================
M1, M2  east-west    0.018       0.54        cell rails, following the rows
M8      east-west    0.36        3.78        bands of 3 straps a net, each on a rail of its net
M9      north-south  1.60        5.40        mesh and supply pins, stacks two cuts wide to the rails
M5      north-south  0.12        4.32        over the macros only, joining their M4 pins to M8
======  ===========  ==========  ==========  =======================================================

There are no other supply straps on M3 to M7. Before commit aaa658d the
macros' M4 pins met the mesh only where an M8 strap lay on a pin of its
net, and that feed held a third of the drop.

The static drop is read at TT on the workload's power, with each rail fed
at the offset of the chip's 50 um bump grid that gives it the highest drop.
Run 29 swept the 16 offsets in steps of 12.5 um on the gated layout. Its
worst offsets are (37.5, 37.5) um for ``VDD``, as in release 1.0, and
(12.5, 37.5) um for ``VSS``, which moved from (0, 37.5) um, and sign-off
now feeds each rail there. The drop at those offsets (run 30) is listed
below with release 1.0's figures. Run 14 gives the earlier mesh for
comparison.

========================================  ===============  ===============  =============================
Figure                                    ``VDD``          ``VSS``          Worst point
========================================  ===============  ===============  =============================
Run 30, at the worst offsets of run 29    1.82% (12.7 mV)  1.76% (12.3 mV)  accumulator bank, clock root
Run 29, range over 16 offsets             1.09% to 1.82%   1.31% to 1.76%
Release 1.0 (run 21), worst offsets       2.28% (16.0 mV)  1.91% (13.4 mV)  clock buffers in the core
Run 20, range over 16 offsets             1.64% to 2.28%   1.63% to 2.03%
Run 14, earlier mesh, worst               3.30%            3.22%            accumulator banks
Limit                                     3% (21 mV)       3% (21 mV)
========================================  ===============  ===============  =============================

In run 30 the ``VDD`` worst point is the accumulator bank of ``u_grad[2]``
at (96.3, 18.0) um, fed from 6 points, and the ``VSS`` worst point is
``macro_clock_root_buffer`` at (80.8, 2.2) um, fed from 6 points. With
7.94 mW less power than release 1.0, both rails read lower.
All these figures are estimates, because the macros' power is.

5 Power
=======

Sign-off measured the power at TT over 9,712 ns of the bench's workload
(full-rate round-robin traffic with adaptation on), as listed below. Its
total adds the SRAM power that the specification assigns (15.0 mW) to the
macros' Liberty figure, so the macro share and the total are estimates.

==============================  ====================  ====================
Part                            Release 1.0 (mW)      Run 28 (mW)
==============================  ====================  ====================
Macros                          27.66                 27.67
Sequential cells                9.61                  3.63
Combinational cells             4.49                  4.05
Clock tree                      3.29                  1.77
Total                           45.06                 37.12
==============================  ====================  ====================

The total meets the power goal of at most 41.0 mW that section 11.1 of the
specification sets, which sign-off's goals check judges. The sequential
cells' power fell by 5.98 mW, about as the gating plan expected (5.9 mW),
and the clock tree's by 1.52 mW, because its buffers behind the gates
switch only when their gates open. Of the cells' and the macros' Liberty
power, 16.88 mW is internal, 4.00 mW switching and 1.24 mW leakage. The
total is 53.0 mA on each rail at 0.7 V. The activity comes from a
simulation without cell delays, so glitch power is left out.

6 Clock tree
============

The tree is built of LVT buffers from ``clk`` on the south edge to 6,879
clock pins, and passes 81 clock gates. Thirteen gate the macros' clocks, as
in release 1.0. The other 68 are the register clock gates of release 1.1,
which serve 5,009 registers in groups of 24 to 256 (section 11.1 of the
specification). Each register clock gate stands among its registers, and
the tree builder builds a branch behind each gate and balances it against
the 1,861 ungated registers of the root tree, which include every register
on a port path. The gates' test enable is ``scan_en``, so every gate is
open in scan shift.

The insertion delay, the mean clock arrival at the registers, is listed
below for each corner. It is the same in both modes.

======  ======================  ======================  =============================
Corner  Release 1.0 (ps)        Run 28 (ps)             Port-register skew, func (ps)
======  ======================  ======================  =============================
SS      185.7                   202.3                   9.5
TT      137.2                   150.9                   8.3
FF      109.9                   122.3                   7.7
======  ======================  ======================  =============================

The gate adds a level to the tree, and the insertion at SS grew by 16.6 ps.
Sign-off's clock skew figure is 19.6 ps (16.6 ps in release 1.0), and its
port skew figure, the largest over both modes and all corners, is 10.2 ps.

The macros' gates hang on a branch of their own, which should reach each
macro clock pin 40 ps before the registers' mean arrival. The registers'
mean arrival moved later with the gates while the macros' branch stayed as
it was, so the macros now lead the registers by more than in release 1.0.
The leads at SS are listed below, as the clock-tree stage's report gives
them (estimated wires) and as the registers' mean arrival on sign-off's SS
extraction gives them against each macro clock pin.

==========================================  ====================  ===========  ===========  ===================
Macros                                      Edge                  Tree stage   Extraction   Release 1.0, extr.
==========================================  ====================  ===========  ===========  ===================
Tap banks ``u_fir[0]`` to ``u_fir[3]``      north, through relay  51 to 53 ps  36 to 39 ps  25 to 28 ps
Accumulator banks and overlap buffer        south                 78 to 88 ps  68 to 74 ps  55 to 61 ps
==========================================  ====================  ===========  ===========  ===================

The north edge now leads by about the 40 ps that the specification plans,
and the south edge by about 30 ps more. The larger lead makes hold into the
macros easier (worst hold at a macro input +48.6 ps at SS) and costs setup
into them little (worst setup at a macro input +666 ps at SS).

The project's clock slew check reads every pin of the tree (buffers,
gates, registers and macros) on sign-off's extraction, against the
clock-path limit of 75 ps. Its results are listed below.

======  ================================================  ===========  ===========
Corner  Worst pin, both modes                             Slew (ps)    Pins over
======  ================================================  ===========  ===========
SS      ``u_hrf.g_window[1].window_q[0][0][5]/CLK``       61.8         0 of 7,593
TT      ``clkbuf_2_0__f_clk/A``                           52.0         0 of 7,593
FF      ``clkbuf_2_0__f_clk/A``                           49.8         0 of 7,593
======  ================================================  ===========  ===========

Modes ``func`` and ``shift`` read the same figures, because they share the
tree and differ only in period and port delays. The worst pin at SS is a
register file window register behind its gate (59.5 ps at
``macro_clock_root_buffer/A`` in release 1.0).

Sign-off's own clock slew check reads the registers' clock pins at TT, and
gives 50.8 ps at ``u_hrf.g_window[2].window_q[3][0][3]`` against its bar of
60 ps, with no pin over.

The project's gate check times the enable pin of each of the 81 clock gates
at each corner and mode on sign-off's extraction. Every enable meets setup
and hold, with the least slacks listed below for mode ``func``.

======  ==========================  ==========================
Corner  Worst enable setup (ps)     Worst enable hold (ps)
======  ==========================  ==========================
SS      +288.9                      +122.9
TT      +482.7                      +85.4
FF      +586.2                      +61.0
======  ==========================  ==========================

The worst setup is at the gate ``u_upd.g_word_gate[4].u_high_gate`` and the
worst hold at ``u_grad[1].u_lane.u_term_gate`` in every corner. Mode
``shift`` gives the same hold figures, and setup figures larger by
9,000 ps, the difference of the two periods.

7 Scan
======

Full scan is stitched in 8 chains of 858 to 859 flip-flops, 6,870 in all,
the gated registers included. Each register clock gate takes ``scan_en`` as
its test enable, so it is open in shift and every flip-flop takes each shift
edge. The project's shift simulation on the final netlist passed 256 bits
through each chain, which all arrived intact after 1,115 cycles. Sign-off's
equivalence checks compare the netlist with scan held off (``scan_en`` =
0), so the chains themselves rest on this simulation.

8 Setup and hold
================

Setup in each mode and corner is listed below with its worst path, on
extracted parasitics with 5% OCV (10% on the macros) and 30 ps of
uncertainty. Paths that pass through a macro are estimates, and none of the
worst paths below does.

=====  ======  ==========  =========================================================
Mode   Corner  Setup (ps)  Worst setup path
=====  ======  ==========  =========================================================
func   SS      +67.1       ``u_sched.phase_q[1]`` to ``u_fir[0].u_lane.sum_q_q[22]``
func   TT      +246.1      ``out_ready`` to ``u_out.out_word_q[101]``
func   FF      +296.7      ``out_ready`` to ``u_out.out_word_q[27]``
shift  SS      +5,239.8    ``scan_en`` to the clock gate of ``u_fir[1]``'s tap bank
shift  TT      +5,461.5    ``scan_en`` to the clock gate of ``u_fir[1]``'s tap bank
shift  FF      +5,574.8    ``scan_en`` to the clock gate of ``u_fir[1]``'s tap bank
=====  ======  ==========  =========================================================

The worst setup slack at SS gained 16.6 ps on release 1.0 (+50.5 ps).
Hold is the same in both modes, with 8 ps of uncertainty, and is listed
below. Its worst paths are scan connections into the flip-flops' scan
inputs.

======  =========  =======================================================================================
Corner  Hold (ps)  Worst hold path, both modes
======  =========  =======================================================================================
SS      +9.7       ``u_hrf.fir_read_q[0][12]`` to ``u_hrf.g_window[0].window_q[0][2][0]/SI``
TT      +10.0      ``u_hrf.fir_read_q[0][12]`` to ``u_hrf.g_window[0].window_q[0][2][0]/SI``
FF      +5.8       ``u_upd.g_slice[0].g_word[6].high_q[8]`` to ``u_upd.g_slice[1].g_word[5].high_q[1]/SI``
======  =========  =======================================================================================

Hold at SS fell from +20.1 ps in release 1.0 to +9.7 ps. Its worst path now
runs from an ungated register file read port into a window register behind
its gate, whose clock arrives a gate later. At FF, where hold repair works
to its margin, the worst hold is +5.8 ps (+6.9 ps in release 1.0).

The worst output path is ``out_data[13]`` at +193.7 ps (SS), and the worst
output hold is ``scan_out[3]`` at +34.1 ps (FF). The minimum-period check
leaves 843 ps at the tap banks' clock pins. Every data-path transition
stays within 150 ps, the worst at SS being 141.4 ps in both modes (the scan
input of ``u_grad[3].u_lane.acc_wdata_q[49]``), and no capacitance limit
is reached.

9 Vt mix and hold buffers
=========================

The project's checks on the final netlist and layout give the figures
below.

===================  ====================================================  =====================
Target               Run 28                                                Limit
===================  ====================================================  =====================
SLVT share           9.2% of 38,071 cells (3,506 SLVT, 34,565 LVT)         at most 35% of cells
Hold buffers         3.14% of cell area (2,854 buffers, 176.3 um2)         under 8% of cell area
===================  ====================================================  =====================

Taps, fillers and macros are left out of both counts, and the hold-buffer
share is taken of the 5,612.0 um2 of the remaining cells. Release 1.0 read
7.2% and 2.64%.

10 Register file
================

The specification asks for the register file's worst setup slack at each
of its eight read ports and its placed bounding box. The project's register
file check reads them at SS in mode ``func`` on sign-off's SS extraction
of the final layout, as listed below. A port's slack is the worse of the
paths into its 16 registers (the window select) and out of them (the read
bus to the lanes). The three clock gates of the windows are not counted
among the registers.

=========  ===========  ===================  ===================
Port       Worst (ps)   Into the registers   Out to the lanes
=========  ===========  ===================  ===================
``fir0``   +100.9       +429.8               +100.9
``fir1``   +136.0       +407.6               +136.0
``fir2``   +100.6       +325.6               +100.6
``fir3``   +83.5        +332.7               +83.5
``grad0``  +113.2       +413.7               +113.2
``grad1``  +161.3       +402.6               +161.3
``grad2``  +148.3       +346.9               +148.3
``grad3``  +114.3       +325.6               +114.3
=========  ===========  ===================  ===================

The 896 registers of the register file lie within (68.0, 36.0) to (115.0,
59.0) um, a box of 47.0 x 22.0 um inside the fence, as in release 1.0. The
2,606 cells of logic that feed them spread over (2.0, 32.0) to (116.0,
62.0) um, 113.0 x 29.0 um, reaching the input stage on the west edge.

11 DRC and LVS
==============

Sign-off's DRC ran the deck's 258 rules on 36 of the die's 176 windows,
its default draw, and found no marker outside the classes that stock
blocks break too. The 25,246 markers in those 16 stock classes are not
judged. The macros are black boxes taken as their LEF pins, because the kit
has no GDS for them, and the GDS matched the database (no wire, via, pin or
cell missing or different). Run 32 drew eight further sets of windows
(seeds 1 to 8) on the release build of the same layout, and with the
default draw they checked 126 of the 176 windows, none with a marker
outside the stock classes (release 1.0's draws checked 124).

The project's DRC class count splits sign-off's markers by rule class. The
markers that sign-off listed are given below for release 1.0 and run 28.

==============  ================  ================
Rule class      Release 1.0       Run 28
==============  ================  ================
GATE.S.1        22                22
LIG.LISD.S.7    542               370
LIG.S.4-5       1,605             1,898
M1.S.2          1,659             1,940
M4.S.3          16                15
M4.S.4          10                9
M4.S.5          628               704
M5.S.5          172               272
M8.S.6          1,484             1,539
M8.S.8          181               199
M8.W.2          2,072             2,166
V0.S.1          140               115
V2.M3.AUX.2     3,484             3,644
V4.M5.AUX.2     600               524
V5.M6.AUX.2     6,597             7,634
V7.M8.AUX.2     4,106             4,195
Total           23,318            25,246
==============  ================  ================

The gated layout lists the same 16 classes as release 1.0, so the clock
gating added none. The markers of ``V4.M5.AUX.2`` (524 in 14 windows) lie
on the vias of the macros' M5 straps, and so are the project's own, from
the via that the grid generator chose. Sign-off counts the class among the
stock blocks' and does not judge it.

ASAP7 has no LVS deck. Sign-off's LVS traces the GDS's metal and vias to
the cells' pins and checks that every n-well reaches a tap, that nothing
is drawn on the device layers over the cells, that each of the 263 ports
carries its label, and that none of the 41,040 nets is shorted or open. It
extracts no device and compares no transistor with the netlist, and it
sees nothing inside the macros. The kit has no antenna rules, so no
antenna check was run.

12 Hand-off views
=================

``make check-views`` reads the hand-off views of run 28 back in three
steps, and all three passed.

At each corner the abstract LEF and that corner's Liberty are placed in a
small top, in which a kit flip-flop launches or captures every pin of the
block but the clock and scan pins. All 261 signal pins of the LEF matched
the Liberty and the instance, and the top timed into and out of the block
with the slacks listed below. The abstract's pins and size equal those of
release 1.0, and only its obstructions changed.

======  ======================  ======================  ======================  ======================
Corner  Into, setup (ps)        Into, hold (ps)         Out of, setup (ps)      Out of, hold (ps)
======  ======================  ======================  ======================  ======================
SS      +332.0                  +207.3                  +586.8                  +74.0
TT      +493.1                  +143.8                  +701.1                  +53.1
FF      +582.9                  +104.3                  +752.7                  +33.4
======  ======================  ======================  ======================  ======================

The netlist, its SPEF and the SDC of mode ``func`` timed at SS give a worst
setup slack of +62.3 ps and hold of +11.8 ps. Sign-off's setup slack is
+67.1 ps, 4.8 ps apart, where the check allows 10 ps.

The SS Liberty's port slacks, referred to the clock arrival at sign-off's
reference register (``u_upd.g_slice[1].g_word[5].low_q[8]``, 221.4 ps
late), are compared with sign-off's port paths for each interface group, as
listed below. The check allows the model to read 10 ps better or 25 ps worse
than sign-off, because a better reading would hide a miss at the top while a
worse one only costs margin.

=============  =====  ==============  ===============  ==========
Group          Ports  Model (ps)      Sign-off (ps)    Apart (ps)
=============  =====  ==============  ===============  ==========
``in_*``       71     +352.6          +355.7           -3.0
``ref_*``      65     +261.1          +262.7           -1.6
``out_ready``  1      +139.7          +150.8           -11.1
``in_ready``   1      +210.3          +214.5           -4.2
``ref_ready``  1      +234.0          +234.7           -0.7
``out_*``      103    +180.7          +193.7           -13.0
=============  =====  ==============  ===============  ==========

One pin of ``in_*`` heads no sign-off path and is left out. As in release
1.0, the model reads ``out_ready`` pessimistic (11.1 ps here, 11.5 ps
then), because the layout tool's delay calculator, which writes the
Liberty, adds a term for inputs that switch together, and sign-off's timer
does not.

The layout tool's timing-model writer also appears to leave out paths
across an arc between two outputs of one cell, such as the full adder's
``CON`` to ``SN``. On the first gated layout (run 27) the worst
``out_ready`` path crossed that arc into the credit counter
(``u_out.credit_q``), the SS model read ``out_ready`` 12.2 ps better than
sign-off, and this check failed. In run 28 the worst ``out_ready`` path
ends at the output word register (+150.8 ps), and the paths into the credit
counter follow at +163.5 ps, so the model's arc matches sign-off's worst
path and the check passes. The Liberty views are one corner each and rest
on the macros' typical-only views wherever a port path meets a macro.

13 Targets
==========

The targets of the specification are listed below against run 28. The port
budgets are those of section 12 of the DORADO-2SB slice specification
datasheet.

========================================  ==========================  ==============================================
Target                                    Limit                       Run 28
========================================  ==========================  ==============================================
Setup, both modes, SS                     slack at least 0            +67.1 ps (func), +5,239.8 ps (shift)
Hold, both modes, SS and FF               slack at least 0            +9.7 ps at SS, +5.8 ps at FF
Port budgets                              400, 500 and 450 ps         met, port-register skew at most 10.2 ps
Cycles per vector                         at most 16                  16 (workload)
Latency                                   at most 28 cycles           26 (workload)
Starting utilization                      56%                         56.3%
Aspect ratio                              at most 1.5:1               1.486
SLVT share                                at most 35% of cells        9.2%
Hold buffers                              under 8% of cell area       3.14%
Static IR drop, worst bump offset         3% on each rail             section 4 (estimates)
Clock-path transition, SS                 75 ps on every tree pin     61.8 ps
Data-path transition, SS                  150 ps                      141.4 ps (both modes)
Die area                                  at most 16,228 um2          16,228 um2
Power, TT workload                        at most 41.0 mW             37.12 mW (estimate)
Clock gate enables, SS and FF             setup and hold met          +288.9 ps setup at SS, +61.0 ps hold at FF
Pin places                                those of release 1.0        261 of 261 pins at their released places
Register file, worst setup slack          reported for each port      +83.5 to +161.3 ps (section 10)
Register file, placed box                 reported                    47.0 x 22.0 um
Scan shift                                8 chains                    8 chains, shift simulation passes
Outline                                   fixed at RTL freeze         held
========================================  ==========================  ==============================================

14 Failures and checks not run
==============================

Run 28 ended ``SIGNOFF FAIL``. Of sign-off's checks 30 passed and one
failed, the record check, at the three items below.

::

  fail cell_area_um2: 5612, recorded as 5466.3 (within 109)
  fail power_mw: 37.119, recorded as 45.056 (within 0.901)
  fail wire_length_um: 2.812e+05, recorded as 2.5518e+05 (within 5.1e+03)

The record check compares a run's figures with those recorded for the
block, which were still release 1.0's. The clock gating changed the power,
as it was meant to, and the gates and the pins held at release 1.0's
places changed the cell area and the wire length. Run 30 recorded the new
figures (``signoff run --record``) and ended ``SIGNOFF PASS`` with 30
checks passed.

Release 1.0's constraint check failure (run 21) is gone. Both SDCs now set
the data-path limit of 150 ps on the whole design as well as by clock, and
sign-off's constraint check passed all 22 of its items in run 28. The
frozen, antenna and levels checks do not apply to this block. The faults
check planted a stuck-off gate on register file window 1, which the
workload run caught.

The project's own checks all passed on the same layout: the scan shift
simulation, the four-state check after reset on the RTL and the final
netlist, utilization, SLVT share, hold buffers, throughput and latency,
the register file, the clock slew and the gate enables at the six corners
and modes, and the floorplan check with its pin places. The three read-back
checks of the hand-off views passed too.

The following was not run, or was run only in part:

- DRC covered 36 of the die's 176 windows in run 28, and 126 with the
  eight further draws of run 32; 50 windows were checked by none. LVS
  extracted no device. Neither saw inside the macros, and no antenna check exists for
  the kit.
- The drop is static only, at TT. A mirrored copy of the slice was not
  computed separately.
- Power leaves out glitches, and the macros' power is only what their
  Liberty and the specification's SRAM figures give.
- Timing through the macros rests on their typical-only views with a 10%
  derate. One set of RC rules serves the slow and the fast corners.
- The equivalence checks compare with ``scan_en`` held at 0 and leave
  ``scan_out`` out. Against the RTL, 65 of 21,877 compare points rest on
  20,000 random cycles rather than a proof.
- One control mutant of 20 survives (``u_upd.tap_read_cycle``), as
  sign-off reports. The mutant scores, 100% overall and 95% in control,
  meet sign-off's bars.
- 18 of 212 branches are not covered (91.5%, against a bar of 90%). They
  are the hold arms of the gated registers' load conditions, which only
  scan shift reaches (section 8 of the DORADO-2SB verification datasheet).
- The south macros' clock lead is 68 to 74 ps on sign-off's extraction,
  more than the planned 40 ps (section 6).
- The timing-model writer's gap on arcs between two outputs of one cell
  stays (section 12). It does not touch run 28's views.
