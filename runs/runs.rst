.. ==========================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ==========================================================================

=================
DORADO-2SB runs
=================

1 Table
=======

Each run is listed below with the commit that it ran on, the last stage that
it reached and its figures at that stage. Setup figures are at SS in mode
``func`` with OCV and uncertainty in, hold figures at the worse of SS and FF.
Placement figures use estimated wires and ideal clocks. Area is the
standard-cell area with taps, without the macros.

===  ==========  ==============  =========  =======  ========  ========  ======  ==========  ======================
Run  Commit      Stage reached   WNS (ps)   TNS      Hold      Overflow  DRC     Area (um2)  Record
===  ==========  ==============  =========  =======  ========  ========  ======  ==========  ======================
1    (pre)       synthesis       +5 est.    0        n/a       n/a       n/a     4,174       first_synthesis.rst
2    7c0e92d     placement       +27.5      0        n/a       13 edges  n/a     5,243       first_placement.rst
3    7c0e92d     clock tree      +23.5      0        +5.6      n/a       n/a     5,378       first_placement.rst
===  ==========  ==============  =========  =======  ========  ========  ======  ==========  ======================

Run 1 was made on the RTL just before commit 7c0e92d, which differs from it
only in register-keeping settings, as its record says. The overflow of run 2
is the trial global route of the placement stage, 13 gcell edges one track
over the derated capacity, with free tracks left. ``n/a`` marks a figure that
the stage does not give.
