.. ==========================================================================
.. tall_derivative.rst
.. Tall derivative of the slice, floorplan to sign-off
.. ==========================================================================

================================================
Runs 79 to 89: the tall derivative of the slice
================================================

1 Outline
=========

The derivative lays the synthesis of release 2.0's RTL out again in an
outline taller than wide. The core keeps the released 102.33 um as its
width (1895 sites) and takes 567 rows, 153.09 um, so that the die is
104.49 x 155.25 um, 16,222 um2 and 1.486:1 south to north. A row more would
give 16,250 um2, over the released 16,228 um2. ``make VARIANT=tall`` builds
it in ``build/tall`` with ``flow/tall.tcl`` read over the released
settings, and ``signoff/dorado_tall.toml`` signs it off at 1.0 GHz.

The floorplan keeps the released data flow turned to the new proportions.
The tap banks stand in their mirrored pairs with the released 14.36 um
channels on the north edge, flush with the east edge, so that the west edge
keeps its length for the ``in_*`` and ``ref_*`` pins. The overlap buffer
takes the south-west corner and the accumulator banks the rest of the south
edge, flush east, which leaves three south channels of 11.90, 11.90 and
11.76 um. The register file's region stands at the centre (36.0 x 30.2 um,
34.2 to 70.2 um by 62.6 to 92.9 um), and the pins are placed on the
released edges by the pin placer.

2 Runs 79 and 80: two candidates
================================

Candidate A is the plan's floorplan: the overlap buffer at R180, so that
its read pins lie above the accumulator banks, and the accumulator banks at
R180 and MX, so that their data pins sit at the top of each bank next to
the gradient lanes. Candidate B keeps the released orientations (MY and R0)
on the same places (``flow/tall_released_orient.tcl``, built with
``FLOW_SETTINGS`` into ``build/tall_b``).

Run 79 laid both out to the router and failed three ways:

* A's detailed router found no access point on 667 pins of the overlap
  buffer and the accumulator banks. A macro flipped in y has its M4 pins
  half a track pitch off the places that the unflipped macro has, and the
  placement on the pin grid did not allow for it. It now does
  (``flow/macro_procs.tcl``).
* Both left markers along the pins of the inner accumulator pair's east
  bank (92 in B, 124 in A), whose pins' outer edge lay a third of a track
  off M5 while its partner's was on one. The east bank now stands 0.032 um
  off its partner, with its pins on a track.
* Both left 12 V8 markers along the core's top edge. At 567 rows a VDD
  strap of the released M8 bands lay on the core's top rail, half outside
  the core. The derivative's bands stand two rails lower.

Run 80 laid both out again with those fixes. Both routed with no marker.
The comparison is listed below, at 909 ps as the flow closes it, at SS on
the layout tool's estimates.

===============================================  ======================  ======================
Figure                                           A, plan                 B, released orients
===============================================  ======================  ======================
Placed wire, legalized HPWL                      212,440 um              224,702 um
Trial global route at placement, overflow        0 gcells                4 gcells, none south
First global route of the route stage            314,442 um, 0 gcells    329,942 um, 2 gcells
South row (up to 50 um), overflow and markers    0 and 0                 0 and 0
Worst placed setup path                          +26.7 ps                +27.1 ps
Setup on global routes                           +29.1 ps                +22.0 ps
Setup after detailed routing                     +33.2 ps                +21.1 ps
===============================================  ======================  ======================

The worst placed paths are the lane multipliers' in both (``u_fir[3]``
partial products to ``prod_i_q[20]`` in A, a register file read into
``u_fir[2]``'s partial products in B), so the floorplan does not set them.
B's overflowing gcells stand at x = 58.7 um between y = 97 and 104 um,
between the FIR lanes and the register file, not in the south row. The
maps of the south row (``scripts/south_row_map.py`` on the route stage's
congestion report and router markers, by 10 um window) are empty for both.
The placed pictures are ``doc/images/dorado_tall_placed.png`` (A) and
``doc/images/dorado_tall_released_orient_placed.png`` (B).

