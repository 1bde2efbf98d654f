.. ==========================================================================
.. spec.rst
.. DORADO-2SB slice specification datasheet
.. ==========================================================================

=========================================
DORADO-2SB slice specification datasheet
=========================================

1 Design
========

DORADO-2SB is one slice of the sideband and polarization separator in the
back end of a millimeter-wave receiver. Each slice serves 32 of the 2,048
channels of the upstream oversampled channelizer. The chip places the slice
64 times, and the 64 slices together cover about 3 GHz of IF bandwidth. For
every channel-sample vector the slice applies that channel's 4x4 complex FIR
to the four input streams (two polarizations times two sideband paths). It
also adapts the taps of one group of eight channels at a time against a
reference stream.

The block is hardened as one flat level, ``dorado``, with top module
``dorado``, on the ASAP7 PDK at 1.0 GHz. Ports, packets, registers, ordering
and reset as seen from outside are specified in the DORADO-2SB slice
interface datasheet, and this document does not repeat them. Its main
figures are listed below.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Clock                  ``clk``, 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
Channels               32, numbered 0 to 31, one group of 8 adapted at a time
Input vector           4 streams of complex 8-bit I/Q (64 bits)
Output vector          4 outputs of complex 12-bit I/Q (96 bits)
Lanes                  ``LANES`` = 4 FIR lanes and 4 gradient lanes
Throughput             one vector every 64 / ``LANES`` = 16 cycles
Latency                at most 12 + 64 / ``LANES`` = 28 cycles, without contention
Macros                 4 tap banks, 4 accumulator banks, 1 overlap buffer
Size                   about 30,000 standard cells (50,000 planned, corrected at synthesis)
RTL freeze             commit 7c0e92d, 29,807 cells at synthesis
=====================  ==========================================================

At 16 cycles per vector a slice takes 62.5 million vectors per second, which
is 1.95 million vectors per second for each of its 32 channels.

2 Function
==========

In normal operation the slice receives a stream of sample vectors, each
tagged with its channel, and returns one output vector for each of them in
the same order. Each output vector is the channel's 4x4 complex FIR of the
current sample and the three previous samples of the same channel. The
slice keeps the history of all 32 channels, and the source may interleave
channels in any order.

While adaptation is on, each admitted vector is paired with one reference
vector. For a vector of the adapted group, the error between reference and
output is correlated with the conjugate input history and summed over a
block of ``BLOCK`` vectors of that channel. At the end of the block each tap
of the channel moves by its summed gradient, scaled by 2 to the power
-``STEP``, and the new taps are used from that channel's next vector on. The
results are bit-exact against the reference model whatever the traffic.

Configuration packets travel in band on the sample input. They write taps
and the registers ``STEP``, ``BLOCK``, ``GROUP`` and ``MODE``, and a read
returns one response word on the output stream. The packet format, the
register map, the pairing of references and the ordering rules are given in
sections 3 to 5 of the interface datasheet.

3 Arithmetic
============

The quantities computed at the ports (output, error, gradient and update)
are defined in section 2 of the interface datasheet. All values are two's
complement. rnd_m adds 2^(m-1) and shifts right arithmetically by m, and a
value halfway between two results therefore rounds toward plus infinity.
sat_w clamps to the signed range of w bits. Saturation is applied at three
points only (output, error and updated tap). The sums in between are exact
and cannot overflow at the widths below, which the datapath must carry.

==============================  =================  ======  =============================================
Value                           Unit               Bits    Range and rule
==============================  =================  ======  =============================================
Sample x, reference r           input stage        8       integer, I and Q each
Tap h                           tap bank           12      10 fractional bits, -2 to 2 - 2^-10
Real partial product (h x)      FIR lane           20      exact
Complex product P               FIR lane           21      exact, PQ reaches 2^19
Lane sum over k = 0 to 3        FIR lane           23      exact, at most 2^21
Sum S over s and k              reduction          25      exact, at most 2^23
S + 2^9, shifted by 10          reduction          15      rnd_10, the add stays inside 25 bits
Output y                        reduction          12      sat12, at the sample's scale
Difference r - y                reduction          13      exact
Rounded difference              reduction          11      rnd_2
Error e                         reduction          6       sat6, LSB equal to 4 sample LSBs
Gradient term e conj(x)         gradient lane      15      exact, from -8,160 to 8,192
Gradient g over one block       accumulator bank   32      exact, at most 2^21 at ``BLOCK`` = 256
rnd_STEP(g)                     update engine      32      ``STEP`` 0 to 31, g + 2^30 stays below 2^31
h + rnd_STEP(g)                 update engine      23      exact
Updated tap                     update engine      12      sat12
==============================  =================  ======  =============================================

The update engine keeps rnd_STEP(g) to 14 bits before the tap is added,
since any larger step saturates the updated tap alike. It shifts only the
14 bits that it keeps, and finds the overflow by comparing every bit of
g + 2^(STEP-1) from bit STEP + 13 upward with its sign. This equals the
clamp of the whole shifted word and takes about a tenth less logic in the
engine's rounding (area recovery run record).

The first adapted vector of each block writes its gradient terms into the
accumulator in place of adding them. The accumulators are therefore not
cleared, even after reset. The channel history is zero after reset, as section
6 of the interface datasheet states.

4 Units
=======

The RTL has one module per file, and each unit below is a module instanced
in the top. Macros and the clock gate are instanced only inside the
wrappers ``dorado_tap_ram``, ``dorado_acc_ram``, ``dorado_overlap_ram`` and
``dorado_clock_gate``.

