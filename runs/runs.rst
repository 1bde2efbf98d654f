.. ==========================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ==========================================================================

=================
DORADO-2SB runs
=================

1 Table
=======

Each run is listed below with the release that it served, the commit that it
ran on, the last stage that it reached and its figures at that stage. Setup
figures are at SS in mode ``func`` with OCV and uncertainty in, hold figures
at the worse of SS and FF. Placement figures use estimated wires and ideal
clocks. Area is the standard-cell area with taps, without the macros.

===  =======  ==========  ==============  =========  =======  ========  ========  ======  ==========  ======================
Run  Release  Commit      Stage reached   WNS (ps)   TNS      Hold      Overflow  DRC     Area (um2)  Record
===  =======  ==========  ==============  =========  =======  ========  ========  ======  ==========  ======================
1    1.0      (pre)       synthesis       +5 est.    0        n/a       n/a       n/a     4,174       first_synthesis.rst
2    1.0      7c0e92d     placement       +27.5      0        n/a       13 edges  n/a     5,243       first_placement.rst
3    1.0      7c0e92d     clock tree      +23.5      0        +5.6      n/a       n/a     5,378       first_placement.rst
4    1.0      (pre)       sign-off        n/r        n/r      n/r       0         0       n/r         first_signoff.rst
5    1.0      (pre)       sign-off        +62.0      0        +6.6      0         0       5,247       first_signoff.rst
6    1.0      (pre)       sign-off        n/r        0        n/r       0         190     n/r         first_signoff.rst
7    1.0      (pre)       sign-off        +61.0      0        +6.4      0         0       5,248       first_signoff.rst
8    1.0      c221ccf     sign-off        +34.0      0        +7.5      0         0       5,225       first_signoff.rst
9    1.0      c221ccf     sign-off        +34.0      0        +7.5      0         0       5,225       first_signoff.rst
10   1.0      c221ccf     sign-off        +34.0      0        +7.5      0         0       5,225       first_signoff.rst
11   1.0      (pre)       sign-off        +45.2      0        +8.2      0         0       5,247       register_file_region.rst
12   1.0      9463d0a     sign-off        +45.2      0        +8.2      0         0       5,247       register_file_region.rst
13   1.0      9463d0a     sign-off        +45.2      0        +8.2      0         0       5,247       register_file_region.rst
14   1.0      227c30f     power, ir       n/a        n/a      n/a       n/a       n/a     n/a         bump_offsets.rst
15   1.0      (pre)       sign-off, part  n/r        n/r      n/r       n/r       n/r     n/r         transition_limits.rst
16   1.0      c637d82     sign-off, part  +91.6      0        +5.4      n/r       n/r     n/r         transition_limits.rst
17   1.0      (pre)       power, ir       n/a        n/a      n/a       n/a       n/a     n/a         bump_offsets.rst
18   1.0      (pre)       sign-off        +54.3      0        +6.4      0         0       5,467       bump_offsets.rst
19   1.0      6f72694     clock slew      n/a        n/a      n/a       n/a       n/a     n/a         transition_limits.rst
20   1.0      aaa658d     power, ir       n/a        n/a      n/a       n/a       n/a     n/a         bump_offsets.rst
21   1.0      8ff368a     sign-off        +50.5      0        +6.9      0         0       5,466       final_closure.rst
22   1.0      8ff368a     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
23   1.0      ce57642     sign-off        +50.5      0        +6.9      0         0       5,466       release.rst
24   1.0      ce57642     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
25   1.1      81338b9     load rates      n/a        n/a      n/a       n/a       n/a     n/a         clock_gating.rst
26   1.1      9463d0a     drc             n/a        n/a      n/a       n/a       0       n/a         drc_classes.rst
27   1.1      (pre)       sign-off        +61.6      0        +7.3      0         0       5,706       clock_gating.rst
28   1.1      3e6ee42     sign-off        +67.1      0        +5.8      0         0       5,612       clock_gating.rst
29   1.1      3e6ee42     power, ir       n/a        n/a      n/a       n/a       n/a     n/a         bump_offsets.rst
30   1.1      05e2429     sign-off        +67.1      0        +5.8      0         0       5,612       clock_gating.rst
31   1.1      f17ecc6     sign-off        +67.1      0        +5.8      0         0       5,612       release.rst
32   1.1      f17ecc6     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
33   1.2      d6ca8ae     sign-off        +33.1      0        +6.2      0         0       n/r         speed_grade.rst
34   1.2      (pre)       sign-off, part  +30.9      0        +5.1      n/r       n/r     n/r         speed_grade.rst
35   1.2      (pre)       sign-off, part  +32.0      0        +5.7      n/r       n/r     n/r         speed_grade.rst
36   1.2      694780d     sign-off        +33.9      0        +5.8      0         0       5,706       speed_grade.rst
37   1.2      93a6793     sign-off        +33.9      0        +5.8      0         0       5,706       speed_grade.rst
38   1.2      93a6793     power, ir       n/a        n/a      n/a       n/a       n/a     n/a         bump_offsets.rst
39   1.2      23640f0     sign-off        +33.9      0        +5.8      0         0       5,706       speed_grade.rst
40   1.2      dd85311     sign-off        +33.9      0        +5.8      0         0       5,706       release.rst
41   1.2      93a6793     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
42   1.3      33efb1d     sign-off, part  +28.3      0        +5.4      n/r       n/r     5,662       area_recovery.rst
43   1.3      8f0762a     sign-off, part  +30.6      0        +6.6      n/r       n/r     n/r         spare_cells.rst
44   1.3      efdce7b     sign-off, part  +32.0      0        +6.0      n/r       n/r     n/r         review_findings_13.rst
45   1.3      8f0762a     eco trial       +30.7      0        +6.6      n/r       0       n/a         eco_trial.rst
46   1.3      1f51e63     sign-off        +31.8      0        +7.1      0         0       5,777       spare_cells.rst
47   1.3      4bbd45d     sign-off        +30.0      0        +5.6      0         0       5,713       spare_cells.rst
48   1.3      4bbd45d     eco trial       +30.0      0        +5.6      n/r       0       n/a         eco_trial.rst
49   1.3      9c53080     sign-off        +30.0      0        +5.6      0         0       5,713       release.rst
50   1.3      9c53080     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
51   1.3      (4bbd45d)   sign-off, part  +31.5      0        +5.7      n/r       n/r     n/r         review_findings_13.rst
52   1.3      9c53080     clock arrivals  n/a        n/a      n/a       n/a       n/a     n/a         review_findings_13.rst
53   1.3      (bb192c0)   sign-off, part  +35.0      0        +6.9      n/r       n/r     5,784       review_findings_13.rst
54   1.3      cf72324     sign-off        +35.0      0        +6.9      0         0       5,784       review_findings_13.rst
55   1.3      cf72324     eco trial       +35.0      0        +6.0      n/r       0       n/a         eco_trial.rst
56   1.3      ea9a741     sign-off        +35.0      0        +6.9      0         0       5,784       release.rst
57   1.3      ea9a741     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
58   1.4      (251c27c)   bench           n/a        n/a      n/a       n/a       n/a     n/a         starved_reference.rst
59   1.4      251c27c     function        n/a        n/a      n/a       n/a       n/a     n/a         starved_reference.rst
60   1.3      cf72324     clock reports   n/a        n/a      n/a       n/a       n/a     n/a         open_items_13.rst
61   1.3      cf72324     reroute trial   n/a        n/a      n/a       n/a       n/a     n/a         open_items_13.rst
62   1.3      (cf72324)   tree trials     n/a        n/a      n/a       n/a       n/a     n/a         open_items_13.rst
63   1.4      d277beb     sign-off, part  +35.0      0        +6.9      n/a       n/r     5,784       metal_eco.rst
64   1.4      d277beb     power, ir       n/a        n/a      n/a       n/a       n/a     n/a         bump_offsets.rst
65   1.4      0711dd0     sign-off        +35.0      0        +6.9      n/a       0       5,784       metal_eco.rst
66   1.4      fe82e9f     sign-off        +35.0      0        +6.9      n/a       0       5,784       release.rst
67   1.4      fe82e9f     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
68   2.0      6e1a593     sign-off, part  +32.5      0        +7.8      n/r       n/r     n/r         base_respin.rst
69   2.0      (5200feb)   hold trials     n/a        n/a      n/a       n/a       n/a     n/a         base_respin.rst
70   2.0      5200feb     sign-off, part  +32.1      0        +7.6      0         n/r     5,649       base_respin.rst
71   2.0      1db4136     rtl check       n/a        n/a      n/a       n/a       n/a     n/a         base_respin.rst
72   2.0      1db4136     eco patch       n/a        n/a      n/a       n/a       n/a     n/a         base_respin.rst
73   2.0      0791175     power, ir       n/a        n/a      n/a       n/a       n/a     n/a         bump_offsets.rst
74   2.0      c6100dd     sign-off        +32.1      0        +7.6      0         0       5,649       base_respin.rst
75   2.0      c6100dd     sign-off        +32.1      0        +7.6      0         0       5,649       release.rst
76   2.0      c6100dd     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
77   2.0      6b8ec72     sign-off        n/r        n/r      n/r       0         0       5,649       signoff_inputs.rst
78   2.0      2ed0a39     sign-off        +32.1      0        +7.6      0         0       5,649       signoff_inputs.rst
79   2.1      (pre)       route           n/r        n/r      n/r       0         136     n/r         tall_derivative.rst
80   2.1      (pre)       final           +33.2 est  0        +5.3 est  0         0       5,628       tall_derivative.rst
81   2.0      c6100dd     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
82   2.0      c6100dd     clock reports   n/a        n/a      n/a       n/a       n/a     n/a         review_findings_20.rst
83   2.0      c6100dd     model arcs      n/a        n/a      n/a       n/a       n/a     n/a         review_findings_20.rst
84   2.0      a87abe3     clock tree      +18.7      0        +8.1      n/a       n/a     5,645       scan_order.rst
85   2.1      (pre)       sign-off        +127.5     0        +2.4      0         0       5,628       tall_derivative.rst
86   2.1      (pre)       power, ir       n/a        n/a      n/a       n/a       n/a     n/a         tall_derivative.rst
87   2.1      fc1faf0     sign-off        +121.0     0        +3.3      0         0       5,615       tall_derivative.rst
88   2.1      655962d     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
89   2.1      c060363     sign-off        +120.9     0        +9.1      0         0       5,631       tall_derivative.rst
90   2.1      c70cd21     sign-off        +120.9     0        +9.1      0         0       5,631       release.rst
91   2.1      c70cd21     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
92   2.2      0b19999     function        n/a        n/a      n/a       n/a       n/a     n/a         output_credits.rst
93   2.2      0b19999     faults          n/a        n/a      n/a       n/a       n/a     n/a         output_credits.rst
94   2.2      0b19999     bench seeds     n/a        n/a      n/a       n/a       n/a     n/a         output_credits.rst
95   2.2      428370e     mutant proof    n/a        n/a      n/a       n/a       n/a     n/a         surviving_mutants.rst
96   2.2      f2df50d     mutant proof    n/a        n/a      n/a       n/a       n/a     n/a         surviving_mutants.rst
97   2.2      5dcc9ac     views trace     n/a        n/a      n/a       n/a       n/a     n/a         views_hold.rst
98   2.2      1534688     read-back       n/a        n/a      n/a       n/a       n/a     n/a         views_hold.rst
99   2.2      1534688     read-back bad   n/a        n/a      n/a       n/a       n/a     n/a         views_hold.rst
100  2.2      c70cd21     power, ir       n/a        n/a      n/a       n/a       n/a     n/a         tall_drop.rst
101  2.2      c70cd21     drop trace      n/a        n/a      n/a       n/a       n/a     n/a         tall_drop.rst
104  2.2      30f3e85     sign-off        +120.9     0        +9.1      0         0       5,631       release.rst
105  3.0      e5cdd18     function        n/a        n/a      n/a       n/a       n/a     n/a         paired_function.rst
106  3.0      7cfcb08     lockstep        n/a        n/a      n/a       n/a       n/a     n/a         paired_function.rst
107  3.0      d444aae     route           +30.6      0        +8.1      0         0       n/r         paired_derivative.rst
108  3.0      d444aae     route           +29.2      0        +8.2      24        0       n/r         paired_derivative.rst
109  3.0      d444aae     sign-off        +137.4     0        +11.0     0         0       5,583       paired_derivative.rst
110  3.0      d444aae     power, ir       n/a        n/a      n/a       n/a       n/a     n/a         paired_derivative.rst
111  3.0      03e084c     sign-off        +137.4     0        +11.0     0         0       5,583       paired_derivative.rst
112  3.0      1819a0d     sign-off        +137.4     0        +11.0     0         0       5,583       release.rst
113  3.0      1819a0d     drc draws       n/a        n/a      n/a       n/a       0       n/a         drc_draws.rst
114  3.0      50453ba     sign-off        +137.4     0        +11.0     0         0       5,583       release.rst
===  =======  ==========  ==============  =========  =======  ========  ========  ======  ==========  ======================

