.. ==========================================================================
.. release.rst
.. DORADO-2SB release notes
.. ==========================================================================

==========================
DORADO-2SB release notes
==========================

1 Release 3.0
=============

1.1 Release
-----------

Release 3.0 adds a second derivative of the slice, the paired tap bank
derivative ``dorado_paired``, beside release 2.0's block and the tall
derivative, which are unchanged. It serves the tall derivative's column
chip where the chip's memory list holds the 256x128 single-port bank
``fakeram_256x128`` (16.72 x 84.0 um) and not the 64-bit one. Two paired
tap banks take the place of the four tap banks, streams 0 and 1 in bank 0
and streams 2 and 3 in bank 1, with stream 2b in bits 63:0 and stream
2b + 1 in bits 127:64. With the four accumulator banks and the overlap
buffer the derivative has seven macros. Its function, ports and transfer
cycles are the released block's, and the locked testbench and reference
model judge it unchanged. It keeps release 2.1's outline and pin places,
is signed off at 1.0 GHz only with ``signoff/dorado_paired.toml``, and
hands off its views in ``views/paired``. Section 15 of the specification
datasheet specifies it, and section 4 of the design review record holds
its review.

The derivative's layout is arrangement 1 of commit d444aae. Run 109, its
first sign-off, passed 30 checks and failed two: ``frozen``, which could
not read its start, release 2.1's DEF, with the derivative's macros, and
``record``, which had no row for the configuration yet. Run 111 ran
``signoff run --record`` on the same layout with the frozen start read
from release 2.1's DEF without its 64-bit tap banks and its nets. It ended
``SIGNOFF PASS`` with 31 checks passed (antenna, levels and record not
applicable), the frozen check with no change of pins, pin order or
outline, and wrote the derivative's figures into ``runs/signoff.csv``.
Release 3.0 is commit 50453ba. Release run 114 rebuilt it from a clean
clone with an empty build folder, an empty home folder and the lock in
place. ``make signoff`` took 5,202 s and ended ``SIGNOFF PASS`` in all four
configurations, ``dorado`` (32 checks), ``dorado_1100`` (32),
``dorado_tall`` (31) and ``dorado_paired`` (32), with release 2.0's base,
release 1.4's layout and the tall derivative equal to their release DEFs,
the paired derivative's DEF equal to run 111's, every figure equal to its
record, and all 154 of the project's own check lines passing: 32 for each
configuration, 4 refusals of bad views for each, and the base netlist,
base, release 1.4, tall and tall twin, patch-tap, paired netlist twin and
M6 count lines. ``signoff run --release`` then passed in all four
(468, 459, 439 and 408 s). ``make ci`` through ``.ci/run`` on a clean clone of the same
commit with an empty home folder passed in 516 s. The commit before it,
1819a0d, had passed release run 112 in the same way (5,383 s, the same
154 lines), with the same RTL, netlists and layouts; the release commit
leaves the layout tool's header lines out of the hand-off SDCs, which the
derivative's views now hold, and corrects documents. Run 113 drew 16
further DRC draws of the paired derivative's GDS beside run 112: 125 of
the 176 windows, no violation.

1.2 Changes from release 2.2
----------------------------

The changes are listed below with the run that showed each.

==================  ===========================================================  ========
Change              Effect                                                       Run
==================  ===========================================================  ========
Paired RTL          ``rtl/paired/`` (top, FIR lane, paired bank wrapper), the    105
                    bank's behavioural model ``macros/fakeram_256x128.sv``; a
                    packet tap access selects both lanes of a pair, and the
                    partner writes back its half
Locked limits       ``signoff/dorado_paired.limits.toml``, the block's limits    105
                    but for 3.0 mW of specified SRAM power a paired bank
Lockstep            ``make paired-lockstep`` against the released RTL on every   106
                    bench run, and its twin with the partner write-back fault
Variant             ``VARIANT=paired`` takes ``rtl/paired/files.f`` to           107
                    synthesis, ``flow/paired.tcl`` (which names the macro
                    masters) to the layout and ``design_paired.json`` to
                    sign-off, into ``build/paired``; ``make paired``
Shared scripts      ``flow/settings.tcl`` names the macro masters, which the     107
                    setup no longer fixes; the macro procedures' lane lookup;
                    the floorplan check takes the tap bank master, count and
                    facing from the settings; ``constraints/common.sdc``
                    derates every SRAM master by pattern; synthesis and
                    equivalence take ``MACRO_MASTERS``
South row           ``flow/macros_south.tcl``, shared with the tall              107
                    derivative's ``flow/macros_tall.tcl``
Arrangements        paired banks facing one middle channel (arrangement 1,       107, 108
                    taken) or facing out (``flow/paired_facing_out.tcl``);
                    ``make bank-m6-use`` counts M6 over each bank, with a twin
Tall digest         ``make VARIANT=tall`` stops unless its DEF equals run 89's   n/a
                    (``prior/release21_tall.def.sha256``); ``make
                    check-tall-bad`` moves a cell and must be refused
Frozen start        ``build/tall/final/dorado_frame.def``, release 2.1's DEF     109, 111
                    without its 64-bit tap banks and nets
                    (``scripts/frame_def.py``)
Equivalence         ``make equiv-rtl`` proves the derivative's synthesized       n/a
                    netlist equal to ``rtl/paired/files.f``, and
                    ``equiv-rtl-bad`` must fail against the partner write-back
                    fault
Bump sites          swept on the derivative's layout                             110
                    (``make VARIANT=paired ir-offsets``), the tall
                    derivative's offsets kept
Views               ``views/paired``: abstract, Liberty at SS, TT and FF, scan   111
                    chain order, and the hand-off SDC of each mode and corner,
                    all held by sign-off's rebuilt check
Sign-off            ``make signoff`` signs off four configurations, each with    n/a
                    its own checks and read-back, and runs the new twins
CI                  the derivative's function checks, floorplan, equivalence     n/a
                    and lockstep in ``make ci``
Documents           section 15 of the specification datasheet, section 4 of the  n/a
                    design review record, section 19 of the implementation
                    report, section 12 of the integration notes and section 9
                    of the verification datasheet
==================  ===========================================================  ========

For a chip that places release 2.0's block or the tall derivative nothing
changes. A chip that takes the paired derivative in place of the tall one
changes its memory list, views, SRAM power budget and scan patterns, and
nothing at the pins (section 12.7 of the integration notes).

1.3 Findings
------------

Each item of the work is listed below with its outcome.

* P1, the outline (design review record). The derivative serves the
  column chip alone, with release 2.1's outline and pin places fixed at
  its RTL freeze. Run 111's frozen check passed with no change of pins,
  pin order or outline, and the die area goal passed at 16,222 um2.
* P2, the row outline and the bank arrangement. Both arrangements were
  laid out to the router from commit d444aae (runs 107 and 108).
  Arrangement 1 was taken, with 0 overflow after repair against 24 gcells,
  18% less placed wire, 17% less global route wire and 38 ps more setup at
  placement.
* Arrangement 2's M6 crossings. With the banks facing out, the lanes' sums
  and the update engine's words cross both banks on M6, the only
  horizontal signal layer over them, and took 757 and 871 of each bank's
  1,312 tracks (57.7% and 66.4%), where its 24 overflowing gcells lay.
  Arrangement 1 takes 74 and 123 (5.6% and 9.4%).
* P3, the partner write-back. The locked bench passed all 12 runs on the
  derivative's RTL (run 105), the lockstep against the released RTL
  compared 161,442 edges with no difference (run 106), and the lockstep's
  twin with the planted fault ``tests/cases/fault_pair_no_writeback.patch``
  differed in 64 of 4,017 edges of ``packets``. Sign-off's faults check
  in run 111 planted the same fault, and the bench caught it.
* P4, the shared scripts. On the build of commit d444aae ``make base``
  equalled release run 75's DEF, the base netlist the synthesis of the
  released RTL, and ``make VARIANT=tall`` run 89's DEF, and
  ``check-tall-bad`` refused its moved cell.
* The frozen start. Sign-off reads the ``[frozen]`` start with the
  configuration's own macros, so release 2.1's DEF with its
  ``fakeram_256x64`` banks could not be read in run 109. The start is now
  that DEF without those banks and without nets, which keeps the outline,
  the rows and the pins that the check compares.
* The spare group. On the first floorplan of arrangement 1 the east
  corridor beside bank 1 was 5 um wide, and the spare placement found no
  row there for a group (``spares: no room for spare_01 near 101 134 um``).
  Bank 1 now stands behind its 2 um halo alone, and the east edge's pins
  reach the logic on M5 beside the bank or on M6 over it. The layout holds
  483 spare cells in 23 groups, worst reach 16.9 um.
* The mutant survivor. The partner's write-back is a third reader of a
  lane's ``side_word_q``, and the argument for the ``tap_read_cycle``
  mutant holds with it, because a packet's tap access loads that word in
  both lanes before either uses it (section 9 of the verification
  datasheet).

1.4 Open items
--------------

The following stay open in release 3.0.

* The ``tap_read_cycle`` mutant of the shared update engine survives in
  the derivative too (run 105), with no proof.
* The derivative has no 1.1 GHz grade, and its layout is held to no
  digest.
* The derivative's DRC is sampled: the default draw and 16 further draws
  (run 113) checked 125 of its 176 windows, and the 51 left each lie
  partly over a macro.
