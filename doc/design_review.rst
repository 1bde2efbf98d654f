.. ==========================================================================
.. design_review.rst
.. DORADO-2SB architecture review record
.. ==========================================================================

===============================
DORADO-2SB design review record
===============================

1 Scope
=======

The architecture of the slice, as the DORADO-2SB slice specification
datasheet describes it, was reviewed before design work against the targets
of the specification alone. Concrete cases were worked through it step by
step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design itself. Only faults that could be shown with a failing case are
recorded. The architecture was then fixed, and rows R12 to R14 come from a
further reading of the fixed architecture. Row R15 comes from the open
items of release 1.4 and was settled in release 2.2. A later change of the
architecture is reviewed in the same way and added here.

2 Findings
==========

Each finding is listed below with its failing case, its severity, the fix
now in the design (or the reason for none), the testbench run or layout run
that covers it, and the status of that run. Testbench runs are named as in
the testbench, and layout and sign-off runs by their number in the run
table. Every testbench run also passes in sign-off's bench check on the RTL
and in its gate-level simulation of the synthesized and the final netlist.
Whole sign-off runs have passed both since run 10, the latest being
release run 114 (commit 50453ba).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The FIR lane took the second tap of a word from the tap bank's output
       one cycle after the even read. By then the odd-cycle access (an update,
       or an idle cycle with ``ce_in`` low) had changed that output. Each
       product with odd k was wrong.
     - high
     - The whole 48-bit word is registered after each even read, and the
       two-tap select stands behind that register.
     - ``tap_select`` (adaptation off, a distinct non-zero value in each
       tap), ``workload`` (updates on the odd cycles)
     - passes on RTL
   * - R2
     - After a write of ``GROUP``, ``BLOCK`` or ``MODE`` the eight blocks of
       the group end in eight consecutive slots, but each update needs the
       odd cycles of two slots of each tap bank. About 16 kbit of final
       gradients had no place to wait.
     - high
     - The last vector of a block writes its sums into the accumulator like
       any other. The update engine reads them back in its read window
       (R12), two slots per channel, and the eight updates fit in the 24
       ungrouped slots of one rotation. A vector whose channel's update is
       not yet written waits at the filter entry (the interlock).
     - ``workload`` (a ``GROUP`` write, ``BLOCK`` = 16, round robin, 16
       cycles per vector held, bit-exact), ``interlock`` (grouped channels
       only)
     - passes on RTL
   * - R3
     - The kit's simulation models of the three macros cannot reproduce the
       reference model, because the tap bank's model ORs writes, the
       accumulator bank's has the pins of a single-port memory and the
       overlap buffer's is empty.
     - medium
     - One behavioural model per macro, with the Liberty pins and plain
       writes, serves the RTL and the netlist simulations. The write mask is
       tied to all ones.
     - all testbench runs on RTL, and sign-off's netlist simulations from
       random memory contents
     - passes on RTL and in sign-off's gate-level simulation of the final
       netlist since run 10; latest run 90
   * - R4
     - Choosing the lane count whose cell count lies closest to 50,000 could
       choose two lanes, at 32 cycles a vector and 42 cycles of latency,
       which halves the chip's 3 GHz.
     - medium
     - ``LANES`` is fixed at 4. Two lanes miss the throughput and eight
       exceed the ports of the macros. A cell count far from 50,000 corrects
       the planned size instead.
     - ``workload`` (cycles per vector and latency against the
       specification's goals), cell count of the first synthesis in the run
       table
     - passes, 16 and 26 cycles in sign-off's bench figures (run 74, and
       run 89 for the tall derivative); cell count of the first synthesis
       in run 1
   * - R5
     - ``rst_n`` reached the handshake flip-flops two edges late. A
       vector could be accepted and an output delivered after reset had been
       sampled low.
     - high
     - ``in_ready``, ``ref_ready`` and ``out_valid`` are cleared straight
       from the port at the first edge that samples ``rst_n`` low, and no
       word is taken at that edge. The minimum reset length is stated
       in section 6 of the DORADO-2SB slice interface datasheet.
     - ``reset_mid`` (no transfer after that edge, an access in the first
       cycle after reopening), ``reset_min`` (minimum length from a random
       start state)
     - passes on RTL
   * - R6
     - Packet reads took no output credit, so with ``out_ready`` low the
       stream V1 V2 R1 R2 V3 lost or overwrote a word.
     - high
     - A read takes a credit from the same counter as the vectors, and the
       credit returns when its word leaves the port.
     - ``packets`` (``out_ready`` held low across reads between vectors),
       ``backpressure`` (the credits that reads and vectors share, timed at
       every edge)
     - passes on RTL
   * - R7
     - A registered copy of ``out_ready`` completed a transfer one cycle
       late, and words were duplicated or dropped.
     - medium
     - ``out_ready`` drives the output register's load enable through
       logic. Data and valid stay registered.
     - ``stalls`` (random ``out_ready``, each word once and in order),
       port budgets in the sign-off run
     - passes on RTL; port budgets met in sign-off since run 10, worst port
       slack +185.8 ps on ``out_ready`` (run 74), reproduced in run 90
   * - R8
     - The tap bank clear used only odd cycles and needed 512 cycles, but the
       ports reopened after 256, so channels 16 to 31 kept their old taps.
     - medium
     - The clear writes in each cycle, since no FIR read runs during it.
       The reopening edge is stated exactly in section 6 of the interface
       datasheet.
     - ``reset_min`` (first vector after reopening for channel 31), sign-off's
       netlist simulations from random start states
     - passes on RTL
   * - R9
     - The 56% utilization held only as the earlier figure counted it. The
       halos, and the pockets beside an overlap buffer at mid height, left
       the lane region near 80% at the start.
     - high
     - Utilization counts the core less the macros and their halos, which
       gives a core of about 17,840 um2. The overlap buffer moves to the
       south-west corner. The floorplan check reports this figure and
       sign-off's.
     - floorplan check in CI, placement run (congestion map and layout
       picture)
     - floorplan check passes in CI; start 56.4% by the specification's
       definition in run 74's own checks (55.5% in the tall derivative's
       run 89), both reproduced in run 90
   * - R10
     - With free-running macro clocks the macros' Liberty gives 36 mW, and
       sign-off adds the specified 15 mW on top. The drop analysis would
       see about 61 mW where far less was planned.
     - medium
     - Each memory wrapper gates its macro's clock with the access enable.
       The grid is sized for sign-off's power figure (about 37.6 mW,
       section 11 of the specification datasheet).
     - sign-off run (power, static IR drop, and the clock tree check that the
       gated macro branches still arrive early)
     - passes since run 10; run 74: 37.47 mW, drop 1.74% on ``VDD`` and
       1.66% on ``VSS``, macro clock lead 35.6 to 42.7 ps; run 89 (tall
       derivative): 37.29 mW, 2.37% and 2.81%, 37.0 to 45.4 ps
   * - R11
     - ``scan_en`` was held constant in both modes. Its tree was timed in
       neither, and sign-off rejects an inserted enable that keeps one value
       in every mode.
     - medium
     - Mode ``shift`` leaves ``scan_en`` free with its 4.0 ns input delay.
       Mode ``func`` holds it at 0.
     - sign-off run (timing in mode ``shift``), scan shift simulation
       through all 8 chains
     - passes since run 10; setup in mode ``shift`` +5,492.6 ps at SS (run
       74), +5,549.5 ps in the tall derivative (run 89); the project's scan
       shift simulation passes 256 bits through each of the 8 chains in run
       90
   * - R12
     - Mixed traffic of vectors a (grouped, last of its block), u
       (ungrouped) and b (grouped) in slots j, j + 1 and j + 2. The engine's
       grant looked only at the adapt stage, which holds u in slot j + 2, so
       the engine read the accumulators in that slot. The delayed gradient
       reads of b start inside slot j + 2, its filter slot, so both used the
       accumulator read port from then to the end of the slot.
     - high
     - The engine gets a 16-cycle window aligned with the gradient lanes'
       delayed reads, granted only when the vector filtered in that slot is
       not a grouped, adapted vector. In the case above the window opens in
       slot j + 1 and closes before the reads of b begin.
     - ``mixed_group``
     - passes on RTL
   * - R13
     - A rule that refused grouped vectors into the adapt stage while an
       update waited for the read port stalled round-robin traffic at each
       block end, to about 16.2 cycles per vector at ``BLOCK`` = 16. A vector
       held back from adapt would also miss its errors.
     - high
     - The rule is left out. The interlock and the packet drain are enough
       to keep the engine from starving, because a held vector leaves its
       filter slot empty.
     - ``workload`` (16 cycles per vector across block ends),
       ``block_sizes``, ``interlock``
     - passes on RTL
   * - R14
     - The pairing of buffered references after adaptation is switched off
       and on again was undefined, so the model and the testbench could not
       tell which reference a vector takes.
     - medium
     - Settled as follows. A write of ``MODE`` keeps the reference FIFO, and
       the n-th reference accepted since reset pairs with the n-th vector
       admitted with adaptation on (section 4 of the interface datasheet).
     - ``adapt_toggle``
     - passes on RTL
   * - R15
     - The interface datasheet gave no output FIFO depth, so the testbench
       could not time ``in_ready`` against the output side. A copy of the
       RTL whose input grant leaves out the credit term holds the word in
       its input register until a credit is free, loses nothing, and
       passed every run.
     - medium
     - Sections 5.1 and 5.2 of the interface datasheet state the five
       output credits, the edge at which ``in_ready`` is given again after
       a word leaves, and the edges at which ``ref_ready`` is 1. The
       testbench checks both rules at every edge of every run.
     - ``backpressure`` (output stopped from idle, one to five words out,
       words out two edges and one edge before a grant, reads and writes
       among vectors, random stall lengths), the planted fault
       ``tests/cases/fault_grant_no_credit.patch`` in all three sign-off
       configurations
     - passes on RTL (run 92); the planted fault fails ``backpressure``,
       ``packets``, ``starved`` and the reset runs in all three
       configurations (run 93)

