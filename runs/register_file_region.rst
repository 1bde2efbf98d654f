.. ==========================================================================
.. register_file_region.rst
.. Register file held in a central region
.. ==========================================================================

==============================================
Runs 11 to 13: register file region
==============================================

1 Cause
=======

The signed-off layout of run 10 met timing, but the own check of the
register file reported its registers spread over 135 x 91 um, most of the
core. The placer had pulled each window register toward the lanes that read
it, so the register file no longer stood at the centre between the FIR and
gradient lanes, as the floorplan of the specification places it.

2 Fix
=====

Placement now fences the register file into a box of 47.8 x 22.7 um
(1,085 um2), from (68.2, 36.7) to (116.0, 59.4) um. The box fills the band
between the halos of the tap and accumulator banks, from the middle of
channel 0 to the middle of channel 1, centred on the seam of the inner bank
pairs. The fence takes the 896 registers of ``u_hrf`` and every cell whose
loads all lie in that set, 3,581 cells of about 571 um2, at 53% local
density. Three boxes were compared at placement before the whole run, as
listed below.

===========================================  ===============  ==========  ========  ========================
Box                                          Placed HPWL      Overflow    WNS       Worst port after tree
===========================================  ===============  ==========  ========  ========================
none (run 10)                                197.9k um        12 edges    +28.0     not run
centred on the inner bank seam (kept)        214.6k um        8 edges     +37.2     not run
channel edge to channel edge                 223.0k um        25 edges    +24.9     not run
40 um wide                                   225.5k um        37 edges    +17.0     not run
centred on the core centre                   213.1k um        5 edges     +50.2     fir3 23 ps, grad0 62 ps
===========================================  ===============  ==========  ========  ========================

Overflow is the trial global route's count of gcell edges over the derated
capacity, every one with free tracks left. The core-centred box saved little
wire and cost the FIR ports most of their slack, so the box on the seam was
kept.

3 Result
========

The figures before and after are listed below. Both are sign-off's, on
extracted parasitics, and the register file's figures come from the own
check on the same layout.

=====================================  ==========================  ==========================
Figure                                 Run 10                      Run 13
=====================================  ==========================  ==========================
Register file registers, box           135 x 91 um                 47 x 22 um
FIR read ports, worst slack (ps)       55, 63, 50, 46              64, 72, 50, 52
Gradient read ports, worst slack (ps)  146, 119, 113, 142          137, 159, 151, 139
Setup SS, TT, FF (ps)                  +34.0, +219.6, +278.1       +45.2, +215.3, +272.3
Hold SS, TT, FF (ps)                   +20.5, +12.7, +7.5          +21.4, +14.2, +8.2
Static drop VDD, VSS                   2.39%, 2.79%                2.40%, 2.79%
Routed wire length                     230,368 um                  246,272 um
Power, TT                              44.52 mW                    44.62 mW
Standard-cell area                     5,225 um2                   5,247 um2
=====================================  ==========================  ==========================

The wire grows by 6.9%, more than the 2% that the record of figures allows,
so run 12 recorded the new figures with ``signoff run --record``. Run 13
compares against them. The box that includes the register file's input
logic reads 114 x 27 um, because 113 buffers and inverters that also drive
other logic (port buffers and the fan-out trees of the select lines) stay
outside the fence. The fence also holds the hold buffers that repair put
inside it.