Run 1 was made on the RTL just before commit 7c0e92d, which differs from it
only in register-keeping settings, as its record says. Runs 4 to 7 were made
on the working copy of the layout flow before commit c221ccf, which holds its
final state, and ``n/r`` marks a figure that a failed check left unread.
From run 4 on, WNS and hold are sign-off's, on extracted parasitics, at SS
for setup and at the worst corner for hold. Overflow is the global route's
against the real tracks, and DRC counts sign-off's markers beyond those that
stock blocks break too. Run 9 is the run that recorded the figures of
``runs/signoff.csv``, which ``signoff run --record`` writes, and run 10 is
the first that ends SIGNOFF PASS. Runs 11 to 13 hold the register file in a
region at the centre: run 11 in a separate checkout, and runs 12 (which recorded
the new figures) and 13 on the layout of commit 9463d0a, which adds the
region. The overflow of run 2
is the trial global route of the placement stage, 13 gcell edges one track
over the derated capacity, with free tracks left. ``n/a`` marks a figure that
the stage does not give.

Runs 14 to 24 close the block under the final locked limits and release it. Runs 14, 17
and 20 run only sign-off's power and ir checks, on copies of the
configuration with the bump sites of each offset, and run 19 only the
project's clock slew check on sign-off's extraction. Runs 15, 16 and 19 ran
in separate checkouts on the layouts that the named commits rebuild
exactly (run 15 on the working copy of commit c637d82 before its macro
branch change), and run 17 on three trial grids that were not committed.
Run 18 ran on the grid with M5 straps a pair every 2.16 um, before the
final limits were copied in. Run 21 recorded the figures that
``runs/signoff.csv`` now holds, and run 22 ran sign-off's DRC on four
further draws of windows. Run 23 is the release run: commit ce57642 rebuilt
from a clean checkout with an empty build folder, ``make signoff`` and
``signoff run --release``, both ending SIGNOFF PASS. Run 24 ran the DRC
draws again on that build, seeds 1 to 8.

