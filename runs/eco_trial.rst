.. ==========================================================================
.. eco_trial.rst
.. Metal-only ECO trial on the spare cells
.. ==========================================================================

====================================================
Runs 45 and 48: a metal-only ECO trial on the spares
====================================================

1 Change
========

The trial change is ``tests/cases/eco_trial.patch``, applied by ``make
eco-trial`` to a copy of the RTL in ``build/eco_trial/rtl``. It is not
released, and its bench result against the locked bench is expected to
differ, so the bench was not run. It adds one flip-flop and a qualifying
term in the west unit and one flip-flop in the east unit, as listed below.

=========================  ========  ======================================================
Register                   Unit      Change
=========================  ========  ======================================================
``u_in.ref_pop_q``         input     new: ``pop_ref`` delayed one cycle
``u_in.in_ready_q``        input     next state also needs ``!ref_pop_q``
``u_out.credit_return_q``  output    new: ``out_valid_q && out_ready``, cleared by ``rst_q``
``u_out.credit_q[2:0]``    output    the credit returns one cycle after its word leaves
=========================  ========  ======================================================

Run 45, described in sections 1 to 6, tried the change on the first
layout with spare cells. Run 48 tried it again on the release 1.3 base
(section 7). The base of run 45 is that first layout (commit 8f0762a, built with
``make gds`` from committed files in this build). Its 24 groups hold 456
gates and flops and 48 tie cells, all free before the trial.

2 Flow
======

``make eco-trial`` runs the stages below, each saving its result under
``build/eco_trial/``.

====  ======================================  ===============================  ============================
Step  Work                                    Script                           Result
====  ======================================  ===============================  ============================
a     patched RTL, synthesis as the base      ``tools/synth.tcl``              ``synth/dorado.synth.v``
b     functional patch against the base       ``flow/eco_patch.py``            ``patch/patch.v``, ``.json``
c     free spares, patch mapped onto them     ``flow/eco_spares.tcl``,         ``spares/spares.tsv``,
                                              ``tools/eco_synth.tcl``          ``map/patch_mapped.v``
d, e  spares wired, touched nets routed       ``flow/eco_connect.tcl``         ``route/dorado.odb``
f     fillers, checks, DEF, netlist, GDS      ``flow/final.tcl``, ``gds.py``   ``final/``
====  ======================================  ===============================  ============================

The patch step simulates both netlists on 4,096 random values of the
inputs, register states and macro outputs, with registers paired by name.
A register whose next state differs is changed, and one that the base lacks
is new. It then tries, in order, three forms of patch, each checked by the
same simulation: moving the loads of one base net in the changed cones to a
new register's output, with every other register and output unchanged, one
gate over a base net and a new register's output, and last a copy of the
new fan-in cone down to nets that the base already has. The pairing rests
on simulation, and sign-off's ``equiv`` proves the result. Its log on the
spare base reads::

    eco_patch: 6872 registers, 4 changed, 2 added, 0 gone
    eco_patch: rewire _32396_ at rebuffer6738/A to u_out.credit_return_q output
    eco_patch: u_in.in_ready_q = _32439_ and u_in.ref_pop_q output
    eco_patch: 1 gates of the ECO netlist over 4 base nets

Synthesis restricted to the spare masters mapped the two next-state
functions onto four gates. The credit counter needed no gate, because the
base drives the counter's logic from one inverted return net
(``_32396_``), and the new flop's QN carries the same polarity.

3 Spares used
=============

Each gate and flop took the nearest free spare of its master to the mean of
the cells it connects, as listed below (places are cell centres in um).

====================  =======  =================================================  =============
Spare                 Master   Role                                               Place
====================  =======  =================================================  =============
``spare_16_sdfh_1``   SDFHx1   ``u_in.ref_pop_q``                                 (13.1, 76.3)
``spare_06_nand2_1``  NAND2x1  ``in_ready_q``'s old next state and ``ref_pop_q``  (12.0, 57.6)
``spare_06_inv_0``    INVx1    ``u_in.in_ready_q`` D                              (10.6, 57.6)
``spare_20_sdfh_1``   SDFHx1   ``u_out.credit_return_q``                          (143.6, 24.4)
``spare_20_inv_0``    INVx1    ``out_ready`` inverted                             (141.0, 24.2)
``spare_13_nor3_0``   NOR3x1   ``u_out.credit_return_q`` D                        (110.9, 37.1)
====================  =======  =================================================  =============

