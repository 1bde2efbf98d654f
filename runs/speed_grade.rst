==========================================
Runs 33 to 41: the 1.1 GHz speed grade
==========================================

1 Cause
=======

Release 1.1 (commit f17ecc6) was synthesized and laid out at 1,000 ps.
Sign-off's timing of its layout at the grade's 909 ps (run 33a, the
release 1.1 build with ``signoff/dorado_1100.toml``, ``--only
slack,electrical``) misses setup at SS:

.. code-block:: text

   figures: period_ns=0.909 setup_slack_ns=-0.023938 hold_slack_ns=0.005799

``make worst-paths`` on the release 1.1 placement, read at 909 ps, groups
the worst 200 paths by register bus. The three worst groups are listed
below, and every path in them runs through ripple-carry chains of ``FAx1``
cells that synthesis built against the 1,000 ps clock.

==================================================  ====================================  ======  =========
From                                                To                                    Paths   Worst (ps)
==================================================  ====================================  ======  =========
``u_hrf.fir_read_q[0]``                             ``u_fir[*].u_lane.part_ii_q[0]``      4       -33.1
``u_fir[*].u_lane.part_iq_q[0]``                    ``u_fir[*].u_lane.prod_q_q``          4       -28.4
``u_sched.phase_q``                                 ``u_fir[*].u_lane.sum_q_q``           10      -11.4
==================================================  ====================================  ======  =========

2 Fix
=====

Synthesis and layout are constrained at 909 ps (commit d6ca8ae). Synthesis
then buffers the phase counter's fan-out and maps the partial products and
sums for the tighter clock. At placement every group of the worst 200 is
positive, worst +20.5 ps (lane product into lane sum), and the phase counter
paths have +144 ps. No RTL change was needed for the register-to-register
paths. The credit count's adders were moved ahead of the ``out_ready``
select (commit 04e8b56) for the timing model of that port, not for speed,
and the change was reverted: its 4.3 um2 put the starting utilization of
the frozen outline over the floorplan check's 56 +- 1% (57.0% rounded,
failed in ``make ci``). With the revert the SS model again reads
``out_ready`` about 11 ps better than sign-off, which the views' port timing
check fails, and that item is open.

3 Runs
======

Run 33 is ``make signoff`` on the first 909 ps layout (commit d6ca8ae with
the two-clock targets of d5a1f04 in the working copy). Run 34 is the
layout with the wider M5 straps and the ``out_ready`` select (since
reverted), read by
sign-off's ``slack,electrical,clocks,parasitics`` checks in both
configurations. Run 35 adds the macros' branch balance and the slew guard
(commit 294ad56): sign-off's ``slack,electrical,clocks,parasitics`` read
setup +32.0 ps at SS at the grade and hold +5.7 ps at FF.

==========================================  ==============  ==============  ==============
Figure                                      Run 33          Run 34          Trial layout
==========================================  ==============  ==============  ==============
Setup SS, 1.1 GHz grade (ps)                +33.1           +30.9           +34.5
Setup SS, 1.0 GHz (ps)                      +124.1          +121.9          not run
Hold FF (ps)                                +6.2            +5.1            +5.7
Clock slew check, func SS                   FAIL 75.9 ps    pass 68.7 ps    pass 72.2 ps
Views port timing, ``out_ready``            FAIL +11.3 ps   pass -10.5 ps   not run
SLVT share                                  12.7%           not run         not run
Hold buffers, share of cell area            3.71%           not run         5.31%
Verdict, 1.0 GHz                            FAIL            partial         partial
Verdict, grade                              FAIL            partial         partial
==========================================  ==============  ==============  ==============

Run 33 failed ``rebuilt`` (the views changed with the layout) and
``record`` (the figures moved) in both configurations, and the project's
clock slew check and the views' port timing check. The trial layout column
is a trial layout of the macro branch and slew changes before they joined the others,
on commit d6ca8ae. The layout of run 35 had not been signed off when this
record was written.

4 Run 36: the credit count without an adder
============================================

The ``out_ready`` path into the credit count (``u_out.credit_q``) crossed
full adders, and the timing-model writer leaves out paths across the full
adder's arc between its two outputs (``CON`` to ``SN``), so the SS model
read ``out_ready`` better than sign-off. Commit 694780d writes the count,
which steps by one either way, as the bits that toggle: ``out_ready`` then
reaches it through gates only. Synthesis gave 5,048 um2 of cells against
5,046 before, where the select of commit 04e8b56 had taken 4.3 um2 more.

