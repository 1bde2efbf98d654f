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

Release 1.1 gates the clocks of 5,009 of the block's 6,870 registers with 68
clock gates, for power (section 11.1 of the specification). Its function,
ports, outline, macro places and pins are those of release 1.0, and what
changes for the chip is the clock insertion, the port arcs of the Liberty
views and the power. Release 1.1 is commit f17ecc6. Its layout is that of
commit 3e6ee42, which sign-off run 28 judged and the release run (run 31)
rebuilt to the byte, and every figure below comes from run 28 unless
another run is named. Its figures and their checks are given in the
DORADO-2SB slice implementation report.

1.1 Views
---------

``make views`` builds the hand-off views below from the final layout. The
abstract LEF and the three Liberty views are also committed under
``views/``, and sign-off's rebuilt check holds each committed file equal to
the one that ``make views`` builds (run 28 passed it). The layout, netlist,
parasitics and constraints are built under ``build/views`` and are not
committed.

===========  =======  ==========  ====================================================================
View         Format   Committed   Content
===========  =======  ==========  ====================================================================
Abstract     LEF      ``views/``  outline, signal pins with their layers, M9 supply pins, obstructions
Timing       Liberty  ``views/``  one file for each corner (SS, TT, FF), ``dorado_SS.lib`` and so on
Layout       GDS      no          standard cells, routing and supply mesh, macros left empty
Netlist      Verilog  no          final scan-inserted netlist, macros as instances
Parasitics   SPEF     no          extracted from the final layout, one set of RC rules for all corners
Constraints  SDC      no          modes ``func`` and ``shift``
===========  =======  ==========  ====================================================================

The kit ships LEF and Liberty views for its three SRAM macros but no GDS, so
the block's GDS carries no layout inside the nine macros, and the chip's
stream-out must merge the macros' layouts. Each Liberty view holds one
corner and is written without a driving cell on ``clk`` or any other input,
so that the chip's own drivers are not counted twice. The macros' timing
views are typical only, so the paths of the block's Liberty views that pass
through a macro are estimates.

The Liberty views hold no power figures, no leakage and no internal power,
in release 1.1 as in release 1.0. The chip's power analysis must therefore
take the block's power from section 6, or compute it on the block's netlist
with its own activity.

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

The pins of release 1.1 are those of release 1.0. The flow places every
signal pin at the layer, centre and size of release 1.0's abstract, and the
floorplan check holds the layout to that list. All 263 pins of the new
abstract LEF (261 signal pins, ``VDD`` and ``VSS``) equal release 1.0's,
and only its obstructions changed. The pins are listed below by edge.
Coordinates run along the edge from the die's south-west corner. Every pin
is a 0.024 x 0.084 um shape on a track, and pins of one group stand at
least 0.096 um apart, which is every second track of M4 and M5. The north edge has no signal
pins.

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
for each M9 strap of the block (section 7).

3 Clock
=======

The block has one clock, ``clk``, at 1.0 GHz in mode ``func`` and 100 MHz
in mode ``shift``. It has no generated, divided or forwarded clock and no
second clock domain. Its tree starts at the ``clk`` pin and ends at 6,879
clock pins, through 81 clock gates: 13 on the macros' clocks and 68 on
groups of registers. Every register on a port path stays on the ungated
root tree. The gates add a level to the tree, so the insertion delay grew
by 12.4 to 16.6 ps.

The insertion delay that the chip must balance is the mean clock arrival at
the block's registers, listed below from sign-off run 28 with release 1.0's
figures. It is the same in both modes.

======  ==========  =====================  =====================  ========================
Corner  Supply      Insertion, 1.0 (ps)    Insertion, 1.1 (ps)    Port-register skew (ps)
======  ==========  =====================  =====================  ========================
SS      0.63 V      185.7                  202.3                  9.5
TT      0.70 V      137.2                  150.9                  8.3
FF      0.77 V      109.9                  122.3                  7.7
======  ==========  =====================  =====================  ========================

