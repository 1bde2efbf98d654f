.. ==========================================================================
.. pipeline.rst
.. DORADO-2SB pipeline and memory schedule as built
.. ==========================================================================

==================================
DORADO-2SB pipeline datasheet
==================================

1 Slots and cycles
==================

The slice works in slots of 16 cycles. Slot m begins at edge F(m), and cycle t
of slot m is the clock cycle that begins at that edge plus t. A negative t
counts back into the slot before, and t above 15 counts on into the next. The
slot phase held by the scheduler equals t modulo 16. A register loaded in
cycle t takes its new value at the edge that ends cycle t. A memory access in
cycle t presents its enable, address and data during cycle t from flip-flops,
the macro takes them at the edge that ends the cycle, and read data is
available in cycle t + 1.

A vector passes three stages. It is loaded into a free register-file window in
the last cycles of slot m - 1, filtered in slot m and adapted in slot m + 1.
The times in this datasheet are given for a vector filtered in slot m.

2 Vector schedule
=================

The steps of one vector are listed below in the order in which they happen.

==============  =============================================================
Cycle           Step
==============  =============================================================
-6              admission grant computed, ``in_ready`` is 1 in cycle -5
-5              the word is accepted at the edge that ends this cycle
-4              admission decision, overlap buffer address loaded
-3              overlap buffer read, block counter, pending flag, reference
                pop and output credit updated
-2              window written through the input and overlap ports, tap word
                0 read, overlap write-back data loaded
-1              overlap buffer write-back, first filter read port load
0 to 15         product t = 4o + k in every FIR lane
2i - 2          tap bank read of word 8c + i (cycles -2, 0, 2 up to 12)
4o + 7          output y_o rounded and registered
4o + 8          error e_o registered
9 + g           gradient read port load for term g = 4o + k
10 + g          accumulator read of word 16 (c mod 8) + g
13 + g          accumulator write of the same word
20              output word complete, output register loaded
21              ``out_valid`` is 1 with the word
==============  =============================================================

Each FIR lane takes the two taps of a word in the cycle after its even read.
The first tap enters the lane register at once and the second is held in a
register for the next cycle, so an access in the odd cycle between cannot
change it. A product passes a partial-product stage (the tap times each nibble
of the sample), a complex-product stage and the lane accumulator, which
restarts at k = 0 of every output. The reduce unit adds the four lane sums of
output o in cycle 4o + 6, rounds and saturates them in cycle 4o + 7 and forms
the error against the reference in cycle 4o + 8. It takes the vector's
reference in cycle 7, before the next admission replaces it.

The gradient lanes lag the filter by D = 10 cycles. Term g of a grouped
adapted vector is read from the accumulator in cycle 10 + g, so the 16 reads
run from cycle 10 of the filter slot to cycle 9 of the adapt slot. The read
data is registered, the term is added and the sum is written three cycles
after the read. The first vector of a block clears the read data on capture
and so writes its term in place. The last write falls in cycle 12 of the adapt
slot.

3 Steady-state slot
===================

The table shows one slot m at full rate, with vector V filtered in slot m,
vector U filtered in slot m - 1 and vector W admitted for slot m + 1. Term and
word numbers are those of the named vector.

=====  ================  ===================  =====================  ================  =================  =====================
t      Tap bank          FIR read ports       Gradient read ports    Accumulator read  Accumulator write  Overlap buffer
=====  ================  ===================  =====================  ================  =================  =====================
0      V word 1          V product 1          U term 7               U term 6          U term 3
1      free              V product 2          U term 8               U term 7          U term 4
2      V word 2          V product 3          U term 9               U term 8          U term 5
3      free              V product 4          U term 10              U term 9          U term 6
4      V word 3          V product 5          U term 11              U term 10         U term 7
5      free              V product 6          U term 12              U term 11         U term 8
6      V word 4          V product 7          U term 13              U term 12         U term 9
7      free              V product 8          U term 14              U term 13         U term 10
8      V word 5          V product 9          U term 15              U term 14         U term 11
9      free              V product 10         V term 0               U term 15         U term 12
10     V word 6          V product 11         V term 1               V term 0          U term 13
11     free              V product 12         V term 2               V term 1          U term 14
12     V word 7          V product 13         V term 3               V term 2          U term 15          W admitted
13     free              V product 14         V term 4               V term 3          V term 0           W read
14     W word 0          V product 15         V term 5               V term 4          V term 1           W window written
15     free              W product 0          V term 6               V term 5          V term 2           W write-back
=====  ================  ===================  =====================  ================  =================  =====================

A read port column names the value that the port loads at the end of the
cycle. Every read port and every accumulator port is therefore busy in every
cycle of a full-rate stream of grouped adapted vectors, and the odd cycles of
the tap bank stay free for the update engine and for packets. The output word
of U leaves the reduce unit in cycle 4.

The three register-file windows are selected one-hot and rotate at fixed
phases, so each port addresses a window by its physical index. The window of
slot m is written at the end of cycle 14 of slot m - 1, read by the filter
ports from the end of cycle -1 to the end of cycle 14 and by the gradient
ports from the end of cycle 9 to the end of cycle 8 of slot m + 1. It is not
written again before the end of cycle 14 of slot m + 2.

The overlap buffer word of channel c holds x[n-1] in bits 63 to 0, x[n-2] in
bits 127 to 64 and x[n-3] in bits 191 to 128. The write-back in cycle -1 lands
14 cycles before the next read in cycle 13, so a vector of the same channel in
the next slot reads the history that includes the previous vector and no
bypass from a window is needed.

