.. ==========================================================================
.. integration.rst
.. DORADO-2SB notes for chip integration
.. ==========================================================================

==================================
DORADO-2SB slice integration notes
==================================

1 Block
=======

DORADO-2SB is handed to chip integration as one hardened flat block, level
``dorado`` with top module ``dorado``, which the chip places 64 times. Each
copy serves 32 channels of the channelizer. The ports, the packet format and
the reset behaviour are those of the DORADO-2SB slice interface datasheet,
and the design is described in the DORADO-2SB slice specification datasheet.

Release 2.1 holds two layouts of the same netlist. Release 2.0's layout,
which release 2.1 leaves unchanged, is judged at two functional clocks: the
specification's 1.0 GHz, and 1.1 GHz (909 ps) for a faster speed grade of
the same part (section 6). The tall derivative, for a chip whose slices
stand in columns, is judged at 1.0 GHz and described in section 11. Release
3.0 adds the paired tap bank derivative for the same column chip, where its
memory list holds the 256x128 tap bank, judged at 1.0 GHz and described in
section 12. The sections before section 11 describe release 2.0's layout.
In it every layer is laid again from the synthesis of release 1.4's RTL, so
the function, the ports, the pins, the pin order, the outline and the macro
places are those of release 1.4, while the cells, the clock tree, the scan
order and the routing are new. What changes for the chip from release 1.4
is listed below.

=====================  ============================================================  =======
Item                   Change                                                        Section
=====================  ============================================================  =======
Function and ports     none, the RTL is release 1.4's                                10
Pins and outline       none, held to release 1.4's layout by sign-off's frozen       2
                       check
Liberty and abstract   rebuilt from the 2.0 layout, same pins and arc types; the     1.1, 3
                       clock tree arcs fall by 1.0 to 8.4 ps
Clock tree             84 clock gates (81), the register file's window gates split   3
                       in two; insertion at SS 211.5 ps (218.3), skew 23.1 ps
                       (29.0)
Scan chains            same ports and lengths, new order by clock leaf, handed off   1.1, 10
                       as ``views/dorado_scan_order.txt``; test patterns must be
                       generated again
Spare cells            placed again, all 504 free (502)                              2.1
Power                  37.47 mW at 1.0 GHz (37.51), 39.58 mW at the grade (39.62)    7
Drop                   ``VSS`` fed at the bump offset (12.5, 12.5) um, its worst     8
                       at the grade on the new layout: 1.66% at 1.0 GHz, 1.79% at
                       the grade
=====================  ============================================================  =======

The release candidate layout is run 70's (commit 5200feb). Sign-off run 74
judged and recorded it at both clocks on commit c6100dd, and each
configuration ended ``SIGNOFF PASS``. Every figure below comes from run
74's reports, or from the project's own checks and the views' read-back
that followed it at both clocks, unless another run is named. Release
run 90 of release 2.1 rebuilt the same layout, equal to release run 75's
DEF, and read every recorded figure again.

Release 2.1 is commit c70cd21. The earlier releases are 1.0 (commit
ce57642), 1.1 (f17ecc6), 1.2 (dd85311), 1.3 (ea9a741), 1.4 (fe82e9f) and
2.0 (c6100dd), each buildable from its commit.

1.1 Views
---------

``make views`` builds the hand-off views below from the final layout. The
abstract LEF and the three Liberty views are also committed under
``views/``, and sign-off's rebuilt check holds each committed file equal to
the one that ``make views`` builds. The layout, netlist, parasitics and
constraints are built under ``build/views`` and are not committed. The
committed views of release 2.0 were rebuilt from run 70's layout (commit
ec83f63), and sign-off's rebuilt check held them equal to the build's in
run 74. Their pins and arc types are release 1.4's, and the arcs follow
the new tree and cells. ``make update-views`` also writes the scan chain
order of the final layout into ``views/``.

===========  =======  ==========  ====================================================================
View         Format   Committed   Content
===========  =======  ==========  ====================================================================
Abstract     LEF      ``views/``  outline, signal pins with their layers, M9 supply pins, obstructions
Timing       Liberty  ``views/``  one file for each corner (SS, TT, FF), ``dorado_SS.lib`` and so on
Layout       GDS      no          standard cells, routing and supply mesh, macros left empty
Netlist      Verilog  no          final scan-inserted netlist, macros as instances
Parasitics   SPEF     no          extracted from the final layout, one set of RC rules for all corners
Constraints  SDC      no          ``dorado_MODE_CORNER.sdc`` for modes ``func`` (1.0 GHz), ``func_1100``
                                  (909 ps) and ``shift``, each at SS, TT and FF
Scan order   text     ``views/``  ``dorado_scan_order.txt``, each chain's flip-flops in shift order,
                                  one line each with chain, place from ``scan_in`` and instance
===========  =======  ==========  ====================================================================

Each SDC file is written for one mode at one corner, as sign-off reads the
block, because the port budgets are referred to the register whose clock
arrival lies nearest the registers' mean at that corner. The driving cells
name the cell (``BUFx2_ASAP7_75t_L``) without a library, so each file reads
with its own corner's library. The functional files of one corner differ
in the clock period alone. Each carries the port budgets against its
reference register, the driving cells and the output loads of section 5.
The reference registers of run 70's files are listed below, the same for
every mode.

======  =================================================
Corner  Reference register's clock pin
======  =================================================
SS      ``u_fir[2].u_lane.tap_addr_q[1]$_DFF_P_/CLK``
TT      ``u_upd.g_slice[3].g_word[7].high_q[2]$_DFFE_PP_/CLK``
FF      ``u_fir[3].u_lane.second_tap_q[20]$_DFFE_PP_/CLK``
======  =================================================

Timed with the hand-off netlist and sign-off's parasitics, every interface
group's worst setup and hold slack must lie within 2.5 ps of sign-off's at
every corner and at both clocks (``make check-handoff-sdc``). On the
release 2.0 layout every group lay within 1.0 ps at both clocks (run
74).

The kit ships LEF and Liberty views for its three SRAM macros but no GDS, so
the block's GDS carries no layout inside the nine macros, and the chip's
stream-out must merge the macros' layouts. The macros' timing views are
typical only, so the paths of the block's Liberty views that pass through a
macro are estimates.

Each Liberty view holds one corner and is written in a session of its own,
because with several corners loaded every view would take the slow
corner's clock to output. The views are written from the 1.0 GHz
functional constraints (``func.sdc``) with their driving cells removed, so
that the chip's own drivers on ``clk`` and the inputs are not counted
twice. Their arcs do not depend on the period, so the same three files
serve both clocks, and the chip reads them with the period of its own SDC.

