.. ==========================================================================
.. drc_draws.rst
.. Sign-off DRC on further draws of windows
.. ==========================================================================

================================================
Runs 22 to 113: DRC on further draws of windows
================================================

1 Method
========

Sign-off's drc check runs the flow's KLayout deck on a draw of the die's
10 um windows, 36 of its 176 windows on this die. Every whole run up to run
21 checked the default draw. ``make drc-draws`` runs the drc check alone
with ``--seed 1`` to ``--seed 4``, each in a folder of its own under
``build/drc_draws``, and ``scripts/drc_windows.py`` places each draw's
window clips on the die's grid of windows and counts the windows that the
draws and the last whole run checked together. The script fails when a
draw's clips fall on fewer windows than the draw's note names, which it
did twice while the way of placing a clip was being settled, once for a
window over a macro whose clip held a single cell fragment.

2 Result
========

Run 22 ran the four draws on the GDS of commit 8ff368a (sha256 prefix
a3c89ef125af3a58), the layout that run 21 judged. The draws are listed
below with the default draw of run 21.

================  ========  ==========  ====================  =============
Draw              Windows   Violations  Stock-class markers   Stock classes
================  ========  ==========  ====================  =============
Default (run 21)  36        0           23,318                16
Seed 1            36        0           24,294                16
Seed 2            36        0           24,695                16
Seed 3            36        0           23,789                16
Seed 4            36        0           24,299                15
================  ========  ==========  ====================  =============

Together the five draws checked 102 distinct windows of the die's 176
(58%), and none found a marker outside the classes that stock blocks break
too. Those classes are not judged by sign-off and were not reviewed here.
The 16 classes seen are GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3,
M4.S.4, M4.S.5, M5.S.5, M8.S.6, M8.S.8, M8.W.2, V0.S.1, V2.M3.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2. Run 13's default draw had 15
classes. The per-class counts of run 13 were not kept, so which class is
new was not established. V4.M5.AUX.2 and M5.S.5 are the classes that the
M5 straps over the macros could add to.

3 Run 24: the release build
===========================

Run 24 repeated the draws on the build of the release run (run 23), from a
clean checkout of commit ce57642, whose layout equals that of run 22.
Seeds 1 to 4 gave the same windows and the same marker counts as in run 22,
and seeds 5 to 8 were added, as listed below.

================  ========  ==========  ====================  =============
Draw              Windows   Violations  Stock-class markers   Stock classes
================  ========  ==========  ====================  =============
Seed 5            36        0           23,597                16
Seed 6            36        0           23,761                16
Seed 7            36        0           22,961                16
Seed 8            36        0           23,886                16
================  ========  ==========  ====================  =============

The default draw and seeds 1 to 8 together checked 124 distinct windows of
the die's 176 (70%), and none found a marker outside the stock classes.

4 Run 32: release 1.1
=====================

Run 32 ran the draws of seeds 1 to 8 on the build of release 1.1's release
run (run 31), from a clean checkout of commit f17ecc6. The gated layout
weights the draw differently, so its windows are not those of run 24.

================  ========  ==========  ====================  =============
Draw              Windows   Violations  Stock-class markers   Stock classes
================  ========  ==========  ====================  =============
Default (run 31)  36        0           25,246                16
Seed 1            36        0           26,420                15
Seed 2            36        0           25,829                16
Seed 3            36        0           25,171                16
Seed 4            36        0           25,922                16
Seed 5            36        0           25,383                16
Seed 6            36        0           25,580                16
Seed 7            36        0           23,798                16
Seed 8            36        0           25,460                16
================  ========  ==========  ====================  =============

Together the nine draws checked 126 distinct windows of the die's 176
(72%), and none found a marker outside the stock classes. The class that
release 1.0 added against run 13, V4.M5.AUX.2, was since traced to the
vias of the M5 straps over the macros (``runs/drc_classes.rst``).

5 Run 41: release 1.2
=====================

Run 41 ran the draws of seeds 1 to 8 on the release 1.2 layout (commit
93a6793, the build that runs 37 to 39 judged), with the default draw of
run 39, as listed below.

================  ========  ==========  ====================  =============
Draw              Windows   Violations  Stock-class markers   Stock classes
================  ========  ==========  ====================  =============
Default (run 39)  36        0           25,213                15
Seed 1            36        0           26,759                15
Seed 2            36        0           26,343                15
Seed 3            36        0           25,509                15
Seed 4            36        0           25,994                15
Seed 5            36        0           26,256                15
Seed 6            36        0           25,839                15
Seed 7            36        0           24,371                15
Seed 8            36        0           25,749                14
================  ========  ==========  ====================  =============

