.. ==========================================================================
.. metal_eco.rst
.. Release 1.4 as a metal-only ECO on release 1.3's base
.. ==========================================================================

===============================================
Runs 63 and 65: release 1.4 as a metal-only ECO
===============================================

1 Change
========

Release 1.4 lets a configuration packet pass a starved reference stream.
The RTL change (commit cd6fc10) takes the term ``ref_nonempty_q ||
!adapt`` out of the next state of ``u_in.in_ready_q``, the input grant. The
admission decision already holds a vector in the holding register until
the reference FIFO has a word, so no other register changes.

The layout keeps release 1.3's base layers: every cell, its place and
orientation, the fill and the pins are those of release run 56. Only the
spare cells and metal change.

2 Base
======

The base layout is rebuilt from committed files. Its netlist is release
1.3's synthesized netlist, committed as ``base/dorado.synth.v`` with ``make
base-netlist`` as its generator, which synthesizes commit ea9a741's sources
again with the current synthesis command. The rebuilt netlist equals the
one that release run 56 built, apart from its first comment line. The
floorplan, placement, tree, routing and repair stages then run unchanged,
and ``make base`` writes the base database to ``build/base``.

Before any ECO step, ``scripts/check_base.py`` compares the base DEF with
release run 56's by SHA-256 digest (``base/dorado.def.sha256``) and stops
the build if they differ. On run 63 it read::

    pass base: build/base/dorado.def equals the release DEF (SHA-256 1fdfe5b25a24bb6c), 149531 placed instances

``make check-base-bad`` moves one standard cell of the base DEF by one site
(``tests/cases/base_cell_moved.py``), and the check refuses it::

    FAIL base: build/base_bad/dorado.def has digest 94bf40eea803e240, the release DEF 1fdfe5b25a24bb6c; 149531 placed instances; the base differs from the release, so no ECO may go onto it
    pass base_bad: rejected tests/cases/base_cell_moved.py

No base stage changed for release 1.4, so the change stays metal-only.

3 Patch and spares
==================

``make final`` compares the synthesis of the 1.4 RTL with the base netlist,
register by register, and maps the difference onto the free spares. The
patch step's log reads::

    eco_patch: 6870 registers, 1 changed, 0 added, 0 gone
    eco_patch: u_in.in_ready_q            new cone
    eco_patch: 1 gates of the ECO netlist over 4 base nets
    eco_patch:   AND4x1_ASAP7_75t_L           _53011_

In the base, ``in_ready_q``'s D comes from one AND5x2 (``_53283_``, net
``_31464_``) over five nets, and the patch drops the one that carries the
reference term (``_27992_``). Mapped onto the spare masters, the new next
state takes two gates over the base nets ``net11040``, ``_27990_``,
``_31462_`` and ``_31463_``, which carry the other four terms, ``_27990_``
inverted. ``net11040`` is the output of a hold buffer (``hold11461``) on a
scan path, and carries the same value as the AND5x2's input ``_06836_``;
the patch step takes whichever base net simulates equal. Each gate took the
nearest free spare of its master to the mean of the drivers of its inputs,
as listed below (places are cell centres in um).

====================  ========  =============================================  ==============
Spare                 Master    Role                                           Place
====================  ========  =============================================  ==============
``spare_22_nand3_0``  NAND3x1   three of the four terms                        (43.7, 32.8)
``spare_22_nor2_0``   NOR2x1    the fourth term, drives ``in_ready_q``'s D     (44.2, 32.8)
====================  ========  =============================================  ==============

The base gate that drove ``in_ready_q``'s D before (net ``_31464_``) stays
in place with its output unloaded, since a metal-only change removes no
cell. No flip-flop, buffer or delay cell was needed: setup and hold closed
on the routed nets alone (section 5).

Group ``spare_22`` keeps 19 of its 21 cells, and the other 23 groups keep
all 21, so 502 of the 504 spares stay free for the next fix. The free
cells of each group are those listed in the integration notes, less one
NAND3x1 and one NOR2x1 in ``spare_22``.

4 Nets rerouted
===============

The eight nets whose pins changed lost their wires and were routed
incrementally, and no other net changed: sign-off's ``frozen`` counts
``nets_rerouted`` 8.

* New nets: ``eco__01_`` and ``eco_next0`` (the NOR2x1 output to
  ``u_in.in_ready_q``).
* Base nets with new loads or lost loads: ``net11040``, ``_27990_``,
  ``_31462_``, ``_31463_`` and ``_31464_``.
* The tie net of the group used: ``spare_22_tie_low``.

``make eco-windows`` lists the DRC windows (10 um, columns and rows from
the south-west corner) that the wires of the changed nets pass through,
from the base and final DEFs: 13 windows, (0, 5), (1, 3), (1, 4), (1, 5),
(2, 3), (2, 5), (3, 3), (3, 5), (4, 2), (4, 3), (4, 4), (4, 5) and (5, 2).
``make drc-draws`` says which of them its draws checked (the DRC draw
record). ``make eco-windows-bad`` gives it the base twice, and it refuses
to list windows for an unchanged layout.

5 Sign-off of the ECO layout
============================

Run 63 built the base and the ECO from the committed files of commit
d277beb in the main build, 3 minutes from synthesis to GDS, and ran
sign-off's layout and logic checks in both configurations, each in a
folder of its own (``--only``, so the runs end PARTIAL). Every check that
ran passed. The bench and the function checks were left for the new
bench, and power, drop, DRC and LVS for the whole runs.

=====================  ==========================  ==========================
Check                  1.0 GHz                     1.1 GHz grade
=====================  ==========================  ==========================
``frozen``             pass, 0 cells added,        pass, the same
                       removed, resized or moved,
                       8 nets rerouted
