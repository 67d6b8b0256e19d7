.. ============================================================================
.. 2026-12-24_release_1_5.rst
.. Release 1.5 sign-off from one clean build
.. ============================================================================

==========================================================
Run 2026-12-24 L: Release 1.5 sign-off from a clean build
==========================================================

1 Whole sign-off with the release bars
======================================

Run L is one ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release`` in a
new clone of commit 420be8c with an empty build folder. It rebuilt the
three levels of Release 1.0 with the released scripts, both functional ECOs
of the top, the spare cells of Release 1.3, the metal-only change of
Release 1.4 and the threshold-voltage swap of Release 1.5 at every level.
It ran the six partitions' configurations side by side, then the tops of
1.0 to 1.5 three at a time, each on that one build, then the project's
checks of every release eight at a time. ``--release`` compares each run's
main figures with ``runs/signoff.csv`` (the record check, within 2%).

The final DEFs have the SHA-256 of run K for Releases 1.0 to 1.4
(f1d6fa78, 267164e7, 286946f2, d2f11d3c, 61800eab, 19edf25b, 8c69a49b,
bab30580 and 6ef13efe), so no earlier release changed, and the 1.5 DEFs
have those of the working build of run ECO7 (2be9490c lane, be3f2648
solver, 424ca689 top), with the same 760, 4,234 and 83 swaps.

2 Verdicts
==========

Ten of the twelve configurations passed with the release bars on that one
build, every earlier release's among them:

.. code-block:: text

   SIGNOFF PASS irc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_lane_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_lane_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL irc_solver_leakage (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sumas_irc: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS sumas_irc_link_losses: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS sumas_irc_slot_settings: 33 passed; not applicable: antenna
   SIGNOFF PASS sumas_irc_spares: 33 passed; not applicable: antenna
   SIGNOFF PASS sumas_irc_strobe_spacing: 33 passed; not applicable: antenna
   SIGNOFF FAIL sumas_irc_leakage (not signed off): 28 passed; failed: power, ir, levels, goals, record; not applicable: antenna

The 1.5 top passed its frozen check (27 of 27 items, every routing and via
layer included), its rebuilt views, its three faults and its timing, with
the partitions of Release 1.5. The partitions took 1 h 12 min, six at
once, and the two rounds of tops about 1 h 5 min each.

3 What failed, and why
======================

``irc_solver_leakage`` failed its record check alone: ``runs/signoff.csv``
held the solver's 1.5 timing, power and area figures but not its bench
figures, since they had been recorded with ``--only`` and those checks
alone. Its 29 other checks passed, frozen, goals and faults included:

.. code-block:: text

   FAIL  record       13 of 14 items passed, 0 s
         fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_join_lead_cycles, bench_latency_cycles, bench_symbol_cycles

The missing rows of the solver and of the top were recorded with
``signoff run ... --only bench --record`` (commit d4fa22c, the bench
figures 27,648, 13 and 39,321 as in every release). The clone of run L was
moved to that commit, which changes only that file and documents, and the
solver's configuration was run again with the release bars on run L's
build, into its own folder of sign-off results. That folder is the one
that the 1.5 top reads for the solver's report, and the top's run, which
started meanwhile in the second round, found it emptied: its power and IR
checks stopped with ``there is no file
build/signoff/irc_solver_leakage/report.json``. Its other checks passed.

Each of the top's failures names that missing file: ``levels``, ``power``
and ``ir`` read it, ``goals`` then had no ``leakage_power_mw`` to judge,
and ``record`` no ``power_mw``. The rerun of the solver had passed 22
checks, frozen and slack among them, when the work stopped with run L's
project checks still running; neither finished, and their results are not
claimed here.

4 Open
======

The 1.5 top's whole run with the release bars, on run L's build after the
solver's, has not been made, so Release 1.5 is not yet signed off as a
whole. Its own figures stand in the runs record of the change (run ECO7).