Runs 25 to 28 gate the registers' clocks for release 1.1. Run 25 read the
register power and load rates of run 23's power run, counted the gates'
enable duty in the bench, and synthesized release 1.0's RTL with and
without the design-wide transition limit. Run 26 rebuilt commit 9463d0a
in a separate checkout and ran sign-off's DRC alone, to count run 13's
markers by rule class. Run 27 signed off the first gated layout, on the
working copy of commit 3e6ee42 before its pin change, and failed the
faults and record checks. Run 28 signed off the layout of commit 3e6ee42
and failed only the record check, before the figures were recorded
again. Run 29 swept the bump offsets on that layout, and run 30 recorded
its figures into ``runs/signoff.csv`` on commit 05e2429, which feeds VSS at
its new worst offset, and ended SIGNOFF PASS. Run 31 is the release run of
release 1.1: commit f17ecc6 rebuilt from a clean checkout with an empty
build folder, ``make signoff`` and ``signoff run --release``, both ending
SIGNOFF PASS, on a layout equal to run 28's. Run 32 ran sign-off's DRC on
draws of seeds 1 to 8 on that build.

Runs 33 to 41 make release 1.2, one layout signed off at 1.0 GHz and at
the 1.1 GHz grade (909 ps). From run 33 on, WNS is the grade's at 909 ps,
and the 1.0 GHz figure is given in the run records. Run 33 signed off the
first layout at 909 ps (commit d6ca8ae, with the two-clock targets of
commit d5a1f04 in the working copy). Runs 34 and 35 ran sign-off's slack,
electrical, clocks and parasitics checks on layouts of working copies
(run 35 with the credit select of commit 04e8b56, since reverted). Run 36
signed off the layout of commit 694780d in both configurations and failed
the project's macro lead check, and run 37 the layout of commit 93a6793,
in a separate checkout whose DEF equals the main build's. Both failed only
sign-off's ``rebuilt`` and ``record`` checks, before the views were updated
and the figures recorded. Run 38 swept the bump offsets at the grade's
power, and run 39 recorded the figures of both configurations into
``runs/signoff.csv`` on commit 23640f0, which feeds VSS at its new worst
offset. Run 40 is the release run of release 1.2: commit dd85311 rebuilt
from a clean checkout with an empty build folder, ``make signoff`` and
``signoff run --release`` in both configurations, all ending SIGNOFF PASS,
on a layout equal to run 37's. Run 41 ran sign-off's DRC on draws of seeds
1 to 8 on the main build of that layout.

