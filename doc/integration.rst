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

Release 1.2 signs off one layout at two functional clocks: the
specification's 1.0 GHz, and 1.1 GHz (909 ps) for a faster speed grade of
the same part (section 6). Its function, ports, outline, macro places, pins
and scan modes are those of release 1.1, which gates the clocks of 5,009 of
the block's 6,870 registers with 68 clock gates (section 11.1 of the
specification). What changes for the chip is the clock insertion, the port
arcs of the Liberty views, the power and the second functional SDC.

Release 1.2 is commit dd85311. Its layout is that of commit 93a6793, which sign-off run 37 judged at both clocks, and every figure
below comes from run 37 unless another run is named. The figures and their
checks are given in the DORADO-2SB slice implementation report.

1.1 Views
---------

``make views`` builds the hand-off views below from the final layout. The
abstract LEF and the three Liberty views are also committed under
``views/``, and sign-off's rebuilt check holds each committed file equal to
the one that ``make views`` builds. The layout, netlist, parasitics and
constraints are built under ``build/views`` and are not committed.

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
===========  =======  ==========  ====================================================================

Each SDC file is written for one mode at one corner, as sign-off reads the
block, because the port budgets are referred to the register whose clock
arrival lies nearest the registers' mean at that corner, and the driving
cells name that corner's library. The functional files of one corner
differ in the clock period alone. Each carries the port budgets against its
reference register, the driving cells and the output loads of section 5.
Timed with the hand-off netlist and sign-off's parasitics, every interface
group's worst setup and hold slack lies within 2.5 ps of sign-off's at
every corner and at both clocks (``make check-handoff-sdc``).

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

The pins of release 1.2 are those of releases 1.0 and 1.1. The flow places
every signal pin at the layer, centre and size of release 1.0's abstract,
and the floorplan check holds the layout to that list. All 263 pins of
release 1.2's abstract LEF (261 signal pins, ``VDD`` and ``VSS``) and its
size equal release 1.0's. The pins are listed below by edge. Coordinates run
along the edge from the die's south-west corner. Every pin is a 0.024 x
0.084 um shape on a track, and pins of one group stand at least 0.096 um
apart, which is every second track of M4 and M5. The north edge has no
signal pins.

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

The block carries 504 spare cells in 24 groups for a metal-only fix, spread
so that no placed cell is more than about 16 um from a group (section 2.1
of the DORADO-2SB slice implementation report). A chip ECO flow finds them
by name in the block's netlist or database. Every group is named
``spare_NN`` (``spare_00`` to ``spare_23``), and its cells
``spare_NN_KIND_K``. KIND is ``inv``, ``buf``, ``nand2``, ``nand3``,
``nor2``, ``nor3``, ``aoi21``, ``aoi22``, ``oai21``, ``oai22``, ``ao22``,
``xor2``, ``xnor2`` or ``sdfh``, and K counts from 0 within the group
(``inv_0`` is an ``INVx1``, ``inv_1`` an ``INVx2``, ``buf_0`` a ``BUFx2``
and ``buf_1`` a ``BUFx4``). The group's ``spare_NN_tielo`` drives net
``spare_NN_tie_low``, which holds every input of the group, and
``spare_NN_tiehi`` is free for a constant one. Outputs are open. The cells
are placed ``FIRM``, and the gates, tie cells and tie nets are
``dont_touch``, which the ECO flow clears on what it rewires. The spare
flip-flops (``SDFHx1``) are clocked from leaves of the ungated register
tree, and stay off the scan chains, whose lengths are unchanged.

3 Clock
=======

The block has one clock, ``clk``, at 1.0 GHz or, for the speed grade,
1.1 GHz in mode ``func``, and at 100 MHz in mode ``shift``. It has no
generated, divided or forwarded clock and no second clock domain. Its tree
starts at the ``clk`` pin and ends at 6,879 clock pins, through 81 clock
gates: 13 on the macros' clocks and 68 on groups of registers. Every
register on a port path stays on the ungated root tree. The tree is the
same at both clocks.

The insertion delay that the chip must balance is the mean clock arrival at
the block's registers, listed below from sign-off run 37 with release 1.1's
figures. It is the same in both modes. Release 1.2's tree, built on the
layout closed at 909 ps, arrives 1.8 to 4.4 ps later than release 1.1's.

======  ==========  =====================  =====================  ========================
Corner  Supply      Insertion, 1.1 (ps)    Insertion, 1.2 (ps)    Port-register skew (ps)
======  ==========  =====================  =====================  ========================
SS      0.63 V      202.3                  206.7                  9.5
TT      0.70 V      150.9                  153.6                  7.7
FF      0.77 V      122.3                  124.1                  7.2
======  ==========  =====================  =====================  ========================

