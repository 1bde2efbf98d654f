.. ==========================================================================
.. area_recovery.rst
.. Area recovery of the 909 ps synthesis
.. ==========================================================================

=====================================
Area recovery of the 909 ps synthesis
=====================================

1 Cause
=======

Release 1.2 starts at 57.0% of the frozen outline by the floorplan check's
plan figure (5,048 um2 of cells over 8,859 um2), against 56.3% for release
1.1. Spare cells of about 75 um2 (0.85 points) are to join the base, and the
start with them must stay under 56.5%, so the start without them may be at
most 55.6%, about 120 um2 less than release 1.2.

``scripts/area_by_unit.py`` splits the synthesized standard-cell area by
top-level unit and by cause. Release 1.1's netlist was rebuilt from commit
f17ecc6 in a folder of its own, with its own script and constraints at
1,000 ps, and release 1.2's from commit f50288c at 909 ps. The whole report
is kept in ``runs/area_by_unit.txt``. Its totals by cause are listed below.

==============  ===========  ===========  ===========  ===========
Cause (um2)     Release 1.1  Release 1.2  Recovered    Recovered
                                                       less 1.2
==============  ===========  ===========  ===========  ===========
Registers       2,003.3      2,003.3      2,003.3      0.0
Clock gates     21.3         21.3         21.3         0.0
Buffers         0.1          0.1          0.1          0.0
Inverters       351.3        315.3        295.7        -19.6
Arithmetic      465.7        522.1        498.2        -23.8
Other logic     1,534.6      1,574.4      1,500.8      -73.6
Sizing          17.6         20.4         19.2         -1.2
Duplicated      8.3          8.3          10.3         +2.0
Total           4,402.1      4,465.1      4,348.9      -116.2
==============  ===========  ===========  ===========  ===========

Sizing is the area above the smallest allowed
drive of each cell's family, and duplicated cells are made-up cells with
the same function and inputs as another.

The grade's 63 um2 went to arithmetic in the gradient lanes (+43.0 um2,
about 11 in each) and the FIR lanes (+11.7 um2), and to other logic in the
update engine (+39.6 um2, with 25.0 um2 fewer inverters there). Sizing,
buffering and duplicated cells did not change. Of release 1.2's logic,
2,230 um2 lies on cones whose every endpoint has over 40 ps of setup slack
at SS in sign-off's timing of its layout at 909 ps (2,175 um2 in release
1.1), 484 um2 of it in the update engine. The gradient lanes' endpoints had
45.6 ps or more, so the area that synthesis spent there at 909 ps was not
needed after layout.

The largest cone by register group is the update engine's rounded steps
(``u_upd.g_slice[*].delta_*_q``): 301 um2 of logic for 112 registers. Each
of its eight rounding functions shifted the whole 33-bit biased sum by
``STEP`` and then clamped it to 14 bits, so a barrel shifter of 33 bits
stood behind each.

2 Attempts
==========

Three attempts were made. Each synthesis setting was first compared on
synthesis alone, since a synthesis takes seconds. The figures of each
attempt are listed below.

====================================  ==========  ==========  ==========  ==========
Figure                                Release     Attempt 1   Attempt 2   Attempt 3
                                      1.2
====================================  ==========  ==========  ==========  ==========
Synthesized cells                     29,972      27,945      28,775      27,944
Standard-cell area (um2)              4,465.1     4,379.6     4,348.9     4,361.7
Start, plan figure                    57.0%       56.0%       55.7%       not run
Setup SS at 909 ps (ps)               +33.9       +33.0       +28.3       not run
Hold FF (ps)                          +5.8        +6.0        +5.4        not run
====================================  ==========  ==========  ==========  ==========

* Attempt 1 (commit fda97da) synthesizes at high effort and sets the
  price of pin load against area to 0. At the default of 0.25 synthesis
  kept about 2,000 cells more to spread pin load, although the router left
  release 1.2 without a violation. High effort alone saved 52 um2, the price
  alone 44 um2, and both 86 um2. With the price at 0, maximum effort and
  four tries gave the netlist of high effort, and seeds 1 and 2 gave 4 to
  9 um2 more.
* Attempt 2 (commits 69f2d78 and 33efb1d) adds an RTL change and the area
  goal. The update engine now shifts only the 14 bits that it keeps and
  finds the overflow by comparing the biased sum's bits from ``STEP + 13``
  upward with its sign. A proof of the rounding function alone (old
  against new, every input, Yosys ``sat -prove``, ``make rounding-proof``)
  found them equal, and a copy with the compare starting one bit lower
  failed the same proof (``make rounding-proof-bad``). The
  rounding's logic fell from 301 to 265 um2. Beside the area goal the
  netlist has 4,348.9 um2, 116 um2 under release 1.2.
* Attempt 3 holds the rounding bias as the 5-bit step of the cycle before
  and decodes it, in place of the 33 bias registers, which is the same
  function with 28 registers fewer. Synthesis gave 12.8 um2 more than
  attempt 2 with attempt 2's operator forms held and 16.7 um2
  more without, since the decoder sits before all eight adders. It was
  not laid out and is not committed.

