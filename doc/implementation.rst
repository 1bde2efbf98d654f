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
with nine SRAM macros of the kit and about 38,000 placed standard cells.
Release 1.2 signs off one layout at two functional clocks. One is the
specification's 1.0 GHz (1,000 ps), and the other is a 1.1 GHz speed grade
of the same part (909 ps). Both are mode ``func`` and differ in the period
alone, and the grade has its own SDC and sign-off configuration. Synthesis
and layout are constrained at 909 ps, the tighter clock. As in release 1.1,
68 clock gates serve 5,009 of the 6,870 registers (section 11.1 of the
specification). The function, the ports, the outline, the macro places and
the pins are those of release 1.0. The one RTL change writes the count of
output credits without a full adder, for the timing model of ``out_ready``
(section 12).

The layout is that of commit 93a6793. Sign-off run 37 judged it in both
configurations, and the project's own checks and the read-back of the
hand-off views then ran against each clock on the same database. Every
figure below comes from run 37 unless another run is named, and the figures
of the flow's own reports (the clock-tree and ECO stages) come from the
build that run 37 judged. Where the period does not enter a figure (hold,
transitions, area, the clock tree), it holds at both clocks. Release 1.1's
figures, given for comparison where they changed, are those of run 28,
which equal those of its release run (run 31). Figures that rest on the
macros' typical-only views (paths through a macro, power and drop) are
marked as estimates.

Run 37 ended ``SIGNOFF FAIL`` in each configuration on sign-off's rebuilt
and record checks alone (section 14). Both were expected before the
release, because the committed views and the recorded figures are still
release 1.1's. The lock check did not apply, because run 37 ran in a
separate checkout. Every other check of the command passed, as did the
project's own checks and the read-back of the views at both clocks. The
release run, run 40, rebuilt commit dd85311 from a clean checkout, and
``make signoff`` and ``signoff run --release`` ended ``SIGNOFF PASS`` in
both configurations on a layout equal to run 37's. The design is described in
the DORADO-2SB slice specification datasheet, and the views and figures
that chip integration needs are given in the DORADO-2SB slice integration
notes.

2 Outline, core and utilization
===============================

The outline was frozen at RTL freeze (commit 7c0e92d), and run 37 holds it,
as listed below. The utilization follows the specification's definition
(cells over the core less the macros and their halos), as the project's
utilization check measures it. Sign-off counts the macros as used area.

=====================================  ===================================  ===================================
Item                                   Release 1.1                          Run 37
=====================================  ===================================  ===================================
Die                                    155.304 x 104.490 um, 16,228 um2     same
Core                                   153.144 x 102.330 um, 15,671 um2     same
Aspect ratio                           1.486, wider west to east            same
Core less macros and halos             8,859 um2                            same
Utilization at the floorplan           56.3% (4,985 um2)                    57.0% (5,048 um2), target 56% +- 1%
Utilization, final                     64.3% (5,694 um2)                    65.3% (5,789 um2)
Sign-off's placed cells                38,071, 5,612.0 um2                  38,329, 5,706.2 um2
Sign-off's macro area                  5,488.6 um2                          5,488.6 um2
Sign-off's utilization                 71.4%                                72.0%
Sign-off's synthesized cells           30,157 (6,870 registers)             29,972 (6,870 registers)
=====================================  ===================================  ===================================

Synthesis at 909 ps and the new credit count give 63 um2 more cells at the
floorplan, and the starting utilization stays within the floorplan check's
band. The routed
signal wire is 283,130 um long (281,197 um in release 1.1), with 404,957
vias, on M2 to M7 only (M4 66,675 um and M3 60,174 um carry the most). The
router left no violation, short or open.

2.1 Spare cells
---------------

The base layers carry 24 groups of spare cells, so that a functional fix
after tape-out can be made in metal alone. Together they hold 66.5 um2,
1.49% of the synthesized netlist's 4,465.1 um2 of standard cells, which
the floorplan counts. Each group holds the gates and two flip-flops of a
small control fix in any unit, all LVT. The library has no 2:1 mux, so
an AO22 with one of the group's inverters on the select stands in for it.
The mix of one group is listed below.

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
ungated register tree (48 pins on 25 leaf nets). Using one later changes
no branch of the tree.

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

3 Macro and pin placement
=========================