==============  ====================  ============================================================
Instance        Module                Function
==============  ====================  ============================================================
``u_in``        ``dorado_input``      input skid register, packet separation, 4-entry reference FIFO, admission
``u_cfg``       ``dorado_config``     ``STEP``, ``BLOCK``, ``GROUP`` and ``MODE``, packet execution, read responses
``u_sched``     ``dorado_sched``      slot counter, window roles, block counters, update interlock, packet drain
``u_hrf``       ``dorado_hrf``        history register file, 3 windows, 8 registered read ports
``u_ovb``       ``dorado_overlap``    overlap buffer, its read and its write-back
``u_fir[s]``    ``dorado_fir_lane``   FIR lane s with tap bank s
``u_grad[s]``   ``dorado_grad_lane``  gradient lane s with accumulator bank s
``u_upd``       ``dorado_update``     tap update engine, one datapath slice per stream
``u_red``       ``dorado_reduce``     cross-lane sum, rounding, saturation, error against the reference
``u_out``       ``dorado_output``     output FIFO and read-response merge
==============  ====================  ============================================================

Each memory wrapper gates its macro's clock with the access enable, because
the macros' Liberty charges energy on each clock edge. The kit's simulation
models of the three macros cannot be used (one ORs writes, one has the pins
of a single-port memory, one is empty). The project therefore writes one
behavioural model per macro, with the Liberty pins and plain writes, and the
RTL and netlist simulations both use it. The accumulator bank's write mask
is tied to all ones.

5 Memories
==========

The slice contains nine macros of the kit and one standard-cell register
file. Sizes are those of the kit's LEF views. In orientation R0 each macro
has its signal pins on its west edge, and it blocks M1 to M4.

========================  =====  ====================  ==============  ==========  ==============================
Macro                     Count  Organization          Size (um)       Area (um2)  Use
========================  =====  ====================  ==============  ==========  ==============================
``fakeram_256x64``        4      single port, 256x64   16.72 x 42.00   702.2       tap bank s
``fakeregfile_128x64``    4      1R1W, 128x64          8.36 x 33.60    280.9       accumulator bank s
``fakeram7_64x256``       1      single port, 64x256   33.25 x 46.80   1,556.1     overlap buffer
========================  =====  ====================  ==============  ==========  ==============================

The macros take 5,488.6 um2 together. Each has a read access of 218 ps and a
setup and hold of 50 ps in its Liberty view. That view exists only at the
typical corner, and figures that rest on it are estimates.

5.1 Word layouts
----------------

The word layout of each memory is given below. Channel c, output o, stream
s and tap k are as in the interface datasheet, and the in-phase component
of each field stands in its upper half.

========================  ========================  ==================================================
Memory                    Address                   Word
========================  ========================  ==================================================
Tap bank s                8c + 2o + j, j = 0, 1     bits 23:0 tap k = 2j, bits 47:24 tap k = 2j + 1,
                                                    bits 63:48 written 0
Accumulator bank s        16 (c mod 8) + 4o + k     bits 63:32 gradient I, bits 31:0 gradient Q
Overlap buffer            c, 0 to 31                bits 64m + 16s + 15 : 64m + 16s hold x_s[n-m] of
                                                    the channel's last vector n, m = 0 to 2; bits
                                                    255:192 written 0, words 32 to 63 unused
========================  ========================  ==================================================

Each tap is 24 bits wide ({I, Q}, 12 bits each), as in a tap packet. The
accumulator bank holds the eight channels of the adapted group. A write of
``GROUP`` therefore reuses the same words, and because it restarts all
blocks, the old sums are overwritten before they are used.

5.2 History register file
-------------------------

The register file holds three windows, each of 4 streams times 4 samples of 16
bits (768 bits in all). The windows take the roles of the channel being
filtered, the channel being adapted and the next channel, and their roles
rotate at each slot boundary. It has eight registered 16-bit read ports, one
for each FIR lane and one for each gradient lane, a 64-bit write port from the
input stage and a 192-bit write port from the overlap buffer. It stays one
standard-cell module, and its worst setup slack per read port and its placed
bounding box are reported from the signed-off database.

6 Pipeline
==========

A vector passes three stages of one slot each, and one slot is 64 /
``LANES`` = 16 cycles. The cycle-by-cycle schedule is given in the DORADO-2SB
slice pipeline datasheet. This section gives the rules that the schedule
keeps.

The stages are as follows:

- Load writes the new sample and the channel's three previous samples, read
  from the overlap buffer, into the free window, and writes the updated
  history back to the overlap buffer.
- Filter forms the 64 complex products of the channel's FIR.
- Adapt forms the 64 gradient terms, for a vector of the adapted group while
  ``MODE.adapt`` is set.

In slot cycle t = 4o + k, FIR lane s forms h[o][s][k] x_s[n-k], and gradient
lane s forms e_o conj(x_s[n-k]). All multipliers and all read ports of the
register file are therefore used in each cycle. This assignment of products to
lanes and cycles is a space-time mapping of the filter's recurrence, in the
manner of "Synthesis of a systolic architecture for the algebraic path
problem". The gradient lanes lag the filter by a fixed offset below 13
cycles, which is the arrival of the error. The gradient reads of a vector
therefore start in its filter slot and end in its adapt slot.

The use of each memory in one slot is listed below.

=====================  ===============================================  ==================================================
Memory                 Use in one slot                                  Free for
=====================  ===============================================  ==================================================
Tap bank s             8 FIR reads, on even cycles                      odd cycles (update engine, packets), all cycles
                                                                        during the reset clear
Accumulator bank s     16 reads and 16 writes for a grouped vector      update engine reads in a granted window
Overlap buffer         1 read and 1 write                               the reset clear
Register file          4 FIR and 4 gradient reads a cycle, 1 input
                       write, 1 overlap write
=====================  ===============================================  ==================================================

The FIR lane registers each 48-bit tap word in the cycle after its even
read. The two-tap select stands behind that register at the multiplier
input, and the access on the following odd cycle cannot disturb the second
tap. The distance from an accumulator read to its write is below 16 cycles,
which keeps one address from being read and written in the same cycle.

6.1 Tap update
--------------

When a grouped channel's block count reaches ``BLOCK``, its last vector
writes its sums into the accumulator like any other vector. The update
engine then reads the 16 words of that channel from each accumulator bank
through the read port, reads the 8 old tap words from each tap bank in odd
cycles, and writes the 8 new words in the odd cycles of the next slot. One
update takes two slots.