The spare flops keep their clock pins on the ungated leaf nets of the base
tree and stay off the scan chains. The base gate that drives ``_32396_``
(``_55419_``, NAND2x1) stays in place, its output now without a load.

4 Nets rerouted
===============

The 16 nets that the edits touched lost their wires and were routed
incrementally (``build/eco_trial/route/reports/rerouted.txt``). Detailed
routing ended with no marker after two iterations, and the router also
moved one neighbour (``net5628``), so 17 nets differ from the base.

* New nets: ``eco_state0``, ``eco_state1``, ``eco_next0``, ``eco_next5``,
  ``eco__01_``, ``eco__02_``.
* Base nets with new loads or lost loads: ``_08739_``, ``_32439_``,
  ``_32396_``, ``_06773_``, ``net5050``, ``net10217``.
* Tie nets of the four groups used: ``spare_06_tie_low``,
  ``spare_13_tie_low``, ``spare_16_tie_low``, ``spare_20_tie_low``.

From an empty ECO folder the whole trial, synthesis included, took 31 s,
and its DEF came out the same as the signed-off one.

5 Sign-off
==========

Sign-off ran the configurations ``signoff/dorado_eco.toml`` and
``signoff/dorado_eco_1100.toml`` with ``--only``, and every check that ran
passed. Their results are listed below.

==========  =========================================  =========================================
Check       1.0 GHz                                    1.1 GHz grade (909 ps)
==========  =========================================  =========================================
frozen      PASS, 3 of 3 items                         PASS, 3 of 3 items
equiv       PASS, 6 of 6 items                         PASS, 6 of 6 items
slack       PASS, 36 of 36 items                       PASS, 36 of 36 items
drc         PASS, 0 violations                         not run (same GDS)
lvs         PASS, 7 of 7 items                         not run (same GDS)
==========  =========================================  =========================================

``frozen`` kept ``base_layers``, ``pins`` and ``outline`` against the base's
routed DEF, with these figures: cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 17. ``equiv`` proved the
routed netlist against the trial's synthesis, with scan_en held at 0::

    6885 of 6885 registers' next states proved equal to the synthesised netlist
    105 of 105 outputs proved equal to the synthesised netlist

The timing of the base and of the trial on sign-off's extraction is listed
below (mode func, setup at SS, hold at FF).

================  ============  ============  ============  ============
Figure            Base 1.0      Trial 1.0     Base 1.1      Trial 1.1
================  ============  ============  ============  ============
Setup (ps)        +121.6        +121.7        +30.6         +30.7
Hold (ps)         +6.6          +6.6          +6.6          +6.6
================  ============  ============  ============  ============

The patched paths are far from the worst. On the layout tool's extraction
at 909 ps, ``u_in.in_ready_q`` reads +236.9 ps of setup and +33.0 ps of
hold, ``u_out.credit_return_q`` +190.3 and +45.1 ps, and the credit counter
+427.4 ps or more of setup.

6 Not checked
=============

* DRC checks a sample of the die's 176 windows of 10 um. The rerouted
  nets' bounding boxes reach 30 of them. The default draw and seeds 1 to 5
  (``--only drc --seed N``) checked 113 windows together, each draw with 0
  violations, and covered 26 of those 30. The other four, (1, 7), (5, 3),
  (13, 2) and (13, 3) by column and row from the south-west corner, were
  not checked.
* The other sign-off checks were not run on the trial (bench, gatesim, rtl,
  structure, crossings, electrical, power and the rest), nor a whole run.
  The trial is not released.

7 Run 48: the release 1.3 base
==============================

Run 48 ran ``make eco-trial`` on the layout of commit 4bbd45d, the base of
release 1.3, whose synthesis is the area-recovered one. The first attempt
stopped in the reconnection step::

    Error: eco_connect.tcl, 122 eco_connect: no anchor for a SDFH*