4 Update engine
===============

A block's last vector writes its sums into the accumulator like every other
adapted vector. From the slot after its filter slot the block is ready for the
update engine, which reads the sums through the accumulator read port in a
16-cycle window aligned with the gradient reads. The window of slot m' is
granted at the end of slot m' - 1 when all of the following hold.

* No window was granted for slot m' - 1.
* A block of the group is ready. The lowest channel number goes first.
* The vector admitted for slot m' is not a grouped adapted vector, or no
  vector was admitted.

Grouped vectors are never refused entry into the adapt stage on account of a
waiting update. The engine's steps are listed below, counted in cycles from
the start of slot m'.

=============  ==================================================================
Cycle          Step
=============  ==================================================================
10 + w         accumulator read of word 16 (c mod 8) + w, w = 0 to 15
11 + w         sum registered in the gradient lane
11 + 2i        tap bank read of old word 8c + i, i = 0 to 7, in odd cycles
12 + w         rnd_STEP of the sum registered, clamped to 14 bits
13 + w         sat12 of the old tap plus the step registered in the new-word buffer
27 + 2i        tap bank write of new word i, in odd cycles up to cycle 41
=============  ==================================================================

The sum for word w was written by the last vector in cycle w - 3 of slot m' or
earlier, so one address is never read and written in one cycle, and the
accumulator read-to-write distance of the gradient lanes is 3 cycles. The
clamp to 14 bits leaves sat12(h + rnd_STEP(g)) unchanged. One update holds the
odd cycles of the tap bank for two slots, and the next window can be granted
for slot m' + 2.

A vector of a channel whose block is pending waits at the filter entry, and the
vectors behind it wait too. The pending flag is cleared at the end of slot m',
so the next vector of the channel can be filtered in slot m' + 2. Its read of
word i in cycle 2i - 2 of that slot follows the engine's write in cycle 2i - 5.
After a write of ``GROUP``, ``BLOCK`` or ``MODE`` with a block of 16 under
full-rate round-robin traffic, the eight updates take windows in slots 8, 10
and so on up to 22 after the group's first last vector, all within the 24
ungrouped slots of the rotation, and the rate stays at 16 cycles per vector.

5 Admission, packets and output credits
=======================================

The admission grant is a flip-flop loaded in cycle 10 of each slot. It is 1
only when the holding register is empty and an output credit is free. The
word taken in cycle -5 waits in the holding register until an admission
decision in cycle 12 of some slot lets it proceed. Since release 1.4 the
grant no longer waits for a reference word, so a packet passes a starved
reference stream.

A vector is admitted when its channel has no pending block and, while
``MODE.adapt`` is 1, the reference FIFO holds a word in cycle 12, which needs
the word to have been taken at the edge that ends cycle 10 or earlier. A packet
is executed when no vector is in its filter slot, no block is pending and the
update engine is idle, and a read also needs a credit. A packet admitted in
cycle 12 of slot q is executed in cycle 14. A register write takes effect at
the end of cycle 14, and a write of ``GROUP``, ``BLOCK`` or ``MODE`` clears the
block counters at the end of cycle 15. A register read returns its response in
cycle 15. A tap access reads its bank in cycle 15. A tap read returns its
response in cycle 18 (cycle 2 of slot q + 1), and a tap write merges the new
tap into the word and writes it in cycle 18, before any later vector reads the
bank.

The output stage holds a four-word FIFO behind the output register, and five
credits cover both. A credit is taken one cycle after admission by every vector
and every read, and returned at the edge at which its word leaves the port.
``out_ready`` reaches the output register's load enable through one gate.

6 Reset and clear
=================

``rst_n`` is registered at the port and again in each unit, so the units are
held in reset at edges A + 2 to B + 1. The ``in_ready``, ``ref_ready`` and
``out_valid`` flip-flops are cleared by ``rst_n`` itself from edge A on, and a
word offered at edge A is not taken. The steps after reset are listed
below.

==============  =============================================================
Edge            Event
==============  =============================================================
B + 1           slot phase set to 8, clear counter set to 0
B + 4 + i       tap word i written to 0 in all four banks, i = 0 to 255
B + 4 + i       overlap buffer word i written to 0, i = 0 to 63
B + 259         last tap word written
B + 260         ``in_ready`` loaded with 1 while the slice is idle
B + 261         first edge that can take a word, then every 16 edges
B + 265         start of the first slot in which an accepted vector is filtered
==============  =============================================================

The accumulator banks are not cleared. Every register that holds control state
has a synchronous reset, and the output register is cleared too, so no output
is unknown once the reset has acted.

7 Latency
=========

The latency counts from the edge at which a vector is accepted (the end of
cycle -5) to the first edge that samples ``out_valid`` at 1 with its output
(the end of cycle 21). The budget as built is listed below.

================================  ======
Step                              Cycles
================================  ======
Holding register and admission    1
Overlap read and window write     2
Register-file read                1
Products                          16
Partial and complex product       2
Lane accumulate                   1
Cross-lane sum                    1
Round and saturate                1
Output register                   1
Total                             26
================================  ======

The bound of 28 cycles holds with 2 to spare, also at full rate, because the
grant is raised at the slot phase that lets an accepted vector enter the
filter without waiting.
