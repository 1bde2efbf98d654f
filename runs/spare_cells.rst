.. ==========================================================================
.. spare_cells.rst
.. Spare cells in the base layers
.. ==========================================================================

==============================
Spare cells in the base layers
==============================

1 Cause
=======

The slice is placed 64 times on the chip, so a functional fix after
tape-out must be possible in metal alone. Release 1.2 has no spare cells.

2 Fix
=====

The floorplan stage places 24 groups of 21 LVT cells, 504 cells and
66.5 um2 in all, after the taps and before the flip-flops are swapped for
their scan twins (commit 8f0762a). That is 1.49% of the synthesized
4,465.1 um2 of standard cells. The mix, the spread, the ties and the
clocking are given in section 2.1 of the DORADO-2SB slice implementation
report. Every spare is placed ``FIRM``, the gates, tie cells and tie nets
are ``dont_touch``, and the spare flip-flops join the clock port's net
before the tree is built. Placement adds the spares inside the register
file's fence to its region. The scan stitching, the shift check and the
floorplan check pass over the spare flip-flops, which stay off the chains.

The layout was built with ``make gds`` on 8f0762a (``build/``), and the
same commit's checks and sign-off parts ran on it. Release 1.2 (f50288c)
was rebuilt alone in a scratch folder for the comparison. Its hold-buffer
and utilization figures equal those of the implementation report to the
last digit, so its sign-off figures are taken from release run 40.

3 Result
========

``make check-spares`` passed, from the floorplan to placement and from
placement to the final layout:

.. code-block:: text

   pass spares: 504 spares in 24 groups (48 flip-flops on 1 clock nets) as at floorplan; worst reach 16.2 um (_40737_, limit 20.0) over 34420 cells
   pass spares: 504 spares in 24 groups (48 flip-flops on 25 clock nets) as at place; worst reach 16.1 um (_37954_, limit 20.0) over 39769 cells

Its twin ``make check-spares-bad`` moves one spare, removes a second and
unties a third, and the check rejects all three:

.. code-block:: text

   FAIL spares: 4 faults, NAND2x1_ASAP7_75t_L 48 at the start, 47 now; spare_00_inv_0 moved; spare_01_nand2_0 removed; spare_02_nor2_0/A not tied; ...
   pass spares_bad: rejected tests/cases/spares_disturbed.tcl

Sign-off's logic checks on the final layout (``--only
structure,equiv,rtl``) passed with the spares in, with no entry for them:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  rtl          7 of 7 items passed, 225 s
           note: not a full proof: 69 of 21877 compare points rest on 20000 random cycles (...)

Its placement, crossings and clocks checks passed as well, and so did the
project's equivalence check of the placed netlist (``make equiv``), the
scan shift check (8 chains of 858 to 859 flip-flops) and the floorplan
check at placement. Slack and electrical passed in both configurations:

.. code-block:: text

   figures: period_ns=1 setup_slack_ns=0.12158 hold_slack_ns=0.006578
   figures: period_ns=0.909 setup_slack_ns=0.030581 hold_slack_ns=0.006578

The figures before and after are listed below. Sign-off's figures come
from its own runs, the others from the project's checks and the flow's
stage reports.

=========================================  ==========================  ==========================
Figure                                     Release 1.2                 Spare cells
=========================================  ==========================  ==========================
Utilization at the floorplan (plan)        57.0%                       57.7%, FAIL (56 +- 1)
Utilization, final                         65.3% (5,789 um2)           67.3% (5,961 um2)
Setup SS, 1.0 GHz                          +124.9 ps                   +121.6 ps
Setup SS, 909 ps                           +33.9 ps                    +30.6 ps
Hold, FF                                   +5.8 ps                     +6.6 ps
Sign-off's clock skew, SS                  33.7 ps                     38.7 ps
Sign-off's port skew, ``shift``            22.3 ps                     21.0 ps
Sign-off's clock slew, TT                  46.4 ps                     45.6 ps
Own clock slew check, SS (limit 75)        60.5 ps                     70.1 ps
Tree stage latency, skew                   196.6 to 228.3, 31.7 ps     215.8 to 252.3, 36.5 ps
Hold buffers                               3,489, 230.1 um2 (4.03%)    5,092, 329.2 um2 (5.60%)
Placement WNS (estimate)                   -53.4 ps                    -28.3 ps
Final stage setup, hold                    +25.8, +6.2 ps              +19.1, +6.8 ps
=========================================  ==========================  ==========================

4 Open points
=============

The floorplan check and the utilization check fail their starting target
of 56 +- 1% with the spares in, at 57.7%, as release 1.2's 57.0% left no
room for them. The area recovered in synthesis must bring it back.

