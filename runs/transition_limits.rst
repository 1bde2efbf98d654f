.. ==========================================================================
.. transition_limits.rst
.. Clock-path and data-path transition limits
.. ==========================================================================

================================================
Runs 15, 16 and 19: transition limits
================================================

1 Cause
=======

Neither mode's constraints set a maximum transition, so repair worked to the
library's 320 ps and nothing bounded the clock tree's slew at SS. Sign-off's
clock slew bar reads the registers' clock pins at TT alone. The project's
clock slew check, run on the layout of run 13 with a trial limit of 75 ps,
read the tree as listed below. The worst pins were the inputs of the leaf
buffers, at the ends of the tree's long trunk nets.

======  ====================================  ==============  ============
Corner  Worst pin                             Slew (ps)       Pins over 75
======  ====================================  ==============  ============
SS      ``clkbuf_leaf_88_clk/A``              103.8           120
TT      ``clkbuf_leaf_88_clk/A``              84.2            23
FF      ``clkbuf_leaf_88_clk/A``              77.3            3
======  ====================================  ==============  ============

On data paths at SS, 66 pins were over 150 ps, the worst at 187.4 ps
(``_37074_/A1``).

2 Fix
=====

The specification (section 9) derives a clock-path limit of 75 ps and a
data-path limit of 150 ps at SS, and both modes set them on ``clk``. Three
layouts followed.

* Run 15 (limits alone, working copy of commit c637d82). The tree builder
  took the clock-path limit, and its leaf inputs came within it. Repair in
  placement fixed 49 slew violations, and sign-off's electrical check passed
  with the data-path limit. The clock slew check still failed at the
  macros' clock gates: one buffer drove the whole south macro edge, and its
  outer gates read 89.2 ps at SS (7 pins over), 77.8 ps at TT and 75.8 ps at
  FF.
* Run 16 (commit c637d82). Each half of each macro edge got its own buffer.
  Sign-off's electrical, slack and clocks checks passed (setup +91.6 ps and
  hold +5.4 ps at their worst corners), and the macro clock pins led the
  registers by 41 to 53 ps. The clock slew check now failed at the inputs
  of the two north edge buffers, at the end of the 100 um wire from the
  branch's root buffer: 108.9 ps at SS, 104.9 ps at TT, 105.1 ps at FF.
  Sign-off's electrical check judged those pins against the data-path limit
  of 150 ps and passed them.
* Run 19 (commit 6f72694). An edge more than 60 um from the branch's root
  is reached through a relay buffer halfway. The clock slew check passed at
  every corner. Driving the relay straight from the clock port instead, to
  save a stage, was tried and dropped: the port's net then read 112.9 ps at
  SS, and the registers' mean clock arrival moved from 204 ps to 235 ps.

3 Result
========

The clock slew check's figures before and after are listed below, for mode
``func``. Runs 15 and 16 were read on sign-off's extraction of their
layouts, run 19 on the layout of the mesh with M5 straps over the macros
(``runs/bump_offsets.rst``).

===================================  ===================  ===================  ===================
Figure                               Run 13 layout        Run 16               Run 19
===================================  ===================  ===================  ===================
Worst clock-path slew, SS            103.8 ps             108.9 ps             59.5 ps
Worst clock-path slew, TT            84.2 ps              104.9 ps             47.6 ps
Worst clock-path slew, FF            77.3 ps              105.1 ps             46.0 ps
Pins over 75 ps at SS                120                  3                    0
Macro clock lead, north edge         23 to 39 ps          41 to 46 ps          26 to 28 ps
Macro clock lead, south edge         23 to 39 ps          48 to 53 ps          48 to 59 ps
===================================  ===================  ===================  ===================

The relay costs the north macros a stage, so they lead the registers by
26 to 28 ps, short of the 40 ps that the specification plans (section 7).
Hold into the macros is met, and the whole runs' figures are in the run
table.