The tap banks stand on the north edge and the accumulator banks on the
south edge, in pairs whose pins face the channel between them. The overlap
buffer takes the south-west corner, the register file is fenced at the
centre, the inputs enter on the west edge and the output leaves on the east
edge. The picture below is of release 1.1's layout (run 28), whose
floorplan release 1.2 keeps.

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
that list. It belongs to ``make ci`` rather than ``make signoff``, and was
run separately on both databases of run 37's build, where every item passed
(``pin_places``: 261 pins at their released places).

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

Release 1.2 widens the macros' M5 straps from 0.12 um to 0.216 um, the
width of the kit's wide M4-M5 via, whose cut bar then spans the strap
(section 11). There are no other supply straps on M3 to M7.

The static drop is read at TT on the workload's power, with each rail fed
at the offset of the chip's 50 um bump grid that gives it the highest drop.
The 16 offsets are swept in steps of 12.5 um at the grade's power, the
higher of the two clocks' (section 5), and sign-off feeds each rail at its
worst offset in both configurations. The drop at those offsets
(run 39) is listed below with release 1.1's figures.

==============================================  ==================  ==================
Figure                                          ``VDD``             ``VSS``
==============================================  ==================  ==================
Run 39, worst offsets, grade's power            1.87% (13.1 mV)     1.76% (12.3 mV)
Run 39, worst offsets, 1.0 GHz                  1.76% (12.4 mV)     1.64% (11.5 mV)
Release 1.1 (run 30), worst offsets             1.82% (12.7 mV)     1.76% (12.3 mV)
Limit                                           3% (21 mV)          3% (21 mV)
==============================================  ==================  ==================

All these figures are estimates, because the macros' power is.

5 Power
=======

Sign-off measured the power at TT over the same 9,712 cycles of the bench's
workload (full-rate round-robin traffic with adaptation on) at each clock,
9,712 ns at 1.0 GHz and 8,828 ns at the grade, as listed below. Its total
adds the SRAM power that the specification assigns (15.0 mW) to the
macros' Liberty figure, so the macro share and the total are estimates.

==============================  ====================  ====================  ====================
Part                            Release 1.1 (mW)      1.0 GHz (mW)          Grade (mW)
==============================  ====================  ====================  ====================
Macros                          27.67                 27.67                 28.81
Sequential cells                3.63                  3.67                  4.03
Combinational cells             4.05                  4.08                  4.48
Clock tree                      1.77                  1.76                  1.93
Total                           37.12                 37.17                 39.25
==============================  ====================  ====================  ====================

Both totals meet the power goal of at most 41.0 mW that section 11.1 of
the specification sets, which sign-off's goals check judges in each
configuration. The grade draws 5.6% more power than 1.0 GHz, less than the
10% rise of the clock, because the leakage and the specification's SRAM figures
do not scale with it. Of the cells' and the macros' Liberty power, 16.90 mW
is internal, 4.03 mW switching and 1.24 mW leakage at 1.0 GHz (18.58, 4.43
and 1.24 mW at the grade). The total is 53.1 mA on each rail at 0.7 V at
1.0 GHz and 56.1 mA at the grade. The activity comes from a simulation
without cell delays, so glitch power is left out.

6 Clock tree
============

The tree is built of LVT buffers from ``clk`` on the south edge to 6,879
clock pins, and passes 81 clock gates, as in release 1.1. Thirteen gate the
macros' clocks. The other 68 are the register clock gates, which serve
5,009 registers in groups of 24 to 256 (section 11.1 of the specification).
Each register clock gate stands among its registers, and the tree builder
builds a branch behind each gate and balances it against the 1,861 ungated
registers of the root tree, which include every register on a port path.
The gates' test enable is ``scan_en``, so every gate is open in scan shift.

The insertion delay, the mean clock arrival at the registers, is listed
below for each corner, with release 1.1's port-register skew in brackets.
It is the same in both modes and at both clocks.

======  ======================  ======================  =============================
Corner  Release 1.1 (ps)        Run 37 (ps)             Port-register skew, func (ps)
======  ======================  ======================  =============================
SS      202.3                   206.7                   9.5 (9.5)
TT      150.9                   153.6                   7.7 (8.3)
FF      122.3                   124.1                   7.2 (7.7)
======  ======================  ======================  =============================

Sign-off's clock skew figure, the spread of the registers' clock arrival at
SS, is 33.7 ps (195.3 to 229.0 ps), against 19.6 ps in release 1.1. The
latest register is a register file window register behind its gate. Its
port skew figure, the largest over both modes and all corners, is 22.3 ps
(10.2 ps), in mode ``shift``, where every register counts as a port
register.