The engine's accumulator read window is 16 cycles long and starts at the
same slot cycle as the gradient lanes' delayed reads. The window is granted
in a slot only when the vector filtered in that slot is not a grouped,
adapted vector, and an empty filter slot also grants it. The eight updates
of a group whose blocks end together (after a write of ``GROUP``, ``BLOCK``
or ``MODE``) fit into the 24 ungrouped slots of one round-robin rotation,
before the group's next vectors arrive.

A vector of a channel whose update is not yet written waits at the filter
entry (the interlock), and so do the vectors behind it. The filter slot then
stays empty, which grants the engine its window. The engine therefore
cannot starve. A packet waits until all earlier vectors have left the
pipeline and all updates are written (the drain). No further rule is needed. In
particular, grouped vectors are not refused into the adapt stage while an
update waits, because that would stall round-robin traffic at each block
end (DORADO-2SB design review record, R13). Round-robin traffic over the 32
channels never meets the interlock.

6.2 Admission, credits and latency
----------------------------------

The scheduler raises ``in_ready`` at the slot phase that lets an accepted
vector enter the filter without waiting, so the latency bound also holds at
full rate. Output back-pressure is handled by credits. A vector enters the
filter only with an output FIFO entry reserved, a packet read takes a credit
from the same counter, and each credit returns when its word leaves the
port. No stage stalls in mid-slot.

The grant does not wait for a reference word. A vector taken while the
reference FIFO is empty waits in the holding register, where the admission
decision already holds it until the FIFO has a word, and a packet is taken
and executed whatever the FIFO holds. Releases up to 1.3 also held the grant
at 0 while ``MODE.adapt`` was 1 and the FIFO was empty, so a packet could not
pass a starved reference stream. Release 1.4 removes that term from the
grant's next state in ``dorado_input`` (commit cd6fc10) and changes
nothing else.

The latency budget from an accepted input vector to its valid output is
given below. The bound is 12 + 64 / ``LANES`` = 28 cycles, which leaves 2
cycles of margin.

================================  ======
Step                              Cycles
================================  ======
Input register                    1
Overlap read and window write     3
Register-file read                1
Products, one slot                16
Multiplier stages                 2
Accumulate                        1
Cross-lane sum                    1
Rounding and output register      1
Total                             26
================================  ======

7 Clocking and reset
====================

There is one clock, ``clk``, and no asynchronous input. The block therefore
has no clock-domain crossing. Clock gates are ``ICGx1`` cells behind
``dorado_clock_gate``, with their test enable on ``scan_en``. From release
1.1, 68 gates also serve groups of registers (section 11.1) and stand on
the register tree, which balances the branches behind them against the
ungated registers. The gated
clock branches of the macros hang on the register tree about 40 ps early,
so that their 50 ps hold needs few buffers. The clock tree is built with LVT
cells and must meet the clock-path transition limit of section 9 at SS on
every pin of the tree, and sign-off's clock slew bar at the registers' clock
pins. The macros' gates take their clock from a branch of their own with one
buffer for each half of each macro edge, so that no gate sits far from its
buffer.

From release 2.0 the layout splits each of the register file's three window
gates before the tree is built. The gate keeps the west half of its 256
registers by place, and a copy on the same clock, enable and test enable
takes the east half, so that no gate drives leaves spread over the whole
fence. The RTL keeps one gate for each window, and the layout holds 84
gates: 71 on registers and 13 on the macros.

``rst_n`` is synchronous and active low, because the kit's scan flip-flop
has only a QN output and no reset. It is registered at the port and again in
each unit. The ``in_ready``, ``ref_ready`` and ``out_valid`` flip-flops are
cleared straight from the port at the first edge that samples ``rst_n`` low.
After reset the slice clears its four tap banks and the overlap buffer, one
word in each cycle, in 256 cycles. The minimum reset length, the edge at
which the ports reopen and the state after reset are given in section 6 of
the interface datasheet.

8 Modes and scan
================

The block has two timing modes, listed below.

=========  =============  =============  ==============================  ===================================
Mode       Period         ``scan_en``    Port delays                     Use
=========  =============  =============  ==============================  ===================================
``func``   1.0 / 0.909    held at 0      section 12                      normal operation and capture
``shift``  10 ns          free           4.0 ns on all ports             scan shift, times the scan-enable tree
=========  =============  =============  ==============================  ===================================

From release 1.2 one layout is signed off at two functional clocks: the
specification's 1.0 GHz, and 1.1 GHz (909 ps) for a faster speed grade of
the same part. The grade's SDC differs from the 1.0 GHz one in the period
alone. Uncertainty, derates, transition limits and the port budgets, which
are absolute because the neighbours' delays do not scale, are shared.
Synthesis and layout are constrained at 909 ps, the tighter clock.

Full scan is inserted in 8 chains, balanced by flip-flop count and stitched
in placement order. From release 2.0 each chain is ordered again by clock
leaf once the tree is built, ahead of hold repair, so that few shift steps
cross from one leaf to another. A chain keeps its flip-flops and its first
and last flip-flop, and the order is handed off with the views for the test
patterns. Capture uses the functional paths, which mode ``func``
times. ``scan_en`` is left free in mode ``shift`` so that the scan-enable
tree is timed there. A shift simulation through all 8 chains is one of the
project's checks. The chains hold 858 or 859 flip-flops each.

The functional mode register ``MODE`` (adaptation on or off) changes no
timing, and is described in section 3 of the interface datasheet.

9 Corners and constraints
=========================

The corners and the checks made at each of them are listed below. Timing
uses extracted parasitics at every corner.

======  =======  ===========  ========================================
Corner  Supply   Temperature  Checks
======  =======  ===========  ========================================
SS      0.63 V   100 C        setup and hold, both modes
TT      0.70 V   25 C         power, static IR drop, clock slew
FF      0.77 V   0 C          hold, both modes
======  =======  ===========  ========================================

On-chip variation is 5% early and late on cells and nets, and 10% on the
macros, whose views are typical only. Clock uncertainty is 30 ps for setup
and 8 ps for hold in both modes. LVT is the base flavour for flip-flops, the
clock tree and logic, and SLVT is used only by timing repair, on at most 35%
of the cells. Hold buffers must stay under 8% of the cell area.