Runs 42 to 48 make release 1.3, which recovers area, puts spare cells into
the base layers and tries a metal-only ECO on them. Runs 42 to 45 ran in
separate checkouts, each with its own build folder, on layouts that the
named commits rebuild: run 42 the area-recovered synthesis (attempt 2),
run 43 the first layout with spare cells on release 1.2's synthesis, run
44 the bounded tree and the per-corner hand-off constraints on release
1.2's synthesis, and run 45 the ECO trial on run 43's base. Each ran
sign-off's slack and electrical checks and further checks that its record
lists. Run 46 recorded the figures of both configurations on the first
layout that joins the four (commit 1f51e63) and ended ``SIGNOFF PASS`` in
both, but the project's macro lead check failed on it (39.2 to 50.9 ps,
three pins over 48 ps). Run 47 recorded the figures again on the layout
of commit 4bbd45d, whose macro branch takes delay cells, and ended
``SIGNOFF PASS`` in both configurations with every own check passing. Run
48 tried the ECO trial on run 47's base. WNS and hold of an ECO trial are
those of the trial's layout at the grade.

Run 49 was the release run of an earlier candidate of release 1.3: commit
9c53080 rebuilt from a clean checkout with an empty build folder, ``make
signoff`` and ``signoff run --release`` in both configurations, all ending
SIGNOFF PASS, with run 47's figures and a DEF equal to the main checkout's
rebuild of the same layout files. Run 50 ran sign-off's DRC on draws of
seeds 1 to 8 in that run's own build folder. Run 51 built the candidate layout
with the tree's skew bound at 20 ps, on a working copy of commit 4bbd45d in
a separate checkout, and ran sign-off's clocks, slack and electrical checks;
the change was not committed. Run 52 read the register clock arrivals of run
49's layout by clock gate branch. Run 53 built the tree three ways from that
placement in separate checkouts and carried the slew limit of 45 ps at
register pins, on a working copy before commit bb192c0, to sign-off's
clocks, slack, electrical and parasitics checks. Run 54 recorded the figures
of both configurations on the layout of commit cf72324, which takes that
limit, and ended SIGNOFF PASS in both with every own check passing. Run 55
tried the ECO trial on run 54's base. Runs 47 to 52 ran on the candidate
layout, which run 54's replaced, so no release takes commit 9c53080. Run 56
is the release run of release 1.3: commit ea9a741 rebuilt from a clean
checkout with an empty build folder, ``make signoff`` and ``signoff run
--release`` in both configurations, all ending SIGNOFF PASS, on a DEF equal
to run 54's. Run 57 ran the DRC draws of seeds 1 to 8 in its build folder.