The macros' gates hang on a branch of their own, which should reach each
macro clock pin 40 ps before the registers' mean arrival. In release 1.1 the
registers' mean arrival moved a gate later while that branch stayed as it
was, so the south macros led by 68 to 74 ps on sign-off's extraction.
Release 1.2 delays each half of a macro edge (commits e26328e and
93a6793). The tree stage chooses delay
buffers for each half that land nearest the planned lead on placement
estimates, and the ECO stage sizes those stages again on the routed
database's extraction, trying every combination of the delay cells and
keeping the one whose pins lie nearest 40 ps at their worst. Routing alone
had moved the leads by up to 7 ps (run 36, 30.5 to 39.6 ps). The leads at
SS are listed below as each stage's report and the project's macro lead
check (``make check-macro-lead``, sign-off's extraction) give them, with
release 1.1's on sign-off's extraction.

====================================================  ============  ============  ============  ============
Macros                                                Tree stage    ECO trim      Sign-off      Release 1.1
                                                      (ps)          (ps)          (ps)          (ps)
====================================================  ============  ============  ============  ============
North edge, tap banks ``u_fir[0]`` to ``u_fir[3]``    38.8 to 39.8  39.5 to 41.8  38.1 to 39.7  36 to 39
South edge, accumulator banks and overlap buffer      35.8 to 42.9  37.6 to 42.6  37.3 to 42.5  68 to 74
====================================================  ============  ============  ============  ============

The tree stage reads nominal delays on estimated wires, and the ECO trim
reads the extracted wires without derates. All 13 macro clock pins lie
within the check's 40 +- 8 ps. Hold into the macros is +79.7 ps at SS
(+48.6 ps in release 1.1) and +14.6 ps at FF, and setup into them keeps
+623.8 ps at 1.0 GHz and +532.8 ps at the grade (+666 ps in release 1.1).

The project's clock slew check reads every pin of the tree (buffers,
gates, registers and macros) on sign-off's extraction, against the
clock-path limit of 75 ps. Its results are listed below.

======  ================================================  ===========  ===========  ===============
Corner  Worst pin, both modes, both clocks                Slew (ps)    Pins over    Release 1.1
======  ================================================  ===========  ===========  ===============
SS      ``u_hrf.g_window[1].window_q[0][1][5]/CLK``       60.5         0 of 7,693   61.8 ps
TT      ``u_hrf.g_window[1].window_q[0][1][5]/CLK``       46.4         0 of 7,693   52.0 ps
FF      ``clkbuf_2_0__f_clk/A``                           43.4         0 of 7,693   49.8 ps
======  ================================================  ===========  ===========  ===============

Modes ``func`` and ``shift`` and the two clocks read the same figures,
because they share the tree and differ only in period and port delays.
The worst pin at SS is a register file window register behind its gate.
Sign-off's own clock slew check reads the registers' clock pins at TT, and
gives 46.4 ps at the same register (50.8 ps in release 1.1) against its bar
of 60 ps, with no pin over.

The project's gate check times the enable pin of each of the 81 clock gates
at each corner and mode on sign-off's extraction, once against each clock.
Every enable meets setup and hold, with the least slacks listed below for
mode ``func``.

======  ==================  ==================  ==================  ==========================
Corner  Enable setup,       Enable setup,       Enable hold (ps)    Release 1.1, setup and
        1.0 GHz (ps)        grade (ps)                              hold (ps)
======  ==================  ==================  ==================  ==========================
SS      +270.5              +179.5              +118.9              +288.9, +122.9
TT      +468.4              +377.4              +82.5               +482.7, +85.4
FF      +576.1              +485.1              +59.5               +586.2, +61.0
======  ==================  ==================  ==================  ==========================

The worst setup is at the gate ``u_upd.g_word_gate[4].u_high_gate`` and the
worst hold at ``u_grad[0].u_lane.u_term_gate`` (``u_grad[1]``'s in release
1.1) in every corner. Mode ``shift`` gives the same hold figures, and setup
figures 9,000 ps larger than those of mode ``func`` at 1.0 GHz.

7 Scan
======

Full scan is stitched in 8 chains of 858 to 859 flip-flops, 6,870 in all,
the gated registers included. Each register clock gate takes ``scan_en`` as
its test enable, so it is open in shift and every flip-flop takes each shift
edge. The project's shift simulation on the final netlist passed 256 bits
through each chain, which all arrived intact after 1,115 cycles, in each
configuration's checks. Sign-off's equivalence checks compare the netlist
with scan held off (``scan_en`` = 0), so the chains themselves rest on this
simulation.