The input delay is 400 ps on the sample input, whose channelizer is adjacent,
and 500 ps on the reference, whose generator is across the die. The output
delay is 450 ps, because the combiner is one slice away. Each budget holds for
both directions of its interface, and ``rst_n`` and the scan ports take 400 ps
in mode ``func``. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs load
10 fF. Port budgets count from the mean clock arrival at the block's
registers. The block is one flat level, so flat timing across a hierarchy does
not apply to it.

Both modes limit transitions on the paths of ``clk`` at SS, as listed below.
Sign-off bounds the slew at the registers' clock pins at 60 ps at TT. On
this tree the slew at SS is 1.24 times that at TT (the leaf buffers'
inputs, 103.8 ps against 84.2 ps), so the clock-path limit is
60 x 1.24 = 75 ps at SS, and it holds on every pin of the tree, buffers
and gates included, so that no branch of the tree adds insertion delay that
moves with the corner. The data-path limit is 150 ps at SS, 15% of the
period. A slower edge comes from a long or heavily loaded net, whose delay
then depends most on the derates and on its neighbours. No capacitance or
fanout limit is set beyond the library's, because the transition limits
bind first on this block.

==============  =========  ==========================================================
Path            Limit      Held by
==============  =========  ==========================================================
Clock path      75 ps      tree builder; the project's clock slew check on every pin
Data path       150 ps     repair in placement and routing; sign-off's electrical check
==============  =========  ==========================================================

10 Floorplan
============

The outline is a rectangle of aspect ratio at most 1.5:1, wider from west to
east. Utilization is the area of the standard cells of the scan-inserted
netlist, tap cells included, over the core area less the macros and their
2 um halos. It starts at 56%, for die cost, because the slice is placed 64
times. The first synthesis sets the cell area and RTL freeze fixes the
outline.

10.1 Core area and outline
--------------------------

The core area is derived below from the first estimate of the cell area.
The macros stand against the core edges (section 10.2), and only the parts
of their halos inside the core are counted.

======================================================  =============
Item                                                    Area (um2)
======================================================  =============
Standard cells, first estimate                          6,000
Cell region at 56% (6,000 / 0.56)                       10,714
Macros (section 5)                                      5,489
Halos of the 4 tap banks on the north edge              838
Halos of the 4 accumulator banks on the south edge      636
Halo of the overlap buffer in the south-west corner     164
Core area                                               17,841
======================================================  =============

At the largest allowed aspect ratio this gives a core of about
163.6 x 109.1 um (3,029 sites of 0.054 um by 404 rows of 0.27 um, ratio
1.4995). A core of 164 x 109 um would exceed the ratio of 1.5. The die adds an equal margin on
each side, which lowers the ratio further. The utilization that sign-off
reports counts the macros as used area, and reads about 64% on the same
outline ((6,000 + 5,489) / 17,841). The project's floorplan check reports both
figures.

10.2 Outline at RTL freeze
--------------------------

RTL freeze is declared at commit 7c0e92d. Its synthesis counts 29,807 cells
(6,870 registers) and 4,365 um2 of standard cells, against the first
estimate of 6,000 um2, so the planned size is corrected to 30,000 cells and
the lane count stays at 4. The locked limits set the cell figure to 60,000,
twice the planned size, so that synthesis settings alone cannot trip it, and
sign-off's size check allows 1.5 times that figure (90,000 synthesized
cells). The outline was drawn from the
scan-inserted netlist of that commit at 56% utilization as defined above,
and is fixed from then on. Its figures are listed below.

======================================  ===========================
Item                                    Value
======================================  ===========================
Core                                    153.144 x 102.330 um
Die                                     155.304 x 104.490 um
Die area                                16,228 um2
Core area                               15,671 um2
Aspect ratio                            1.486, wider west to east
Utilization at the floorplan            55.9% (56% as defined), 66.6% by sign-off's count
======================================  ===========================

A later change of the RTL needs a reason from a report, a review or a
failing test, and keeps this outline. Release 1.1 changes the RTL for power
alone: it gates the registers' clocks (section 11.1), on the same outline.

10.3 Regions
------------

The data flow sets the regions, as sketched below. The sample and reference
inputs enter on the west edge and the output leaves on the east edge.

::

  north       TB0> FIR0 FIR1 <TB1        TB2> FIR2 FIR3 <TB3
  west  input config  UPD0 UPD1    HRF     UPD2 UPD3    reduce    east
  in_*  ref_*  sched                                    output    out_*
  south OVB>  AB0> GRD0 GRD1 <AB1        AB2> GRD2 GRD3 <AB3

The tap banks (TB) stand on the north edge and the accumulator banks (AB) on
the south edge, in mirrored pairs whose pins face the channel between the
pair, where lanes s = 0, 1 and s = 2, 3 sit. The overlap buffer (OVB) stands
in the south-west corner with its pins facing east, so the west edge above
it stays free for the input stage. The register file (HRF) is at the center
between the FIR and gradient lanes, the update slices sit between each
pair's lanes, and the reduction and output stage sit toward the east edge.
Macros are placed only in orientations R0 and MX (pins on the west edge) or
MY and R180 (pins on the east edge).

The first risk is the register file. Eight 16-bit read buses and the write
paths converge on a compact module beside eight lanes, from a 56% start, so
local congestion and long read wires there are watched in the placement
runs. Placement holds the register file in a fenced region of about
47.8 x 22.7 um (1,085 um2) in the band between the halos of the tap and
accumulator banks, centred on the seam of the inner bank pairs. The region
takes the 896 registers of the register file and every cell that feeds them
alone, about 571 um2 of cells at 53% local density.

10.4 Layers and pins
--------------------

