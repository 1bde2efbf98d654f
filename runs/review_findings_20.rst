.. ==========================================================================
.. review_findings_20.rst
.. Port-register skew and out_ready model gap of release 2.0
.. ==========================================================================

==============================================
Runs 82 and 83: review findings of release 2.0
==============================================

Two figures of release 2.0 moved against release 1.4 without a traced
cause: the port-register skew of mode ``func`` (12.3 ps at SS against
8.5 ps) and the SS timing model's reading of ``out_ready`` (13.0 ps worse
than sign-off against 7.9 ps). Both were traced on release 2.0's layout as
release run 75 built it from commit c6100dd, with that run's sign-off
extraction, and compared with release 1.4's layout rebuilt from commit
fe82e9f, whose DEF equals release run 66's. Release 2.0's layout is frozen,
and nothing in it or in the flow was changed.

Release 1.4's sign-off outputs were not kept. Run 82 therefore ran
``signoff run signoff/dorado.toml --only parasitics,clocks -j 4`` in a copy
of commit fe82e9f holding only its final layout and synthesized netlist.
Both checks passed (175 s and 328 s), and the clocks check gave release
1.4's recorded figures again::

  port_skew/func/SS/clk 0.008529 ns (at most 0.05), u_out.out_word_q[86]$_DFFE_PP_/CLK at 0.2098, mean 0.2183; 0 of 266 port registers over
  port_skew/shift/SS/clk 0.016025 ns (at most 0.5), u_fir[1].u_lane.side_word_q[25]$_DFFE_PP_/CLK at 0.2343, mean 0.2183; 0 of 6870 port registers over

The two reports of these runs are new, ``make port-clock-paths``
(``scripts/port_clock_paths.tcl``) and ``make port-arcs``
(``scripts/port_arcs.tcl``). Each was run on release 1.4's layout with its
inputs named by hand. Each stops on an input that it cannot read, and
their twins were refused on release run 75's build::

  pass port_clock_paths_bad: rejected no extraction in tests/cases
  pass port_arcs_bad: rejected tests/cases/views_no_setup_arc.sed

1 Run 82: port-register skew in func
====================================

1.1 Cause
---------

In mode ``func`` the scan ports carry port delays (400 ps on ``scan_in``
and ``scan_out``), so the first and last flip-flop of each chain are port
registers there, besides the 252 registers of the functional ports. The
rise of the figure lies wholly in those chain ends. The functional port
registers come nearer the mean than in release 1.4, at most 6.7 ps at SS
against 8.5 ps.

The farthest port register, at every corner, is ``u_ovb.ovb_wd_q[84]``,
the last flip-flop of chain 1, which drives ``scan_out[1]``. It sits at
(36.45, 4.05) um beside the overlap buffer and hangs on the overlap
buffer's write gate (``u_ovb.u_write_gate.u_icg``, 192 registers). The tree
builder fed that gate from the root tree's ``clkbuf_leaf_2_clk`` behind
``clkbuf_leaf_0_clk``, which drives seven loads and 40.6 fF, and kept two
buffer levels below the gate. The whole branch arrives 11.3 ps after the
registers' mean at SS, where release 1.4's arrived 0.6 ps before it. The
builder's skew bound of 30 ps and register pin slew of 45 ps are those of
release 1.4, and the branch lies within that bound. The next chain ends
are chain 6's last and chain 7's first flip-flop
(``u_grad[3].u_lane.term_q_q[8]`` and ``[13]``), on the early branch of
``u_grad[3].u_lane.u_term_gate.u_icg`` (-10.0 ps), which drives its 30
registers directly.

The chain ends are chosen when placement stitches the chains. Each chain
climbs the western half of its band of flip-flops and comes down the
eastern half, so it ends on the southernmost flip-flop of that half, near
the south edge where the accumulator banks and the overlap buffer stand.
Release 2.0's new placement put other flip-flops there, and 12 of its 16
chain ends hang on a clock gate (10 of 14 in release 1.4). The order by
clock leaf (``flow/scan_order.tcl``) keeps each chain's first and last
flip-flop, and the chain ends of the placed and the final layout are the
same (``scripts/scan_length.tcl`` on both DEFs). The split window gates
carry no port register, and their six branches lie within 3.1 ps of the
mean.

1.2 Report lines
----------------

