.. ============================================================================
.. 2026-12-25_release_1_6.rst
.. Release 1.6 sign-off in a clean checkout
.. ============================================================================

============================================================
Run 2026-12-25 M: Release 1.6 sign-off in a clean checkout
============================================================

1 Whole sign-off with the release bars
======================================

Run M is one ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release`` in a
clone of commit abeea08. It rebuilt the three levels of Release 1.0 with
the released scripts, both functional ECOs of the top, the spare cells of
Release 1.3, the metal-only change of Release 1.4, the threshold-voltage
swap of Release 1.5 and the functional change of Release 1.6 at the solver
and the top. It ran the seven partitions' configurations three at a time,
then the tops of 1.0 to 1.6 three at a time, each on that one build, then
the project's checks of every release eight at a time. ``--release``
compares each run's main figures with ``runs/signoff.csv`` (the record
check, within 2%).

The build folder began empty for an earlier call of that command, in a
clone of commit 69f7353, which laid out every level of every release and
then lost a partition's sign-off run to the kernel's out-of-memory killer
(section 4). Its layouts were kept: the two later commits change only the
1.6 bench patch, the Makefile's sign-off target and documents, and each
stage is made again only when the content of its inputs changes. The final DEFs have the SHA-256
of run K for Releases 1.0 to 1.4 (f1d6fa78, 267164e7, 286946f2, d2f11d3c,
61800eab, 19edf25b, 8c69a49b, bab30580 and 6ef13efe), those of run ECO7
for Release 1.5 (2be9490c lane, be3f2648 solver, 424ca689 top), and those
of run ECO8 for Release 1.6 (8d66d1c7 solver, 2e163883 top, the lane
2be9490c of 1.5).

2 Verdicts
==========

Every one of the 14 configurations passed with the release bars on that one
build, and so did the 71 project checks of every release: the last line of
the call is ``signoff: 0 of 85 runs and checks failed``, after 183 min 49 s
from 11:29 (the layouts' stages and the partitions until 12:21, the tops until 14:29,
three at a time, and the checks, eight at a time, the last 4 min).

.. code-block:: text

   SIGNOFF PASS irc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_lane_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_lane_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver_pin_faults: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sumas_irc: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS sumas_irc_link_losses: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS sumas_irc_slot_settings: 33 passed; not applicable: antenna
   SIGNOFF PASS sumas_irc_spares: 33 passed; not applicable: antenna
   SIGNOFF PASS sumas_irc_strobe_spacing: 33 passed; not applicable: antenna
   SIGNOFF PASS sumas_irc_leakage: 33 passed; not applicable: antenna
   SIGNOFF PASS sumas_irc_pin_faults: 33 passed; not applicable: antenna
   signoff: 0 of 85 runs and checks failed

This settles the Release 1.5 solver and top runs that run L left open:
``irc_solver_leakage`` passed its record check (17 of 17 items) and
``sumas_irc_leakage`` its power, IR, levels, goals and record checks, with
its frozen check (27 of 27 items) and its three faults. Release 1.6 passed
at every level: the solver's configuration with its frozen tables and exact
cell goals, the top's with its levels check reading the 1.5 lane's and the
1.6 solver's reports, its goals (10 of 10, 354 cells added at least and at
most) and its seven faults, each failing the run that it names
(guard_reset, spacing and idle of the slot timer, floor_hold, core_reset
and link_losses twice).

3 Figures
=========

The 1.6 figures below are read from this run's reports and check logs. They
are the figures of run ECO8, whose flat timing logs are equal to this run's
line for line, apart from file paths.

============================================  ==========================================================
Item                                          Release 1.6 in run M
============================================  ==========================================================
setup WNS at SS, sign-off                     lane +30.1 ps, solver +27.7 ps, top +55.9 ps
hold WNS, sign-off                            lane +11.5 ps, solver +10.2 ps, top +12.9 ps
power at the workload, TT                     top 171.33 mW, lane 18.05 mW, solver 37.38 mW
static IR drop                                top 1.33% ``VDD``, 1.26% ``VSS``; lane 0.57%, solver 0.37%;
                                              1.853% at most, a lane and the top added; PHY rail 0.22%
