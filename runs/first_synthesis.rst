.. ==========================================================================
.. first_synthesis.rst
.. First synthesis of the full-size RTL
.. ==========================================================================

=========================
Run 1: first synthesis
=========================

1 Result
========

The first synthesis of the complete RTL at four lanes, at SS with the LVT and
SLVT libraries, gave the counts below. The second row is commit 7c0e92d,
synthesized with every register kept, as the equivalence and RTL checks of
sign-off need.

=====================  ========  ==========  ===========  =================
RTL                    Cells     Registers   Area (um2)   Cells less macros
=====================  ========  ==========  ===========  =================
first complete RTL     28,527    6,530       9,544.3      4,174 um2
commit 7c0e92d         29,807    6,870       9,735.4      4,365 um2
=====================  ========  ==========  ===========  =================

Synthesis estimated the clock of 1,000 ps as met with 5 ps to spare.

2 Planned size
==============

The specification plans about 50,000 cells, and its 6,000 um2 of cells set
the first outline. The slice at four lanes needs about 30,000 cells and
4,400 um2 before placement. The plan's rule is that a count off 50,000
corrects the planned size, not the lane count, so the planned size is taken
as 30,000 cells and the outline is drawn from this netlist. No logic was
added or removed to move the count. The update engine is the largest unit
(8,100 cells), then the history register file (3,000) and each FIR lane
(2,000).

The locked limits give 100,000 cells as the planned size, so sign-off's size
check (at most 1.5 times that) does not bind. That figure is neither the
specification's 50,000 nor the measured 30,000, and it is listed as a
mismatch in the README.
