.. ==========================================================================
.. interface.rst
.. DORADO-2SB ports, packets, registers and ordering
.. ==========================================================================

=====================================
DORADO-2SB slice interface datasheet
=====================================

1 Ports
=======

The slice has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every transfer on the three streams takes place at a rising edge of
``clk`` at which both valid and ready are 1, except edge A of a reset (section
6), at which no word is taken. The ports are listed below, grouped by
interface and by the edge of the block on which they stand.

=============  =====  =====  ======  ==================================================
Port           Dir    Width  Edge    Function
=============  =====  =====  ======  ==================================================
``in_valid``   in     1      west    sample or packet word is offered
``in_ready``   out    1      west    the slice takes the word at this edge (flip-flop)
``in_data``    in     64     west    four streams of complex 8-bit samples, or a packet
``in_chan``    in     5      west    channel number 0 to 31
``in_pkt``     in     1      west    1: ``in_data`` is a configuration packet
``ref_valid``  in     1      west    reference word is offered
``ref_ready``  out    1      west    the slice takes the reference at this edge (flip-flop)
``ref_data``   in     64     west    four complex 8-bit reference samples
``out_valid``  out    1      east    output word is valid (flip-flop)
``out_ready``  in     1      east    the sink takes the word at this edge
``out_data``   out    96     east    four complex 12-bit outputs, or a read response
``out_chan``   out    5      east    channel of the output word
``out_pkt``    out    1      east    1: ``out_data`` is a read response
``clk``        in     1      south   clock, 1.0 GHz in mode ``func``
``rst_n``      in     1      south   synchronous reset, active low
``scan_en``    in     1      south   scan shift enable, 0 in mode ``func``
``scan_in``    in     8      south   scan chain inputs
``scan_out``   out    8      south   scan chain outputs (0 in the RTL)
=============  =====  =====  ======  ==================================================

The handshake follows the usual valid/ready rules. A source may raise valid at
any time and must hold valid and its data until the transfer. The one
exception is the reference source at a reset of the slice, which drops its
words as section 6 gives. The slice never makes ``in_ready`` or ``ref_ready``
depend on the valid input of the same cycle. ``out_valid``, ``out_data``,
``out_chan`` and ``out_pkt`` stay unchanged while ``out_valid`` is 1 and
``out_ready`` is 0. ``out_ready`` drives the output register's load
enable through logic, so a word leaves at exactly the edge at which
``out_valid`` and ``out_ready`` are both 1.

``in_ready`` is a registered admission grant. When the slice is idle it is 1
for one cycle in each 16-cycle slot, at the phase that lets an accepted vector
enter the filter without waiting. A source that holds ``in_valid`` at 1 with
no other limit therefore transfers one vector every 16 cycles.

1.1 Sample and output packing
-----------------------------

Stream s (s = 2p + b, polarization p, sideband path b) of ``in_data`` and
``ref_data`` occupies bits 16s+15 to 16s, with the in-phase component in the
upper byte. Output o of ``out_data`` occupies bits 24o+23 to 24o, with the
in-phase component in the upper 12 bits. All values are two's complement.

=========================  ====================  =================
Field                      Bits                  Format
=========================  ====================  =================
x_s I (``in_data``)        16s+15 : 16s+8        signed 8 bits
x_s Q (``in_data``)        16s+7 : 16s           signed 8 bits
r_o I (``ref_data``)       16o+15 : 16o+8        signed 8 bits
r_o Q (``ref_data``)       16o+7 : 16o           signed 8 bits
y_o I (``out_data``)       24o+23 : 24o+12       signed 12 bits
y_o Q (``out_data``)       24o+11 : 24o          signed 12 bits
=========================  ====================  =================

2 Arithmetic
============

For one channel, vector n, output o, stream s and tap k (0 to 3), the slice
computes the quantities below exactly. rnd_m(v) is (v + 2^(m-1)) >> m with an
arithmetic shift, and rnd_0(v) is v. sat_w(v) clamps v to the signed range of
w bits.

=========================  ==================================================================  ==========================
Quantity                   Definition                                                          Width
=========================  ==================================================================  ==========================
Tap                        h[o][s][k], value h / 1024                                          12-bit I and Q
Product                    P = h[o][s][k] x_s[n-k], PI = hI xI - hQ xQ, PQ = hI xQ + hQ xI     21 bits, exact
Sum                        S_o = sum over s and k of P                                         25 bits, exact
Output                     y_o = sat12(rnd_10(S_o)), each component                            12 bits
Error                      e_o = sat6(rnd_2(r_o - y_o)), each component                        6 bits
Gradient term              e_o conj(x_s[n-k]): I = eI xI + eQ xQ, Q = eQ xI - eI xQ            15 bits, exact
Gradient                   g[o][s][k] = sum of the gradient terms over the block               32 bits, exact
Update                     h = sat12(h + rnd_STEP(g)), each component                          12 bits
=========================  ==================================================================  ==========================