Signals route on M1 to M7, and the supply mesh uses M8 (horizontal) and M9
(vertical), with via stacks down to the M1 and M2 rails and to the macros'
M4 supply pins. Over the macros, M5 straps of 0.12 um, a pair every 4.32 um,
cross the macros' M4 supply pins and join them to M8. There are no other
supply straps on M3 to M7. The pin sides are
listed in section 2 of the DORADO-2SB slice integration notes.

11 Power
========

The power estimate at the typical corner, for full-rate round-robin traffic
with adaptation on, is built up below. The macros' Liberty charges 2.69 pJ
for each enabled clock cycle of each clock pin (1.345 pJ on each edge) and
129 uW of leakage per macro. Sign-off adds the specified SRAM power to that
figure, and both are counted here.

==============================================================  ==========
Part                                                            Power (mW)
==============================================================  ==========
Logic and clock tree, first estimate                            10.0
Specified SRAM power, 4 x 1.5 + 4 x 2.0 + 1.0                   15.0
Tap bank clocks, enabled 51.6% (8 FIR reads a slot, updates)    5.55
Accumulator bank clocks, read 26.6% and write 25.0%             5.55
Overlap buffer clock, enabled 12.5%                             0.34
Macro leakage, 9 x 0.129                                        1.16
Total                                                           37.6
==============================================================  ==========

The duty figures assume ``BLOCK`` = 16, a grouped share of 8 of 32 channels,
and a separate gate on each clock pin of the accumulator bank. The macros'
address and data pins add a small share, and the logic figure is to be
measured on the workload's activity. At 0.7 V the total is 53.7 mA on each
rail.

The static drop must stay within 3% of 0.7 V (21 mV) on each rail at the
typical corner, with the specified SRAM power included. The chip feeds each
rail on M9 at bump sites assumed on a 50 um grid, and those points are the
drop analysis's sources. Over the outline of section 10.1 such a grid holds
6 to 12 sites of each rail, depending on its offset. The slice is placed at
a pitch of about 155 um, no multiple of 50 um, so its copies see every
offset of that grid, and the drop must hold at the worst of them. Sign-off
therefore feeds each rail at the offset that gives it the highest drop,
searched in steps of 12.5 um in x and y. Most of the current is the macros',
so their M4 supply pins join the M8 straps through M5 straps over the
macros (section 10.4) rather than through a few stacks. The measured drop
and the offsets are given in the implementation report.

11.1 Register clock gating
--------------------------

Release 1.0 gated only the macros' clocks, so each of the 6,870 registers
took every clock edge and the registers drew 9.61 mW of the 45.06 mW
measured on the TT workload (release run 23). Almost all of that is the
clock pin's own internal power. A register whose D never changes, such as
``u_upd.bias_q``, draws 1.5 uW at 1 GHz, and the mean over all registers is
1.4 uW. Release 1.1 therefore gates the registers' clocks where the design
already holds a load condition, for a power goal of at most 41.0 mW. The
change is made for power alone and leaves the function unchanged.

The plan follows from two measurements on the workload's steady window
(2,949 to 12,661 ns), kept in the clock gating run record. The first is
the share of cycles in which each register's D differed from its Q, read
from sign-off's power run of release 1.0. The second is the share of cycles
in which each candidate enable is high, counted in the bench. The rules
are as follows.

- A gate is a ``dorado_clock_gate`` (``ICGx1``) with its test enable on
  ``scan_en``, so that scan shift clocks every flip-flop.
- The enable is a load condition that the unit already computes. The
  register keeps that condition in its own next-state logic, so a gate held
  open changes nothing and the registers' next-state functions equal those
  of release 1.0.
- A gate serves at least 24 registers.
- Registers that load every cycle while vectors flow stay on the root
  tree, as do the registers on port paths, whose clock must stay within
  sign-off's port skew bar of 30 ps.
- The gates stand among their registers in placement, and the tree builder
  builds a branch behind each gate and balances it against the rest of the
  tree.

The gated groups are listed below with their enable and the saving
expected at the TT workload. Register power is that of release 1.0 and the
duty is the counted share of cycles with the enable high. The expected
saving is the register power times one less the duty, less about 4 uW for
each gate.

==========================================  ========  =========  ============================================  ===========  =======  ==========
Group                                       Gates     Registers  Enable                                        1.0 (mW)     Duty     Saving (mW)
==========================================  ========  =========  ============================================  ===========  =======  ==========
``u_upd`` new taps, one gate a half word    16        1,536      ``new_valid``, ``new_word``, ``new_half``     1.898        0.08%    1.83
``u_upd`` rounded steps                     1         112        ``sum_valid``                                 0.141        1.32%    0.13
``u_hrf`` windows                           3         768        ``window_write && load_window[w]``            0.911        2.08%    0.88
``u_out`` FIFO entries                      4         408        ``word_valid``, ``write_q``                   0.515        1.56%    0.49
``u_in`` reference FIFO entries             4         256        ``ref_push_q``, ``ref_write_q``               0.300        1.57%    0.28
``u_in`` reference word                     1         64         ``pop_ref``                                   0.079        6.25%    0.07
``u_fir`` side words                        4         192        ``side_return_q``                             0.247        0.66%    0.23
``u_fir`` bank write data                   4         192        ``clear_write || side_write``                 0.247        0.66%    0.23
``u_fir`` second taps                       4         96         ``fir_return_q``                              0.124        50.0%    0.05
``u_grad`` read sums                        4         256        ``read_return_q``                             0.411        26.4%    0.29
``u_grad`` products, terms and new sums     12        600        ``write_q[0]``, ``[1]``, ``[2]``              1.238        25.0%    0.88
``u_ovb`` write data                        1         192        ``clear_write || window_write``               0.234        6.25%    0.22
``u_red`` totals, results, errors           8         266        phase decodes                                 0.340        6.3-25%  0.26
``u_cfg`` packet and response               2         71         ``admit_packet``, response load               0.091        0.00%    0.08
Total                                       68        5,009                                                    6.776                 5.92
==========================================  ========  =========  ============================================  ===========  =======  ==========

In the layout from release 2.0 each ``u_hrf`` window gate is split into a
west and an east copy (section 7), so the same 5,009 registers hang on 71
gates.

