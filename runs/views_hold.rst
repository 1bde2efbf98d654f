.. ==========================================================================
.. views_hold.rst
.. Hold at the block's ports in the views' read-back
.. ==========================================================================

========================================================
Runs 97 to 99: hold at the ports in the views' read-back
========================================================

1 Run 97: trace
===============

The read-back of the hand-off views (``make check-views``) places the
block's abstract and one corner's Liberty in a small top, with a kit
flip-flop launching or capturing every signal pin, builds a clock tree and
times the top. On release run 90's build (commit c70cd21) it read hold out
of the tall derivative at -16.2, -29.4 and -34.1 ps at SS, TT and FF,
against +70.5, +41.8 and +26.1 ps for release 2.0, with no bar. Run 97
traced the worst hold path out of the block at each corner on that build,
with the read-back of commit 5dcc9ac and the clock arrivals of every flop
of the small top printed beside it.

The worst path ends at ``capture_ref_ready`` in release 2.0 and at
``capture_out_data_73`` in the derivative, at every corner, as listed
below. The clock-to-output is the model's arc from ``clk`` at the read-back's
load, and the block's registers stand at the clock pin's arrival plus the
model's max clock-tree arc.

==========  ======  ============  ===============  ==============  ===============  ==============  ========
Layout      Corner  Clock pin     Clock to output  Block's         Top's flops,     Capture clock   Hold out
                    (ps)          (ps)             registers (ps)  mean (ps)        (ps)            (ps)
==========  ======  ============  ===============  ==============  ===============  ==============  ========
2.0         SS      52.4          344.0            270.3           285.8            298.2           +70.5
2.0         TT      39.2          253.5            204.9           217.1            230.3           +41.8
2.0         FF      31.6          201.3            168.3           177.0            190.5           +26.1
Tall        SS      84.5          336.8            302.0           391.9            420.3           -16.2
Tall        TT      80.3          243.9            244.7           318.8            349.0           -29.4
Tall        FF      77.3          191.1            212.3           273.7            303.1           -34.1
==========  ======  ============  ===============  ==============  ===============  ==============  ========

The small top did not balance the block's insertion. The tree builder puts
the block's clock pin on a branch of its own and balances it against the
register tree with the model's clock-tree arc, but on its own wire estimate,
so the top's flops were clocked 8.7 to 15.5 ps after the block's registers
in release 2.0 and 61.4 to 89.9 ps after them in the derivative. The
derivative's small top is tall as well. Its clock port lies on the south
edge beside the block's clock pin, at (46.9, 0) um, while its flops sit
between y = 48.9 and 166.1 um next to the block's signal pins, so the
register tree climbs the die before it branches (95.1 ps in its first
buffer at FF, 20.6 ps in release 2.0's). The capture flop of
``out_data[73]`` also ends a leaf wire of 63 to 65 ps. The derivative's
earliest clock-to-output is 10 ps shorter as well (191.1 against 201.3 ps
at FF), which adds to the deficit but is not its cause.

The Liberty views were checked against the two view-writing traps that the
tool notes give. Each corner is written in a session of its own with only
that corner's libraries loaded (``flow/liberty.tcl``, one call per corner in
the Makefile), and from the functional constraints with their
``set_driving_cell`` lines removed. A scratch session, not kept in the
repository, timed the hand-off netlist on sign-off's parasitics at each
corner with ``clk`` undriven at 0 ps transition and 10 fF on every output,
against the committed models in a pass-through wrapper on the same terms.
The earliest output agreed within 1.1 ps at every corner of both layouts
(release 2.0's ``ref_ready`` 340.8 against 341.9 ps at SS and 201.4
against 201.4 ps at FF), and over all 113 outputs the models read 1.6 ps
earlier to 14.6 ps later than the netlist. The fast views carry fast delays
and no driver in their arcs, so the views were not changed, and
``views/`` and ``views/tall`` still equal the views that ``make views``
builds.

The same session read the clock pins of the 6,927 registers and macros.
In release 2.0 at SS they lie between 154.7 and 210.2 ps (mean 197.3 ps),
and the model's arcs at 0 ps transition are 142.5 and 209.9 ps, so the max
arc stands for the latest register and lies about 12 ps after the mean.
The integration notes' insertion of 211.5 ps is sign-off's mean, which is
timed with the ``BUFx2`` driving cell on ``clk``.

2 Run 98: balanced small top
============================

Commit c241cf8 balances the small top after its tree. The block's registers
are placed at the clock pin's arrival plus the model's max clock-tree arc
at the pin's transition, read from the Liberty table. Kit buffers
(``BUFx4``) are inserted in front of the block's clock pin, or of the top's
register tree, until the mean clock arrival of the 243 flops lies within
half a buffer's delay of the block's registers. Hold into and out of the
block must then be 0 ps or more at every corner, and the check fails
otherwise.