``equiv``              pass (1.4 synthesis)        pass
``rtl``                pass, 68 of 21,877 points   not run
                       on random cycles
``slack``              setup +126.0 ps SS, hold    setup +35.0 ps SS, hold
                       +6.9 ps FF                  +6.9 ps FF
``electrical``         pass                        pass
``clocks``, ``sdc``    pass                        pass
=====================  ==========================  ==========================

Setup and hold equal release 1.3's at both clocks (run 54: +126.0 and
+35.0 ps, +6.9 ps). The ``in_ready_q`` D pin's worst setup path now
starts at ``rst_n`` (+452.1 ps at FF), and no path through the two spares
is among the worst. The project's own checks (``make checks`` against run
63's sign-off folder) and the views' read-back passed on the ECO layout;
check-spares now reads::

    pass spares: 504 spares in 24 groups (48 flip-flops on 27 clock nets) as at place; worst reach 16.2 um (rebuffer3568, limit 20.0) over 38694 cells; 2 wired by the ECO, 502 free

Run 65 then ran the whole sign-off, ``signoff run --record``, in both
configurations on the same layout, with ``VSS`` fed at the bump offset
that run 64 found the worst (commit 0711dd0, the run record Bump grid
offsets). Both ended::

    SIGNOFF PASS dorado: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS dorado_1100: 31 passed; not applicable: antenna, levels, record

Its figures are listed below against release 1.3's layout (run 54). The
record check wrote them to ``runs/signoff.csv`` without comparing them.

=================================  ==========================  ==========================  ======================
Check or figure                    1.0 GHz                     1.1 GHz grade               Run 54, 1.0 GHz
                                                                                           and grade
=================================  ==========================  ==========================  ======================
``frozen``                         0 cells added, removed,     the same                    not applicable
                                   resized or moved, 8 nets
                                   rerouted
``bench``                          12 of 12 runs, 16 cycles    the same                    11 of 11 runs
                                   a vector, latency 26
``coverage``                       505 of 505 lines, 194 of    the same                    506 of 506, 194 of 212
                                   212 branches (91.5%)
``mutants``                        30 of 30, 19 of 20 in       the same                    the same
                                   control
``gatesim``                        12 runs from 4 starts on    the same                    11 runs
                                   the synthesized and final
                                   netlists
``equiv``                          6 of 6 items                6 of 6 items                pass
``rtl``                            pass, 68 of 21,877 points   pass, 652 of 21,877 points  61 points at both
                                   on random cycles            on random cycles            clocks
Setup SS ``func``, ``shift``       +126.0 ps, +5,443.1 ps      +35.0 ps, +5,443.1 ps       ``shift`` +5,443.3 ps
Hold FF, SS                        +6.9 ps, +18.7 ps           the same                    the same
Power TT (estimate)                37.51 mW                    39.62 mW                    the same
Drop ``VDD``, ``VSS`` (estimate)   1.82%, 1.81%                1.93%, 1.93%                1.82%, 1.66% and
                                                                                           1.93%, 1.77%
Synthesized cells                  28,643                      the same                    28,775
Placed cells, cell area            39,584, 5,783.7 um2         the same                    the same
Wire, vias                         289,037 um, 407,652         the same                    288,996 um, 407,648
DRC                                0 violations, 25,779 stock  the same                    0, 25,780
                                   markers in 36 windows
LVS                                7 of 7 items, 0 of 42,130   the same                    42,128 nets
                                   nets open, 0 shorts
=================================  ==========================  ==========================  ======================

The drop at ``VSS`` rises from 1.66% to 1.81% (1.77% to 1.93% at the
grade) because the sources moved to the new worst offset, and the other
figures that changed follow from the ECO: two more nets, 41 um more wire
and four more vias, and one stock marker fewer (the run record Stock-block
DRC classes by rule). The synthesized cells are those of the 1.4 RTL's
synthesis, which ``equiv`` takes as its reference, and the layout keeps
release 1.3's 39,584 placed cells. At the grade ``rtl`` left 652 compare
points to random cycles where the 1.0 GHz run left 68, on the same
netlist and RTL (run 54 left 61 at both). The grade is not the cause: the
check's third proof round is stopped after 120 s times the patience, and
a stopped round rests all 652 points without a note. In run 65 the
grade's round was stopped under the load of the two runs side by side,
and in release run 66 the 1.0 GHz one was (run 71, the run record of
release 2.0's base respin).

The project's own checks and the views' read-back are those of run 63 on
the same layout, against the 1.0 GHz constraints. They read the timing on
run 63's extraction, and the 64 figures that run 63's partial report
shares with run 65's are equal. The throughput and latency check of run
63 read the bench figures of release 1.3's report, because run 63 ran no
bench. Run 65's report gives the same 16 cycles a vector and 26 cycles of
latency.

6 Not checked
=============

* DRC ran on the default draw of 36 windows, which holds one of the 13
  windows that the eight rerouted nets reach. The DRC draws on the
  release run's database (run 67, the DRC draw record) checked 11 of the
  13. Windows (1, 3) and (1, 4), wholly over the overlap buffer, where
  ``eco_next0`` runs on M5 and M6, were not reached and stay unchecked.
* The project's own checks and the views' read-back did not run against
  the grade's period (``GRADE=1100``) in runs 63 and 65. The release run
  (run 66) ran them at both clocks on the same layout: the grade's
  register file ports (43 to 93 ps), gate enables (+261.2 ps setup) and
  model port slacks (``out_ready`` 55.1 ps in the model, 63.0 ps in
  sign-off) equal release 1.3's within 0.4 ps.