Runs 58 and 59 check the testbench of release 1.4, whose input grant lets
packets pass a starved reference stream. Run 58 ran sign-off's bench check
in a separate checkout of commit ea9a741 (release 1.3) with the testbench,
model and design file of commit 251c27c, and failed as intended. Run 59
ran sign-off's lock, design, bench, coverage and mutant checks on commit
251c27c, the mutant draws of seeds 1 to 5, and the gate-level simulation of
its synthesized netlist. No layout was built for either.

Runs 60 to 62 trace the open items of release 1.3 and change no release
layout. Run 60 ran the clock and hold buffer reports on run 54's layout and
sign-off extraction, and the same reports on run 49's. Run 61 rerouted one
clock net three ways on copies of run 54's routed database and had each
copy extracted by sign-off. Run 62 rebuilt release 1.1 (commit f17ecc6) in
a separate checkout, and rebuilt the clock tree stage onward from run 54's
placement in six trials, with sign-off's parasitics and clocks checks on
each and its slack and electrical checks on some. The trial changes were
not committed, so its figures come from working copies.

Runs 63 to 67 make release 1.4, which carries the new input grant as a
metal-only ECO on release 1.3's base layers. Run 63 built the base from
release 1.3's synthesized netlist and the ECO from commit d277beb in the
main build, checked that the base DEF equals release run 56's, and ran
sign-off's layout and logic checks in both configurations with
``--only``, with the project's own checks and the views' read-back at
1.0 GHz. Run 64 swept the bump offsets on that layout at both clocks'
power. Run 65 recorded the figures of both configurations on the same
layout with ``VSS`` fed at its new worst offset (commit 0711dd0), and
ended SIGNOFF PASS in both. The ECO routes again only the nets that it
touches, so overflow does not apply to runs 63 and 65, and their area is
that of the base. Run 66 is the release run of release 1.4, commit fe82e9f
rebuilt from a clean checkout with ``make signoff`` and ``signoff run
--release`` in both configurations, which ended SIGNOFF PASS in both
with every figure equal to run 65's, and run 67 the DRC draws of seeds 1
to 22 on its database, 147 windows in all with 11 of the ECO's 13 and no
marker outside the stock classes.