The gradient stages hold the product, the term and the new sum of a bank
write, and nothing else reads them. They loaded every cycle in release
1.0, and each is now clocked by the stage of the write pipeline
(``write_q``) that carries a write. A gate held open then gives release
1.0's behaviour.

The other 1,861 registers stay ungated, for the reasons below.

========================================================  =========  ===================================================
Registers                                                 Count      Reason
========================================================  =========  ===================================================
FIR partial products, products, sums and lane taps        960        load every cycle while vectors flow
Register file read ports                                  128        load every cycle
Gradient errors, bank addresses and port control          196        12 to 28 registers for each enable, or every cycle
``u_in`` holding and reference port registers             134        port paths, kept on the root tree
``u_out`` output word                                     102        drives the output ports; its load needs ``out_ready``
``u_upd`` rounding bias and sequence counters             51         the bias has no load condition; counters are small
FIR bank address and access control                       60         the address loads every cycle
Scheduler, configuration and other control                230        fewer than 24 registers for each load condition
========================================================  =========  ===================================================

The expected saving of 5.9 mW would bring the workload to about 39 mW. The
tree behind the gates adds a level of insertion, whose power and whose
effect on the macros' clock lead (section 7) are measured on the layout.

12 Timing budgets
=================

The paths that set the clock at SS are listed below against both periods:
the specification's 1,000 ps and the 1.1 GHz grade's 909 ps, at which the
layout is closed. Each figure is the time left for logic and wire after the
setup uncertainty of 30 ps, the fixed delays named in the table and the
kit's LVT scan flip-flop at SS (about 75 ps from clock to output, about
30 ps setup). The macros' access is 218 ps plus its 10% derate (240 ps),
their setup is 50 ps, and their clock arrives 40 ps early. The 5% derate on
the clock paths, which depends on the tree, is not included. The port
budgets are absolute, because the neighbours' delays do not scale with the
slice's clock, so every port path loses the whole 91 ps at the grade.

=================================================  =====================================  ==========  =========
Path                                               Fixed delays                           Left at     Left at
                                                                                          1,000 ps    909 ps
=================================================  =====================================  ==========  =========
Tap bank read into the lane's tap register         30 + 240 + 30 - 40                     740         649
Register to tap bank address, data and enable      30 + 75 + 50 + 40                      805         714
Accumulator read into the lane register            30 + 240 + 30 - 40                     740         649
Accumulator add and write (select, 32-bit add)     30 + 75 + 50 + 40                      805         714
Register-file read port to a lane (up to 80 um)    30 + 75 + 30                           865         774
Each multiplier stage and the accumulate stage     30 + 75 + 30                           865         774
Sample input pin to port register                  400 + 30 + 30                          540         449
Reference input pin to port register               500 + 30 + 30                          440         349
``out_ready`` pin to the output load enables       450 + 30 + 30                          490         399
``rst_n`` pin to the handshake flip-flops          400 + 30 + 30                          540         449
Output register to ``out_*`` pins                  450 + 30 + 75                          445         354
``in_ready`` register to its pin                   400 + 30 + 75                          495         404
``ref_ready`` register to its pin                  500 + 30 + 75                          395         304
=================================================  =====================================  ==========  =========

The port budgets leave 570 ps inside the slice on the sample input, 470 ps on
the reference and 520 ps on the output interface at 1.0 GHz, and 91 ps less
of each at the grade, before the delays of the port registers.
``out_ready`` drives the output register's load enable and the output FIFO's
read side through a few gates, and the count of output credits through
gates only (no adder). A path from ``out_ready`` to logic on the west side,
such as the count of output credits at admission, must be registered
first, because it would cross the die within 399 ps at the grade.
``rst_n`` enters on the south edge and reaches handshake flip-flops on the
west and the east edge.

In mode ``shift`` the period is 10 ns and the port delays are 4.0 ns, which
leaves 5,970 ps for the scan-enable tree and the scan ports.

Hold is closed at SS and FF with 8 ps of uncertainty and no input delay
beyond the mean clock arrival. A path from a register into a macro needs at
least 50 - 40 + 8 = 18 ps of data delay, which the clock-to-output delay of
the flip-flop (about 35 ps at FF) largely covers. Hold does not depend on
the period, so the grade's hold is the 1.0 GHz layout's.

12.1 Achieved on the release layout
-----------------------------------

The worst setup slack of each path class at SS on the release layout is
listed below at both clocks, from sign-off's timing of run 39 read by
``make path-classes``. Each endpoint's worst path goes to the first class
that matches it, and the endpoints are counted at 909 ps. The overlap
buffer's reads end in registers whose worst path starts elsewhere, so that
class holds no endpoint. Every slack is exactly 91 ps smaller at the grade,
the difference of the periods. The multiplier stages, the
gradient lanes into the update engine and the register-file reads limit
the grade.

=============================================  =========  ==========  ==========
Path class                                     Endpoints  1,000 ps    909 ps
=============================================  =========  ==========  ==========
Tap bank read into the lane's registers              209      +649.6      +558.6
Register to tap bank address, data and enable        232      +634.0      +543.0
Accumulator read into the lane register               66      +677.5      +586.5
Accumulator add and write                            320      +623.8      +532.8
Overlap buffer read and write                          0           -           -
Register to overlap buffer                           200      +634.2      +543.2
Register-file read port to a lane                    529      +136.1       +45.1
Multiplier and accumulate stages                   3,497      +124.9       +33.9
Lane sums into the reduction                          73      +137.3       +46.3
Gradient lanes into the update engine                119      +126.9       +35.9
Sample input pin to its registers                     70      +373.6      +282.6
Reference input pin to its registers                  66      +278.6      +187.6
out_ready pin to its registers                       113      +176.1       +85.1
rst_n and scan pins to their registers                11      +331.8      +240.8
Registers to the out_* pins                          103      +222.4      +131.4
Registers to in_ready                                  1      +345.3      +254.3
Registers to ref_ready                                 1      +225.2      +134.2
Registers to scan_out                                  8      +379.8      +288.8
Other register to register paths                   9,066      +135.9       +44.9
=============================================  =========  ==========  ==========

