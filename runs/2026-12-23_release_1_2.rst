.. ============================================================================
.. 2026-12-23_release_1_2.rst
.. Release 1.2 sign-off from one clean build
.. ============================================================================

==========================================================
Run 2026-12-23 I: Release 1.2 sign-off from a clean build
==========================================================

1 Whole sign-off
================

Run I is one ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` in a new
clone of commit f9d215c with an empty build folder. It rebuilt the three
levels of Release 1.0 with the released scripts, signed them off, applied
the LINK_LOSSES ECO to the released top's final database and the slot timer
settings ECO to that ECO's final database, signed both off, and ran the
project's checks on all three tops. It took 109 minutes; the release runs of section 2 shared the machine
with its last 35 minutes. The final
DEFs of Release 1.0 have the SHA-256 of runs G and H (f1d6fa78, 267164e7
and 286946f2), the 1.1 ECO's DEF that of run H (d2f11d3c), so the chained
ECO stage left Release 1.1 unchanged and it needs no new sign-off of its
own, and the 1.2 ECO's DEF that of the working build (61800eab). The
verdicts and the tally were:

.. code-block:: text

   SIGNOFF PASS irc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irc_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumas_irc: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS sumas_irc_link_losses: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS sumas_irc_slot_settings: 32 passed; not applicable: antenna, record
   signoff: 0 of 23 runs and checks failed

``--record`` added the 1.2 ECO's rows to ``runs/signoff.csv`` and left the
others unchanged.

The fault check passed on all three tops: it plants the slot timer's
surviving control mutant into the released RTL and sees the slot timer's
bench fail (``tb_irc_slot_timer idle: FAIL``). The 1.2 configuration's
rebuilt check found the committed views under ``views/sumas_irc_1.2/``
equal to the build (6 of 6), and its bench passed all 12 runs of the top,
slot_settings included, with the Q7 accesses of core_reset and ring_reset.

The project's checks passed on the 1.0 top and on both ECO tops: scan shift
through all 24 chains of each (chain 22 of 684, 701 and 700 flops), four-state
on each patched RTL and netlist, flat timing (0 of 4 sessions failed for
each; on the 1.2 top setup +8.3 ps at SS and hold +11.0 ps at FF), the layout
targets, SLVT (0 of 97,383 cells for 1.2) and the IR shares (1.86% at most,
lane and top together). The ECO's figures against Release 1.1 are in the
ECO's record, section 7.

2 Release runs
==============

Each configuration was then run with ``--release`` on the same build, each
into its own folder, the partitions side by side and then the three tops
side by side. Every one passed with nothing open:

.. code-block:: text

   SIGNOFF PASS irc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sumas_irc: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS sumas_irc_link_losses: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS sumas_irc_slot_settings: 33 passed; not applicable: antenna

The 1.2 ECO's run gave its frozen check and its goals as below:

.. code-block:: text

   frozen  ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes;
           placement 0 changes; 0 frozen.except names that match no change
   goals   cells_moved 0 (at most 0); cells_added 1 (at most 26);
           cells_removed 3 (at most 33); nets_rerouted 16 (at most 145)
   mutants all 100 % (at least 85), 30 of 30 caught; control 95 % (at least 70), 19 of 20 caught

3 Benches
=========

``make bench THREADS=4`` in the same build ran every bench on the released
RTL and on the copies of 1.1 and 1.2 in both simulators, and passed (exit 0)
with the slot timer's listed misses reported. The verdicts were the same in
Verilator and in the simulator:

.. code-block:: text

   1.0 tb_sumas_irc: 10 passed, 0 failed, 0 failed as listed
   1.1 sumas_irc: 11 passed, 0 failed, 0 failed as listed
   1.2 sumas_irc: 12 passed, 0 failed, 0 failed as listed
   1.0 tb_irc_lane: 5 passed; 1.1 irc_lane: 5 passed; 1.2 irc_lane: 5 passed
   1.0 tb_irc_slot_timer settings: FAIL, listed in signoff/pending
   1.0 tb_irc_slot_timer random: FAIL, listed in signoff/pending
   1.0 tb_irc_slot_timer: 5 passed, 0 failed, 2 failed as listed
   1.1 irc_slot_timer: 5 passed, 0 failed, 2 failed as listed (settings, random)
   1.2 irc_slot_timer: 7 passed, 0 failed, 0 failed as listed

4 Hand-off
==========

``make handoff`` and ``make handoff-difference`` in the same build, after
the release runs, wrote the three hand-offs, 37 files each, with their
manifests naming commit f9d215c. The model check of each top against flat
timing passed in both modes at SS and FF (0 of 12 sessions failed for each
release), the model within 1.9 ps of flat timing everywhere. Between 1.1 and
1.2, 16 files differ (the top's GDS, LEF, Liberty, netlists, SPEF, SDC, flat
timing reports, model check and scan chain report) and the 21 files of the
partitions and the PHY are the same; the largest change of the top's model
is 1.99 ps on ``scan_en`` at SS. The integration datasheet, section 13,
gives the changes.

Each of the 37 files of each release's hand-off has the same size and
SHA-256 as in the working build where the 1.2 ECO was made (the manifests
compared file by file, the GDS included), so a rebuilt hand-off now matches
its manifest byte for byte (review finding T3).

5 Not run or open
=================

The slot timer's bench runs settings and random fail on the RTL of Releases
1.0 and 1.1 (review finding Q5, which only Release 1.2 fixes) and stay
listed in ``signoff/pending`` under keys for those releases. Sign-off's
fault check plants the slot timer's mutant into the released RTL for every
top configuration, not into each release's copy; run V2 planted it into the
1.2 copy by hand (ECO record, section 2). The model check leaves
``scan_en`` untimed in both modes. The top bench now has 12 runs, the most
that a sign-off configuration takes, so a later change that adds a run must
fold it into an existing one.
