.. ==========================================================================
.. starved_reference.rst
.. Testbench for the release 1.4 input grant
.. ==========================================================================

====================================================
Runs 58 and 59: the testbench for a starved stream
====================================================

1 Change
========

Release 1.4 takes the reference condition out of the input grant (commit
cd6fc10, section 6.2 of the specification). While ``MODE.adapt`` is 1 and
the reference FIFO is empty, ``in_ready`` is given as at any other time. A
packet that is taken executes in stream order, and a vector that is taken
waits in the holding register for its reference. Section 5 of the DORADO-2SB
slice interface datasheet gives the waiting vector's timing: taken at edge T,
it is admitted in slot k, the first k for which its reference was taken at
edge T + 16k - 1 or earlier, and ``in_ready`` is 0 from T + 1 to T + 16k +
15. Up to release 1.3 ``in_ready`` stayed 0 in that state, and the testbench
checked exactly that (no word accepted while ``MODE.adapt`` is 1 and every
reference is paired), so ``adapt_toggle`` failed on the release 1.4 RTL.

The testbench of commit 251c27c replaces that check and adds one run. Its
changes are listed below. The DORADO-2SB verification datasheet gives each
check and run in full.

===========================  ==========================================================
Part                         Change
===========================  ==========================================================
Reference model              holds the queue of accepted references, and a vector
                             with adaptation on cannot execute before its reference
Check: waiting vector        ``in_ready`` 0 from T + 1 while the reference is missing,
                             then up to T + 16k + 15 (every run)
Check: waiting latency       at most 28 + 16k cycles (``starved``)
Check: starved grant         an idle slice with no reference left raises ``in_ready``
                             at every slot edge, and a word offered then is taken at
                             the next one (``starved``)
Check: words behind a wait   the word behind a waiting vector taken at T + 16(k + 1),
                             back-to-back packets 16 edges apart (``starved``)
Run ``starved``              the cases of the table below, about 6,300 edges
Run ``stalls``               references stopped for 80 to 400 edges every 500 to
                             1,400 edges, packets put ahead once the FIFO runs dry
===========================  ==========================================================

The cases of ``starved`` are listed below. k is the slot in which the
waiting vector is admitted.

================================================  ===================================
Case                                              Reference at
================================================  ===================================
Idle grant for two slots, then 9 packets          none
(4 register reads, 3 tap accesses, ``STEP``
write and read), one a slot
10 waiting vectors, each with a packet behind     T + d, d = -1, 0, 1, 14, 15, 16,
it, then two block ends and 8 tap reads           17, 31, 32, 100 (k = 0 to 7)
A tap read with a reference at its edge, a        the read's edge
vector and a read behind
``MODE`` off with a reference at its edge, two    the write's edge, carried to the
vectors behind, then a block after ``MODE`` on    first vector of the block
``MODE`` off with the FIFO empty, four vectors    offered at the port from the
behind at full rate, then a block after           write's edge + 24, taken after
``MODE`` on                                       ``MODE`` on
A wait with the output stopped, six words         T + 40 (k = 3)
offered meanwhile
Reset during a wait, three times: A = T + 5, T    none, T + 8, and T + 20 = edge A
+ 12, T + 20; a read of ``MODE`` at B + 261 and
a vector that waits behind it
================================================  ===================================

2 Run 58: bench of release 1.4 on release 1.3's RTL
====================================================

A separate checkout of commit ea9a741 (release 1.3) took ``tb/``,
``model/`` and ``design.json`` of commit 251c27c. Its RTL differs from
release 1.4's only in the grant's next state in ``dorado_input``. ``signoff
run --only bench`` ended SIGNOFF FAIL, with 10 of 12 runs passing::

    fail run/test=stalls: BENCH FAIL stalls edge 19141: run did not reach
        its goal: vectors waiting for their references
    fail run/test=starved: BENCH FAIL starved edge 570: in_ready 0 at edge
        B+549 with the slice idle, adaptation on and no reference left

The ``starved`` log stops after the five errors below. The words are taken
one slot late, or once a reference has come, in place of at their slot
edge::

    BENCH FAIL starved edge 570: in_ready 0 at edge B+549 with the slice
        idle, adaptation on and no reference left
    BENCH FAIL starved edge 943: packets offered to a starved stream: word
        0 taken at edge 810, expected 602
    BENCH FAIL starved edge 1263: vector offered to a starved stream: word
        0 taken at edge 1194, expected 1178
    BENCH FAIL starved edge 1586: vector offered to a starved stream: word
        0 taken at edge 1514, expected 1498
    BENCH FAIL starved edge 1899: vector offered to a starved stream: word
        0 taken at edge 1834, expected 1818
    BENCH FAIL starved: stopped after 5 errors

``stalls`` also missed its second new goal (packets passing a starved
stream), and its count line reads ``waits 0, longest slot 0, ... packets
passing 0``. A build of the same checkout with the error limit raised, run
outside sign-off, failed every case of ``starved`` up to the wait with the
output stopped (16 errors), where the run hung, since that case waits for
a vector that the old grant never takes. The other ten runs pass on both RTLs.

3 Run 59: function checks on release 1.4
========================================