8 Setup and hold
================

Setup in each mode and corner is listed below with its worst path, on
extracted parasitics with 5% OCV (10% on the macros) and 30 ps of
uncertainty. Paths that pass through a macro are estimates, and none of the
worst paths below does. Every setup slack of mode ``func`` is exactly 91 ps
smaller at the grade, because only the period changes (the port budgets
are absolute), so the two clocks share their worst paths. Mode ``shift``
has the same 10 ns period in both configurations.

=====  ======  =========  =========  ===========  ==========================================================
Mode   Corner  1.0 GHz    Grade      Release 1.1  Worst setup path, both clocks
               (ps)       (ps)       (ps)
=====  ======  =========  =========  ===========  ==========================================================
func   SS      +124.9     +33.9      +67.1        ``u_fir[1].u_lane.part_qi_q[0][0]`` to
                                                  ``u_fir[1].u_lane.prod_q_q[20]``
func   TT      +269.0     +178.0     +246.1       ``out_ready`` to ``u_out.out_word_q[69]``
func   FF      +316.1     +225.1     +296.7       ``out_ready`` to ``u_out.out_word_q[69]``
shift  SS      +5,241.1   +5,241.1   +5,239.8     ``scan_en`` to the gate ``u_grad[2].u_lane.u_acc_ram.u_read_gate``
shift  TT      +5,428.1   +5,428.1   +5,461.5     ``scan_en`` to the gate ``u_grad[1].u_lane.u_read_gate``
shift  FF      +5,532.2   +5,532.2   +5,574.8     ``scan_en`` to the gate ``u_grad[1].u_lane.u_read_gate``
=====  ======  =========  =========  ===========  ==========================================================

The grade meets setup at SS with +33.9 ps, in a lane's multiplier stage.
The worst setup slack of each class of the specification's timing budgets
(section 12 of the specification), at SS in mode ``func``, is listed below
at both clocks, with release 1.1's layout read at 909 ps (run 33a) for
comparison. Each endpoint counts once, in the first class that its worst
path matches, and no endpoint's worst path is a read of the overlap buffer.
The first five classes pass through a macro and are estimates.

=============================================  =========  =========  ====================
Path class                                     1.0 GHz    Grade      Release 1.1 at
                                               (ps)       (ps)       909 ps (ps)
=============================================  =========  =========  ====================
Tap bank read into the lane's registers        +649.6     +558.6     +544.4
Register to tap bank address, data and enable  +634.0     +543.0     +546.1
Accumulator read into the lane register        +677.5     +586.5     +617.3
Accumulator add and write                      +623.8     +532.8     +560.5
Register to overlap buffer                     +634.2     +543.2     +585.9
Register-file read port to a lane              +136.1     +45.1      -7.5
Multiplier and accumulate stages               +124.9     +33.9      -13.7
Lane sums into the reduction                   +137.3     +46.3      +10.7
Gradient lanes into the update engine          +126.9     +35.9      +9.5
Sample input pin to its registers              +373.6     +282.6     +264.7
Reference input pin to its registers           +278.6     +187.6     +171.7
``out_ready`` pin to its registers             +176.1     +85.1      +59.8
``rst_n`` and scan pins to their registers     +331.8     +240.8     +237.1
Registers to the ``out_*`` pins                +222.4     +131.4     +102.7
Registers to ``in_ready``                      +345.3     +254.3     +123.5
Registers to ``ref_ready``                     +225.2     +134.2     +143.7
Registers to ``scan_out``                      +379.8     +288.8     +314.6
Other register to register paths               +135.9     +44.9      -23.9
=============================================  =========  =========  ====================

Release 1.1's figures at 1.0 GHz are 91 ps larger. At the grade, after the
multiplier stage, the gradient lanes into the update engine
(``u_upd.g_slice[3].delta_i_q[4]``, +35.9 ps), the update engine's own
paths (``u_upd.g_slice[1].delta_i_q[5]``, +44.9 ps), the register file's
read ports (``u_fir[2].u_lane.part_ii_q[1][14]``, +45.1 ps) and the lane
sums into the reduction (``u_red.total_i_q[24]``, +46.3 ps) limit the
clock. Release 1.1's layout missed at 909 ps in three classes, worst from
the phase counter ``u_sched.phase_q[1]`` into
``u_fir[0].u_lane.sum_q_q[22]`` (-23.9 ps).

