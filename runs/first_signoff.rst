.. ==========================================================================
.. first_signoff.rst
.. First routed layouts and whole sign-off runs
.. ==========================================================================

===========================================
Runs 4 to 10: routing and whole sign-off
===========================================

1 Routing
=========

The clock-tree database of run 3 was routed with signals on M2 to M7, an ECO
stage, fill and the final write-out. Global routing left no overflow
against the real tracks, and detailed routing no router marker, wiring fault
or antenna violation. The router's own repair on extracted wires reported
+31.1 ps of setup and +7.9 ps of hold. ASAP7 has no antenna rules, so
sign-off marks the antenna check not applicable.

2 Runs and fixes
================

Each whole run of sign-off failed on the items below, and the fix that
followed is given beside it.

===  =====================================================  =====================================================
Run  Failing items                                          Cause and fix
===  =====================================================  =====================================================
4    rtl, structure, crossings, equiv, gatesim, power and   A clock buffer of the macro branch had the name of a
     ir could not read the netlist; 3 nets without          net. The buffers were renamed. 144 ports met logic
     parasitics; 144 ports without a buffer                 directly, so the place stage now buffers every port.
5    ir: VDD 4.57%, VSS 5.64%                               The M8 straps stopped at every macro, so the macro
                                                            rows fed up the M9 straps alone.
6    drc: 190 markers of rule M7.W.2; ir VDD 3.06%,         Full-width stacks from the macro pins to M9 broke the
     VSS 4.20%                                              M7 width rule. The macros now reach the mesh through
                                                            M8 only, which runs on over them.
7    record (no pending row yet)                            none needed in the layout
8    record, open on the pending list                       ``make signoff`` from the rebuilt stages
9    record: the pending row matched nothing                the row was removed once the figures were recorded
10   none                                                   SIGNOFF PASS
===  =====================================================  =====================================================

Between runs 5 and 6, four partial runs of the power and drop checks took
the drop from 5.6% to 4.9%, 4.3%, 4.0% and 2.8% on VSS. The steps were M8
straps of their own for the macros, M8 in bands with full-width macro
stacks, bump rows through the middle of the core for both rails, and last
M8 carried on over the macros with their pins joined to it by two-cut
stacks. A change of the scan-enable tree between runs 7 and 8 (the placer
had split it with inverter pairs, which the floorplan check rejects) moved
the worst setup path from +61 to +34 ps.

3 Figures of run 10
===================

Run 10 ends with the verdict line below. The lines after it are quoted from
the report of run 9, whose layout and figures are the same, and from the
project's own checks on that layout.

.. code-block:: text

   SIGNOFF PASS dorado: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   pass  setup/func/SS: 0.033958 ns (at least 0), u_fir[1].u_lane.part_qq_q[0][0]$_DFF_P_/QN to u_fir[1].u_lane.prod_i_q[20]$_DFF_P_/D
   pass  hold/func/FF: 0.007501 ns (at least 0), u_fir[1].u_lane.lane_tap_q[13]$_DFF_P_/QN to u_red.error_q[0][0]$_DFFE_PP_/SI
   pass  setup/shift/SS: 5.2091 ns (at least 0), scan_en to u_fir[1].u_lane.u_tap_ram.u_gate.u_icg/SE
   pass  slew/func/TT: 37.121 ps (at most 60), u_fir[0].u_lane.part_qq_q[0][6]$_DFF_P_/CLK; 0 of 6870 pins over
   pass  port_skew/func/SS/clk: 0.00877 ns (at most 0.05); 0 of 267 port registers over
   pass  drop/VDD: 2.3929 % (at most 3), 16.7 mV at u_grad[2].u_lane.u_acc_ram.u_ram (96.264, 18.048)
   pass  drop/VSS: 2.7853 % (at most 3), 19.5 mV at u_grad[1].u_lane.u_acc_ram.u_ram (87.904, 17.664)
   pass  total: 44.52 mW on the run test=workload, mode func, corner TT
   pass  rules: 0 violations
   note: 23231 markers lie in 15 rules that stock blocks break too, and are not judged
   note: the deck ran on 36 of the die's 176 windows; --seed draws others
   pass scan_shift: 8 chains of 858 to 859 flip-flops, 256 bits each arrived intact after 1115 cycles
   pass utilization: start 55.9% (target 56.0 +- 1.0), final 59.9% by the specification's definition, 68.9% by sign-off's count
   pass vt_mix: SLVT 4.4% of 33742 cells (at most 35%)
   pass hold_buffers: 2.98% of the cell area (under 8%)
   pass hrf_timing: worst setup slack by read port (ps) fir0 55, fir1 63, fir2 50, fir3 46, grad0 146, grad1 119, grad2 113, grad3 142; registers (4.0, 2.0) to (139.0, 93.0) um

4 Not checked, or checked only in part
======================================

The macros' timing and power rest on typical-only views, so paths through
them and the drop are estimates. The three macros have no GDS in the kit and
stand as black boxes in the DRC and LVS runs, and ASAP7 has no LVS deck, so
LVS traced metal and vias to the cells' pins without extracting devices.
The DRC deck ran on 36 of the die's 176 windows, the draw that sign-off
makes by default. The drop rests on the assumed bump sites, three rows a
rail through the middle of the core on a 50 um grid, and was not run at
other offsets of that grid on the final mesh. The register file's cells
spread over 135 x 91 um, most of the core, and are not held to the centre
as the floorplan sketch of the specification places them.