The Liberty views hold no power figures, no leakage and no internal power,
as in the earlier releases. The chip's power analysis must therefore take
the block's power from section 7, or compute it on the block's netlist with
its own activity.

2 Outline and pins
==================

The outline was frozen at RTL freeze (commit 7c0e92d) and is listed below.

================  ==============================
Item              Value
================  ==============================
Die               155.304 x 104.490 um
Die area          16,228 um2
Core              153.144 x 102.330 um
Core margin       1.08 um on each side
Aspect ratio      1.486, wider west to east
================  ==============================

The pins of release 2.0 are those of releases 1.0 to 1.4. The flow places
every signal pin at the layer, centre and size of release 1.0's abstract,
and the floorplan check holds the layout to that list. Sign-off's frozen
check holds the pins, their order and the outline to release 1.4's layout,
which ``make release14`` rebuilds from commit fe82e9f, and found no change
in run 74. All 263 pins of the abstract LEF (261 signal pins, ``VDD`` and
``VSS``) and its size equal release 1.0's. The pins are listed below by
edge. Coordinates run along the edge from the die's south-west corner.
Every pin is a 0.024 x 0.084 um shape on a track, and pins of one group
stand at least 0.096 um apart, which is every second track of M4 and M5.
The north edge has no signal pins.

=====  ===========================================================================  ====  =====  =============
Edge   Ports                                                                        Pins  Layer  Span (um)
=====  ===========================================================================  ====  =====  =============
West   ``in_valid``, ``in_ready``, ``in_data[63:0]``, ``in_chan[4:0]``, ``in_pkt``  72    M4     49.9 to 57.7
West   ``ref_valid``, ``ref_ready``, ``ref_data[63:0]``                             66    M4     72.3 to 102.1
East   ``out_valid``, ``out_ready``, ``out_data[95:0]``, ``out_chan[4:0]``,         104   M4     9.9 to 95.3
       ``out_pkt``
South  ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``         19    M5     36.4 to 151.1
Total                                                                               261
=====  ===========================================================================  ====  =====  =============

The sample input stands packed at about 0.1 um a pin, the reference at
about 0.45 um and the output at about 0.8 um. ``clk`` stands on the south
edge at x = 81.2 um. ``VDD`` and ``VSS`` are pins on M9 only, one shape
for each M9 strap of the block (section 8).

2.1 Spare cells
---------------

The block carries 504 spare cells for metal-only fixes, in 24 groups of 21
LVT cells, 66.5 um2 in all. Each group holds the gates and two flip-flops
of a small control fix and two tie cells, as listed below. The library has
no 2:1 mux, so the ``AO22x1`` with one of the group's inverters on the
select stands in for one.

======================  ============================  ==========
Kind                    Master (``_ASAP7_75t_L``)     In a group
======================  ============================  ==========
``inv``                 ``INVx1``, ``INVx2``          2
``buf``                 ``BUFx2``, ``BUFx4``          2
``nand2``               ``NAND2x1``                   2
``nand3``               ``NAND3x1``                   1
``nor2``                ``NOR2x1``                    2
``nor3``                ``NOR3x1``                    1
``aoi21``               ``AOI21x1``                   1
``aoi22``               ``AOI22x1``                   1
``oai21``               ``OAI21x1``                   1
``oai22``               ``OAI22x1``                   1
``ao22``                ``AO22x1``                    1
``xor2``                ``XOR2x1``                    1
``xnor2``               ``XNOR2x1``                   1
``sdfh``                ``SDFHx1``                    2
``tielo``, ``tiehi``    ``TIELOx1``, ``TIEHIx1``      2
Total                                                 21
======================  ============================  ==========

The groups are spread over the free rows of the core so that each serves
an equal share of them. They are placed again in the floorplan of release
2.0, and their cells span the places listed below (run 70, lower-left
corners of the cells). Three of them stand in the register file's fence.
No placed cell of the final layout lies more than 16.2 um from a group, and
all 504 spares stand at their floorplan places in the final layout (run
70, section 2.1 of the DORADO-2SB slice implementation report).

==============  ==================  ==================  ============================
Group           x (um)              y (um)              Note
==============  ==================  ==================  ============================
``spare_00``    85.6 to 89.6        48.6 to 49.1        in the register file's fence
``spare_01``    8.2 to 11.4         94.0 to 94.5
``spare_02``    145.0 to 148.2      89.6 to 90.2
``spare_03``    140.6 to 143.9      7.6 to 8.1
``spare_04``    41.4 to 44.7        10.8 to 11.3
``spare_05``    127.4 to 130.7      47.5 to 48.1
``spare_06``    10.2 to 13.4        57.2 to 57.8
``spare_07``    66.1 to 69.3        89.6 to 90.2
``spare_08``    109.6 to 112.8      13.0 to 13.5
``spare_09``    113.9 to 117.1      87.5 to 88.0
``spare_10``    30.2 to 33.4        76.7 to 77.2
``spare_11``    70.1 to 73.4        32.4 to 32.9
``spare_12``    53.4 to 56.6        47.5 to 48.1
``spare_13``    107.4 to 110.6      36.7 to 37.3        in the register file's fence
``spare_14``    145.0 to 148.2      63.7 to 64.3
``spare_15``    143.4 to 146.7      42.1 to 42.7
``spare_16``    10.2 to 13.4        75.6 to 76.1
``spare_17``    66.1 to 69.3        63.7 to 64.3
``spare_18``    110.2 to 113.4      58.3 to 58.9        in the register file's fence
``spare_19``    30.2 to 33.4        94.0 to 94.5
``spare_20``    140.6 to 143.9      23.8 to 24.3
``spare_21``    70.1 to 73.4        10.8 to 11.3
``spare_22``    41.4 to 44.7        32.4 to 32.9
``spare_23``    32.2 to 35.4        57.2 to 57.8
==============  ==================  ==================  ============================

A chip ECO flow finds the spares by name in the block's netlist or
database. Every group is named ``spare_NN`` (``spare_00`` to
``spare_23``). Its gates and flip-flops are ``spare_NN_KIND_K``, with KIND
from the table and K counting from 0 within the group (``inv_0`` is an
``INVx1``, ``inv_1`` an ``INVx2``, ``buf_0`` a ``BUFx2`` and ``buf_1`` a
``BUFx4``), and its tie cells are ``spare_NN_tielo`` and
``spare_NN_tiehi``. The tie-low cell drives net ``spare_NN_tie_low``,
which holds every input of the group, and the tie-high cell is free for a
constant one. Outputs are open. The cells are placed ``FIRM``, and the
gates, tie cells and tie nets are ``dont_touch``, which the ECO flow must
clear on what it rewires. The spare flip-flops are clocked from leaves of
the ungated register tree and are not ``dont_touch``. They stay off the
scan chains, with ``D``, ``SI`` and ``SE`` tied low, so the 8 chains keep
their 858 to 859 flip-flops.