The history x_s[n-1], x_s[n-2] and x_s[n-3] of a channel is 0 after reset
until that channel's own vectors fill it. Every vector of a channel, adapted
or not, moves its history by one sample.

3 Packets and registers
=======================

A word with ``in_pkt`` = 1 is a configuration packet. Its fields are listed
below. Bits not listed, and ``DATA`` of a read, are ignored and should be 0.

===========  ============  =======================================================
Bits         Field         Meaning
===========  ============  =======================================================
63           ``WRITE``     1 write, 0 read
62           ``TAP``       1 tap space, 0 register space
58:48        ``ADDR``      tap: {channel[4:0], o[1:0], s[1:0], k[1:0]}; register: index in bits 49:48
23:0         ``DATA``      write data; for a tap, I in 23:12 and Q in 11:0
===========  ============  =======================================================

The registers are listed below with their reset values.

=====  ==========  =====  =====  ===================================================================
Index  Name        Bits   Reset  Function
=====  ==========  =====  =====  ===================================================================
0      ``STEP``    4:0    0      shift of the tap update, 0 to 31
1      ``BLOCK``   8:0    16     vectors in a block, 16 to 256
2      ``GROUP``   1:0    0      the adapted group is channels 8 ``GROUP`` to 8 ``GROUP`` + 7
3      ``MODE``    0      0      bit 0 ``adapt``: 1 adapts the group's taps against the reference
=====  ==========  =====  =====  ===================================================================

A register write takes the ``DATA`` bits in the Bits column and ignores the
others, and ``BLOCK`` then clamps its value to 16 to 256, so a write of 0x200
gives 16 and one of 0x3FF gives 256. Every tap resets to 0. A write of
``GROUP``, ``BLOCK`` or ``MODE``, even of the value already held, restarts
every block, so the next adapted vector of each grouped channel is the first of
its block. A tap write does not restart a block, so the gradient already summed
is added to the written tap at the end of the block.

A read produces one response word on the output stream, with ``out_pkt`` = 1
and ``out_chan`` equal to the packet's ``in_chan``. A write produces no
output word.

============  =======================================================
Bits          Response field
============  =======================================================
95:64         0
63:48         bits 63:48 of the request
47:24         0
23:0          register value, zero-extended, or the tap as {I, Q}
============  =======================================================

4 Adaptation
============

A vector is adapted when ``MODE.adapt`` is 1 at its admission and its channel
lies in the group (``in_chan[4:3]`` equals ``GROUP``). Each grouped channel
keeps a block count. An adapted vector adds its gradient terms to the
channel's 64 gradients, or writes them in place of the old sums if it is the
first of its block. When the count reaches ``BLOCK``, every tap of that
channel is updated from its gradient, and the count starts again. The updated
taps are used from that channel's next vector on, whatever the traffic.

While ``MODE.adapt`` is 1, every vector that is admitted takes one reference
word from the reference FIFO, in order. A vector outside the group discards
its reference. While ``MODE.adapt`` is 0, vectors take no reference and
``ref_ready`` is 0. The n-th reference word accepted since reset pairs with the
n-th vector admitted while ``MODE.adapt`` is 1, so the reference source starts
its count again at a reset (section 6). A write of ``MODE`` keeps the
references already accepted, so a generator that pauses while adaptation is
off stays in step, and one that restarts does not.

5 Ordering and shared resources
===============================

