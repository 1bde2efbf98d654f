.. ==========================================================================
.. verification.rst
.. DORADO-2SB testbench, reference model and runs
.. ==========================================================================

==================================
DORADO-2SB verification datasheet
==================================

1 Testbench
===========

The top-level testbench ``dorado_tb`` instantiates the slice once, as
``dut``, and checks every word that leaves the output port against a
bit-exact reference model. The model and the checks are written from the
DORADO-2SB slice interface datasheet and the architecture's arithmetic,
pipeline and ordering rules, not from the RTL. The bench uses no DPI, writes
no file, sets no parameter of the design and reads no signal inside it.

The sources are listed below. The testbench's file list names all three.

==========================  ====================================================
File                        Contents
==========================  ====================================================
``model/dorado_model.sv``   package ``dorado_model_pkg``: word types, packet
                            builders and the class ``dorado_model``
``tb/dorado_stimulus.sv``   package ``dorado_stimulus_pkg``: seeded random
                            source and the queue of input words
``tb/dorado_tb.sv``         module ``dorado_tb``: clock, drivers, monitor and
                            the runs
==========================  ====================================================

The model is a transaction model with no notion of cycles. It executes the
input words in stream order and holds the queue of accepted reference words.
A vector takes the next reference when ``MODE.adapt`` is 1, forms its output
from the channel's taps and history, and, if it is adapted, adds its
gradient terms and updates the channel's taps at its block end. An update
therefore takes effect from the channel's next vector, and a packet behind a
block end sees the updated taps. A packet executes whatever the queue holds,
and a vector with adaptation on cannot execute before its reference is in
the queue. A write of ``GROUP``, ``BLOCK`` or ``MODE`` restarts every block,
and a reset returns every register, tap, history and block count to its
reset value and empties the reference queue. The bench runs the model
lazily, one input word at a time, whenever an output word is transferred.

A second instance of the model executes every word at the edge that takes
it, with a zero reference, and serves only to find the vectors that end a
block. The next vector of that channel can wait at the filter entry for
the update, which the grant check below must allow for.

2 Stimulus and sampling
=======================

The clock period comes from the plusarg ``+period_ns``, which sign-off
appends to every run, and is 1.0 ns unless given. Inputs change a quarter
period after each rising edge. The bench samples every port 0.15 period
before the next edge, which gives the values that the edge takes, and again
0.1 period after each edge. No check therefore depends on the order of
events at an edge.

Each run starts with 8 to 32 cycles of random values on every input with
``rst_n`` at 1, so that a netlist started from a random state sees
unrelated traffic first. ``rst_n`` then falls for the run's reset length.
Nothing is judged before the first edge that samples ``rst_n`` at 0. A
vector for channel 31 is offered from edge B + 1 of that reset on.

At edge A of every reset the bench's two sources drop the words that they
offer, and the run offers new words after it. The reference source thus
keeps the reset rule of section 6 of the interface datasheet. The sample
source does not keep the hold rule of section 1 of that datasheet through a
reset, so no run offers one word from edge A until its transfer after
B + 260. ``reset_mid`` comes closest, with a vector offered from A + 1 on.

Some runs also present a reference at a planned edge, counted from a slot
edge or from the edge at which a vector was taken. A slot edge is one of
the edges B + 261 + 16j, at which an idle slice raises ``in_ready``.

Stimulus comes from the bench's own xorshift generator, seeded by
``+seed`` or, without it, by the run's name. Every simulator therefore
draws the same stimulus, and a netlist run from a random start sees the
same traffic as the RTL run. The seed fills the low 32 bits of the
generator's state, whose lowest bit is then set, so the seeds 2n and 2n + 1
give the same stimulus.

3 Checks
========

The checks below run in every cycle of every run. Edge A is the first edge
that samples ``rst_n`` at 0 and edge B the first after it that samples 1.

===========================  ====================================================  ==================
Check                        Rule                                                  Interface section
===========================  ====================================================  ==================
Output words                 every transferred word equals the model's next word   3, 5
                             in ``out_data``, ``out_chan`` and ``out_pkt``
No extra word                ``out_valid`` is 1 only while an accepted vector or   5
                             read has not yet given its word
Stalled word                 with ``out_valid`` 1 and ``out_ready`` 0, the next    1
                             edge sees the same word, still valid
Registered outputs           ``in_ready``, ``ref_ready`` and the output register   1
                             do not change between edges
Reset                        ``in_ready``, ``ref_ready`` and ``out_valid`` are 0   6
                             from A + 1 to B + 260, and no word offered at A or
                             while ``rst_n`` is 0 is taken
Reopening                    ``in_ready`` is 1 at B + 261, and until the first     6
                             transfer exactly at B + 261 + 16j
