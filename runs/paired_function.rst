.. ==========================================================================
.. paired_function.rst
.. Function sign-off and lockstep of the paired tap bank derivative
.. ==========================================================================

===========================================================
Runs 105 and 106: the paired derivative's RTL before layout
===========================================================

1 Change
========

The paired tap bank derivative of release 3.0 (``dorado_paired``) keeps
its taps in two 256 x 128 banks (``fakeram_256x128``) in place of four
256 x 64 ones. Lanes 2b and 2b + 1 share bank b, stream 2b in bits 63:0
and 2b + 1 in bits 127:64. A packet tap read or write of one lane selects
both lanes of the pair. The addressed lane merges the packet's tap, and
the partner writes back the half that it has just read (review finding
P3). The derivative's own RTL is ``rtl/paired/`` (its top, its FIR lane
and the paired bank); the other files are the released block's, whose RTL
(``rtl/files.f``) is release 2.0's, unchanged since.

Run 105 is the function sign-off of the derivative's RTL. Run 106 runs it
in lockstep with the released RTL on every bench run, with a planted
fault as its twin. The runs are listed below.

===  ===========  ====================================================================
Run  Commit       Work
===  ===========  ====================================================================
105  (pre)        ``signoff run signoff/dorado_paired.toml --only
                  lock,design,bench,coverage,mutants``, first try: design failed
105  e5cdd18      the same into ``build/signoff/paired_function``: SIGNOFF PARTIAL
106  7cfcb08      ``make paired-lockstep`` and ``make paired-lockstep-bad``
106  7cfcb08      scratch copies: port faults on the released side, the tap read
                  window mutant on the derivative, the fault on every run
===  ===========  ====================================================================

2 Run 105: function sign-off
============================

The first try ran on the working copy before commit e5cdd18. Its 22 input
digests equal those of commit e5cdd18, but ``flow/paired.tcl`` did not yet
exist, and the design check failed on that file alone (``fail files: 1
named files do not exist: flow/paired.tcl``). Bench, coverage and mutants
passed. Run again on commit e5cdd18, it ended SIGNOFF PARTIAL, with every
selected check passing, in 74 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 17 s
    PASS  mutants      2 of 2 items passed, 73 s
            note: survivor 95 (control): rtl/dorado_update.sv:77:
            'read_count_q <= 5'd24' stuck at 1 in 'assign tap_read_cycle =
            read_active_q && !read_count_q[0]', in the logic of
            u_upd.tap_read_cycle
    SIGNOFF PARTIAL dorado_paired (not signed off): 5 passed; not run: ...

The figures of ``report.json`` are listed below against run 92, the last
function run of the released RTL.

==========================  ========================  ==========================
Figure                      Run 92, released RTL      Run 105, derivative
==========================  ========================  ==========================
Bench runs passing          13 of 13, in 12 entries   13 of 13, in 12 entries
Lines covered               505 of 505                506 of 506 (100%)
Branches covered            194 of 212 (91.5%)        196 of 214 (91.589%)
Mutants, all                30 of 30 caught           30 of 30 caught (100%),
                                                      2 equivalent, 1 set aside
Mutants, control            19 of 20 caught           19 of 20 caught (95%),
                                                      1 equivalent, 1 survivor
``workload`` figures        16 cycles, 26 cycles      16 cycles, 26 cycles
==========================  ========================  ==========================

The 18 branches left uncovered are the released block's 18, the two of the
FIR lane now at ``rtl/paired/dorado_fir_lane.sv`` lines 174 and 180 (the
loads of the gated ``second_tap_q`` and ``side_word_q``, whose clock has
the same enable); the derivative counts one line and two branches more.
Ten of the 54 drawn mutants lie in ``rtl/paired/``, and all
ten were caught. Seven more were set aside by rule and redrawn. Every
verdict equals the first try's; only mutant 106 was named for another
run (``mixed_group`` here, ``tap_select`` in the first try).

2.1 The survivor
----------------

The one survivor is mutant 95 of the control draw, the tap read window
bound of ``rtl/dorado_update.sv`` stuck at 1, the same mutant of the same
shared file as the released block's survivor (run 96); the file is
unchanged since release 2.0. The reason given for it (the surviving
mutants run record, section 3.1) rests on the lane's bank port and on the
readers of ``side_word_q``. In the derivative the lane's ``tap_ce_q``,
``tap_we_q`` and ``tap_addr_q`` are the released lane's, line for line, so
the mutant leaves the paired bank's pins as they are. The derivative adds
a third reader of ``side_word_q``: a partner lane writes it back into its
half on a packet tap write. Its load is the packet's own read in phase 14,
which selects both lanes of the pair, so that reader, too, loads the word
before it uses it, and the reason holds with it added.