Hold is the same in both modes and at both clocks, with 8 ps of
uncertainty, and is listed below. Its worst path is a scan connection
between two bits of a lane's sum register.

======  =========  ===========  ==========================================================================
Corner  Hold (ps)  Release 1.1  Worst hold path, both modes and both clocks
======  =========  ===========  ==========================================================================
SS      +17.8      +9.7         ``u_fir[1].u_lane.sum_q_q[0]`` to ``u_fir[1].u_lane.sum_q_q[11]/SI``
TT      +9.9       +10.0        ``u_fir[1].u_lane.sum_q_q[0]`` to ``u_fir[1].u_lane.sum_q_q[11]/SI``
FF      +5.8       +5.8         ``u_fir[1].u_lane.sum_q_q[0]`` to ``u_fir[1].u_lane.sum_q_q[11]/SI``
======  =========  ===========  ==========================================================================

Hold does not depend on the period. Hold repair runs in the clock-tree and
routing stages against the 909 ps constraints with a margin of 5 ps, and the
ECO stage repairs only paths that miss. At FF, where repair works to its
margin, the flow's final report reads +6.2 ps and sign-off +5.8 ps, the
same as in release 1.1.

The worst output path is ``out_data[84]`` at +222.4 ps at 1.0 GHz and
+131.4 ps at the grade (SS, ``out_data[13]`` at +193.7 ps in release 1.1),
and the worst output hold is ``scan_out[3]`` at +44.5 ps (FF, +34.1 ps).
The minimum-period check leaves 843 ps at the tap banks' clock pins at
1.0 GHz and 752 ps at the grade.

Every data-path transition stays within 150 ps. The worst at SS is
102.6 ps in both modes, 47.4 ps under the limit, at the input of the repair
inverter ``rebuffer1755`` on the path from ``u_out.out_word_q[82]`` to
``out_data[82]``. Release 1.1 read 141.4 ps, at the scan input of
``u_grad[3].u_lane.acc_wdata_q[49]``. Two flow changes removed the slow
edges. The INVx1 cells that synthesis puts between a flip-flop and a macro
input are swapped for INVx2, because a macro input's access wire is about
twice what placement and global routing estimate (108 ps on sign-off's
extraction where the estimate read 83 ps). Repair in placement and routing
also keeps a third of the limit in hand, with a slew margin of 33%. No
capacitance limit is reached (worst 3.4 fF at SS, against 23.0 fF).

9 Vt mix and hold buffers
=========================

The project's checks on the final netlist and layout give the figures
below.

===================  ==================================================  ===================  =====================
Target               Run 37                                              Release 1.1          Limit
===================  ==================================================  ===================  =====================
SLVT share           8.9% of 38,329 cells (3,411 SLVT, 34,918 LVT)       9.2% (3,506 SLVT)    at most 35% of cells
Hold buffers         4.03% of cell area (3,489 buffers, 230.1 um2)       3.14% (2,854,        under 8% of cell area
                                                                         176.3 um2)
===================  ==================================================  ===================  =====================

Taps, fillers and macros are left out of both counts, and the hold-buffer
share is taken of the 5,706.2 um2 of the remaining cells. The grade needed
no more SLVT than release 1.1. Repair at 909 ps leaves 95 fewer SLVT cells,
and hold repair 635 more buffers.

The leakage at TT, summed by flavour from the instance report of sign-off's
power check, is listed below. It is the same at both clocks. Release 1.1's
figures come from a run of sign-off's power check alone on release 1.1's
layout in the grade's configuration (39.19 mW at TT), made before run 33
and not numbered, whose leakage total agrees with run 28's 1.24 mW.

==============  ====================  ====================
Part            Release 1.1 (uW)      Run 37 (uW)
==============  ====================  ====================
SLVT cells      40.1                  38.3
LVT cells       43.7                  44.7
Macros          1,160.1               1,160.1
Total           1,244.0               1,243.1
==============  ====================  ====================

The grade cost no leakage. The cells' leakage fell by 0.8 uW, and the
macros, whose figure is the kit's Liberty view, hold 93% of the total.

10 Register file
================

The specification asks for the register file's worst setup slack at each
of its eight read ports and its placed bounding box. The project's register
file check reads them at SS in mode ``func`` on sign-off's SS extraction
of the final layout, once against each clock, as listed below. A port's
slack is the worse of the paths into its 16 registers (the window select)
and out of them (the read bus to the lanes). The three clock gates of the
windows are not counted among the registers.

