.. ==========================================================================
.. clock_gating.rst
.. Register clock gating: measurement and plan
.. ==========================================================================

=====================================================
Runs 25, 27 and 28: register clock gating
=====================================================

1 Register power of release 1.0
===============================

Release 1.0 gates only the macros' clocks. Its power run (release run 23,
commit ce57642, TT workload from 2,949 to 12,661 ns) reads 45.06 mW, of
which 9.61 mW is sequential and 3.29 mW is the clock tree. The table below
gives each unit's registers, their power, and their mean load rate, which
is the share of cycles in which a register's D differed from its Q (the
transitions of its output per cycle in the run's activity). It was written
by ``make load-rates LOAD_RATES_FROM=<run 23's sign-off folder>``.

=========  =========  ===========  ======  ===========  =======  ======  =============
unit       registers  register mW  D/=Q %  clock gates  gate mW  macros  macro cell mW
=========  =========  ===========  ======  ===========  =======  ======  =============
(top)      1          0.001        0.00    0            0.000    0       0.000
u_cfg      95         0.121        0.00    0            0.000    0       0.000
u_fir[0]   375        0.533        7.08    1            0.010    1       1.525
u_fir[1]   375        0.537        7.05    1            0.010    1       1.524
u_fir[2]   375        0.532        7.02    1            0.010    1       1.524
u_fir[3]   375        0.538        7.10    1            0.010    1       1.525
u_grad[0]  263        0.485        30.87   2            0.010    1       1.515
u_grad[1]  263        0.484        30.66   2            0.010    1       1.515
u_grad[2]  263        0.491        31.55   2            0.010    1       1.515
u_grad[3]  263        0.495        31.01   2            0.011    1       1.516
u_hrf      896        1.250        7.90    0            0.000    0       0.000
u_in       467        0.560        1.97    0            0.000    0       0.000
u_out      522        0.656        1.28    0            0.000    0       0.000
u_ovb      201        0.245        3.16    1            0.003    1       0.496
u_red      266        0.341        5.22    0            0.000    0       0.000
u_sched    171        0.224        1.87    0            0.000    0       0.000
u_upd      1699       2.122        0.08    0            0.000    0       0.000
all        6870       9.615        7.92    13           0.084            12.655
=========  =========  ===========  ======  ===========  =======  ======  =============

The synthesized netlist keeps unit names on registers, gates and macros
only, so the other 29,531 cells (logic, buffers and the clock tree,
7.70 mW) are not split by unit. The macro column holds the macros' own
Liberty power; sign-off adds the specified SRAM power on top of it.

A register that never changes still draws the clock pin's internal power:
``u_upd.bias_q[10]`` (``SDFHx1``, D/=Q 0%) reads 1.51 uW. So the register
power follows the register count far more than the load rate, and the
update engine, at 0.08% load rate, draws the most.

The largest register groups, by power, are listed below.

================================  =========  =====  ======
register group                    registers  mW     D/=Q %
================================  =========  =====  ======
``u_upd.g_slice[*].new_word_q``   1536       1.898  0.04
``u_hrf.window_q``                768        0.911  1.00
``u_out.fifo_q``                  408        0.515  0.76
``u_grad[*].u_lane.acc_wdata_q``  256        0.490  38.70
``u_grad[*].u_lane.acc_rdata_q``  256        0.411  12.32
``u_in.ref_fifo_q``               256        0.300  0.78
``u_fir[*].u_lane.side_word_q``   192        0.247  0.04
``u_fir[*].u_lane.tap_wd_q``      192        0.247  0.60
``u_ovb.ovb_wd_q``                192        0.234  3.05
``u_fir[*].u_lane.part_qq_q``     128        0.186  7.82
``u_hrf.fir_read_q``              64         0.185  49.30
``u_fir[*].u_lane.part_ii_q``     128        0.185  7.43
``u_fir[*].u_lane.part_iq_q``     128        0.185  7.37
``u_fir[*].u_lane.part_qi_q``     128        0.184  7.92
``u_hrf.grad_read_q``             64         0.154  49.28
``u_fir[*].u_lane.lane_tap_q``    96         0.140  8.51
``u_grad[*].u_lane.term_q_q``     60         0.136  48.17
``u_fir[*].u_lane.sum_i_q``       92         0.136  7.67
``u_grad[*].u_lane.term_i_q``     60         0.133  48.41
``u_fir[*].u_lane.sum_q_q``       92         0.132  7.58
``u_out.out_word_q``              102        0.124  3.04
``u_fir[*].u_lane.second_tap_q``  96         0.124  1.33
``u_fir[*].u_lane.prod_q_q``      84         0.123  8.37
``u_fir[*].u_lane.prod_i_q``      84         0.123  8.45
``u_grad[*].u_lane.prod_qq_q``    56         0.122  45.17
``u_grad[*].u_lane.prod_ii_q``    56         0.121  45.24
``u_grad[*].u_lane.prod_qi_q``    56         0.118  45.29
``u_grad[*].u_lane.prod_iq_q``    56         0.118  45.02
``u_red.result_q``                96         0.118  3.10
``u_grad[*].u_lane.addr_q``       56         0.094  27.19
``u_sched.block_count_q``         72         0.088  0.04
``u_in.ref_word_q``               64         0.079  3.14
``u_red.reference_q``             64         0.079  3.14
``u_in.hold_data_q``              64         0.078  3.11
``u_in.ref_port_q``               64         0.078  3.14
``u_grad[*].u_lane.error_q``      48         0.073  12.62
``u_upd.g_slice[*].delta_q_q``    56         0.071  0.65
``u_upd.g_slice[*].delta_i_q``    56         0.070  0.68
``u_fir[*].u_lane.tap_addr_q``    32         0.070  49.99
``u_upd.bias_q``                  33         0.059  0.00
101 further groups                479        0.676  8.71
================================  =========  =====  ======