Attempt 2 is kept. Its per-unit savings against release 1.2 are listed
below.

==============  ==========  ====================================================
Unit            Saved       Where
                (um2)
==============  ==========  ====================================================
``u_upd``       69.8        rounded steps and their shifters, 86.0 of other logic
``u_fir[*]``    33.5        arithmetic of the products and sums, 22.4
``u_grad[*]``   11.3        arithmetic of the accumulate, 11.2
``u_in``        2.9         inverters
``u_red``       2.8         other logic
Others          -4.1        ``u_hrf`` +3.1, port buffers +2.1, ``u_out`` +0.7, ``u_ovb``
                            +0.4, ``u_sched`` -1.3, ``u_cfg`` -0.9
Total           116.2
==============  ==========  ====================================================

3 Layout and sign-off
=====================

The layout of attempt 2 was built with ``make gds`` and read by sign-off's
``slack,electrical`` checks in both configurations and its ``power`` check
in each, by ``make equiv`` and by the project's checks. The figures are
listed below against release 1.2.

==========================================  ====================  ====================
Figure                                      Release 1.2           Attempt 2
==========================================  ====================  ====================
Start, plan figure                          57.0% (5,048 um2)     55.7% (4,932 um2)
Final, by the specification's definition    65.3%                 64.8% (5,744 um2)
Sign-off's placed cells (um2)               5,706.2               5,661.8
Setup SS, 1.1 GHz grade (ps)                +33.9                 +28.3
Setup SS, 1.0 GHz (ps)                      +124.9                +119.3
Hold, worst corner (FF) (ps)                +5.8                  +5.4
Power TT, 1.0 GHz / grade (mW)              37.17 / 39.25         37.27 / 39.36
Leakage TT (uW)                             1,243.1               1,248.5
SLVT share                                  8.9% of 38,329        10.7% of 38,193
Hold buffers, share of cell area            4.03%                 4.39%
Clock-tree slew, SS (limit 75 ps)           60.5                  63.5
Data-path slew, SS (limit 150 ps)           102.6                 94.3
Macro clock lead, grade (ps)                37.3 to 42.5          36.5 to 42.7
==========================================  ====================  ====================

Every check that was run passed: ``slack`` and ``electrical`` at both
clocks, ``power`` at both clocks (limit 41.0 mW), ``make equiv``, the
function checks of ``make function`` (``design``, ``bench``, ``coverage``,
``mutants``; ``lock`` does not apply outside the project's folder), and the
project's ``check-hold-buffers``, ``check-vt-mix``, ``check-clock-slew``,
``check-gating``, ``check-macro-lead`` and ``check-utilization`` at the
grade, with ``check-clock-slew``, ``check-gating`` and ``check-macro-lead``
again at 1.0 GHz. The floorplan check reads:

.. code-block:: text

   pass utilization            55.7% by the plan (target 56.0), 66.5% by sign-off's count

The recovery cost 5.6 ps of setup at the grade and 0.4 ps of hold. The
area goal leaves less drive, so repair gave 658 more SLVT cells and
leakage rose by 5.4 uW (SLVT cells 44.8 against 38.3 uW, LVT 43.6 against
44.7), and power rose by about 0.1 mW at both clocks. It saved no leakage
or power.

4 Open
======

The start is 55.671% by the plan figure, 0.07 point (about 6 um2) over the
55.6% that leaves room for 75 um2 of spares under 56.5%. Spares of 1.5%
of the new floorplan cell area (74 um2, 0.84 point) would start at about
56.51%. The spare mix, the rest of the release and a whole sign-off were
not run here, nor DRC, LVS or the views on this layout.

5 Commands
==========

The figures above came from the following commands.

==========================================  ==================================================
Figures                                     Command
==========================================  ==================================================
Area by unit and cause                      ``make area-by-unit AREA_BEFORE=...``, ``runs/area_by_unit.txt``
Synthesized cells and area                  ``make synth`` (the summary line of its log)
Start, plan figure                          ``make check-floorplan``
Final utilization, cells                    ``make check-utilization GRADE=1100``
Placed cells                                ``signoff run signoff/dorado_1100.toml --only placement``
Setup and hold                              ``signoff run ... --only slack,electrical``, each configuration
Power and leakage                           ``signoff run ... --only power``, each configuration
SLVT share, hold buffers                    ``make check-vt-mix check-hold-buffers GRADE=1100``
Clock slew, gating, macro lead              ``make check-clock-slew check-gating check-macro-lead``, each clock
Release 1.2 figures                         the implementation report and the README, and sign-off's
                                            ``slack,electrical`` on release 1.2's layout at the grade
==========================================  ==================================================

The checks read sign-off's folders through ``SIGNOFF_DIR``, since each run
had a folder of its own. Release 1.2's clock-tree and data-path slews are
the README's, and attempt 2's come from ``check-clock-slew`` and from
sign-off's ``electrical`` check.
