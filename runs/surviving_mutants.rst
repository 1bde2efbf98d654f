.. ==========================================================================
.. surviving_mutants.rst
.. Proofs and lockstep runs of two mutant survivors
.. ==========================================================================

====================================================
Runs 95 and 96: the two open mutant survivors
====================================================

Two survivors of sign-off's mutant draws were left open in section 7 of the
verification datasheet, each with a written reason and no proof. Both lie in
the update engine. Run 95 proves the step mask mutant (seed 2 draw)
unobservable at the ports. Run 96 checked the tap read window mutant
(default draw) against the RTL and in lockstep simulation, and the
equivalence tool found no proof, so it stays a survivor. The RTL is that of
release 2.1, which has not changed since release 1.4.

The runs are listed below.

===  ===========  ====================================================================
Run  Commit       Work
===  ===========  ====================================================================
95   428370e      ``make step-mask-proof``, ``step-mask-proof-bad`` and
                  ``step-reads-bad`` on the step mask mutant
95   b33ad84      ``make mutant-lockstep`` and ``mutant-lockstep-bad``, both mutants
96   f2df50d      ``make tap-read-proof`` on the tap read window mutant
===  ===========  ====================================================================

1 Mutants
=========

Sign-off draws its mutants from the text of each expression, and ``signoff
run --only mutants --seed N`` draws another set. The two survivors are
named as follows in sign-off's mutants tables, the first in the default
draw of release run 90 (mutant 95 of that table) and the second in the draw
of seed 2 of run 59::

    rtl/dorado_update.sv:77: 'read_count_q <= 5'd24' stuck at 1 in 'assign
        tap_read_cycle = read_active_q && !read_count_q[0]', in the logic of
        u_upd.tap_read_cycle
    rtl/dorado_update.sv:163: u_cfg.step_q[0] stuck at 0 in '6'(amount) +
        6'd13', in the logic of u_upd.g_slice[1].delta_i_q

Each is reproduced as a patch that ``patch -p1`` applies to a copy holding
``rtl/``. Sign-off mutates one use of the inlined ``round_sum``, so the step
mask patch adds a copy of the function (``round_sum_mutant``) with bit 0 of
the shift amount at 0 in the overflow mask, and slice 1's in-phase step
alone calls it. The patches are listed below.

======================================================  ==================================
Patch                                                   Mutant
======================================================  ==================================
``tests/cases/mutant_tap_read_cycle.patch``             tap read window bound stuck at 1
``tests/cases/mutant_step_mask.patch``                  STEP bit 0 at 0 in the overflow
                                                        mask, slice 1 in-phase
``tests/cases/mutant_step_shift.patch``                 STEP bit 0 at 0 in the shift of
                                                        the sum, slice 1 in-phase (twin)
======================================================  ==================================

2 Run 95: the step mask mutant
===============================

2.1 Reason
----------

For an odd ``STEP`` the mutant's mask starts at bit ``STEP + 12`` of the
biased sum instead of ``STEP + 13``, so it clamps every shifted sum that
needs 14 bits but not 13. With v the shifted sum, the cases are listed
below. ``STEP`` 19 falls under the same table. The RTL's mask then holds
bit 32 alone, which never differs from the sign, and the mutant's holds
bits 31 and 32.

=========================  ============  ============  ===========================
Shifted sum v              RTL step      Mutant step   New tap, old tap h
=========================  ============  ============  ===========================
-4096 to 4095              v             v             equal
4096 to 8191               v             8191          2047 in both (h + v >= 2048)
-8192 to -4097             v             -8192         -2048 in both (h + v <= -2049)
outside 14 bits            clamp         clamp         equal
=========================  ============  ============  ===========================

The reason given in the verification datasheet therefore holds. The value
stored in slice 1's ``delta_i_q`` does differ, so a register by register
comparison of the slice must fail there. A scratch copy of the proof
wrapper below with the rounded step as its output, in place of the new tap,
was refused by the equivalence tool (not equivalent, exit 1), with a
witness at ``STEP`` 19.

