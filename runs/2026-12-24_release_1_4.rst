.. ============================================================================
.. 2026-12-24_release_1_4.rst
.. Release 1.4 sign-off from one clean build
.. ============================================================================

==========================================================
Run 2026-12-24 K: Release 1.4 sign-off from a clean build
==========================================================

1 Whole sign-off with the release bars
======================================

Run K is one ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release`` in a
new clone of commit 2c5df2f with an empty build folder. It rebuilt the
three levels of Release 1.0 with the released scripts, both functional ECOs
of the top, the spare cells of Release 1.3 and the metal-only change of
Release 1.4. It ran the two released partitions and the two 1.3 partitions
side by side, then the tops of 1.0 to 1.4 three at a time, each on that one
build, then the project's checks of every release eight at a time.
``--release`` compares each run's main figures with ``runs/signoff.csv``
(the record check, within 2%). It took 3 h 0 min (07:31 to 10:32), with
the benches of section 5 and a check of continuous integration running
beside it in another build folder.

The final DEFs have the SHA-256 of run J for Releases 1.0 to 1.3
(f1d6fa78, 267164e7, 286946f2, d2f11d3c, 61800eab, 19edf25b, 8c69a49b and
bab30580), so no earlier release changed, and the 1.4 top's DEF has that of
the working build of run ECO6 (6ef13efe). The verdicts and the tally were:

.. code-block:: text

   SIGNOFF PASS irc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_lane_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sumas_irc: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS sumas_irc_link_losses: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS sumas_irc_slot_settings: 33 passed; not applicable: antenna
   SIGNOFF PASS sumas_irc_spares: 33 passed; not applicable: antenna
   SIGNOFF PASS sumas_irc_strobe_spacing: 33 passed; not applicable: antenna
   signoff: 0 of 49 runs and checks failed

The 1.4 run gave its frozen checks and goals as below:

.. code-block:: text

   frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree 0 changes
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0); nets_rerouted 30 (at most 30)
   rebuilt: views/sumas_irc_1.4 equal to build/handoff_1.4 (LEF, three Liberty models, two SDC)
   faults: slot_timer_flip_guard_1.4 printed '1.4 irc_slot_timer spacing: FAIL'
           slot_timer_running_reset_1.4 printed '1.4 irc_slot_timer idle: FAIL'
   setup/func/SS +99.5 ps, hold/func/FF +11.3 ps, IR 1.33 %, power 171.37 mW

2 Time and memory
=================

The phases of run K, from the files' times, are listed below against run
J. The tops ran three at once, since one top's sign-off with 4 threads
peaks at 14.0 GB of memory (the sum over its processes, sampled every 10 s
in a run of the 1.3 top beside other work).

============================================  ============  ============
Phase                                         Run J         Run K
============================================  ============  ============
rebuild of every level and release            10 min        11 min
partitions, four at once                      47 min        63 min
tops                                          3 h 36 min    1 h 52 min
                                              (4, in turn)  (5, 3 at once)
project checks                                20 min        5 min
whole run                                     4 h 53 min    3 h 0 min
============================================  ============  ============

The partitions took longer than in run J because the benches ran beside
them. Each round of tops took about 56 min, against about 52 to 60 min
for one top alone in run J.

3 Project checks
================

The project's checks passed on every release, 40 in all, eight at once.
On Release 1.4 they are the scan shift of the top's 24 chains (chain 22 of
702 flops with the two spare flops), four-state on the 1.4 copy's RTL and
on the final netlists, flat timing with the 1.3 partitions and the PHY (0
of 4 sessions failed), the floorplan targets, SLVT, the IR shares and the
top's spare check (210 spares, 14 used, 196 free, every register within
37.75 um of a cluster).

4 Continuous integration
========================

``make ci`` in a fresh clone of commit bdf96a1 with the recipe of commit
2c5df2f, on an otherwise idle machine, passed 13 of 13 steps in 540 s,
against 1,966 s for Release 1.3, which had been measured while run J used
the other cores. The steps now run side by side: the layout steps one after
another in one job, beside the design runs, four at once. The slowest step
sets the time:

.. code-block:: text

   == ci-design-sumas_irc (531 s)
   == ci-design-irc_solver (435 s)
   == ci-early-sumas_irc (232 s)
   == ci-early-irc_solver (110 s)
   == ci-design-eco-strobe_spacing (105 s)

``.ci/run`` on a clean clone of commit 760911e with an empty HOME passed
13 of 13 steps in 1,191 s while run K's partitions and the benches used the
rest of the machine.

5 Benches and hand-off
======================

``make bench THREADS=2`` in the working build at the same commit, beside
run K, ran every bench on the released RTL and on each release's copy in
both simulators, and passed. Verilator gave the summaries below, and the
event-driven simulator the same counts. The runs that fail as listed are
the slot timer's settings and random on Releases 1.0 and 1.1 and its
spacing on Release 1.3. Every run passes on the 1.4 copy, spacing
included.

.. code-block:: text

   verilator 1.3 sumas_irc: 12 passed, 0 failed, 0 failed as listed
   verilator 1.4 sumas_irc: 12 passed, 0 failed, 0 failed as listed
   verilator 1.4 irc_lane: 5 passed, 0 failed, 0 failed as listed
   verilator 1.0 tb_irc_slot_timer: 5 passed, 0 failed, 2 failed as listed
   verilator 1.1 irc_slot_timer: 5 passed, 0 failed, 2 failed as listed
   verilator 1.2 irc_slot_timer: 7 passed, 0 failed, 0 failed as listed
   verilator 1.3 irc_slot_timer: 7 passed, 0 failed, 1 failed as listed
   verilator 1.4 irc_slot_timer: 8 passed, 0 failed, 0 failed as listed
   simulator 1.4 irc_slot_timer: 8 passed, 0 failed, 0 failed as listed

``make handoff-1.4`` and ``make handoff-difference`` ran in the working
build of run ECO6, whose DEFs are those of run K. The 1.4 hand-off holds
42 files, its model check reported 0 of 12 sessions failed, and the largest
change of the top's model from Release 1.3 is 1.58 ps at SS and 0.84 ps at
FF (integration datasheet, section 15).

6 Not run or open
=================

Nothing is open for Release 1.4: its configuration gave SIGNOFF PASS with
the release bars and ``signoff/pending`` lists nothing for it. The slot
timer's runs settings and random still fail on the RTL of Releases 1.0 and
1.1, and spacing on that of Release 1.3, and stay listed. The model check
leaves ``scan_en`` untimed in both modes. The hand-off was not rebuilt in
run K's build folder; its figures come from the working build, whose DEFs
are those of run K byte for byte.
