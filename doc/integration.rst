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

1.1 Views
---------

The Makefile builds the hand-off views below from the signed-off database.
None of them has been built yet.

===========  =========  ==================================================================
View         Format     Content
===========  =========  ==================================================================
Layout       GDS        standard cells, routing and supply mesh of the block
Abstract     LEF        outline, pins with their layers, obstructions
Timing       Liberty    one view for each corner (SS, TT, FF)
Netlist      Verilog    final scan-inserted netlist, macros as instances
Parasitics   SPEF       extracted from the signed-off layout
Constraints  SDC        modes ``func`` and ``shift``
===========  =========  ==================================================================

The kit ships LEF and Liberty views for its three SRAM macros but no GDS, so
the block's GDS carries no layout inside them, and the chip's stream-out
must merge their layouts. The macros' Liberty exists only at the typical
corner, and the block's timing views rest in part on estimates. Each Liberty
view holds one corner and leaves out any driving cell on ``clk``, so that
the chip's own clock driver is not counted twice.

2 Outline and pins
==================

The core of the block is about 163.6 x 109.1 um, wider from west to east,
and the die adds the margin that the floorplan sets on each side. The
outline is fixed at RTL freeze, which is not yet declared. The block may be
placed in orientation R0 or MX, which keep the inputs on the west edge and
the output on the east edge.

The pins are grouped on three edges as listed below. The north edge has no
pins.

======  ===========================================================================  =====
Edge    Ports                                                                        Pins
======  ===========================================================================  =====
West    ``in_valid``, ``in_ready``, ``in_data[63:0]``, ``in_chan[4:0]``, ``in_pkt``  72
West    ``ref_valid``, ``ref_ready``, ``ref_data[63:0]``                             66
East    ``out_valid``, ``out_ready``, ``out_data[95:0]``, ``out_chan[4:0]``,         104
        ``out_pkt``
South   ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``         19
Total                                                                                261
======  ===========================================================================  =====

The west edge carries 138 pins over about 109 um (0.79 um apart on average)
and the east edge 104 pins (1.05 um apart). Pins stand on horizontal layers
on the west and east edges and on vertical layers on the south edge, all
within M1 to M7. The abstract LEF gives the layer and place of each pin.

3 Clock
=======

The block has one clock, ``clk``, at 1.0 GHz in mode ``func`` and 100 MHz
in mode ``shift``. It has no generated, divided or forwarded clock and no
second clock domain. Its clock tree starts at the ``clk`` pin, and its
insertion delay is to be measured and is carried in the Liberty view.

The port budgets count from the mean clock arrival at the block's
registers, so the chip must align the clocks of the neighbouring registers
with that arrival. The block's constraints carry a clock uncertainty of
30 ps for setup and 8 ps for hold. Jitter and skew that the chip adds
between the block and its neighbours beyond that belong to the chip's own
budget.

4 Reset
=======

``rst_n`` is a synchronous, active-low reset in the ``clk`` domain. It must
come from a flip-flop clocked by ``clk`` and stay low for at least the
minimum length given in section 6 of the interface datasheet, which also
states the edge at which the ports reopen. From the edge after the first
one that samples ``rst_n`` low until the ports reopen, ``in_ready``,
``ref_ready`` and ``out_valid`` are 0, and the neighbours must hold their
words. A reset of one slice affects no other slice.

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

6 Supply and bumps
==================

The block has one supply, ``VDD`` at 0.7 V nominal (0.63 V at SS and 0.77 V
at FF), and one ground, ``VSS``, shared by the cells and the macros. It has
no power switch and no second domain. Its mesh uses M8 (horizontal) and M9
(vertical), and signals use M1 to M7, so chip nets must not cross the block
on any layer up to M9.

The chip must feed each rail on M9 at bump sites on a 50 um grid, which the
block's drop analysis takes as its sources. From those points the static
drop stays within 3% of 0.7 V (21 mV) on each rail at the typical corner.
The drop between the chip's bumps and those points adds to it, and the chip
must budget it separately. The estimated power is 37.6 mW per slice at full
rate with adaptation on, which is 53.7 mA on each rail. The 64 slices
together take about 2.4 W and 3.4 A on each rail. These figures are
estimates until the power is measured on the workload's activity.

7 Neighbours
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

8 Status
========

RTL freeze is not yet declared, and the outline may still move. No hand-off
view has been built and the block has not been signed off. Each figure
marked as an estimate or as to be measured here stays so until the
signed-off database exists.