3 Tall derivative
=================

The tall derivative's floorplan was reviewed in the same way before its
layout. Its two findings, T1 and T2, are listed below.

.. list-table:: Review findings of the tall derivative
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - T1
     - In a core 102.33 um wide the overlap buffer and the four accumulator
       banks leave about 35.6 um for the three channels that their pins
       face (63.8 um in the released block). At the released orientations
       the overlap buffer's 512 data pins lie within the accumulator
       banks' height, so about 520 wires would share a 12 um channel.
     - high
     - The overlap buffer stands at R180, its read pins above the
       accumulator banks, and the accumulator banks at R180 and MX, their
       data pins next to the gradient lanes. Three channels of 11.90, 11.90
       and 11.76 um.
     - Runs 79 and 80 (the tall derivative's run record): the first global
       route's overflow and the router's markers mapped over the south row
       for both candidates, and the placed pictures
     - no overflow or marker in the south row in either candidate (run
       80); the plan's orientations taken for 4.7% less global route wire
       and 12 ps more setup; its layout routed with 0 markers and signed off
       in run 89
   * - T2
     - The released core height turned into width gives 567.2 rows of
       0.27 um. Rounded up to 568 rows the die is 104.49 x 155.52 um,
       16,250 um2, over the released 16,228 um2.
     - low
     - 567 rows, die 104.49 x 155.25 um, 16,222 um2, 1.486:1.
     - Sign-off's ``die_area_um2`` goal in ``signoff/dorado_tall.toml``
       and the floorplan check's die area
     - 16,222 um2, goal passes in run 89 and release run 90

4 Paired tap bank derivative
============================

The paired tap bank derivative of the architecture plan, release 3.0
(section 15 of the specification datasheet), was reviewed once before its
layout, by one read across ordinary operation, limits and mode changes, and
the budgets, with the kit's macro views and the released scripts and RTL.
The plan was then fixed. Its four findings, P1 to P4, are listed below. Run
105 is the function sign-off of the derivative's RTL: the bench passed all
12 runs, the coverage passed, and the mutants passed with one survivor, the
known ``tap_read_cycle`` mutant of the update engine, which the derivative
shares with the released block (sections 7 and 9 of the verification
datasheet). Runs 107 and 108 laid out both arrangements, run 109 was the
first sign-off of the derivative's layout, and run 111 signed off and
recorded the same layout (commit d444aae).

.. list-table:: Review findings of the paired tap bank derivative
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - A first plan laid out two outlines, the released block's row outline
       and the tall derivative's, and took the better layout. The outline
       must be fixed at RTL freeze, and each outline fits a different chip,
       so a row chip could receive a block 50.76 um taller than its slot,
       with its pins on other edges.
     - high
     - The derivative serves the column chip alone. Its outline (die
       104.49 x 155.25 um, core 102.33 x 153.09 um) and its pin places are
       release 2.1's, fixed at the derivative's RTL freeze before the first
       layout, and only macro arrangements inside that outline are compared
       (P2).
     - The frozen pin check against release 2.1's places: sign-off's
       frozen check of pins, pin order and outline against ``make
       VARIANT=tall``'s layout (``[frozen]`` in
       ``signoff/dorado_paired.toml``), and sign-off's ``die_area_um2``
       goal in ``dorado_paired``
     - frozen check passes in run 111 with no change of pins, pin order
       or outline against release 2.1's layout; die area 16,222 um2, goal
       passes in run 111. Run 109 could not read the frozen start, release
       2.1's DEF with its 64-bit tap banks, which sign-off now reads
       without them and without nets
   * - P2
     - In the row outline a paired bank with its halos needs 88 um of
       height and an accumulator bank under it 37.6 um more, 125.6 um
       against the core's 102.33 um. Beside the accumulator row, the centre
       between the paired banks holds 3,401 um2 of synthesized lanes,
       register file and update engine in about 4,400 um2 of rows, about
       100% by the end of the flow, at a whole-block start near 57%. Only
       M6 crosses a bank from west to east.
     - high
     - The row outline is ruled out, which is why the derivative serves the
       column chip (P1). The tall core stacks the paired banks over the
       accumulator row with about 27 um to spare. Buses that cross a bank
       are counted against its M6 tracks.
     - Placement and global route of both macro arrangements inside the
       outline (runs 107 and 108): the paired banks facing one middle
       channel of the four FIR lanes, or facing out toward a channel on
       the west and one on the east; overflow, wire, worst paths and the
       congestion map compared
     - both arrangements routed with 0 markers (runs 107 and 108);
       arrangement 1 taken with 0 overflow after repair against 24 gcells
       on M6, 17% less global route wire and 5.6% and 9.4% of the banks'
       M6 tracks against 57.7% and 66.4%
   * - P3
     - A packet write of one tap loaded only its own lane's write register,
       so the paired bank wrote the other lane's stale register into the
       other half. Writing channel 2's h[0][0][0] as A and then channel 3's
       h[0][1][0] as C left channel 3's h[0][0][0] at A, and its next
       vector was wrong.
     - medium
     - A packet tap read or write selects both lanes of the pair. The
       addressed lane merges the packet's tap into its half, and the other
       writes back the half that it has just read, so the whole 128-bit
       word is written and the other three taps keep their values.
     - The locked testbench's packet runs (run 105), the derivative run in
       lockstep with the released RTL on every bench run (run 106), and the
       planted fault ``tests/cases/fault_pair_no_writeback.patch`` (the
       other lane's write register not loaded), which must fail the bench
     - packet runs pass on RTL (run 105); lockstep equal at all 161,442
       edges, and its twin with the planted fault differs in ``packets``
       (run 106); the planted fault is caught by the bench in sign-off's
       faults check (run 111)
   * - P4
     - Synthesis reads one file list and takes no define, the layout's
       settings fix the macro masters after a variant's settings are read,
       and the floorplan checks expect four 64-bit banks, so shared scripts
       must change for the derivative. The tall layout was held to no
       digest and sign-off's record allows 2% drift, so such an edit could
       move it unseen.
     - medium
     - ``VARIANT=paired`` selects the derivative's own file list
       (``rtl/paired/files.f``) for synthesis, its layout settings
       (``flow/paired.tcl``, which names the macro masters) and sign-off's
       design file (``design_paired.json``) alike. ``make VARIANT=tall`` is
       held to a committed digest of release 2.1's DEF (run 89's).
     - ``make base``, the base netlist check and a new digest check of
       ``make VARIANT=tall``'s DEF against run 89's, in ``make signoff``,
       each with a twin seen to fail
     - on the build of commit d444aae, after the changes to the shared
       scripts, ``make base`` equals release run 75's DEF, the base netlist
       equals the synthesis of the released RTL, ``make VARIANT=tall``
       equals run 89's DEF, and the moved cell of ``check-tall-bad`` is
       refused; release runs 112 and 114 (commits 1819a0d and 50453ba)
       repeated all four, with
       the base netlist's and the base's twins in CI

5 Status
========

Every finding of sections 2 and 3 is covered by a run that passes. The
testbench runs named above have passed on the RTL since commit d71ec5b, in
the simulator and in sign-off's bench check. The first whole sign-off run
to pass, run 10 of release 1.0, covered the layout findings: timing in
both modes on extracted parasitics, the port budgets, power, static drop,
and the netlist simulations on the routed netlist. The project's scan shift
simulation, one of its own checks after each sign-off run, first passed on
that layout. Each release run since has passed both again, the latest
being release run 114 (commit 50453ba) in all four sign-off
configurations. The figures in the table are those of run 74 for the
released block and run 89 for the tall derivative, which runs 90, 104, 112
and 114 reproduced.

Every finding of section 4 is now covered. P1 rests on run 111's frozen
check and die area goal, P2 on runs 107 and 108, P3 on runs 105 and 106
and run 111's faults check, and P4 on the digests and their twin on the
build of commit d444aae. Release runs 112 and 114 repeated all of them from a clean
clone: the frozen check, the die area goal and the faults check in the
derivative's sign-off, the base, release 1.4 and tall digests, and the
tall digest's twin. The derivative's figures are those of run 111, which
runs 112 and 114 reproduced.