=========  ===========  ===========  ====================
Port       1.0 GHz      Grade        Release 1.1,
           (ps)         (ps)         1.0 GHz (ps)
=========  ===========  ===========  ====================
``fir0``   +141.7       +50.7        +100.9
``fir1``   +141.0       +50.0        +136.0
``fir2``   +136.1       +45.1        +100.6
``fir3``   +141.8       +50.8        +83.5
``grad0``  +155.7       +64.7        +113.2
``grad1``  +175.0       +84.0        +161.3
``grad2``  +173.5       +82.5        +148.3
``grad3``  +171.5       +80.5        +114.3
=========  ===========  ===========  ====================

At both clocks every port's worst path is the read bus out to the lanes.
The paths into the registers keep at least +302.9 ps at 1.0 GHz and
+211.9 ps at the grade.

The 896 registers of the register file lie within (68.0, 36.0) to (115.0,
59.0) um, a box of 47.0 x 22.0 um inside the fence, as in release 1.1. The
2,589 cells of logic that feed them spread over (1.0, 34.0) to (116.0,
61.0) um, 115.0 x 26.0 um (2,606 cells over 113.0 x 29.0 um in release
1.1), reaching the input stage on the west edge.

11 DRC and LVS
==============

Sign-off's DRC ran the deck's 258 rules on 36 of the die's 176 windows, its
default draw, in each configuration, and found no marker outside the
classes that stock blocks break too. The 25,213 markers in those 15 stock
classes are not judged. The macros are black boxes taken as their LEF pins,
because the kit has no GDS for them, and the GDS matched the database (no
wire, via, pin or cell missing or different).

The project's DRC class count splits sign-off's markers by rule class. The
markers that sign-off listed are given below for release 1.1 and run 37.

==============  ================  ================
Rule class      Release 1.1       Run 37
==============  ================  ================
GATE.S.1        22                22
LIG.LISD.S.7    370               374
LIG.S.4-5       1,898             1,709
M1.S.2          1,940             1,773
M4.S.3          15                3
M4.S.4          9                 1
M4.S.5          704               906
M5.S.5          272               237
M8.S.6          1,539             1,520
M8.S.8          199               200
M8.W.2          2,166             2,150
V0.S.1          115               119
V2.M3.AUX.2     3,644             3,622
V4.M5.AUX.2     524               none
V5.M6.AUX.2     7,634             7,921
V7.M8.AUX.2     4,195             4,656
Total           25,246            25,213
==============  ================  ================

The class ``V4.M5.AUX.2`` is gone. Its 524 markers of release 1.1, in 14
windows, lay on the vias of the macros' 0.12 um M5 straps, and so were the
project's own. The straps now have the width of the kit's wide M4-M5 via,
0.216 um, and the class count finds no marker of the class in any of run
37's 36 windows, listed or not. Run 37 adds no class.

ASAP7 has no LVS deck. Sign-off's LVS traces the GDS's metal and vias to
the cells' pins and checks that every n-well reaches a tap, that nothing
is drawn on the device layers over the cells, that each of the 263 ports
carries its label, and that none of the 41,257 nets is shorted or open. It
extracts no device and compares no transistor with the netlist, and it
sees nothing inside the macros. The kit has no antenna rules, so no
antenna check was run.

12 Hand-off views
=================

``make check-views`` reads back the hand-off views that run 37's build
made, once against each clock, in three steps, and all passed. The
committed views are still release 1.1's (section 14).

At each corner the abstract LEF and that corner's Liberty are placed in a
small top, in which a kit flip-flop launches or captures every pin of the
block but the clock and scan pins. All 261 signal pins of the LEF matched
the Liberty and the instance, and the top timed into and out of the block
with the slacks listed below, at 1.0 GHz and at the grade, with release
1.1's figure at 1.0 GHz in brackets.

======  ============================  ==================  ============================  ==================
Corner  Into, setup (ps)              Into, hold (ps)     Out of, setup (ps)            Out of, hold (ps)
======  ============================  ==================  ============================  ==================
SS      +360.4, +269.4 (+332.0)       +198.5 (+207.3)     +658.4, +567.4 (+586.8)       +34.5 (+74.0)
TT      +526.3, +435.3 (+493.1)       +139.5 (+143.8)     +754.8, +663.8 (+701.1)       +22.3 (+53.1)
FF      +614.2, +523.2 (+582.9)       +102.7 (+104.3)     +806.7, +715.7 (+752.7)       +9.3 (+33.4)
======  ============================  ==================  ============================  ==================