* The drop's worst point in the derivative stays the south-east half
  buffer of the macros' clock branch, as in the tall derivative, and
  ``VSS`` reads 2.88% at its worst offset, 0.12 point under the limit.
* The lockstep runs only at the bench's default seeds, from the first
  reset, at RTL only. It compares ``scan_out``, which is tied to 0 in both
  RTLs, so that comparison is empty.
* The derivative's figures rest on run 111, and its own checks and the
  views' read-back ran on the same build after run 109.
* Carried from release 2.2: ``stalls`` missing its block-end goal at six of
  seven further seed draws and its wait goal at seed 1; the mutant patches
  not compared with sign-off's own mutated netlist and ``make
  tap-read-proof`` failing; 2,938 grant edges left open and 848
  ``ref_ready`` edges unchecked; ``reset_mid`` following ``reset_min``; the
  read-back's figures including the small top's own tree skew, and the
  branch that buffers the top's own flip-flops in no committed case; the
  tall derivative's ``VSS`` drop of 2.81% and ``make ir-map`` outside CI;
  39 of the tall derivative's DRC windows and 22 of release 2.0's, all over
  macros, unchecked; the tall derivative's start of 55.5% and release
  2.0's 56.4%; the tall derivative not laid out at the grade; 71 ``rtl``
  compare points on random cycles and the ``rtl`` check's silent stop; the
  routed netlist's equivalence resting on sign-off; the macro write data
  and port register hold buffers by cause; branch coverage 91.5% (91.6% in
  the derivative); the model-writer gap; macro estimates; DRC sampled and
  no device LVS; ``scan_out`` unknown after reset; no formal proof beyond
  the step mask mutant's; releases 1.0 to 1.3 not rebuilt since their
  release runs.
* Closed from release 2.2: the tall derivative is now held to a digest.

2 Release 2.2
=============

2.1 Release
-----------

Release 2.2 specifies the output credits and ``ref_ready`` at the ports,
times both in the testbench at every edge, settles the two mutant
survivors as far as a proof reaches, balances the views' read-back and
bars its hold, and traces the derivative's drop. The RTL, the netlist, both
layouts and the views are release 2.1's, and release 2.0's base layers are
unchanged. The bench and the reference model are no longer held by the
project's lock, since the bench changed; the lock holds the three limits
files.

Release 2.2 is commit 30f3e85. Its release run, run 104, rebuilt it from a
clean clone with an empty build folder, an empty home folder and the lock
in place. ``make signoff`` took 3,667 s and ended ``SIGNOFF PASS`` in all
three configurations, 32 checks each for ``dorado`` and ``dorado_1100``
(frozen and record included) and 31 for ``dorado_tall`` (record included,
frozen not applicable), with release 2.0's base
equal to release run 75's DEF, release 1.4's layout equal to release run
66's, and all 112 of the project's own check lines and read-backs passing.
``signoff run --release`` then passed in all three configurations. The
derivative's DEF equals runs 89 and 90's, and every figure of the three
configurations equals its record. ``make ci`` passed through ``.ci/run`` on a clean clone of commit
30f3e85 with an empty home folder in 361 s, beside the release run; the
later commits change only documents.

2.2 Changes from release 2.1
----------------------------

The changes are listed below with the run that showed each.

==================  ===========================================================  ======
Change              Effect                                                       Run
==================  ===========================================================  ======
Output credits      the interface datasheet states the five output credits that   92
                    vectors and reads share, the edge at which ``in_ready`` is
                    given again after a word leaves (two edges later at the
                    earliest), and the edges at which ``ref_ready`` is 1
                    (sections 5.1 and 5.2, commit 5dcc9ac)
Grant checks        the testbench predicts ``in_ready`` and ``ref_ready`` at      92
                    every edge of every run from those rules and fails on a
                    missing or an extra grant
Run backpressure    output stopped from idle, one to five words out, words out    92
                    two edges and one edge before a grant, reads and writes
                    among vectors, waits for references with the output
                    stopped, random stall lengths
Shared reset run    ``reset_min`` and ``reset_mid`` share one bench entry,        92
                    since sign-off allows twelve runs
Planted fault       the input grant without its credit term, in all three         93
                    configurations; it fails four runs
Stalls seeds        ``stalls`` run at seeds 1 to 12                               94
Mutant proofs       ``make step-mask-proof`` and ``make mutant-lockstep`` with    95, 96
                    their twins, in CI
Read-back           the small top balances the block's insertion, and hold into   97 to 99
                    and out of the block must be 0 ps or more at every corner;
                    ``make signoff`` runs ``check-views-bad`` for each
                    configuration, with a fast view of ``ref_ready`` refused
Drop map            ``make ir-map`` (and its twin) maps sign-off's drop by        100, 101
                    window, source and stack column
Documents           the README cut to its summary, the review statuses brought    n/a
                    to their runs, the derivative's review rows T1 and T2, and
                    stale statements of the implementation report and the
                    integration notes corrected
==================  ===========================================================  ======

For a chip nothing changes but the interface datasheet's new sections,
which state behaviour that the RTL has had since release 1.4, and the
integration notes' description of how to balance the insertion.

2.3 Findings
------------

Each item of the work is listed below with its outcome.

* Output credits (runs 92 and 93). The released RTL passes every run with
  the new checks: 5,517 grant edges judged exactly, 2,938 left open where a
  packet or a vector behind a block end may still wait, and 139,347
  ``ref_ready`` edges checked. Coverage stays at 505 of 505 lines and 194 of
  212 branches, and the default mutant draw catches 30 of 30 and 19 of 20
  as before, now with ``backpressure`` credited for three. The planted grant
  fault fails ``backpressure``, ``packets``, ``starved`` and the reset runs
  in all three configurations, first at ``in_ready 1 at grant edge B+789
  with no credit free: 6 vectors and reads taken, 1 words out by edge
  B+787``. The RTL needed no change.
* The ``starved`` run's assumption that ``ref_ready`` is 1 while no
  reference is held is now part of section 5.2 of the interface datasheet,
  and every run checks it.
* ``stalls`` at seeds 1 to 12 (run 94): no check failed at any seed, but
  its goal of four block ends is missed at six of the seven further draws
  (0 to 3 block ends), and its goal of eight vectors waiting for
  references at seed 1 (6). Seeds 2n and 2n + 1 give the same stimulus.
  The goals were not changed, and the cause was not analysed.
* The seed 2 draw's survivor in the overflow mask of ``u_cfg.step_q[0]``
  is proved unobservable at the ports (run 95): ``delta_i_q`` is read by
  ``new_i`` alone, and the equivalence tool proves the new tap of the
  mutated rounding equal to the RTL's for every input. The default draw's
  survivor in ``tap_read_cycle`` has no proof: the equivalence tool ended
  without an answer with and without a reset (run 96). Its argument was
  corrected, since the packet path also reads the lane's side word, and
  both mutants ran beside the slice on all 12 bench runs (154,250 edges
  each) with no difference at any port.
* Read-back hold (runs 97 to 99). The small top had clocked its flip-flops
  61 to 90 ps after the derivative's registers, and 9 to 16 ps after
  release 2.0's, because its clock port lies on the south edge below them.
  The views agree with the hand-off netlist within 1.1 ps at the earliest
  output and were not changed. Balanced, hold out of the derivative reads
  +79.8, +41.6 and +21.8 ps at SS, TT and FF (was -16.2, -29.4 and -34.1
  ps), and release 2.0's +94.5, +59.5 and +26.1 ps at both clocks, whose
  FF path is ``ref_ready``.
* Drop (runs 100 and 101). The sweep on the released layout kept the
  offsets and figures of run 86. 14.2 of VSS's 19.7 mV at the south-east
  half buffer lie in the mesh, fed by one bump at that offset, and 5.5 mV
  in the third south channel's single VSS stack column. No strap or via is
  missing, so the grid was not changed and no layout was made.
* The DRC windows over macros that the draws did not reach stay listed.

2.4 Open items
--------------

The following stay open in release 2.2.

* ``stalls`` misses its block-end goal at six of seven further seed draws,
  and its wait goal at seed 1. It passes at its default seed, which
  sign-off runs.
* The default draw's mutant in ``tap_read_cycle`` survives, with no proof.
  The mutant patches were written from sign-off's descriptions and not
  compared with its own mutated netlist. ``make tap-read-proof`` fails until
  a proof is found and is in no make target that must pass.
* The grant check leaves 2,938 grant edges open where a packet or a vector
  behind a block end may still wait, so a missing grant there is caught
  only by the watchdog, and 848 ``ref_ready`` edges behind block ends are
  unchecked.
* ``reset_mid`` now follows ``reset_min`` in one simulation and no longer
  starts with random inputs before its first reset.
* The read-back's figures include the small top's own tree skew (up to
  77.8 ps among its capture flip-flops), and the top is balanced to the
  maximum clock-tree arc, about 12 ps after the registers' mean. The branch
  that buffers the top's own flip-flops is in no committed case.
* The derivative's ``VSS`` drop stays 2.81%. Moving the half buffer over
  the VSS column (about 2.4% by estimate) was not tried. ``make ir-map``
  needs a sign-off run's drop files and is not in CI.