A is taken: 5.5% less placed wire, 4.7% less global route wire, no
overflow anywhere, and 12 ps more setup after routing. The risk that the
design review expected of B, about 520 wires in a 12 um channel, did not
show as overflow at this layout's routing adjustment of 0.20. B's wires
from the overlap buffer's read pins run along the gradient lanes instead
and cost the length above.

3 Run 85: first sign-off of A
=============================

Run 85 ran the whole sign-off of ``signoff/dorado_tall.toml`` on run 80's
layout of A at commit 2839c0a's flow. Of the checks, 29 passed, ``frozen``,
``antenna`` and ``levels`` did not apply, and two failed:

::

    ERROR ir           0 of 2 items passed, 902 s
            error drop/VDD: power.sources: ['M9', 113.13, 39.745] lies on no wire of VDD
    SIGNOFF FAIL dorado_tall (not signed off): 29 passed; failed: ir, record; not applicable: frozen, antenna, levels

The sources were still the released block's bump sites, which the new die
does not hold, and ``record`` has no row until ``--record`` runs. Sign-off
gave a die of 16,222 um2 against the goal of 16,228, power 37.24 mW at TT
and 243,035 um of wire. The project's clock-slew check failed at SS, 86.0 ps
at ``macro_clock_south_east_buffer/A`` against its 75 ps limit (the
derivative's aim is 65 ps). At R180 and MX the accumulator banks' clock
pins sit at the bottom of the south channels, and so do their gates and
that half's buffer. The legalizer moved the half's delay stage, a hold
buffer, 21 um into the next channel, where it drove the wire to the half
buffer. The derivative's delay stages are buffers only (``flow/tall.tcl``),
and the same layout then read 63.3 ps at SS, at ``clkbuf_leaf_4_clk/A``,
with the half buffer's input off the list of the worst.

4 Run 86: bump offsets over the new die
=======================================

The released bump sites fall outside the new die, so run 86 swept the 16
offsets of the chip's bump grid again (``make VARIANT=tall ir-offsets``) on
run 80's layout of A, at the derivative's own power at 1.0 GHz, with
sign-off's power and ir checks on each offset in a folder of its own. The
drop at each offset is listed below (TT, % of the supply).

=======  =======  =======  =======
dx (um)  dy (um)  VDD (%)  VSS (%)
=======  =======  =======  =======
0.0      0.0      1.43     1.92
0.0      12.5     1.87     2.54
0.0      25.0     1.11     1.74
0.0      37.5     1.15     1.66
12.5     0.0      2.15     1.85
12.5     12.5     2.37     2.45
12.5     25.0     1.81     1.25
12.5     37.5     1.88     1.46
25.0     0.0      1.64     1.67
25.0     12.5     2.09     2.33
25.0     25.0     1.28     1.55
25.0     37.5     1.36     1.47
37.5     0.0      1.60     2.31
37.5     12.5     1.97     2.82
37.5     25.0     1.18     2.28
37.5     37.5     1.27     2.14
=======  =======  =======  =======

The worst offsets are (12.5, 12.5) um for VDD, 2.37%, and (37.5, 12.5) um
for VSS, 2.82%, and ``signoff/dorado_tall.toml`` feeds each rail there
(``scripts/bump_sites.py``). At 13 of the 16 offsets the worst point of
both rails is the south-east half buffer of the macros' clock branch, a
BUFx16f at the bottom of the second south channel, the farthest reach of
the mesh from the bumps of a row 50 um up. The sweep ran before the delay
stages became buffers only, which moved no strap, and the sign-off run of
the final layout gives the drop at the chosen offsets.

5 Runs 87 and 89: sign-off
==========================

Run 87 was ``signoff run --record`` of the derivative on the layout with
buffers as delay stages and the sources at the worst offsets. It ended
``SIGNOFF PASS dorado_tall: 30 passed`` (frozen, antenna, levels and record
not applicable), but read the hold at FF at +3.3 ps, from
``u_fir[3].u_lane.tap_wd_q[3]`` to the tap bank's ``wd_in[3]``, under the
derivative's aim of 6 ps. The routed stage had read the same path at
+6.5 ps: near the macros' pins sign-off's extraction gives the wire more
delay on the clock side than the layout tool's does. Its ECO stage
repaired only the ends that missed 0 ps. The ECO stage's hold margin is
now a setting, 0 ps for the released block (``make base`` still equals
release run 75's DEF) and 12 ps for the derivative (commit c060363).

Run 89 was ``signoff run --record`` of that layout. It ended ``SIGNOFF
PASS dorado_tall: 30 passed; not applicable: frozen, antenna, levels,
record`` and wrote the derivative's 16 figures into ``runs/signoff.csv``.
The project's own checks and the views' read-back then ran on the same
build. Its figures are listed below with run 87's.

======================================  =====================  =====================
Figure (SS unless named)                Run 87                 Run 89
======================================  =====================  =====================
Setup, ``func``                         +121.0 ps              +120.9 ps
Setup, ``shift``                        n/r                    +5,549.5 ps
Hold at FF, both modes                  +3.3 ps                +9.1 ps
Hold at SS                              n/r                    +22.7 ps
Worst hold path at FF                   tap bank 3 ``wd_in``   tap bank 1 ``wd_in[13]``
Clock skew (sign-off)                   20.0 ps                20.0 ps
Port-register skew, ``func``/``shift``  6.0 / 10.9 ps          6.0 / 10.9 ps
Clock-tree pin slew (own check)         63.3 ps                62.3 ps
Hold buffers (own check)                1.60%                  1.88%
Power, TT workload                      37.28 mW               37.29 mW
Drop, VDD / VSS at the worst offsets    n/r                    2.37% / 2.81%
Wire                                    242,439 um             242,592 um
Placed cells                            35,329                 35,594
======================================  =====================  =====================

``n/r`` marks a figure that was not read from run 87 before run 89
replaced its folder. Run 89's worst clock-tree pin is
``clkbuf_leaf_4_clk/A``, an ungated leaf buffer's input, and the data-path
transition is 95.2 ps at ``rebuffer6116/A``. Both rails' worst point is
still the south-east half buffer of the macros' clock branch.

6 Scan order
============

The derivative orders its chains by clock leaf, the leaves in the order of
their places and each leaf's flip-flops by place (``flow/tall.tcl``; the
settings of run 84). The chains hold 858 or 859 flip-flops, the 48 spare
flip-flops are on none, and 593 steps pass from one leaf to another. The
pin-to-pin scan wire is listed below.

================================================  ==============
Order                                             Pin to pin
================================================  ==============
Release 2.0, by leaf (run 74)                     26,833 um
Release 2.0's placement, by leaf and place (84)   15,983 um
Derivative, stitched at placement (tree stage)    17,719 um
Derivative, by leaf and place, final (run 89)     15,846 um
================================================  ==============

The derivative's figure is ``make VARIANT=tall scan-length`` on the final
layout. The stitched figure is the tree stage's own sum before the
reorder, which is taken before hold repair and is not the same measure.
The order is handed off as ``views/tall/dorado_scan_order.txt``, and
``make VARIANT=tall check-scan-order`` holds it to the layout.

7 Release run and DRC draws
===========================

Run 90, the release run of commit c70cd21, rebuilt the derivative from a
clean clone equal to run 89's DEF and ended ``SIGNOFF PASS dorado_tall: 31
passed`` (record included) in ``make signoff`` and again with
``--release``, with all 32 of the derivative's own check lines passing
(the run record of the release runs). Run 91 drew seeds 1 to 22 of
sign-off's DRC on its GDS: with the default draw 137 of the 176 windows,
none with a violation, and 39 left, all over macros (the run record DRC on
further draws of windows).