Release 2.0 carries its function in ordinary cells and wires no spare,
so all 504 are free for the next fix: each of the 24 groups keeps all 21
cells of the table above. ``make check-spares`` lists the free cells of
each group on any later layout. A chip that makes its own fix on the block
must start from the release 2.0 layout, whose spares stand at the places
above and not at release 1.4's.

Commit 0ead9f7, after the release run, makes release 2.0 the base of the
next metal-only fix. ``base/dorado.synth.v`` holds release 2.0's
synthesized netlist, which ``make base-netlist`` regenerates from commit
c6100dd. ``make base`` lays it out and stops unless the DEF equals release
run 75's by SHA-256, and ``make check-base-bad`` moves one cell by a site
and must be refused. The final layout is the base until a change of the
RTL sets ``METAL_ECO = yes`` in the Makefile, which maps the difference of
its synthesis onto the free spares and routes only the touched nets.

3 Clock
=======

The block has one clock, ``clk``, at 1.0 GHz or, for the speed grade,
1.1 GHz in mode ``func``, and at 100 MHz in mode ``shift``. It has no
generated, divided or forwarded clock and no second clock domain. Its tree
starts at the ``clk`` pin and ends at 6,927 clock pins (the 6,870
registers, the 48 spare flip-flops and the nine macros), through 84 clock
gates: 13 on the macros' clocks and 71 on groups of registers. The 71 are
the RTL's 68 with each of the register file's three window gates split
into a west and an east copy on the same enable, so that no gate drives
leaves across the whole fence (section 6.3 of the implementation report).
Every register on a port path stays on the ungated root tree, as do the
spare flip-flops. The tree is the same at both clocks.

The insertion delay that the chip must balance is the mean clock arrival at
the block's registers, listed below from sign-off run 74 with release
1.4's figures. It is the same in both modes and at both clocks.

======  ==========  =====================  =====================  ========================
Corner  Supply      Insertion, 1.4 (ps)    Insertion, 2.0 (ps)    Port-register skew (ps)
======  ==========  =====================  =====================  ========================
SS      0.63 V      218.3                  211.5                  12.3
TT      0.70 V      163.6                  158.5                  11.5
FF      0.77 V      133.3                  128.9                  11.5
======  ==========  =====================  =====================  ========================

