.. ==========================================================================
.. tall_drop.rst
.. Static drop of the tall derivative, sweep and trace
.. ==========================================================================

====================================================
Runs 100 and 101: static drop of the tall derivative
====================================================

1 Design
========

The derivative keeps release 2.0's supply mesh: M9 straps 1.6 um wide at a
5.4 um pitch, VSS and VDD 2.7 um apart, M8 straps on three of every seven
rails of each net, the macros' M5 straps joined to M8, and a two-cut stack
from the M2 rail up to M9 wherever a strap crosses a rail of its net. Sign-off feeds
each rail at the bumps of the chip's 50 um grid at the offset that gives it
the highest drop. The derivative reads 2.81% on ``VSS`` at that offset, where
release 2.0 reads 1.66% at about the same power, so the drop was swept again
on the released layout (run 100) and traced (run 101). No strap or via was
found missing, and the grid was not changed, so no layout with a fix
(run 102) and no sweep of one (run 103) was made.

2 Run 100: bump offsets on the released layout
==============================================

Run 100 swept the 16 offsets of the bump grid (``make VARIANT=tall
ir-offsets``, six offsets at a time on one thread each, 23 minutes) on the
build of release run 90, commit c70cd21, whose layout is that of run 89.
Each offset ran sign-off's power check (315 s) and ir check (382 s). Power
read 37.29 mW at every offset. The drop at each offset is listed below (TT,
% of the supply), each rail's worst marked.

=======  =======  =======  =======  ======================================
dx (um)  dy (um)  VDD (%)  VSS (%)  Worst point other than the half buffer
=======  =======  =======  =======  ======================================
0.0      0.0      1.43     1.92
0.0      12.5     1.87     2.53
0.0      25.0     1.11     1.74
0.0      37.5     1.15     1.66
12.5     0.0      2.16     1.85
12.5     12.5     2.37 *   2.45
12.5     25.0     1.81     1.25     ``VSS``: ``u_grad[1]`` bank
12.5     37.5     1.88     1.45
25.0     0.0      1.64     1.67
25.0     12.5     2.09     2.32
25.0     25.0     1.28     1.55     ``VDD``: ``u_grad[3]`` bank
25.0     37.5     1.36     1.47
37.5     0.0      1.60     2.31
37.5     12.5     1.97     2.81 *
37.5     25.0     1.18     2.28     ``VDD``: ``u_grad[1]`` bank
37.5     37.5     1.27     2.13     ``VDD``: ``clkbuf_leaf_40_clk``
=======  =======  =======  =======  ======================================

The worst offsets are those of run 86, VDD at (12.5, 12.5) um with 2.37%
and VSS at (37.5, 12.5) um with 2.81%, so ``scripts/bump_sites.py`` writes
the sources that ``signoff/dorado_tall.toml`` already holds, and only their
comment changed. Six offsets moved by 0.01 point from run 86, which ran on
run 80's layout, and none by more. The worst point of both rails is the
south-east half buffer of the macros' clock branch at 12 of the 16 offsets.

3 Run 101: trace
================

3.1 Where the drop sits
-----------------------

``make VARIANT=tall ir-map`` reads the node voltages and segment currents
that the ir check of run 90's sign-off left, at the committed sources. The
worst cells of each rail are listed below.

==========  ========  =====================  ==========================================
Rail        Drop      Place (um)             Cell
==========  ========  =====================  ==========================================
``VSS``     19.70 mV  (85.968, 3.240)        ``macro_clock_south_east_buffer``
``VSS``     19.66 mV  (85.455, 3.240)        tie cell of the ``u_grad[2]`` bank
``VSS``     18.31 mV  (87.237, 3.240)        ``u_grad[2].u_lane.write_q[1]``
``VSS``     17.04 mV  (91.584, 3.240)        ``u_grad[3]`` bank's write gate
``VSS``     16.31 mV  (86.049, 7.560)        ``u_grad[2].u_lane.addr_q[0][3]``
``VDD``     16.61 mV  (85.968, 2.970)        ``macro_clock_south_east_buffer``
``VDD``     16.32 mV  (86.265, 2.970)        ``u_grad[2].u_lane.write_q[2]``
==========  ========  =====================  ==========================================

The half buffer, a BUFx16f drawing 33.7 uW (48 uA), stands at the west end
of the rows of the third south channel, between the accumulator banks of
lanes 2 and 3. The four worst ``VSS`` cells share its rail at y = 3.24 um.
Every other ``VSS`` rail of that channel reads 14.2 to 16.3 mV, and the
rails that carry little current read 14.2 mV, which is the mesh's own drop
at the channel's foot.

At the half buffer the 19.70 mV is made up as follows.

=====================================================  ==========  ==========
Part                                                   ``VSS``     ``VDD``
=====================================================  ==========  ==========
Mesh, bump to the channel's foot                       14.2 mV     14.3 mV
Stack of the nearest column                            2.6 mV      2.3 mV
Rail from that column to the buffer                    2.9 mV      none
Total                                                  19.7 mV     16.6 mV
=====================================================  ==========  ==========

The nearest ``VSS`` column stands at 88.83 um, and about 38 uA flows along
the rail's M1 and M2 from it to the buffer, 2.9 um away. The nearest ``VDD``
column, at 86.13 um, crosses the buffer.

3.2 Stacks in the south channels
--------------------------------

The south channels are 11.90, 11.90 and 11.76 um wide, and the 2 um macro
halos leave rows 7.72 to 7.88 um long. At the 5.4 um pitch three strap
columns fall on such rows. In the first and third channels they are VDD,
VSS, VDD, and both other ``VSS`` straps of each channel (34.83 and 45.63 um,
83.43 and 94.23 um) lie over the halos, where no rail runs, so their stacks
start above the banks. Release 2.0's south channels are 18.3 to 22.7 um
wide. The columns that reach each channel's rows are listed below
(``make ir-map``, run 101).