The skew column is the largest distance of a port register's arrival from
the mean in mode ``func`` (9.5, 8.3 and 7.7 ps in release 1.1). The
Liberty views carry the tree as a minimum and a maximum clock-tree arc on
``clk``, whose values for a rising clock with an input transition of 0 ps
are listed below.

======  =============================  =============================
Corner  Min and max arc, 1.1 (ps)      Min and max arc, 1.2 (ps)
======  =============================  =============================
SS      100.0 and 200.4                139.4 and 214.0
TT      74.5 and 150.5                 103.6 and 160.6
FF      60.1 and 123.4                 83.4 and 130.9
======  =============================  =============================

The port budgets count from the mean arrival in the first table, so the
chip must align the clocks of the neighbouring registers with it at each
corner. The block's constraints carry a clock uncertainty of 30 ps for
setup and 8 ps for hold at both clocks. Jitter and skew that the chip adds
between the block and its neighbours beyond that belong to the chip's own
budget.

4 Reset
=======

``rst_n`` is a synchronous, active-low reset in the ``clk`` domain. It must
come from a flip-flop clocked by ``clk`` and stay low for at least the
minimum length given in section 6 of the DORADO-2SB slice interface
datasheet, which also states the edge at which the ports reopen. From the
edge after the first one that samples ``rst_n`` low until the ports reopen,
``in_ready``, ``ref_ready`` and ``out_valid`` are 0, and the neighbours
must hold their words. A reset of one slice affects no other slice.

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
the views in run 37, which times the same SS view against each clock's
constraints.

=============  =====  ===============  ===============  ===============  ===============
Group          Ports  Model, 1.0 GHz   Sign-off,        Model, 1.1 GHz   Sign-off,
                      (ps)             1.0 GHz (ps)     (ps)             1.1 GHz (ps)
=============  =====  ===============  ===============  ===============  ===============
``in_*``       71     +372.9           +373.6           +281.9           +282.6
``ref_*``      65     +279.0           +278.6           +188.0           +187.6
``out_ready``  1      +166.1           +176.1           +75.1            +85.1
``in_ready``   1      +338.9           +345.3           +247.9           +254.3
``ref_ready``  1      +220.7           +225.2           +129.7           +134.2
``out_*``      103    +208.0           +222.4           +117.0           +131.4
=============  =====  ===============  ===============  ===============  ===============

One pin of ``in_*`` heads no sign-off path and is left out of its row.
Every slack at 1.1 GHz is exactly 91.0 ps below the one at 1.0 GHz, since
the budgets are absolute. The model reads every group between 0.4 ps
better (``ref_*``) and 14.4 ps worse (``out_*``) than sign-off, and
``out_ready`` 10.0 ps worse.

The model writer of the layout tool appears to leave out paths across an
arc between two outputs of one cell, such as the full adder's ``CON`` to
``SN``. On the first layout closed at 909 ps (run 33), the worst
``out_ready`` path crossed that arc into the credit count, and the SS view
read ``out_ready`` 11.3 ps better than sign-off. Release 1.2 writes the
credit count as the bits that toggle, so no path from ``out_ready`` meets a
full adder and the views need no margin on ``out_ready`` beyond the port
budget. Views rebuilt from any other layout must pass the read-back check
of section 12 of the implementation report, which rejects a model that
reads a port more than 10 ps better or 25 ps worse than sign-off, or the
chip must time ``out_ready`` with the block flat (netlist, SPEF and SDC).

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
- Supply the grade's higher power of section 7 (39.25 mW a slice at TT)
  and budget the drop between the bumps and the block at that current.

The clock insertion, the port-register skew, the clock uncertainty and the
transition limits are those of the 1.0 GHz clock. Hold does not depend on
the period, so the grade's hold is the 1.0 GHz clock's.

7 Power
=======

Sign-off run 37 measured the power at TT over the steady part of the
bench's workload (full-rate round-robin traffic with adaptation on) at
each clock, as listed below with release 1.1's figures at 1.0 GHz. The
grade's workload is the same bench run with ``clk`` at 909 ps. The macros'
share rests on their Liberty energy and the SRAM power that the
specification assigns them, so every figure that includes it is an
estimate.

=============================  ===========  ===========  ===========  ===========  ===========
Item                           1.1,         1.2,         1.2,         64 slices,   64 slices,
                               1.0 GHz      1.0 GHz      1.1 GHz      1.0 GHz      1.1 GHz
