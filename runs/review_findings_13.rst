.. ==========================================================================
.. review_findings_13.rst
.. Findings 1 to 3 of the release 1.2 review
.. ==========================================================================

================================================
Review findings 1 to 3 of release 1.2
================================================

The release 1.2 layout (commit dd85311) was rebuilt from its stages, and
release 1.1's layout (commit f17ecc6) was read from an earlier build of
that commit. The figures before are sign-off's report of release run 40
unless stated. The figures after come from ``signoff run --only
clocks,slack,electrical`` in both configurations on the layout of commit
efdce7b, which passed all three checks at both clocks.

1 Hand-off constraints
======================

1.1 Cause
---------

The hand-off SDC was written in one session with the SS and FF corners
loaded. The port budgets' reference register was then ranked over both
corners, while sign-off picks one in each session of one mode and one
corner (``u_upd.g_slice[2].g_word[0].low_q[12]`` at SS and
``u_fir[3].u_lane.side_word_q[41]`` at FF on release 1.2). The hand-off
named ``u_grad[1].u_lane.acc_rdata_q[21]``. Its arrival was close to the
mean, 0.5 ps before sign-off's reference at SS, but the same session also
wrote every driving cell with the SS library's name::

  set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L ...

so a timer with the TT or FF library refuses the file::

  FAIL handoff_sdc: dorado_func.sdc does not read: Error: dorado_func.sdc, 650 STA-0115

1.2 Fix
-------

Each hand-off SDC is now written in a session of one mode and one corner,
as sign-off reads it, and comes as ``dorado_MODE_CORNER.sdc`` for the
modes ``func``, ``func_1100`` and ``shift`` at SS, TT and FF. The single
``dorado_func.sdc``, ``dorado_func_1100.sdc`` and ``dorado_shift.sdc`` are
gone, so the integration notes (views table and section 6) must name the
new files.

``make check-handoff-sdc`` (also run by ``make check-views``) times the
hand-off netlist at each corner with that corner's SDC and sign-off's own
parasitics, so that only the constraints differ. Every port path of
sign-off's timing report is timed again between the same two pins, and each
interface group's worst setup and hold slack must lie within 2.5 ps of
sign-off's. The layout tool's extraction puts the register nearest the mean
up to 0.8 ps from sign-off's mean arrival, which moved the groups by up to
2.0 ps. ``make check-handoff-sdc-bad`` drops the reference pin and must be
rejected, and was::

  FAIL handoff_sdc: in_* hold -149.4 ps against 40.5 ps; ... out_* setup 1.3 ps against 230.5 ps; ...
  pass handoff_sdc_bad: rejected tests/cases/handoff_no_reference.sed

1.3 Result
----------

The table lists the largest group difference from sign-off's port slacks,
setup and hold, at each corner. Release 1.2 is timed on its own layout
with the old SDC and the new writer, and the current layout with the new
writer.

======  ===================  ===================  ===================  ===================
Corner  1.2, old SDC (ps)    1.2, per corner      Current, 1.0 GHz     Current, 909 ps
                                                  (ps)                 (ps)
======  ===================  ===================  ===================  ===================
SS      1.3 setup, 0.2 hold  0.6 setup, 0.3 hold  0.5 setup, 2.0 hold  0.5 setup, 2.0 hold
TT      does not read        0.3 setup, 0.4 hold  0.5 setup, 1.0 hold  0.5 setup, 1.0 hold
FF      does not read        1.8 setup, 1.3 hold  0.0 setup, 0.1 hold  0.0 setup, 0.1 hold
======  ===================  ===================  ===================  ===================

Every group moves by the same amount at a corner, since only the reference
arrival differs. The current layout's SS reference arrives 0.76 ps after
sign-off's::

  reference: hand-off u_in.ref_port_q[48]$_DFFE_PP_/CLK at 210.30 ps, sign-off u_upd.g_slice[2].g_word[1].high_q[20]$_DFFE_PP_/CLK at 209.54 ps, +0.76 ps apart

With the hand-off SPEF in place of sign-off's, the output groups read up to
13.7 ps worse than sign-off (``out_*`` setup at SS) on release 1.2. That is
the layout tool's extraction of the output nets, not the constraints, and
it is the same gap that the SS Liberty view shows on ``out_*``.

2 Hold out of the block at FF
=============================

2.1 Worst path
--------------