Runs 68 to 76 make release 2.0, which lays every layer again from the
synthesis of release 1.4's RTL, with the register file's window gates
split, the scan chains ordered by clock leaf and hold repair confined to
the ends that miss its margin. Run 68 built the first 2.0 layout from
commit 6e1a593 and ran sign-off's parasitics, slack, electrical and clocks
checks in both configurations, with the clock slew, hold buffer and hold
path reports. Run 69 rebuilt the stages from the clock tree on from run
68's placement in three hold repair trials, G, H5 and H8, on working
copies before commit 5200feb. Run 70 built the release candidate from
commit 5200feb in the main build, a DEF equal to trial H8's, and ran the
same sign-off checks in both configurations, the project's own checks at
1.0 GHz, the views and the scan lengths. Of its own checks only the bench
figures check failed, because the partial sign-off ran no bench for it to
read. Runs 71 and 72 ran on release 1.4's layout at commit 1db4136: run 71
sign-off's ``rtl`` check alone six times, and run 72 the patch step of a
metal-only ECO on release 1.4's case with its map and route stages,
without sign-off. Run 73 swept the drop over the bump offsets at both
clocks' power on run 70's layout (commit 0791175), and commit 7c4fd15
feeds ``VSS`` at the grade's worst offset. Run 74 ran ``signoff run
--record`` in both configurations, side by side, on the main build of run
70's layout, and commit c6100dd holds its recorded figures. Both ended
``SIGNOFF PASS`` with 31 checks passed (antenna, levels and record not
applicable), on the same slacks as run 70, and the ``rtl`` check's last
proof round ended in both, leaving 71 compare points to random cycles. The
project's own checks and the views' read-back then ran in the same build
at both clocks, and all 64 of their lines passed.

