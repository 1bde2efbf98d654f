.. ==========================================================================
.. scan_order.rst
.. Scan chains ordered by place within clock leaves
.. ==========================================================================

==================================================
Scan chains ordered by place within clock leaves
==================================================

Release 2.0 orders each of the 8 scan chains by clock leaf after the tree
is built. A chain keeps its first and last flip-flop and visits its
interior leaf by leaf, the leaves in the order of their mean index on the
stitched chain and each leaf's flip-flops in their stitched order. Each
leaf's flip-flops then lie on a chain in an order that was chosen for
other neighbours, and the pin-to-pin steps grew to 26,833 um in run 70,
18% over the 22,700 um of release 1.4's placement-stitched chains (run
66). The order of release 2.0 must
stay as it is, because its base layout is held to a digest, so the order
by place is an option of the flow for the next layout.

1 Run 84: scan order within a leaf by place
===========================================

Commit a87abe3 adds two settings of the scan order stage
(``flow/scan_order.tcl``). With ``scan_order_leaves`` = ``place`` the
leaves of a chain follow a 2-opt tour from its first flip-flop to its
last, in which two leaves are as far apart as their closest two
flip-flops. The leaves of the first and the last flip-flop are held at the
ends, so every leaf stays whole and each leaf change costs one step. With
``scan_order_within_leaf`` = ``place`` the flip-flops of each leaf follow a
nearest-neighbour walk from the flip-flop before the leaf, toward the
centre of the next leaf or the chain's last flip-flop, which a 2-opt pass
then shortens. A step is costed from ``QN`` to ``SI``, as ``make
scan-length`` measures it, so a reversed stretch is costed in its new
direction. The defaults, ``index`` and ``chain``, give release 2.0's order,
and ``tests/cases/scan_order_place.tcl`` sets both to ``place``.

Release 2.0's placed database was copied into a build folder of its own,
and the tree stage was run from it three times, one after another at 8
threads, each in about 50 s: with the default settings, with
``scan_order_within_leaf`` = ``place`` alone (a one-line settings file
that was not kept), and with ``tests/cases/scan_order_place.tcl``. Each
was run as ``make cts`` runs it, with ``FLOW_SETTINGS`` naming the file.
All three ran on the working copy before commit a87abe3, whose flow files
it equals, and the first and third ran again on the commit with the same
DEFs. The DEF of the default run equals release 2.0's tree-stage DEF
(sha256 prefix 10e2f9a0be2c7856). The stage log gives the order's figures
before hold repair, with the stitched chain's length as the figure
before::

  scan_order: 6870 flip-flops on 8 chains, 5139 scan inputs moved; steps between two leaves 5062 before, 543 after
  scan_order: leaves by index, flip-flops within a leaf by chain; steps 23416.2 um pin to pin before, 27446.0 um after, 16959.7 um of it within a leaf (3862.3 um before)

  scan_order: 6870 flip-flops on 8 chains, 6376 scan inputs moved; steps between two leaves 5062 before, 538 after
  scan_order: leaves by place, flip-flops within a leaf by place; steps 23416.2 um pin to pin before, 16196.0 um after, 14203.2 um of it within a leaf (3862.3 um before)

``make scan-length`` on each tree-stage DEF read::

  pass scan_length: 6862 steps on 8 chains, 26832.5 um pin to pin (mean 3.91 um), 0.0 um routed on scan-only nets
  pass scan_length: 6862 steps on 8 chains, 20466.4 um pin to pin (mean 2.98 um), 0.0 um routed on scan-only nets
  pass scan_length: 6862 steps on 8 chains, 15983.0 um pin to pin (mean 2.33 um), 0.0 um routed on scan-only nets

The three orders are compared below. Steps between two leaves are the
stage log's, and a count on the DEF's chains gives the same. The chains
and spare flip-flops are those that the shift check traces in the stage's
netlist. Hold buffers are those of ``scripts/check_hold_buffers.tcl`` on
the tree-stage DEF, and the cell area is summed from that DEF without
macros and fillers. Timing is the stage's own report at the 1.1 GHz grade,
on estimated wires.

==============================  ================  ================  ================
Figure                          Default           Within a leaf     Leaves and
                                (release 2.0)     by place          within by place
==============================  ================  ================  ================
Steps, pin to pin               26,833 um         20,466 um         15,983 um
Mean step                       3.91 um           2.98 um           2.33 um
Within a leaf, before repair    16,960 um         13,895 um         14,203 um
Steps between two leaves        543               543               538
Chain lengths                   6 x 859, 2 x 858  6 x 859, 2 x 858  6 x 859, 2 x 858
Spare flip-flops on a chain     0 of 48           0 of 48           0 of 48
Scan inputs moved               5,139             6,391             6,376
Hold buffers                    927, 1.30%        963, 1.34%        1,007, 1.39%
Worst setup slack               +21.8 ps          +23.0 ps          +18.7 ps
Worst hold slack                +8.0 ps           +8.2 ps           +8.1 ps
Cell area with taps             5,644 um2         5,654 um2         5,645 um2
==============================  ================  ================  ================

Both orders by place keep each chain's flip-flops, first and last, and
each leaf whole. The order within a leaf alone shortens the steps by 24%,
and with the leaves ordered by place as well they are 40% shorter than
release 2.0's. Before hold repair the stage log reads 16,196 um for that
order against 23,416 um for the stitched chain on the same placement, 31%
shorter. The tour holds the first and last flip-flops'
leaves at the ends, which saves the 5 steps between two leaves that the
order by mean index spends there. ``make check-scan-shift`` shifted 256
bits through every chain of the tree-stage netlist of the default run and
of the run with both settings, and all arrived after 1,115 cycles.

The shorter steps cost hold buffers. The tree stage added 80 more with
both settings than with the defaults (77.6 against 72.1 um2), and a count
of the buffers between a ``QN`` and the next ``SI`` (a script that was
not kept) found 273 against 220, 178 of them on steps between two leaves
against 126. A step between two leaves of the tour has less wire than one
of the order by mean index while its two clock paths still part in the
tree, so more such steps are expected to miss the hold margin. This was
not traced path by path. A further pass that moves stretches of one
to three flip-flops within a leaf was tried on the default run's
tree-stage database and shortened the order by place a further 2.7%
(15,236 against 15,662 um on that database). It was left out.

``make check-scan-order`` passed on the default run's DEF against
``views/dorado_scan_order.txt``, and its twin rejected two swapped
flip-flops. On the DEF with both settings it fails against that file, as
it must, and passes with ``SCAN_ORDER`` naming the order that
``scripts/scan_length.tcl`` wrote from that DEF; its twin is rejected
there too. A layout laid out with the option passes once ``make
update-views`` has written its order. No check that the order within a
leaf is by place was added.

Only the tree stage was run. Routing, hold after routing and on sign-off's
extraction, the shift check on a routed netlist and sign-off's checks were
not run on either order. The stages after the tree and ``make base`` were
not run either. With the defaults the tree stage's DEF is unchanged, and
those stages read neither setting. The trial ran on release 2.0's
placement and not on the tall layout that will take the option, whose
leaves and gains will differ.