Vectors and packets take effect in the order of the input stream, and every
vector and every read gives exactly one output word, in that order. The
outcome wherever two requests meet on one resource is given below.

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - A packet among vectors in flight
     - The packet is executed after every earlier vector has left the
       pipeline and every pending tap update is written, and before any later
       vector is admitted. ``in_ready`` stays 0 meanwhile.
   * - A tap write against an update of the same tap
     - Stream order. An update due from an earlier vector is written first,
       and the packet's value replaces it.
   * - Back-to-back vectors of one channel
     - Each vector uses the history that includes the previous vector, as in
       the arithmetic above. No vector is lost or reordered.
   * - A block end against the next vector of that channel
     - The next vector waits at the filter entry until the update is written,
       and is filtered with the new taps. Vectors of other channels that
       follow it wait behind it.
   * - A ``GROUP``, ``BLOCK`` or ``MODE`` write in mid-block
     - Every block restarts. Gradients summed before the write are discarded.
   * - Adaptation switched on and off
     - Takes effect from the next vector admitted after the packet. The
       reference FIFO keeps its contents.
   * - A starved reference stream
     - While ``MODE.adapt`` is 1 and the reference FIFO is empty, ``in_ready``
       is given as at any other time. A packet that is taken is executed in
       stream order: a write takes effect and a read returns its response
       word. A vector that is taken waits in the input register for its
       reference, and ``in_ready`` stays 0 while it waits, so the words
       behind it wait at the port. Nothing is lost. The timing of a waiting
       vector is given below the table.
   * - Output back-pressure
     - Vectors and read packets share five output credits, one for each
       word that the output register and the output FIFO can hold. A word
       is taken only while a credit is free, so no word is lost or
       duplicated. The timing is given in section 5.1.
   * - Reset in mid-traffic
     - Every word in flight is dropped, as section 6 states. A vector that
       waits for its reference is in flight.

A vector taken at edge T while the reference FIFO is empty is admitted in
slot k, the first k = 0, 1, 2 and so on for which its reference has been
taken at edge T + 16k - 1 or earlier. ``in_ready`` is 0 at every edge from
T + 1 up to and including T + 16k + 15, and the next word can be taken at
edge T + 16(k + 1) at the earliest. The vector's latency grows by 16k
cycles, and it pairs with its reference as any other vector does. A
generator that stops supplying references can therefore switch adaptation
off with a ``MODE`` write, or read registers and taps, as long as no vector
is waiting ahead of the packet. A vector that waits holds every word behind
it, a ``MODE`` write included, until its reference arrives or the slice is
reset.

5.1 Output credits
------------------

The slice holds five output credits, one for each word that its output
register and its four-word output FIFO can hold. Every vector and every
read packet takes one credit, because each gives one output word; a write
packet takes none. A credit comes back at the edge at which its word leaves
the port, that is at an edge at which ``out_valid`` and ``out_ready`` are
both 1. A reset returns all five, since it drops every word in flight.

``in_ready`` is given without looking at the word offered, so every word,
a write packet included, is taken only while a credit is free. Reads and
vectors share the credits in the order of the one input stream: when a
vector and a read both wait, the one that is offered first at the port
takes the next free credit, and the other waits behind it. The reference
stream takes no credit, and ``ref_ready`` does not depend on the output
side (section 5.2).

The rule below uses two counts since edge B of the last reset (section 6):
W(E), the number of vectors and read packets taken at edges before E, and
L(E), the number of words that left the port at edges up to and including
E. Let G be one of the edges B + 261 + 16j at which an idle slice gives
``in_ready`` (section 6). ``in_ready`` is 1 at G if and only if

* no word taken before G still waits in the input register (a vector
  waiting for its reference, as above, or a packet waiting for the
  pipeline, section 5), and
* 5 - W(G) + L(G - 2) is at least 1.

``in_ready`` is 0 at every other edge. A word that leaves at edge R
therefore frees a credit for the edges G from R + 2 on. A vector takes its
credit when it is admitted, two edges after it is taken, and a read when it
is executed; both come before the next edge G at which ``in_ready`` can be
1, so the count W already holds them there. The cases below follow from the
rule, for a source that offers a word at every edge G.