coverage, lines and branches                  lane 100%, 100%; solver 100%, 100%; top 99.9%, 99.9%
mutants caught, all and control draws         lane 100%, 100%; solver 100%, 90%; top 100%, 95%
flat timing across the levels and the PHY     setup +14.0 ps at SS, hold +12.4 ps at FF, 0 of 4 sessions
                                              failed
scan shift                                    24 chains of 15,220 flops at the top, 4 and 4 in the lane
                                              and the solver, every chain whole
SLVT share                                    0 of 99,960 cells
spares                                        lane 238 (1.64%), solver 868 (1.39%), top 210 (1.62%, 14
                                              used by Release 1.4), every register within reach
============================================  ==========================================================

Releases 1.0 to 1.4 gave the figures of run K, and the 1.5 lane and solver
those of run ECO7 (setup +30.1 and +17.7 ps); the 1.5 top gave setup
+48.0 ps, hold +11.3 ps and 171.26 mW.

4 Three calls before run M
==========================

- At commit af6784a, from an empty build folder, make stopped at once:
  ``No rule to make target
  'build/eco/leakage/irc_lane/irc_lane_latency_typical.rpt'``. The 1.6
  change carries the lane by copying all three latency reports of its
  newest layout, and only the slow one had a rule; a working build had
  the files from earlier runs. Commit 69f7353 names the typical and fast
  reports as outputs of the views session.
- At commit 69f7353, from an empty build folder, and at commit 5294286 on
  that folder, the target started the seven partitions' runs at once, four
  of them the solver's. In each, the kernel's out-of-memory killer ended
  one solver run (exit 137): ``irc_solver_pin_faults`` in the first, with
  the sign-off process at 5.3 GB resident while two Verilator builds of the
  bench ran beside it, and ``irc_solver_spares`` in the second, at 6.6 GB,
  with nothing else running. Both calls were stopped. The target now runs
  the partitions three at once (``SIGNOFF_PARTITIONS_AT_ONCE``, commit
  abeea08). In run M the memory in use peaked at 24.6 GB in the
  partitions' runs and 32.4 GB in the tops', of 47 GB, sampled every 30 s.

5 The top's mutant survivor of run ECO8
=======================================

The 1.6 top's draw in run ECO8 left ``u_solver.message_floor[9]`` stuck at
0 alive. No run of the top's list applied a held floor with bit 9 set: run
floor_hold applies 1,024 and 256, and its writes of 0x7FFFFF are those that
must not apply. Run partial_valid of the 1.6 copy now ends with zero
estimates applied at a floor of 512 (commit 5294286). Their zero pivots are
clamped with ``STATUS`` bit 2 as at the reset floor, and the weights stay at
zero; the reference model gives the same set and events at 512 and 1,024,
and no clamp at 0. In Verilator the run passed on the 1.6 copy in 362,800
cycles (its watchdog raised from 340,000 to 380,000) and failed on a copy
whose ``message_floor`` register drops bit 9:

.. code-block:: text

   [cycle 305622] check failed: status after zero estimates at a floor of 512: register 04 reads 00000000, expected 00000004 under mask 000001ff

In run M the 1.6 top's draw, the same 30 and 20 mutants, caught that
mutant in run partial_valid (``19,all,caught,test=partial_valid``) and
every other one of the all draw (30 of 30, 100%). The control draw keeps
mutant 92 (19 of 20, 95%), which takes the reset off the slot timer's
``running`` and shows only after 2^24 cycles without a strobe (integration
datasheet, section 11).

6 Open
======

- Releases 1.0 to 1.5 keep the four faults that Release 1.6 mends, and
  Releases 1.0 to 1.3 their slot timer faults (``signoff/pending``).
- The known survivors of the control draws stay: the top's mutant 92 and
  the solver's two (integration datasheet, section 11).
- The build folder of this run was begun empty for commit 69f7353 and kept
  for commit abeea08 (section 1); no call was made from an empty folder at
  abeea08 itself.
- Commit 048bfa2, after this run, changes only the specification's bench
  table. ``.ci/run`` passed on it in a clean clone with an empty home
  folder: 15 passed, 0 failed, in 343 s.
