.. ==========================================================================
.. bump_offsets.rst
.. Static drop over the offsets of the bump grid
.. ==========================================================================

=============================================
Runs 14 to 73: bump grid offsets
=============================================

1 Method
========

The chip feeds each rail at bumps on a 50 um grid, a VDD and a VSS column
every 50 um, 25 um apart, and a row of both every 50 um. The slice is placed
64 times at a pitch of about 155 um, which is no multiple of 50 um, so its
copies see different offsets of that grid. ``make ir-offsets`` writes a
copy of the sign-off configuration for each offset in steps of 12.5 um in x
and y (16 offsets, ``scripts/bump_sites.py``), in which every bump whose
centre lies on the die feeds its rail at the nearest M9 strap of that rail.
Sign-off's power and ir checks then run on each copy in a folder of its own
under ``build/ir_offsets``, and ``scripts/ir_offsets_table.py`` tabulates
each rail's drop. Offset (0, 0) puts a VDD column on the die's centre line
and a row on its middle, which are the sites that runs 1 to 13 used. An
offset of 37.5 um in y leaves two rows on the die, at 39.7 and 89.7 um,
and every other offset three.

2 Run 14: the mesh of run 13
============================

Run 14 swept the layout of run 13 (commit 227c30f). Offset (0, 0) gave the
2.40% and 2.79% of run 13, but both rails went over 3% where the rows stand
at 39.7 and 89.7 um, as listed below. Every worst point was an accumulator
bank on the south edge, about 20 um below the nearest row.

=========  =========  ========  ========  ============================================
dx (um)    dy (um)    VDD (%)   VSS (%)   Worst point, VDD / VSS
=========  =========  ========  ========  ============================================
0          0          2.40      2.79      ``u_grad[2]`` / ``u_grad[1]`` bank
0          37.5       3.14      3.04      ``u_grad[2]`` / ``u_grad[1]`` bank
12.5       37.5       3.01      3.22      ``u_grad[1]`` / ``u_grad[2]`` bank
25         37.5       2.98      3.11      ``u_grad[1]`` / ``u_grad[2]`` bank
37.5       37.5       3.30      3.05      ``u_grad[3]`` / ``u_grad[2]`` bank
=========  =========  ========  ========  ============================================

The other 11 offsets read 2.22% to 2.76% on VDD and 2.54% to 2.92% on VSS.

3 Cause
=======

At offset (37.5, 37.5) the cells east of the ``u_grad[3]`` bank, at the
bank's own height, read 15 to 16 mV of drop, and the bank's own supply
point 23.1 mV. The mesh therefore held about two thirds of the drop and the
feed into the macro the rest. Each bank's M4 supply pins met the mesh only
where an M8 strap lay on a pin of its net, about 15 two-cut stacks a bank
through V4 to V7, whose cuts sign-off takes at 8.2 to 11.8 ohm each.

4 Run 17: three feeds at the two worst offsets
==============================================

Three ways to feed the macros were laid out on commit c637d82 and run at
the two worst offsets, as listed below. Wider M9 straps were not among
them: at the 5.4 um pitch the deck's 1 um spacing for wide metal allows
1.7 um against today's 1.6 um.

=====================================================  ==================  ==================
Macro feed                                             (37.5, 37.5)        (12.5, 37.5)
=====================================================  ==================  ==================
Stacks from M4 to M8 only (as run 14)                  3.30%, 3.05%        3.01%, 3.22%
A: stacks of up to 8 columns                           3.19%, 3.02%        2.90%, 3.18%
B: M5 straps over the macros, a pair every 2.16 um     2.22%, 2.33%        2.05%, 2.30%
C: M5 straps over the macros, a pair every 4.32 um     2.28%, 1.93%        2.00%, 1.97%
=====================================================  ==================  ==================

Each cell gives VDD, then VSS. With M5 straps the worst points move from
the banks to clock buffers in the core. Feed C was kept, since it holds the
drop as well as B with half the M5 tracks over the macros.

5 Run 18: a whole run on feed B
===============================

A whole sign-off run on feed B, before the final limits were copied in,
passed every check but the lock and the record of figures. DRC, LVS and
routing passed with the M5 straps, and setup and hold read +54.3 ps and
+6.4 ps. Feed C, which draws half as many straps of the same kind, is
judged by the whole runs that follow.

6 Run 20: the final mesh
========================

Run 20 swept the layout of commit aaa658d, which holds feed C, as listed
below. The worst offsets are marked.