The netlist, its SPEF and the SDC of mode ``func`` timed at SS give a worst
setup slack of +121.7 ps at 1.0 GHz and +30.7 ps at the grade, and hold of
+18.1 ps. Sign-off's setup slack is 3.2 ps better at each clock (+124.9 and
+33.9 ps), where the check allows 10 ps (4.8 ps in release 1.1).

The SS Liberty's port slacks, referred to the clock arrival at sign-off's
reference register (``u_upd.g_slice[2].g_word[0].low_q[12]``, 224.9 ps
late), are compared with sign-off's port paths for each interface group, as
listed below. The check allows the model to read 10 ps better or 25 ps worse
than sign-off, because a better reading would hide a miss at the top while a
worse one only costs margin.

=============  =====  ==========  ==========  ==========  ==========  ==========
Group          Ports  1.0 GHz,    1.0 GHz,    Grade,      Grade,      Apart
                      model       sign-off    model       sign-off    (ps)
                      (ps)        (ps)        (ps)        (ps)
=============  =====  ==========  ==========  ==========  ==========  ==========
``in_*``       71     +372.9      +373.6      +281.9      +282.6      -0.7
``ref_*``      65     +279.0      +278.6      +188.0      +187.6      +0.4
``out_ready``  1      +166.1      +176.1      +75.1       +85.1       -10.0
``in_ready``   1      +338.9      +345.3      +247.9      +254.3      -6.4
``ref_ready``  1      +220.7      +225.2      +129.7      +134.2      -4.5
``out_*``      103    +208.0      +222.4      +117.0      +131.4      -14.4
=============  =====  ==========  ==========  ==========  ==========  ==========

One pin of ``in_*`` heads no sign-off path and is left out. The layout
tool's timing-model writer appears to leave out paths across an arc between
two outputs of one cell, such as the full adder's ``CON`` to ``SN``. In
release 1.1 the count of output credits (``u_out.credit_q``) was built of
full adders that ``out_ready`` reached, and on the first 909 ps layout (run
33) the SS model read ``out_ready`` 11.3 ps better than sign-off, which
this check fails. Release 1.2 writes the count, which steps by one either
way, as the bits that toggle (commit 694780d), so ``out_ready`` reaches it
through gates only. The SS model now reads ``out_ready`` 10.0 ps worse than
sign-off at both clocks (166.1 against 176.1 ps at 1.0 GHz, 75.1 against
85.1 ps at the grade), on the safe side, as release 1.1's did by 11.1 ps.
The Liberty views are one corner each and rest on the macros' typical-only
views wherever a port path meets a macro.

13 Targets
==========

The targets of the specification are listed below against run 37, with
release 1.1's figure in brackets where it changed. The port budgets are
those of section 12 of the DORADO-2SB slice specification datasheet.

========================================  ==========================  ====================================================
Target                                    Limit                       Run 37
========================================  ==========================  ====================================================
Setup, both modes, SS, 1.0 GHz            slack at least 0            +124.9 ps in ``func`` (+67.1), +5,241.1 ps in
                                                                      ``shift`` (+5,239.8)
Setup, both modes, SS, 1.1 GHz grade      slack at least 0            +33.9 ps in ``func`` (-23.9 on release 1.1's
                                                                      layout), +5,241.1 ps in ``shift``
Hold, both modes, SS and FF               slack at least 0            +17.8 ps at SS (+9.7), +5.8 ps at FF
Port budgets                              section 12                  met at both clocks, port-register skew at most
                                                                      9.5 ps in ``func``
Cycles per vector                         at most 16                  16 (workload, both clocks)
Latency                                   at most 28 cycles           26 (workload, both clocks)
Starting utilization                      56%                         57.0% (56.3%)
Aspect ratio                              at most 1.5:1               1.486
SLVT share                                at most 35% of cells        8.9% (9.2%)
Hold buffers                              under 8% of cell area       4.03% (3.14%)
Static IR drop, worst bump offset         3% on each rail             ``VDD`` 1.87%, ``VSS`` 1.76% at the grade (estimates)
Clock-path transition, SS                 75 ps on every tree pin     60.5 ps (61.8)
Data-path transition, SS                  150 ps                      102.6 ps, both modes (141.4)
Die area                                  at most 16,228 um2          16,228 um2
Power, TT workload, each clock            at most 41.0 mW             37.17 mW at 1.0 GHz (37.12), 39.25 mW at the
                                                                      grade (estimates)