* Carried from release 2.1: 39 of the derivative's DRC windows and 22 of
  release 2.0's, all over macros, unchecked; the derivative's start of
  55.5% and release 2.0's 56.4%; the derivative held to no digest and not
  laid out at the grade; 71 ``rtl`` compare points on random cycles and the
  ``rtl`` check's silent stop; the routed netlist's equivalence resting on
  sign-off; the macro write data and port register hold buffers by cause;
  branch coverage 91.5%; the model-writer gap; macro estimates; DRC sampled
  and no device LVS; ``scan_out`` unknown after reset; no formal proof
  beyond the step mask mutant's; releases 1.0 to 1.3 not rebuilt since
  their release runs.
* No lock item was found misstated, so there is no pending row.

3 Release 2.1
=============

3.1 Release
-----------

Release 2.1 adds a tall derivative of the slice beside the unchanged
release 2.0 block, for a chip whose slices stand in columns, where the
west-to-east depth of a slice is the scarce dimension. The derivative has
release 2.0's RTL, synthesis, function, macros, clock, modes, port names
and port budgets, in an outline of 104.49 x 155.25 um (1.486:1 south to
north, 16,222 um2) with the ``in_*`` and ``ref_*`` pins on the west edge,
now the long edge, and the ``out_*`` pins on the east edge. It is signed
off at 1.0 GHz with ``signoff/dorado_tall.toml``, and its views stand in
``views/tall``. The testbench and the reference model stay release 1.4's.
Release 2.0's layout is unchanged, and both of its configurations still
pass their ``[frozen]`` checks against release 1.4's layout.

The derivative's layout was judged by run 89 (``signoff run --record`` of
``signoff/dorado_tall.toml`` on the layout of commit c060363), which ended
``SIGNOFF PASS`` with 30 checks passed and wrote its figures into
``runs/signoff.csv``; the project's own checks and the views' read-back
then passed on the same build.

Release 2.1 is commit c70cd21. Its release run, run 90, rebuilt it from a
clean clone with an empty build folder, an empty home folder and the lock
in place. ``make signoff`` took 4,837 s and ended ``SIGNOFF PASS`` in all
three configurations, 32 checks each for ``dorado`` and ``dorado_1100``
(frozen and record included) and 31 for ``dorado_tall`` (record included,
frozen not applicable), with release 2.0's base equal to release run 75's
DEF, release 1.4's layout equal to release run 66's and all 96 of the
project's own check lines and read-backs passing (32 per configuration).
``signoff run --release`` then passed in all three configurations. The
derivative's DEF equals run 89's to the byte, and
every figure of the three configurations equals its record.

3.2 Changes from release 2.0
----------------------------

The changes are listed below with the run that showed each.

==================  ===========================================================  ======
Change              Effect                                                       Run
==================  ===========================================================  ======
Sign-off inputs     ``make signoff`` synthesizes the RTL again and holds          77, 78
                    ``base/dorado.synth.v`` equal to that synthesis after its
                    header; CI checks that every file that a configuration
                    names is built by ``make signoff`` (commit 2ed0a39)
Tall derivative     ``make VARIANT=tall`` in ``build/tall`` with                  79, 80
                    ``flow/tall.tcl``: 567 rows of the released core width,
                    tap banks north, overlap buffer at R180 south-west,
                    accumulator banks at R180 and MX, register file at the
                    centre, pins placed on the released edges
Macro grid          a macro flipped in y stands half a track pitch off the        79, 80
                    unflipped grid, and the inner accumulator pair's east bank
                    0.032 um off its partner, so that their pins meet tracks;
                    the released block's macros are not flipped and stand as
                    before
M8 bands            two rails lower in the derivative, so that no strap lies      79, 80
                    on the core's top rail
Scan order          chains ordered by leaf, the leaves and each leaf's            84, 89
                    flip-flops by place (settings ``scan_order_leaves`` and
                    ``scan_order_within_leaf``, ``place`` in the derivative,
                    release 2.0's order by default)
Delay stages        buffers only in the derivative's macro clock branch           85, 87
ECO hold margin     a setting: 0 ps for release 2.0, 12 ps for the derivative     87, 89
Bump sites          swept over the new die, VDD fed at (12.5, 12.5) um, VSS at    86
                    (37.5, 12.5) um
Views               ``views/tall``: abstract, Liberty at SS, TT and FF, scan      89
                    chain order
Trace reports       ``make port-clock-paths`` and ``make port-arcs``              82, 83
CI                  ``make ci`` adds the sign-off input checks and the            n/a
                    derivative's floorplan and placement: 419 s through
                    ``.ci/run`` on a clean clone of commit 375a85a, and 925 s
                    on commit c060363 beside a sign-off run
==================  ===========================================================  ======

For a chip the derivative is a block of its own: its pin places, macro
places, clock structure, scan order, spares and bump sites are listed in
the integration notes (section 11). Release 2.0's views and figures are
unchanged.

3.3 Figures
-----------

The derivative's figures are listed below against its aims, from run 89
(``signoff run --record`` on the layout of commit c060363, with the
project's own checks and the views' read-back on the same build), with
release 2.0's at 1.0 GHz (run 74) in brackets. The implementation report
(section 18) gives them in full.

======================================  ========================  ====================================
Figure                                  Aim                       Run 89
======================================  ========================  ====================================
Setup, SS, ``func`` and ``shift``       +60 ps, met               +120.9 ps (+123.1), +5,549.5 ps
Hold at FF and SS                       +6 ps, 0                  +9.1 ps (+7.6), +22.7 ps (+20.9)
Port-register skew, func and shift      reported                  6.0 ps (12.3), 10.9 ps (12.4)
Data-path transition, SS                150 ps                    95.2 ps (97.4)
Clock-tree pin slew, SS                 65 ps                     62.3 ps at ``clkbuf_leaf_4_clk/A``
                                                                  (59.4)
Clock skew (sign-off)                   24 ps                     20.0 ps (23.1)
Macros' clock lead                      40 ps +- 8                37.0 to 45.4 ps (35.6 to 42.7)
Hold buffers                            3.0% of cell area         1.88% (1.38%)
SLVT share                              35% of cells              10.0% (10.2%)
Power, TT workload (estimate)           41.0 mW, within 1.0 mW    37.29 mW (37.47)
Static drop, worst of 16 offsets        3% per rail               VDD 2.37%, VSS 2.81%
Cycles per vector, latency              16, 28                    16, 26
Register file read ports, setup         reported                  FIR 136 to 150 ps, gradient 174 to
                                                                  196 ps; box 36.0 x 30.0 um
Scan                                    8 chains, by leaf and     858 to 859 flip-flops, 15,846 um pin
                                        place                     to pin (26,833)
Spare cells                             about 1.5%, within 20 um  504 free, worst reach 18.5 um
Start utilization, spares included      56%, at most 56.5%        55.5% (56.4%)
Die                                     at most 16,228 um2        16,222 um2
DRC stock markers, default draw         no other class            25,174, 0 violations
======================================  ========================  ====================================

3.4 Review findings of release 2.0
----------------------------------

Each finding of the release 2.0 review is listed below with what was done.

* The scan order by leaf cost 18% of pin-to-pin length in release 2.0
  (26,833 against 22,700 um), because the order within a leaf was not
  improved.

  The flow now orders the leaves and each leaf's flip-flops by place as an
  option (run 84: on release 2.0's placement 20,466 um with the order
  within a leaf alone, 15,983 um with both). The derivative uses both and
  measures 15,846 um pin to pin on its final layout with 593 steps between
  two leaves. Release 2.0's base layers stay as they are, with the default
  settings rebuilding them to the byte.
* 50 of release 2.0's 176 DRC windows were checked by none of its nine
  draws.

  Run 81 drew seeds 9 to 47 on release run 75's GDS: with the default draw
  and seeds 1 to 8, 154 windows were checked, none with a violation or a
  marker outside the stock classes. The 22 left lie over the overlap buffer
  and the tap banks of FIR lanes 0 to 2, with few or no signal shapes, and
  no draw reached them. On the derivative's release GDS the default draw
  and seeds 1 to 22 (run 91) checked 137 of its 176 windows, none with a
  violation, and the 39 left all lie over macros.
* Port-register skew in ``func`` rose from 8.5 ps (release 1.4) to 12.3 ps.

  Run 82 traced it to chain 1's last flip-flop, ``u_ovb.ovb_wd_q[84]``,
  which the scan stitch put at the chain's end and which the mode counts as
  a port register, since ``scan_out`` carries a port delay. It hangs on the
  overlap buffer's write gate, whose branch arrives 11.3 ps after the mean
  at SS (0.6 ps before it in release 1.4). The functional port registers
  came closer to the mean (6.7 ps at SS against 8.5 ps). The derivative
  reads 6.0 ps.
* The SS model read ``out_ready`` 13.0 ps worse than sign-off (7.9 ps in
  release 1.4).

  Run 83 traced it to the setup arc of ``out_ready``: 9.6 ps come from the
  layout tool's delay term for inputs of one cell that switch together, on
  the output word's load mux (an OA332x1 with three inputs on the load
  enable, against two in release 1.4), and 3.4 ps from its extraction. The
  model writer leaves out no path here. The integration notes tell a chip
  to take sign-off's figure.

3.5 Open items
--------------

The following stay open in release 2.1.

* The derivative starts at 55.5% with the spare cells, within the floorplan
  check's 56 +- 1% and under 56.5%, but 0.9 point under the released
  block's 56.4%, because its macros stand against the core's edges.