.. list-table:: Output credits at the ports
   :header-rows: 1
   :widths: 35 65

   * - Case
     - ``in_ready`` and the words taken
   * - ``out_ready`` held at 0 from an idle slice
     - Five vectors or reads, in any mix, are taken, and the write packets
       offered among them are taken too. Let T5 be the edge that takes the
       fifth vector or read. ``in_ready`` is 0 at every edge after T5 as
       long as no word leaves, so the word offered at T5 + 16 and every
       later word, a write included, waits at the port. The first output
       word appears on ``out_valid`` as in section 7 and stays there.
   * - The last free credit
     - Taken by a vector at edge T: ``in_ready`` is 0 from T + 1 on, and
       the first edge G at which it is 1 again is the first G at or after
       R + 2, where R is the first edge after T - 2 at which a word leaves.
       Taken by a read: ``in_ready`` stays 0 after the read is executed, with the same
       return.
   * - One word leaves
     - ``out_ready`` is 1 at edge R alone, with all five credits taken and
       no word waiting in the input register:
       ``in_ready`` is 1 at the first G at or after R + 2, one word is
       taken there, and ``in_ready`` is 0 again from G + 1 on if that word
       is a vector or a read.
   * - Several words leave
     - Words leave at edges R to R + n - 1 (n of 1 to 5), with all five
       credits taken: ``in_ready`` is 1 at the first G at or after R + 2 and
       at the edges G + 16, G + 32 and so on, n edges in all if every word
       taken is a vector or a read that does not wait in the input
       register. A word that leaves at edge G - 1 counts
       only from G + 16.
   * - A write packet while no credit is free
     - Waits at the port with ``in_ready`` at 0, though it takes no credit,
       and is taken at the first edge G at which a credit is free.
   * - A read and vectors in flight
     - The read waits in the input register for the pipeline to empty
       (section 5), with ``in_ready`` at 0, and takes its credit when it is
       executed. Its response follows every earlier vector's output word.

5.2 Reference ready
-------------------

While ``MODE.adapt`` is 1 the slice holds up to four references ahead of
the vectors that use them. A reference is held from the edge that takes it
until the vector that uses it is admitted: a vector taken at edge T and
admitted in slot k (section 5) uses its reference at edge T + 16k + 2.
``ref_ready`` is 1 at edge E if and only if ``MODE.adapt`` is 1 at edge
E - 1 and at most three references are held after edge E - 1, counting the
references taken and used at E - 1 itself. In particular ``ref_ready`` is 1
at every edge at which no reference is held while ``MODE.adapt`` is 1, and
it is 0 at every edge while ``MODE.adapt`` is 0. ``ref_ready`` does not
depend on the output credits.

A ``MODE`` write that is taken at edge T and executed in slot k (section
5) sets ``MODE.adapt`` at edge T + 16k + 3, so it acts on ``ref_ready`` from
edge T + 16k + 5 and on the vectors admitted after it. The slot k of a
packet shows at the port: if a credit is free, ``in_ready`` is 1 again at
edge T + 16(k + 1). ``ref_ready`` is 0 at every edge from A + 1 up to and
including B + 260 of a reset, and ``MODE.adapt`` is 0 after it.

6 Reset
=======

``rst_n`` is sampled at each rising edge of ``clk``. Let edge A be the first
edge that samples it 0, and edge B the first edge after A that samples it 1.
``rst_n`` must stay 0 for at least 4 consecutive edges. The behaviour of the
slice and of its two sources at a reset is given below.

================================  ===================================================
Item                              Behaviour
================================  ===================================================
``in_ready``, ``ref_ready``       0 at every edge from A + 1 up to and including B + 260
``out_valid``                     0 at every edge from A + 1 until the first new output
Input word at edge A              not taken on ``in_*`` or ``ref_*``, whatever valid and ready show
Sample source                     holds the word offered at edge A, as section 1 requires, until it
                                  is taken at edge B + 261 or later
Reference source                  drops from edge A every reference that it holds for the slice, the
                                  word offered on ``ref_*`` included, and then first offers the
                                  reference of the first vector admitted while ``MODE.adapt`` is 1
                                  after the reset
Output word at edge A             delivered, when ``out_valid`` and ``out_ready`` are both 1 then
First possible input transfer     at edge B + 261; while idle, ``in_ready`` is 1 at edges B + 261 + 16j
Words in flight                   dropped; no output word follows for them
State after reset                 registers as in section 3, every tap 0, every history 0,
                                  reference FIFO empty, every block restarted
================================  ===================================================

"At edge E" means the value that the edge samples. Between edges B and
B + 260 the slice clears its tap banks and overlap buffer, one word a cycle.
The gradient sums are not cleared, because the first vector of every block
writes in place.

7 Throughput and latency
========================

With adaptation on and round-robin traffic over the 32 channels, the slice
takes one vector every 16 cycles and keeps that rate across block ends. The
latency of a vector is the number of edges from the edge at which it is
accepted to the first edge that samples ``out_valid`` = 1 with its output,
with ``out_ready`` held at 1 and no earlier word waiting. It is at most 28
cycles.

8 Scan
======

Mode ``shift`` runs ``clk`` at 100 MHz with ``scan_en`` = 1, and shifts the 8
chains from ``scan_in`` to ``scan_out``. In the RTL ``scan_out`` is 0 and
``scan_in`` is unread; the chains are stitched during layout. ``scan_en`` also
drives the test enable of every clock gate.