References off               no reference is accepted after reset before a         4
                             ``MODE`` write, nor while ``MODE.adapt`` is 0 from
                             two edges after the next word behind the write
Waiting vector               a vector taken at edge T with ``MODE.adapt`` 1 and    5
                             every accepted reference paired holds ``in_ready``
                             at 0 from T + 1 until its reference is taken at
                             edge R, and then up to T + 16k + 15, k being the
                             first with R <= T + 16k - 1 (k = 0 for a vector
                             whose reference came first)
Waiting latency              in ``starved``, the latency of a vector admitted in   5, 7
                             slot k is at most 28 + 16k cycles
Starved grant                in ``starved``, with the slice idle, ``MODE.adapt``   5
                             1 and no reference left, ``in_ready`` is 1 at every
                             slot edge and 0 between them for two slots, and a
                             word offered then is taken at the next slot edge
Words behind a wait          in ``starved``, with the output open, the word        1, 5
                             behind a waiting vector is taken at T + 16(k + 1),
                             and packets, or vectors with adaptation off,
                             offered back to back are taken 16 edges apart
Grant rule                   from B + 261 on, ``in_ready`` is 0 at every edge      5.1
                             but the grant edges G = B + 261 + 16j, 0 at every G
                             at which 5 - W(G) + L(G - 2) is below 1, and 1 at
                             every other G unless a word may still wait in the
                             input register
Reference ready              from B + 261 on, ``ref_ready`` at edge E is 1         5.2
                             exactly when ``MODE.adapt`` is 1 at E - 1 and at
                             most three references are held after E - 1, a
                             reference being used at T + 16k + 2 by a vector
                             taken at T and admitted in slot k, and a ``MODE``
                             write taken at T and executed in slot k acting
                             from T + 16k + 5
Unknown values               ``in_ready``, ``ref_ready`` and ``out_valid`` are     1
                             never unknown after reset
Rate and latency             in ``workload``, each vector after the second of      7
                             each stream is accepted 16 edges after the one
                             before, and no latency exceeds 28 cycles
Watchdogs                    a run fails past its edge limit, or after 4,000       none
                             edges without a transfer while work is pending
Run goals                    a run fails if it did not reach the events it was     none
                             written for (block ends, saturation, triples in
                             consecutive slots, references carried across a
                             ``MODE`` write, waiting vectors, packets passing a
                             starved stream, resets during a wait)
===========================  ====================================================  ==================

The last two rows rest on the DORADO-2SB pipeline datasheet as well. Its
section 5 loads the admission grant in one cycle of each slot, from an empty
holding register and a free output credit, so a word behind an admitted one
is taken in the next slot while the output is open.

3.1 Grant and reference ready checks
------------------------------------

The grant check counts W, the vectors and reads taken since edge B, and L,
the words that left the port since B, and judges every edge from B + 261
on. A grant edge without a free credit must show ``in_ready`` at 0 in every
case. A grant edge with a credit free must show 1, unless a vector waits for
its reference, in which case the waiting vector check applies, or the last
word taken may still wait in the input register for a reason that the
ports show only afterwards. That holds for a packet, which waits until the
pipeline is empty (section 5 of the interface datasheet), and for a vector
whose channel ended its block with its previous vector. At such a grant
edge either value is accepted, and the first at which ``in_ready`` is 1
ends the wait. The grant edge is then counted as open, and the others as
exact or as without a credit. Every run prints the three counts.

The reference ready check keeps the references taken and the edge at which
each is used. A vector that waits behind a block end has an open slot, so
its use is known only within a range, and an edge at which that range
decides whether three or four references are held is left unchecked. A
``MODE`` write that changes ``MODE.adapt`` acts from T + 16k + 5, and its
slot k shows as the next grant edge at which ``in_ready`` is 1 (section
5.2). The ``ref_ready`` edges in between are held back and judged once k is
known. Where a grant edge without a free credit leaves k open, the edges
that it decides are left unchecked. Every run prints the edges checked and
unchecked.

A run ends with ``BENCH PASS`` after every expected word has arrived and 64
quiet cycles have passed. Each error prints a line that starts with
``BENCH FAIL`` and gives the edge, the output number, the edge at which the
word was accepted, and the expected and received words, decoded per output.
A run stops after five errors.

4 Runs
======