* 39 of the derivative's 176 DRC windows, all over macros, were checked by
  none of its 23 draws (run 91), and 22 of release 2.0's, all over macros,
  by none of its 48 (run 81).
* The derivative's bump sweep (run 86) ran on the layout before the 12 ps
  hold margin, and its worst point on both rails is the south-east half
  buffer of the macros' clock branch. ``VSS`` reads 2.81% at its worst
  offset, 0.19 point under the limit.
* In the views' read-back the small top reads the hold out of the
  derivative at -16.2 ps at SS (release 2.0: +70.5 ps). The check sets no
  bar on it, and it was not traced; sign-off's own hold at the ports is met.
* The derivative's layout is held to no digest, so it is not yet the base
  of a metal-only fix, and it was not laid out at the 1.1 GHz grade.
* The design review's risk for the released orientations in the south row
  (about 520 wires in a 12 um channel) did not show as overflow or markers
  in the first global route of either candidate; the plan's orientations
  were taken for wire length and setup.
* Carried from release 2.0: 71 ``rtl`` compare points on random cycles
  (71 in the derivative's run 89), the ``rtl`` check's silent stop, the
  routed netlist's equivalence resting on sign-off, the macro write data
  and port register hold buffers by cause, branch coverage 91.5%, the
  model-writer gap, macro estimates, DRC sampled and no device LVS,
  ``scan_out`` unknown after reset, the bench not timing the grant's credit
  term, the starved run's assumption, the stalls goals on the default seed,
  the two mutant survivors and no formal proof.
* No lock item was found misstated, so there is no pending row.

4 Release 2.0
=============

4.1 Release
-----------

Release 2.0 lays every layer of the block again from the synthesis of
release 1.4's RTL, on the outline frozen at RTL freeze and with release
1.0's pin places. The function, the ports, the packet format, the testbench
and the reference model are those of release 1.4. The layout flow splits
the register file's window clock gates, orders the scan chains by clock
leaf and confines hold repair to the ends that miss its margin, which
mends the clock-tree pin slew, the hold buffers and the clock skew that
release 1.4 could not change in metal (the run record Release 2.0, the
base laid again). The same layout is signed off at 1.0 GHz
(``signoff/dorado.toml``) and at the 1.1 GHz grade
(``signoff/dorado_1100.toml``).

The release candidate layout was built by run 70 from commit 5200feb, and
its DEF equals that of hold repair trial H8 (run 69). Run 74 judged it in
both configurations with ``signoff run --record`` on commit c6100dd, and
each ended ``SIGNOFF PASS`` with 31 checks passed (antenna, levels and
record not applicable). The project's own checks and the views' read-back
then passed at both clocks on the same build, all 64 lines. The figures
below are run 74's, with the drop sweep of run 73.

Release 2.0 is commit c6100dd. Its release run, run 75, rebuilt it from a
clean clone with an empty build folder, an empty home folder and the lock
in place. ``make signoff`` took 3,311 s and ended ``SIGNOFF PASS`` in both
configurations with 32 checks each (frozen and record included; antenna
and levels not applicable), with release 1.4's layout rebuilt equal to
release run 66's DEF and all 64 of the project's own check lines and
read-backs passing. ``signoff run --release`` then passed in both
configurations. The rebuilt DEF equals run 70's to the byte, and every
figure equals run 74's (the release record).

4.2 Changes from release 1.4
----------------------------

The changes are listed below with the run that showed each on a layout.

==================  ===========================================================  ======
Change              Effect                                                       Run
==================  ===========================================================  ======
Layout              every layer laid again from the 1.4 RTL's synthesis          68, 70
                    (28,643 cells); the base and the metal-only ECO stages
                    leave the flow (commit 69821c1), so no ECO gate remains
Window gates        each ``u_hrf.g_window[w].u_gate.u_icg`` split before the     68, 70
                    tree: the gate keeps the west half of its 256 registers by
                    place and ``u_icg_east`` (same clock, enable and test
                    enable) the east half (``flow/gate_split.tcl``); 84 gates
                    (81), tree pin slew 59.4 ps at SS (72.5)
Scan order          chains ordered by clock leaf after the tree and ahead of     68, 70
                    hold repair (``flow/scan_order.tcl``): 5,139 scan inputs
                    moved, steps between two leaves 5,062 to 543
Hold repair         only the ends that miss the margin, 8 ps, in the tree        69, 70
                    stage, on global routes and on the routed wires (commit
                    5200feb): 1,006 hold buffers (4,293)
Frozen check        ``[frozen]`` holds the pins, the pin order and the outline   68, 74
                    to release 1.4's layout, which ``make release14`` rebuilds
                    from commit fe82e9f and holds to release run 66's DEF by
                    SHA-256 (``prior/release14.def.sha256``)
``rtl`` check       ``patience = 3`` in both configurations (commit 7a1a0ce)     71, 74
Patch step          a metal-only ECO's patch refuses nets of hold, delay and     72
                    clock cells and scan-only nets, and tries a tie of a base
                    gate input before new gates (commits 2731282, 0dde0c8)
``VSS`` sources     moved from the offset (12.5, 37.5) um to (12.5, 12.5) um,    73, 74
                    the grade's worst on the new layout (commit 7c4fd15)
Views               abstract and Liberty views rebuilt from run 70's layout,     70
                    and the scan chain order handed off as
                    ``views/dorado_scan_order.txt`` (commit ec83f63)
CI                  ``make ci`` no longer builds a base or runs an ECO           n/a
==================  ===========================================================  ======

For a chip the ports, the pin places, the outline, the macro places and
the timing budgets stay those of release 1.4. The Liberty views change with
the new tree (insertion 211.5 ps at SS against 218.3 ps), and the scan
chains keep their ports and lengths but not their order, so test patterns
must be generated again from ``views/dorado_scan_order.txt``. All 504 spare
cells are free. The integration notes give the details.

4.3 Figures
-----------

The main figures of run 74 are listed below for each clock, with release
1.4's (run 65, with the own checks of runs 63 and 66) in brackets where
they changed. The implementation report gives them in full.

=====================================  ==================================  ==================================
Figure                                 1.0 GHz                             1.1 GHz grade
=====================================  ==================================  ==================================
Setup, SS, modes func and shift        +123.1 ps (+126.0),                 +32.1 ps (+35.0),
                                       +5,492.6 ps (+5,443.1)              +5,492.6 ps
Hold, FF and SS                        +7.6 ps (+6.9), +20.9 ps (+18.7)    the same
Clock gate enables, 84 gates (81)      setup +353.7 ps at SS (+352.2),     setup +262.7 ps at SS (+261.2),
                                       hold +63.0 ps at FF (+58.4)         hold +63.0 ps at FF
Clock insertion SS, TT, FF             211.5, 158.5, 128.9 ps              the same
                                       (218.3, 163.6, 133.3)
Clock skew, port skew in shift, SS     23.1 ps (29.0), 12.4 ps (16.0)      the same
Clock-path slew, SS (limit 75 ps)      59.4 ps (72.5)                      the same
Register pin slew, TT (bar 60 ps)      29.6 ps (49.2)                      the same
Macros' clock lead, SS                 35.6 to 42.7 ps (37.2 to 45.6)      the same
Data-path transition, SS (150 ps)      97.4 ps (98.0)                      the same
Power, TT workload (estimate)          37.47 mW (37.51)                    39.58 mW (39.62)
SLVT share                             10.2% of 35,925 cells (8.9% of      the same
                                       39,584)
Hold buffers                           1.38% of cell area (4.84%)          the same
Register file read ports, setup        FIR 130 to 144 ps, gradient 154     FIR 39 to 53 ps, gradient 63 to
                                       to 166 ps (134 to 143, 156 to       75 ps (43 to 52, 65 to 93)
                                       184)
Throughput and latency                 16 and 26 cycles                    16 and 26 cycles
Static drop, worst offset (estimate)   VDD 1.74%, VSS 1.66% (1.82%,        VDD 1.84%, VSS 1.79% (1.93%,
                                       1.81%)                              1.93%)
Start utilization, spares included     56.4%                               one layout
Cells                                  28,643 synthesized, 35,925          one layout
                                       placed (39,584)
Routed wire, vias                      286,487 um (289,037),               one layout
                                       390,241 (407,652)
DRC stock markers, default draw        25,968 (25,779), 0 violations       one layout
Scan steps, pin to pin                 26,833 um (22,700), run 70          one layout
Spare cells                            504 free (502)                      one layout
=====================================  ==================================  ==================================

4.4 Review findings of release 1.4
----------------------------------

* Sign-off's ``rtl`` check rested 68 compare points in some runs of
  release 1.4 and 652 in others, on the same netlist: fixed in its cause.
  The check proves the next states in three rounds and stops the third
  after 120 s of wall time times the configuration's patience. A stopped
  round leaves no proof file, and the check then rests all 652 points on
  random cycles with neither its verdict nor its note saying so. Alone the
  round takes 68 to 74 s, and beside the rest of a whole run it took up to
  333 s, so the count followed the load when the round ran (run 71). Both
  configurations now set ``patience = 3`` (360 s). In run 74 the two
  configurations ran side by side and the round ended in both. On the 2.0
  netlist 71 points remain, the middle bits 6 to 10 of the gradient lanes'
  6 by 8 products (``u_grad[*].u_lane.prod_*_q``). Split into partial
  products as in the FIR lanes, the products proved in full in a
  synthesis-only trial, but the split adds 128 registers and 84 um2, which
  would start the frozen outline at 57.4% against 56.5%, so it was not
  taken.
* The patch step of release 1.4's metal-only ECO took a hold buffer's
  output on a scan path (``net11040``) as an input of its new gate: fixed.
  The step now screens every net driven by a hold, delay or clock cell,
  every clock net and every net that only scan pins load, traces a
  screened net back to the functional net, and refuses a patch that would
  still take one. Before any new gate it tries to cut a dropped term by
  tying a base gate's input to its non-controlling value. On release 1.4's
  case it ties one input of the grant's AND5x2 with one spare TIEHIx1 and
  reroutes 2 nets, against 2 new gates and 8 nets, and its twin with the
  tie form off and hold buffer nets ranked first is refused with
  ``FAIL eco_patch: patch input base0 would take net11040, driven by hold
  buffer hold11461`` (run 72, not signed off).
* Release 2.0 is to be the base of the next metal-only fix.

  Commit 0ead9f7 does it after the release run. ``base/dorado.synth.v``
  holds release 2.0's synthesized netlist, generated by ``make
  base-netlist`` from commit c6100dd, and ``make base`` lays it out and
  stops unless its DEF equals release run 75's by SHA-256. ``make
  check-base-bad`` moves one cell by a site and is refused, and ``make
  eco-patch-bad`` has the patch step refuse an unchanged netlist. CI runs
  all three: on a clean clone of that commit the base came out equal to
  run 75's DEF. The final layout is the base until a change of the RTL
  sets ``METAL_ECO = yes``, and ``make signoff`` also runs the tap twin on
  release 1.4's case, which ``make release14`` rebuilds. Release 1.4
  stays buildable from its own commit, as every ``make signoff`` shows. A
  whole ``make signoff`` of commit 0ead9f7 itself was not run.

  That commit left ``make signoff`` without the synthesis of the RTL, which
  both configurations read under ``[files]``. The clean ``make signoff`` of
  commit 6b8ec72 (run 77) ended SIGNOFF FAIL on size, equiv, gatesim and
  record in both configurations, while CI passed, since it reads none of
  those checks' inputs. Commit 2ed0a39 synthesizes the RTL in ``make
  signoff`` again, holds ``base/dorado.synth.v`` equal to that synthesis
  after the leading comment lines, and has CI check that every file that a
  configuration names under ``build/`` is a prerequisite of ``make
  signoff``, with a twin on commit 6b8ec72 that is refused. Its clean ``make
  signoff`` (run 78) took 3,596 s and ended ``SIGNOFF PASS`` in both
  configurations with every measured figure equal to release 2.0's record
  (the run record Runs 77 and 78).

* The README gave no time for ``make ci`` since the base and the ECO
  joined it.

  The README now gives it: 383 s through ``.ci/run`` on a clean clone of
  commit 80c090a with an empty home folder, and 453 s on commit 3b14ef1
  with the DRC draws of run 76 running beside it.

4.5 Open items
--------------

The following stay open in release 2.0. None of them fails a check.

* The start is 56.4% with the spare cells (4,998 um2 over 8,859 um2), less
  than 0.1 point under the 56.5% that the specification's 56% rounds to.
* 71 of 21,877 compare points of the ``rtl`` check rest on 64 random runs
  of 20,000 cycles (section 4.4). The check's stop of its last round stays
  silent, and ``patience = 3`` only widens its time.
* The order by clock leaf lengthens the scan steps by 18% pin to pin,
  since a leaf's registers are visited in their old order, and a shorter
  order within a leaf was not tried.
* The hold buffers left sit mostly on the macros' write data, whose
  library hold time of 50 ps exceeds the clock plan's lead of 35 to 43 ps,
  and on the input port registers, whose minimum input delay is 0.
* The project's own equivalence proves the placed netlist, and on the
  routed netlist it ended undecided, so the routed netlist rests on
  sign-off's ``equiv`` and ``rtl`` checks.
* 18 of 212 branches are not covered (91.5%): the hold arms of the gated
  registers' load conditions, reached only in scan shift.
* The testbench does not time the credit term of the input grant, its
  ``starved`` run assumes that ``ref_ready`` is 1 while the reference FIFO
  is empty, and the goals of ``stalls`` were tried on the default seed
  only.
* A vector that waits for its reference holds every word behind it, a
  ``MODE`` write included, until the reference arrives or the slice is
  reset.
* One control mutant of 20 survives (``u_upd.tap_read_cycle``), and the
  draw of seed 2 leaves a survivor in the update engine's overflow mask
  (``u_cfg.step_q[0]``). Both are argued unobservable, and no formal proof
  was run.
* The layout tool's timing-model writer appears to leave out paths across
  an arc between two outputs of one cell. No port path crosses one, and
  the SS view reads ``out_ready`` 13.0 ps worse than sign-off at both
  clocks (run 74), within the check's 25 ps.
* The macros have typical-only timing views and no power model, so paths
  through them, the power and the drop are estimates.
* DRC is sampled: run 74 checked the default draw of 36 of the 176
  windows. LVS traces metal to the cells' pins and extracts no device.
* ``scan_out`` is unknown after reset in mode ``func`` until traffic writes
  the last flip-flop of each chain.

Release 1.4's open items on the clock slew margin, the hold buffers and the
clock skew close with the new base layers (section 4.3), and its item on
the rtl check's two counts with section 4.4. Its DRC windows (1, 3) and
(1, 4) of the ECO's nets no longer apply, since the layout is replaced.

5 Release 1.4
=============

5.1 Release
-----------

Release 1.4 is commit fe82e9f. It lets a configuration packet pass a
starved reference stream, and it is made as a metal-only ECO on release
1.3's base layers, so every cell, its place and orientation, the pins and
the outline are those of release 1.3. The same layout is signed off at
1.0 GHz (``signoff/dorado.toml``) and at the 1.1 GHz grade
(``signoff/dorado_1100.toml``).

The release layout was first built and judged in part by run 63 (commit
d277beb). Run 65 judged it in both configurations with ``signoff run
--record`` on commit 0711dd0, which feeds ``VSS`` at its new worst bump
offset, and each ended ``SIGNOFF PASS`` with 31 checks passed (antenna,
levels and record not applicable). The figures below are run 65's, with
the project's own checks and the views' read-back of run 63 on the same
layout at 1.0 GHz. The release run is run 66, a clean clone of commit
fe82e9f with ``make signoff`` and then ``signoff run --release`` in both
configurations. It ended SIGNOFF PASS in both, with 32 checks each, all
62 own check lines and the base check passed, and both ``--release`` runs
passed, with every figure equal to run 65's (the release record). The DRC
draws on its database (run 67) checked 147 windows in 23 draws with no
marker outside the stock classes (the DRC draw record).

5.2 Function
------------

The RTL change (commit cd6fc10) takes the reference term out of the next
state of ``u_in.in_ready_q``, the input grant (section 6.2 of the
specification). While ``MODE.adapt`` is 1 and the reference FIFO is
empty, ``in_ready`` is now given as at any other time. A packet that is
taken executes in stream order, and a vector that is taken waits in the
holding register until its reference arrives. In release 1.3 every word
waited, so adaptation could be switched off only once a reference came.

For a chip this changes the grant at the sample input, as section 5 of the
DORADO-2SB slice interface datasheet states it. A vector taken at edge T
that finds no reference is admitted in slot k, the first slot whose
reference was taken by edge T + 16k - 1, and ``in_ready`` stays 0 up to
edge T + 16k + 15. A generator that stops supplying references can
therefore switch adaptation off with a ``MODE`` write, or read registers
and taps, as long as no vector waits ahead of the packet. The ports, the
packet format, the throughput and the latency without starvation are
unchanged.

The testbench checks the new grant (runs 58 and 59, the run record The
testbench for a starved stream). It fails on release 1.3's RTL in
``starved`` and ``stalls`` and passes on release 1.4's. It has a twelfth
run, ``starved``, which drives each case of a waiting vector and of
packets passing a starved stream, and ``stalls`` now stops the references
for 80 to 400 edges now and then. The reference model keeps the queue of
accepted references. Since the bench and the model changed, the lock
holds only the two limits files.

5.3 Metal-only ECO
------------------

The changes to the layout flow are listed below with the run that showed
each.

==================  ===========================================================  ======
Change              Effect                                                       Run
==================  ===========================================================  ======
Base layout         rebuilt from release 1.3's synthesized netlist               63
                    (``base/dorado.synth.v``, generated by ``make
                    base-netlist``) by ``make base``; its DEF must equal
                    release run 56's by SHA-256 before any ECO step
                    (``scripts/check_base.py``, refused with a moved cell by
                    ``make check-base-bad``)
ECO                 ``make final`` maps the difference of the 1.4 RTL's          63
                    synthesis onto the free spares (``flow/eco_patch.py``,
                    ``flow/eco_spares.tcl``, ``flow/eco_connect.tcl``) and
                    routes only the touched nets: 2 spares, 8 nets rerouted
Sign-off            ``[frozen]`` starts from ``build/base/dorado.def`` and       63, 65
configurations      keeps the base layers, the pins and the outline; the
                    reference netlist is the 1.4 synthesis (28,643 cells,
                    28,775 in release 1.3)
``VSS`` sources     moved from the offset (12.5, 12.5) um to (12.5, 37.5) um,    64, 65
                    the worst of the sweep on the new layout (commit 0711dd0)
Views               abstract and Liberty views rebuilt from the ECO layout       63
                    (commit ada26e8); the arcs move by hundredths of a ps
DRC windows         ``make eco-windows`` lists the 13 windows that the           63
                    rerouted nets reach
CI                  ``make ci`` also builds the base, checks its digest and      n/a
                    runs the ECO
ECO trial           ``make eco-trial`` and its two configurations are removed,   n/a
                    and the record of the trial stays as history
==================  ===========================================================  ======

The base cells, their places, the fill and the tree are release 1.3's,
and sign-off's ``frozen`` check counts 0 cells added, removed, resized or
moved and 8 nets rerouted. The rerouted nets are ``eco__01_``,
``eco_next0``, ``net11040``, ``_27990_``, ``_31462_``, ``_31463_``,
``_31464_`` and ``spare_22_tie_low``. The ECO took the two spares listed
below, both in group ``spare_22`` (places are cell centres).

====================  ========  =====================================  ==============
Spare                 Master    Role                                   Place (um)
====================  ========  =====================================  ==============
``spare_22_nand3_0``  NAND3x1   three terms of the new grant           (43.7, 32.8)
``spare_22_nor2_0``   NOR2x1    drives ``u_in.in_ready_q``'s D         (44.2, 32.8)
====================  ========  =====================================  ==============

502 of the 504 spares stay free. Group ``spare_22`` keeps 19 of its 21
cells, without its NAND3x1 and one of its two NOR2x1, and the other 23
groups keep all 21. The integration notes list the cells left in each
group.

5.4 Figures
-----------

The main figures of run 65 are listed below for each clock, with release
1.3's (run 54) in brackets where they changed. The implementation report
gives them in full.

=====================================  ==================================  ==================================
Figure                                 1.0 GHz                             1.1 GHz grade
=====================================  ==================================  ==================================
Setup, SS, modes func and shift        +126.0 ps, +5,443 ps                +35.0 ps, +5,443 ps
Hold, FF and SS                        +6.9 ps, +18.7 ps                   +6.9 ps, +18.7 ps
Clock gate enables, 81 gates           setup +352.2 ps at SS,              setup +261.2 ps at SS,
                                       hold +58.4 ps at FF (run 63)        hold +58.4 ps at FF (run 66)
Clock insertion SS, TT, FF             218.3, 163.6, 133.3 ps              the same
Clock skew, port skew in shift, SS     29.0 ps, 16.0 ps                    the same
Clock-path slew, SS (limit 75 ps)      72.5 ps (run 63)                    the same
Macros' clock lead, SS                 37.2 to 45.6 ps (run 63)            the same
Data-path transition, SS (150 ps)      98.0 ps                             the same
Power, TT workload (estimate)          37.51 mW                            39.62 mW
SLVT share                             8.9% of 39,584 cells                the same
Hold buffers                           4.84% of cell area                  the same
Register file read ports, setup        FIR 134 to 143 ps,                  FIR 43 to 52 ps,
                                       gradient 156 to 184 ps (run 63)     gradient 65 to 93 ps (run 66)
Throughput and latency                 16 and 26 cycles                    16 and 26 cycles
Static drop, worst offset (estimate)   VDD 1.82%, VSS 1.81% (1.66%)        VDD 1.93%, VSS 1.93% (1.77%)
Start utilization, spares included     56.4%                               one layout
Cells                                  28,643 synthesized (28,775),        one layout
                                       39,584 placed
Routed wire, vias                      289,037 um (288,996),               one layout
                                       407,652 (407,648)
DRC stock markers, default draw        25,779 (25,780), 0 violations       one layout
Spare cells                            2 wired, 502 free (504 free)        one layout
=====================================  ==================================  ==================================

The drop at ``VSS`` rose because its sources moved to the worst offset of
the new sweep (run 64, the run record Bump grid offsets). At the former
offset run 64 read 1.66% at 1.0 GHz and 1.78% at the grade.

5.5 Release 1.3's open items
----------------------------

Five open items of release 1.3 are taken up by runs 60 to 64 and 67, as
listed below.

* The clock slew margin of 2.5 ps at SS, the 810 more hold buffers that
  the register pin slew limit took, and the clock skew of 29.0 ps against
  release 1.1's 19.6 ps are traced by runs 60 to 62 (the release 1.3
  open items record). Run 60 traced the slew margin to the window 0 gate
  (``u_hrf.g_window[0]``, ICGx8DC), which drives eight leaf buffers over
  104 um of M6 and M7: 55.5 ps at the gate's output and 17.0 ps added by
  the wire. Run 61 rerouted that net plainly (78.4 ps) and with double
  spacing (86.1 ps), so metal alone gains no margin in the frozen base.
  Of the 810 more hold buffers, 759 sit on scan shift paths between
  registers on different leaves, whose unshared clock paths grew under the
  register pin slew limit. The skew sits above the leaves, in gated
  branches two and three buffer levels deep. The base-layer fix for the
  next base release is run 62's trial F, which splits each window gate
  into an east and a west copy and reorders the scan chains by leaf:
  59.1 ps worst tree pin at SS, 1,981 hold buffers (2.42%) and 22.7 ps of
  skew, for 2.7 ps of setup.