Sign-off's clocks check of release run 75 and ``make port-clock-paths``
on the same extraction::

  port_skew/func/SS/clk 0.012296 ns (at most 0.05), u_ovb.ovb_wd_q[84]$_DFFE_PP_/CLK at 0.2238, mean 0.2115; 0 of 268 port registers over

  registers: 6918, clock arrival mean 211.5 ps (SS, func)
  port registers: 268, farthest u_ovb.ovb_wd_q[84]$_DFFE_PP_ at +12.3 ps
  functional port registers: 252, farthest u_out.out_word_q[31]$_DFFE_PP_ at -6.7 ps

  clock path of u_ovb.ovb_wd_q[84]$_DFFE_PP_ at (36.45, 4.05) um, +12.3 ps from the mean
    Stage                                    Cell                       Input  Fanout         Place (um)
    clkbuf_0_clk                             BUFx16f_ASAP7_75t_L         12.3       1        79.87, 1.08
    clkbuf_1_0__f_clk                        BUFx16f_ASAP7_75t_L         41.0       4       76.41, 36.18
    clkbuf_leaf_0_clk                        BUFx16f_ASAP7_75t_L         71.7       7      102.60, 34.29
    clkbuf_leaf_2_clk                        BUFx12f_ASAP7_75t_L        117.3       5       47.95, 36.72
    u_ovb.u_write_gate.u_icg                 ICGx3_ASAP7_75t_SL         150.2       1       36.56, 23.76
    clkbuf_0__07703_                         BUFx16f_ASAP7_75t_L        168.7       6       37.80, 24.03
    clkbuf_leaf_1__07703_                    BUFx12f_ASAP7_75t_L        195.7      31        37.64, 9.45
    u_ovb.ovb_wd_q[84]$_DFFE_PP_/CLK         SDFHx1_ASAP7_75t_L         223.8
    leaf registers: 31, 222.5 to 223.8 ps, mean +11.6 ps from the mean

The report takes a register's arrival as the mean of its early and late
arrival under the constraints' derates, and gave sign-off's figure at
every corner on both layouts.

1.3 Release 1.4 against release 2.0
-----------------------------------

The figures of both layouts are listed below, at SS unless stated.

==========================================  ==================================  ==================================
Figure                                      Release 1.4 (fe82e9f)               Release 2.0 (c6100dd)
==========================================  ==================================  ==================================
Mean clock arrival                          218.3 ps                            211.5 ps
Port registers in ``func``                  266 (252 functional, 14 chain       268 (252 functional, 16 chain
                                            ends)                               ends)
Port-register skew, SS, TT, FF              8.5, 7.7, 7.8 ps                    12.3, 11.5, 11.5 ps
Farthest port register                      ``u_out.out_word_q[86]``, -8.5 ps   ``u_ovb.ovb_wd_q[84]``, +12.3 ps
Functional port registers, SS, TT, FF       8.5, 7.7, 7.8 ps                    6.7, 5.3, 4.9 ps
Chain ends                                  -6.2 to +5.4 ps                     -9.5 to +12.3 ps
Last flip-flop of chain 1                   ``u_sched.block_count_q[0][0]``,    ``u_ovb.ovb_wd_q[84]``, overlap
                                            root tree, -5.3 ps                  buffer write gate, +12.3 ps
Overlap buffer write gate branch            -0.6 ps                             +11.3 ps
``u_grad[3]`` term gate branch              -1.1 ps                             -10.0 ps
Sign-off's clock skew                       29.0 ps                             23.1 ps
==========================================  ==================================  ==================================

Fourteen chain ends count in release 1.4 because the first flip-flops of
chains 0 and 1 there are functional port registers (``u_in.in_ready_q``
and ``u_in.hold_data_q[44]``).

1.4 Not checked
---------------

No layout was built to confirm a remedy, since release 2.0's layout is
frozen. A chain that ends on a root-tree register, or a tree that balances
the overlap buffer's write branch nearer the mean, would each remove the
12.3 ps, and neither was tried. Mode ``shift``'s figure (12.4 ps at
``u_upd.g_slice[0].g_word[0].high_q[12]``) was not traced. Release 1.4's
grade configuration was not run again, since its tree and its arrivals are
those of 1.0 GHz.

2 Run 83: ``out_ready`` in the SS model
=======================================

2.1 Cause
---------

``out_ready`` has a setup and a hold arc against ``clk`` in the model and
no arc to an output. At zero transitions, where the model's tables start,
its setup arc is 122.41 ps, while OpenROAD's timer on sign-off's
extraction gives 109.41 ps for the same path (``out_ready`` rising into
``u_out.out_word_q[31]``). The 13.00 ps equal the gap that the views'
read-back reports at the wrapper's transitions, and they have two parts.

The layout tool's extraction, which the model and the hand-off SPEF are
timed on, makes the port's paths 3.39 ps slower in OpenROAD's timer
(112.80 ps) and moves the worst one to ``u_out.out_word_q[26]``. The
layout tool's own timer on that extraction then reads 122.41 ps, 9.61 ps
more, and the model holds exactly its timer's values on all four arcs, so
the model writer leaves out no path here. Every stage of the path agrees
between the two timers within 0.2 ps but one, the output word's load mux
``_33051_`` (OA332x1), which the layout tool reads at 70.81 ps against
OpenROAD's 61.36 ps with the same wires. Its inputs ``A1``, ``B1`` and
``C1`` all take the load enable that ``out_ready`` drives, and the layout
tool's delay calculator adds a delay for inputs that switch together,
which OpenROAD's timer and sign-off do not. On release 2.0's synthesis
the worst ``out_ready`` path of 72 of the 102 bits of ``u_out.out_word_q``
meets such a cell with the enable on three inputs.