2 Plan
======

The gated groups, their enables, the saving expected of each, and what
stays ungated are set in the specification (section 11.1). The enables are
load conditions that release 1.0 already computes. The expected saving,
5.9 mW, takes each group's register power above times one less the share
of cycles with its enable high, less about 4 uW for each gate. Those duty
figures are in section 3.

3 Enable duty
=============

``make gate-duty`` writes a probe from the synthesized netlist's clock
gates (``scripts/gate_duty.py``), runs the bench's workload on the RTL
with it, and counts the cycles of the steady window in which each gate's
enable is high. The enables are release 1.0's own load conditions, so the
count is the same as it would be on release 1.0. The run on the gated RTL
(working copy of the gating commit) counted 9,712 cycles and the figures
below. ``make gate-duty-bad`` feeds it a log without one gate's line, and it
stops with "gates not in the log".

====================================  =========  =========
gate                                  registers  enabled %
====================================  =========  =========
``u_cfg.u_packet_gate``               47         0.00
``u_cfg.u_response_gate``             24         0.00
``u_fir[*].u_lane.u_second_gate``     24 each    50.00
``u_fir[*].u_lane.u_side_gate``       48 each    0.66
``u_fir[*].u_lane.u_write_gate``      48 each    0.66
``u_grad[*].u_lane.u_product_gate``   56 each    25.04
``u_grad[*].u_lane.u_read_gate``      64 each    26.36
``u_grad[*].u_lane.u_sum_gate``       64 each    25.04
``u_grad[*].u_lane.u_term_gate``      30 each    25.04
``u_hrf.g_window[*].u_gate``          256 each   2.08 to 2.09
``u_in.g_ref_entry[*].u_gate``        64 each    1.55 to 1.57
``u_in.u_ref_word_gate``              64         6.25
``u_out.g_entry[0].u_gate``           102        6.25
``u_out.g_entry[1..3].u_gate``        102 each   0.00
``u_ovb.u_write_gate``                192        6.25
``u_red.g_result_gate[*].u_gate``     24 each    6.25
``u_red.u_error_gate``                48         25.00
``u_red.u_latest_gate``               26         25.00
``u_red.u_reference_gate``            64         6.25
``u_red.u_total_gate``                32         25.00
``u_upd.g_word_gate[*].u_*_gate``     96 each    0.08
``u_upd.u_delta_gate``                112        1.32
68 gates                              5009       6.98 (mean)
====================================  =========  =========

The workload keeps ``out_ready`` high, so the output FIFO never holds more
than its first entry, and it sends no packet in the window, so the
configuration's gates stay shut. The FIR lanes' second taps load on every
other cycle while vectors flow, which is why their saving is small.

4 Layout
========

Two layouts of the gated RTL (commit 17c225a, 30,166 cells and 9,772 um2
at synthesis against 29,807 and 9,735 in release 1.0) were signed off.

* Run 27 (working copy of commit 3e6ee42 before its pin change). Sign-off
  passed every check but ``faults`` and ``record``. The fault's patch had
  been written against an earlier form of the register file and did not
  apply (commit 64640c1 rebased it), and ``record`` fails on any change of
  power, area or wire length until the figures are recorded again. The
  power read 37.15 mW. ``make update-views`` then showed that the pin
  placer had moved the pins (``clk`` from x = 81.228 to 50.604 um), which
  release 1.1 must not do. Its hold repair had also grown to 4,652 buffers
  (5.06% of the cell area), and the views' port comparison read
  ``out_ready`` 12.2 ps better than sign-off.
* Run 28 (commit 3e6ee42). Every signal pin is placed from the released
  abstract (``flow/frozen_pins.tcl``), and the floorplan check holds it
  there. Sign-off passed every check but ``record``.

The figures of run 28 are listed below against release 1.0 (run 23).

=====================================  ====================  ====================
Figure                                 Release 1.0 (run 23)  Gated (run 28)
=====================================  ====================  ====================
Power, TT workload                     45.06 mW              37.12 mW
  sequential                           9.61 mW               3.63 mW
  clock tree                           3.29 mW               1.77 mW
  combinational                        4.49 mW               4.05 mW
  macros                               27.66 mW              27.67 mW