=============================  ===========  ===========  ===========  ===========  ===========
Total power                    37.12 mW     37.17 mW     39.25 mW     2.38 W       2.51 W
Macros                         27.67 mW     27.67 mW     28.81 mW     1.77 W       1.84 W
Sequential cells               3.63 mW      3.67 mW      4.03 mW      0.23 W       0.26 W
Combinational cells            4.05 mW      4.08 mW      4.48 mW      0.26 W       0.29 W
Clock tree                     1.77 mW      1.76 mW      1.93 mW      0.11 W       0.12 W
Current on each rail, 0.7 V    53.0 mA      53.1 mA      56.1 mA      3.40 A       3.59 A
=============================  ===========  ===========  ===========  ===========  ===========

Both clocks meet the goal of at most 41.0 mW a slice. The activity comes
from a simulation without cell delays, so glitch power is left out.

8 Supply and bumps
==================

The block has one supply, ``VDD`` at 0.7 V nominal (0.63 V at SS and 0.77 V
at FF), and one ground, ``VSS``, shared by the cells and the macros. It has
no power switch and no second domain. Its mesh uses M8 (horizontal) and M9
(vertical), and signals use M1 to M7, so chip nets must not cross the block
on any layer up to M9. The M9 straps are 1.6 um wide, 5.4 um apart on each
rail, and run the height of the core (28 on ``VDD`` and 29 on ``VSS``).
The macros' M5 straps, which join their supply pins to the mesh, are
0.216 um wide from release 1.2 and lie inside the block.

The drop analysis assumes the chip's bump grid: a ``VDD`` and a ``VSS``
column every 50 um, 25 um apart, and a row of both every 50 um, each bump
feeding its rail at the nearest M9 strap. The slice pitch (about 155 um) is
no multiple of 50 um, so the 64 copies see different offsets of that grid.
Run 38 swept the offsets on release 1.2's layout at the grade's power, the
higher of the two, in steps of 12.5 um from a ``VDD`` column on the die's
centre line and a row on its middle, and sign-off at both clocks feeds each
rail at the offset that gave it the highest drop in that sweep, ``VDD`` at
(37.5, 37.5) um and ``VSS`` at (12.5, 12.5) um. The points, in die
coordinates, are listed below.

=======  ======  =============================  ===============
Rail     Points  x on M9 (um)                   y (um)
=======  ======  =============================  ===============
``VDD``  6       15.93, 64.53, 113.13           39.745, 89.745
``VSS``  6       13.23, 67.23, 115.83           14.745, 64.745
=======  ======  =============================  ===============

Run 39 read a highest static drop at those points of 1.87% (13.1 mV) on
``VDD`` and 1.76% (12.3 mV) on ``VSS`` at TT at the grade's power, and
1.76% and 1.64% at 1.0 GHz (1.82% and 1.76% in release 1.1), against 3% of
0.7 V (21 mV) on each rail. All these figures
are estimates, because the macros' power is. The drop between the chip's
bumps and these points adds to it, and the chip must budget it separately.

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
  cycles (packet drain, a starved reference, output back-pressure, reset).
- The reference generator (across the die) sends one reference word for
  each vector admitted while adaptation is on, in the same order (section 4
  of the interface datasheet), and may run up to the 4 entries of the
  reference FIFO ahead. ``ref_ready`` stays low while adaptation is
  off. A pipeline register that the chip places on this long path must keep
  the valid/ready rules, as a skid buffer does.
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
  every flip-flop shifts on each edge.
  ``scan_out`` is unknown after reset in mode ``func`` until traffic writes
  the last flip-flop of each chain, so the chip must not read it outside
  test.

11 Status
=========

Sign-off run 37 judged the layout of commit 93a6793 with the 1.0 GHz and
the grade's configurations. Each ended ``SIGNOFF FAIL`` on two checks
alone. The rebuilt check failed because ``views/`` still held release
1.1's abstract and Liberty views, and the record check failed because the
recorded figures are release 1.1's (setup +67.1 ps against +124.9 ps now)
and the grade had none recorded. Every other check of sign-off passed at
both clocks, as did the project's own checks and the read-back of the
hand-off views at each clock. Run 37 is not a release run. The release run
of release 1.2 is run 40, which rebuilt commit dd85311 from a clean
checkout and ended ``SIGNOFF PASS`` in both configurations, with
``signoff run --release`` passing in both, on a layout equal to run 37's.

Release 1.1 (commit f17ecc6) was signed off by its release run, run 31,
and release 1.0 (commit ce57642) by run 23. The figures above that include
the macros' power or their timing views (power, drop and paths through a
macro) are estimates. Run 37's DRC covered 36 of the block's 176 windows,
and with eight further draws on release 1.2's layout (run 41) the nine
draws covered 126. LVS traced metal to the cells'
pins without extracting devices, with the macros as black boxes. The
chip's own DRC and LVS, with the macros' layouts merged, must therefore
cover the block in full.