Together the nine draws checked 126 distinct windows of the die's 176
(72%), and none found a marker outside the stock classes. No draw has a
``V4.M5.AUX.2`` marker, listed or not, since the M5 straps over the macros
take the kit's wide via (``runs/drc_classes.rst``). Seed 8 lists no
``GATE.S.1`` marker in its windows.

6 Run 50: the first release 1.3 candidate
=========================================

Run 50 ran ``make drc-draws DRC_SEEDS="1 2 3 4 5 6 7 8"`` in run 49's
own checkout and build folder, on the GDS of the candidate commit
9c53080, with the default draw of run 49's whole sign-off run. Its DEF
equals that of run 47 and of a rebuild of commit 0739c32 to the byte, and
KLayout's layout comparison finds the GDS files equal. The draws are
listed below::

    build/signoff/dorado: pass, 36 windows, 0 violations, 25996 stock markers
    ...
    together: 125 distinct windows of the die's 176 (71%)

================  ========  ==========  ====================  =============
Draw              Windows   Violations  Stock-class markers   Stock classes
================  ========  ==========  ====================  =============
Default (run 49)  36        0           25,996                15
Seed 1            36        0           26,987                15
Seed 2            36        0           27,595                15
Seed 3            36        0           25,891                14
Seed 4            36        0           26,581                14
Seed 5            36        0           26,795                15
Seed 6            36        0           26,376                15
Seed 7            36        0           24,958                15
Seed 8            36        0           27,027                15
================  ========  ==========  ====================  =============

Together the nine draws checked 125 distinct windows of the die's 176
(71%), one fewer than release 1.2's nine, and none found a marker outside
the stock classes. Seeds 3 and 4 list no ``GATE.S.1`` marker in their
windows. No draw has a ``V4.M5.AUX.2`` marker. Release 1.2's draws (run 41)
ran on the main build of its layout, and these on the candidate's release
run's own database. The register pin slew limit then changed the layout,
and run 57 (section 7) drew again on the final release run's database.

7 Run 57: release 1.3
=====================

Run 57 ran ``make drc-draws DRC_SEEDS="1 2 3 4 5 6 7 8"`` in the release
run's own checkout and build folder, on the GDS of release run 56 (commit
ea9a741, the layout of commit cf72324), with the default draw of run 56's
whole sign-off run::

    build/signoff/dorado: pass, 36 windows, 0 violations, 25780 stock markers
    ...
    together: 125 distinct windows of the die's 176 (71%)

================  ========  ==========  ====================  =============
Draw              Windows   Violations  Stock-class markers   Stock classes
================  ========  ==========  ====================  =============
Default (run 56)  36        0           25,780                15
Seed 1            36        0           26,431                15
Seed 2            36        0           26,954                15
Seed 3            36        0           25,273                15
Seed 4            36        0           26,153                15
Seed 5            36        0           26,117                15
Seed 6            36        0           25,628                15
Seed 7            36        0           24,397                15
Seed 8            36        0           26,477                15
================  ========  ==========  ====================  =============

Together the nine draws checked 125 distinct windows of the die's 176
(71%), and none found a marker outside the stock classes. No draw has a
``V4.M5.AUX.2`` marker. The draws ran on the release run's own database,
which closes finding 4 of the release 1.2 review.

8 Run 67: release 1.4
=====================

Run 67 ran ``make drc-draws DRC_SEEDS="1 2 3 4 5 6 7 8"`` in the release
run's own checkout and build folder, on the GDS of release run 66 (commit
fe82e9f), with the default draw of run 66's whole sign-off run. Release
1.4 changes eight nets, whose wires reach 13 windows (``make
eco-windows``, the ECO record), and eight draws checked 10 of them. Seeds
9 to 22 then ran with the same command as the make rule
(``signoff run signoff/dorado.toml --only drc --seed N -j 2``), each in a
folder of its own under ``build/drc_draws``, and ``make drc-draws
DRC_SEEDS="$(seq 1 22)"`` repeats them all. ``scripts/drc_windows.py``
read the 23 draws together::

    build/signoff/dorado: pass, 36 windows, 0 violations, 25779 stock markers
    ...
    together: 147 distinct windows of the die's 176 (84%)
    targets: 11 of the 13 listed windows checked; not checked: (1, 3) (1, 4)