In release 1.4 the worst ``out_ready`` path ended at ``u_out.write_q[1]``
through an AO332x1 (``_45786_``) whose ``A2`` and ``A3`` share one net,
and there the term was 4.48 ps, 5.06 ps over the path. The extraction
added 2.90 ps, 7.96 ps in all. The gap widened because release 2.0's worst
path meets three such inputs where release 1.4's met two. The same term
makes the rising hold arc 13.7 ps more pessimistic than OpenROAD's reading
on the same extraction, through ``_34848_`` (AO332x1, ``A2`` and ``A3`` on
one net) into ``u_out.read_q[1]``, where the layout tool reads 19.18 ps
against OpenROAD's 32.68 ps. The falling hold arc reads 1.31 ps better
than sign-off's path, from the extraction alone.

2.2 Report lines
----------------

``make port-arcs`` on release run 75's build, the rows that differ most
in each reading::

  == signoff
  setup_rising  rise      122.41     109.41   +13.00  u_out.out_word_q[31]$_DFFE_PP_/D
  hold_rising   fall       88.25      89.56    -1.31  u_out.out_word_q[22]$_DFFE_PP_/D
  == extraction
  setup_rising  rise      122.41     112.80    +9.61  u_out.out_word_q[26]$_DFFE_PP_/D
  == layout_timer
  setup_rising  rise      122.41     122.41    +0.00  u_out.out_word_q[26]$_DFFE_PP_/D

The load mux in OpenROAD's timer and in the layout tool's, on the layout
tool's extraction::

     1.38   26.64   61.36  699.49 v _33051_/Y (OA332x1_ASAP7_75t_L)
     1.38   27.57   70.81  708.96 v _33051_/Y (OA332x1_ASAP7_75t_L)

2.3 Release 1.4 against release 2.0
-----------------------------------

The readings of ``out_ready``'s setup arc are listed below at SS and zero
transitions, on the edge that each release's model reads worst (falling
in release 1.4, rising in release 2.0).

==========================================  ==================================  ==================================
Reading                                     Release 1.4 (fe82e9f)               Release 2.0 (c6100dd)
==========================================  ==================================  ==================================
SS model                                    138.16 ps                           122.41 ps
Layout tool's timer, its extraction         138.16 ps                           122.41 ps
OpenROAD, layout tool's extraction          133.10 ps                           112.80 ps
OpenROAD, sign-off's extraction             130.20 ps                           109.41 ps
Model against sign-off                      +7.96 ps                            +13.00 ps
Part of the delay calculator                +5.06 ps                            +9.61 ps
Part of the extraction                      +2.90 ps                            +3.39 ps
Worst endpoint in sign-off                  ``u_out.write_q[1]``                ``u_out.out_word_q[31]``
Cell with inputs switching together         AO332x1, two inputs, +4.48 ps       OA332x1, three inputs, +9.45 ps
Read-back at 1.0 GHz, model and sign-off    +146.1, +154.0 ps (run 63)          +172.8, +185.8 ps (run 74)
==========================================  ==================================  ==================================

Release 2.0's four arcs against OpenROAD's timer on sign-off's extraction
are listed below at each corner, a positive figure where the model is the
more pessimistic.

==================  ==========  ==========  ==========
Arc                 SS (ps)     TT (ps)     FF (ps)
==================  ==========  ==========  ==========
Setup, rising       +13.00      +9.16       +6.23
Setup, falling      +12.37      +9.43       +6.71
Hold, rising        +11.99      +8.65       +6.59
Hold, falling       -1.31       -0.58       -0.84
==================  ==========  ==========  ==========

2.4 The figure for a chip
-------------------------

Sign-off's figure is the block's. ``out_ready`` has +185.8 ps of setup
slack at 1.0 GHz and +94.8 ps at the grade, and +35.2 ps of hold at FF
(``u_out.read_q[1]``, rising). The model's 13.0 ps less setup comes from a
delay term that sign-off's timer does not apply and from the layout tool's
extraction, so it costs a chip margin and hides no setup miss. Its falling
hold arc reads 1.3 ps better than sign-off at SS and 0.8 ps at FF, on an
edge whose hold is not the worst, while the rising arc that sets the hold
reads 6.6 ps worse at FF. The hand-off netlist, SPEF and SDC timed flat in
OpenROAD read +181.65 ps of setup and +69.01 ps of hold at SS (sign-off
+67.89 ps), which is the extraction's part alone. The integration notes
give the chip sign-off's figure.

2.5 Not checked
---------------

Whether three inputs of OA332x1 switching together really slow it was not
simulated, so it is not known which timer is nearer the silicon. The split
into extraction and delay calculation was read at SS only. The gap of the
``out_*`` group (14.8 ps at ``out_data[24]``) was not traced. Release 1.4's
layout tool extraction was made again the way the views step makes it,
and the same recipe on release 2.0's database gave the hand-off SPEF of
run 75 to the byte, apart from its date and stamp lines.
