==========================================
Runs 33 to 35: the 1.1 GHz speed grade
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
