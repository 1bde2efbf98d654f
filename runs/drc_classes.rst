.. ==========================================================================
.. drc_classes.rst
.. DRC markers of the stock-block classes by rule class
.. ==========================================================================

===============================================================
Runs 26 to 89: stock-block DRC classes by rule
===============================================================

1 Question
==========

Sign-off's DRC check leaves out the markers of rule classes that the stock
cells and macros break, and counts the classes. Run 13 (commit 9463d0a)
had 15 such classes and release 1.0 (run 23) had 16. Run 13's counts by
class had not been kept, so the new class was not known.

2 Runs
======

Run 26 rebuilt commit 9463d0a in a worktree of its own, from synthesis to
GDS (``make gds``, 95 s), and ran ``signoff run --only drc`` on it
(357 s). ``make drc-classes`` (``scripts/drc_classes.py``) then counted
the markers of each run's window reports by rule class. The table below
gives, for each class, the markers that sign-off listed in
``violations.txt`` and, in brackets, all markers of the window reports.
Sign-off lists a marker only where it touches the window itself and lies
outside the macros' pins.

==============  ================  ================  ================  ================  ================  ================  ================  ================
Rule class      Run 13            Release 1.0       Gated (run 28)    Release 1.2       Release 1.3       Release 1.4       Release 2.0       Tall (run 89)
==============  ================  ================  ================  ================  ================  ================  ================  ================
ACTIVE.AUX.1    -                 -                 -                 0 (2)             -                 -                 0 (4)             0 (2)
GATE.S.1        44 (221)          22 (379)          22 (234)          22 (229)          33 (395)          33 (395)          44 (258)          11 (298)
GCUT.AUX.1      0 (57)            0 (53)            0 (55)            0 (39)            0 (42)            0 (42)            0 (59)            0 (60)
LIG.LISD.S.7    546 (624)         542 (620)         370 (420)         374 (426)         604 (714)         604 (714)         426 (502)         248 (376)
LIG.S.4-5       1,875 (2,325)     1,605 (1,993)     1,898 (2,385)     1,709 (2,095)     1,760 (2,217)     1,760 (2,217)     1,886 (2,374)     2,288 (2,842)
M1.S.2          1,915 (2,407)     1,659 (2,100)     1,940 (2,496)     1,773 (2,210)     1,842 (2,347)     1,842 (2,347)     2,014 (2,534)     2,410 (3,017)
M2.A.1          0 (2)             0 (7)             0 (5)             0 (5)             0 (16)            0 (16)            0 (8)             0 (2)
M3.A.1          0 (2)             -                 -                 0 (3)             0 (1)             0 (1)             0 (1)             -
M3.S.2          -                 -                 -                 -                 0 (1)             0 (1)             -                 -
M3.S.6          -                 -                 -                 -                 0 (1)             0 (1)             -                 -
M4.S.2          0 (290)           0 (290)           0 (242)           0 (242)           0 (290)           0 (290)           0 (242)           0 (152)
M4.S.3          19 (532)          16 (533)          15 (442)          3 (426)           6 (521)           6 (521)           10 (435)          12 (277)
M4.S.4          9 (9)             10 (12)           9 (11)            1 (1)             2 (6)             2 (6)             8 (10)            8 (10)
M4.S.5          830 (1,014)       628 (842)         704 (960)         906 (1,146)       857 (1,086)       857 (1,086)       979 (1,232)       704 (900)
M4.W.5          0 (42)            0 (36)            0 (48)            0 (46)            0 (46)            0 (46)            0 (34)            0 (24)
M5.S.5          150 (200)         172 (204)         272 (326)         237 (302)         220 (266)         220 (266)         208 (260)         186 (230)
M5.W.5          0 (6)             0 (12)            0 (2)             0 (4)             0 (2)             0 (2)             0 (6)             0 (4)
M8.S.6          1,530 (1,894)     1,484 (1,808)     1,539 (1,858)     1,520 (1,839)     1,506 (1,820)     1,506 (1,820)     1,520 (1,839)     1,589 (2,078)
M8.S.8          168 (629)         181 (689)         199 (690)         200 (696)         195 (689)         195 (689)         200 (696)         230 (661)
M8.W.2          2,140 (2,674)     2,072 (2,550)     2,166 (2,634)     2,150 (2,622)     2,112 (2,574)     2,112 (2,574)     2,150 (2,622)     2,237 (2,922)
V0.S.1          141 (159)         140 (161)         115 (137)         119 (141)         169 (206)         169 (206)         131 (156)         93 (136)
V1.M2.EN.2      0 (8)             0 (5)             0 (7)             0 (13)            0 (9)             0 (9)             0 (7)             0 (1)
V2.M3.AUX.2     3,634 (4,588)     3,484 (4,376)     3,644 (4,527)     3,622 (4,511)     3,516 (4,412)     3,516 (4,412)     3,622 (4,511)     3,952 (4,849)
V4.M5.AUX.2     -                 600 (814)         524 (704)         -                 -                 -                 -                 -
V5.M6.AUX.2     6,289 (7,835)     6,597 (8,285)     7,634 (9,573)     7,921 (9,967)     8,250 (10,387)    8,249 (10,386)    8,114 (10,213)    6,806 (8,652)
V7.M8.AUX.2     3,698 (4,659)     4,106 (5,160)     4,195 (5,207)     4,656 (5,846)     4,708 (5,955)     4,708 (5,955)     4,656 (5,846)     4,400 (5,561)
V8.M8.EN.1      0 (45)            0 (45)            0 (35)            0 (35)            0 (45)            0 (45)            0 (35)            0 (158)
M6.W.5          -                 -                 -                 -                 -                 -                 -                 0 (2)
Total           22,988 (30,222)   23,318 (30,974)   25,246 (32,998)   25,213 (32,846)   25,780 (34,048)   25,779 (34,047)   25,968 (33,884)   25,174 (33,214)
==============  ================  ================  ================  ================  ================  ================  ================  ================

