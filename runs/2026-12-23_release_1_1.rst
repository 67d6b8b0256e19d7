.. ============================================================================
.. 2026-12-23_release_1_1.rst
.. Release 1.1 sign-off from one clean build
.. ============================================================================

==========================================================
Run 2026-12-23 H: Release 1.1 sign-off from a clean build
==========================================================

1 Whole sign-off
================

Run H is one ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` in a new
clone of commit fcae67a with an empty build folder. It rebuilt the three
levels of Release 1.0 with the released scripts, signed them off, applied
the LINK_LOSSES ECO to the released top's final database and signed the ECO
off, then ran the project's checks on both tops. It took 76 minutes. The
final DEFs of Release 1.0 have the SHA-256 of run G (f1d6fa78, 267164e7 and
286946f2), and the ECO's DEF that of every earlier ECO run (d2f11d3c). The
verdicts and the tally were:

.. code-block:: text

   SIGNOFF PASS irc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irc_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumas_irc: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS sumas_irc_link_losses: 31 passed; not applicable: antenna, rebuilt, record
   signoff: 0 of 15 runs and checks failed

``--record`` added the ECO's rows to ``runs/signoff.csv`` and left the
others unchanged. The top of Release 1.0 now also runs the fault check,
which plants the slot timer's surviving mutant and sees the slot timer's
own bench catch it:

.. code-block:: text

   faults:slot_timer_running_reset  the command exited with 2 and printed 'tb_irc_slot_timer idle: FAIL'

The project's checks passed on both tops: scan shift through all 24 chains
of the ECO's top (chain 22 now 701 flops and inverted), four-state on the
patched RTL and the ECO's netlist, flat timing (0 of 4 sessions failed,
setup +8.3 ps at SS and hold +11.0 ps at FF on the ECO's top), the layout
targets and the IR shares. The ECO's figures against Release 1.0 are in the
ECO's record, section 5.

2 Release runs
==============

Each configuration was then run with ``--release`` on the same build, each
into its own folder, the partitions side by side and then both tops side by
side. Every one passed with nothing open:

.. code-block:: text

   SIGNOFF PASS irc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sumas_irc: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS sumas_irc_link_losses: 32 passed; not applicable: antenna, rebuilt

The ECO's run gave its frozen check and its goals as below:

.. code-block:: text

   frozen  ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes;
           placement 0 changes; 0 frozen.except names that match no change
   goals   cells_moved 0 (at most 0); cells_added 169 (at most 215);
           cells_removed 79 (at most 175); nets_rerouted 471 (at most 724)
   mutants all 100 % (at least 85), 30 of 30 caught; control 95 % (at least 70), 19 of 20 caught

3 Hand-off
==========

``make handoff`` in the same build wrote both hand-offs in 2 minutes, 37
files each. The model check of each top against flat timing passed in both
modes at SS and FF (0 of 12 sessions failed for each release). Release
1.0's files equal run G's but for the GDS header's date. Between the
releases 16 files differ (the top's GDS, LEF, Liberty, netlists, SPEF, SDC,
flat timing reports, model check and scan chain report) and the 21 files of
the partitions and the PHY are the same; the integration datasheet, section
12, gives the changes. The manifests name the commit with ``-dirty``, since
``--record`` had added the ECO's rows to ``runs/signoff.csv`` in that clone.

4 Not run or open
=================

The slot timer's bench runs settings and random fail on the released RTL
(review finding Q5), and stay listed in ``signoff/pending``; ``make bench``
therefore fails. The model check leaves ``scan_en`` untimed in both modes.
The 1.1 top's LEF, Liberty and SDC are built by ``make handoff-1.1`` but,
unlike Release 1.0's, are not committed under ``views/``.