A scratch copy of ``make paired-lockstep`` with
``tests/cases/mutant_tap_read_cycle.patch`` applied to the derivative ran
all 12 bench runs beside the released RTL: 161,442 edges, no difference at
any port, and every run printed BENCH PASS. Lane 0's ``side_word_q``
differed from the released slice's at 10,792 of the ``workload`` run's
21,458 edges and at 3,016 of the ``packets`` run's 13,251, so the mutant is
active, and at none with the unmutated derivative. The mutant stays a
survivor of the derivative, as it is of the released block, with no new
one.

3 Run 106: lockstep with the released RTL
=========================================

``make paired-lockstep`` (``scripts/paired_lockstep.mk``) runs each of
``design_paired.json``'s 12 bench entries in the simulator, with
``tests/cases/paired_lockstep.sv`` standing in for the top. The
derivative drives the bench, its sources unchanged but for the top's name
(``dorado_paired``), and the released RTL, copied with every module name
ending in ``_rel``, runs beside it on the same inputs. All seven outputs,
113 bits with ``in_ready`` and ``ref_ready``, are compared at every edge
after the first reset. Every run passed with BENCH PASS and no
difference, as listed below, in 3.4 s in all.

=========================  ===============  =========
Run                        Edges compared   Differed
=========================  ===============  =========
``workload``               21,458           0
``stalls``                 18,469           0
``packets``                13,251           0
``interlock``              5,778            0
``block_sizes``            6,674            0
``saturation``             10,626           0
``tap_select``             13,296           0
``mixed_group``            15,250           0
``adapt_toggle``           8,034            0
``starved``                6,285            0
``reset_min+reset_mid``    34,999           0
``backpressure``           7,322            0
Total                      161,442          0
=========================  ===============  =========

``make paired-lockstep-bad`` applies
``tests/cases/fault_pair_no_writeback.patch`` to the derivative and runs
``packets``, and passed::

    LOCKSTEP differ at 3965000 in out_data: paired 0400000001a00000000247a9f0100,
        released 0400000001a000000003036454100
    pass paired_lockstep_bad: fault_pair_no_writeback packets, compared 4017
        edges, 64 differed

Only ``out_data`` differed, and the bench failed at the same edge
(``BENCH FAIL packets edge 3965: output 73 (accepted at edge 3957)
mismatch``, stopped after five errors). A scratch probe compared the two
copies' tap words at every edge: the first to differ was lane 0's word at
address 0, two edges after a packet write of lane 1 at address 0, so the
partner lane wrote its stale register into its half, the fault of finding
P3. The fault failed the bench and differed in all 12 runs of a scratch
copy, and sign-off's faults check (``--only faults``, a scratch run) caught
it in ``workload`` at edge 2463.

Three scratch faults on the released side alone, where the bench cannot
see them, show that the comparison holds ``in_ready`` and ``ref_ready``.
They are listed below.

=============================================  ================  =====================================
Change to the released copy                    Run               Differed
=============================================  ================  =====================================
``in_ready = in_ready_q && !in_valid``         ``backpressure``  228 of 7,322 edges, ``in_ready``
                                                                 alone; BENCH PASS
``ref_ready = ref_ready_q && !ref_valid``      ``starved``       92 of 6,285 edges, ``ref_ready``
                                                                 alone; BENCH PASS
``tests/cases/fault_grant_no_credit.patch``    ``backpressure``  1,367 of 7,322 edges, the first at
                                                                 edge 805 in ``in_ready``, where run
                                                                 93's bench first failed
None (control)                                 ``workload``      0 of 21,458 edges
=============================================  ================  =====================================

``make -k ci`` on commit e5cdd18 with both new targets added took 488 s.
Every target passed but ``check-signoff-files``, which fails on commit
e5cdd18 already, on seven files of ``signoff/dorado_paired.toml`` that no
prerequisite of ``make signoff`` builds yet.

4 Open items
============

* The lockstep runs use the bench's default seeds and the simulator's
  four-state start, compared from the first reset on, at RTL only.
  ``scan_out`` is tied to 0 in both RTLs, so its comparison is empty until
  the chains are stitched.
* Section 7 of the verification datasheet does not yet name the partner
  write-back as a reader of ``side_word_q`` (section 2.1).
* ``check-signoff-files`` fails in ``make ci`` until ``make signoff``
  builds the derivative's layout and views.