13 Sizing parameter
===================

``LANES`` is 4. Two lanes would take 32 cycles a vector and halve the
slice's throughput, so 64 slices would no longer cover the chip's 3 GHz.
Eight lanes would need eight read-modify-writes a cycle from four two-port
accumulator banks and would leave the tap banks no free cycle for updates,
so the nine macros of the specification bound the range at 4. If the first
synthesis counts a number of cells far from 50,000, the planned size is
corrected and the lane count stays. It was corrected to 30,000 cells
(section 10.2).

14 Targets
==========

The targets of the specification are listed below with the check that
judges each of them. The measured figures, with the run and commit that gave
each, are kept in the README and in the run records, not here.

========================================  ==========================  ==============================
Target                                    Limit                       Judged by
========================================  ==========================  ==============================
Setup, both modes, SS, 1.0 GHz            slack at least 0            sign-off timing
Setup, both modes, SS, 1.1 GHz grade      slack at least 0            sign-off timing, grade
Hold, both modes, SS and FF               slack at least 0            sign-off timing
Port budgets                              section 12                  sign-off timing
Cycles per vector                         at most 16                  workload run
Latency                                   at most 28 cycles           workload run
Starting utilization                      56%, as defined above       floorplan check
Aspect ratio                              at most 1.5:1               floorplan check
SLVT share                                at most 35% of cells        project script
Hold buffers                              under 8% of cell area       project script
Static IR drop, worst bump offset         3% of 0.7 V on each rail    sign-off IR drop check
Clock-path transition, SS                 75 ps on every tree pin     project script
Data-path transition, SS                  150 ps                      sign-off electrical check
Die area                                  at most 16,228 um2          sign-off goals
Power, TT workload, each clock            at most 41.0 mW             sign-off goals
Clock gate enables, SS and FF             setup and hold met          project script
Pin places                                those of release 1.0        floorplan check
Register file, worst setup slack          for each read port          project script
Register file, placed bounding box        reported                    project script
Scan shift                                8 chains                    scan shift simulation
Outline                                   fixed at RTL freeze         floorplan check
========================================  ==========================  ==============================

15 Paired tap bank derivative
=============================

Release 3.0 adds a derivative of the slice, ``dorado_paired``, for a chip
whose slices stand in columns, as the tall derivative of release 2.1 does
(section 11 of the DORADO-2SB slice integration notes), and whose memory
list holds the 256-word by 128-bit single-port bank ``fakeram_256x128`` and
not the 64-bit ``fakeram_256x64``. Each of its two paired tap banks holds
the tap words of two streams side by side. This section gives what differs
from the sections above, whose rules hold for the derivative with the two
paired tap banks in place of the four tap banks. The outline, regions and
power estimate of sections 10 and 11 are the released block's alone.

Function, ports, clocks, modes, port budgets, latency and throughput are
those of the released block, cycle for cycle. The top module stays
``dorado`` with the same ports, and the locked testbench and reference
model judge the derivative unchanged and set no parameter for it. It is
signed off at 1.0 GHz only, as the tall derivative is, with
``signoff/dorado_paired.toml``, which includes the locked
``signoff/dorado_paired.limits.toml``. That file differs from
``dorado.limits.toml`` only in its comments and in the specified SRAM power
of the tap banks (section 15.4).

15.1 Macros and units
---------------------

The derivative has seven macros of the kit, listed below. A paired tap bank
has the bits, the area, the pins per edge length and the access time of two
64-bit tap banks. Its Liberty view differs from the 64-bit bank's only in
the word width and the area, so its read access of 218 ps, its setup and
hold of 50 ps, its energy per clock edge and its leakage are those of
sections 5 and 11, at the typical corner only.

========================  =====  ====================  ==============  ==========  =======================================
Macro                     Count  Organization          Size (um)       Area (um2)  Use
========================  =====  ====================  ==============  ==========  =======================================
``fakeram_256x128``       2      single port, 256x128  16.72 x 84.00   1,404.5     paired tap bank b, streams 2b and 2b + 1
``fakeregfile_128x64``    4      1R1W, 128x64          8.36 x 33.60    280.9       accumulator bank s
``fakeram7_64x256``       1      single port, 64x256   33.25 x 46.80   1,556.1     overlap buffer
========================  =====  ====================  ==============  ==========  =======================================

The macros take 5,488.6 um2 together, as in the released block.

The wrapper ``dorado_tap_pair_ram`` (``rtl/paired/dorado_tap_pair_ram.sv``)
takes the place of ``dorado_tap_ram``. The top instances one for each pair
of lanes (``u_tap_pair[b].u_ram``, b = 0, 1), and FIR lane s
(``rtl/paired/dorado_fir_lane.sv``) drives and reads its half of bank
b = s / 2, rounded down, through a bank port of its own instead of a
wrapper inside the lane. Lane 2b takes the lower half and lane 2b + 1 the
upper half. The other units and wrappers are the released block's files.
The project's behavioural model ``macros/fakeram_256x128.sv``, with the
Liberty pins and plain writes, serves the RTL and netlist simulations as
the other three models do.

15.2 Word layout
----------------

Bank b holds stream 2b in bits 63:0 and stream 2b + 1 in bits 127:64. Each
half holds the released 48-bit tap word of its stream (section 5.1) in its
bits 47:0, and 0 in its bits 63:48. The address is the released one: word
8c + 2o + j holds taps k = 2j and 2j + 1 of output o and channel c, so one
word of a paired bank holds four taps, two of each of its streams.

========  ===========================================================
Bits      Field
========  ===========================================================
127:112   written 0
111:88    tap k = 2j + 1 of stream 2b + 1, {I, Q}, 12 bits each
87:64     tap k = 2j of stream 2b + 1
63:48     written 0
47:24     tap k = 2j + 1 of stream 2b
23:0      tap k = 2j of stream 2b
========  ===========================================================

A tap packet's stream s selects the bank and its half, and k selects the
word and the tap within the half, as in the released block.