because both new registers now take their next state from patch gates
alone, and a spare flop was placed only by a base net or a rewired load.
Commit 8e932f6 places such a flop by the base nets of its next state's
fan-in cone, and the trial then ran through. The new synthesis builds the
credit counter differently, so the rewiring form served ``credit_q[0]``
alone and ``credit_q[1]`` and ``credit_q[2]`` needed new cones::

    eco_patch: 6872 registers, 4 changed, 2 added, 0 gone
    eco_patch: rewire _31428_ at _53249_/B to ~u_out.credit_return_q output
    eco_patch: u_in.in_ready_q = _31464_ and u_in.ref_pop_q output
    eco_patch: 10 gates of the ECO netlist over 9 base nets
    eco_connect: 20 spares used, 39 nets rerouted

Mapped onto the spare masters the patch took 18 gates and 2 flip-flops
from groups 04, 06, 10, 11, 12, 22 and 23 (list in
``build/eco_trial/route/reports/spares_used.txt``). The new flip-flops are
``spare_10_sdfh_1`` (``u_in.ref_pop_q``) and ``spare_11_sdfh_1``
(``u_out.credit_return_q``). Group 22 alone gave nine gates to the credit
cones. The farthest gate, ``spare_12_inv_0``, stands 26.0 um from the mean
of the cells it joins. The edits touched 39 nets (22 new, 10 base nets and
the tie nets of seven groups), and detailed routing ended with no marker.

Sign-off ran ``signoff/dorado_eco.toml`` with ``--only
frozen,equiv,slack,electrical,lvs,drc`` and ``signoff/dorado_eco_1100.toml``
with ``--only frozen,equiv,slack,electrical``. Every check that ran passed,
as listed below with the base's figures of run 47.

==========================  ====================  ====================
Check or figure             1.0 GHz               1.1 GHz grade
==========================  ====================  ====================
frozen                      PASS, 3 of 3 items    PASS, 3 of 3 items
equiv                       PASS, 6 of 6 items    PASS, 6 of 6 items
slack, electrical           PASS                  PASS
lvs                         PASS, 7 of 7 items    not run (same GDS)
drc, default draw           PASS, 0 violations    not run (same GDS)
Setup SS, base and trial    +121.0, +121.0 ps     +30.0, +30.0 ps
Hold FF, base and trial     +5.6, +5.6 ps         +5.6, +5.6 ps
==========================  ====================  ====================

``frozen`` read cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 52: the router moved 13 neighbours of the
39 touched nets. DRC checked the default draw of 36 windows only, and which
of the windows that the rerouted nets reach it covered was not counted, so
the trial's DRC rests on a sample as in run 45. The bench, gatesim, rtl,
structure and power checks were not run on the trial.

8 Run 55: the final release 1.3 base
====================================

The register pin slew limit (commit bb192c0) rebuilt the tree and the
routing after run 48, so run 55 ran ``make eco-trial`` again on the
release layout of commit cf72324 (55 s with the trial's synthesis), and
sign-off's checks as in run 48::

    eco_spares: 456 spare cells, 456 free
    eco_patch: 6872 registers, 4 changed, 2 added, 0 gone
    eco_connect: 20 spares used, 39 nets rerouted

The patch took the same 20 spares from the same groups as in run 48, the
two flip-flops ``spare_10_sdfh_1`` and ``spare_11_sdfh_1`` among them,
since the spares' places are fixed before the design's own placement. Every
check that ran passed, as listed below with the base's figures of run 54.

==========================  ====================  ====================
Check or figure             1.0 GHz               1.1 GHz grade
==========================  ====================  ====================
frozen                      PASS, 3 of 3 items    PASS, 3 of 3 items
equiv                       PASS, 6 of 6 items    PASS, 6 of 6 items
slack, electrical           PASS                  PASS
lvs                         PASS, 7 of 7 items    not run (same GDS)
drc, default draw           PASS, 0 violations    not run (same GDS)
Setup SS, base and trial    +126.0, +126.0 ps     +35.0, +35.0 ps
Hold FF, base and trial     +6.9, +6.0 ps         +6.9, +6.0 ps
==========================  ====================  ====================

``frozen`` read cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 53: the router moved 14 neighbours of the
39 touched nets. The trial's hold is 0.9 ps under the base's, on the
path from ``out_ready`` into the new flip-flop ``spare_11_sdfh_1`` (+6.0 ps
at FF in sign-off's report). DRC checked the
default draw of 36 windows only, and the bench, gatesim, rtl, structure
and power checks were not run on the trial, as in run 48.