=========  =========  ========  ========
dx (um)    dy (um)    VDD (%)   VSS (%)
=========  =========  ========  ========
0          0          1.77      1.97
0          12.5       2.12      1.95
0          25         1.95      1.84
0          37.5       2.12      2.03 *
12.5       0          1.71      1.99
12.5       12.5       2.05      1.98
12.5       25         1.86      1.65
12.5       37.5       2.00      1.97
25         0          1.64      1.88
25         12.5       1.93      1.87
25         25         1.81      1.64
25         37.5       1.96      1.82
37.5       0          1.71      1.91
37.5       12.5       2.06      1.87
37.5       25         2.09      1.63
37.5       37.5       2.28 *    1.93
=========  =========  ========  ========

Sign-off's sources are now VDD at (37.5, 37.5) um and VSS at (0, 37.5) um,
each rail at its own worst offset, written by ``scripts/bump_sites.py``
into ``signoff/dorado.toml``. Every later whole run judges the drop there.
The relay buffer of commit 6f72694 came after run 20 and moves a few clock
buffers; run 21 reads the drop at the committed sites on that layout.

7 Not run
=========

Offsets were swept in steps of 12.5 um and not finer. Mirrored copies of
the slice were not swept: a mirrored slice sees the same grid from its
other edge, which is one more offset of the same kind, but its worst case
was not computed. The drop between the chip's bumps and these M9 points
belongs to the chip.

8 Release 1.1
=============

Run 29 swept the 16 offsets again on the gated layout of run 28 (commit
3e6ee42), whose mesh is that of release 1.0 (``make ir-offsets``). The
drop by offset is listed below, each rail's worst marked.

=========  =========  ========  ========
dx (um)    dy (um)    VDD (%)   VSS (%)
=========  =========  ========  ========
0          0          1.23      1.51
0          12.5       1.32      1.49
0          25         1.39      1.44
0          37.5       1.77      1.72
12.5       0          1.21      1.57
12.5       12.5       1.50      1.59
12.5       25         1.33      1.43
12.5       37.5       1.70      1.76 *
25         0          1.09      1.45
25         12.5       1.33      1.45
25         25         1.22      1.35
25         37.5       1.62      1.70
37.5       0          1.23      1.45
37.5       12.5       1.45      1.44
37.5       25         1.41      1.31
37.5       37.5       1.82 *    1.72
=========  =========  ========  ========

The power fell from 45.06 to 37.12 mW, and the worst drop with it, from
2.28% to 1.82% on VDD and from 2.03% to 1.76% on VSS. VDD's worst offset
stays at (37.5, 37.5) um. VSS's moved from (0, 37.5) um, which now reads
1.72%, to (12.5, 37.5) um, so ``scripts/bump_sites.py`` wrote VSS's new
sites into ``signoff/dorado.toml``. The worst points are the accumulator
bank of ``u_grad[2]`` on VDD and the macro branch's root buffer on VSS.

9 Release 1.2
=============

Run 38 swept the 16 offsets on the release 1.2 layout (commit 93a6793),
whose M5 straps over the macros are 0.216 um wide, in the grade's
configuration, at the grade's power of 39.25 mW. The drop by offset is
listed below, each rail's worst marked.

=========  =========  ========  ========  ===================================================
dx (um)    dy (um)    VDD (%)   VSS (%)   Worst point, VDD / VSS
=========  =========  ========  ========  ===================================================
0          0          1.27      1.56      ``clkbuf_leaf_96_clk`` / ``clkbuf_leaf_2_clk``
0          12.5       1.39      1.57      ``clkbuf_leaf_96_clk`` / ``clkbuf_leaf_2_clk``
0          25         1.38      1.46      ``clkbuf_leaf_96_clk`` / ``clkbuf_4_9__f_clk``
0          37.5       1.71      1.66      ``u_grad[2]`` bank / ``macro_clock_root_buffer``
12.5       0          1.13      1.74      ``clkbuf_leaf_96_clk`` / ``clkbuf_leaf_2_clk``
12.5       12.5       1.31      1.76 *    ``_55079_`` / ``clkbuf_leaf_2_clk``
12.5       25         1.20      1.47      ``clkbuf_1_0__f_clk`` / ``clkbuf_leaf_2_clk``
12.5       37.5       1.65      1.72      ``macro_clock_root_buffer`` / same
25         0          1.12      1.59      ``clkbuf_leaf_96_clk`` / ``clkbuf_leaf_2_clk``
25         12.5       1.22      1.59      ``clkbuf_1_0__f_clk`` / ``clkbuf_leaf_2_clk``
25         25         1.19      1.46      ``clkbuf_1_0__f_clk`` / ``clkbuf_leaf_2_clk``
25         37.5       1.56      1.64      ``macro_clock_root_buffer`` / same
37.5       0          1.33      1.59      ``clkbuf_leaf_96_clk`` / ``clkbuf_leaf_2_clk``
37.5       12.5       1.45      1.56      ``macro_clock_north_east_buffer`` / ``clkbuf_leaf_2_clk``
37.5       25         1.50      1.43      ``clkbuf_leaf_19_clk`` / ``clkbuf_leaf_2_clk``
37.5       37.5       1.87 *    1.64      ``clkbuf_leaf_19_clk`` / ``macro_clock_root_buffer``
=========  =========  ========  ========  ===================================================