The skew column is the largest distance of a port register's arrival from
the mean in mode ``func`` (6.3 ps in release 1.0). The Liberty views carry
the tree as a minimum and a maximum clock-tree arc on ``clk``, whose values
for a rising clock with an input transition of 0 ps are listed below.

======  =============================  =============================
Corner  Min and max arc, 1.0 (ps)      Min and max arc, 1.1 (ps)
======  =============================  =============================
SS      94.8 and 163.5                 100.0 and 200.4
TT      70.0 and 124.7                 74.5 and 150.5
FF      56.1 and 103.1                 60.1 and 123.4
======  =============================  =============================

The port budgets count from the mean arrival in the first table, so the
chip must align the clocks of the neighbouring registers with it at each
corner. The block's constraints carry a clock uncertainty of 30 ps for
setup and 8 ps for hold. Jitter and skew that the chip adds between the
block and its neighbours beyond that belong to the chip's own budget.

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

The external delays that the block assumes are listed below in
nanoseconds. They include the neighbour's clock to output or setup and the
chip's wires and repeaters. The last column is the time left inside the
block after the setup uncertainty.

===============  =========================  ===========  ============  ===========
Interface        Ports                      Input delay  Output delay  Left inside
===============  =========================  ===========  ============  ===========
Sample input     ``in_*``                   0.40         0.40          0.57
Reference        ``ref_*``                  0.50         0.50          0.47
Output           ``out_*``                  0.45         0.45          0.52
Reset and scan   ``rst_n``, ``scan_*``      0.40         0.40          0.57
All ports        mode ``shift``             4.0          4.0           5.97
===============  =========================  ===========  ============  ===========

The minimum input and output delays are 0 in both modes. Inputs are
assumed to be driven by ``BUFx2_ASAP7_75t_L`` and outputs to load 10 fF.
``scan_en`` is held at 0 in mode ``func``. The data and valid outputs and
``in_ready`` and ``ref_ready`` come from flip-flops. ``out_ready`` drives the
output register's load enable and the credit counter through a few gates,
and it should itself come from a flip-flop on the combiner's side.

The port arcs of the Liberty views changed with the gated tree. The SS
view's port slacks, referred to the clock arrival at sign-off's reference
register, are listed below for each interface group against sign-off's own
port paths (run 28) and against release 1.0's SS view.

=============  =====  ===============  ===============  ===============
Group          Ports  1.0 model (ps)   1.1 model (ps)   Sign-off (ps)
=============  =====  ===============  ===============  ===============
``in_*``       71     +376.0           +352.6           +355.7
``ref_*``      65     +255.2           +261.1           +262.7
``out_ready``  1      +126.2           +139.7           +150.8
``in_ready``   1      +324.0           +210.3           +214.5
``ref_ready``  1      +166.2           +234.0           +234.7
``out_*``      103    +369.8           +180.7           +193.7
=============  =====  ===============  ===============  ===============

Every group of the 1.1 view reads within 13.0 ps of sign-off, and on the
pessimistic side. The model writer of the layout tool appears to leave out
paths across an arc between two outputs of one cell, such as the full
adder's ``CON`` to ``SN``. On the first gated layout (run 27) the worst
``out_ready`` path crossed that arc into the credit counter, and that
layout's SS view read ``out_ready`` 12.2 ps better than sign-off. In run
28, whose views are handed over, the worst ``out_ready`` path ends at the
output word register and the credit counter's paths follow 12.7 ps behind,
so the views cover them and need no margin on ``out_ready`` beyond the port
budget. Views rebuilt from any other layout must pass the read-back check
of section 12 of the implementation report, which rejects a model that
reads a port more than 10 ps better than sign-off, or the chip must time
``out_ready`` with the block flat (netlist, SPEF and SDC).

6 Power
=======