=====================================  =============  ==========  ==========
Rows of the south channel              Layout         ``VDD``     ``VSS``
=====================================  =============  ==========  ==========
36.34 to 44.23 um                      derivative     2           1
56.59 to 64.48 um                      derivative     2           2
85.27 to 92.99 um (half buffer)        derivative     2           1
36.34 to 50.65 um                      release 2.0    3           3
63.07 to 81.70 um                      release 2.0    4           3
102.49 to 121.18 um (half buffer)      release 2.0    4           4
133.54 to 154.22 um                    release 2.0    4           4
=====================================  =============  ==========  ==========

Nothing is missing against the grid's rules. Every ``VSS`` M9 strap below
50 um has its 39 vias to M8, every ``VSS`` rail of the third channel has its
stack at 88.83 um, every accumulator bank has its four M5 straps with 27
stacks to M8 each (26 or 27 in release 2.0), and each channel row has a
tap cell at both ends, as the 7.7 um rows need no tap between. The taps carry no
supply current in sign-off's solution.

3.3 Bumps
---------

At ``VSS``'s worst offset its bump columns fall at x = 13.23 and 67.23 um
and its rows at y = 40.125, 90.125 and 140.125 um. The next column, at
117.2 um, is off the die, so the south-east corner is fed from the bump at
(67.23, 40.125) um, which lies 18 to 36 um west of the corner's cells and
up to 39 um north of them. The current that each ``VSS`` source supplies
is listed below, with release 2.0's at its own worst offset (run 90's
sign-off of both configurations).

==========================  ============  ==========================  ============
Derivative source (um)      Current       Release 2.0 source (um)     Current
==========================  ============  ==========================  ============
(13.23, 40.125)             9.18 mA       (13.23, 14.745)             5.03 mA
(13.23, 90.125)             5.95 mA       (13.23, 64.745)             7.83 mA
(13.23, 140.125)            6.87 mA       (67.23, 14.745)             8.56 mA
(67.23, 40.125)             15.52 mA      (67.23, 64.745)             11.54 mA
(67.23, 90.125)             7.37 mA       (115.83, 14.745)            9.65 mA
(67.23, 140.125)            9.69 mA       (115.83, 64.745)            12.28 mA
==========================  ============  ==========================  ============

The derivative's busiest bump supplies 28% of the rail's 54.6 mA, against
22% in release 2.0. Its drop spreads out from that bump through the mesh,
3.9 mV in the cells beside it and 11 mV at the rows above the south-east
banks, before the channel's foot. At the offset (37.5, 12.5) um VDD has a
column at 91.53 um over the third channel and reads 1.97%.

3.4 Against release 2.0
-----------------------

Release 2.0's half buffer stands at (103.19, 31.32) um, at the west end of
a channel's rows, as in the derivative. There it reads 10.34 mV on
``VSS``, of which 7.0 mV is the mesh and 3.3 mV its own rail and stacks,
with four ``VSS`` columns in the channel and one 1.8 um from the buffer. The
derivative's 19.70 mV is 7.2 mV more mesh and 2.2 mV more local drop.

4 Cause
=======

Most of the excess is the mesh's. At ``VSS``'s worst offset the south-east
corner of the derivative, with three accumulator banks and the half buffer,
hangs on one bump up to 39 um away, which supplies 15.5 mA. The M8 and M9
straps are already as dense as the deck and the stacks allow, so the
14.2 mV at the third channel's foot is set by where the bumps fall on the
narrower, taller die.

The rest is local. The third channel's rows reach ``VSS`` through one stack
column, 2.9 um of rail from the half buffer, where ``VDD`` has a column
across the buffer.

5 Why the grid was not changed
==============================

None of the grid changes that the settings allow lowers the worse rail by
more than about 1 mV, and each costs elsewhere. The figures below are estimates
from the parts in section 3.1, not runs.

* Another M9 offset moves the single column from one net to the other. No
  offset gives both nets two columns in all three channels, since a 7.7 um
  row holds three straps 2.7 um apart. With the nets swapped in the first
  and third channels, ``VDD`` would take the single column at the half
  buffer, about 14.3 + 5.5 = 19.8 mV.
* Shorter halos beside the channels would let the rows reach the straps
  over them. The strap that the half buffer needs (83.43 um) would put its
  stack 0.19 um from the ``u_grad[2]`` bank's pin edge, and the one at
  94.23 um feeds the channel's east end, which is not the worst.
* Stacks of more cuts at every crossing would take about half of the
  2.6 mV of the stack, for more blocked tracks on M3 to M7 over the whole
  die.
* Wider or closer M9 straps break the deck's 1 um spacing for wide metal.
  Straps under 1 um wide may stand closer, but each bump then feeds a
  narrower strap, and the drop around the bumps would grow.

Two changes outside the grid would act on the drop. The half buffer could
stand over the ``VSS`` column at 88.83 um, with the ``VDD`` columns 2.7 um
either side, for an estimated 17 mV (2.4%) on each rail. That moves the
macros' clock branch and needs its timing checked again. A ``VSS`` bump
column over the east third of the slice would remove most of the mesh's
share, which is the chip's choice.

6 Not run
=========

No layout was made, and the sign-off of the released derivative stands as
runs 89 and 90 recorded it. The two changes of section 5 were not tried. Finer offsets and mirrored copies were
not swept, as for the released block. At 2.81% the derivative leaves 0.19
point of the specification's 3% to the chip's own grid at its worst
offset. The run record Runs 79 to 89, the tall derivative, places the half
buffer in the second south channel on run 80's layout, and on the released
layout it stands in the third.