Setup, SS, func                        +50.5 ps              +67.1 ps
Hold, FF                               +6.9 ps               +5.8 ps
Clock insertion SS, TT, FF             185.7, 137.2, 109.9   202.3, 150.9, 122.3
Clock skew / port skew, SS             16.6 / 10.2 ps        19.6 / 10.2 ps
Clock-pin slew, TT                     46.1 ps               50.8 ps
Data-path slew, SS (limit 150 ps)      105.3 / 111.1 ps      141.4 ps, both modes
Cell area                              5,466 um2             5,612 um2
Placed cells                           36,414                38,071
Hold buffers (own check)               2.64%                 3.14%
Routed wire                            255,178 um            281,197 um
=====================================  ====================  ====================

The worst data-path transition is now at a scan input
(``u_grad[3].u_lane.acc_wdata_q[49]``), 141.4 ps at SS. Its cause was not
traced, and it stays within the limit at every corner.

The power fell by 7.94 mW, 2.0 mW more than the 5.9 mW expected. The
registers' own power fell by 5.98 mW, close to the plan, and the clock tree
by 1.52 mW, since its buffers behind the gates switch only with their
gates. The tree gained a level, the gate, and its insertion at SS grew by
16.6 ps. The worst setup slack at SS gained 16.6 ps. Hold at SS lost 10.4
ps (+20.1 to +9.7 ps) and stays met: its worst path is now a scan path
from an ungated register file read port into a window register behind its
gate (``u_hrf.fir_read_q[0][12]`` to ``u_hrf.g_window[0].window_q[0][2][0]``
at ``SI``), whose clock arrives a gate later. Hold repair works to its
margin at FF, where the worst hold is +5.8 ps.

The registers' mean clock arrival moved later while the macros' branch
stayed as it was, so the macros' clocks lead the registers by more than in
release 1.0. Two readings are listed below: the tree stage's report
(``macro_clocks.txt``, estimated wires), and the registers' mean arrival
against each macro clock pin in OpenROAD on sign-off's SS extraction.

==================================  ====================  ====================
Macro clock lead at SS              Release 1.0           Gated (run 28)
==================================  ====================  ====================
North tap banks, tree stage         26 to 28 ps           51 to 53 ps
South banks, tree stage             48 to 59 ps           78 to 88 ps
North tap banks, extraction         25 to 28 ps           36 to 39 ps
South banks, extraction             55 to 61 ps           68 to 74 ps
==================================  ====================  ====================

The north tap banks now lead by about the planned 40 ps on the extraction,
and the south banks by more. The extra lead makes hold into the macros
easier (worst hold at a macro input +48.6 ps at SS) and costs setup into
them little (worst setup at a macro input +666 ps at SS).

The worst setup path at SS runs from the scheduler's phase counter into a
FIR lane's accumulator (``u_sched.phase_q[1]`` to
``u_fir[0].u_lane.sum_q_q[22]``).

The placer puts each gate among its registers, since the gate's output
net pulls it there, and the tree builder builds a branch behind each gate.
On run 28's layout the median distance from a gate to the centre of its
registers is 5.4 um (Manhattan), and 66 of the 68 gates stand within a quarter of
the perimeter of their registers' box from it. The farthest are the register
file's three window gates, about 30 um from the centre of their 256
registers, which spread over the 47 x 22 um region at the centre.

Every clock gate's enable meets setup and hold at every corner in both
modes (``make check-gating`` on sign-off's extraction), and the clock
tree's slew stays within 75 ps at SS on every pin (``make
check-clock-slew``).

5 Design-wide transition limit in synthesis
===========================================

Release 1.1 also sets the data-path limit of 150 ps on the whole design in
both SDCs, beside the limits by clock, and the configuration asks sign-off
to read it (``max_slew_ns = 0.15``). A limit by clock reaches only the
pins that a clock's paths pass, and synthesis took none from it. Without a
design-wide limit synthesis worked to the library's own 320 ps. To see
what the design-wide limit alone changes, release 1.0's RTL was
synthesized with and without it (run 25, same script and thread count).

=============================================  ==================  ==================
Synthesis of release 1.0's RTL                 Limits by clock     Also on the design
=============================================  ==================  ==================
Cells                                          29,807              30,123
Area, macros included                          9,735.4 um2         9,776.1 um2
Clock met with, by synthesis's estimate        5 ps                2 ps
Nets over their limit at its estimate          46 over 320 ps      90 over 150 ps
=============================================  ==================  ==================

Synthesis buffers and sizes up the nets above 150 ps, 316 cells and
40.7 um2 more, and leaves the rest to the layout's repair, as before. On
the gated RTL it gives 30,166 cells and 9,772.2 um2. Sign-off's electrical
and sdc checks pass on run 28 with the bar.