The runs are listed below with the plusargs that select them, what they
cover, and the interface datasheet item or review finding (DORADO-2SB design
review record) that each one checks. Every run is one plusargs entry, and
the default seed applies. Sign-off allows twelve entries, so ``reset_min``
and ``reset_mid`` share the entry ``+test=reset_min+reset_mid``. They run in
that order in one simulation, each with the seed of its own name and its
own edge limit, and ``reset_mid`` starts with its reset, without the random
inputs that come before the first reset.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 12 16 50 22

   * - Run
     - Plusargs
     - Covers
     - Checks
   * - ``workload``
     - ``+test=workload``
     - Taps on the diagonal of every channel, ``STEP`` 11, ``BLOCK`` 16,
       ``MODE.adapt`` 1 and last a ``GROUP`` write, then 20 round-robin
       rotations over the 32 channels at full rate (640 vectors, about
       13,000 cycles). The group's eight blocks end together. Prints the
       figures of section 5. Then a ``GROUP`` write to another group in
       the stream and 17 more rotations, across which the new group's
       eight blocks end together, with the same rate and latency checks.
     - section 7, R2, R4, R13
   * - ``stalls``
     - ``+test=stalls``
     - Random vectors, biased to the group, with tap and register packets
       (rare ``STEP``, ``BLOCK`` and ``MODE`` writes), random gaps, and
       random valid and ready on all three interfaces in nine phases of
       different rates, adaptation on, a ``GROUP`` change in mid-run.
       Every 500 to 1,400 edges the references stop for 80 to 400 edges,
       and once the FIFO has run dry behind a taken word, one to three
       packets (reads, a ``STEP`` write, or ``MODE`` off, a vector and
       ``MODE`` on) are put at the head of the queue. The run fails unless
       8 vectors waited for their references, one for two slots or more,
       and 3 packets passed a starved stream.
     - sections 1 and 5 (output back-pressure, starved reference stream),
       R7
   * - ``packets``
     - ``+test=packets``
     - Reset values, ``BLOCK`` clamping (0, 1, 15, 16, 17, 100, 255, 256,
       257, 300, 511), writes of every register each followed by a read of
       all four, with ``BLOCK`` held away from 16, all 64 taps of
       channels 0 and 31 written and read, random bits in the unlisted
       packet fields, V1 V2 R1 R2 V3 with ``out_ready`` held at 0, tap
       writes and reads against the group's updates, and register writes
       right behind block ends.
     - sections 3 and 5 (tap write against an update), R6
   * - ``interlock``
     - ``+test=interlock``
     - One grouped channel back to back across two block ends, grouped
       channels only with runs of one channel, an ungrouped channel back to
       back, then grouped traffic under output stalls.
     - section 5 (back-to-back vectors, block end against the next
       vector), R2, R13
   * - ``block_sizes``
     - ``+test=block_sizes``
     - ``BLOCK`` at 16, at 23 with a rewrite in mid-block, at 256 on one
       channel (exactly one block end in 262 vectors), and 400 clamped.
     - sections 3 and 4, R13
   * - ``saturation``
     - ``+test=saturation``
     - Full-scale taps, samples and references. Output saturation both
       ways with adaptation off, error and update saturation at ``STEP`` 0,
       then ``STEP`` 31, 20 and 1. Last, small samples and references at
       ``STEP`` 0, 1 and 2, where 12 updates stay clear of saturation and
       every bit of a gradient sum reaches the taps.
     - section 2
   * - ``tap_select``
     - ``+test=tap_select``
     - A distinct non-zero value in every tap of channels 0 to 3 with
       adaptation off and packets among vectors, then group 3 adapting
       while channels 0 to 3 are filtered, so that updates use the odd
       cycles of the tap banks.
     - section 2, R1
   * - ``mixed_group``
     - ``+test=mixed_group``
     - Staggered block counts, then the pattern a (the grouped channel
       with the highest count), u (ungrouped), b (grouped) 160 times, with
       output stalls in the last part. Then, at full rate, channels 0 to 6
       of the group are brought to the last vector of their blocks and the
       triple a (last of its block), u, b is sent seven times, with b
       first channel 7 and then the channel whose block ended in the
       triple before. Each triple vector must be accepted 16 edges after
       the one before and each triple must end one block.
     - section 5 (block end against the next vector), R12
   * - ``adapt_toggle``
     - ``+test=adapt_toggle``
     - ``MODE.adapt`` switched off and on six times with references held
       in the FIFO across both writes. The vectors that take the carried
       references open a block of one channel that ends, and four of its
       taps are read back, so each pairing reaches the taps. A ``MODE``
       rewrite in mid-block, and in odd passes a starved reference stream
       for 200 cycles behind the carried words. The run fails unless every
       switch back on carried at least one reference.
     - sections 4 and 5 (adaptation switched, starved reference stream),
       R14
   * - ``starved``
     - ``+test=starved``
     - Adaptation on with no reference offered unless the run plans one.
       The idle grant, then register and tap reads and writes one a slot.
       A vector taken at a slot edge T with its reference at T + d for d =
       -1, 0, 1, 14, 15, 16, 17, 31, 32 and 100 (slots 0 to 7), each with a
       packet behind it, then two block ends and tap reads, so that every
       waiting vector's pairing reaches the taps. A read and a reference
       taken at one edge, with a vector behind. ``MODE`` off with a
       reference at its edge, the reference carried to the first vector of
       a block after ``MODE`` on. ``MODE`` off with the FIFO empty, four
       vectors behind it at full rate and a reference waiting at the port
       until ``MODE`` on. A wait of 3 slots with the output stopped and six
       words offered meanwhile. Three resets of 4 edges during a wait (at
       T + 5 with no reference, at T + 12 after the reference came at
       T + 8, at T + 20 with a reference offered at edge A), each followed
       by a read of ``MODE`` at B + 261 and a vector that waits 2 slots.
       About 6,300 edges.
     - section 5 (starved reference stream, reset in mid-traffic), section
       6
   * - ``reset_mid``
     - ``+test=reset_min+reset_mid``, second
     - Reset in mid-traffic with a channel 31 vector offered from A + 1,
       then reads of the registers and of every tap of channel 31, and
       channels 30 and 31 filtered with new taps. An idle reset with one
       late access, a reset while packets drain followed by a second inside
       the clear window, and a reset with the output stopped and words
       waiting.
     - section 6, R5, R8
   * - ``reset_min``
     - ``+test=reset_min+reset_mid``, first
     - Reset of 4 edges from a random start, then 36 resets of 4 edges
       with traffic on all three interfaces, placed 0 to 29 edges after a
       vector's transfer (a vector in each stage), and 0 to 2 edges after a
       reference or an output transfer. Then 24 resets placed 0 to 23 edges
       after a read's transfer, so that one lands in each cycle of the
       read's execution.
     - section 6, R5, R8
   * - ``backpressure``
     - ``+test=backpressure``
     - Adaptation off and the output stopped from an idle slice while
       vectors, tap and register reads and writes are offered. Then
       ``out_ready`` at 1 for one edge four times and for two to five
       edges, each with every credit taken and at a random phase of the
       slot, and for one edge at G - 1 and at G - 2 of a grant edge G,
       twice each, and after a read that took the last credit. With
       ``MODE.adapt`` 1 and no reference, vectors of ungrouped channels
       wait 2 slots or more for their references with the output stopped,
       the last with no credit left, and then references fill the FIFO.
       ``MODE`` off and on with references held. Last, 160 random words
       with ``out_ready`` in random runs of 1 to 100 edges at 0 and 1 to 3
       edges at 1. The run fails unless every release gives its grants, a
       word left at G - 1 and at G - 2 twice each with no other credit, a
       write waited at the port, a grant edge after a wait found no credit,
       ``ref_ready`` was 0 with four references held, two ``MODE`` writes
       were timed, and the random part gave 40 grant edges without a credit
       and 60 exact ones. About 7,300 edges.
     - sections 5.1 and 5.2