The power rose from 37.12 to 39.25 mW with the faster clock, and the worst
drop stays near release 1.1's (1.82% on VDD, 1.76% on VSS). The worst
points moved from the accumulator banks to clock buffers. The wider M5
straps' share of the change was not separated from the new layout's. VDD's
worst offset stays at (37.5, 37.5) um. VSS's moved from (12.5, 37.5) um,
which now reads 1.72%, to (12.5, 12.5) um, where only two rows of bumps
lie on the die, so ``scripts/bump_sites.py`` wrote VSS's new sites into
both configurations (commit 23640f0). Run 39 then read the drop at those
sites: VDD 1.76% and VSS 1.64% at 1.0 GHz, and VDD 1.87% and VSS 1.76% at the grade.

10 Release 1.4
==============

Run 64 swept the 16 offsets on the release 1.4 layout, the metal-only ECO
of run 63 (commit d277beb), whose base layers and grid are release 1.3's.
It swept both configurations for the first time, each at its own clock's
power (``make ir-offsets`` with ``IR_CONFIG`` set to each configuration,
into ``build/ir_offsets/dorado`` and ``build/ir_offsets/dorado_1100``).
The drop at 1.0 GHz (37.51 mW) is listed below, each rail's worst marked.

=========  =========  ========  ========  =============================================================
dx (um)    dy (um)    VDD (%)   VSS (%)   Worst point, VDD / VSS
=========  =========  ========  ========  =============================================================
0          0          1.14      1.55      ``macro_clock_south_east_buffer`` / ``clkbuf_leaf_109_clk``
0          12.5       1.27      1.56      ``macro_clock_south_east_buffer`` / ``clkbuf_leaf_109_clk``
0          25         1.26      1.47      ``u_grad[2]`` bank / ``clkbuf_leaf_109_clk``
0          37.5       1.65      1.57      ``u_grad[2]`` bank / ``_45736_``
12.5       0          1.02      1.65      ``macro_clock_north_buffer`` / ``_50107_``
12.5       12.5       1.25      1.66      ``clkbuf_leaf_45_clk`` / ``macro_clock_south_east_buffer``
12.5       25         1.10      1.53      ``macro_clock_north_buffer`` / ``_50107_``
12.5       37.5       1.54      1.81 *    ``macro_clock_root_buffer`` / ``_50107_``
25         0          1.00      1.50      ``macro_clock_south_east_buffer`` / same
25         12.5       1.13      1.51      ``macro_clock_north_east_buffer`` / ``clkbuf_leaf_109_clk``
25         25         1.09      1.37      ``macro_clock_north_buffer`` / ``macro_clock_south_east_buffer``
25         37.5       1.49      1.56      ``u_grad[1]`` bank / ``_45736_``
37.5       0          1.27      1.49      ``clkbuf_leaf_134_clk`` / ``macro_clock_south_east_buffer``
37.5       12.5       1.46      1.49      ``macro_clock_north_east_buffer`` / ``clkbuf_leaf_109_clk``
37.5       25         1.45      1.34      ``clkbuf_leaf_134_clk`` / ``clkbuf_leaf_109_clk``
37.5       37.5       1.82 *    1.57      ``clkbuf_leaf_134_clk`` / ``clkbuf_leaf_6_clk``
=========  =========  ========  ========  =============================================================

The sweep at the grade's power (39.62 mW) is listed below.

