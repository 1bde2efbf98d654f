.. ==========================================================================
.. release.rst
.. Release runs of releases 3.0, 2.2, 2.1, 2.0, 1.4, 1.3, 1.2, 1.1 and 1.0
.. ==========================================================================

====================================================================
Runs 114, 112, 104, 90, 75, 66, 56, 49, 40, 31 and 23: release runs
====================================================================

1 Release 3.0 (run 114)
=======================

Run 114 rebuilt commit 50453ba in the same way as run 112 (section 2) and
took 5,202 s for ``make signoff``, with a CI run beside it, exiting with
code 0. It then ran ``signoff run --release`` for each configuration on
the same build (468, 459, 439 and 408 s). The release commit differs from run 112's
in the hand-off SDCs, which now leave out the layout tool's header lines,
in the derivative's committed SDCs to match, and in documents; RTL,
netlists, layouts and the other views are the same.

The base, release 1.4's layout and the tall derivative were rebuilt equal
to their release DEFs, the paired derivative's DEF equals runs 111 and
112's (SHA-256 906c1a7f97b6b90c), every figure equals its record, and all
154 of the project's own check lines passed as in run 112, with the
paired netlist's proof and its twin. ``make signoff`` and the
``--release`` runs ended as below::

    SIGNOFF PASS dorado: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_1100: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_tall: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dorado_paired: 32 passed; not applicable: antenna, levels

2 Earlier release 3.0 candidate (run 112)
=========================================

Run 112 rebuilt commit 1819a0d from a fresh clone with the build folder
linked to an empty directory, the locked files in place beside the
checkout and an empty home folder, and ran ``make signoff`` as run 104 did,
now with the paired derivative's synthesis, layout, GDS and views in
``build/paired``, release 2.1's frame for its frozen check, its sign-off,
its netlist's proof against its RTL with the twin, the M6 count with its
twin, its own checks and read-back, and the tall digest's twin. It took
5,383 s, with a CI run and the DRC draws of run 113 beside it, and exited
with code 0. It then ran ``signoff run --release`` for each configuration
on the same build, one after the other, each with a folder of its own
(450, 445, 419 and 449 s).

The base, release 1.4's layout and the tall derivative were rebuilt equal
to their release DEFs, and the paired derivative's DEF equals run 111's
(SHA-256 906c1a7f97b6b90c). ``make signoff`` ended as below in the four
configurations, and the faults check caught every planted fault in each,
the partner write-back fault in the paired one. All 154 of the project's
own check lines passed: 32 for each configuration, 4 refusals of bad views
for each (whose ``FAIL`` lines are the expected refusals), and the base
netlist, base, release 1.4, tall, tall twin, patch-tap, the paired
netlist's twin, whose proof against the faulty RTL ended not equivalent
(exit code 1), and the M6 count's two lines and twin::

    pass base: build/base/dorado.def equals the release DEF (SHA-256 87d55390a0b85d7d), 152906 placed instances
    pass release14: build/release14/build/final/dorado.def equals the release DEF (SHA-256 6b718c0aa0cebaeb), 149531 placed instances
    pass tall: build/tall/final/dorado.def equals the release DEF (SHA-256 12c9a09f66f0ef11), 158523 placed instances
    pass tall_bad: rejected tests/cases/base_cell_moved.py
    equiv: netlist equal to the sources of rtl/paired/files.f with scan_en at 0 (mode replace)
    SIGNOFF PASS dorado: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_1100: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_tall: 31 passed; not applicable: frozen, antenna, levels
    PASS  faults       3 of 3 items passed, 62 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado_paired: 32 passed; not applicable: antenna, levels

The paired derivative's read-back gave the figures of the build between
runs 109 and 111 at every corner, for example::

    pass views_lef_lib: FF, 261 pins of dorado.lef matched in dorado_FF.lib and u_dorado, block placed, clock balanced to +4.5 ps (+60.7 ps unbalanced); into the block setup 604.7 ps, hold 63.6 ps; out of it setup 812.6 ps, hold 25.9 ps; hold bar 0.0 ps met