The layout needs 1,603 more hold buffers (99 um2) than release 1.2. Of
these, 1,171 come from one round of hold repair on the extracted wires,
which the route stage ran because one endpoint read 3.3 ps against its
5 ps margin, and release 1.2 needed no such round. The rest follows the
tree, whose insertion delay grew by about 20 ps with the 48 spare
flip-flops as sinks. A trial in a scratch folder with the same groups but
without flip-flops (33 groups, its own spread) needed 3,688 hold buffers
(4.17%) and no such round. That points at the spare flip-flops' leaves and
the extra round, but one trial does not separate them from the change of
placement. The share stays under the 8% limit, and no cure was
tried.

The own clock slew check's worst pin moved from a register to a leaf
buffer input (``clkbuf_leaf_2_clk/A``, 70.1 ps at SS), driven by a
first-level buffer whose net spans most of the core. It is within the
75 ps limit. Power, drop, DRC, LVS and the views were not run on this
layout.

Repair in the placement and route stages reports each spare tie cell as
holding too many pins, and leaves it as ``dont_touch`` asks. The warning
is expected.

5 Runs 46, 47 and 54: the release layouts
=========================================

Run 46 signed off the first layout that joins the spare cells with the
area-recovered synthesis, the bounded tree and the per-corner hand-off
constraints (commit 1f51e63), with ``signoff run --record`` in both
configurations. Both ended ``SIGNOFF PASS`` with 30 checks, and the start
fell to 56.4% with the spares in::

    pass utilization            56.4% by the plan (target 56.0), 66.9% by sign-off's count
    pass utilization: start 56.4% (target 56.0 +- 1.0), ... cells 4999 then 5860 um2 over 8859 um2

The project's macro lead check failed on it, at both clocks::

    FAIL macro_lead: 13 macro clock pins lead by 39.2 to 50.9 ps, aim 40 +/- 8.0 ps, 3 off

The tree stage had left the north halves 7.6 to 7.9 ps early and the
south-east half 4.5 ps early on the placement estimate, with the slowest
buffer of the stage list in place. One more buffer stage moved a half by
20 to 25 ps, and the ECO stage's trim moved the routed leads by about 1 ps,
so neither could close the gap. Commit 245a876 adds BUFx4f, BUFx5 and the
delay cells HB1xp67 and HB2xp67 to the stage cells. The tree stage then
leaves 34.9 to 43.9 ps on the estimate, and run 47, on the layout of
commit 4bbd45d, reads 33.6 to 45.3 ps on sign-off's extraction::

    pass macro_lead: 13 macro clock pins lead by 33.6 to 45.3 ps, aim 40 +/- 8.0 ps, 0 off

Run 47 recorded the figures of both configurations and ended ``SIGNOFF
PASS`` in both, with 30 checks each, and every own check and read-back
passed at both clocks. The figures are listed below against release 1.2
and run 46.

=========================================  ==============  ==============  ==============
Figure                                     Release 1.2     Run 46          Run 47
=========================================  ==============  ==============  ==============
Start utilization, with spares (plan)      57.0% (none)    56.4%           56.4%
Placed cells, cell area                    38,329,         39,641,         38,515,
                                           5,706.2 um2     5,777.3 um2     5,713.1 um2
Setup SS, 1.0 GHz                          +124.9 ps       +122.8 ps       +121.0 ps
Setup SS, 909 ps                           +33.9 ps        +31.8 ps        +30.0 ps
Hold, FF                                   +5.8 ps         +7.1 ps         +5.6 ps
Power TT, 1.0 GHz and 909 ps               37.17, 39.25    37.36, 39.46    37.35, 39.44 mW
Hold buffers                               4.03%           5.09%           3.95%
SLVT share                                 8.9%            9.6%            9.8%
Clock-path slew, SS (limit 75 ps)          60.5 ps         62.3 ps         63.3 ps
Macros' clock lead, SS                     37.3 to 42.5    39.2 to 50.9    33.6 to 45.3 ps
Spares at placement and at final           none            not checked     504, 504
=========================================  ==============  ==============  ==============

Run 46's hold buffers rose, as in run 43, with one round of hold repair
on the extracted wires in the route stage. Run 47's tree took none, and
its hold buffers are under release 1.2's.

Run 54 recorded the figures again on the layout with the register pin
slew limit (commit cf72324, ``runs/review_findings_13.rst``, section 7).
The spares stand as in run 47, and the spare check reads::

    pass spares: 504 spares in 24 groups (48 flip-flops on 27 clock nets) as at place; worst reach 16.2 um (rebuffer3568, limit 20.0) over 38694 cells

The spare flip-flops hang on 27 leaf nets of the ungated tree (24 in run
47), since the tree has more and lighter leaves.