* The sweep of the bump offsets is done again, in run 64, on the release 1.4
  layout at both clocks' power, and ``VSS`` now feeds at its new worst
  offset (the run record Bump grid offsets).
* The DRC windows that a metal change reaches are now listed (``make
  eco-windows``), and the DRC draws on the release run's database (run 67)
  checked 11 of the 13 windows of release 1.4's rerouted nets. The two
  left, (1, 3) and (1, 4), lie wholly over the overlap buffer, where
  ``eco_next0`` runs on M5 and M6, and no draw of 22 seeds reached them
  (the DRC draw record).

The ECO trial's open items close with the trial, whose flow release 1.4
replaces. The release 1.4 ECO was judged by whole sign-off runs, bench,
gate-level simulation and ``rtl`` included.

5.6 Open items
--------------

The following stay open in release 1.4. None of them fails a check.

* The start is 56.43% with the spare cells, 0.07 point under the 56.5%
  that the specification's 56% rounds to.
* 18 of 212 branches are not covered (91.5%): the hold arms of the gated
  registers' load conditions, reached only in scan shift.
* The testbench does not time the credit term of the input grant. A copy
  of the RTL without it passes every run, because the slice holds the word
  until a credit is free and the interface gives no FIFO depth from which
  to time ``in_ready``.