Every figure of the four configurations equals its record in
``runs/signoff.csv``. The ``--release`` runs, which apply the release bars
and allow nothing open, ended the same way::

    SIGNOFF PASS dorado: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_1100: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_tall: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dorado_paired: 32 passed; not applicable: antenna, levels

3 Release 2.2 (run 104)
=======================

Run 104 rebuilt commit 30f3e85 from a fresh clone with the build folder
linked to an empty directory, the locked files in place beside the
checkout and an empty home folder, and ran ``make signoff`` as run 90 did,
now with ``make check-views-bad`` after each configuration's read-back. It
took 3,667 s, with a CI run beside it, and exited with code 0. It then ran
``signoff run --release`` for each configuration on the same build, one
after the other, each with a folder of its own (412, 398 and 385 s).

The base and release 1.4's layout were rebuilt equal to their release
DEFs, the derivative's DEF equals runs 89 and 90's (SHA-256
12c9a09f66f0ef11), and ``make signoff`` ended as below in the three
configurations. The bench check ran the new checks and the
``backpressure`` run, and the faults check caught both planted faults in
each configuration. All 112 of the project's own check lines passed: 32
for each configuration as in run 90, 4 refusals of bad views for each
(whose ``FAIL`` lines are the expected refusals), and the base netlist,
base, release 1.4 and patch-tap lines::

    pass base_netlist: base/dorado.synth.v equals build/synth/dorado.synth.v after the header (2 and 1 comment lines), 205425 lines
    pass base: build/base/dorado.def equals the release DEF (SHA-256 87d55390a0b85d7d), 152906 placed instances
    pass release14: build/release14/build/final/dorado.def equals the release DEF (SHA-256 6b718c0aa0cebaeb), 149531 placed instances
    PASS  faults       2 of 2 items passed, 34 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_1100: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_tall: 31 passed; not applicable: frozen, antenna, levels

The balanced read-back gave the figures of run 98 at every corner, for
example in the derivative::

    pass views_lef_lib: FF, 261 pins of dorado.lef matched in dorado_FF.lib and u_dorado, block placed, clock balanced to +5.2 ps (+61.4 ps unbalanced); into the block setup 606.9 ps, hold 64.9 ps; out of it setup 785.5 ps, hold 21.8 ps; hold bar 0.0 ps met

Every figure of the three configurations equals its record in
``runs/signoff.csv``. The ``--release`` runs, which apply the release bars
and allow nothing open, ended the same way::

    SIGNOFF PASS dorado: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_1100: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_tall: 31 passed; not applicable: frozen, antenna, levels

4 Release 2.1 (run 90)
======================

Run 90 rebuilt commit c70cd21 from a fresh clone with the build folder
linked to an empty directory, the locked files in place beside the
checkout and an empty home folder, and ran ``make signoff``: synthesis of
the RTL and the base netlist's check against it, release 2.0's layout from
the floorplan to the final database with its digest check, the GDS and the
views, release 1.4's layout from its own commit, the tall derivative's
layout, GDS and views in ``build/tall``, then for each of the three
configurations the whole sign-off run, ``make checks`` and ``make
check-views`` against its period. It took 4,837 s, with DRC draws of other
runs beside it, and exited with code 0. It then ran ``signoff run
--release`` for each configuration on the same build, one after the other,
each with a folder of its own (678, 637 and 615 s).

The base and release 1.4's layout were rebuilt equal to their release
DEFs, and ``make signoff`` ended as below in the three configurations. All
96 of the project's own check lines and read-backs (32 for each
configuration) passed::

    pass base_netlist: base/dorado.synth.v equals build/synth/dorado.synth.v after the header (2 and 1 comment lines), 205425 lines
    pass base: build/base/dorado.def equals the release DEF (SHA-256 87d55390a0b85d7d), 152906 placed instances
    pass release14: build/release14/build/final/dorado.def equals the release DEF (SHA-256 6b718c0aa0cebaeb), 149531 placed instances
    SIGNOFF PASS dorado: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_1100: 32 passed; not applicable: antenna, levels
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado_tall: 31 passed; not applicable: frozen, antenna, levels

