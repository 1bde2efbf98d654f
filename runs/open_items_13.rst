.. ==========================================================================
.. open_items_13.rst
.. Traces of the release 1.3 open items
.. ==========================================================================

=================================================
Runs 60 to 62: the open items of release 1.3
=================================================

Release 1.3 is the layout of commit cf72324 (run 54, and the release run
56 on a DEF equal to it). It signs off at both clocks, and three of its
figures were left open: the project's clock slew check reads 72.5 ps at SS
against its limit of 75 ps, hold buffers rose from 3.95% to 4.84% of the
cell area with the register pin slew limit, and sign-off's clock skew of
29.0 ps stays above release 1.1's 19.6 ps. This record traces each of them
and names a fix of the base layers for the next base release. No release
layout was changed.

The runs are listed below. Every figure below names its run and layout.

===  ==================================  ==============================================================
Run  Layout                              Work
===  ==================================  ==============================================================
60   release 1.3 (cf72324, run 54)       reports on run 54's final DEF and sign-off extraction; the
                                         same reports on the first 1.3 candidate (9c53080, run 49's
                                         build and extraction)
61   release 1.3 (cf72324, run 54)       one clock net rerouted three ways on copies of the routed
                                         database, each extracted by sign-off
62   release 1.1 (f17ecc6), and trials   release 1.1 rebuilt in a separate checkout; trials A to F
     A to F from run 54's placement      rebuilt the clock tree stage onward from run 54's placement
===  ==================================  ==============================================================

Run 49's layout was read from the build folder of that release run, whose
sign-off report holds run 49's figures (setup +121.0 ps, hold +5.6 ps,
clock skew 34.8 ps and 289,675 um of wire), so it was not rebuilt.

The new reports are ``make clock-net`` (``scripts/clock_net.tcl``), which
traces one clock net on sign-off's extraction, and ``make
hold-buffer-paths`` (``scripts/hold_buffer_paths.tcl`` and
``scripts/hold_buffer_groups.py``), which groups the hold buffers by the
registers at either end of their worst hold path and can compare two
layouts. ``make clock-arrivals`` now also lists the leaf drivers at either
end of the arrivals. Each has a twin that points it at a folder without an
extraction and must fail, and each twin did.

Run 62 rebuilt release 1.1 with ``make gds`` in a separate checkout and its
own build folder, with 4 threads, then ran sign-off's ``parasitics`` and
``clocks`` checks on it. Its clock skew reads 19.6 ps and its port-register
skew 10.2 ps, as released. The trials of run 62 each ran the stages
``cts``, ``route``, ``eco`` and ``final`` of this commit's flow, with 4
threads, from run 54's placement, in a build folder of their own. Trial A
changed nothing, and its final DEF equals run 54's to the byte, so the other
trials differ from run 54 by their change alone. Each trial then ran
sign-off's ``parasitics`` and ``clocks`` checks, the project's clock slew
check at SS, TT and FF, the hold buffer check and ``make clock-arrivals``.
Trials B to F also ran sign-off's ``slack`` check at both clocks and its
``electrical`` check at 1.0 GHz, and all of these passed. The trial changes
are listed below. None is committed.

=====  ========================================================================================
Trial  Change to the clock tree stage
=====  ========================================================================================
A      none
B      the tree builder may copy clock gates (its gate copy option)
C      the scan chains reordered by clock leaf after the tree and before hold repair
D      B and C
E      each register file window gate split in two before the tree, east and west halves
F      C and E
=====  ========================================================================================

1 Clock slew margin
===================

1.1 Trace
---------

The pin that the clock slew check reads worst is the input of a leaf
buffer under the register file's window 0 gate. Its net ``_07685_`` is the
gate's output, and it runs from the gate to eight leaf buffers spread over
the whole register file fence (48 by 23 um). ``make clock-net`` on run 54
(run 60) reads::

  net _07685_, func SS: driver u_hrf.g_window\[0\].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL), 8 loads
  capacitance: pins 18.04 fF, wire 18.40 fF (ground 10.52, coupling 7.88), total 36.44 fF
  wire: 104.2 um (M2 0.0, M3 0.1, M4 0.2, M5 0.3, M6 53.3, M7 50.3 um)
  vias: 8 VIA12, 9 VIA23, 9 VIA34, 9 VIA45, 9 VIA56, 20 VIA67
  non-default rule: none
  pass clock_net: clkbuf_leaf_2__07685_/A: slew 72.5 ps, 55.5 ps at the driver, 17.0 ps added by the wire (Elmore 17.8 ps over 1117 ohm)