* A vector that waits for its reference holds every word behind it, a
  ``MODE`` write included, until the reference arrives or the slice is
  reset.
* One control mutant of 20 survives (``u_upd.tap_read_cycle``), as in the
  earlier releases, and the draw of seed 2 leaves a new survivor in the
  update engine's overflow mask. Both are argued unobservable, and no
  formal proof was run.
* The layout tool's timing-model writer appears to leave out paths across
  an arc between two outputs of one cell. No port path crosses one, and
  the SS view reads ``out_ready`` 7.9 ps worse than sign-off at 1.0 GHz.
* The macros have typical-only timing views and no power model, so paths
  through them, the power and the drop are estimates.
* DRC is sampled: run 65 checked the default draw of 36 of the 176
  windows. LVS traces metal to the cells' pins and extracts no device.
* ``scan_out`` is unknown after reset in mode ``func`` until traffic writes
  the last flip-flop of each chain.
* Sign-off's ``rtl`` check left 68 of 21,877 compare points to random
  cycles in some runs and 652 in others on the same netlist (68 at 1.0 GHz
  and 652 at the grade in run 65, the reverse in run 66). The count
  follows the load of the run, not the clock: the check's third proof
  round is stopped after 120 s times the patience, and a stopped round
  rests all 652 points without a note (run 71, section 4.4).

6 Release 1.3
=============

6.1 Release
-----------

Release 1.3 is commit ea9a741. It recovers cell area in synthesis, puts
504 spare cells into the base layers, tries a metal-only ECO on them, and
fixes the findings of the release 1.2 review. The function, the ports,
the outline, the macro places, the pins, the testbench, the reference
model and the locked limits are those of release 1.2, and the same layout
is signed off at 1.0 GHz (``signoff/dorado.toml``) and at the 1.1 GHz
grade (``signoff/dorado_1100.toml``).

The release layout is that of commit cf72324, which run 54 judged in both
configurations and recorded into ``runs/signoff.csv``, ending ``SIGNOFF
PASS`` in both with every own check and read-back passing. The figures
below are run 54's. The release run, run 56, rebuilt commit ea9a741 from
a clean checkout with an empty build folder and the locked files in
place. Its ``make signoff`` and ``signoff run --release`` ended
``SIGNOFF PASS`` in both configurations, with every own check and
read-back passing, on a DEF equal to run 54's and with run 54's figures
(``runs/release.rst``). Run 57 ran the DRC draws of seeds 1 to 8 on the
release run's database. An earlier candidate, commit 9c53080, passed its
own release run (run 49) before the register pin slew limit changed the
clock tree, and no release takes it.

6.2 Changes from release 1.2
----------------------------

The changes are listed below with the run that showed each on a layout.

==================  ===========================================================  =====
Change              Effect                                                       Run
==================  ===========================================================  =====
Update engine's     the rounded step shifts only the 14 bits that it keeps       42
rounding            (commit 69f2d78, the run record Area recovery of the 909
                    ps synthesis): the rounding logic falls from 301 to 265
                    um2, the same function (bench, equivalence and rtl pass)