In the views' read-back at FF, the worst hold path out of the block is
``u_dorado/out_data[29]`` to ``capture_out_data_29`` (+9.3 ps). In release
1.1 it was ``out_data[34]`` (+33.4 ps). The model's minimum clock to output
fell from 203.9 ps to 173.9 ps, and the small top's capture clock came
7.6 ps earlier, so the margin fell by 24.1 ps.

Timed flat on the final layouts at FF, the path behind ``out_data[29]`` is
``u_out.out_word_q[29]`` (clock 113.5 ps), ``_32682_`` (INVx1), the output
buffer and the pin, 175.4 ps in all. In release 1.1 the same bit took
229.4 ps through four inverters and a slew buffer. The register moved::

  release 1.1  place  u_out.out_word_q[29]  PLACED ( 59076 38340 )
  release 1.2  place  u_out.out_word_q[29]  PLACED ( 151632 25110 )

Seven bits of the output word (29, 36, 38, 40, 65, 66, 69) were placed next
to the east edge, within 4 um of their output buffers. They are the bits
whose load enable from ``out_ready`` (east edge) binds at 909 ps, sign-off's
worst setup at TT and FF (``out_ready`` to ``u_out.out_word_q[69]``), so the
timing-driven placement pulled them east.

2.2 Why it stays
----------------

The block meets the specification's output hold budget (a minimum output
delay of 0 against the mean arrival) with margin: sign-off reads
``out_data[29]`` at +54.0 ps at FF on release 1.2, and the worst output
hold at FF is ``scan_out[3]`` at +44.5 ps (+37.7 ps after finding 3).
The read-back's small top clocks the block's pin at 31.7 ps and its
capture flip-flops at 180.1 ps, 148 ps apart, because its tree does not
balance the block's insertion that the integration notes ask a chip to
balance. Moving the seven registers back would cost the ``out_ready``
setup that placed them, so the figure stays and is explained here.

The FF view has FF delays. Each Liberty view is written in a session with
only its corner's kit libraries loaded (``liberty_FF.log`` reads only the
``_FF_`` files) and from the SDC without ``set_driving_cell``. The minimum
clock to output of ``out_*`` reads 309.6 ps at SS, 222.4 ps at TT and
173.9 ps at FF, and flat timing of the same bit at FF gives 175.4 ps.

After finding 3 the read-back gives +6.6 ps out of the block at FF (SS
+26.7 ps, TT +18.3 ps), for the same reason.

3 Clock skew and port-register skew
===================================

3.1 Cause
---------

Both figures come from the same registers. Sign-off's clock skew of 33.7 ps
is the spread of the registers' arrivals at SS, from
``u_red.reference_q[62]`` (195.3 ps) to
``u_hrf.g_window[1].window_q[1][3][6]`` (229.0 ps). In mode ``shift`` every
register is on a port path, so the port-register skew of 22.3 ps is that
last register against the mean of 206.7 ps.

The spread was timed at SS at each stage of both layouts. Routing and the
ECO stage, macro trim included, leave it as the tree stage made it. The
trim resizes only the macros' delay stages, which drive no register.

=========  =================  =================
Stage      Release 1.1 (ps)   Release 1.2 (ps)
=========  =================  =================
cts        20.3               31.1
route      20.8               31.9
eco        20.8               31.9
final      20.8               31.9
=========  =================  =================

The late registers are the 256 of the register file's window 1, behind
``u_hrf.g_window[1].u_gate.u_icg``. Its clock input arrived at 159.1 ps on
release 1.2 against 144.2 ps on release 1.1, and its eight leaf buffers at
222 to 226 ps against about 210. ``flow/cts.tcl`` did not change between
the releases. The tree builder was given no skew limit and so allowed 10%
of the period, and on release 1.2's placement it left the gated window
branches late (tree stage report: ``Latency 196.6 - 228.3 ps, skew 31.7 ps``,
against ``193.0 - 214.8 ps, skew 21.9 ps`` on release 1.1). It spent none
of that on purpose: with ``-may_skew 0 -useful_skew 0`` it built the same
tree.

3.2 Fix
-------

``flow/cts.tcl`` bounds the tree's skew at 30 ps. Limits of 30 to 50 ps gave
the same tree (``Latency 202.9 - 222.7 ps, skew 19.8 ps``). Limits of 15 and
25 ps gave a skew of 24.3 ps and an insertion 11 ps later, and were not
taken.

3.3 Result
----------

The table lists sign-off's figures before and after, at 1.0 GHz unless
stated.