=========  =========  ========  ========  =============================================================
dx (um)    dy (um)    VDD (%)   VSS (%)   Worst point, VDD / VSS
=========  =========  ========  ========  =============================================================
0          0          1.22      1.66      ``macro_clock_south_east_buffer`` / ``clkbuf_leaf_109_clk``
0          12.5       1.35      1.68      ``macro_clock_south_east_buffer`` / ``clkbuf_leaf_109_clk``
0          25         1.33      1.58      ``macro_clock_south_east_buffer`` / ``clkbuf_leaf_109_clk``
0          37.5       1.73      1.68      ``u_grad[2]`` bank / ``clkbuf_leaf_109_clk``
12.5       0          1.09      1.77      ``macro_clock_north_buffer`` / ``_50107_``
12.5       12.5       1.35      1.78      ``clkbuf_leaf_45_clk`` / ``macro_clock_south_east_buffer``
12.5       25         1.18      1.64      ``macro_clock_north_buffer`` / ``_50107_``
12.5       37.5       1.63      1.93 *    ``macro_clock_root_buffer`` / ``_50107_``
25         0          1.07      1.61      ``macro_clock_north_buffer`` / ``macro_clock_south_east_buffer``
25         12.5       1.20      1.63      ``macro_clock_north_east_buffer`` / ``clkbuf_leaf_109_clk``
25         25         1.17      1.47      ``macro_clock_north_buffer`` / ``macro_clock_south_east_buffer``
25         37.5       1.56      1.66      ``u_grad[1]`` bank / ``_45736_``
37.5       0          1.35      1.60      ``clkbuf_leaf_134_clk`` / ``macro_clock_south_east_buffer``
37.5       12.5       1.55      1.60      ``macro_clock_north_east_buffer`` / ``clkbuf_leaf_109_clk``
37.5       25         1.54      1.44      ``clkbuf_leaf_134_clk`` / ``clkbuf_leaf_109_clk``
37.5       37.5       1.93 *    1.68      ``clkbuf_leaf_134_clk`` / ``clkbuf_leaf_6_clk``
=========  =========  ========  ========  =============================================================

Both sweeps rank the offsets alike. ``VDD``'s worst offset stays at
(37.5, 37.5) um, 1.82% at 1.0 GHz and 1.93% at the grade, at the clock
leaf buffer ``clkbuf_leaf_134_clk``. ``VSS``'s moved from (12.5, 12.5) um,
which now reads 1.66% and 1.78%, to (12.5, 37.5) um, 1.81% and 1.93%,
where the worst point is the cell ``_50107_`` near the south-east corner.
Release 1.3's sites were release 1.2's worst (run 38), and the sweep had
not been run on release 1.3's layout, so whether the base layers or the
ECO moved the worst ``VSS`` offset was not established. The ECO changed
two spare cells and eight nets and no supply shape.

``scripts/bump_sites.py`` wrote ``VSS``'s new sites into both
configurations (commit 0711dd0), and run 65 read the drop there:

==========  ==================  ==================  ==========================
Clock       ``VDD``             ``VSS``             ``VSS`` at (12.5, 12.5) um
                                                    before (run 54)
==========  ==================  ==================  ==========================
1.0 GHz     1.82% (12.7 mV)     1.81% (12.7 mV)     1.66% (11.6 mV)
Grade       1.93% (13.5 mV)     1.93% (13.5 mV)     1.77% (12.4 mV)
==========  ==================  ==================  ==========================

Both rails stay under the specification's 3% (21 mV). The sweep at the
grade reads 1.78% at (12.5, 12.5) um on the ECO layout, against run 54's
1.77% on the base, and that difference was not traced. Finer steps and
mirrored copies were not swept, as in the earlier releases.

11 Release 2.0
==============

Release 2.0 lays every layer again with the same grid, so run 73 swept the
16 offsets once more at both clocks' power on the release candidate layout
of run 70 (commit 0791175). The sweep at 1.0 GHz (37.47 mW) is listed
below, each rail's worst marked.

