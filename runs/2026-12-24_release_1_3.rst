.. ============================================================================
.. 2026-12-24_release_1_3.rst
.. Release 1.3 sign-off from one clean build
.. ============================================================================

==========================================================
Run 2026-12-24 J: Release 1.3 sign-off from a clean build
==========================================================

1 Whole sign-off with the release bars
======================================

Run J is one ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--release`` in a
new clone of commit aa4bf02 with an empty build folder. It rebuilt the
three levels of Release 1.0 with the released scripts, both functional ECOs
of the top, and the spare cells of Release 1.3 on the lane, the solver and
the 1.2 top. It ran every configuration with the release bars: the two
released partitions and the two 1.3 partitions side by side, then the tops
of 1.0, 1.1, 1.2 and 1.3, each on that one build; then the project's checks
of every release. ``--release`` compares each run's main figures with
``runs/signoff.csv`` (the record check, within 2%) and leaves the file as it
is. It took 4 h 53 min, with the benches and the hand-off of section 4
running beside it in the same clone. The final DEFs have the SHA-256 of run
I for Releases 1.0 to 1.2 (f1d6fa78, 267164e7, 286946f2, d2f11d3c and
61800eab), so no earlier release changed, and those of the working build
where the spares were placed for 1.3 (19edf25b lane, 8c69a49b solver,
bab30580 top; run ECO5 in the spare ECO's record). The verdicts and the
tally were:

.. code-block:: text

   SIGNOFF PASS irc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_lane_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sumas_irc: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS sumas_irc_link_losses: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS sumas_irc_slot_settings: 33 passed; not applicable: antenna
   SIGNOFF PASS sumas_irc_spares: 33 passed; not applicable: antenna
   signoff: 0 of 40 runs and checks failed

The three 1.3 runs gave their frozen checks and goals as below:

.. code-block:: text

   irc_lane_spares (release run, PASS): frozen pass, changes: ports 0 pins 0 pin_order 0 outline 0 placement 0 clock_tree 0 logic 0
      added 238, removed 0, resized 0, moved 0, nets rerouted 31; clock_tree: frozen.except allows 17 changes; logic: frozen.except allows 17 changes
      goals: cells_added/min 238 (at least 238); cells_added/max 238 (at most 238); cells_removed 0 (at most 0); cells_moved 0 (at most 0); nets_rerouted 31 (at most 159)
   irc_solver_spares (release run, PASS): frozen pass, changes: ports 0 pins 0 pin_order 0 outline 0 placement 0 clock_tree 0 logic 0
      added 868, removed 0, resized 0, moved 0, nets rerouted 130; clock_tree: frozen.except allows 62 changes; logic: frozen.except allows 62 changes
      goals: cells_added/min 868 (at least 868); cells_added/max 868 (at most 868); cells_removed 0 (at most 0); cells_moved 0 (at most 0); nets_rerouted 130 (at most 807)
   sumas_irc_spares (release run, PASS): frozen pass, changes: ports 0 pins 0 pin_order 0 outline 0 placement 0 clock_tree 0 logic 0
      added 210, removed 0, resized 0, moved 0, nets rerouted 26; clock_tree: frozen.except allows 15 changes; logic: frozen.except allows 15 changes
      goals: bench_symbol_cycles 27648 (at most 27648); bench_max_latency_cycles 13 (at most 16); bench_max_join_lead_cycles 39321 (at most 39321); cells_added/min 210 (at least 210); cells_added/max 210 (at most 210); cells_removed 0 (at most 0); cells_moved 0 (at most 0); nets_rerouted 26 (at most 142)

2 Project checks
================

The project's checks passed on every release. On Release 1.3 they are the
scan shift of the top's 24 chains and of each partition's four (the spare
flops on none of them), four-state on the 1.3 copy's RTL and on the
netlists of all three levels, flat timing (0 of 4 sessions failed; setup
+8.3 ps at SS and hold +11.0 ps at FF, as in Release 1.2), the floorplan
targets of all three levels with the spares left out of utilization, SLVT,
the IR shares (1.86% at most, a lane and the top added) and the spare
check of all three levels:

.. code-block:: text

   PASS spares/irc_lane/share: 26.3 um2 of spares over 1605.3 um2 of cells, 1.64 % (from 1 to 2)
   PASS spares/irc_lane/registers: 1511 registers, farthest u_mac_even.accumulator_i[13]$_DFF_P_ 18.33 um from cluster c000 (at most 20)
   PASS spares/irc_lane/control: 523 registers, farthest u_fetch.slot1_weight[29]$_DFF_P_ 9.99 um from cluster c000 (at most 10)
   5 passed, 0 failed
   spares irc_lane: PASS
   PASS spares/irc_solver/share: 95.8 um2 of spares over 6854.7 um2 of cells, 1.40 % (from 1 to 2)
   PASS spares/irc_solver/registers: 6922 registers, farthest u_gram.u_multiplier.imag_imag_low_low[3]$_DFF_P_ 15.78 um from cluster c000 (at most 16)
   PASS spares/irc_solver/control: 231 registers, farthest u_sequencer.kind[0]$_SDFFE_PP0P_ 7.79 um from cluster c034 (at most 8)
   5 passed, 0 failed
   spares irc_solver: PASS
   PASS spares/sumas_irc/share: 23.2 um2 of spares over 1435.8 um2 of cells, 1.61 % (from 1 to 2)
   PASS spares/sumas_irc/registers: 2227 registers, farthest u_estimate_stage.out_valid$_SDFF_PP0_ 37.75 um from cluster c001 (at most 40)
   PASS spares/sumas_irc/control: 461 registers, farthest u_reset_tree.lanes_high_stage2$_DFF_P_ 18.31 um from cluster c005 (at most 20)
   5 passed, 0 failed
   spares sumas_irc: PASS

3 Review findings of Release 1.2
================================

W1. With the bench's models of the solver and the ingress (interface,
sections 5 and 9.1), the slot timer of every release makes a second flip
for a strobe 1 to 3 cycles after a strobe that made a flip pending,
whenever the first flip has been applied by then. The counts below are
flips and ``STATUS`` bit 5 pulses for the second strobe, with the first
flip held 0 to 8 cycles (0 is a strobe between symbols):