The draws are listed below.

================  ========  ==========  ====================  =============
Draw              Windows   Violations  Stock-class markers   Stock classes
================  ========  ==========  ====================  =============
Default (run 66)  36        0           25,779                15
Seed 1            36        0           26,431                15
Seed 2            36        0           26,954                15
Seed 3            36        0           25,273                15
Seed 4            36        0           26,153                15
Seed 5            36        0           26,112                15
Seed 6            36        0           25,623                15
Seed 7            36        0           24,397                15
Seed 8            36        0           26,477                15
Seed 9            36        0           25,503                15
Seed 10           36        0           25,333                14
Seed 11           36        0           25,706                15
Seed 12           36        0           25,412                14
Seed 13           36        0           26,388                15
Seed 14           36        0           24,811                14
Seed 15           36        0           25,930                15
Seed 16           36        0           25,034                15
Seed 17           36        0           25,400                15
Seed 18           36        0           26,136                14
Seed 19           36        0           25,796                14
Seed 20           36        0           25,631                14
Seed 21           36        0           24,953                14
Seed 22           36        0           26,685                15
================  ========  ==========  ====================  =============

No draw found a marker outside the 15 stock classes of release 1.3, and
seeds 1 to 4, 7 and 8 found the same counts as in run 57. Seeds 5 and 6
found five markers fewer each, in classes that were not compared, since
run 57's folders were not kept. The default draw found one fewer, in
``V5.M6.AUX.2`` (the DRC class table). The two windows that no draw
reached, (1, 3) and (1, 4), lie wholly over the overlap buffer, where
``eco_next0`` runs on M6 and M5 above the macro. Windows over macros are
drawn less often, but not never: 26 windows that macros cover by more
than half were checked. Those two stay unchecked by DRC.

9 Run 76: release 2.0
=====================

