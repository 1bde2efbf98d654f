.. ==========================================================================
.. release.rst
.. Release run of release 1.0
.. ==========================================================================

==============================
Run 23: release run of 1.0
==============================

1 Run
=====

Run 23 rebuilt commit ce57642 from a fresh clone with the build folder
linked to an empty directory, and ran ``make signoff`` (synthesis, every
layout stage, the GDS and the views, the whole sign-off run, ``make checks``
and ``make check-views``), then ``signoff run signoff/dorado.toml --release``
with its own output folder, and ``make drc-draws`` with seeds 1 to 4 and 5
to 8 on the same build.

2 Result
========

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