2.2 Proof
---------

``make step-mask-proof`` runs two steps. ``scripts/step_reads.py`` first
checks that ``delta_i_q`` is named on exactly three lines of the RTL, its
declaration, its load from ``round_sum(acc_rdata[s][63:32], bias_q, step)``
and ``new_i = sat12(15'(old_i) + 15'(delta_i_q))``. The equivalence tool
then compares two builds of ``tests/cases/tap_step_path.sv``, which computes
that new tap from a free sum, bias, ``STEP`` and old tap. The reference
takes ``sat12`` and ``round_sum`` as they stand in ``rtl/dorado_update.sv``,
and the netlist is the synthesis (250 cells) of the same wrapper with the
patch's ``round_sum_mutant``. The wrapper has 82 inputs and no register,
so its 12 output bits are compared as functions of all inputs. The verdict
was equivalent (exit 0), with the proof's certificate accepted by the
tool's own checker, and the target printed::

    pass step_reads: delta_i_q is declared, loaded and read by new_i alone
        (dorado_update.sv:222, dorado_update.sv:227, dorado_update.sv:243)
    pass step_mask: the new tap of tests/cases/mutant_step_mask.patch
        equals the RTL's for every input

The proof shows that for every 32-bit sum, 33-bit bias, 5-bit ``STEP`` and
12-bit old tap the mutated step gives the same new tap as the RTL's. The
bias is free, so the proof does not rest on ``bias_q`` following ``STEP``.
The patch changes nothing but the load of slice 1's ``delta_i_q``, and
``new_i`` is its only reader, so from any start state common to both
designs every other register, and every port, carries the same value at
every edge. The link between the wrapper and the slice is the exact line
match of ``scripts/step_reads.py``, which fails when either line changes.

Both twins were refused, as listed below.

=======================  ========================================  ====================================
Target                   Input                                     Outcome
=======================  ========================================  ====================================
``step-mask-proof-bad``  ``tests/cases/mutant_step_shift.patch``   not equivalent (exit 1), 12 of 12
                                                                   output bits differ
``step-reads-bad``       ``tests/cases/step_second_reader.sed``,   ``FAIL step_reads: delta_i_q is
                         ``delta_i_q`` also read by ``new_q``      named on 4 lines``
=======================  ========================================  ====================================

Each proof took under a second.

2.3 Lockstep
------------

``make mutant-lockstep`` runs every bench run on the slice and a patched
copy side by side (``tests/cases/mutant_lockstep.sv``), with the
testbench's own stimulus and checks on the unmutated outputs. Every output
bit of the copy is compared at every edge after the first reset. For the
step mask mutant all 12 runs passed, 154,250 edges with no difference. The
twin ran the workload on the shift mutant, and 2,864 of its 21,458 edges
differed. The testbench alone catches that mutant in ``saturation``.

3 Run 96: the tap read window mutant
=====================================

3.1 Reason
----------

The mutant adds tap reads at read counts 26, 28 and 30, which are the
engine's write cycles of words 0, 1 and 2. The lane enables the bank for
the write in those cycles, and its address mux takes the engine's address
for a read or a write alike, so ``tap_ce_q``, ``tap_we_q`` and
``tap_addr_q`` are the same as the RTL's from every state that a reset
reaches. The bank's pins do not change. The lane does record the read,
however. ``side_access_q`` and ``side_return_q`` pulse, and each lane's
``side_word_q`` is loaded at the ends of counts 28, 30 and 32 with the
bank's output, which holds the last word read, often a filter read. The
datasheet's reason names the engine as the only reader of that word. There
is a second reader, the packet path, which returns a tap read and merges
the half word of a tap write from it. Both readers are listed below with
the load that precedes each use.