===============================  ==============  ==============
Figure                           Release 1.2     After
===============================  ==============  ==============
Clock skew, SS (ps)              33.7            26.2
Port-register skew, shift (ps)   22.3            15.1
Port-register skew, func SS      9.5             7.9
Port-register skew, func TT      7.7             10.4
Port-register skew, func FF      7.2             12.4
Clock latency, SS (ps)           206.7           209.5
Clock slew at TT (ps)            46.4            48.9
Setup, 1.0 GHz (ps)              +124.9          +123.0
Setup, 909 ps (ps)               +33.9           +32.0
Hold, worst corner (ps)          +5.8            +6.0
===============================  ==============  ==============

The report lines after::

  port_skew/shift/SS/clk 0.015104 ns (at most 0.5), u_hrf.g_window[2].window_q[0][0][1]$_DFFE_PP_/CLK at 0.2246, mean 0.2095
  port_skew/func/FF/clk 0.012399 ns (at most 0.05), u_out.out_word_q[95]$_DFFE_PP_/CLK at 0.1145, mean 0.1269
  slew/func/TT 48.908 ps (at most 60), u_hrf.g_window[2].window_q[0][0][1]$_DFFE_PP_/CLK; 0 of 6870 pins over

The macros' clock lead reads 37.3 to 44.8 ps (37 to 43 ps on release
1.2), within the check's 40 +/- 8 ps::

  pass macro_lead: 13 macro clock pins lead by 37.3 to 44.8 ps, aim 40 +/- 8.0 ps, 0 off

The skew is still 6.6 ps above release 1.1's 19.6 ps. Routing adds about
3.6 ps to the tree stage's spread, and the register file's window 2 is now
the latest branch, 15.1 ps after the mean. The func port-register skew at
FF rose from 7.2 to 12.4 ps (limit 50).

4 Checks run
============

Sign-off ran ``clocks``, ``slack`` and ``electrical`` in both
configurations on the new layout, and all passed. ``make check-views`` and
``make check-handoff-sdc-bad`` passed at both clocks against those runs.
``make check-macro-lead``, ``make check-clock-slew`` (at most 61.4 ps at SS,
limit 75) and ``make check-gating`` passed at 1.0 GHz in both modes at
every corner. Their 909 ps runs had not finished when this record was
written, and are unchecked here. No whole sign-off was run. The
committed Liberty and LEF views were not updated, so sign-off's rebuilt
check will fail until ``make update-views`` is run on the release layout.

5 On the first release 1.3 candidate
=====================================

Run 44 ran on release 1.2's synthesis without spare cells. The first
candidate layout of release 1.3 (commit 4bbd45d, run 47) joins the area-recovered synthesis, the 24
spare cell groups, the bounded tree and the macro branch's delay cells,
and its views were updated (``rebuilt`` passes). Its figures for the three
findings are listed below.

=====================================  ==============  ==============  ==============
Figure                                 Release 1.2     Run 44          Run 47
=====================================  ==============  ==============  ==============
Hand-off SDC, largest group gap, SS    1.3 ps          2.0 ps          2.0 ps
Read-back hold out of the block, FF    +9.3 ps         +6.6 ps         +30.2 ps
Clock skew, SS                         33.7 ps         26.2 ps         34.8 ps
Port-register skew, shift, SS          22.3 ps         15.1 ps         20.0 ps
=====================================  ==============  ==============  ==============

Finding 1 holds on the candidate layout: ``make check-handoff-sdc`` passes
at every corner and at both clocks, with every group within 2.0 ps of
sign-off's. Finding 2: the worst hold path out of the block in the
read-back at FF is now ``out_data[11]`` at +30.2 ps, with a minimum clock
to output of 215.3 ps. The area-recovered netlist no longer pulls the
output word's registers to the east edge, so the output path has its
repeaters again, and the figure is back near release 1.1's +33.4 ps.

Finding 3 is fixed in part. The port-register skew in mode ``shift``
fell from 22.3 to 20.0 ps, but the clock skew rose from 33.7 to 34.8 ps,
where run 44 without spare cells read 26.2 ps. The spare cells raised
the skew by 5.0 ps on release 1.2's tree (run 43, 38.7 ps), since their
48 flip-flops are sinks spread over the whole core. The latest registers
are again the register file's gated windows (``u_hrf.g_window[0]``,
242.8 ps against the mean of 222.8 ps at SS). A trial with the bound at
20 ps on the candidate layout (run 51, in a separate checkout, not
released) gave a clock skew of 30.3 ps and a port-register skew of
19.4 ps, with setup +31.5 ps and hold +5.7 ps at 909 ps, so the bound
alone does not reach run 44's figures. Sections 6 and 7 trace the rest and
fix it. Both figures are within sign-off's limits (port-register
skew 500 ps in ``shift`` and 45.5 ps in ``func`` at the grade).

