.. ==========================================================================
.. base_respin.rst
.. Release 2.0: every layer laid again
.. ==========================================================================

================================================
Runs 68 to 76: release 2.0, the base laid again
================================================

Release 1.4 carried its input grant as a metal-only ECO on release 1.3's
base layers, and three figures of that base could only be mended in the
base layers: the clock-tree pin slew (72.5 ps at SS against 75 ps), the
hold buffers (4.84% of cell area) and sign-off's clock skew (29.0 ps). Runs
60 to 62 traced them and named a fix (the run record of release 1.3's open
items, trial F). Release 2.0 lays every layer again from the synthesis of
release 1.4's RTL, on the frozen outline with release 1.0's pin places,
with that fix built into the flow. The RTL, the testbench and the reference
model are those of release 1.4.

The runs are listed below. Every figure below names its run.

===  ===========  ====================================================================
Run  Commit       Work
===  ===========  ====================================================================
68   6e1a593      first 2.0 layout: window gates split, scan chains ordered by leaf;
                  sign-off's parasitics, slack, electrical and clocks checks at both
                  clocks; clock slew, hold buffer and hold path reports
69   (trials)     hold repair trials G, H5 and H8 from run 68's placement
70   5200feb      release candidate layout (the flow of trial H8 at 8 threads);
                  sign-off's parasitics, slack, electrical and clocks checks at both
                  clocks; the project's checks at 1.0 GHz; views; scan lengths
71   1db4136      sign-off's rtl check alone, six times, on release 1.4's layout
72   1db4136      the patch step on release 1.4's case, with the map and route stages
73   0791175      bump offset sweeps on run 70's layout at both clocks' power
74   c6100dd      ``signoff run --record`` in both configurations on run 70's layout,
                  with the project's checks and the views' read-back at both clocks
75   c6100dd      the release run (the release record)
76   c6100dd      DRC draws of seeds 1 to 8 on run 75's build (the DRC draw record)
===  ===========  ====================================================================

1 Flow
======

Three changes make the 2.0 flow, each in the clock tree stage or in the
repairs, and none in the RTL:

- Before the tree is built, each of the three register file window gates
  (``u_hrf.g_window[w].u_gate.u_icg``, 256 registers each) is split by
  ``flow/gate_split.tcl``. The gate keeps the west half of its registers
  by place and a copy of it, ``u_icg_east`` on the same clock, enable and
  test enable, takes the east half. Each stands at the centre of its half.
- After the tree and ahead of hold repair, ``flow/scan_order.tcl`` orders
  each scan chain by clock leaf. A chain keeps its flip-flops, its first
  and its last, and visits its interior leaf by leaf, the leaves in the
  order of their mean place in the old chain.
- Hold repair treats only the ends that miss its margin, in the tree
  stage, on global routes and on the routed wires, through the layout
  tool's option that the tool notes give (``tools/layout_options.tcl``),
  and the margin is 8 ps in all three (section 3).

The gate split is a netlist change made by the layout flow. The copy has
the same enable and test enable as the gate, so every register keeps its
next state, and sign-off's equiv and rtl checks, the gating check and the
bench check the routed netlist (section 6).

2 Clock tree
============

Run 68 measured the split and the reorder on the 2.0 layout, and run 70
the release candidate. Both are read on sign-off's SS extraction, the clock
slew by the project's check and the skews by sign-off's clocks check.

=========================================  ==================  ==================  ==================
Figure                                     Release 1.4 (65)    Run 68              Run 70
=========================================  ==================  ==================  ==================
Clock-tree pin slew, SS                    72.5 ps             57.8 ps             59.4 ps
Worst pin                                  window 0 leaf       ``clkbuf_leaf_3``   ``clkbuf_leaf_3``
                                           ``_07685_``         ``_clk/A``          ``_clk/A``
Window 0 gate net, worst leaf input, SS    72.5 ps             n/r                 31.7 ps west,
                                                                                   29.8 ps east
Clock skew, SS (sign-off)                  29.0 ps             23.3 ps             23.1 ps
Port-register skew, shift                  16.0 ps             12.7 ps             12.4 ps
Clock latency, SS                          218.3 ps            212.0 ps            211.5 ps
Setup, SS, 1.0 GHz and 909 ps              +126.0, +35.0 ps    +123.5, +32.5 ps    +123.1, +32.1 ps
Hold, FF and SS                            +6.9, +18.7 ps      +7.8, +22.6 ps      +7.6, +20.9 ps
=========================================  ==================  ==================  ==================