``signoff run --only lock,design,bench,coverage,mutants`` on commit 251c27c
(RTL of commit cd6fc10) passed every check and ended SIGNOFF PARTIAL, as a
run with ``--only`` does. The mutant draws of seeds 1 to 5 ran on the same
commit with ``--only mutants --seed N``, each into its own folder, and form
part of run 59. The figures are listed below, against the bench of commit
cd6fc10 and the figures that the verification datasheet gave before.

==========================  ========================  ========================
Figure                      Before                    Run 59
==========================  ========================  ========================
Bench runs passing          10 of 11                  12 of 12
Lines covered               506 of 506                505 of 505
Branches covered            194 of 212 (91.5%)        194 of 212 (91.5%)
Mutants, default draw       30 of 30, 19 of 20        30 of 30, 19 of 20
Mutants, seed 1             27 of 30, 19 of 20        28 of 30, 19 of 20
Mutants, seed 2             27 of 30, 20 of 20        27 of 30, 20 of 20
Mutants, seed 3             28 of 30, 19 of 20        30 of 30, 20 of 20
Mutants, seed 4             29 of 30, 17 of 20        29 of 30, 18 of 20
Mutants, seed 5             29 of 30, 17 of 20        30 of 30, 20 of 20
Simulated time, all runs    146 us                    154 us
``workload`` figures        16 cycles, 26 cycles      16 cycles, 26 cycles
==========================  ========================  ========================

The bench before is that of commit cd6fc10 on its own RTL (``adapt_toggle``
failed there). Coverage and mutant figures before are those of sections 7
and 8 of the verification datasheet, whose commit is not recorded. The
grant's lines and both arms of its reset condition are covered, and by
``starved`` alone. The uncovered branches are the 18 hold arms
of gated registers, as before. ``workload``'s stimulus is unchanged, and
its log equals the earlier one but for the line number of ``$finish``.

The changed line of the grant (``rtl/dorado_input.sv`` line 87, the next
state of ``in_ready_q``) is mutated in the default draw, stuck at 0, and
``interlock`` catches it. The draw of seed 1 mutates the grant's reset arm
twice (lines 84 and 85), and ``starved`` catches both. No further seed was
needed. One survivor is new, in seed 2::

    survivor 24 (all): rtl/dorado_update.sv:163: u_cfg.step_q[0] stuck at 0
        in '6'(amount) + 6'd13', in the logic of u_upd.g_slice[1].delta_i_q

It moves the update engine's overflow mask one bit lower for an odd
``STEP``, and a step clamped there saturates every tap exactly as the
unclamped step does. A scratch script compared the two rounding functions
for every odd ``STEP`` and every sum whose shifted value lies within 2^16 of
zero, and found no case that reaches a tap. It was not simulated in
lockstep, and sign-off's own proof did not finish within its time. The other
survivors were listed before and keep their reasons.

4 Gate-level simulation
=======================

``make synth`` rebuilt the synthesized netlist of commit 251c27c, and
``signoff run --only gatesim`` ran every bench run on it from three random
starts and from all ones. All 12 runs passed. The final netlist was not
simulated, because this build holds no layout (``error final/build:
files.def: there is no file build/final/dorado.def``), so the check ended
in error. It is left to the sign-off of a release 1.4 layout.

The time of each run is listed below: simulated time on the RTL, and the
simulator's wall time for one start on the synthesized netlist (the mean of
the four starts of the gatesim run, on the shared machine).

================  ==================  ====================
Run               RTL, simulated      Netlist, wall time
================  ==================  ====================
``workload``      21 us               2.6 s
``stalls``        19 us (17 before)   1.7 s
``packets``       13 us               1.6 s
``interlock``     6 us                0.9 s
``block_sizes``   7 us                0.6 s
``saturation``    11 us               0.8 s
``tap_select``    13 us               0.8 s
``mixed_group``   15 us               1.2 s
``adapt_toggle``  8 us                0.6 s
``starved``       6 us (new)          0.4 s
``reset_mid``     10 us               0.6 s
``reset_min``     25 us               1.2 s
Total             154 us              13.2 s
================  ==================  ====================

5 Open items
============

The items below were not checked, or are checked only in part.

* The final netlist was not simulated (no layout in this build).
* Dropping the credit term from the grant (a scratch copy of the RTL, run
  outside sign-off) passes every run. The slice holds the word in its
  holding register until a credit is free, so no word is lost, and the
  interface gives no FIFO depth from which the bench could time
  ``in_ready``. None of the six draws mutates that term alone.
* ``starved`` plans its references on the assumption that ``ref_ready`` is
  1 with adaptation on and the FIFO empty, which the interface does not
  state. Its checks use the edge at which each reference was taken, and
  its goals fail if a planned offset was missed.
* The exact edges of the words behind a wait rest on the pipeline
  datasheet's grant (section 5) as well as on the interface datasheet.
* The goals of ``stalls`` (8 waits, 3 packets passing) are met by the
  draw of its default seed (10 waits, 22 packets) and were not tried with
  other seeds.
* The lockstep simulation of section 7 of the verification datasheet was
  not repeated for release 1.4's draws.
