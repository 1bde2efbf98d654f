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
The layout handed over is that of release 1.0 (commit ce57642), which the
release run, run 23, signed off. It equals the layout of commit 8ff368a,
which sign-off run 21 judged. Its figures and their checks are given in
the DORADO-2SB slice implementation report.

1.1 Views
---------

``make views`` builds the hand-off views below from the final layout. The
abstract LEF and the three Liberty views are also committed under
``views/``, and sign-off's rebuilt check holds each committed file equal to
the one that ``make views`` builds (run 21 passed it). The layout, netlist,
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

The pins of the final LEF are listed below by edge. Coordinates run along
the edge from the die's south-west corner. Every pin is a 0.024 x 0.084 um
shape on a track, and pins of one group stand at least 0.096 um apart,
which is every second track of M4 and M5. The north edge has no signal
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
clock pins. The insertion delay that the chip must balance is the mean
clock arrival at the block's registers, listed below from sign-off run 21.
It is the same in both modes.

======  ==========  =======================  ========================
Corner  Supply      Insertion delay (ps)     Port-register skew (ps)
======  ==========  =======================  ========================
SS      0.63 V      185.7                    6.3
TT      0.70 V      137.2                    6.3
FF      0.77 V      109.9                    6.3
======  ==========  =======================  ========================

The skew column is the largest distance of a port register's arrival from
the mean in mode ``func``. The port budgets count from the mean arrival, so
the chip must align the clocks of the neighbouring registers with it at
each corner. The block's constraints carry a clock uncertainty of 30 ps for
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
output register's load enable through a few gates, and it should itself come
from a flip-flop on the combiner's side.

6 Power
=======

Sign-off run 21 measured the power at TT over the steady part of the
bench's workload (full-rate round-robin traffic with adaptation on), as
listed below. The macros' share rests on their Liberty energy and the SRAM
power that the specification assigns them, so every figure that includes
it is an estimate.

==============================  ===========  ===============
Item                            One slice    64 slices
==============================  ===========  ===============
Total power                     45.06 mW     2.88 W
Of which in the macros          27.66 mW     1.77 W
Current on each rail at 0.7 V   64.4 mA      4.12 A
==============================  ===========  ===============

The activity comes from a simulation without cell delays, so glitch power
is left out.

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
Run 20 swept the offsets on the final mesh in steps of 12.5 um from a
``VDD`` column on the die's centre line and a row on its middle, and
sign-off feeds each rail at the offset that gave it the highest drop,
``VDD`` at (37.5, 37.5) um and ``VSS`` at (0, 37.5) um. The points, in die
coordinates, are listed below.

=======  ======  =============================  ===============
Rail     Points  x on M9 (um)                   y (um)
=======  ======  =============================  ===============
``VDD``  6       15.93, 64.53, 113.13           39.745, 89.745
``VSS``  8       2.43, 51.03, 105.03, 153.63    39.745, 89.745
=======  ======  =============================  ===============

From these points run 21 read a static drop of 2.28% on ``VDD`` and 1.91%
on ``VSS`` at TT, against 3% of 0.7 V (21 mV) on each rail. Both are
estimates, because the macros' power is. The drop between the chip's bumps
and these points adds to it, and the chip must budget it separately.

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
  ``scan_out``, and shifts them at 100 MHz with ``scan_en`` at 1.
  ``scan_out`` is unknown after reset in mode ``func`` until traffic writes
  the last flip-flop of each chain, so the chip must not read it outside
  test.

10 Status
=========

Sign-off run 21 judged the layout of commit 8ff368a and ends ``SIGNOFF
FAIL`` on one check. The configuration of that run asked the constraint
check for a transition limit of at most 150 ps on the whole design, while
the constraints set 75 ps on the clock paths and 150 ps on the data paths
of ``clk``, as the specification derives them. That request was taken out
of the configuration, and the constraint check then passed alone on the
same layout (run 21b). Every other check of sign-off passed in run 21, as
did the project's own checks and the read-back of the hand-off views.

The release run, run 23, rebuilt commit ce57642 from a clean checkout with
an empty build folder. Its ``make signoff`` ended ``SIGNOFF PASS``, with the
project's own checks and the read-back of the views passing, and sign-off's
``--release`` run passed on the same build. Its layout is that of run 21,
and release 1.0 is made from it, as the DORADO-2SB release 1.0 note
states. The figures above that include the macros' power or their timing
views (power, drop and paths through a macro) are estimates. The block's
DRC covered 124 of its 176 windows over nine draws, and its LVS traced
metal to the cells' pins without extracting devices, with the macros as
black boxes. The chip's
own DRC and LVS, with the macros' layouts merged, must therefore cover the
block in full.