The derivative's DEF equals run 89's (SHA-256 12c9a09f66f0ef11), and the
figures of all three configurations equal their records in
``runs/signoff.csv``. Among the derivative's own checks, the start, the
hold buffers, the tightest clock slew and the scan order read::

    pass utilization: start 55.5% (target 56.0 +- 1.0), final 62.5% by the specification's definition, 71.0% by sign-off's count; cells 4998 then 5631 um2 over 9010 um2
    pass hold_buffers: 1.88% of the cell area (under 8%): 1389 buffers of 104.2 um2 (1382 named hold, 1386 delay cells) in 5548.4 um2 of cells without taps, fillers and macros
    pass clock_slew: func SS: 8013 pins of the tree to 6927 registers and macros, worst 62.3 ps at clkbuf_leaf_4_clk/A, limit 75 ps, 0 over
    pass scan_order: views/tall/dorado_scan_order.txt equals the chains of build/tall/final/dorado.def

The ``--release`` runs, which apply the release bars and allow nothing
open, ended the same way::

    SIGNOFF PASS dorado: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_1100: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dorado_tall: 31 passed; not applicable: frozen, antenna, levels

5 Release 2.0 (run 75)
======================

Run 75 rebuilt commit c6100dd from a fresh clone with the build folder
linked to an empty directory, the locked files in place beside the
checkout and an empty home folder, and ran ``make signoff``: synthesis of
the RTL, every layout stage from the floorplan to the final database, the
GDS and the views, release 1.4's layout from its own commit (``make
release14``) with its digest check, then for each configuration the whole
sign-off run, ``make checks`` and ``make check-views`` against its period.
It took 3,311 s, with a CI run of the next commit and the documents' work
beside it, and exited with code 0. It then ran ``signoff run --release``
for each configuration on the same build, each with a folder of its own,
side by side.

Release 1.4's layout was rebuilt equal to release run 66's DEF, and ``make
signoff`` ended as below in the two configurations. All 64 of the
project's own check lines and read-backs (32 for each clock) passed::

    pass release14: build/release14/build/final/dorado.def equals the release DEF (SHA-256 6b718c0aa0cebaeb), 149531 placed instances
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 174 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 32 passed; not applicable: antenna, levels
    PASS  frozen       3 of 3 items passed, 170 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado_1100: 32 passed; not applicable: antenna, levels

The lock holds the bench, the model and the two limits files again, with
the bench's locked pending row ``*``. ``frozen`` holds the layout's pins,
pin order and outline to release 1.4's rebuilt layout in both
configurations. Among the own checks, the start, the hold buffers, the
tightest clock slew and the scan order read::

    pass utilization: start 56.4% (target 56.0 +- 1.0), final 63.8% by the specification's definition, 71.1% by sign-off's count; cells 4998 then 5649 um2 over 8859 um2
    pass hold_buffers: 1.38% of the cell area (under 8%): 1006 buffers of 76.7 um2 (1000 named hold, 993 delay cells) in 5566.3 um2 of cells without taps, fillers and macros
    pass clock_slew: func SS: 7993 pins of the tree to 6927 registers and macros, worst 59.4 ps at clkbuf_leaf_3_clk/A, limit 75 ps, 0 over
    pass scan_order: views/dorado_scan_order.txt equals the chains of build/final/dorado.def

The ``--release`` runs, which apply the release bars and allow nothing
open, ended the same way, and their ``rtl`` checks also rested 71
points::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 190 s
    SIGNOFF PASS dorado: 32 passed; not applicable: antenna, levels
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 200 s
    SIGNOFF PASS dorado_1100: 32 passed; not applicable: antenna, levels