6 Clock arrivals by branch (run 52)
===================================

Run 52 read the register clock arrivals of the candidate layout by branch
(``make clock-arrivals``, ``scripts/clock_arrivals.tcl``), on the final
DEF of run 49, which rebuilt the candidate commit 9c53080 from a clean
clone, with its sign-off SS extraction, in mode
``func``, late and without derates. Each register is counted under the
clock gate that its clock net leads back to through buffers, or under the
ungated tree. The latest branches are listed below::

  registers: 6918, clock arrival mean 231.1 ps, 215.4 to 252.0 ps, spread 36.6 ps

  Branch                                       Registers Gate CLK     Mean Earliest   Latest     Over Buffers
  u_hrf.g_window\[0\].u_gate.u_icg                   256    166.8    245.8    240.4    252.0    +20.9       1
  u_hrf.g_window\[2\].u_gate.u_icg                   256    165.4    241.5    236.8    250.4    +19.4       1
  u_fir\[1\].u_lane.u_side_gate.u_icg                 48    146.8    246.6    242.5    248.9    +17.8       2
  ungated                                           1909             227.5    216.4    247.3    +16.3       7

The spread is not the gated windows' alone. The ungated tree by itself
spans 216.4 to 247.3 ps, and its latest registers are the register
file's read registers (``u_hrf.fir_read_q[2]`` at 247.3 ps,
``u_hrf.grad_read_q[1]`` at 247.1 ps), which stand inside the same fence
as the window registers, while its earliest are the scheduler's
(``u_sched.load_chan_q[1]`` at 216.4 ps). The 48 spare flip-flops
average 230.0 ps, at the mean, and the latest of them reads 243.5 ps. So
the cause of both figures is the tree's late reach into the register
file's fence, gated and ungated alike: pulling the three window gates
earlier alone would leave about 33 ps between ``u_fir[1]``'s side
branch or the register file's read registers and the scheduler. Section 7
traces the fence's late leaves further and gives the fix that release 1.3
takes.

7 Register pin slew limit (runs 53 and 54)
==========================================

7.1 Cause
---------

The clock paths of run 49 show why the register file's fence arrives late.
The leaf buffer of ``u_hrf.g_window[0]`` drives 42 registers with 30.1 fF
and reaches ``window_q[1][1][1]`` 13.7 ps after its own output, with 54.7
ps of slew at the pin. The read register ``u_hrf.fir_read_q[2][0]`` hangs
on a leaf of 23 sinks, 38.4 ps through the buffer and 4.7 ps of wire. The
scheduler's registers, the earliest, sit on leaves of lighter load. The
tree builder fills a leaf up to the slew it aims at on register pins,
which defaults to the clock's 60 ps limit, so the leaves in the dense
fence are the heaviest and longest.

7.2 Trials
----------

Run 53 built the tree three ways from run 49's placement, each in a
separate checkout with its own build folder, and read the tree stage's
estimate. The option that gave the best estimate, a slew limit of 45 ps at
register pins, was carried through routing to sign-off's ``clocks``,
``slack``, ``electrical`` and ``parasitics`` checks at both clocks, which
all passed.

==========================================  =============  ==============  =============
Tree stage estimate                         Skew (ps)      Latency (ps)    Largest slew
                                                                           at a register
==========================================  =============  ==============  =============
Run 49 (skew bound 30 ps alone)             35.8           208.8 - 244.6   84.1 ps
Leaf clusters of 24 sinks, 20 um across     38.6           213.9 - 252.6   60.4 ps
Slew limit of 40 ps at register pins        31.9           207.1 - 239.0   61.8 ps
Slew limit of 45 ps at register pins        27.4           205.8 - 233.2   79.2 ps
==========================================  =============  ==============  =============

Smaller clusters moved the whole tree later without evening it, and the
tighter slew limit took more buffer levels than the 45 ps limit. Neither
was routed.

7.3 Result
----------