3 Result
========

The class that release 1.0 added against run 13 is ``V4.M5.AUX.2``: 600
listed markers in 16 windows, none in run 13. Every one of them lies on
one of the 64 M5 straps of 0.120 um over the macros, added for the drop
after run 13 (``runs/bump_offsets.rst``). The straps' via to M4
(``VIA45_1_2_58_58``, 3,441 in the release 1.0 DEF and none in run 13's)
has two cuts of 24 nm across the strap, and the markers come in pairs
0.058 um apart, where the cuts sit. Run 13 drew 15 of the 16 windows, so
the class comes from the layout and not from the draw. Run 13's one class
that release 1.0 lacks, ``M3.A.1``, has 2 markers in the reports and none
listed.

The two runs drew different windows, because sign-off weights its draw by
each window's signal wiring: 33 of the 36 windows are common to both.

The gated layout (run 28) lists the same 16 classes as release 1.0, with
524 markers of ``V4.M5.AUX.2`` in 14 windows. No class was added by the
clock gating.

4 Release 1.2
=============

Commit f0d595d draws the M5 straps over the macros 0.216 um wide. The
kit's rule text reads "V4 must exactly be the same width as M5 along the
direction perpendicular to the M5 length" (``V4.M5.AUX.2``), and at that
width the grid generator takes the kit's wide M4-M5 via, whose cut bar is
as wide as the strap. The release 1.2 column is run 37, the layout of
commit 93a6793, whose sign-off DRC drew 36 windows: ``V4.M5.AUX.2`` is
gone, and the deck's V4 rules find nothing. ``ACTIVE.AUX.1`` (2 markers
in one window) and ``M3.A.1`` (3 markers) appear in the window reports,
and sign-off lists none of their markers. The other classes are those of
release 1.1.

5 Release 1.3
=============