Sign-off run 28 measured the power at TT over the steady part of the
bench's workload (full-rate round-robin traffic with adaptation on), as
listed below with release 1.0's figures. The macros' share rests on their
Liberty energy and the SRAM power that the specification assigns them, so
every figure that includes it is an estimate.

==============================  ===============  ===============  ===============
Item                            1.0, one slice   1.1, one slice   1.1, 64 slices
==============================  ===============  ===============  ===============
Total power                     45.06 mW         37.12 mW         2.38 W
Macros                          27.66 mW         27.67 mW         1.77 W
Sequential cells                9.61 mW          3.63 mW          0.23 W
Combinational cells             4.49 mW          4.05 mW          0.26 W
Clock tree                      3.29 mW          1.77 mW          0.11 W
Current on each rail at 0.7 V   64.4 mA          53.0 mA          3.39 A
==============================  ===============  ===============  ===============

The gates leave a register's clock off in the cycles in which it does not
load, so the sequential cells and the clock tree account for almost all of
the 7.94 mW saved. The activity comes from a simulation without cell
delays, so glitch power is left out.

7 Supply and bumps
==================

The block has one supply, ``VDD`` at 0.7 V nominal (0.63 V at SS and 0.77 V
at FF), and one ground, ``VSS``, shared by the cells and the macros. It has
no power switch and no second domain. Its mesh uses M8 (horizontal) and M9
(vertical), and signals use M1 to M7, so chip nets must not cross the block
on any layer up to M9. The M9 straps are 1.6 um wide, 5.4 um apart on each
rail, and run the height of the core (28 on ``VDD`` and 29 on ``VSS``).

The drop analysis assumes the chip's bump grid: a ``VDD`` and a ``VSS``
column every 50 um, 25 um apart, and a row of both every 50 um, each bump
feeding its rail at the nearest M9 strap. The slice pitch (about 155 um) is
no multiple of 50 um, so the 64 copies see different offsets of that grid.
Run 29 swept the offsets on the gated layout, in steps of 12.5 um from a
``VDD`` column on the die's centre line and a row on its middle. Sign-off
feeds each rail at the offset that gave it the highest drop,
``VDD`` at (37.5, 37.5) um, as in release 1.0, and ``VSS`` at (12.5, 37.5)
um, which moved from (0, 37.5) um. The points, in die coordinates, are
listed below.

=======  ======  =============================  ===============
Rail     Points  x on M9 (um)                   y (um)
=======  ======  =============================  ===============
``VDD``  6       15.93, 64.53, 113.13           39.745, 89.745
``VSS``  6       13.23, 67.23, 115.83           39.745, 89.745
=======  ======  =============================  ===============

From these points run 30 read a static drop of 1.82% on ``VDD`` and 1.76%
on ``VSS`` at TT (2.28% and 1.91% in release 1.0), against 3% of 0.7 V
(21 mV) on each rail. All these figures are estimates, because the
macros' power is. The drop between the chip's bumps and these points adds
to it, and the chip must budget it separately.

8 Orientation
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

9 Neighbours
============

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

10 Status
=========

Sign-off run 28 judged the layout of commit 3e6ee42 and ends ``SIGNOFF
FAIL`` on one check, the record check. That check compares a run's figures
with those recorded for the block, which are still release 1.0's, and the
gating changed the power, the cell area and the wire length beyond its
tolerance. Every other check of sign-off passed in run 28, as did the
project's own checks, the gate enable check among them, and the read-back
of the hand-off views. Run 28 is not a release run.

Release 1.0 (commit ce57642) was signed off by its release run, run 23, as
the DORADO-2SB release notes state. The figures above that include the
macros' power or their timing views (power, drop and paths through a macro)
are estimates. The block's DRC covered 36 of its 176 windows on the gated
layout (124 over nine draws on release 1.0's), and its LVS traced metal to
the cells' pins without extracting devices, with the macros as black boxes.
The chip's own DRC and LVS, with the macros' layouts merged, must therefore
cover the block in full.