The directed cases below are parts of the runs above.

================  ================================================================
Run               Case
================  ================================================================
``mixed_group``   a grouped vector a (last of its block), an ungrouped u and a
                  grouped b in consecutive slots, repeated at full rate, so that
                  the update engine's window meets the gradient lanes' reads
``workload``      round robin at exactly 16 cycles a vector across the eight
                  block ends that follow a ``GROUP`` write
``adapt_toggle``  references held in the FIFO across a ``MODE`` write that
                  switches adaptation off and one that switches it on, the n-th
                  reference pairing with the n-th adapted vector
``starved``       a ``MODE`` write that switches adaptation off with the FIFO
                  empty, taken at its slot edge, and four vectors behind it that
                  take no reference, one every 16 edges
``starved``       reads of every register and of taps, and tap and ``STEP``
                  writes, with the FIFO empty, one a slot from the slot edge
``starved``       a vector waiting for its reference with a packet behind it,
                  the reference at T - 1 to T + 100, the packet taken at
                  T + 16(k + 1)
``starved``       a read and a reference taken at the same edge, and a ``MODE``
                  write that switches adaptation off and a reference taken at
                  the same edge, which the next adapted vector takes
``starved``       reset at T + 5 and at T + 12 of a wait, and at T + 20 with the
                  reference offered at edge A, the first word after each taken
                  at B + 261
``starved``       the output stopped from before the wait until 96 edges after
                  the waiting vector was taken, with six words offered meanwhile
``backpressure``  ``out_ready`` held at 0 from an idle slice: five vectors and
                  reads and the two writes among them taken, none after the fifth
                  for 160 edges, and the first word on ``out_valid`` within 28
                  edges of its vector
``backpressure``  n words out (n = 1 to 5) with every credit taken, n grants from
                  the first grant edge at or after the first word out plus 2
``backpressure``  one word out at G - 1, granted at G + 16, and at G - 2, granted
                  at G