==============  ===========================  ===============
Spacing k       D of 4 or less, 5, 6, 1000   Hold of the flip
==============  ===========================  ===============
1               2 flips, no bit              0
2               2 flips, no bit              0 or 1
3               2 flips, no bit              0 to 2
1 to 3          1 flip, no bit               longer holds
4 to 6          1 flip, a bit for D up to 6  any
==============  ===========================  ===============

The interface, section 9.11, now states that such a strobe makes no flip
and gets the outcome of section 9.7. The slot timer bench's run
``spacing``, added by ``eco/spares/tb.patch`` to the 1.3 copy, checks 210
cases (seven differences, five holds, spacings 1 to 6) against that
outcome, and fails on the slot timer of every release at its first case:

.. code-block:: text

   [cycle 348] check failed: flip_pending 1, expected 0
   BENCH FAIL

The run is listed in ``signoff/pending`` as
``bench-1.3-irc_slot_timer-spacing``. A mask of ``set_done`` for the three
cycles after a strobe that made a flip pending, tried in a scratch copy
only, made all eight runs pass in both simulators, and one that masked only
the flip failed with ``set_incomplete 0, expected 1``; it is the candidate
for the next release's metal-only change.

W2. Section 9.1 now names the flip's cycle by the pin and the clock edge.

W3. Each top configuration plants the slot timer's running-reset mutant in
its own release's copy and runs the idle run of that copy's slot timer
bench. By hand, each clean copy passed and each mutated copy failed:

.. code-block:: text

   verilator 1.0 tb_irc_slot_timer idle: pass / FAIL
   verilator 1.1 irc_slot_timer idle: pass / FAIL
   verilator 1.2 irc_slot_timer idle: pass / FAIL
   verilator 1.3 irc_slot_timer idle: pass / FAIL
   [cycle 16782224] check failed: idle after a reset in mid-count: set_cutoff rose

4 Benches and hand-off
======================

``make bench THREADS=2`` in run J's clone, beside its sign-off, ran every
bench on the released RTL and on each release's copy in both simulators.
Verilator gave the summaries below, and the event-driven simulator the same
counts; the runs that fail as listed are the slot timer's settings and
random on Releases 1.0 and 1.1 and its spacing on Release 1.3:

.. code-block:: text

   verilator 1.0 tb_sumas_irc: 10 passed, 0 failed, 0 failed as listed
   verilator 1.1 sumas_irc: 11 passed, 0 failed, 0 failed as listed
   verilator 1.2 sumas_irc: 12 passed, 0 failed, 0 failed as listed
   verilator 1.3 sumas_irc: 12 passed, 0 failed, 0 failed as listed
   verilator 1.0 tb_irc_lane: 5 passed, 0 failed, 0 failed as listed
   verilator 1.1 irc_lane: 5 passed, 0 failed, 0 failed as listed
   verilator 1.2 irc_lane: 5 passed, 0 failed, 0 failed as listed
   verilator 1.3 irc_lane: 5 passed, 0 failed, 0 failed as listed
   verilator 1.0 tb_irc_slot_timer: 5 passed, 0 failed, 2 failed as listed
   verilator 1.1 irc_slot_timer: 5 passed, 0 failed, 2 failed as listed
   verilator 1.2 irc_slot_timer: 7 passed, 0 failed, 0 failed as listed
   verilator 1.3 irc_slot_timer: 7 passed, 0 failed, 1 failed as listed

``make handoff THREADS=4`` and ``make handoff-difference`` ran in run J's
build folder while its tops were being signed off, and both passed. The
1.3 hand-off holds 42 files, 37 of them also in the 1.2 hand-off, of which
8 are identical; each of the four hand-offs' model checks reported 0 of 12
sessions failed and each flat timing 0 of 4. The largest change of the
top's model from Release 1.2 is 0.42 ps at SS (``scan_in[19]`` setup at
``clk``) and 0.21 ps at FF; the sizes of every changed file equal those
listed in the integration datasheet, section 14.4.

5 Not run or open
=================

Finding W1 stays open in every release. The slot timer's runs settings and
random still fail on the RTL of Releases 1.0 and 1.1 and stay listed. The
model check leaves ``scan_en`` untimed in both modes. No fix has yet used a
spare, so the reach of the specification, section 16.2, rests on the
Liberty tables.