Its loads are listed below, from the same report. Slews and arrivals are
late and rising at SS in mode ``func``. The path resistance and the Elmore
delay come from sign-off's SS extraction, with coupling counted as
grounded and the Liberty pin caps added. The Elmore delay agrees with the
timer's wire delay to 0.7 ps.

===========================  ===================  ======  =========  =========  ==========  ==========
Load pin                     Cell                 Cap fF  Slew (ps)  Wire (ps)  Path (ohm)  Place (um)
===========================  ===================  ======  =========  =========  ==========  ==========
``clkbuf_leaf_2__07685_/A``  BUFx16f_ASAP7_75t_L  2.25    72.5       17.1       1,117       67, 54
``clkbuf_leaf_0__07685_/A``  BUFx12f_ASAP7_75t_L  2.26    71.7       16.6       952         67, 42
``clkbuf_leaf_3__07685_/A``  BUFx16f_ASAP7_75t_L  2.25    69.0       15.0       735         77, 35
``clkbuf_leaf_1__07685_/A``  BUFx16f_ASAP7_75t_L  2.25    68.6       14.7       723         78, 35
``clkbuf_leaf_4__07685_/A``  BUFx16f_ASAP7_75t_L  2.25    60.9       9.5        428         102, 32
``clkbuf_leaf_5__07685_/A``  BUFx16f_ASAP7_75t_L  2.25    60.8       9.4        377         103, 35
``clkbuf_leaf_7__07685_/A``  BUFx12f_ASAP7_75t_L  2.26    59.9       8.7        626         114, 59
``clkbuf_leaf_6__07685_/A``  BUFx16f_ASAP7_75t_L  2.25    59.2       8.0        430         115, 43
===========================  ===================  ======  =========  =========  ==========  ==========

