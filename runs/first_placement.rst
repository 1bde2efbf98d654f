.. ==========================================================================
.. first_placement.rst
.. First placement and clock tree at 1.0 GHz
.. ==========================================================================

=======================================
Runs 2 and 3: placement and clock tree
=======================================

1 Outline
=========

The outline was computed from the synthesized netlist of commit 7c0e92d for
56% utilization as the plan defines it (standard cells with taps over the
core less the macros and their 2 um halos), and frozen in the flow's
settings. The figures are listed below.

=======================  ===========================
Item                     Value
=======================  ===========================
Core                     153.144 x 102.330 um
Die                      155.304 x 104.490 um
Aspect ratio             1.486, wider west to east
Utilization, floorplan   55.9% (plan), 66.6% (sign-off)
Utilization, placed      57.8% (plan), 67.7% (sign-off)
Scan chains              8, of 858 to 859 flip-flops
=======================  ===========================

2 Placement
===========

Placed timing at SS met the target of the trial netlist (WNS no worse than
-50 ps) at the first run, with scan flip-flops, clock gates, OCV and
uncertainty in. The ten worst paths lie between +27.5 and +35.4 ps, and
their wires take 1 to 5 ps, so they are set by logic. Eight run through the
FIR lanes' product stage (``u_fir[s]`` partial products into ``prod_*_q``),
where a ripple chain of about 20 full adders takes 760 ps of a 910 ps
arrival. Two run from the scheduler's slot phase into a lane's 25-bit
accumulate. Both classes are candidates for an RTL change before the freeze
if routed timing needs it.

The trial global route left 13 gcell edges one track over the derated
capacity. They lie over the back-to-back accumulator banks (x 83 to 101 um,
y 15 to 26 um), where only M6 crosses the macros horizontally.

3 Clock tree
============

After the tree, with the constraints read again so that the port budgets
follow it, the scenes below were timed. The tree's latency is 170 to 186 ps
at the registers with 16 ps of skew, and the clock-pin slew is at most
51.5 ps. The macros' gated branches arrive 23 to 39 ps before the registers,
short of the planned 40 ps. Hold repair added 1,199 cells, about 2% of the
cell area.

=========  ===========  ==========
Scene      Setup (ps)   Hold (ps)
=========  ===========  ==========
func SS    +23.5        +16.8
func FF    +283.3       +5.6
shift SS   +5,393.8     +16.8
shift FF   +5,611.3     +5.6
=========  ===========  ==========

Nothing was routed in these runs, and sign-off's timing, drop and deck checks
were not run on them.