=====================  ===========================  ====================================================
Reader                 Use                          Own load before the use
=====================  ===========================  ====================================================
Update engine,         counts 13 to 28 of a         read at count 10, in ``side_word_q`` from count 13;
old tap                window                       a grant needs ``window_active_q`` at 0, so windows
                                                    start 32 edges apart or more
Packet read response,  phase 1 after admission      read in phase 14, in ``side_word_q`` from phase 1;
packet tap write                                    a packet needs ``update_busy`` at 0, which holds up
                                                    to count 41, so its load is at count 48 or later
                                                    of the last window
=====================  ===========================  ====================================================

The stale word stays in ``side_word_q`` from count 29 until the next load,
and no reader uses it before its own load. The reason holds, with the
packet reader added.

Outside the states that a reset reaches the bank's pins can change. With
``read_count_q`` at 26, 28 or 30 and the write sequence idle, the mutant
adds a bank read. Only a start without a reset has that state, and the
reset clear rewrites every tap word.

``make mutant-lockstep`` ran all 12 bench runs on this mutant as well, with
154,250 edges and no difference at any port. A scratch copy of the lockstep
wrapper that also compared lane 0's ``side_word_q`` found it different in
10,792 of the workload's 21,458 edges, so the mutant is active in those
runs.

3.2 Proof attempts
------------------

``make tap-read-proof`` synthesizes the patched RTL (28,547 cells and 6,870
registers, against 28,652 and 6,870 for the RTL) and compares it with the
RTL by the job of ``make equiv``, then again from the end of a 4-edge
reset, with registers that the reset leaves unset chosen after it. Run 96
used a copy of the synthesis script at 4 threads, whose netlist was the
same, byte for byte, at 2 threads, and a 900 s budget for each job. The
outcomes are listed below, with two scratch runs made before the target
was written and a control run of the unmutated RTL's synthesis.

===============================================  ================================================
Job                                              Outcome
===============================================  ================================================
``make equiv``'s job, run 96                     no answer (exit 2) after 514 s, no relation
                                                 found between the registers
From reset, unset registers chosen after it,     no answer (exit 2), budget used up at 653 s
run 96
``make equiv``'s job, scratch                    no answer (exit 2) after 510 s, no relation
                                                 found between the registers
From reset, unset registers fixed, scratch       no answer (exit 2), budget used up at 662 s
Unmutated RTL's synthesis, ``make equiv``'s      equivalent (exit 0) in 8 s
job, scratch
===============================================  ================================================

Every run without an answer reported that no port showed a difference and
that 40 points differed under its best pairing, among them lane 0's
``tap_ce_q`` and ``tap_addr_q``, which can differ only in states that no
reset reaches (section 3.1).

The tool proves a relation between the registers of the two designs. Here
``side_access_q``, ``side_return_q`` and ``side_word_q`` differ in states
that a reset reaches, and the ports stay equal only because every reader
loads ``side_word_q`` before its use. That rests on the engine's counters,
the scheduler's grant spacing and the packet admission together, and no
relation between pairs of registers expresses it. A smaller unit cannot
carry it either, since the grant spacing and the packet admission lie in
the scheduler. The bank's behaviour is not needed, because its pins are
the same in both designs from reset. The mutant stays a survivor, with the
reason of section 3.1 and the lockstep runs above.

4 Open items
============

The items below were not checked, or are checked only in part.

* The tap read window mutant has no proof. Its evidence is the reason of
  section 3.1 and lockstep simulation of the 12 bench runs, with the
  testbench's default seeds and the simulator's four-state start, compared
  from the first reset on.
* The step mask proof covers the wrapper. Its link to the slice is the
  line match of ``scripts/step_reads.py``, not a proof of the slice.
* The patches were written from sign-off's description of each mutant.
  They were not compared with sign-off's own mutated netlist, and no
  mutant draw was run again.
* ``make tap-read-proof`` fails by design until a proof is found, and it
  has no twin.