The gate (the library's largest, SLVT) stands at (96, 47) um, so its
output slew of 55.5 ps is three quarters of the worst slew, and the wire
adds 17.0 ps at the far leaves. The route is a minimum-length tree on M6
and M7, the highest signal layers: it picks up the south-east leaves at
y = 36 um and only then turns north to the west leaves, so the path to
``clkbuf_leaf_2__07685_`` is about 70 um long where the two pins lie 38 um
apart.

1.2 Cause
---------

The register pin slew limit gave the window gate more leaves. On the first
1.3 candidate (run 60 on run 49's layout) the same net fed five leaf
buffers, and the worst pin read 50.1 ps at SS. The two nets are compared
below.

=============================  ======================  ======================
Net ``_07685_`` at SS          Run 49 (9c53080)        Run 54 (cf72324)
=============================  ======================  ======================
Leaf buffers                   5                       8
Pin, wire, total cap (fF)      11.3, 18.1, 29.4        18.0, 18.4, 36.4
Slew at the gate (ps)          44.7                    55.5
Worst load, slew (ps)          50.1                    72.5
Worst load, wire (ps)          8.6                     17.1
=============================  ======================  ======================

The three more leaf buffers add 6.8 fF of pin cap to the same driver, and
four of the eight now stand on the fence's west side, 20 to 30 um from the
gate. The gate's own slew rises from 44.7 to 55.5 ps, and the wire to the
far leaves doubles its delay.

1.3 Metal only
--------------

The net already runs on M6 and M7, and M8 and M9 carry only supply, so no
higher layer is left. After 0.032 um, the next width that M6 and M7 allow
is 0.160 um, five times as wide, and such a rule was not tried. Run 61
tried the rest on copies of run 54's routed database: the net's wire
destroyed between ``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route`` as the ECO route step runs
it. Each copy was extracted by sign-off's ``parasitics`` check, and the
project's clock slew check read the result at SS.

============================================  =========  =========  ==========  ==============
Run 61 reroute of ``_07685_``                 Wire (um)  Cap (fF)   Path (ohm)  Worst slew
============================================  =========  =========  ==========  ==============
As released (run 54)                          104.2      36.4       1,117       72.5 ps
Rerouted, same settings                       107.3      37.7       1,182       78.4 ps, fails
Rerouted with ``set_routing_alpha`` 1.0       107.3      37.7       1,182       78.4 ps, fails
Rerouted with the double spacing rule         119.4      34.6       1,802       86.1 ps, fails
============================================  =========  =========  ==========  ==============

The router keeps the same tree, and the alpha setting left the wires equal
to the byte to those of the plain reroute. The double spacing rule of the
tree's upper nets (``CTS_NDR_0``) cut the coupling from 7.9 to 4.5 fF and
the gate's slew to 52.7 ps, but found room only on a longer way with 36
VIA67s. A route that ran west from the gate along its own row would reach
the far leaf in about 38 um, which would scale its path resistance to
about 650 ohm and its Elmore delay to about 10 ps, so the slew might fall
to about 65 ps. The router does not draw that tree, and a hand-drawn wire
was not tried. The release keeps its margin of 2.5 ps, and no fragment is
given to the ECO route step.

1.4 Base-layer fix
------------------

Each register file window gate is split in two before the tree is built:
a copy of the gate (same cell, same clock, enable and test enable) takes
the east half of the window's 256 registers by place, the old gate takes
the west half, and each stands at the centre of its half. Trial E of run 62
measured it. Each half of window 0 drives six leaf buffers over half the
fence, and reads 35.8 and 34.1 ps at its worst leaf input, against 72.5
ps.

==========================================  ====================  ====================
Figure                                      Run 54 (cf72324)      Trial E (run 62)
==========================================  ====================  ====================
Clock tree pin slew, SS (own check)         72.5 ps               59.2 ps
Clock tree pin slew, FF (own check)         58.8 ps               43.6 ps
Clock-pin slew, TT (sign-off)               49.2 ps               31.2 ps
Clock skew, SS (sign-off)                   29.0 ps               25.2 ps
Clock latency, SS (sign-off)                218.3 ps              226.7 ps
Setup, SS, 1.0 GHz and 909 ps               +126.0, +35.0 ps      +121.8, +30.8 ps
Hold, FF                                    +6.9 ps               +6.8 ps
Hold buffers, share of cell area            4,293, 4.84%          3,506, 3.95%
==========================================  ====================  ====================

The check's worst pin moves to ``clkbuf_leaf_2__07659_/A`` at 59.2 ps, a
margin of 15.8 ps, and trial F, which adds the scan reorder of section
2.3, reads 59.1 ps there. The tree comes 8.4 ps later, and setup reads 4.2
ps lower at both clocks. The paths behind that loss were not traced.

The tree builder's own gate copy option (trial B) does not copy the window
gates. Its worst pin read 64.2 ps, on the window 2 net, but in trial D,
with the same tree, the window 0 net was routed as in run 54 and read 72.5
ps again, so that option is no fix for the margin.

1.5 Not checked
---------------

The split is a netlist change. The equivalence check, the gating check,
power and DRC were not run on trial E, and the shift mode's hold and setup
were read only through sign-off's ``slack`` check. A hand-drawn route and a
0.160 um wide rule were not tried.

2 Hold buffers
==============

2.1 Trace
---------

``make hold-buffer-paths`` traced every chain of hold buffers on run 54's
layout and on run 49's (run 60). A chain starts at a hold buffer that no
other drives and takes all the hold buffers behind it, and its worst hold
path at FF is found in mode ``func`` and in mode ``shift``, the worse of the
two counting. The chains of both layouts are then timed on both trees,
without derates. In the report lines below, ``before`` is run 49 and
``now`` run 54. Of the 810 new buffers, 759 are on scan shift paths::

  Hold buffers by path: functional, scan on one leaf, scan on two leaves
  Layout       functional  one leaf two leaves
  before             1178         0       2305
  now                1229         0       3064

Every hold buffer of a scan path sits between two registers on two
different clock leaves. By the unit of the capturing register, the largest
changes from run 49 to run 54 are listed below, with the mean capture clock
less launch clock of the same chains on each tree.

===================  ==========  ==========  ========  ===============  ===============
Endpoint unit        Run 49      Run 54      Change    Skew, run 49     Skew, run 54
===================  ==========  ==========  ========  ===============  ===============
``u_upd``, scan      927         1,261       +334      +0.3 ps          +1.2 ps
``u_hrf``, scan      513         659         +146      +0.3 ps          +0.5 ps
``u_out``, scan      152         245         +93       -0.7 ps          +0.6 ps
``u_in``             156         228         +72       -5.0 ps          -2.9 ps
``u_fir[3]``, scan   52          117         +65       +0.6 ps          +1.6 ps
``u_fir[2]``         118         68          -50       -22.9 ps         -23.6 ps
``u_ovb``            257         293         +36       -30.2 ps         -32.1 ps
All                  3,483       4,293       +810
===================  ==========  ==========  ========  ===============  ===============

The register buses that gained most are the register file's windows as
scan captures (``g_window[1]`` +124 and ``g_window[0]`` +60) and the
reference port registers ``u_in.ref_port_q`` (+60, from ``ref_data``),
whose capture clock moved 4.1 ps later against the registers' mean. The
functional paths, those to the macros' write data included, moved both
ways and add up to +51.

2.2 Cause
---------

The nominal skew between scan neighbours hardly moved. What grew is the
part of their two clock paths that they do not share. The tree of
run 54 has 405 register leaves where run 49's has 320, and two neighbours on
different leaves now part higher up the tree, so more of their clock paths
carries the 5% early and late derates that common path removal does not
take back. The scan neighbour pairs read::

  Tree    pairs one leaf  own ps   skew    > 0    > 5   > 10   > 15  derated    > 0    > 5   > 10   > 15
  before   6862     1946    83.4   -0.0   3168    510     71     13      4.2   6006   2550    811    211
  now      6862     1885   101.6    0.0   3162    557    137      6      5.1   6082   2930   1298    439

Here ``own ps`` is the mean latency of both registers below the last tree
cell they share, and ``derated`` adds 5% of it to the skew. The pairs
whose derated skew passes 10 ps rose from 811 to 1,298. A scan shift path
has only the launching register's clock-to-output delay, so these pairs
are the ones that take hold buffers.

2.3 Base-layer fix
------------------

The chains are stitched by place before the tree is built, up and down
vertical bands, so a chain crosses from leaf to leaf at most of its
steps: 4,977 of the 6,862 neighbour pairs are on two leaves. Trial C
reordered each chain by clock leaf after the tree and ahead of hold
repair. Each chain keeps its
flip-flops, its first and its last, and visits its interior leaf by leaf,
the leaves taken in the order of their mean place in the old chain. Pairs on
two leaves fell to 589. Trial F combined it with the window gate split of
section 1.4.

==========================================  ====================  ====================  ====================
Figure                                      Run 54 (cf72324)      Trial C (run 62)      Trial F (run 62)
==========================================  ====================  ====================  ====================
Hold buffers                                4,293                 2,153                 1,981
Share of cell area                          4.84%                 2.59%                 2.42%
Cell area                                   5,783.7 um2           5,644.9 um2           5,645.4 um2
Setup, SS, 1.0 GHz and 909 ps               +126.0, +35.0 ps      +125.0, +34.0 ps      +123.3, +32.3 ps
Hold, FF                                    +6.9 ps               +6.9 ps               +8.3 ps
Clock skew, SS (sign-off)                   29.0 ps               32.7 ps               22.7 ps
Clock tree pin slew, SS (own check)         72.5 ps               70.3 ps               59.1 ps
==========================================  ====================  ====================  ====================

The reorder halves the hold buffers and saves 139 um2 of cells. On scan
paths they fall from 3,064 to 387, while the functional paths take 537
more (1,766), mostly at the overlap buffer's write data, the reference
port and the gradient lanes; why was not traced. In trial C the tree is
the one of run 54, but the placement that hold repair leaves moved the
leaves of ``u_fir[1]``'s side gate, the latest branch, 2 to 3 ps later,
and sign-off's skew rose to 32.7 ps. With the window gates split as
well (trial F), the hold buffers fall to 2.42% and the skew to 22.7 ps.

2.4 Not checked
---------------

The reorder changes the scan chains: the scan shift simulation, the
equivalence check and the scan chain count were not run on trials C and F,
and the wire length of the scan nets was not compared. No other tree
setting was tried for the hold buffers.

3 Clock skew
============

3.1 Trace
---------

``make clock-arrivals`` read the register clock arrivals at SS in mode
``func``, late and without derates, on sign-off's extraction of each
layout: release 1.1 rebuilt (run 62), run 49 and run 54 (run 60). The
leaves' input arrivals show where the tree above the leaves ends unevenly.

====================================  ===============  ===============  ===============
Figure                                Release 1.1      Run 49           Run 54
====================================  ===============  ===============  ===============
Registers                             6,870            6,918            6,918
Clock arrival mean                    210.5 ps         231.1 ps         226.6 ps
Spread of the arrivals                22.1 ps          36.6 ps          28.8 ps
Leaves                                246              320              405
Leaf inputs (ps)                      164.1 to 182.5   182.2 to 219.0   181.8 to 211.0
Leaf stage to the registers' mean     28.7 to 50.0     23.6 to 49.4     23.6 to 45.2
Gates with 0, 1, 2, 3 buffer levels   19, 49, 0, 0     19, 25, 23, 1    12, 30, 17, 9
====================================  ===============  ===============  ===============

The leaves at either end of run 54's arrivals are listed below, each with
its mean register arrival over the registers' mean.

============================================  =====  ==========  ===========  ================================================
Leaf driver                                   Sinks  Input (ps)  Over (ps)    Branch
============================================  =====  ==========  ===========  ================================================
``u_red.g_result_gate[1].u_gate.u_icg``       24     189.8       -12.2        its own gate, no leaf buffer
``clkbuf_leaf_107_clk``, ``105``, ``75``      8-23   about 188   -9 to -11    ungated
``u_red.g_result_gate[3].u_gate.u_icg``       24     192.6       -8.9         its own gate, no leaf buffer
``clkbuf_leaf_3__07651_`` and two more        9-13   about 189   -8 to -9     ``u_fir[2].u_lane.u_side_gate``
``clkbuf_leaf_2__07672_``, ``0__07672_``      14-18  202 to 205  +11 and +13  ``u_upd.g_word_gate[5].u_low_gate``
``clkbuf_leaf_6__07666_``, ``3__07666_``      15-17  about 201   +11 and +13  ``u_upd.g_word_gate[2].u_low_gate``
``clkbuf_leaf_110_clk``, ``114_clk``          7-20   205 to 207  +12 and +13  ungated
``clkbuf_leaf_1__07650_``, ``0__07650_``      4-14   210 to 211  +13 and +15  ``u_fir[1].u_lane.u_side_gate``
============================================  =====  ==========  ===========  ================================================

3.2 Cause
---------

What is left of the skew is in the tree above the leaves. The leaves'
inputs span 29.2 ps on run 54 against 18.4 ps on release 1.1, and the
leaf stages even out only part of it. The late end is the gated branches
that hang two or three buffer levels below their gate: ``u_fir[1]``'s side
gate (gate input at 144.4 ps, leaves at 209.5 to 211.0 ps), and the update
engine's word gates, which the tree reaches early (118 to 125 ps) and then
takes through three levels. The early end is two result gates of the
reduction unit that drive their 24 registers straight, with no leaf
buffer, and ungated leaves near the root. Release 1.1 had no gate with more
than one buffer level. With the register pin slew limit the leaves carry
fewer registers (405 leaves against 246), so a gate's branch needs more
levels, and the tree builder balances gated branches against the rest only
coarsely. Review findings 1 to 3 of release 1.2 (section 5) found that
the spare flip-flops added 5.0 ps on release 1.2's tree. That share was not
traced apart here.

3.3 Base-layer fix
------------------

The trials that change the tree all cut the skew, none to release 1.1's
figure. The
window gate split of section 1.4 (trial E) evens out the register file's
branches, but the whole tree comes about 8 ps later. With the tree
builder's gate copy option (trial B), it copied 317 gates, so that most
gated leaves get a gate of their own and no buffer level below it. The
scan reorder alone (trial C) leaves the tree as it is. The figures are
listed below, all from sign-off's checks.

===================================  ===========  ===========  ===========  ===========  ===========
Figure                               Run 54       Trial B      Trial D      Trial E      Trial F
===================================  ===========  ===========  ===========  ===========  ===========
Clock skew, SS                       29.0 ps      23.9 ps      24.9 ps      25.2 ps      22.7 ps
Port-register skew, shift, SS        16.0 ps      13.3 ps      12.7 ps      15.2 ps      12.2 ps
Clock latency, SS                    218.3 ps     214.3 ps     215.0 ps     226.7 ps     226.5 ps
Clock gates                          81           398          398          84           84
Clock buffers                        539          268          268          541          541
Setup, SS, 1.0 GHz                   +126.0 ps    +124.2 ps    +121.7 ps    +121.8 ps    +123.3 ps
Setup, SS, 909 ps                    +35.0 ps     +33.2 ps     +30.7 ps     +30.8 ps     +32.3 ps
Hold, FF                             +6.9 ps      +6.5 ps      +7.5 ps      +6.8 ps      +8.3 ps
Hold buffers                         4,293        3,047        2,138        3,506        1,981
Cell area (um2)                      5,783.7      5,776.3      5,710.9      5,745.4      5,645.4
===================================  ===========  ===========  ===========  ===========  ===========

The fix named here is trial F, the window gate split with the scan
reorder: 22.7 ps of skew, the clock slew margin of section 1.4 and the
hold buffers of section 2.3, for 2.7 ps of setup at the grade and 8.2 ps
more insertion delay. Its latest branches are now the register file's
window halves, 12.2 to 13.3 ps after the registers' mean.
The gate copy option takes 5.1 ps off the skew on its own (trial B), but
it adds 317 gates whose equivalence must be proven, and it was not tried
with the window split.

3.4 Not checked
---------------

The gating check, the equivalence check, power, drop and DRC were not run
on any trial. The gate copy option and the window split were not combined.
The skew bound of the tree builder was not tried again on this layout (run
51 tried 20 ps on the first candidate). Release 1.1's layout was rebuilt,
not read from its release build, and equals it in sign-off's skew and
port-register skew only.