The release 1.3 column is the release run, run 56, on the layout of commit
cf72324 (release commit ea9a741), whose sign-off DRC drew 36 windows
(``make drc-classes DRC_CLASSES_FROM=build/signoff/dorado/drc`` in its own
build folder). It lists markers in release 1.2's 15 classes and no other.
The window reports hold markers of two classes that release 1.2's did
not, ``M3.S.2`` and ``M3.S.6`` with one marker each, and sign-off lists
neither. ``ACTIVE.AUX.1`` is gone, and ``V4.M5.AUX.2`` stays gone. The
listed markers rise from 25,213 to 25,780, most on ``V5.M6.AUX.2`` (7,921
to 8,250) and ``LIG.LISD.S.7`` (374 to 604), while ``V2.M3.AUX.2``,
``M4.S.5`` and ``M8.W.2`` fall. The two
runs drew different windows, and the counts were not compared window by
window, so how much of the change comes from the draw and how much from
the layout was not established. The earlier candidate's release run
(run 49) listed 25,996 markers in the same 15 classes.

6 Release 1.4
=============

The release 1.4 column is run 65, ``signoff run --record`` at 1.0 GHz on
the metal-only ECO layout of commit 0711dd0, whose sign-off DRC drew 36
windows (the run record Release 1.4 as a metal-only ECO). It lists
markers in the same 15 classes as release 1.3, and the window reports hold
the same 25 classes. The count falls by one marker, in ``V5.M6.AUX.2``
(8,250 to 8,249 listed, 10,387 to 10,386 in all). Compared window by
window with run 54's reports, on the same base layers, every window holds
the same count but one, which lost that marker, so the draw appears to be
the same. Which wire of the eight rerouted nets removed it was not
traced.

7 Release 2.0
=============

The release 2.0 column is run 74, ``signoff run --record`` at 1.0 GHz with
commit c6100dd on run 70's layout, whose every layer is new, and its
sign-off DRC drew 36 windows (``scripts/drc_classes.py`` on run 74's DRC
folder). It lists markers in the same 15 classes as releases 1.2 to 1.4
and no other, and the window reports hold 24 classes. ``ACTIVE.AUX.1``
comes back with 4 markers in one window, none listed, and ``M3.S.2`` and
``M3.S.6`` are gone. The listed markers rise from 25,779 to 25,968, most on
``M1.S.2`` (1,842 to 2,014), ``LIG.S.4-5`` (1,760 to 1,886) and
``M4.S.5`` (857 to 979), while ``LIG.LISD.S.7`` (604 to 426) and
``V5.M6.AUX.2`` (8,249 to 8,114) fall. The grid's own classes
(``M8.S.6``, ``M8.S.8``, ``M8.W.2``, ``V7.M8.AUX.2``, ``V8.M8.EN.1``) and
``V2.M3.AUX.2`` read release 1.2's counts to the marker, so the draw
appears to hold release 1.2's windows of the grid. The windows were not
compared one by one, so how much of the change comes from the new cells
and wires and how much from the draw was not established.

8 Tall derivative
=================

The column of the tall derivative is run 89, ``signoff run --record`` of
``signoff/dorado_tall.toml`` on the layout of commit c060363, whose
sign-off DRC drew 36 of the new die's 176 windows (``scripts/drc_classes.py``
on run 89's DRC folder). It lists markers in the same 15 classes as
releases 1.2 to 2.0 and no other, 25,174 in all. The window reports hold
one class that release 2.0's did not, ``M6.W.5`` with 2 markers in one
window, and sign-off lists neither of them. ``V8.M8.EN.1`` rises from 35
to 158 markers in the reports, none listed, on the derivative's M8 bands,
which stand two rails lower than the released block's. The die and the
draw differ from release 2.0's, so the counts were not compared window by
window.

9 Open
======

The stock grid's own vias still break the same kind of rule on V2, V5 and
V7 (``V2.M3.AUX.2``, ``V5.M6.AUX.2``, ``V7.M8.AUX.2``). Sign-off counts
those classes among the stock blocks' and does not judge them.