Synthesis for area  high effort, an area goal and no price on pin load: 28,775   42
                    cells and 4,348.9 um2 of standard cells, from 29,972 and
                    4,465.1 um2
Spare cells         24 groups of 21 LVT cells (504 cells, 66.5 um2, 1.53% of     43
                    the synthesized area) fixed in the floorplan, inputs tied
                    low, flip-flops on the ungated tree and off the chains;
                    start 56.4% with them (57.0% without in release 1.2)
Clock tree          skew bound of 30 ps; macro branch stages take delay cells    47
                    as well as buffers: lead 37.2 to 45.6 ps
Register pin slew   the tree's leaves aim at 45 ps at register clock pins, so    54
limit               the register file's fence arrives with the rest: clock
                    skew 29.0 ps, port-register skew in shift 16.0 ps
Hand-off SDC        written for each mode and corner as sign-off reads it;       44
                    every interface group's port slack within 2.5 ps of
                    sign-off's (``make check-handoff-sdc``)
Metal-only ECO      ``make eco-trial``: a trial change mapped onto 20 spares,    55
                    39 nets rewired and 53 rerouted; sign-off's frozen, equiv,
                    slack, lvs and drc pass (the trial is not released)
New reports         ``make area-by-unit`` splits synthesized area by unit and    n/a
                    cause; ``make check-spares`` counts the spares from the
                    floorplan to the final layout; ``make clock-arrivals``
                    lists the registers' clock arrivals by branch (run 52)
==================  ===========================================================  =====

The Liberty views and the abstract change with the layout; the abstract's
pins and size equal release 1.0's. The hand-off SDC now comes as one file
for each mode and corner (``dorado_MODE_CORNER.sdc``). The integration
notes give the spare cells' names and mix for a chip's ECO flow.

6.3 Figures
-----------

The main figures of run 54 are listed below for each clock, with release
1.2's in brackets where they changed. The implementation report gives them
in full.

=====================================  ==================================  ==================================
Figure                                 1.0 GHz                             1.1 GHz grade
=====================================  ==================================  ==================================
Setup, SS, modes func and shift        +126.0 ps (+124.9), +5,443 ps       +35.0 ps (+33.9), +5,443 ps
Hold, FF and SS                        +6.9 ps (+5.8), +18.7 ps (+17.8)    +6.9 ps, +18.7 ps
Clock gate enables, 81 gates           setup +352.2 ps at SS,              setup +261.2 ps at SS,
                                       hold +58.4 ps at FF                 hold +58.4 ps at FF
Clock insertion SS, TT, FF             218.3, 163.6, 133.3 ps              the same
Clock skew, port skew in shift, SS     29.0 ps (33.7), 16.0 ps (22.3)      the same
Clock-path slew, SS (limit 75 ps)      72.5 ps (60.5)                      the same
Macros' clock lead, SS                 37.2 to 45.6 ps (37.3 to 42.5)      the same
Data-path transition, SS (150 ps)      98.0 ps (102.6)                     the same
Power, TT workload (estimate)          37.51 mW (37.17)                    39.62 mW (39.25)
SLVT share                             8.9% of 39,584 cells (8.9%)         the same
Hold buffers                           4.84% of cell area (4.03%)          the same
Register file read ports, setup        FIR 134 to 143 ps,                  FIR 43 to 52 ps,
                                       gradient 156 to 184 ps              gradient 65 to 93 ps
Throughput and latency                 16 and 26 cycles                    16 and 26 cycles
Static drop, worst offset (estimate)   VDD 1.82%, VSS 1.66%                VDD 1.93%, VSS 1.77%
Start utilization, spares included     56.4% (57.0% without spares)        one layout
Cells                                  28,775 synthesized, 39,584 placed   one layout
=====================================  ==================================  ==================================

6.4 Review findings of release 1.2
----------------------------------

* Hand-off constraints: fixed. Each SDC names the reference register that
  sign-off picks in its session, and the driving cells name a cell without
  a library, so each file reads with its corner's own (the old single file
  named the SS library and did not read at TT or FF). Every interface
  group's port slack lies within 0.8 ps of sign-off's (run 54).
* Hold out of the block at FF in the views' read-back: +34.7 ps on the
  release layout (run 54), +30.2 ps on ``out_data[11]`` in run 47 (+9.3 ps
  on ``out_data[29]`` in release 1.2). The 909 ps placement had pulled
  seven output registers to the east edge; the area-recovered layout does
  not.
* Clock skew and port-register skew: fixed. The skew bound took them to
  26.2 and 15.1 ps on release 1.2's netlist without spare cells (run 44),
  but the layout with its spare cells read 34.8 and 20.0 ps (run 47). The
  register clock arrivals by branch (run 52) traced the rest to the
  tree's leaves into the register file's fence, which drove 23 to 42
  sinks over long wires. A slew limit of 45 ps at register pins (run 53)
  evens them: 29.0 and 16.0 ps on the release layout (run 54), both under
  release 1.2's.
* DRC draws: seeds 1 to 8 ran on the release run's own database (run 57,
  ``runs/drc_draws.rst``), as they did on the earlier candidate's (run 50).

6.5 Open items
--------------

The following stay open in release 1.3. None of them fails a check.

* The spare cells cost 0.75 points of utilization, and the start is
  56.43% (4,999 um2 of cells over 8,859 um2), 0.07 point under the 56.5%
  that the specification's 56% rounds to. An RTL change that adds about
  6 um2 of cells starts at 57% as the specification rounds it, and one
  that adds about 50 um2 fails the floorplan check's 56 +- 1%.
* The ECO trial rests on a sample of DRC windows, and the bench, gatesim,
  rtl and power checks were not run on it. The patch step pairs the
  netlists by simulation, and sign-off's ``equiv`` proves the result.
* The project's clock slew check reads 72.5 ps at SS against its limit of
  75 ps, at the input of a leaf buffer behind the register file's first
  window gate, and the register pin slew limit took 810 more hold buffers
  than run 47's tree. Neither was traced.
* The open items of release 1.2 below stay open, except the starting
  utilization at the check's edge, which the area recovery closed.

7 Release 1.2
=============

7.1 Release
-----------

Release 1.2 is commit dd85311. It signs off one layout at two
functional clocks: the specification's 1.0 GHz (``signoff/dorado.toml``,
mode ``func`` at 1,000 ps) and a 1.1 GHz speed grade
(``signoff/dorado_1100.toml``, mode ``func`` at 909 ps). The grade's
constraints, ``constraints/func_1100.sdc``, set the period and source the
1.0 GHz ones, so the uncertainty, the derates, the transition limits and
the port budgets are shared. The function, the ports, the outline, the
macro places, the pins and the scan modes are those of release 1.1.

The release layout is that of commit 93a6793, which sign-off run 37 judged
in both configurations, and the figures below are run 37's. Each
configuration ended ``SIGNOFF FAIL`` on two checks alone: rebuilt, because
``views/`` still held release 1.1's views, and record, because the
recorded figures were release 1.1's and the grade had none. Every other
check passed at both clocks, as did the project's own checks and the
read-back of the views at each clock. Run 39 recorded the figures of
both configurations into ``runs/signoff.csv`` on the same layout, with the
committed views and each rail fed at its worst bump offset, and ended
``SIGNOFF PASS`` in both. The release run, run 40, rebuilt commit
dd85311 from a clean checkout with an empty build folder and the locked
files in place, and ran ``make signoff`` and ``signoff run --release`` in
both configurations. Each ended ``SIGNOFF PASS`` with 31 checks passed, as
did the project's own checks and the read-back of the views at each
clock. Its DEF equals run 37's to the byte, and KLayout finds the GDS
files equal.

7.2 Changes from release 1.1
----------------------------

The changes are listed below with the run that showed each on a layout.

==================  ===========================================================  =====
Change              Effect                                                       Run
==================  ===========================================================  =====
909 ps layout       synthesis and layout closed at 909 ps: setup at SS at 909    33
                    ps +33.1 ps, from -23.9 ps on release 1.1's layout (run
                    33a), and +124.1 ps at 1.0 GHz
Credit count        written as the bits that toggle, so ``out_ready`` meets no   36
                    full adder: the SS view reads ``out_ready`` 10.0 ps worse
                    than sign-off (166.1 against 176.1 ps), where run 33 read
                    it 11.3 ps better (bench and equivalence pass)
Macros' clock       branch balanced in the tree stage and trimmed in the ECO     37
                    stage on the routed wires' extraction: lead at SS 37.3 to
                    42.5 ps on all 13 macro clock pins, from 68 to 74 ps on
                    the south edge (``make check-macro-lead``, 40 +- 8 ps)
Data-path slew      repair keeps a 33% slew margin, and macro inputs get INVx2   37
                    drivers: worst data-path transition at SS 102.6 ps (141.4)
