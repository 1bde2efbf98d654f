.. ==========================================================================
.. paired_derivative.rst
.. Paired tap bank derivative, floorplan to sign-off
.. ==========================================================================

=======================================================
Runs 107 to 111: the paired tap bank derivative
=======================================================

1 Outline and pins
==================

The derivative replaces the four 256x64 tap banks with two 256x128 paired
banks (``fakeram_256x128``, 16.72 x 84.0 um). ``make VARIANT=paired``
synthesizes ``rtl/paired/files.f`` into ``build/paired`` and lays the
result out with ``flow/paired.tcl`` read over the released settings, which
names the macro masters. Its outline and pins were fixed before the first
layout: release 2.1's die of 104.49 x 155.25 um (core 102.33 x 153.09 um,
567 rows) and release 2.1's pin places, written from release 2.1's abstract
into ``flow/frozen_pins_tall.tcl`` by ``scripts/freeze_pins.py``. The south
row is the tall derivative's (``flow/macros_south.tcl``, now shared by
both derivatives), and the register file's region stands at the centre,
34.2 to 70.2 um by 56.2 to 86.4 um.

The synthesis has 27,686 cells and 6,854 registers, against 28,652 and
6,870 for the released RTL; the odd lanes' bank address registers have no
load and are removed. The start utilization by the rule of the
specification's section 10 is listed below, with the floorplan check's
figures.

=======================  =====================  ====================
Layout                   Start utilization      Final (own check)
=======================  =====================  ====================
Release 2.0              56.4%                  by its record
Release 2.1, tall        55.5%                  by its record
Paired derivative        56.4%                  64.1%
=======================  =====================  ====================

2 Runs 107 and 108: two arrangements
====================================

Both arrangements of the plan were laid out from commit d444aae to the
router, in ``build/paired`` (arrangement 1) and ``build/paired_out``
(arrangement 2, ``flow/paired_facing_out.tcl``). Arrangement 1 puts paired
bank 0 against the west edge behind a corridor of 6.72 um, pins east, and
bank 1 against the east edge behind the 2 um halo alone, pins west, so
that the four FIR lanes share a middle channel of 60.17 um. Arrangement 2
puts the banks 17 um from each edge with their pins facing out, toward a
west and an east channel that each hold a pair's lanes, with the update
engine and register file between the banks. The east corridor of
arrangement 1 was 5 um on the first floorplan, whose rows held no spare
group (``spares: no room for spare_01 near 101 134 um``); its pins reach
the logic on M5 beside the bank or on M6 over it.

The comparison is listed below, at 909 ps as the flow closes it, at SS on
the layout tool's estimates, and from ``scripts/bank_m6_use.py`` on each
routed DEF.

===============================================  ======================  ======================
Figure                                           Arrangement 1           Arrangement 2
===============================================  ======================  ======================
Placed wire, legalized HPWL                      192,592 um              236,038 um
First global routes, overflow                    1,192 tracks, 691       6,542 tracks, 3,472
                                                 gcell edges             gcell edges
Global route after its repair, overflow          0                       24 (M6)
Global route wire                                290,094 um              348,859 um
Worst placed setup path                          +39.3 ps                +1.1 ps
Setup after detailed routing                     +30.6 ps                +29.2 ps
Router markers                                   0                       0
Detailed route wire                              220,666 um              271,970 um
Nets on M6 over bank 0, bank 1                   40, 74                  402, 437
M6 tracks taken over bank 0, bank 1 (of 1,312)   74, 123 (5.6%, 9.4%)    757, 871 (57.7%, 66.4%)
===============================================  ======================  ======================

Arrangement 1's worst placed path is a register file read into
``u_fir[0]``'s partial products; arrangement 2's runs from ``u_fir[2]``'s
lane sum to the reduction's total, across the east bank. Arrangement 2's
overflowing gcells are on M6 over the banks, where the lanes' sums and the
update engine's words cross the banks to the middle channel: two thirds of
a bank's M6 tracks carry them. In arrangement 1 only the west edge's
reference and input nets and a few output nets cross a bank. The placed
pictures are ``doc/images/dorado_paired_placed.png`` and
``doc/images/dorado_paired_out_placed.png``.

Arrangement 1 is taken: 18% less placed wire, 17% less global route wire,
no overflow after repair against 24 gcells, 38 ps more setup at placement,
and under a tenth of the banks' M6 tracks used.

3 Run 109: first sign-off
=========================

Run 109 ran the whole sign-off of ``signoff/dorado_paired.toml`` on
arrangement 1's layout of commit d444aae. Of the checks, 30 passed,
``antenna`` and ``levels`` did not apply, and two failed:

::

    ERROR frozen       0 of 1 items passed, 96 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x64) for instance (u_fir\[0\].u_lane.u_tap_ram.u_ram)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dorado_paired (not signed off): 30 passed; failed: frozen, record; not applicable: antenna, levels

