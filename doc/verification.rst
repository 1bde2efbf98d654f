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
input words in stream order. A vector takes the next accepted reference word
when ``MODE.adapt`` is 1, forms its output from the channel's taps and
history, and, if it is adapted, adds its gradient terms and updates the
channel's taps at its block end. An update therefore takes effect from the
channel's next vector, and a packet behind a block end sees the updated taps.
A write of ``GROUP``, ``BLOCK`` or ``MODE`` restarts every block, and a reset
returns every register, tap, history and block count to its reset value and
empties the reference queue. The bench runs the model lazily, one input word
at a time, whenever an output word is transferred.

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

Stimulus comes from the bench's own xorshift generator, seeded by
``+seed`` or, without it, by the run's name. Every simulator therefore
draws the same stimulus, and a netlist run from a random start sees the
same traffic as the RTL run.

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
                             from A + 1 to B + 260, and a transfer at A or
                             while ``rst_n`` is 0 is discarded
Reopening                    ``in_ready`` is 1 at B + 261, and until the first     6
                             transfer exactly at B + 261 + 16j
References off               no reference is accepted after reset before a         4
                             ``MODE`` write, nor while ``MODE.adapt`` is 0 from
                             two edges after the next word behind the write
Starved references           no word is accepted while ``MODE.adapt`` is 1 and     5
                             every accepted reference has been paired
Unknown values               ``in_ready``, ``ref_ready`` and ``out_valid`` are     1
                             never unknown after reset
Rate and latency             in ``workload``, each vector after the second is      7
                             accepted 16 edges after the one before, and no
                             latency exceeds 28 cycles
Watchdogs                    a run fails past its edge limit, or after 4,000       none
                             edges without a transfer while work is pending
Run goals                    a run fails if it did not reach the events it was     none
                             written for (block ends, saturation)
===========================  ====================================================  ==================

A run ends with ``BENCH PASS`` after every expected word has arrived and 64
quiet cycles have passed. Each error prints a line that starts with
``BENCH FAIL`` and gives the edge, the output number, the edge at which the
word was accepted, and the expected and received words, decoded per output.
A run stops after five errors.

4 Runs
======

The runs are listed below with the plusargs that select them, what they
cover, and the interface datasheet item or review finding (DORADO-2SB design
review record) that each one checks. Every run is one plusarg, and the
default seed applies.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 12 16 50 22

   * - Run
     - Plusargs
     - Covers
     - Checks
   * - ``workload``
     - ``+test=workload``
     - Taps on the diagonal of every channel, ``STEP`` 11, a ``GROUP``
       write, ``BLOCK`` 16 and ``MODE.adapt`` 1, then 20 round-robin
       rotations over the 32 channels at full rate (640 vectors, about
       13,000 cycles). The group's eight blocks end together. Prints the
       figures of section 5.
     - section 7, R2, R4, R13
   * - ``stalls``
     - ``+test=stalls``
     - Random vectors, biased to the group, with tap and register packets
       (rare ``STEP``, ``BLOCK`` and ``MODE`` writes), random gaps, and
       random valid and ready on all three interfaces in nine phases of
       different rates, adaptation on, a ``GROUP`` change in mid-run.
     - sections 1 and 5 (output back-pressure), R7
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
     - Staggered block counts, then the pattern a (grouped, at its block
       end), u (ungrouped), b (grouped) 160 times, with output stalls in
       the last part.
     - section 5 (block end against the next vector), R12
   * - ``adapt_toggle``
     - ``+test=adapt_toggle``
     - ``MODE.adapt`` switched off and on six times with references
       buffered, a ``MODE`` rewrite in mid-block, and a starved reference
       stream for 200 cycles with vectors waiting.
     - sections 4 and 5 (adaptation switched, starved reference stream),
       R14
   * - ``reset_mid``
     - ``+test=reset_mid``
     - Reset in mid-traffic with a channel 31 vector offered from A + 1,
       then reads of the registers and of every tap of channel 31, and
       channels 30 and 31 filtered with new taps. An idle reset with one
       late access, a reset while packets drain followed by a second inside
       the clear window, and a reset with the output stopped and words
       waiting.
     - section 6, R5, R8
   * - ``reset_min``
     - ``+test=reset_min``
     - Reset of 4 edges from a random start, then 36 resets of 4 edges
       with traffic on all three interfaces, placed 0 to 29 edges after a
       vector's transfer (a vector in each stage), and 0 to 2 edges after a
       reference or an output transfer. Then 24 resets placed 0 to 23 edges
       after a read's transfer, so that one lands in each cycle of the
       read's execution.
     - section 6, R5, R8

5 Figures
=========

The ``workload`` run prints the figures below as ``FIGURE NAME VALUE``
lines. Its steady state starts with vector 32, after the first rotation,
and includes the eight block ends of the group.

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

The depths of the output FIFO and of the reference FIFO are not part of the
interface, so the bench does not check the cycle at which ``in_ready`` or
``ref_ready`` falls for lack of space. A word lost or duplicated there shows
as a mismatch or a missing word instead.

The cycle at which a packet executes cannot be seen at the ports, and the
ordering rules are checked through their results. For the same reason the
rule that no reference is accepted while ``MODE.adapt`` is 0 allows two
edges after the next accepted word.

``scan_out`` is not checked, because the stitched chains of the netlist
drive it. ``scan_en`` and ``scan_in`` are held at 0 in every run.
``out_data``, ``out_chan`` and ``out_pkt`` are not judged while
``out_valid`` is 0, beyond staying constant between edges.

7 Mutants
=========

Sign-off's default draw of mutants is caught above both bars. One mutant of
that draw survives, in the update engine: the upper bound of the tap-read
window (``read_count_q <= 24`` in ``tap_read_cycle``) stuck at 1. It adds
tap reads at counts 26, 28 and 30 of the engine's sequence. Each of those
cycles is already a write cycle of the same engine (``tap_write_cycle`` is 1
at write counts 0, 2 and 4), and the lane turns a read and a write of one
cycle into a write alone, while the old-tap register ignores read data after
count 25. No port can therefore see the mutant, and no test can catch it.
This follows from reading the RTL of the update engine and the FIR lane's
tap port; no formal proof of it was run.

Other draws (seeds 1 to 5) caught 27 to 29 of 30 and 17 to 20 of 20. Their
survivors are listed below and have no catching test yet.

========================================  ==============================================
Mutant                                    Status
========================================  ==============================================
``u_in.hold_valid_q`` reset value         open
``u_fir[1]`` reset register stuck off     open
overlap clear address bit 7               open
``acc_wen_q`` stuck at 1                  open
``u_sched.load_adapted_q`` inverted       open
``u_red`` phase 3 condition               open
========================================  ==============================================