Commit bb192c0 sets the register pin slew limit to 45 ps, handed to the
tree builder through the tool notes' option list (commit fd11969), and the
layout that it builds equals run 53's 45 ps trial to the byte. On
sign-off's extraction at SS the register clock arrivals read::

  registers: 6918, clock arrival mean 226.6 ps, 213.2 to 242.1 ps, spread 28.8 ps

The window branches now end 4.0 to 9.8 ps after the mean (19.4 to 20.9 ps
in run 49), and the ungated tree spans 215.1 to 239.7 ps. The latest branch
is ``u_fir[1]``'s side gate, 15.5 ps after the mean. Sign-off's figures of
run 53 against run 49 are listed below.

=====================================  ==============  ==============
Figure                                 Run 49          Run 53
=====================================  ==============  ==============
Clock skew, SS                         34.8 ps         29.0 ps
Port-register skew, shift, SS          20.0 ps         16.0 ps
Clock-pin slew, TT (bar 60 ps)         57.5 ps         49.2 ps
Clock latency, SS                      222.8 ps        218.3 ps
Setup, SS, 1.0 GHz and 909 ps          +121.0, +30.0   +126.0, +35.0
Hold, FF                               +5.6 ps         +6.9 ps
Macros' clock lead                     33.6 - 45.3     37.2 - 45.6
=====================================  ==============  ==============

Finding 3 is fixed with this change: both figures fall below release
1.2's (33.7 and 22.3 ps). The clock skew stays 9.4 ps above release 1.1's
19.6 ps. The latest branches are now ``u_fir[1]``'s side gate and the
update engine's word gates, 13.6 to 15.5 ps after the mean.

7.4 The release layout (run 54)
-------------------------------

Run 54 ran ``signoff run --record`` in both configurations on the layout
of commit cf72324, which joins the slew limit and the updated views, and
then the project's own checks and the read-back of the views at each
clock. Both configurations ended ``SIGNOFF PASS`` with 30 checks (the
record check writes and is not counted), and every own check and
read-back passed. Its figures against run 47, the layout before the
change, are listed below.

=====================================  ====================  ====================
Figure                                 Run 47                Run 54
=====================================  ====================  ====================
Setup, SS, 1.0 GHz and 909 ps          +121.0, +30.0 ps      +126.0, +35.0 ps
Hold, FF and SS                        +5.6, +19.5 ps        +6.9, +18.7 ps
Clock skew, SS                         34.8 ps               29.0 ps
Port-register skew, func SS, shift SS  13.5, 20.0 ps         8.5, 16.0 ps
Clock latency, SS, TT, FF              222.8, 166.1, 134.2   218.3, 163.6, 133.3
Clock-pin slew, TT (sign-off)          57.5 ps               49.2 ps
Clock-tree pin slew, SS (own check)    63.3 ps               72.5 ps
Placed cells, cell area                38,515, 5,713.1 um2   39,584, 5,783.7 um2
Hold buffers                           3.95%                 4.84%
Power, TT, 1.0 GHz and 909 ps          37.35, 39.44 mW       37.51, 39.62 mW
Clock tree power, 1.0 GHz              1.94 mW               2.14 mW
Leakage                                1,248.2 uW            1,246.0 uW
Static drop VDD, VSS, 1.0 GHz          1.85%, 1.62%          1.82%, 1.66%
Static drop VDD, VSS, 909 ps           1.97%, 1.73%          1.93%, 1.77%
Views' read-back, hold out, FF         +30.2 ps              +34.7 ps
=====================================  ====================  ====================

The limit costs 0.20 mW of clock tree power and 70.6 um2 of cells, most of
them hold buffers (4,293 against 3,483, 280.1 against 225.9 um2), and the
tree has 8,193 pins against 7,873. Why hold repair took 810 more buffers
was not traced. The project's clock slew check, which reads every pin of the tree
and not only the register pins, now reads its worst at
``clkbuf_leaf_2__07685_/A``, the input of a leaf buffer behind
``u_hrf.g_window[0]``'s gate, 72.5 ps at SS against its limit of 75 ps::

  pass clock_slew: func SS: 8193 pins of the tree to 6927 registers and macros, worst 72.5 ps at clkbuf_leaf_2__07685_/A, limit 75 ps, 0 over

That margin of 2.5 ps is the tightest of the release, in place of sign-off's
TT register pin slew of run 47 (57.5 ps against 60). It was not traced
further.

``make clock-arrivals`` on run 54's own extraction gives the arrivals of
run 53's trial above to the tenth of a picosecond (mean 226.6 ps, 213.2
to 242.1 ps).