Clock gate enables, SS and FF             setup and hold met          setup +270.5 ps at 1.0 GHz (+288.9) and
                                                                      +179.5 ps at the grade (SS), hold +59.5 ps
                                                                      (FF, +61.0)
Pin places                                those of release 1.0        261 of 261 pins at their released places
Register file, worst setup slack          for each read port          +136.1 to +175.0 ps at 1.0 GHz (+83.5 to
                                                                      +161.3), +45.1 to +84.0 ps at the grade
Register file, placed bounding box        reported                    47.0 x 22.0 um
Scan shift                                8 chains                    8 chains, shift simulation passes
Outline                                   fixed at RTL freeze         held
========================================  ==========================  ====================================================

14 Failures and checks not run
==============================

Run 37 ended ``SIGNOFF FAIL`` in each configuration. Of sign-off's checks 28
passed and two failed, ``rebuilt`` and ``record``, and ``lock``,
``frozen``, ``antenna`` and ``levels`` did not apply. The 1.0 GHz
configuration reported the lines below, where the three Liberty views
failed ``rebuilt`` as the abstract did.

::

  FAIL  rebuilt      0 of 4 items passed, 1 s
          fail views/dorado.lef: differs from build/views/dorado.lef
  FAIL  record       17 of 18 items passed, 0 s
          fail setup_slack_ns: 0.12489, recorded as 0.067062 (within 0.02)

The grade's configuration failed ``rebuilt`` in the same four items, and
its record check could not compare, which sign-off counts as a failure.

::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for dorado_1100: run once with --record, and commit it

The rebuilt check compares the committed abstract and Liberty views with
those that the build makes, and the committed views are still release
1.1's. The record check compares a run's figures with those recorded for
the block, which are release 1.1's. At 1.0 GHz only the setup slack moved
beyond its tolerance, and the grade has no recorded figures yet. The lock
check did not apply because run 37 ran in a separate checkout, outside the
project's folder. Both failures were expected before the release, and the
release run, run 40, passed both on the same layout.

Sign-off's constraint check passed all 22 of its items in each
configuration. The frozen, antenna and levels checks do not apply to this
block. The faults check planted a stuck-off gate on register file window 1,
which the workload run caught in each configuration.

The project's own checks all passed on the same layout against each clock:
the scan shift simulation, the four-state check after reset on the RTL and
the final netlist, utilization, SLVT share, hold buffers, throughput and
latency, the register file, the clock slew and the gate enables at the six
corners and modes, and the macros' clock lead. The three read-back checks
of the hand-off views passed at both clocks. The floorplan check with its
pin places passed on run 37's databases outside ``make signoff`` (section
3).

Release 1.1 left three items open that release 1.2 closes. Their figures
are listed below.

==========================================  ============================  ============================
Item                                        Release 1.1                   Run 37
==========================================  ============================  ============================
South macros' clock lead, SS (section 6)    68 to 74 ps                   37.3 to 42.5 ps (all 13 pins)
Worst data-path transition, SS (section 8)  141.4 ps                      102.6 ps
``V4.M5.AUX.2`` markers (section 11)        524                           none
==========================================  ============================  ============================

The following was not run, or was run only in part:

- DRC covered 36 of the die's 176 windows in run 37, and the default draw
  with the eight further draws of run 41 covered 126 on release 1.2's
  layout. 50 windows were checked by no draw. LVS extracted no device. Neither saw inside the macros, and no
  antenna check exists for the kit.
- The drop is static only, at TT. A mirrored copy of the slice was not
  computed separately.
- Power leaves out glitches, and the macros' power is only what their
  Liberty and the specification's SRAM figures give.
- Timing through the macros rests on their typical-only views with a 10%
  derate. One set of RC rules serves the slow and the fast corners.
- The equivalence checks compare with ``scan_en`` held at 0 and leave
  ``scan_out`` out. Against the RTL, 72 of 21,877 compare points rest on
  20,000 random cycles rather than a proof.
- One control mutant of 20 survives (``u_upd.tap_read_cycle``), as
  sign-off reports. The mutant scores, 100% overall and 95% in control,
  meet sign-off's bars.
- 18 of 212 branches are not covered (91.5%, against a bar of 90%). They
  are the hold arms of the gated registers' load conditions, which only
  scan shift reaches (section 8 of the DORADO-2SB verification datasheet).
- The timing-model writer's gap on arcs between two outputs of one cell
  stays in the tool (section 12). No ``out_ready`` path of run 37's layout
  meets a full adder, and the port timing check passes at both clocks.