The worst tree pin is now the input of an ungated leaf buffer, which reads
59.4 ps at SS, 51.4 ps at TT and 49.1 ps at FF (``make check-clock-slew``,
run 70), a margin of 15.6 ps against the 75 ps limit. Each half of window
0's gate drives five or six leaf buffers (``make clock-net``, run 70)::

  net _07685_, func SS: driver u_hrf.g_window\[0\].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL), 5 loads
  pass clock_net: clkbuf_leaf_0__07685_/A: slew 31.7 ps, 30.5 ps at the driver, 1.2 ps added by the wire
  net u_hrf.g_window\[0\].window_clk_east, func SS: driver u_hrf.g_window\[0\].u_gate.u_icg_east/GCLK (ICGx8DC_ASAP7_75t_SL), 6 loads
  pass clock_net: clkbuf_leaf_3_u_hrf_g_window_0__window_clk_east/A: slew 29.8 ps, 28.7 ps at the driver, 1.1 ps added by the wire

The macros' clock lead reads 35.6 to 42.7 ps on sign-off's extraction (run
70, ``make check-macro-lead``), within the clock plan's 40 ps +- 8.

3 Hold buffers
==============

3.1 Trace
---------

Run 68 had 2,117 hold and delay cells (2.53% of cell area), of which the
functional paths took 1,883 against 1,229 in release 1.4, as trial F had
shown. ``make hold-buffer-paths`` grouped them by the register bus at either
end of their worst path at FF, on sign-off's extraction. The chains of the
functional classes ended far above the 5 ps margin that repair aimed at:
the mean hold slack of a class's chains was 26.6 ps at the overlap
buffer's write data, 31.5 ps at the accumulator banks' and 22.6 to 24.5 ps
at the port registers. One hold buffer gives 15 to 25 ps at FF, so most of
these chains held one buffer more than they needed.

The layout tool's hold repair pads ends that already meet its margin unless
it is told to keep nothing in hand there (the tool notes, section 4), and
the flow calls it three times. In run 68 the tree stage put in 1,011 cells
with 5 ps of margin and the repair on global routes another 1,012, while
its log reported only three ends under the margin (the excerpt is in the
tool notes).

A probe of one accumulator bank input (``u_grad[0].u_lane.u_acc_ram.u_ram/
wdata_in[5]``) read +24.3 ps at FF after the tree stage's buffer, on that
stage's placement estimates, and +37.9 ps on sign-off's extraction with
the second buffer that the route stage added. Release 1.3's flow did the same (1,164 buffers on global
routes, run 54), but there the 3,064 buffers of the scan paths hid it, and
with the chains ordered by leaf the same padding showed on the functional
paths.

3.2 Fix
-------

Run 69 rebuilt the stages from run 68's placement three ways. Trial G
dropped the hold repair on global routes, and the repair on the routed
wires then padded 766 ends instead. Trials H5 and H8 have every call
repair only the ends that miss, with a margin of 5 and 8 ps.

=================================  ==========  ==========  ==========  ==========
Figure                             Run 68      Trial G     Trial H5    Trial H8
=================================  ==========  ==========  ==========  ==========
Hold and delay cells               2,117       1,862       802         993
Hold, FF, flow's last report       +7.8 ps     +7.8 ps     +5.1 ps     +8.1 ps
Hold, FF, sign-off                 +7.8 ps     n/r         n/r         +7.6 ps
Setup, SS, 1.0 GHz, sign-off       +123.5 ps   n/r         n/r         +123.1 ps
=================================  ==========  ==========  ==========  ==========

Trial H5 would end near 5 ps at FF, under the target of 6 ps, so trial H8
became the flow (commit 5200feb). Run 70 built it at 8 threads, and its DEF
equals trial H8's (6 threads) to the byte.

3.3 Classes
-----------

The chains of each class, at its worst path in either mode at FF, are
listed below with the mean hold slack of its chains on sign-off's
extraction, for release 1.4, run 68 and run 70.

=================================  ==================  ==================  ==================
Class                              Release 1.4 (54)    Run 68              Run 70
=================================  ==================  ==================  ==================
Overlap buffer write data          280, 25.0 ps        390, 26.6 ps        217, 18.5 ps
Accumulator bank write data        323, 25.3 ps        574, 31.5 ps        281, 19.0 ps
Tap bank write data                221, 21.1 ps        304, 27.6 ps        136, 20.3 ps
``in_data`` port registers         90, 17.5 ps         142, 22.6 ps        73, 13.5 ps
``ref_data`` port registers        124, 21.4 ps        153, 24.5 ps        64, 15.5 ps
Other functional paths             188, 23.9 ps        318, 30.8 ps        128, 20.3 ps
Scan shift                         3,064, 19.9 ps      237, 23.5 ps        105, 17.2 ps
All                                4,290               2,118               1,004
=================================  ==================  ==================  ==================