Run 76 ran ``make drc-draws`` with seeds 1 to 8 (the rule's default now)
in the build folder of release run 75, on its GDS of commit c6100dd, four
draws side by side, in 1,424 s. Release 2.0 lays every layer again, so no
window list of changed nets applies. ``scripts/drc_windows.py`` read the
nine draws together::

    build/signoff/dorado: pass, 36 windows, 0 violations, 25968 stock markers
    ...
    together: 126 distinct windows of the die's 176 (72%)

The draws are listed below, each with the number of rule classes that
its violation list names.

================  ========  ==========  ====================  =============
Draw              Windows   Violations  Stock-class markers   Stock classes
================  ========  ==========  ====================  =============
Default (run 75)  36        0           25,968                15
Seed 1            36        0           26,484                15
Seed 2            36        0           26,875                14
Seed 3            36        0           26,094                14
Seed 4            36        0           26,406                15
Seed 5            36        0           26,706                15
Seed 6            36        0           26,656                14
Seed 7            36        0           25,215                14
Seed 8            36        0           26,590                15
================  ========  ==========  ====================  =============

No draw found a marker outside the stock classes. The counts differ from
run 67's draws of the same seeds, since the layout and so every window's
contents changed.

10 Run 81: release 2.0, every window
====================================

Run 81 drew further windows on the build of release run 75 (commit
c6100dd), to check every one of the die's 176 windows at least once. The
GDS and DEF of that build were copied into a worktree's own build folder
(sha256 prefixes 8fad9205142a4a7b and 87d55390a0b85d7d, the inputs that
run 76's draws recorded), since ``make drc-draws`` would have rebuilt the
layout first. Each seed then ran the make rule's command, ``signoff run
signoff/dorado.toml --only drc --seed N -j 2``, in a folder of its own
under ``build/drc_draws``, three side by side beside another sign-off
run. Seeds 9 to 47 ran in 13 batches of three, each draw in 529 to 710 s
(611 s on average), 8,802 s from the first start to the last end.
``scripts/drc_windows.py`` read the default draw of run 75, run 76's seeds
1 to 8 and the 39 new seeds together::

    /var/cache/dorado-rel20/signoff/dorado: pass, 36 windows, 0 violations, 25968 stock markers
    ...
    build/drc_draws/seed47: pass, 36 windows, 0 violations, 24840 stock markers
    together: 154 distinct windows of the die's 176 (88%)

The new draws are listed below, each with the number of rule classes that
its violation list names. The default draw and seeds 1 to 8 are those of
section 9.

================  ========  ==========  ====================  =============
Draw              Windows   Violations  Stock-class markers   Stock classes
================  ========  ==========  ====================  =============
Seed 9            36        0           25,324                15
Seed 10           36        0           25,994                15
Seed 11           36        0           25,936                15
Seed 12           36        0           25,707                15
Seed 13           36        0           26,030                14
Seed 14           36        0           25,338                14
Seed 15           36        0           26,296                15
Seed 16           36        0           25,358                15
Seed 17           36        0           26,855                14
Seed 18           36        0           26,443                15
Seed 19           36        0           25,750                15
Seed 20           36        0           25,539                14
Seed 21           36        0           26,248                14
Seed 22           36        0           27,429                14
Seed 23           36        0           24,438                15
Seed 24           36        0           24,509                15
Seed 25           36        0           26,034                15
Seed 26           36        0           27,402                14
Seed 27           36        0           26,670                14
Seed 28           36        0           25,103                15
Seed 29           36        0           26,355                15
Seed 30           36        0           26,719                15
Seed 31           36        0           25,726                14
Seed 32           36        0           26,901                14
Seed 33           36        0           25,628                15
Seed 34           36        0           25,292                14
Seed 35           36        0           25,863                15
Seed 36           36        0           24,516                14
Seed 37           36        0           26,538                15
Seed 38           36        0           25,754                14
Seed 39           36        0           25,242                14
Seed 40           36        0           26,905                15
Seed 41           36        0           26,288                15
Seed 42           36        0           25,967                15
Seed 43           36        0           27,090                15
Seed 44           36        0           25,476                14
Seed 45           36        0           25,051                14
Seed 46           36        0           25,566                15
Seed 47           36        0           24,840                15
================  ========  ==========  ====================  =============

Every draw passed, and none found a violation. The violation lists name
the 15 stock classes of release 2.0's column in ``runs/drc_classes.rst``
and no other; the 16 draws with 14 classes have no ``GATE.S.1`` marker in
their windows. The window reports (``scripts/drc_classes.py``) hold the
same 24 classes as run 74's, none of them new.

The count of windows checked rose from run 76's 126 to 133 after seed 11,
142 after seed 17, 149 after seed 23, 151 after seed 29, 152 after seed
35, 153 after seed 44 and 154 after seed 47, and seeds 30 to 47 together
added three. 22 windows stay unchecked, and every one lies over a macro,
which covers 79% to 100% of it: (0, 0) to (0, 3), (1, 0) to (1, 4), (2, 0)
to (2, 2) and (2, 4) over the overlap buffer's memory, and (5, 8) to
(5, 10), (8, 9), (9, 8) to (9, 10), (10, 7) and (10, 10) over the tap
memories of FIR lanes 0 to 2. Of the 53 windows that macros cover by more
than half, 31 were checked, 20 of them by the new seeds.

The draw favours the windows with the most signal wiring, as the record
of the DRC classes notes, and in 48 draws it reached none of these 22. Each
holds few or no signal shapes, only the macros' M5 straps and the M8 and M9
mesh over the macro, and more seeds in order were drawn until three
batches of three together added at most one window. The 22 windows stay
unchecked by DRC and are listed here. DRC on the macros' own layout is out
of reach in any case, since the kit has no GDS for them.

11 Run 91: the tall derivative
==============================

Run 91 drew seeds 1 to 22 of sign-off's DRC, two and then three at a time,
on the tall derivative's GDS of release run 90 (commit c70cd21, layout
equal to run 89's), copied into a build folder of its own, with
``signoff/dorado_tall.toml``. The die of 104.49 x 155.25 um has 176
windows of about 10 um as well, 11 across and 16 up. The draws are listed
below with the default draw of run 90.

================  ========  ==========  ====================
Draw              Windows   Violations  Stock-class markers
================  ========  ==========  ====================
Default (run 90)  36        0           25,174
Seed 1            36        0           25,777
Seed 2            36        0           26,406
Seed 3            36        0           24,579
Seed 4            36        0           25,136
Seed 5            36        0           25,217
Seed 6            36        0           25,875
Seed 7            36        0           24,706
Seed 8            36        0           25,976
Seed 9            36        0           25,306
Seed 10           36        0           25,211
Seed 11           36        0           24,740
Seed 12           36        0           25,957
Seed 13           36        0           25,816
Seed 14           36        0           26,139
Seed 15           36        0           24,696
Seed 16           36        0           24,942
Seed 17           36        0           25,140
Seed 18           36        0           25,608
Seed 19           36        0           25,756
Seed 20           36        0           24,939
Seed 21           36        0           25,884
Seed 22           36        0           25,033
================  ========  ==========  ====================

Every draw passed, so no marker fell outside the stock classes. Together
the 23 draws checked 137 windows of the 176 (78%). The count rose to 122
after seed 10, 129 after seed 13, 135 after seed 19 and 137 after seed 22.
The 39 windows left are listed below (column, row from the south-west
corner).

* Over the overlap buffer: (0, 0) to (0, 4), (1, 0) to (1, 3), (2, 0) to
  (2, 2), (2, 4) and (3, 0).
* Over the accumulator banks: (5, 1), (5, 3), (7, 0) to (7, 2), (8, 0) to
  (8, 2), (10, 0), (10, 2) and (10, 3).
* Over the tap banks along the north edge: (1, 12) to (1, 14), (4, 15),
  (5, 12), (5, 15), (6, 12) to (6, 15), (9, 13), (9, 15), (10, 13) and
  (10, 15).

Every one lies over a macro, which covers 43% to 100% of it, and the draw
seldom picks such a window, as release 2.0's 48 draws showed (run 81). The
last nine draws added eight windows, all of them over macros. The draws
stopped at seed 22 for the release's time, so the 39 windows stay
unchecked by DRC.

Run 88 had drawn the default and seeds 1 to 36 on the derivative's GDS of
run 87's layout (commit 2839c0a's flow, before the 12 ps hold margin, GDS
SHA-256 3ff55cc9cc1bd5f5), two at a time: 149 windows of the 176, no
violation and no marker listed outside the stock classes. Its 27 windows
left lie over macros too. That layout differs from the release one by the
hold buffers of the margin and their wires, so its windows are not counted
with run 91's. Its window reports hold markers of ``M6.W.5``, ``M2.S.2``
and ``M2.S.6`` in the margin that each clip keeps around its window, where
the clip cuts a wire or via off from the metal that it joins in the full
layout; sign-off listed none of them, and the reports of the windows that
hold those places show no such marker.

12 Run 113: the paired derivative
=================================

Run 113 drew seeds 1 to 16 of sign-off's DRC, three at a time, on the
paired derivative's GDS of run 111's layout in the working build, with
``signoff/dorado_paired.toml`` (``make VARIANT=paired drc-draws``), while
release run 112 ran. Release run 112 rebuilt the same DEF (SHA-256
906c1a7f97b6b90c). The die has the tall derivative's 176 windows. The
draws are listed below with the default draw of run 111.

==================  ========  ==========  ====================
Draw                Windows   Violations  Stock-class markers
==================  ========  ==========  ====================
Default (run 111)   36        0           25,347
Seed 1              36        0           24,526
Seed 2              36        0           26,006
Seed 3              36        0           25,207
Seed 4              36        0           25,032
Seed 5              36        0           25,717
Seed 6              36        0           25,367
Seed 7              36        0           25,819
Seed 8              36        0           25,418
Seed 9              36        0           25,062
Seed 10             36        0           25,065
Seed 11             36        0           24,490
Seed 12             36        0           25,098
Seed 13             36        0           24,966
Seed 14             36        0           24,839
Seed 15             36        0           24,446
Seed 16             36        0           25,246
==================  ========  ==========  ====================

Together the draws checked 125 of the 176 windows (71%), with no violation
and no marker outside the stock classes. Each of the 51 windows left lies
partly over a macro, which covers 8% to 100% of it, as in the tall
derivative.

13 Not run
==========

51 of the paired derivative's 176 windows, each partly over a macro, were
checked by none of its 17 draws (run 113), 39 of the tall derivative's 176
windows, all over macros, by none of its 23 draws (run 91), 22 of release 2.0's 176 by none of its 48 draws
(run 81), 50 by none of its first nine (run 76),
29 by none of release 1.4's 23 draws, 51
by none of release 1.3's, 50 by none of release 1.2's, 50 by none of release 1.1's and 52 by none of
release 1.0's. The macros are black boxes in every draw, because the kit
has no GDS for them.