=========  =========  ========  ========  =============================================================
dx (um)    dy (um)    VDD (%)   VSS (%)   Worst point, VDD / VSS
=========  =========  ========  ========  =============================================================
0          0          1.16      1.61      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
0          12.5       1.33      1.62      ``_31627_`` / ``clkbuf_leaf_117_clk``
0          25         1.24      1.53      ``u_grad[2]`` bank / ``clkbuf_leaf_117_clk``
0          37.5       1.61      1.63      ``u_grad[2]`` bank / ``clkbuf_leaf_117_clk``
12.5       0          1.15      1.61      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
12.5       12.5       1.38      1.66      ``clkbuf_leaf_120_clk`` / ``clkbuf_leaf_117_clk``
12.5       25         1.24      1.46      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
12.5       37.5       1.56      1.67 *    ``macro_clock_root_buffer`` / ``clkbuf_leaf_6_clk``
25         0          1.13      1.50      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
25         12.5       1.25      1.57      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
25         25         1.22      1.34      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
25         37.5       1.48      1.56      ``macro_clock_root_buffer`` / same
37.5       0          1.20      1.53      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
37.5       12.5       1.40      1.55      ``macro_clock_north_east_buffer`` / ``clkbuf_leaf_117_clk``
37.5       25         1.37      1.40      ``clkbuf_leaf_6_clk`` / ``clkbuf_leaf_117_clk``
37.5       37.5       1.74 *    1.57      ``clkbuf_leaf_6_clk`` / ``macro_clock_root_buffer``
=========  =========  ========  ========  =============================================================

The sweep at the grade's power (39.58 mW) is listed below.

=========  =========  ========  ========  =============================================================
dx (um)    dy (um)    VDD (%)   VSS (%)   Worst point, VDD / VSS
=========  =========  ========  ========  =============================================================
0          0          1.24      1.73      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
0          12.5       1.42      1.74      ``_31627_`` / ``clkbuf_leaf_117_clk``
0          25         1.32      1.64      ``clkbuf_leaf_0_clk`` / ``clkbuf_leaf_117_clk``
0          37.5       1.69      1.75      ``u_grad[2]`` bank / ``clkbuf_leaf_117_clk``
12.5       0          1.24      1.73      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
12.5       12.5       1.48      1.79 *    ``clkbuf_leaf_120_clk`` / ``clkbuf_leaf_117_clk``
12.5       25         1.33      1.57      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
12.5       37.5       1.65      1.78      ``macro_clock_root_buffer`` / ``clkbuf_leaf_6_clk``
25         0          1.21      1.62      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
25         12.5       1.34      1.69      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
25         25         1.31      1.45      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
25         37.5       1.56      1.66      ``macro_clock_root_buffer`` / same
37.5       0          1.29      1.65      ``clkbuf_leaf_14_clk`` / ``clkbuf_leaf_117_clk``
37.5       12.5       1.48      1.67      ``macro_clock_north_east_buffer`` / ``clkbuf_leaf_117_clk``
37.5       25         1.46      1.51      ``clkbuf_leaf_6_clk`` / ``clkbuf_leaf_117_clk``
37.5       37.5       1.84 *    1.67      ``clkbuf_leaf_6_clk`` / ``macro_clock_root_buffer``
=========  =========  ========  ========  =============================================================

``VDD``'s worst offset stays at (37.5, 37.5) um at both clocks, 1.74% at
1.0 GHz and 1.84% at the grade, now at the clock leaf buffer
``clkbuf_leaf_6_clk`` near the south-east corner. ``VSS``'s worst offset
differs between the clocks. At the grade it is (12.5, 12.5) um, 1.79% at
``clkbuf_leaf_117_clk`` just south of the register file's fence, and at
1.0 GHz it is (12.5, 37.5) um, 1.67%, where (12.5, 12.5) um reads 1.66%.
The two differ by 0.005 point at 1.0 GHz (1.6686% and 1.6631%) and by
0.008 point at the grade, so ``scripts/bump_sites.py`` wrote the grade's
worst, (12.5, 12.5) um, into both configurations (commit 7c4fd15). Release
1.4's ``VSS`` offset, (12.5, 37.5) um, reads 1.78% at the grade on the new
layout.

Run 74 read the drop at the sites of commit 7c4fd15 in both
configurations, as listed below.

==========  ==================  ==================  ==========================
Clock       ``VDD``             ``VSS``             Release 1.4 (run 65),
                                                    ``VDD`` and ``VSS``
==========  ==================  ==================  ==========================
1.0 GHz     1.74% (12.2 mV)     1.66% (11.6 mV)     1.82%, 1.81%
Grade       1.84% (12.9 mV)     1.79% (12.5 mV)     1.93%, 1.93%
==========  ==================  ==================  ==========================

At 1.0 GHz ``VSS`` is fed 0.005 point short of its worst offset of the
sweep. The worst points are ``clkbuf_leaf_6_clk`` at (134.1, 18.1) um on
``VDD`` and ``clkbuf_leaf_117_clk`` at (80.7, 35.6) um on ``VSS``, at both
clocks.

Both rails stay under the specification's 3% (21 mV). Finer steps and
mirrored copies were not swept, as in the earlier releases.