The rebuilt final DEF (SHA-256 87d55390a0b85d7d) and synthesized netlist
equal those of runs 70 and 74 in the main checkout to the byte, and every
figure of both sign-off reports equals run 74's but the simulator's run
time, as listed below. ``rtl`` rests 71 of 21,877 compare points on random
cycles in both configurations, the gradient lanes' product bits, as in run
74.

=====================================  ====================  ====================
Figure                                 1.0 GHz               1.1 GHz grade
=====================================  ====================  ====================
Setup, SS, func                        +123.1 ps             +32.1 ps
Hold, FF                               +7.6 ps               +7.6 ps
Clock skew, port-register skew shift   23.1 ps, 12.4 ps      23.1 ps, 12.4 ps
Static drop, worst rail                1.74%                 1.84%
Power, TT                              37.47 mW              39.58 mW
Routed wire length                     286,487 um            286,487 um
Standard-cell area, without taps       5,566 um2             5,566 um2
Stock DRC markers, other markers       25,968, 0             25,968, 0
=====================================  ====================  ====================

.. drc draws of run 76

6 Release 1.4 (run 66)
======================

Run 66 rebuilt commit fe82e9f from a fresh clone with the build folder
linked to an empty directory, the locked files in place beside the
checkout and an empty home folder, and ran ``make signoff``: synthesis of
the 1.4 RTL, the base layout from release 1.3's committed netlist, the
base's digest check against release run 56's DEF, the metal-only ECO, the
GDS and the views, then for each configuration the whole sign-off run,
``make checks`` and ``make check-views`` against its period. It took
2,656 s, with the documents' work beside it, and exited with code 0. It
then ran ``signoff run --release`` for each configuration on the same
build, each with a folder of its own.

The base check passed before the ECO started, and ``make signoff`` ended
as below in the two configurations. All 62 of the project's own check
lines and read-backs (31 for each clock) passed::

    pass base: build/base/dorado.def equals the release DEF (SHA-256 1fdfe5b25a24bb6c), 149531 placed instances
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 180 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 32 passed; not applicable: antenna, levels
    PASS  frozen       3 of 3 items passed, 148 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado_1100: 32 passed; not applicable: antenna, levels

The lock now holds the two limits files alone, since the bench and the
model changed in this release. ``frozen`` holds the layout to the rebuilt
base in both configurations: no cell added, removed, resized or moved,
and eight nets rerouted. Among the own checks, the start, the spare cells, the
macros' clock lead and the tightest clock slew read::

    pass utilization: start 56.4% (target 56.0 +- 1.0), final 66.2% by the specification's definition, 72.5% by sign-off's count; cells 4999 then 5866 um2 over 8859 um2
    pass spares: 504 spares in 24 groups (48 flip-flops on 27 clock nets) as at place; worst reach 16.2 um (rebuffer3568, limit 20.0) over 38694 cells; 2 wired by the ECO, 502 free
    pass macro_lead: 13 macro clock pins lead by 37.2 to 45.6 ps, aim 40 +/- 8.0 ps, 0 off
    pass clock_slew: func SS: 8193 pins of the tree to 6927 registers and macros, worst 72.5 ps at clkbuf_leaf_2__07685_/A, limit 75 ps, 0 over

The ``--release`` runs, which apply the release bars and allow nothing
open, ended the same way::

    PASS  rebuilt      4 of 4 items passed, 1 s
    SIGNOFF PASS dorado: 32 passed; not applicable: antenna, levels
    PASS  rebuilt      4 of 4 items passed, 1 s
    SIGNOFF PASS dorado_1100: 32 passed; not applicable: antenna, levels