The area of runs 70 and 74 is the standard-cell area with taps of the
final stage's area report, 5,649 um2, which the utilization check also
gives. Sign-off's cell area leaves the 82 um2 of tap cells out and reads
5,566.3 um2 in run 74. The rows of runs 54 to 67 give sign-off's figure
(5,783.7 um2, 5,866 um2 with taps). Run 68's area report was not kept, and
run 69 gives no figures because it holds three trials.

Run 75 is the release run of release 2.0: commit c6100dd rebuilt from a
clean checkout with ``make signoff`` and ``signoff run --release`` in both
configurations, all ending SIGNOFF PASS, on a DEF equal to run 70's, with
release 1.4's layout rebuilt equal to release run 66's.

Run 76 ran the DRC draws of seeds 1 to 8 on release run 75's build, 126
windows in all with the default draw, with no violation and no marker
outside the stock classes.

Run 77 was a clean ``make signoff`` of commit 6b8ec72, the head after
release 2.0. It rebuilt the base equal to run 75's DEF and passed every own
check, but both configurations ended SIGNOFF FAIL on size, equiv, gatesim
and record, because ``make signoff`` no longer built the synthesized netlist
that both name (``n/r`` marks the slack that the failed run left unread
here; its build folder was not kept). Run 78 was a clean ``make signoff`` of
the fix, commit 2ed0a39: both configurations ended SIGNOFF PASS with 32
checks each, all 64 own check lines passed, and every measured figure
equals release 2.0's record.

Run 81 ran the DRC draws of seeds 9 to 47 on release run 75's build,
copied into a worktree's own build folder: 154 windows in all with the
default draw and run 76's seeds, with no violation and no marker outside
the stock classes. The 22 windows left lie over the macros, which the
draw seldom picks.

Runs 82 and 83 trace two findings of the release 2.0 review on release run
75's build (commit c6100dd) and change no layout. Run 82 read the port
registers' clock paths (``make port-clock-paths``) on sign-off's SS, TT and
FF extraction of that run and on release 1.4's layout rebuilt from commit
fe82e9f, after sign-off's parasitics and clocks checks had run again on
the latter with ``--only`` in a copy of that commit, both passing. Run 83
read ``out_ready``'s arcs in the SS model against OpenROAD's timer and the
layout tool's (``make port-arcs``) on the same two layouts.

Runs 79, 80, 85 to 87 and 89 lay out the tall derivative of release 2.1 in
``build/tall`` (the run record Runs 79 to 89, the tall derivative). Its
WNS is sign-off's at 1.0 GHz, and the estimates of
run 80 are the layout tool's at the 909 ps that the flow closes, with hold
at its own corners. Run 79 laid out both candidates, the plan's floorplan
and the released orientations, on the flow of commit b5f5638 before it was
committed; the plan's failed in the router on 667 pins without access, and
after the fix for it left 136 markers (the row), the other 104. Run 80 laid
both out again on the flow that commit 2839c0a holds, less its buffers as
the macros' delay stages; both routed clean, and the row gives the plan's
candidate, which was taken. Runs 85 and 86 ran on run 80's layout: run 85
a whole sign-off, which failed on the released bump sites, and run 86 the
bump sweep over the new die. Run 87 signed off the layout of commit
2839c0a with the sources of commit fc1faf0 but read 3.3 ps of hold at FF,
and run 89, the layout of commit c060363, ended SIGNOFF PASS with every
target of the derivative met and recorded its figures.

Runs 92 to 94 check the testbench against sections 5.1 and 5.2 of the
interface datasheet. Run 92 ran the bench, coverage and mutants checks on
commit 0b19999: every run passes, with coverage and the default mutant draw
unchanged. Run 93 planted the grant without its credit term, which fails
four runs in all three configurations and in a direct simulation. Run 94
ran ``stalls`` at seeds 1 to 12, and its block-end goal is missed at six of
seven further draws. Run 95 proved the step mask mutant unobservable at
the ports, and run 96 ended without a proof for the tap read window
mutant; both ran in lockstep beside the slice with no difference. Runs 97
to 99 are read-backs of the views on release
run 90's build, not layout runs: the trace of the hold out of the block,
the small top balanced with its 0 ps bar, and the bad view refused. Run
100 swept the 16 bump offsets again on release run 90's build of the
derivative, and run 101 traced its VSS drop. No layout was made for a grid
fix, so the numbers 102 and 103, kept for one, were not used.