``backpressure``  a write waiting at the port with no credit free, taken at the
                  first grant edge with one free, and a read as the last credit
``backpressure``  vectors waiting for their references with the output stopped,
                  the last one holding the fifth credit
================  ================================================================

4.1 Seeds of ``stalls``
-----------------------

``stalls`` was run alone at the seeds below, in run 94 on commit 0b19999 (the
bench of commit 4b0d631). Its goals are 4 block ends, 8 vectors that waited
for their references with one of them for two slots or more, and 3 packets
that passed a starved stream. Seeds 2n and 2n + 1 draw the same stimulus and
share a row.

==================  ==========  =====  ============  ===============  =========================
Seed                Block ends  Waits  Longest wait  Packets passing  Goals missed
==================  ==========  =====  ============  ===============  =========================
default             12          10     12 slots      22               none
1                   0           6      14 slots      20               block ends, waits
2 and 3             5           10     15 slots      24               none
4 and 5             2           14     15 slots      25               block ends
6 and 7             0           12     15 slots      26               block ends
8 and 9             0           12     14 slots      29               block ends
10 and 11           3           14     16 slots      23               block ends
12                  0           12     14 slots      20               block ends
==================  ==========  =====  ============  ===============  =========================

Every check other than the goals passed at every seed. The goal of 4 block
ends is missed at 6 of the 8 distinct draws and the goal of 8 waits at
seed 1. The goals stay as they are, and sign-off runs the default seed.

5 Figures
=========

The ``workload`` run prints the figures below as ``FIGURE NAME VALUE``
lines. Its steady state starts with vector 32 of the first stream, after
the first rotation, and includes the eight block ends of the group. The
stream after the second ``GROUP`` write does not enter the figures.

=======================  ==============================================================
Figure                   Definition
=======================  ==============================================================
``cycles_per_vector``    edges from the acceptance of vector 32 to that of the last
                         vector, over the number of vectors between them
``latency_cycles``       the largest count, over all vectors of the run, of edges from
                         a vector's acceptance to the first edge that samples
                         ``out_valid`` = 1 with its word, with ``out_ready`` held at 1
``steady_start_ns``      simulated time of the acceptance of vector 32, for the power
                         window
``steady_end_ns``        simulated time at which the last vector has been accepted
=======================  ==============================================================

Both definitions follow section 7 of the interface datasheet. The run fails
on its own if any vector after the second is accepted more or fewer than 16
edges after the one before it, or if a latency exceeds 28 cycles.

6 Limits of the bench
=====================

The interface gives no slot for a packet that waits for the pipeline, nor
for a vector that waits behind its channel's block end. At the grant edges
that such a wait may cover, a missing grant is not seen as long as
``in_ready`` rises later, and the watchdog catches a grant that never comes.
A grant without a free credit is seen at every grant edge. In run 92 the
runs together judged 5,517 grant edges exactly, 2,938 as open and 223
without a credit, and 139,347 ``ref_ready`` edges, leaving 848 unchecked.
Only ``backpressure``, ``packets``, ``starved`` and ``reset_mid`` take every
credit. ``stalls`` never does.

The ``starved`` run plans its cases on ``ref_ready`` being 1 while adaptation
is on and no reference is held, which section 5.2 of the interface
datasheet states and the reference ready check confirms at every edge. The
edge at which the word behind a waiting vector is taken is checked directly
only with the output open. Under back-pressure the grant check judges it.

The cycle at which a packet executes cannot be seen at the ports, and the
ordering rules are checked through their results. For the same reason the
rule that no reference is accepted while ``MODE.adapt`` is 0 allows two
edges after the next accepted word, and the reference ready check times a
``MODE`` write only once the next grant edge shows its slot.

``scan_out`` is not checked, because the stitched chains of the netlist
drive it. ``scan_en`` and ``scan_in`` are held at 0 in every run.
``out_data``, ``out_chan`` and ``out_pkt`` are not judged while
``out_valid`` is 0, beyond staying constant between edges.

7 Mutants
=========

Sign-off draws 30 mutants over all modules and 20 in control logic. Its
mutant runs start the slice with every register and memory word at all
ones, and the bench lets that state run for 8 to 32 cycles of random inputs
before its first reset. The bench cannot choose another start state, since
it sets and reads nothing inside the slice. Random start states are left to
sign-off's netlist simulations and to the simulator's random two-state start,
in which every run passes.