M5 straps           0.216 um wide, taking the kit's wide M4-M5 via: class        37
                    ``V4.M5.AUX.2`` gone (524 markers in run 28's windows)
Two clocks          sign-off, the project's checks and the views' read-back      37
                    run in each configuration, and the views add
                    ``dorado_func_1100.sdc``
New reports         ``make worst-paths`` groups the worst 200 placed setup       n/a
                    paths by register bus, and ``make path-classes`` gives the
                    worst slack of each budget class from sign-off's SS
                    timing, first read on release 1.1's placement at 909 ps
==================  ===========================================================  =====

The Liberty views change with the tree and the layout. They are written
from the 1.0 GHz constraints and serve both clocks, and the hand-off adds
the grade's SDC beside the 1.0 GHz one. The abstract's pins and size equal
release 1.0's. The integration notes give the port timing at each clock and
what the chip does differently for the grade.

7.3 Figures
-----------

The main figures of run 37 are listed below for each clock. The
implementation report gives them in full.

=====================================  ==================================  ==================================
Figure                                 1.0 GHz                             1.1 GHz grade
=====================================  ==================================  ==================================
Setup, SS, modes func and shift        +124.9 ps, +5,241 ps                +33.9 ps, +5,241 ps
Hold, FF and SS                        +5.8 ps, +17.8 ps                   +5.8 ps, +17.8 ps
Clock gate enables, 81 gates           setup +270.5 ps at SS,              setup +179.5 ps at SS,
                                       hold +59.5 ps at FF                 hold +59.5 ps at FF
Clock insertion SS, TT, FF             206.7, 153.6, 124.1 ps              206.7, 153.6, 124.1 ps
Clock-path slew, SS (limit 75 ps)      60.5 ps                             60.5 ps
Macros' clock lead, SS                 37.3 to 42.5 ps                     37.3 to 42.5 ps
Data-path transition, SS (150 ps)      102.6 ps                            102.6 ps
Power, TT workload (estimate)          37.17 mW                            39.25 mW
SLVT share                             8.9% of 38,329 cells                8.9% of 38,329 cells
Hold buffers                           4.03% of cell area                  4.03% of cell area
Register file read ports, setup        FIR 136 to 142 ps,                  FIR 45 to 51 ps,
                                       gradient 156 to 175 ps              gradient 65 to 84 ps
Throughput and latency                 16 and 26 cycles                    16 and 26 cycles
Static drop, worst offset (estimate)   VDD 1.76%, VSS 1.64% (run 39)       VDD 1.87%, VSS 1.76% (run 39)
Die                                    155.304 x 104.490 um, 16,228 um2    same
Cells                                  29,972 synthesized, 38,329 placed   same
=====================================  ==================================  ==================================

7.4 Open items
--------------

The following stay open in release 1.2. None of them fails a check.

* 18 of 212 branches are not covered by the bench: the hold arms of the
  gated registers' load conditions, reached only in scan shift.
* The layout tool's timing-model writer appears to leave out paths across
  an arc between two outputs of one cell. No port path crosses one since
  the credit count lost its adder, and the SS view reads ``out_ready``
  10.0 ps worse than sign-off at both clocks.
* One control mutant of 20 survives. It is argued unobservable from
  lockstep simulation, and no formal proof was run.
* DRC covered 126 of the 176 windows on release 1.2's layout, in the
  default draw and eight further draws (run 41). LVS traces metal to the
  cells' pins and extracts no device.
* The drop was swept at the grade's power in steps of 12.5 um, without
  mirrored copies of the slice.
* The other items of release 1.0 below stay open. Its north macros' short
  clock lead was closed in release 1.1, and its ``out_ready`` model item
  is the second one above.

Two items of release 1.1 are closed. The south macros' clocks now lead the
registers by 37.3 to 42.5 ps, as planned, and the ``V4.M5.AUX.2`` markers
are gone with the wider M5 straps. The model writer's gap stays open as a
fault of the tool, but no longer reaches a port of the block.

8 Release 1.1
=============

8.1 Release
-----------

Release 1.1 is commit f17ecc6. It gates the clocks of the registers for
power and changes nothing in the function, the ports, the outline, the
macro places or the pins. Its release run, run 31, rebuilt that commit
from a clean checkout with an empty build folder and the locked files in
place, and ran ``make signoff`` and ``signoff run signoff/dorado.toml
--release``. Both ended ``SIGNOFF PASS`` with 31 checks passed, as did
the project's own checks and the read-back of the views. The rebuilt
layout is that of runs 28 and 30, whose figures are listed below. Its
DEF is the same to the byte.

8.2 Changes from release 1.0
----------------------------

The changes are listed below.

==================  ================================================================
Change              Effect
==================  ================================================================
Clock gates         68 gates on 5,009 registers (specification, section 11.1): power
                    of the TT workload 37.12 mW (45.06), sequential 3.63 mW (9.61),
                    clock tree 1.77 mW (3.29)
Clock tree          through the gates: insertion at SS 202.3 ps (185.7), TT 150.9
                    (137.2), FF 122.3 (109.9); setup at SS +67.1 ps (+50.5)
Pins                placed from release 1.0's abstract, whose pins and size the new
                    abstract equals
Data-path limit     150 ps on the whole design in both SDCs as well as by clock, and
                    ``max_slew_ns = 0.15`` for sign-off's sdc check; synthesis adds
                    about 300 cells for it
Power goal          at most 41.0 mW, met at 37.12 mW
Checks              clock gate enables (``make check-gating``), pin places (floorplan
                    check), gates held open (``make gates-open``), load rates and
                    gate duty, DRC classes by rule
==================  ================================================================

The Liberty views change with the tree: the clock insertion and the port
arcs follow the figures above. The views hold no power figures, in either
release, so the chip takes the block's power from the integration notes.
The abstract's pins equal release 1.0's.

8.3 Open items
--------------

The following stay open in release 1.1. None of them fails a check.

* 18 of 212 branches are not covered by the bench: the hold arms of the
  gated registers' load conditions, reached only in scan shift.
* The south macros' clocks lead the registers by 68 to 74 ps on sign-off's
  extraction, more than the planned 40 ps (north 36 to 39 ps).
* The layout tool's timing-model writer appears to leave out paths across
  an arc between two outputs of one cell. The final layout's worst
  ``out_ready`` path crosses none, and the SS model reads it 11.1 ps worse
  than sign-off.
* The V4.M5.AUX.2 markers on the vias of the macros' M5 straps are the
  project's own, though sign-off counts the class among the stock blocks'.
* The items of release 1.0 below stay open, except the north macros' short
  clock lead, which is now 36 to 39 ps, and the ``out_ready`` model gap,
  which is now the one above.

9 Release 1.0
=============

9.1 Release
-----------

Release 1.0 hands the DORADO-2SB slice, the hardened flat block ``dorado``,
to chip integration. It is commit ce57642. Its figures come from the
release run, run 23, which rebuilt that commit from a clean checkout with
an empty build folder, from synthesis to GDS and the hand-off views, and
then ran ``make signoff`` and ``signoff run signoff/dorado.toml
--release``. Both passed, as did the project's own checks and the read-back
of the views. The layout of run 23 is the one that runs 21 and 22 judged:
its DEF is the same to the byte, and KLayout's layout comparison finds its
GDS equal, the files differing only in the date in the header.

9.2 Contents
------------

The release holds the items listed below. The views that are not committed
are rebuilt by ``make views`` from the commit.

====================================  ========================================================
Item                                  Where
====================================  ========================================================
RTL, testbench, reference model       ``rtl/``, ``tb/``, ``model/``, ``macros/``
Constraints, modes func and shift     ``constraints/``
Flow and sign-off configuration       ``flow/``, ``tools/``, ``signoff/``, ``Makefile``
Abstract LEF, Liberty SS, TT and FF   ``views/`` (generated by ``make views``)
GDS, netlist, SPEF, SDC               ``build/views/`` after ``make views``
Specification, interface datasheet    ``doc/``
Implementation report                 ``doc/``
Integration notes                     ``doc/``
Run records                           ``runs/``
====================================  ========================================================

9.3 Figures
-----------

The main figures of run 23 are listed below. The implementation report
gives them in full.

=====================================  ==================================================
Figure                                 Run 23
=====================================  ==================================================
Verdict                                SIGNOFF PASS, and --release passes
Setup, SS, modes func and shift        +50.5 ps, +5,452 ps
Hold, worst corner (FF)                +6.9 ps
Clock insertion SS, TT, FF             185.7, 137.2, 109.9 ps
Clock-path slew, SS (limit 75 ps)      59.5 ps
Static drop at the worst bump offsets  VDD 2.28%, VSS 1.91% (estimates)
Power, TT workload                     45.1 mW (estimate)
Die                                    155.304 x 104.490 um, 16,228 um2
Cells                                  29,807 synthesized, 36,414 placed
=====================================  ==================================================

9.4 Open items
--------------

The following stay open in release 1.0. None of them fails a check.

* The macros have typical-only timing views and no power model, so paths
  through them, the power and the drop are estimates. The kit has no GDS
  for them, so the chip's stream-out must merge their layouts, and the
  chip's own DRC and LVS must cover the block with them.
* DRC ran on draws of the die's windows, 124 of 176 over nine draws (run
  24). LVS traces metal to the cells' pins and extracts no device.
* The drop was swept over the bump grid in steps of 12.5 um, without
  mirrored copies of the slice.
* The north macros' clocks lead the registers by 26 to 28 ps, short of the
  planned 40 ps. Hold into the macros is met.
* The SS timing model reads ``out_ready`` 11.5 ps worse than sign-off.
* ``scan_out`` is unknown after reset in mode ``func`` until traffic writes
  the last flip-flop of each chain.
* With adaptation on and a starved reference stream, packets wait too.