Run 36 is ``make signoff`` on the layout of commit 694780d, in both
configurations. Sign-off failed only ``rebuilt`` (the committed views are
release 1.1's) and ``record`` (setup moved from the recorded +67.1 ps) in
each. The views' port timing now passes:

.. code-block:: text

   pass port_timing: SS func worst port slack from dorado_SS.lib at most 10 ps better and 25 ps worse than sign-off's: in_* 372.9/373.6; ref_* 279.0/278.6; out_ready 166.1/176.1; in_ready 338.9/345.3; ref_ready 220.7/225.2; out_* 208.0/222.4
   pass utilization: start 57.0% (target 56.0 +- 1.0), final 65.3% by the specification's definition, 72.0% by sign-off's count; cells 5048 then 5788 um2 over 8859 um2

The macros' clock lead failed on sign-off's extraction, two pins of the
south-east half short of 32 ps:

.. code-block:: text

   lead: u_grad[1].u_lane.u_acc_ram.u_ram/rclk              30.5 ps  off
   lead: u_grad[1].u_lane.u_acc_ram.u_ram/wclk              31.1 ps  off
   FAIL macro_lead: 13 macro clock pins lead by 30.5 to 39.6 ps, aim 40 +/- 8.0 ps, 2 off

The tree stage had balanced those pins at 35.8 to 42.9 ps on placement
estimates (``build/cts/reports/macro_clocks.txt``). Routing moved them up
to 7 ps, and a half's pins lie up to 6 ps apart, which one delay stage
chosen on the half's mean does not see.

5 Run 37: the lead trimmed on the routed wires
==============================================

Commit 93a6793 resizes each half's delay stages again in the ECO stage, on
the routed database's extraction, over every combination of the four delay
cells, and keeps the combination whose pins lie nearest 40 ps at their
worst. Only the stages' own nets and those whose pins move are routed
again. The trim's report of the rebuilt layout reads:

.. code-block:: text

   pass 0 macro_clock_south_east_buffer  stages BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_L; leads 30.8 31.4 35.7 35.8 34.6 35.4 -> 37.6 38.2 42.5 42.6 41.4 42.2 ps
   pass 0 macro_clock_south_west_buffer  stages BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L; leads 36.3 36.7 38.2 -> 39.3 39.7 41.2 ps

Its extracted leads agree with sign-off's to 0.3 ps (30.8 against 30.5 ps
for ``u_grad[1]``). Run 37 is ``make signoff`` on that layout, in a
separate checkout of commit 93a6793, whose DEF equals the main build's to
the byte. Sign-off failed only ``rebuilt`` and ``record`` in each
configuration (``lock`` does not apply outside the project's folder), and
every own check and read-back passed at both clocks.

.. code-block:: text

   pass macro_lead: 13 macro clock pins lead by 37.3 to 42.5 ps, aim 40 +/- 8.0 ps, 0 off

The figures of runs 36 and 37 are listed below.

==========================================  ==============  ==============
Figure                                      Run 36          Run 37
==========================================  ==============  ==============
Setup SS, 1.1 GHz grade (ps)                +33.9           +33.9
Setup SS, 1.0 GHz (ps)                      +124.9          +124.9
Hold FF (ps)                                +5.8            +5.8
Power TT, 1.0 GHz / grade (mW)              37.17 / 39.25   37.17 / 39.25
Macro clock lead (ps)                       30.5 to 39.6    37.3 to 42.5
Views port timing, ``out_ready`` (ps)       166.1 / 176.1   166.1 / 176.1
Worst data-path transition, SS (ps)         102.6           102.6
SLVT share                                  8.9%            8.9%
Hold buffers, share of cell area            4.03%           4.03%
Verdict, each configuration                 FAIL            FAIL
==========================================  ==============  ==============

Both verdicts failed only on ``rebuilt`` and ``record``, which the release
takes up after the drop sweep (``runs/bump_offsets.rst``).


6 Runs 38 to 41: drop, record and release
=========================================

Run 38 swept the bump offsets at the grade's power and moved VSS's sources
to offset (12.5, 12.5) um (``runs/bump_offsets.rst``). Run 39 recorded the
figures of both configurations with the updated views (commit 23640f0),
and ended ``SIGNOFF PASS`` in both. Run 40, the release run, rebuilt
commit dd85311 from a clean checkout and passed ``make signoff`` and
``signoff run --release`` in both configurations (``runs/release.rst``),
and run 41 drew DRC windows with seeds 1 to 8 (``runs/drc_draws.rst``).

.. code-block:: text

   SIGNOFF PASS dorado: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dorado_1100: 31 passed; not applicable: frozen, antenna, levels