15.3 Bank accesses
------------------

The kinds of access of a paired bank are listed below. Cycles are those of
the pipeline datasheet (sections 2, 4, 5 and 6 there), which hold unchanged.

==============  =============================  ==================  ===========================================
Access          Cycles                         Lanes               Word and data
==============  =============================  ==================  ===========================================
FIR read        even cycles, 8 a slot          all four, one       8c + 2o + j; each lane takes its half into
                                               address             its tap register
Update read     odd cycles 11 + 2i from the    all four            old word 8c + i; each lane takes its half
                start of the window slot                           into its side word for its update slice
Update write    odd cycles 27 + 2i from the    all four            new word 8c + i, the new taps of both
                start of the window slot                           streams, the whole 128-bit word
Packet read     cycle 15 of the packet's slot  both lanes of the   the tap's word; each lane takes its half,
                                               addressed stream's  and the response comes from the addressed
                                               bank                stream's half
Packet write    read in cycle 15, written      both lanes of the   the whole 128-bit word: the addressed half
                in cycle 18                    addressed stream's  with the packet's tap merged, the other
                                               bank                half written back as read
Clear           every cycle, 256 cycles        all four            words 0 to 255, 0 in all 128 bits
                after reset
==============  =============================  ==================  ===========================================

The four lanes read one address in the same even cycle, so one read of a
paired bank serves two FIR lanes, and the odd cycles stay free for the
update engine and the packets. The update engine's slices read the same
old word of every stream in the same odd cycle, and every lane writes the
same word address in the same odd cycle, so an update writes whole 128-bit
words and needs no merge.

A packet write of one tap is a read-modify-write of the whole 128-bit
word. A packet tap read or write selects both lanes of the pair that holds
its stream, and both read the word into their side words. For a write, the
addressed lane merges the packet's tap into its half, and the other lane
writes back the half that it has just read, so the other three taps of the
word keep their values. A packet read returns its stream's half, from which
the response takes the addressed tap. The other pair's bank is not
accessed.

The reset clear writes 0 into every word of both banks in the same 256
cycles as the released block's. The ports reopen at the same edge.

In every access the two lanes of a pair take the same inputs, so their
access enables, write enables and addresses are equal in every cycle. The
wrapper gates the paired bank's clock with the access enable of either
lane, as section 4 requires of every memory wrapper, drives the bank's
write enable from either lane's write enable, and takes the address from
lane 2b. The RTL therefore holds two tap bank clock gates where the
released block holds four.

15.4 Power
----------

The specified SRAM power of a paired tap bank is 3.0 mW, the 1.5 mW that
section 11 gives each tap bank for each of its two streams, so the
specified SRAM power of the slice stays 2 x 3.0 + 4 x 2.0 + 1.0 = 15.0 mW.
Sign-off adds it to the Liberty figure as in section 11. The power goal of
at most 41.0 mW and the static drop of at most 3% of 0.7 V on each rail
hold for the derivative, and since the drop moves with the macros' power
and places, the worst offsets of the bump grid are searched on the
derivative's own layout.

15.5 Outline and pins
---------------------

The derivative drops into the same column of the chip as the tall
derivative. Its outline and pins are release 2.1's, fixed at the
derivative's RTL freeze, before its first layout, as listed below.

=================  =============================================================
Item               Value
=================  =============================================================
Die                104.49 x 155.25 um, 16,222 um2, 1.486:1, taller than wide
Core               102.33 x 153.09 um (1,895 sites by 567 rows), 1.08 um inside
                   each edge of the die
Die area           at most 16,228 um2, the released block's
Pins               release 2.1's places, edges and layers (section 11.1 of the
                   integration notes, ``flow/frozen_pins_tall.tcl``)
Layers             signals on M1 to M7, supply mesh on M8 and M9
=================  =============================================================

The released row outline was ruled out by the macros' height. A paired bank
with its halos needs 88 um and an accumulator bank under it 37.6 um more,
125.6 um against that core's 102.33 um. With the paired banks beside the
accumulator row instead, the row core's centre would hold the lanes, the
register file and the update engine at about 100% of its rows by the end of
the flow, from a whole-block start near 57%. The tall core stacks them with
about 27 um to spare. This datasheet fixes no macro arrangement inside the
outline. Two arrangements are laid out to placement and global route and
compared (DORADO-2SB design review record, P2). M6 is the only horizontal
signal layer over the macros, so west-to-east buses that cross a bank are
counted against its M6 tracks. The start utilization by the rule of section
10 is reported beside the released block's and the tall derivative's.

15.6 Build and targets
----------------------

The make variable ``VARIANT=paired`` selects the derivative throughout:
``rtl/paired/files.f`` for synthesis, ``flow/paired.tcl`` read over the
layout's settings, which names the macro masters (``fakeram_256x128``,
``fakeregfile_128x64`` and ``fakeram7_64x256``), and ``design_paired.json``
as sign-off's design file, which lists the same RTL files. The
derivative's build stands in ``build/paired`` and its views in
``views/paired``. The released block's synthesis, netlist and layouts stay
bit-exact. ``make base`` equals release 2.0's DEF, the base netlist equals
the synthesis of the released RTL, and ``make VARIANT=tall`` is held to a
committed digest of release 2.1's DEF, since edits of shared flow scripts
for the derivative could otherwise move it unnoticed (design review
record, P4).

The targets of section 14 hold for the derivative, except those listed
below.

=========================  ===============================  ==============================================
Target                     Limit                            Judged by
=========================  ===============================  ==============================================
Setup, 1.1 GHz grade       not specified                    none
Aspect ratio               at most 1.5:1, taller than wide  floorplan check
Pin places                 those of release 2.1             sign-off's frozen check of pins and pin order
                                                            against ``make VARIANT=tall``'s layout
Outline                    release 2.1's, fixed at the      sign-off's frozen check of the outline
                           derivative's RTL freeze
Specified SRAM power       3.0 mW a paired tap bank         locked limits, sign-off's power
=========================  ===============================  ==============================================