The caught counts of the default draw and of the draws of seeds 1 to 5 on
release 1.4's RTL and testbench (run 59, commit 251c27c) are listed below,
beside the figures that this section gave before release 1.4. Sign-off also sets aside, by its own rule
and without proof, 1 to 3 mutants of each draw that change only a RAM's idle
pins or unused reads, and draws others in their place. The changed line of
the input grant (``in_ready_q``'s next state) is mutated in the default draw
(stuck at 0, caught by ``interlock``), and its reset arm twice in the draw
of seed 1 (caught by ``starved``).

=========  ==============  ==============  ==============  ==============
Draw       All, 1.4        Control, 1.4    All, before     Control, before
=========  ==============  ==============  ==============  ==============
default    30 of 30        19 of 20        30 of 30        19 of 20
seed 1     28 of 30        19 of 20        27 of 30        19 of 20
seed 2     27 of 30        20 of 20        27 of 30        20 of 20
seed 3     30 of 30        20 of 20        28 of 30        19 of 20
seed 4     29 of 30        18 of 20        29 of 30        17 of 20
seed 5     30 of 30        20 of 20        29 of 30        17 of 20
=========  ==============  ==============  ==============  ==============

Every survivor of release 1.4's draws but one was also a survivor of the
earlier draws. Each of those was read against the RTL and then simulated in
lockstep with the unmutated slice, outside the testbench, on sign-off's
mutated RTL. Both copies took the same port inputs, and every output bit
was compared in every cycle, valid or not. Each survivor had 16 runs of
300,000 cycles, half from random register and memory contents and half from
all ones, with constrained random vectors, packets, references and output
stalls, adaptation on for most cycles, resets of 4 to 43 edges at random
times, and about 9,500 tap updates in all. A single such run of 150,000
cycles flagged every mutant of the earlier draws that the testbench catches
except one, a reset condition of ``ref_ready`` that the reset timing of
``reset_mid`` reaches. No survivor showed a difference at any port after
the first reset. That lockstep simulation was not repeated for release 1.4.

The survivor in the update engine's overflow mask (seed 2) is proved
unobservable at the ports (run 95, commit 428370e). ``make
step-mask-proof`` checks that ``delta_i_q`` is read by ``new_i`` alone, and
the equivalence tool proves the new tap of the mutated rounding equal to
the RTL's for every sum, bias, ``STEP`` and old tap. Its twin, the same bit
stuck in the step's shift, is refused. The survivor in the tap read window
(default draw) has no proof (run 96, commit f2df50d), because the
equivalence tool ended without an answer with and without a reset: the
ports stay equal only because every reader of the lane's side word reloads
it before use, which no relation between pairs of registers expresses.
``make mutant-lockstep`` ran both beside the unmutated slice on all 12
bench runs, 154,250 edges each, with no difference at any port. No formal
proof was run on the other survivors. The survivors and the reason that no
port can show each are listed below.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 10 30 60

   * - Draw
     - Mutant
     - Reason
   * - default
     - ``read_count_q <= 24`` in ``tap_read_cycle`` of the update engine
       stuck at 1
     - Adds tap reads at counts 26, 28 and 30, each a write cycle of the
       same engine (write counts 0, 2 and 4), so the bank's pins do not
       change. Each lane still loads its side word at the ends of counts 28,
       30 and 32 with the bank's held output. Both readers load that word
       before their use: the engine at count 13 of its next window, which
       starts 32 edges later or more, and a packet two edges before its
       use, which is admitted only once the engine is idle, from count 44
       on. No proof (run 96). The paired derivative adds a third reader,
       which section 9 covers.
   * - seed 1
     - overlap clear address bit 7 inverted in ``clear_word``
     - The clear then writes at counts 128 to 191 instead of 0 to 63. Both
       ranges carry every overlap address, the clear ends about 195 edges
       after edge B, before the ports reopen, and every reset restarts it.
   * - seed 1
     - ``u_sched.ready_q`` reset value with bit 4 set
     - Gives one update of group channel 4 right after reset. Its window
       only reads the accumulators, and its tap reads and writes fall
       within 60 cycles of edge B, where the clear takes every tap bank
       cycle.
   * - seed 1
     - ``u_sched.load_adapted_q`` next value inverted
     - The register then toggles after each admission, but it is read only
       at the slot end, with ``load_valid_q``, two edges after its load,
       where the two inversions cancel.
   * - seed 2
     - ``u_fir[1].rst_q`` stuck at 1
     - The lane's six control flip-flops then follow their sources, which
       the other units clear on the lane's own reset edge, so they reach
       their reset values one edge later. The one extra tap bank access
       falls before edge B, and the clear after edge B rewrites every word.
   * - seed 2
     - ``u_grad[0].acc_wen_q`` stuck at 1 at the macro's write enable pin
       alone
     - The macro's write clock is gated by the same enable and has no edge
       while it is 0.
   * - seed 2
     - ``u_cfg.step_q[0]`` stuck at 0 in the shift of the overflow mask
       (``amount + 13``) of ``round_sum``, slice 1's in-phase step
     - For an odd ``STEP`` the mask starts one bit lower, so a step that
       needs 14 bits (at least 4096 or at most -4097) is clamped to 8191 or
       -8192. The step and the clamp both saturate h + step at 2047 or
       -2048 for every 12-bit tap h. Proved for every sum, bias, ``STEP``
       and old tap, with ``delta_i_q`` read by ``new_i`` alone (run 95).
   * - seed 4
     - ``u_ovb.ovb_addr_q[5]`` inverted at the flip-flop output
     - Every access comes one or three edges after its address is loaded,
       so the read, the write-back and the clear all use bit 5 inverted,
       words 32 to 63 in place of 0 to 31. The clear covers all 64.
   * - seed 4
     - ``u_in.ref_read_q[1]`` inverted at the flip-flop output
     - The bit then toggles between pops. Every pop comes 5 edges plus a
       multiple of 16 after the reset ends, so the read index is right at
       every pop.
   * - seed 4
     - ``u_grad[3].write_q`` without reset
     - The scheduler clears ``acc_read`` at the lane's reset edge, so the
       three-stage shift register is empty before the lane leaves a reset
       of 4 edges, and ``acc_wen_q`` keeps its own reset.

Run 92 took the default draw again with the grant and reference ready
checks and ``backpressure`` in the bench (commit 0b19999, the bench of
commit 4b0d631). It caught 30 of 30 over all modules and 19 of 20 in
control logic, with the survivor of the default draw above, and proved 2
and 1 others equivalent and set 1 aside. Sign-off names ``starved`` for 45
of the caught mutants, ``backpressure`` for 3 (a tap bank address bit, an
overlap buffer address bit and the lane's half select of a tap write, each
an output mismatch) and ``tap_select`` for 1. The new checks give the first
failure for three of them: the reference FIFO's non-empty flag inverted
and a load term of ``u_in.hold_valid_q`` inverted (each a grant missing with
credits free), and the scheduler's admission phase compared with 8 in place
of 12 (``ref_ready`` at 0 after a ``MODE`` write had set ``MODE.adapt``). No draw mutates the grant's credit term alone, so the
planted fault below stands for it.

7.1 Planted faults
------------------

Sign-off's faults check applies each patch below to a copy of the RTL and
requires the bench to fail. The results are those of run 93 (commit
0b19999), the same in all three sign-off configurations.

=======================================  ============================  ====================================
Fault                                    Patch                         Runs that fail
=======================================  ============================  ====================================
Register file window 1's clock gate      ``tests/cases/``              all twelve, each by an output
stuck off                                ``fault_gate_stuck_off``      mismatch
                                         ``.patch``
Input grant without its credit term      ``tests/cases/``              ``backpressure``, ``packets``,
                                         ``fault_grant_no_credit``     ``starved`` and
                                         ``.patch``                    ``reset_min+reset_mid``, each by a
                                                                       grant with no credit free; the
                                                                       other eight runs pass
=======================================  ============================  ====================================

Three other forms were simulated with the testbench on a copy of the RTL,
from zeros and from all ones. ``u_in.hold_valid_q`` with its reset value at
1 is caught by eight or more runs, and with no reset by ``reset_min``, and
from all ones also by ``packets``, ``mixed_group`` and ``adapt_toggle``.
``u_grad[0].acc_wen_q`` held at 1 for every use is caught by ``workload``,
``stalls``, ``tap_select``, ``mixed_group`` and ``adapt_toggle``.

8 Register clock gates
======================

Release 1.1 gates the clocks of 5,009 registers (section 11.1 of the
specification). The testbench and the reference model are those of release
1.0 and did not change with the gates. On the gated RTL every bench run
passes, and sign-off's gate-level simulation passes on the synthesized and
on the final netlist.

A gated register and an ungated one sample at the same edge without a
race. In the project's own simulator runs the gate's model
(``macros/ICGx1_ASAP7_75t_L.sv``) drives its output with a continuous
assignment of the clock and the latched enable, so the gated clock rises in
the same evaluation step as the root clock, and every register samples its
input before any non-blocking update of that edge. Sign-off's bench and
netlist simulations take their own cell models. The bench's results there,
on the RTL and on both netlists, are the evidence.

The checks that bear on the gates are listed below.

=====================================  =====================================================
Case                                   Result
=====================================  =====================================================
Every gate's enable tied to 1          all 11 bench runs pass (``make gates-open``)
Every gate's enable tied to 0          ``workload`` fails (``make gates-open-bad``)
Register file window 1's gate stuck    ``workload`` stops after 5 errors, window 1 reads
off (``[[fault]]``)                    zeros; sign-off's faults check plants it in each run
Mutants, default draw                  30 of 30 over all modules, 19 of 20 in control logic
Branch coverage                        194 of 212 (91.5%); lines 506 of 506
=====================================  =====================================================

Each gated register keeps its own load condition in its next-state logic,
and the gradient lanes' product, term and sum stages feed only a bank write,
which their own write pipeline stage enables. A mutant that only forces a
gate's enable on therefore loads a register with the value that it holds,
or a stage with a value that no write takes, and changes no output. The
runs with every enable tied to 1 showed that on the whole bench, and sign-off's
mutant check replaces such a mutant as proved equivalent. The control
survivor of the default draw is the one of release 1.0, described in
section 7.

Run 59, on release 1.4's RTL and testbench (commit 251c27c), covers all 505
lines (the grant's next state is one line shorter than in release 1.3) and
the same 194 of 212 branches (91.5%). The 18 uncovered branches are the hold
arms of the gated registers' load conditions. A gated register's clock rises only when its load condition is
true or when ``scan_en`` opens the gate, and the bench holds ``scan_en`` at
0, so these arms are reached in scan shift alone. They were left counted,
and the figure stays above the target of 90%.

From release 2.0 the layout splits each register file window gate into a
west and an east copy on the same clock, enable and test enable (section 7
of the specification). The RTL keeps one gate for each window, so the bench,
the coverage and the mutants are unchanged. The copies exist only in the
final netlist, on which sign-off's gate-level simulation, ``equiv`` and
``rtl`` checks and the project's scan shift simulation run. In run 74 on
the 2.0 layout the bench passed all 12 runs, the coverage and the default
mutant draw gave the figures above (505 of 505 lines, 194 of 212 branches,
30 of 30 and 19 of 20 mutants), and the gate-level simulation passed every
run from four starts on the synthesized and the final netlist.

9 Paired tap bank derivative
============================

The paired tap bank derivative (section 15 of the specification) keeps its
taps in two 256x128 banks, each shared by a pair of FIR lanes. Its RTL
(``rtl/paired/files.f``) keeps the top module's name and ports, so the
locked testbench and reference model judge it unchanged, with no parameter
set and no signal read inside it. The checks that cover it are listed
below.

.. list-table:: Checks of the paired derivative
   :header-rows: 1
   :widths: 34 52 14

   * - Check
     - Result
     - Run
   * - Sign-off's bench, coverage and mutants
       (``--only lock,design,bench,coverage,mutants``)
     - all 12 bench runs pass; 506 of 506 lines and 196 of 214 branches
       (91.6%); 30 of 30 mutants, 19 of 20 in control logic
     - 105
   * - Lockstep with the released RTL (``make paired-lockstep``)
     - every output bit, ``in_ready`` and ``ref_ready`` equal at all
       161,442 edges of the 12 bench runs after the first reset
     - 106
   * - Lockstep twin (``make paired-lockstep-bad``)
     - ``packets`` differs at 64 of 4,017 edges, in ``out_data`` alone
     - 106
   * - Planted partner write-back fault
       (``tests/cases/fault_pair_no_writeback.patch``)
     - caught by the bench in sign-off's faults check, beside the two
       faults of section 7.1
     - 111
   * - Synthesized netlist against the RTL (``make VARIANT=paired
       equiv-rtl``)
     - proved equal to ``rtl/paired/files.f`` with ``scan_en`` at 0, the
       seven macros compared at their pins
     - synthesis of commit d444aae
   * - Equivalence twin (``equiv-rtl-bad``)
     - not equivalent to the RTL with the partner write-back fault
     - synthesis of commit d444aae

The lockstep runs the derivative under the bench and a copy of the
released RTL, its module names suffixed ``_rel``, beside it on the same
inputs (``tests/cases/paired_lockstep.sv``). It holds the derivative to
the released block at every edge, where the bench judges the words that
leave the port and the ready rules of section 3.1. The fault is the
failing case of review finding P3 (DORADO-2SB design review record). A
packet tap write loads only the addressed lane's write register, so the
partner lane writes its stale register into the other half of the bank.
``make signoff`` runs both equivalence targets after the derivative's
sign-off, and CI runs ``equiv-rtl``.

The uncovered branches are the released block's 18 (section 8), two of
them now in the derivative's FIR lane, which counts one line and two
branches more. The one surviving mutant is the released block's
``tap_read_cycle`` survivor of section 7, in the shared update engine. Its
reason names the readers of a lane's side word (``side_word_q``), and the
derivative adds a third, the partner's write-back on a packet tap write.
The packet's own read of the word selects both lanes of the pair, so both
load their side words before the write-back uses them, and the reason
holds with the third reader. A scratch copy of the lockstep with the
mutant applied to the derivative ran all 12 bench runs with no difference
at any port, while lane 0's side word differed from the released slice's
at 10,792 of the ``workload`` run's 21,458 edges (the run record Runs 105
and 106, the paired derivative's RTL before layout).