What remains has a cause in the block's plan. A macro's data inputs have
a library hold time of 50 ps, and the macros are clocked 35 to 43 ps ahead
of their registers by the clock plan, so a flip-flop's clock-to-output and
one inverter end within a few ps of the requirement at FF, and each macro
write-data bit takes one buffer. The input ports carry a minimum delay of
0 ps from the registers' mean clock arrival, so a port register needs the
8 ps uncertainty and its hold time from its input wire, which takes about
one buffer a bit. Neither class was changed further: a longer macro lead
leaves the clock plan's 40 ps +- 8, and the port budgets are the
specification's.

``make check-hold-buffers`` reads 1.38% of cell area (1,006 cells, 76.7
um2) on run 70, against 4.84% in release 1.4 and the target of 3.0%.

4 Scan
======

The 6,870 scan flip-flops stay on 8 chains of 858 and 859, the 48 spare
flip-flops off them. The reorder moved 5,139 scan inputs, and the steps
between two clock leaves fell from 5,062 to 543 (run 70's tree stage log).
The shift simulation passes on the new order (``make check-scan-shift``,
run 70). ``make scan-length`` measures each step from one flip-flop's QN
pin to the next one's SI pin and sums the routed wire of the nets that only
the scan path loads:

=================================  ==================  ==================
Figure                             Release 1.4 (66)    Run 70
=================================  ==================  ==================
Steps, pin to pin                  22,700 um           26,833 um
Mean step                          3.31 um             3.91 um
Routed wire on scan-only nets      704 um              424 um
=================================  ==================  ==================

The order by leaf costs 18% of pin-to-pin length, since a leaf's registers
are visited in their old order and a chain returns to places that it has
passed. The shared functional nets carry the rest of each step, so their
routed share was not measured apart. The new order is handed off as
``views/dorado_scan_order.txt`` and checked against the layout by ``make
check-scan-order``, whose twin swaps two flip-flops and is refused.

5 Start and spares
==================

The spare cells were placed again in the floorplan, 24 groups of 21 LVT
cells (66.5 um2, 1.53% of the synthesized area) with the masters of
release 1.3, and none is wired. ``make check-spares`` passes at placement
and at the final stage, with 504 spares and the worst reach 16.2 um
(limit 20). The start is 56.4% of the frozen outline's 8,859 um2 of free
rows with the spares (4,998 um2), and 63.8% at the final stage, by the
specification's definition.

6 Equivalence
=============

``make equiv`` proves the placed netlist equal to the RTL in mode
``func``. The tree stage then splits the window gates, adds the tree, the
buffers and the new scan order. The same tool, run on run 68's final
netlist by hand, ended without an answer (exit 2, no relation found
between the registers), so the routed netlist rests on sign-off's equiv
and rtl checks.

7 The rtl check's resting points
================================

Sign-off's rtl check compares the final netlist with the RTL register by
register, and rests the points that its proof does not settle on 64 random
runs. On release 1.4's netlist it rested 68 points in some runs and 652 in
others. Run 71 ran the check alone six times on run 65's DEF and read the
check's folders of runs 65 and 66.

The check proves the next states in three rounds. Two rounds of 100
conflicts a point leave 652 points, and a third of 3,000 conflicts proves
584 of them. The third round is stopped after 120 s of wall time times the
configuration's patience. A stopped round leaves an empty ``abc.log`` and
``abc.cases`` and no ``abc.rest.aig``, the check rests all 652 points, and
neither its verdict nor its note says so. Alone the round takes 68 to 74
s, and beside the rest of a whole run it took up to 333 s.

====  ====================================  ===============  ======
Run   Setting                               Third round      Points
====  ====================================  ===============  ======
71a   four cores                            ends after 74 s  68
71b   four cores, three more busy           ends after 72 s  68
71c   third round held from outside         stopped, 120 s   652
71d   second round 60 s longer, third held  stopped, 120 s   652
71e   two cores, third round held           stopped, 120 s   652
71f   ``patience = 2``, third round held    stopped, 240 s   652
====  ====================================  ===============  ======

Every earlier run with 652 points shows the stopped round's footprint, and
every run with 68 a finished one: in run 65 the 1.0 GHz configuration
rested 68 and the grade 652, and in run 66 the reverse, so the count
follows the load when the round starts and not the configuration. Both
configurations now set ``patience = 3`` (360 s).

The 68 are the middle bits of the gradient lanes' 6 by 8 products
(``u_grad[*].u_lane.prod_{ii,iq,qi,qq}_q``, bits 6 to 10), 14 to 19 a lane.
Every register pairs by name with the RTL, and the synthesis script already
keeps register names and polarity, so no name can cut them. Split into 6
by 4 partial products as in the FIR lanes, the products proved in full in
a synthesis-only trial (0 points), but the split added 128 registers and
84 um2, which would start the frozen outline at 57.4% against 56.5%, so it
was not taken. The 68 points still rest on the random runs.

8 Patch step
============

The patch step of a metal-only ECO compares the current synthesis with the
base netlist. In release 1.4 it took a hold buffer's output on a scan path
(``net11040``) as an input of its new gate. It now screens every net driven
by a hold, delay or clock cell, every clock net and every net that only
scan inputs or outputs load (5,338 nets on release 1.4's base), traces a
screened net back through its buffers to the functional net, and refuses a
patch that would still take one. Before any new gate it tries to cut a
dropped term by tying an input of a base gate to its non-controlling value,
and keeps the tie only if every load that it reaches keeps the new
netlist's function, in mode ``func`` and in scan shift.

Run 72 ran it on release 1.4's case:

====================================  ==========================  ==========================
Figure                                Release 1.4's patch         Run 72
====================================  ==========================  ==========================
Choice                                new gates                   tie
Spares used                           2 (NAND3x1, NOR2x1)         1 (``spare_22_tiehi``)
Nets rerouted                         8                           2
Net taken from a hold buffer          ``net11040``                none
====================================  ==========================  ==========================

The tie holds input C of ``_53283_`` (the AND5x2 ahead of
``u_in.in_ready_q``) at 1, proved over all ten inputs of its cone in both
modes. With the tie form turned off, the new gates take ``_06836_`` where
release 1.4 took ``net11040``. ``make eco-patch-tap-bad`` turns the tie
form off and ranks hold buffer nets first, and the step refuses::

  pass eco_patch_tap_bad: FAIL eco_patch: patch input base0 would take net11040, driven by hold buffer hold11461 (HB1xp67_ASAP7_75t_L)

Sign-off was not run on run 72's layout, whose ECO figures come from the
layout tool's reports alone.

9 Drop
======

Run 73 swept the 16 bump offsets of the chip's grid in steps of 12.5 um
(``make ir-offsets``) on run 70's layout, at the grade's power and at
1.0 GHz. The worst offset of each rail is listed below.

=============  ============================  ============================
Rail           1.0 GHz                       1.1 GHz grade
=============  ============================  ============================
VDD            1.74% at (37.5, 37.5) um      1.84% at (37.5, 37.5) um
VSS            1.67% at (12.5, 37.5) um      1.79% at (12.5, 12.5) um
=============  ============================  ============================

Both configurations feed each rail at its worst offset at the grade's
power, VDD at (37.5, 37.5) um as before and VSS now at (12.5, 12.5) um
(commit 7c4fd15), where the 1.0 GHz power drops it 1.66%.

10 Record
=========

Run 74 ran ``signoff run --record`` in both configurations on run 70's
layout in the main build, and its figures are committed in c6100dd. It
started on commit 41c0e58. Commits 77321bf and 41bc910, which take the hold
repair option from the tool notes instead of naming it in the flow, came in
while it ran. They leave the layout alone: the stages from the tree to the
final database, run again with them at 4 threads, wrote a DEF equal to run
70's to the byte. Each configuration ended::

  SIGNOFF PASS dorado: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS dorado_1100: 31 passed; not applicable: antenna, levels, record

=========================================  ==================  ==================
Figure                                     1.0 GHz             1.1 GHz grade
=========================================  ==================  ==================
Power, TT workload                         37.47 mW (37.51)    39.58 mW (39.62)
Setup, SS                                  +123.1 ps           +32.1 ps
Hold, FF                                   +7.6 ps             +7.6 ps
Drop, worst rail at its sources            1.74%               1.84%
Clock skew, port-register skew             23.1 ps, 12.4 ps    the same
Wire                                       286,487 um          the same
Placed cells, cell area                    35,925, 5,566 um2   the same
Stock DRC markers, other markers           25,968, 0           the same
rtl points on random runs                  71                  71
=========================================  ==================  ==================

Release 1.4's figures are in brackets. sign-off's frozen check compares
the layout with release 1.4's, rebuilt by ``make release14``, and holds
its pins, pin order and outline. Its figures count 3,767 cells added,
7,426 removed, 20,611 resized and 31,648 moved against release 1.4's
layout, since every layer is new. The rtl check finished its third proof
round in both configurations, run side by side, and rested 71 points, the
gradient lanes' product bits of section 7.

11 Not checked
==============

- The routed netlist's equivalence rests on sign-off (section 6).
- The scan steps' share of the routed functional nets was not measured.
- The order within a leaf was left as stitched, and a shorter order was not
  tried.
- The gradient product split was synthesized only, not laid out.
- Run 72's patch was not signed off.
