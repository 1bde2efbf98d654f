.. ==========================================================================
.. signoff_inputs.rst
.. Files that sign-off reads and make signoff builds
.. ==========================================================================

===========================================================
Runs 77 and 78: the synthesized netlist that sign-off reads
===========================================================

1 Miss
======

Both sign-off configurations name the synthesized netlist
``build/synth/dorado.synth.v`` under ``[files]``, and the size, equiv,
gatesim and record checks read it. Since commit 0ead9f7 the layout starts
from the committed base netlist ``base/dorado.synth.v``, and no
prerequisite of ``make signoff`` built the synthesis any more. CI builds
the layout and runs the function checks but reads none of those four
checks' inputs, so it passed.

Run 77 was a clean ``make signoff`` of commit 6b8ec72, the head after
release 2.0, from a clean clone with an empty build folder, an empty HOME
and the lock in place. It took 40.6 minutes. The base came out equal to
release run 75's DEF (SHA-256 87d55390a0b85d7d), release 1.4's layout
equal to release run 66's, the tap twin was refused, and all 67 of the
project's own check lines and read-backs passed, with power 37.471 and
39.579 mW, setup +123.1 and +32.1 ps and hold +7.6 ps as in release 2.0.
Both sign-off runs failed on the missing file, in the same way at each
clock:

::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/synth/dorado.synth.v
    ERROR equiv        0 of 1 items passed, 49 s
    ERROR gatesim      12 of 13 items passed, 291 s
            error synth/build: files.synth: there is no file build/synth/dorado.synth.v
    FAIL  record       16 of 17 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL dorado (not signed off): 28 passed; failed: gatesim, size, equiv, record; not applicable: antenna, levels

Its build folder was not kept. The miss was reproduced on a clean clone
of 6b8ec72 with an empty build folder: sign-off's size check alone ended
``error run: files.synth: there is no file build/synth/dorado.synth.v``,
and ``make -n signoff`` listed no synthesis step (one at commit 2ed0a39).
Release 2.0 itself (commit c6100dd, release run 75) synthesized the RTL in
its ``make signoff`` and is not affected.

2 Fix
=====

Commit 2ed0a39 makes ``make signoff`` synthesize the RTL again and adds two
checks with their bad inputs.

* ``make check-base-netlist`` holds the committed base netlist to the
  synthesis that sign-off reads. ``scripts/check_base_netlist.py`` compares
  the two line for line after their leading comment lines (the base's two
  lines that name its release, the synthesis's one line that names the
  program that wrote it), and any other difference stops ``make signoff``
  before the layout. After a change of the RTL (``METAL_ECO = yes``) the
  base is held instead to release 2.0's sources synthesized again into
  ``build/base_resynth``, as ``make base-netlist`` does. ``make
  check-base-netlist-bad`` draws one NAND2 of the base as a NOR2 and is
  refused at line 70110.
* ``make check-signoff-files`` reads every sign-off configuration, with the
  files that it includes, and make's database. Each file under ``build/``
  that a configuration names must be a prerequisite of ``make signoff``,
  followed to the end, and each other file must be tracked by git. The
  DEF and the timing views, which come from the recipes of the final and
  views stages, get rules of their own. ``make check-signoff-files-bad``
  runs the check on commit 6b8ec72 and is refused for
  ``files.synth = build/synth/dorado.synth.v``.

CI runs all four. The check found one more miss while the tall
derivative's configuration was added: its files were named after the
``make signoff`` rule had been read, so they were no prerequisites.

3 Run 78
========

Run 78 was a clean ``make signoff`` of commit 2ed0a39, from a clean clone
with an empty build folder, an empty HOME and the lock in place. It took
3,596 s (60 minutes), beside layout runs and DRC draws of other work on the same machine. The results are listed below.

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Base netlist against the synthesis     equal after the header, 205,425 lines
Base layout                            equal to run 75's DEF (87d55390a0b85d7d)
Release 1.4's layout                   equal to run 66's DEF (6b718c0aa0cebaeb)
Patch step's tap twin                  refused (net11040, hold11461)
``signoff/dorado.toml``                SIGNOFF PASS, 32 checks
``signoff/dorado_1100.toml``           SIGNOFF PASS, 32 checks
Own check lines and read-backs         all 64 lines passed (32 at each clock)
=====================================  ==========================================

Every figure that sign-off measured equals release 2.0's record
(``runs/signoff.csv``, run 74) to the record's rounding in both
configurations: power 37.471 and 39.579 mW, wire length 286,487 um, 35,925
placed cells, die 16,228 um2 and the bench's 16 cycles per vector and 26
cycles of latency among them. Sign-off's slack check gave release 2.0's
setup of +123.1 and +32.1 ps and hold of +7.6 ps at FF, and the project's
own checks its clock-tree pin slew of 59.4 ps at ``clkbuf_leaf_3_clk/A``,
its hold buffers of 1.38% and its start utilization of 56.4%.