Run 104 is the release run of release 2.2: commit 30f3e85 rebuilt from a
clean checkout with ``make signoff`` and ``signoff run --release`` in all
three configurations, all ending SIGNOFF PASS, with both base digests
equal and the derivative's DEF equal to runs 89 and 90's; its row gives
the derivative's figures, and the released block's equal run 74's.

Runs 105 and 106 check the RTL of the paired tap bank derivative of
release 3.0 before its layout (the run record Runs 105 and 106, the paired
derivative's RTL before layout). Run 105 is its function sign-off, lock,
design, bench, coverage and mutants, which ended SIGNOFF PARTIAL with every
selected check passing on commit e5cdd18, after a first try on the working
copy before it had failed the design check for the missing
``flow/paired.tcl``; its one survivor is the released block's tap read
window mutant. Run 106 ran the derivative in lockstep with the released
RTL on all 12 bench entries, 161,442 edges with no difference, and its
twin, the partner write-back fault, differed in ``packets``.

Runs 107 to 111 lay the paired derivative out (the run record Runs 107 to
111, the paired tap bank derivative). Runs 107 and 108 took arrangement 1
and arrangement 2 of the plan to the router on commit d444aae's flow; their
WNS and hold are the route stage's own at 909 ps, and arrangement 2's
overflow is its global route's after repair, 24 gcells on M6. Arrangement
1 was taken. Run 109 was the first sign-off of its layout, which failed
only ``frozen``, on a start that sign-off could not read, and ``record``.
Run 110 swept the bump offsets on the same layout, and run 111 signed it
off with ``--record``, at commit 03e084c's configuration and the same
layout.

Run 114 is the release run of release 3.0: commit 50453ba rebuilt from a
clean checkout as run 112 did, with the same results; its commit leaves
the layout tool's header lines out of the hand-off SDCs. Run 112 was the
release run of the candidate before it: commit 1819a0d rebuilt from a
clean checkout with ``make signoff`` and ``signoff run --release`` in all
four configurations, all ending SIGNOFF PASS, with release 2.0's base,
release 1.4's layout and the tall derivative equal to their release DEFs
and the paired derivative's DEF equal to run 111's; its row gives the
paired derivative's figures, and the other configurations' equal runs 74
and 89. Run 113 ran DRC draws of seeds 1 to 16 on the paired derivative's
GDS of run 111's layout beside it: 125 windows in all with the default
draw, no violation, and 51 left, each partly over a macro.

Run 90 is the release run of release 2.1: commit c70cd21 rebuilt from a
clean checkout with ``make signoff`` and ``signoff run --release`` in all
three configurations, all ending SIGNOFF PASS, with release 2.0's base
equal to run 75's DEF and the derivative's DEF equal to run 89's; its row
gives the derivative's figures, and the released block's equal run 74's.
Run 88 ran DRC draws of seeds 1 to 36 on the derivative's GDS of run 87's
layout, before the 12 ps hold margin: 149 windows with the default draw,
no violation. Run 91 ran DRC draws of seeds 1 to 22 on the derivative's GDS of run 90:
137 windows in all with the default draw, no violation, and 39 left over
macros.

Run 84 is a trial of the scan order by place for the next layout, on
release 2.0's placed database in a build folder of its own. It built the
clock tree stage of commit a87abe3 with the default settings, whose DEF
equals release 2.0's tree-stage DEF, with the order within each leaf by
place alone, and with the leaves and the flip-flops within them by place
(``tests/cases/scan_order_place.tcl``). Its row gives the tree stage's
figures with both settings, on estimated wires. The pin-to-pin scan steps
fell from 26,833 to 15,983 um, and the stage added 80 more hold buffers.