The rebuilt final DEF and synthesized netlist equal those of run 65 in
the main checkout to the byte, and every figure of both sign-off reports
equals run 65's but the simulator's run time, as listed below. ``rtl``
rested 652 of 21,877 compare points on random cycles at 1.0 GHz and 68 at
the grade, on the same netlist, the reverse of run 65. The count does not
follow the configuration. The check's third proof round is stopped after
120 s times the configuration's patience, and a stopped round rests all
652 points without a note. The load of a whole run decides whether the
round ends in time (run 71, the run record of release 2.0's base respin).

=====================================  ====================  ====================
Figure                                 1.0 GHz               1.1 GHz grade
=====================================  ====================  ====================
Setup, SS, func                        +126.0 ps             +35.0 ps
Hold, FF                               +6.9 ps               +6.9 ps
Clock skew, port-register skew shift   29.0 ps, 16.0 ps      29.0 ps, 16.0 ps
Static drop VDD, VSS                   1.82%, 1.81%          1.93%, 1.93%
Power, TT                              37.51 mW              39.62 mW
Routed wire length                     289,037 um            289,037 um
Standard-cell area                     5,784 um2             5,784 um2
Cells added, removed, resized, moved   0                     0
Nets rerouted                          8                     8
=====================================  ====================  ====================

``make drc-draws`` with seeds 1 to 8 ran in the release run's own build
folder afterwards (run 67, the DRC draw record).

7 Release 1.3 (run 56)
======================

Run 56 rebuilt commit ea9a741 from a fresh clone with the build folder
linked to an empty directory, the locked files in place beside the
checkout and an empty home folder, and ran ``make signoff``: synthesis,
every layout stage, the GDS and the views, then for each configuration the
whole sign-off run, ``make checks`` and ``make check-views`` against its
period. It took 2,703 s, with the documents' work beside it, and exited
with code 0. It then ran ``signoff run --release`` for each configuration
on the same build, each with a folder of its own.

``make signoff`` ended as below in the two configurations, and all 62 of
the project's own check lines and read-backs (31 for each clock) passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado_1100: 31 passed; not applicable: frozen, antenna, levels

Among the own checks, the start, the spare cells, the macros' clock lead
and the tightest clock slew read::

    pass utilization: start 56.4% (target 56.0 +- 1.0), final 66.2% by the specification's definition, 72.5% by sign-off's count; cells 4999 then 5866 um2 over 8859 um2
    pass spares: 504 spares in 24 groups (48 flip-flops on 27 clock nets) as at place; worst reach 16.2 um (rebuffer3568, limit 20.0) over 38694 cells
    pass macro_lead: 13 macro clock pins lead by 37.2 to 45.6 ps, aim 40 +/- 8.0 ps, 0 off
    pass clock_slew: func SS: 8193 pins of the tree to 6927 registers and macros, worst 72.5 ps at clkbuf_leaf_2__07685_/A, limit 75 ps, 0 over

The ``--release`` runs, which apply the release bars and allow nothing
open, ended the same way::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado_1100: 31 passed; not applicable: frozen, antenna, levels

The rebuilt DEF and synthesized netlist equal those of run 54 in the main
checkout to the byte, KLayout's layout comparison finds the two GDS files
equal, and every figure of both sign-off reports equals run 54's, as
listed below.

=====================================  ====================  ====================
Figure                                 1.0 GHz               1.1 GHz grade
=====================================  ====================  ====================
Setup, SS, func                        +126.0 ps             +35.0 ps
Hold, FF                               +6.9 ps               +6.9 ps
Clock skew, port-register skew shift   29.0 ps, 16.0 ps      29.0 ps, 16.0 ps
Static drop VDD, VSS                   1.82%, 1.66%          1.93%, 1.77%
Power, TT                              37.51 mW              39.62 mW
Routed wire length                     288,996 um            288,996 um
Standard-cell area                     5,784 um2             5,784 um2
=====================================  ====================  ====================

``make drc-draws`` with seeds 1 to 8 ran in the release run's own build
folder afterwards (run 57, ``runs/drc_draws.rst``). The ECO trial was not
part of the release run; run 55 tried it on the same layout.

8 Earlier release 1.3 candidate (run 49)
========================================

Run 49 rebuilt commit 9c53080, the first candidate of release 1.3, from a
fresh clone with the build folder linked to an empty directory, the locked
files in place beside the checkout and an empty home folder, and ran
``make signoff``: synthesis, every layout stage, the GDS and the views,
then for each configuration the whole sign-off run, ``make checks`` and
``make check-views`` against its period. It took 2,667 s, with the CI run
of commit 0739c32 and a rebuild of the main checkout beside it for part of
the time, and exited with code 0. It then ran ``signoff run --release``
for each configuration on the same build, each with a folder of its own.

``make signoff`` ended as below in the two configurations, and all 62 of
the project's own check lines and read-backs (31 for each clock) passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado_1100: 31 passed; not applicable: frozen, antenna, levels

Among the own checks, the spare cells and the macros' clock lead read::

    pass spares: 504 spares in 24 groups (48 flip-flops on 24 clock nets) as at place; worst reach 16.1 um (rebuffer1851, limit 20.0) over 37625 cells
    pass macro_lead: 13 macro clock pins lead by 33.6 to 45.3 ps, aim 40 +/- 8.0 ps, 0 off
    pass utilization: start 56.4% (target 56.0 +- 1.0), final 65.4% by the specification's definition, 72.0% by sign-off's count; cells 4999 then 5795 um2 over 8859 um2

The ``--release`` runs, which apply the release bars and allow nothing
open, ended the same way::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado_1100: 31 passed; not applicable: frozen, antenna, levels

The rebuilt DEF equals, to the byte, that of a rebuild of commit 0739c32
in the main checkout, whose layout files are those of commit 4bbd45d that
run 47 judged, and KLayout's layout comparison finds the two GDS files
equal (their bytes differ in the time stamps). The synthesized netlists
are equal too. The figures held to ``runs/signoff.csv`` within the record
check's 2%, and equal run 47's, as listed below.

=====================================  ====================  ====================
Figure                                 1.0 GHz               1.1 GHz grade
=====================================  ====================  ====================
Setup, SS, func                        +121.0 ps             +30.0 ps
Hold, FF                               +5.6 ps               +5.6 ps
Static drop VDD, VSS                   1.85%, 1.62%          1.97%, 1.73%
Power, TT                              37.35 mW              39.44 mW
Routed wire length                     289,675 um            289,675 um
Standard-cell area                     5,713 um2             5,713 um2
=====================================  ====================  ====================

``make drc-draws`` with seeds 1 to 8 ran in the release run's own build
folder afterwards (run 50). None found a marker outside the stock classes,
and with the default draw they checked 125 of the die's 176 windows
(``runs/drc_draws.rst``). The ECO trial was not part of the release run.

The register pin slew limit (runs 53 and 54) then changed the clock tree
and the routing, so no release takes commit 9c53080. The release run of
release 1.3 is run 56 (section 7).

9 Release 1.2 (run 40)
======================

Run 40 rebuilt commit dd85311 from a fresh clone with the build folder
linked to an empty directory and the locked files in place beside the
checkout, and ran ``make signoff``: synthesis, every layout stage, the GDS
and the views, then for each configuration the whole sign-off run, ``make
checks`` and ``make check-views`` against its period. It took 2,288 s,
with the CI run and the DRC draws of run 41 beside it for part of the
time, and exited with code 0. It then ran ``signoff run --release`` for
each configuration with the same build.

``make signoff`` ended as below in the two configurations, and all 52 of
the project's own check lines and read-backs (26 for each clock) passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado_1100: 31 passed; not applicable: frozen, antenna, levels

The ``--release`` runs, which apply the release bars and allow nothing
open, ended the same way::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado_1100: 31 passed; not applicable: frozen, antenna, levels

The rebuilt DEF equals that of runs 37 to 39 to the byte, and KLayout's
layout comparison finds the two GDS files equal. The figures held to
``runs/signoff.csv`` within the record check's 2%, and equal run 39's, as
listed below.

=====================================  ====================  ====================
Figure                                 1.0 GHz               1.1 GHz grade
=====================================  ====================  ====================
Setup, SS, func                        +124.9 ps             +33.9 ps
Hold, FF                               +5.8 ps               +5.8 ps
Static drop VDD, VSS                   1.76%, 1.64%          1.87%, 1.76%
Power, TT                              37.17 mW              39.25 mW
Routed wire length                     283,130 um            283,130 um
Standard-cell area                     5,706 um2             5,706 um2
=====================================  ====================  ====================

``make drc-draws`` with seeds 1 to 8 ran on the main build of the same
layout (run 41), whose GDS equals this one. None found a marker outside
the stock classes, and with the default draw they checked 126 of the die's
176 windows (``runs/drc_draws.rst``).

10 Release 1.1 (run 31)
=======================

Run 31 rebuilt commit f17ecc6 from a fresh clone with the build folder
linked to an empty directory and the locked files in place beside the
checkout, and ran ``make signoff`` with an empty ``HOME``: synthesis, every
layout stage, the GDS and the views, the whole sign-off run, ``make
checks`` and ``make check-views``, which took 983 s and exited with
code 0. It then ran ``signoff run signoff/dorado.toml --release`` with its own
output folder, and ``make drc-draws`` with seeds 1 to 8 on the same build
(run 32).

``make signoff`` ended as below, and all 25 of the project's own check
lines and read-backs passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 29 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 31 passed; not applicable: frozen, antenna, levels

The ``--release`` run, which applies the release bars and allows nothing
open, ended the same way::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  faults       1 of 1 items passed, 29 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 31 passed; not applicable: frozen, antenna, levels

The rebuilt DEF equals run 28's to the byte, so the figures are run 28's
and run 30's, which the record check held within its 2%.

=====================================  ==========================
Figure                                 Runs 28, 30 and 31
=====================================  ==========================
Setup, SS, func                        +67.1 ps
Hold, FF                               +5.8 ps
Static drop VDD, VSS                   1.82%, 1.76%
Power, TT                              37.12 mW
Routed wire length                     281,197 um
Standard-cell area                     5,612 um2
=====================================  ==========================

``make drc-draws`` on the same build (run 32) drew seeds 1 to 8. None
found a marker outside the stock classes, and with the default draw they
checked 126 of the die's 176 windows (``runs/drc_draws.rst``).

11 Release 1.0 (run 23)
=======================

5.1 Run
-------

Run 23 rebuilt commit ce57642 from a fresh clone with the build folder
linked to an empty directory, and ran ``make signoff`` (synthesis, every
layout stage, the GDS and the views, the whole sign-off run, ``make checks``
and ``make check-views``), then ``signoff run signoff/dorado.toml --release``
with its own output folder, and ``make drc-draws`` with seeds 1 to 4 and 5
to 8 on the same build.

5.2 Result
----------

``make signoff`` ended as below, and every own check and read-back passed::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 30 passed; not applicable: frozen, antenna, levels, faults

The ``--release`` run, which applies the release bars and allows nothing
open, ended the same way::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dorado: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt DEF equals that of run 21 to the byte, and KLayout's layout
comparison finds the two GDS files equal; they differ only in the date in
the GDS header. The figures held to ``runs/signoff.csv`` within the record
check's 2%, and equal run 21's, as listed below.

=====================================  ==========================
Figure                                 Runs 21 and 23
=====================================  ==========================
Setup, SS, func                        +50.5 ps
Hold, FF                               +6.9 ps
Static drop VDD, VSS                   2.28%, 1.91%
Power, TT                              45.06 mW
Routed wire length                     255,178 um
Standard-cell area                     5,466 um2
=====================================  ==========================

``make drc-draws`` on the same build repeated the four draws of run 22
with the same results and added seeds 5 to 8, none of which found a marker
outside the stock classes. These draws are run 24 in the run table, and
``runs/drc_draws.rst`` lists them. The default draw and the eight seeds
together checked 124 of the die's 176 windows.