Run 98 ran ``make check-views`` on commit 1534688 in all three
configurations on release run 90's build. No layout or view was rebuilt,
and the hand-off SDC files that make wrote again were equal to run 90's.
Every check passed. The read-back's lines for the derivative were::

    pass views_lef_lib: SS, ... clock balanced to -6.8 ps (+89.9 ps unbalanced); into the block setup 372.3 ps, hold 134.2 ps; out of it setup 618.7 ps, hold 79.8 ps; hold bar 0.0 ps met
    pass views_lef_lib: TT, ... clock balanced to +2.7 ps (+74.2 ps unbalanced); into the block setup 524.8 ps, hold 92.7 ps; out of it setup 728.7 ps, hold 41.6 ps; hold bar 0.0 ps met
    pass views_lef_lib: FF, ... clock balanced to +5.2 ps (+61.4 ps unbalanced); into the block setup 606.9 ps, hold 64.9 ps; out of it setup 785.5 ps, hold 21.8 ps; hold bar 0.0 ps met

The hold figures before (run 90's read-back) and after (run 98) are listed
below, with the gap between the top's mean flop arrival and the block's
registers. Hold does not depend on the period, so the speed grade's hold
figures equal those at 1.0 GHz.

==========  ======  ==========  ==============  ==============  ============  ============
Layout      Corner  Buffers     Gap (ps)        Into, hold      Out of, hold  Worst path out
                                before, after   (ps)            (ps)
==========  ======  ==========  ==============  ==============  ============  ============
2.0         SS      1, block    +15.5, -8.7     +195.8, +171.5  +70.5, +94.5  ``ref_ready``
2.0         TT      1, block    +12.2, -5.6     +132.8, +114.8  +41.8, +59.5  ``ref_ready``
2.0         FF      none        +8.7, +8.7      +97.0, +97.0    +26.1, +26.1  ``ref_ready``
Tall        SS      4, block    +89.9, -6.8     +231.6, +134.2  -16.2, +79.8  ``out_data[73]``
Tall        TT      4, block    +74.2, +2.7     +164.5, +92.7   -29.4, +41.6  ``out_data[73]``
Tall        FF      4, block    +61.4, +5.2     +121.3, +64.9   -34.1, +21.8  ``out_data[73]``
==========  ======  ==========  ==============  ==============  ============  ============

The setup figures moved with the block's clock, as listed below, before
and after. They carry no bar.

==============  ======  ===============  ===============
Configuration   Corner  Into, setup      Out of, setup
                        (ps)             (ps)
==============  ======  ===============  ===============
2.0, 1.0 GHz    SS      +373.7, +397.7   +635.3, +611.0
2.0, 1.0 GHz    TT      +538.6, +556.4   +739.3, +721.4
2.0, 1.0 GHz    FF      +626.7, +626.7   +789.2, +789.2
2.0, 909 ps     SS      +282.7, +306.7   +544.3, +520.0
2.0, 909 ps     TT      +447.6, +465.4   +648.3, +630.4
2.0, 909 ps     FF      +535.7, +535.7   +698.2, +698.2
Tall, 1.0 GHz   SS      +276.2, +372.3   +716.0, +618.7
Tall, 1.0 GHz   TT      +453.8, +524.8   +800.6, +728.7
Tall, 1.0 GHz   FF      +551.0, +606.9   +842.0, +785.5
==============  ======  ===============  ===============

The netlist, port timing and hand-off SDC checks gave run 90's figures.

3 Run 99: bad input refused
===========================

``tests/cases/views_early_ref_ready.sed`` takes the hundreds off every
table value of ``ref_ready`` in the fast Liberty, so that its
clock-to-output falls by 100 to 300 ps. ``make check-views-bad`` reads it
back at FF and must see the check fail on hold out of the block, and on
nothing else. Run 99 ran ``make check-views-bad`` on commit 1534688 in all
three configurations, and the case was refused in each, as listed below.

==============  ===================  ==============
Configuration   Hold out, FF (ps)    Outcome
==============  ===================  ==============
2.0, 1.0 GHz    -161.4               refused
2.0, 909 ps     -161.4               refused
Tall, 1.0 GHz   -112.6               refused
==============  ===================  ==============

The run also showed that the truncated-SPEF case had been refused because
the netlist check found no SDC file (``dorado_func.sdc``, a name that the
views do not use), not because of the SPEF. The case now gets the SS
hand-off SDC and is refused for 33,273 loaded nets without parasitics
(32,956 in the derivative). ``make signoff`` now runs
``check-views-bad`` after each configuration's ``check-views``.

4 Not covered
=============

* The small top's own tree spreads its flops' clock arrivals, by 45.6 ps
  among the capture flops of release 2.0 at SS and by 77.8 ps in the
  derivative, and the worst hold out of the block is set by a late capture
  flop. The balance is on the mean, so these figures carry the small top's
  skew and read less margin than a chip with a tighter tree would. The
  tree was not improved.
* The balance stops within half a buffer's delay, so up to 8.7 ps is left
  (release 2.0 at FF, where the top's flops are the later side and no
  buffer went in).
* The max clock-tree arc stands for the latest register, about 12 ps after
  the registers' mean, so the balanced top clocks its flops that much late
  against the mean. That reads hold out of the block pessimistic and hold
  into it optimistic by the same amount. Into the block the smallest
  figure is +64.9 ps.
* Only the insertion side of the balance (buffers in front of the block's
  clock pin) ran in these runs. The other side (buffers in front of the
  top's register tree) was run once in a scratch copy of the script with
  the gap offset by 60 ps, where four buffers moved the top's flops by
  57 ps, and is not part of a committed case.
* The comparison of the models with flat timing was a scratch session and
  is not a check of the project.