The skew column is the largest distance of a port register's arrival from
the mean in mode ``func`` (8.5, 7.7 and 7.8 ps in release 1.4). At every
corner it is ``u_ovb.ovb_wd_q[84]``, which arrives late. That register is
the last flip-flop of scan chain 1 and counts as a port register because
``scan_out`` carries a port delay in mode ``func``. It hangs on the
overlap buffer's write gate, whose branch arrives 11.3 ps after the mean
at SS (run 82, on commit c6100dd's layout). The registers of the
functional ports, which the chip's interface paths meet, lie within 6.7,
5.3 and 4.9 ps of the mean at SS, TT and FF. Sign-off's clock
skew at SS is 23.1 ps (29.0 ps in release 1.4), and its largest port skew,
in mode ``shift``, 12.4 ps (16.0 ps). The port-register skew is within
sign-off's limit of 50 ps (45.5 ps at the grade) at every corner.

The Liberty views carry the tree as a minimum and a maximum clock-tree arc
on ``clk``, whose values for a rising clock with an input transition of
0 ps are listed below from the committed views of each release, for
release 2.0 those of commit ec83f63 (run 70's layout).

======  =============================  =============================
Corner  Min and max arc, 1.4 (ps)      Min and max arc, 2.0 (ps)
======  =============================  =============================
SS      145.0 and 218.3                142.5 and 209.9
TT      105.7 and 165.0                104.5 and 160.5
FF      83.8 and 140.1                 82.8 and 133.1
======  =============================  =============================

The port budgets count from the mean arrival in the first table, so the
chip must align the clocks of the neighbouring registers with it at each
corner: it clocks them at the arrival at the ``clk`` pin plus the insertion
above (sign-off's mean over the registers, timed with a ``BUFx2`` driving
``clk``). Taken from the Liberty views, the register arrival is the arrival
at the pin plus the maximum clock-tree arc at the pin's transition. That arc
stands for the latest register and lies about 12 ps after the mean, so a
tree balanced to it clocks the neighbouring registers slightly late, which
costs hold out of the block.

The views' read-back balances its small top in this way. Buffers are placed
in front of the block's clock pin, or of the top's own flip-flops, until the
mean arrival of the top's flip-flops lies within half a buffer's delay of
the block's registers. Hold into and out of the block must then be 0 ps or
more at every corner. The figures below come from run 98 on commit 1534688
(release run 90's build). Hold does not depend on the period, so the speed
grade's figures equal those at 1.0 GHz.

======  ====================================  ====================================
Corner  Release 2.0, into / out of (ps)       Tall derivative, into / out of (ps)
======  ====================================  ====================================
SS      +171.5 / +94.5                        +134.2 / +79.8
TT      +114.8 / +59.5                        +92.7 / +41.6
FF      +97.0 / +26.1                         +64.9 / +21.8
======  ====================================  ====================================

The worst paths out of the block are ``ref_ready`` in release 2.0 and
``out_data[73]`` in the derivative. The figures include the small top's own
tree skew, up to 77.8 ps among its capture flip-flops, so a chip's figures
depend on its own tree. The block's constraints carry a clock uncertainty of 30 ps for
setup and 8 ps for hold at both clocks. Jitter and skew that the chip adds
between the block and its neighbours beyond that belong to the chip's own
budget.

4 Reset
=======

``rst_n`` is a synchronous, active-low reset in the ``clk`` domain. It must
come from a flip-flop clocked by ``clk`` and stay low for at least the
minimum length given in section 6 of the DORADO-2SB slice interface
datasheet, which also states the edge at which the ports reopen. The first
edge that samples ``rst_n`` low (edge A) takes no word, and from the next
edge until the ports reopen ``in_ready``, ``ref_ready`` and ``out_valid`` are
0. The channelizer holds its word from edge A on until the slice takes it.
The reference generator, and any pipeline register that the chip places on
the reference path, drop every word held for that slice from edge A on, as
the reset table of the interface datasheet gives, so the slice's reset must
reach them too. A reset of one slice affects no other slice.

5 Port budgets
==============

The external delays that the block assumes are listed below. They include
the neighbour's clock to output or setup and the chip's wires and
repeaters, and they are the same at both clocks. The last two columns give
the time left inside the block after the setup uncertainty.

===============  =========================  ===========  ============  ===========  ===========
Interface        Ports                      Input delay  Output delay  Left inside  Left inside
                                            (ps)         (ps)          1.0 GHz      1.1 GHz
===============  =========================  ===========  ============  ===========  ===========
Sample input     ``in_*``                   400          400           570          479
Reference        ``ref_*``                  500          500           470          379
Output           ``out_*``                  450          450           520          429
Reset and scan   ``rst_n``, ``scan_*``      400          400           570          479
All ports        mode ``shift``             4,000        4,000         5,970        5,970
===============  =========================  ===========  ============  ===========  ===========

The minimum input and output delays are 0 in both modes. Inputs are
assumed to be driven by ``BUFx2_ASAP7_75t_L`` and outputs to load 10 fF.
``scan_en`` is held at 0 in mode ``func``. The data and valid outputs and
``in_ready`` and ``ref_ready`` come from flip-flops. ``out_ready`` drives the
output register's load enable and the count of output credits through
gates only, with no adder, and it should itself come from a flip-flop on
the combiner's side.

The SS view's worst port slack in each interface group, referred to the
clock arrival at sign-off's reference register, is listed below against
sign-off's own port paths at each clock. Both come from the read-back of
the views after run 74, which times the same SS view against each clock's
constraints.

=============  =====  ===============  ===============  ===============  ===============
Group          Ports  Model, 1.0 GHz   Sign-off,        Model, 1.1 GHz   Sign-off,
                      (ps)             1.0 GHz (ps)     (ps)             1.1 GHz (ps)
=============  =====  ===============  ===============  ===============  ===============
``in_*``       71     +372.1           +372.3           +281.1           +281.3
``ref_*``      65     +271.3           +272.0           +180.3           +181.0
``out_ready``  1      +172.8           +185.8           +81.8            +94.8
``in_ready``   1      +270.4           +273.6           +179.4           +182.6
``ref_ready``  1      +280.6           +282.6           +189.6           +191.6
``out_*``      103    +226.9           +241.7           +135.9           +150.7
=============  =====  ===============  ===============  ===============  ===============

On the release 1.4 layout the read-back at 1.0 GHz (run 63) gave the model
and sign-off figures ``in_*`` +358.7 and +359.3 ps, ``ref_*`` +249.1 and
+249.5 ps, ``out_ready`` +146.1 and +154.0 ps, ``in_ready`` +328.4 and
+332.6 ps, ``ref_ready`` +229.2 and +232.0 ps, and ``out_*`` +229.8 and
+242.0 ps.

One pin of ``in_*`` heads no sign-off path and is left out of its row.
Every slack at 1.1 GHz lies 91.0 ps below the one at 1.0 GHz, since the
budgets are absolute. The model reads every group between 0.2 ps
(``in_*``) and 14.8 ps (``out_*``) worse than sign-off, so no group reads
better than sign-off. Its reading of ``out_ready`` is 13.0 ps worse than
sign-off's (7.9 ps in release 1.4).

Run 83 traced that gap on commit c6100dd's layout. The model's arcs for
``out_ready`` are a setup and a hold arc against ``clk``, and no output
arc has ``out_ready`` as its related pin. The setup arc holds exactly what
the layout tool's timer reads on its own extraction. That timer's delay
calculator adds a delay where several inputs of one cell switch together,
which sign-off's timer does not, and ``out_ready``'s worst path now meets
the output word's load mux, an OA332x1 whose inputs ``A1``, ``B1`` and
``C1`` all take the load enable. That term is 9.6 ps of the gap. The
other 3.4 ps come from the layout tool's extraction, which the views and
the hand-off SPEF are timed on. In release 1.4 the worst path met a cell
with two such inputs, and the parts were 5.1 and 2.9 ps.

A chip should take sign-off's figures for ``out_ready`` from release run
75 (equal to run 74's): +185.8 ps of setup slack at 1.0 GHz, +94.8 ps at
the grade, and +35.2 ps of hold at FF. The model's setup slack is smaller
by a delay term that sign-off's timer does not count and by the layout
tool's extraction, so it costs margin and hides no miss. A chip that times
with the views and finds ``out_ready`` missing by less than 13.0 ps should
time the block flat with the hand-off netlist, SPEF and SDC, which read
+181.7 ps of setup at SS at 1.0 GHz (run 83). For hold the model's rising
arc, which sets the port's hold, reads 6.6 ps worse than sign-off at FF,
and its falling arc 0.8 ps better at FF and 1.3 ps better at SS, on the
edge with more hold slack.

The model writer of the layout tool appears to leave out paths across an
arc between two outputs of one cell, such as the full adder's ``CON`` to
``SN``. On the first layout closed at 909 ps (run 33), the worst
``out_ready`` path crossed that arc into the credit count, and the SS view
read ``out_ready`` 11.3 ps better than sign-off. Release 1.2 writes the
credit count as the bits that toggle, and the later releases keep it, so no
path from ``out_ready`` meets a full adder. Views rebuilt from any other
layout must pass the read-back check of section 12 of the implementation
report, which rejects a model that reads a port more than 10 ps better or
25 ps worse than sign-off, or the chip must time ``out_ready`` with the
block flat (netlist, SPEF and SDC).

6 Speed grade
=============

A chip that runs the slice at 1.1 GHz uses the same GDS, abstract LEF,
Liberty views, netlist and SPEF as a chip at 1.0 GHz. Nothing changes in
the pins, the outline, the macro places, the supply pins or the
orientations allowed. The chip must do the following differently:

- Clock ``clk`` at 909 ps in mode ``func``, and time the block with
  ``dorado_func_1100_CORNER.sdc`` in place of ``dorado_func_CORNER.sdc``.
  Mode ``shift`` stays at 100 MHz with ``dorado_shift_CORNER.sdc``.
- Hold the neighbours and the chip's wires to the same absolute port
  budgets of section 5 (400, 500 and 450 ps), because their delays do not
  scale with the slice's clock. The block absorbs the 91 ps of the shorter
  period, and the port slacks fall by that much.
- Supply the grade's higher power of section 7 (39.58 mW a slice at TT)
  and budget the drop between the bumps and the block at that current.

The clock insertion, the port-register skew, the clock uncertainty and the
transition limits are those of the 1.0 GHz clock. Hold does not depend on
the period, so the grade's hold is the 1.0 GHz clock's.

7 Power
=======

Sign-off run 74 measured the power at TT over the steady part of the
bench's workload (full-rate round-robin traffic with adaptation on) at
each clock, 37.47 mW at 1.0 GHz and 39.58 mW at the grade. The grade's
workload is the same bench run with ``clk`` at 909 ps. The parts of each
total are listed below with release 1.4's at 1.0 GHz, which are run 54's
on the same cells, whose totals run 65 read again. The macros' share rests
on their Liberty energy and the SRAM power that the specification assigns
them, so every figure that includes it is an estimate.

=============================  ===========  ===========  ===========  ===========  ===========
Item                           1.4,         2.0,         2.0,         64 slices,   64 slices,
                               1.0 GHz      1.0 GHz      1.1 GHz      1.0 GHz      1.1 GHz
=============================  ===========  ===========  ===========  ===========  ===========
Total power                    37.51 mW     37.47 mW     39.58 mW     2.40 W       2.53 W
Macros                         27.67 mW     27.67 mW     28.81 mW     1.77 W       1.84 W
Sequential cells               3.67 mW      3.68 mW      4.04 mW      0.24 W       0.26 W
Combinational cells            4.04 mW      4.08 mW      4.48 mW      0.26 W       0.29 W
Clock tree                     2.14 mW      2.04 mW      2.24 mW      0.13 W       0.14 W
Current on each rail, 0.7 V    53.6 mA      53.5 mA      56.5 mA      3.43 A       3.62 A
=============================  ===========  ===========  ===========  ===========  ===========

Both clocks meet the goal of at most 41.0 mW a slice. The parts include
a leakage of 1,244.0 uW at both clocks (run 74), against 1,246.0 uW in
release 1.4. The activity comes from a simulation without cell delays, so
glitch power is left out.

8 Supply and bumps
==================

The block has one supply, ``VDD`` at 0.7 V nominal (0.63 V at SS and 0.77 V
at FF), and one ground, ``VSS``, shared by the cells and the macros. It has
no power switch and no second domain. Its mesh uses M8 (horizontal) and M9
(vertical), and signals use M1 to M7, so chip nets must not cross the block
on any layer up to M9. The M9 straps are 1.6 um wide, 5.4 um apart on each
rail, and run the height of the core (28 on ``VDD`` and 29 on ``VSS``).
The macros' M5 straps, which join their supply pins to the mesh, are
0.216 um wide, as in release 1.2, and lie inside the block.

The drop analysis assumes the chip's bump grid: a ``VDD`` and a ``VSS``
column every 50 um, 25 um apart, and a row of both every 50 um, each bump
feeding its rail at the nearest M9 strap. The slice pitch (about 155 um) is
no multiple of 50 um, so the 64 copies see different offsets of that grid.
Run 73 swept the offsets on the release 2.0 layout at each clock's power,
in steps of 12.5 um from a ``VDD`` column on the die's centre line and a
row on its middle. Sign-off at both clocks feeds ``VDD`` at (37.5, 37.5) um,
its worst offset at both clocks, and ``VSS`` at (12.5, 12.5) um, its worst
at the grade's power. At 1.0 GHz ``VSS``'s worst is (12.5, 37.5) um, the
offset of release 1.4, with 1.67% against 1.66% (run 73). The points, in
die coordinates, are listed below.

=======  ======  =============================  ===============
Rail     Points  x on M9 (um)                   y (um)
=======  ======  =============================  ===============
``VDD``  6       15.93, 64.53, 113.13           39.745, 89.745
``VSS``  6       13.23, 67.23, 115.83           14.745, 64.745
=======  ======  =============================  ===============

The highest static drop at those points at TT is listed below from run 74,
with release 1.4's at its own ``VSS`` sites (run 65).

==================================  ==================  ==================
Power                               ``VDD``             ``VSS``
==================================  ==================  ==================
Grade, 39.58 mW                     1.84% (12.9 mV)     1.79% (12.5 mV)
1.0 GHz, 37.47 mW                   1.74% (12.2 mV)     1.66% (11.6 mV)
Release 1.4 at the grade (run 65)   1.93% (13.5 mV)     1.93% (13.5 mV)
Release 1.4 at 1.0 GHz (run 65)     1.82% (12.7 mV)     1.81% (12.7 mV)
Limit                               3% (21 mV)          3% (21 mV)
==================================  ==================  ==================

All these figures are estimates, because the macros' power is. The drop
between the chip's bumps and these points adds to it, and the chip must
budget it separately.

9 Orientation
=============

The block may be placed in orientation R0 or MX only, because both keep
the inputs on the west edge and the output on the east edge. An MX copy is
mirrored north to south, with the following results:

- Its ``clk``, ``rst_n`` and scan pins stand on the north edge, and the
  order of the pins along the west and east edges is reversed.
- Its tap banks stand on the south edge and its accumulator banks and
  overlap buffer on the north edge.
- It sees the bump grid from its other edge, which is one more offset of
  the grid. The offsets were swept in steps of 12.5 um, and the worst case
  of a mirrored copy was not computed separately.
- Its timing views and budgets are unchanged.

10 Neighbours
=============

The block expects the following of the units around it:

- The channelizer (west, adjacent) keeps the valid/ready rules of the
  interface datasheet on ``in_*``. At full rate it sees ``in_ready`` once in
  every 16-cycle slot, and it must accept ``in_ready`` low for any number of
  cycles (packet drain, a vector waiting for its reference, output
  back-pressure, reset).
- Since release 1.4 a starved reference stream no longer stops packets.
  While adaptation is on and the reference FIFO is empty, ``in_ready`` is
  given as at any other time, and a vector that is taken waits in the
  block for its reference, holding ``in_ready`` at 0 and every word behind
  it, a ``MODE`` write included. A generator that stops supplying
  references can therefore switch adaptation off or read registers and
  taps, as long as no vector is waiting ahead of the packet (section 5 of
  the interface datasheet gives the waiting vector's timing).
- The reference generator (across the die) sends one reference word for
  each vector admitted while adaptation is on, in the same order (section 4
  of the interface datasheet), and may run up to the 4 entries of the
  reference FIFO ahead. ``ref_ready`` stays low while adaptation is
  off. A pipeline register that the chip places on this long path must keep
  the valid/ready rules, as a skid buffer does. At a reset of the slice the
  generator and such a register drop their words for it and start the
  count again, while the channelizer holds its word, as section 4 (Reset)
  gives.
- The combiner (east, one slice away) takes one word for each vector and
  one for each packet read, in stream order, and may hold ``out_ready`` low
  at any time.
- Configuration packets arrive on the sample input between vectors with
  ``in_pkt`` = 1, and read responses leave on the output stream with
  ``out_pkt`` = 1.
- The chip connects the 8 scan chains of each slice from ``scan_in`` to
  ``scan_out``, and shifts them at 100 MHz with ``scan_en`` at 1. The
  chains hold 858 to 859 flip-flops each, 6,870 in all. Every clock gate
  takes ``scan_en`` as its test enable, so all gates are open in shift and
  every flip-flop shifts on each edge. From release 2.0 the chains are
  ordered by clock leaf, so the chip's test patterns must follow
  ``views/dorado_scan_order.txt`` and not release 1.4's order.
  ``scan_out`` is unknown after reset in mode ``func`` until traffic writes
  the last flip-flop of each chain, so the chip must not read it outside
  test.

11 Tall derivative
==================

Release 2.1 adds a derivative of the block for a chip whose slices stand in
columns. It has the same RTL, function, macros, clock, modes, port names
and port budgets as release 2.0, and its netlist is the same synthesis. It
is signed off at 1.0 GHz only (``signoff/dorado_tall.toml``), and its
views stand in ``views/tall``. The figures below are those of run 89 on the
layout of commit c060363.

11.1 Outline and pins
---------------------

The die is 104.49 um wide and 155.25 um tall (16,222 um2, 1.486:1), with
the core 1.08 um inside each edge (102.33 x 153.09 um, 567 rows). The pins
keep the released block's edges and layers, and their places are the
derivative's own, as the abstract gives them (``views/tall/dorado.lef``).
They are listed below by group, in um from the die's lower-left corner.

================  =====  ======  ===============================  =====
Group             Pins   Edge    Span                             Layer
================  =====  ======  ===============================  =====
``in_data``       64     west    y 49.932 to 83.532               M4
``in_chan``,      8      west    y 56.748 to 91.308               M4
``in_pkt``,
``in_valid``,
``in_ready``
``ref_data``      64     west    y 89.292 to 139.116              M4
``ref_valid``,    2      west    y 98.412 to 99.468               M4
``ref_ready``
``out_data``      96     east    y 65.388 to 109.740              M4
``out_chan``,     8      east    y 67.692 to 93.996               M4
``out_pkt``,
``out_valid``,
``out_ready``
``clk``           1      south   x 36.876                         M5
``rst_n``,        18     south   x 36.396 to 92.940               M5
``scan_*``
================  =====  ======  ===============================  =====

11.2 Macros
-----------

The macros stand as listed below (lower-left corner in um, orientation as
in DEF). The tap banks keep the released pairs and 14.36 um channels on the
north edge, flush with the east edge. The overlap buffer takes the
south-west corner at R180 (DEF ``S``), so that its read pins lie above the
accumulator banks, and the accumulator banks stand at R180 and MX (DEF
``S`` and ``FS``) with three south channels of 11.90, 11.90 and 11.76 um.

====================================  ==================  ===================  ====
Macro                                 Master              Corner               DEF
====================================  ==================  ===================  ====
``u_fir[0].u_lane.u_tap_ram.u_ram``   fakeram_256x64      (7.802, 112.128)     FN
``u_fir[1].u_lane.u_tap_ram.u_ram``   fakeram_256x64      (38.886, 112.128)    N
``u_fir[2].u_lane.u_tap_ram.u_ram``   fakeram_256x64      (55.606, 112.128)    FN
``u_fir[3].u_lane.u_tap_ram.u_ram``   fakeram_256x64      (86.690, 112.128)    N
``u_ovb.u_overlap_ram.u_ram``         fakeram7_64x256     (1.080, 1.080)       S
``u_grad[0].u_lane.u_acc_ram.u_ram``  fakeregfile_128x64  (46.228, 1.080)      S
``u_grad[1].u_lane.u_acc_ram.u_ram``  fakeregfile_128x64  (66.492, 1.080)      FS
``u_grad[2].u_lane.u_acc_ram.u_ram``  fakeregfile_128x64  (74.884, 1.080)      S
``u_grad[3].u_lane.u_acc_ram.u_ram``  fakeregfile_128x64  (95.004, 1.080)      FS
====================================  ==================  ===================  ====

The register file is fenced at the centre of the core (34.2 to 70.2 um by
62.6 to 92.9 um), and its registers are placed in a box of 36.0 x 30.0 um.

11.3 Clock
----------

The clock enters on the south edge at x = 36.876 um. The register tree and
the macros' early branch are built as in the released block (section 3):
the three window gates of the register file are split west and east, the
macros' branch splits at the root into a relay for the north edge and four
half buffers, and each half's delay stages, buffers only in the
derivative, set the macros' clock lead. The tree's latency is 215.2 ps at
SS, sign-off's clock skew 20.0 ps, and the port-register skew 6.0 ps in
``func`` and 10.9 ps in ``shift`` at SS. The worst clock-tree pin is
``clkbuf_leaf_4_clk/A`` at 62.3 ps at SS.

11.4 Scan
---------

The eight chains keep the released ports. Each is ordered by clock leaf,
the leaves by place and each leaf's flip-flops by place, so the order
differs from release 2.0's, and test patterns must follow
``views/tall/dorado_scan_order.txt``. The chains hold 858 or 859
flip-flops, and the pin-to-pin scan wire is 15,846 um (26,833 um in release
2.0).

11.5 Spares
-----------

The derivative holds release 2.0's 504 spare cells in 24 groups of 21
(66.5 um2), spread over the free rows of its own floorplan, all free. No
placed cell stands more than 18.5 um from a group (limit 20 um). A
metal-only fix of the derivative starts from its own layout, which ``make
VARIANT=tall`` holds to run 89's DEF since release 3.0.

11.6 Supply and bumps
---------------------

The supply mesh is the released one on M8 and M9 with the macros' M5
straps, its M8 bands two rails lower so that no strap lies on the core's
top rail. The released bump sites fall outside the new die, so the 16
offsets of the chip's 50 um bump grid were swept again at the derivative's
power (run 86). Each rail is fed at its worst offset, VDD at (12.5, 12.5)
um and VSS at (37.5, 12.5) um from a VDD column on the die's centre line
and a row on its middle, and the static drop there is 2.37% on VDD and
2.81% on VSS at TT (limit 3%), worst at the south-east half buffer of the
macros' clock branch, at the west end of the third south channel's rows,
between the accumulator banks of lanes 2 and 3. A sweep on the released
layout (run 100) kept these offsets. At VSS's worst offset the slice's
south-east corner is fed by a single bump 18 to 39 um away, which supplies
28% of the rail's current, and the third south channel's rows hold one VSS
stack column (run 101), so the chip's own grid has 0.19 point of the
specification's 3% left there. A VSS bump column over the east third of the
slice would lower it. A chip whose bump grid meets the slice at another
offset sees less. Power on the
TT workload is 37.29 mW, an estimate as for the released block.

12 Paired tap bank derivative
=============================

Release 3.0 adds a second derivative, ``dorado_paired``, for a chip whose
slices stand in columns, as the tall derivative's do, and whose memory list
holds the 256-word by 128-bit single-port bank ``fakeram_256x128`` and not
the 64-bit ``fakeram_256x64``. It has the released block's function, top
module, ports, port budgets, clock and modes, cycle for cycle, and differs
in its tap banks alone (section 15 of the specification datasheet). It is
signed off at 1.0 GHz only (``signoff/dorado_paired.toml``), and its views
stand in ``views/paired``. The figures below are those of run 111 on the
layout of commit d444aae.

12.1 Outline and pins
---------------------

The outline and the pins are release 2.1's, so the derivative drops into
the tall derivative's place in the column. The die is 104.49 um wide and
155.25 um tall (16,222 um2, 1.486:1), the core 1.08 um inside each edge,
and the 261 signal pins keep the places, layers and order of section 11.1.
Sign-off's frozen check holds the pins, the pin order and the outline to
release 2.1's layout, and found no change in run 111.

12.2 Macros
-----------

The derivative has seven macros. Each of the two paired tap banks holds
the taps of two streams, stream 2b in bits 63:0 and stream 2b + 1 in bits
127:64 of bank b. The macros are listed below (lower-left corner in um,
orientation as in DEF) with the SRAM power that the specification assigns
each, which sign-off adds to the macros' Liberty figure. The slice's total
stays 15.0 mW.

====================================  ==================  ===================  ====  ===============
Macro                                 Master              Corner               DEF   Specified power
====================================  ==================  ===================  ====  ===============
``u_tap_pair[0].u_ram.u_ram``         fakeram_256x128     (7.802, 70.128)      FN    3.0 mW
``u_tap_pair[1].u_ram.u_ram``         fakeram_256x128     (84.690, 70.128)     N     3.0 mW
``u_ovb.u_overlap_ram.u_ram``         fakeram7_64x256     (1.080, 1.080)       S     1.0 mW
``u_grad[0].u_lane.u_acc_ram.u_ram``  fakeregfile_128x64  (46.228, 1.080)      S     2.0 mW
``u_grad[1].u_lane.u_acc_ram.u_ram``  fakeregfile_128x64  (66.492, 1.080)      FS    2.0 mW
``u_grad[2].u_lane.u_acc_ram.u_ram``  fakeregfile_128x64  (74.884, 1.080)      S     2.0 mW
``u_grad[3].u_lane.u_acc_ram.u_ram``  fakeregfile_128x64  (95.004, 1.080)      FS    2.0 mW
====================================  ==================  ===================  ====  ===============

The paired banks stand at the top of the core, bank 0 behind a west
corridor of 6.72 um with its pins east and bank 1 against the east edge
with its pins west, both facing the FIR lanes between them. The south row
is the tall derivative's. The register file is fenced at the centre (34.2
to 70.2 um by 56.2 to 86.4 um), and its registers are placed in a box of
36.0 x 30.0 um. The block's GDS holds no layout inside the macros, so the
chip's stream-out must merge the 256x128 bank's layout with the other two.

12.3 Clock
----------

The clock enters on the south edge at x = 36.876 um, and the tree is built
as in the tall derivative, with 82 clock gates, 11 of them on the macros'
clocks. The mean clock arrival at the registers, which the chip must
balance, is 215 ps at SS. Sign-off's clock skew is 21.4 ps, and the
port-register skew 6.1 ps in ``func`` and 13.7 ps in ``shift`` at SS. The
worst clock-tree pin reads 58.2 ps of slew at SS. Balanced as in section 3,
the views' small top reads the hold into and out of the block listed
below, against a bar of 0 ps.

======  ============================  ============================  ========================
Corner  Into the block, hold (ps)     Out of the block, hold (ps)   Clock gap, balanced (ps)
======  ============================  ============================  ========================
SS      +139.0                        +53.1                         +12.9
TT      +83.1                         +43.0                         +0.6
FF      +63.6                         +25.9                         +4.5
======  ============================  ============================  ========================

Unbalanced, the top's flip-flops would lie 85.4, 72.0 and 60.7 ps after the
block's registers at SS, TT and FF. The SS view reads ``out_ready``'s setup
slack at +170.3 ps against sign-off's +182.7 ps, on the safe side, as in
section 5.

12.4 Scan
---------

The eight chains keep the released ports and hold 856 or 857 flip-flops,
6,854 in all, since the odd lanes' bank address registers are gone. Each
chain is ordered by clock leaf, the leaves and each leaf's flip-flops by
place, and test patterns must follow ``views/paired/dorado_scan_order.txt``.
Patterns made for the tall derivative do not apply.

12.5 Spares
-----------

The derivative holds 483 spare cells in 23 groups of 21, spread over the
free rows of its own floorplan, all free, and no placed cell stands more
than 16.9 um from a group (limit 20 um). No ``make`` target holds its
layout to a digest.

12.6 Supply and bumps
---------------------

The supply mesh is the tall derivative's. The 16 offsets of the chip's
50 um bump grid were swept on the derivative's own layout at its own power
(run 110), and the worst offsets are the tall derivative's, ``VDD`` at
(12.5, 12.5) um and ``VSS`` at (37.5, 12.5) um from a ``VDD`` column on the
die's centre line and a row on its middle. Fed there, the static drop at TT
is 2.40% (16.8 mV) on ``VDD`` and 2.88% (20.2 mV) on ``VSS`` (limit 3%),
worst at the south-east half buffer of the macros' clock branch, as in the
tall derivative. The chip's own grid therefore has 0.12 point of the
specification's 3% left on ``VSS`` there. Power on the TT workload is
34.47 mW, 49.2 mA on each rail at 0.7 V, an estimate as for the released
block.

12.7 Changes from the tall derivative
-------------------------------------

A chip that takes the paired derivative in place of the tall one changes
the items listed below. Nothing changes at the pins, in the outline, in
the port budgets or in the clock and reset rules.

======================  ===========================================================================
Item                    Change
======================  ===========================================================================
Memory list             two ``fakeram_256x128`` in place of four ``fakeram_256x64``, with the
                        accumulator banks and the overlap buffer as before
Views                   ``views/paired`` (abstract, Liberty at SS, TT and FF, scan order, and the
                        hand-off SDC of modes ``func`` and ``shift`` at each corner) in place of
                        ``views/tall``
SRAM power budget       3.0 mW for each paired bank in place of 1.5 mW for each tap bank, so the
                        slice's specified total stays 15.0 mW
Power and drop          34.47 mW at TT (37.29), drop 2.40% on ``VDD`` and 2.88% on ``VSS``
                        (2.37%, 2.81%)
Scan                    856 or 857 flip-flops a chain (858 or 859), patterns from the new order
Spares                  483 in 23 groups (504 in 24), at the places of the derivative's layout
======================  ===========================================================================

13 Status
=========

Release 3.0 adds the paired tap bank derivative of section 12, whose
figures run 111 recorded. It changes no RTL, netlist, layout or view of
release 2.2's block or tall derivative. The layout scripts that the
derivatives share were edited for it, and ``make base`` still equals
release run 75's DEF and ``make VARIANT=tall`` run 89's (commit d444aae).
Its release run, run 114 (commit 50453ba), rebuilt all four
configurations from a clean clone and ended ``SIGNOFF PASS`` in each, also
with ``--release``, with every figure equal to its record.

Release 2.2 (commit 30f3e85) changes no RTL, netlist, layout or view of
release 2.1. For a chip it adds sections 5.1 and 5.2 of the interface
datasheet, which state the output credits and ``ref_ready`` at the ports,
and the way to balance the block's insertion in section 3, with the views'
read-back balanced to it. Its release run, run 104, rebuilt all three
configurations from a clean clone and ended ``SIGNOFF PASS`` in each, also
with ``--release``, with every figure equal to its record.

Release 2.1 (commit c70cd21) adds the tall derivative of section 11, whose
figures run 89 recorded. Its release run, run 90, rebuilt all three
configurations from a clean clone and ended ``SIGNOFF PASS`` in each, also
with ``--release``, on a derivative DEF equal to run 89's and a base equal
to release run 75's. Release 2.0's figures below stand for release 2.1's
released block.

Sign-off run 74 judged the release 2.0 layout (run 70's, commit 5200feb)
on commit c6100dd with the 1.0 GHz and the grade's configurations and
recorded the figures of both. Each ended ``SIGNOFF PASS`` with 31 checks
passed (antenna, levels and record not applicable), and the project's own
checks and the read-back of the hand-off views then passed at both clocks
on the same build. Its figures are listed below, with release 1.4's (run
65) in brackets.

=====================================  ========================  ========================
Figure                                 1.0 GHz                   1.1 GHz grade
=====================================  ========================  ========================
Setup, SS, mode ``func``               +123.1 ps (+126.0)        +32.1 ps (+35.0)
Hold, FF                               +7.6 ps (+6.9)            +7.6 ps (+6.9)
Power, TT                              37.47 mW (37.51)          39.58 mW (39.62)
Static drop ``VDD``, ``VSS``           1.74%, 1.66% (1.82%,      1.84%, 1.79% (1.93%,
                                       1.81%)                    1.93%)
Routed wire length                     286,487 um (289,037)      one layout
Standard-cell area                     5,566.3 um2 (5,783.7)     one layout
=====================================  ========================  ========================

Release 2.0 is commit c6100dd. Its release run, run 75, rebuilt it from a
clean clone with an empty build folder, an empty home folder and the lock
in place. ``make signoff`` took 3,311 s and ended ``SIGNOFF PASS`` in both
configurations with 32 checks each (frozen and record included; antenna
and levels not applicable), with release 1.4's layout rebuilt equal to
release run 66's DEF and all 64 of the project's own check lines and
read-backs passing. ``signoff run --release`` then passed in both
configurations. The rebuilt DEF equals run 70's to the byte, and every
figure equals run 74's (the release record).

Release 1.4 (commit fe82e9f) was signed off by its release run, run 66,
release 1.3 (commit ea9a741) by run 56, release 1.2 (commit dd85311) by
run 40, release 1.1 (commit f17ecc6) by run 31, and release 1.0 (commit
ce57642) by run 23.

The following stay open for the chip. None of them fails a check.

- The macros have typical-only timing views and no power model, so every
  figure above that includes their power or timing (power, drop and the
  paths of the Liberty views through a macro) is an estimate.
- DRC is sampled. Run 74's DRC covered 36 of the block's 176 windows and
  found no marker beyond the 15 rules that stock blocks break too (25,968
  markers in those). With further draws (runs 76 and 81) 154 windows were
  checked, none with a violation; the 22 left lie over macros.
- LVS traced metal and vias to the cells' pins without extracting
  devices, with the macros as black boxes. The chip's own DRC and LVS,
  with the macros' layouts merged, must therefore cover the block in full.
- ``scan_out`` is unknown after reset in mode ``func`` until traffic
  writes the last flip-flop of each chain (section 10).
- The scan chains are ordered by clock leaf, and test patterns made for
  release 1.4's order do not apply (section 10).
- The start utilization is 56.4% with the spare cells (4,998 um2 of cells
  over 8,859 um2), less than 0.1 point under 56.5%, above which it no
  longer rounds to the specification's 56%. The floorplan check passes it
  against 56 +- 1%.
- The routed netlist's equivalence to the RTL rests on sign-off's
  ``equiv`` and ``rtl`` checks, which leave 71 of 21,877 compare points to
  random cycles (run 74) and compare with ``scan_en`` held at 0.
- The SS timing model reads ``out_ready`` 13.0 ps worse than sign-off at
  both clocks (section 5), which costs the chip setup margin but hides no
  miss. Its falling hold arc reads 1.3 ps better than sign-off at SS.
- For the tall derivative, DRC covered 137 of its 176 windows over 23
  draws with no violation (run 91), and the 39 left lie over macros. Its
  ``VSS`` drop reads 2.81% at the worst offset, 0.19 point under the
  limit. Balanced as in section 3, the read-back of its views reads the
  hold out of the block at +79.8 ps at SS (-16.2 ps before release 2.2
  balanced its small top). It was not laid out at the 1.1 GHz grade.
- For the paired derivative, DRC covered the default draw of 36 of its 176
  windows (run 111), and no further draw was made. Its ``VSS`` drop reads
  2.88% at the worst offset, 0.12 point under the limit. It was not laid
  out at the 1.1 GHz grade, and its layout is held to no digest.