Sign-off reads the frozen start with this configuration's macros, which
lack the 64-bit banks of release 2.1's layout. A start without cells is
refused too (``start.v holds no cell in dorado``). The start is now
``build/tall/final/dorado_frame.def``, which ``scripts/frame_def.py``
writes from ``make VARIANT=tall``'s DEF, itself held to run 89's: the same
header, die, rows, tracks, pins and cells less the four 64-bit banks, and
no nets. With it the frozen check passed alone (``--only frozen``), with 0
changes of pins, pin order and outline. ``record`` has no row until
``--record`` runs.

4 Run 110: bump offsets
=======================

Run 110 swept the 16 offsets of the chip's bump grid on the same layout
(``make VARIANT=paired ir-offsets``), at the derivative's own power at
1.0 GHz. The drop at each offset is listed below (TT, % of the supply).

=======  =======  =======  =======
dx (um)  dy (um)  VDD (%)  VSS (%)
=======  =======  =======  =======
0.0      0.0      1.45     1.99
0.0      12.5     1.88     2.60
0.0      25.0     1.13     1.81
0.0      37.5     1.17     1.74
12.5     0.0      2.18     1.92
12.5     12.5     2.40     2.50
12.5     25.0     1.85     1.37
12.5     37.5     1.92     1.52
25.0     0.0      1.67     1.74
25.0     12.5     2.11     2.39
25.0     25.0     1.29     1.62
25.0     37.5     1.39     1.54
37.5     0.0      1.61     2.40
37.5     12.5     1.97     2.88
37.5     25.0     1.18     2.36
37.5     37.5     1.22     2.23
=======  =======  =======  =======

The worst offsets are the tall derivative's: (12.5, 12.5) um for VDD,
2.40%, and (37.5, 12.5) um for VSS, 2.88%, so the sources of the
configuration, which were the tall derivative's, stay. The drop follows
the tall derivative's within 0.1 point at every offset, since the south
row, the mesh and the south-east half buffer of the macros' clock branch,
the worst point of both rails at 14 of the 16 offsets, are the same. The
paired banks draw the same specified power as the four banks.

5 Run 111: sign-off with its record
===================================

Run 111 was ``signoff run --record`` on the same layout with the frame as
the frozen start. It ended ``SIGNOFF PASS dorado_paired: 31 passed; not
applicable: antenna, levels, record`` and wrote the derivative's 16
figures into ``runs/signoff.csv``. The three planted faults were caught by
the bench, the partner write-back fault in ``workload``:

::

    fault_pair_no_writeback: caught by bench:run/test=workload: BENCH FAIL workload edge 2463: output 1 (accepted at edge 2437) mismatch

The project's own checks (``make VARIANT=paired checks``), the views'
read-back with its four twins (``check-views``, ``check-views-bad``), the
netlist's proof against the RTL and its twin (``equiv-rtl``,
``equiv-rtl-bad``) and the M6 count with its twin passed on the same
layout between runs 109 and 111, the checks reading run 109's sign-off
folder. Release run 112 runs them all again after its sign-off. The
figures are listed below beside the tall derivative's run 89, the layout
that the derivative replaces in its column.

======================================  =====================  =====================
Figure (SS unless named)                Tall, run 89           Paired, run 111
======================================  =====================  =====================
Setup, ``func``                         +120.9 ps              +137.4 ps
Setup, ``shift``                        +5,549.5 ps            +5,566.6 ps
Hold at FF, at SS                       +9.1 ps, +22.7 ps      +11.0 ps, +25.3 ps
Clock skew (sign-off)                   20.0 ps                21.4 ps
Clock-tree pin slew (own check)         62.3 ps                58.2 ps
Data-path transition                    95.2 ps                98.1 ps
Hold buffers (own check)                1.88%                  2.21%
SLVT share (own check)                  10.0%                  14.0%
Power, TT workload                      37.29 mW               34.47 mW
Drop, VDD / VSS at the worst offsets    2.37% / 2.81%          2.40% / 2.88%
Wire                                    242,592 um             220,866 um
Placed cells                            35,594                 34,874
Start utilization                       55.5%                  56.4%
Register file read port setup           136 to 196 ps          142 to 197 ps
Views' read-back hold into / out, FF    +64.9 / +21.8 ps       +63.6 / +25.9 ps
======================================  =====================  =====================

The power is 2.8 mW lower. The macros take 24.60 mW against 27.66, since
the paired bank's Liberty view gives an access the same energy as the
64-bit bank's (1.345 at the clock pin), so one access of a paired bank
costs what one 64-bit access did, and two banks leak where four did. That
is a property of the kit's views. The specified SRAM power that sign-off
adds is 6.0 mW for the tap banks in both (four of 1.5 mW, two of 3.0 mW).
The SLVT share rose
from 10.0% to 14.0%; the swaps were not traced to their paths. The worst
clock-tree pin is
``u_grad[0].u_lane.u_acc_ram.u_write_gate.u_icg/CLK`` and the worst data
pin ``rebuffer3516/A``. Scan shifts 256 bits through the 8 chains of 856
to 857 flip-flops, intact after 1,113 cycles. The routed picture is
``doc/images/dorado_paired_routed.png``.

6 What was not checked
======================

The derivative has no 1.1 GHz grade, as the plan gives none. Its DRC ran
on sign-off's default draw of 36 of the die's 176 windows, and no further
draws were run. The lockstep against the released RTL runs the bench's
default seeds only.
