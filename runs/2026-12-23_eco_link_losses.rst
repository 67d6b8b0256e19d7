.. ============================================================================
.. 2026-12-23_eco_link_losses.rst
.. LINK_LOSSES ECO on the Release 1.0 top
.. ============================================================================

=======================================================
Runs 2026-12-23 ECO1 to ECO3: the LINK_LOSSES ECO
=======================================================

1 Netlist difference
====================

Release 1.1 adds the register ``LINK_LOSSES`` (Sumas-IRC interface, section
9.9) as a functional ECO on the Release 1.0 top. ``make eco`` applies the
RTL and bench patches of ``eco/link_losses`` to a copy, synthesizes the top
from it with the released script and settings, and compares the two
synthesis netlists. The synthesizer mapped unchanged logic differently: by
structure alone 403 pins of 1,467 new gates differed, spread over the
collector, the ingress, the ring node and the slot timer. Nets are therefore
matched by function over the same registers, macros and ports, proposed by
4,096 random patterns and proved by an SMT solver. The proof refuted 76
matches that the patterns had proposed, and the cones were built again
without them. The stage's difference report (``patch.rpt``) gives:

.. code-block:: text

   released cells          5504
   patched cells           5583
   sinks compared          5216
   sinks proved unchanged  5199
   new registers           17
   new gates               152
   pins cut over           34
   released nets reused    149
   patched cone gates      198
   patched cone nets       365
   layout cone cells       175
   layout cone nets        325

The pins cut over are the D inputs of the 17 new flops, of
``response_data[15:0]`` and of ``response_error``, which is exactly the
change of the RTL: a read of 0x08 is now served with the count, and bits
[31:16] of a read of 0x08 were zero before and are zero now.

2 Bounds of the ECO's figures
=============================

The ECO's sign-off configuration bounds sign-off's ECO figures from the
difference above, each as if the layout shared nothing with the new logic:

=================  ==========================================  =====  ===========
Figure             Derivation                                  Bound  Run H
=================  ==========================================  =====  ===========
``cells_added``    17 new registers + 198 gates behind the     215    169
                   changed pins in the patched netlist
``cells_removed``  175 cells behind the changed pins in the    175    79
                   released layout
``cells_moved``    none                                        0      0
``nets_rerouted``  365 + 325 nets of both cones, a net that    724    471
                   both share counted twice, and two a new
                   flop (clock leaf, scan link)
=================  ==========================================  =====  ===========

The shared nets that are counted twice leave room for neighbours that the
detailed router moves aside, which the netlist difference cannot foresee.

3 First sign-off runs
=====================

Run ECO1 was the first whole sign-off of the ECO's configuration, before the
bench patch existed. It failed in four places:

.. code-block:: text

   FAIL  frozen       fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  parasitics   fail SS: 41 of 9757 loaded nets have no or partial parasitics
                      (unrouted or open?): _02003_, clknet_leaf_22_clk, clknet_leaf_23_clk, ...
   ERROR power        error run: the parasitics do not fit the layout
                      (net u_register_file.link_losses\[12\]$_SDFF_PP0_ not found)
   FAIL  bench        fail run/test=first_set: BENCH FAIL, after: [cycle 1398] check failed:
                      read of unknown address answered 1 with 800800000000

Sign-off does not count fillers among the start cells, so the frozen table
now excepts only the 79 removed cells by name, and the fillers that gave
way to new cells are named in its reason. The new flops had been created
without the database's escapes of bus brackets, so their pins did not match
the extracted nets of the clock leaves and of their inputs; they are now
named as the released flops are. The stage had also let the router's ECO
command run the detailed router and extraction, which drops the router's
patches before the database was written; the stage now runs the detailed
router itself and writes the database before extraction. The bench run
``first_set`` took 0x08 as its unknown address; the bench patch moves that
case to 0x09 and adds the run ``link_losses``.

Run ECO2, with the first three fixes and without the bench patch, passed every
check but the bench-based ones, ``levels`` (no partition run in that build
folder) and ``record`` (no row for the new configuration yet). Its frozen
check gave:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes;
         placement 0 changes; frozen.except allows 79 changes

Run ECO3 repeated the stage with forced margins (130 ps setup and 20 ps hold on
the touched paths at global route, against 20 and 10 ps in the flow) to try
the repair step, which the real margins never call. Repair with every other
cell held added 196 cells, the touched paths then met both margins (setup
+166.5 ps at SS and hold +20.4 ps at FF at global route), no start cell
moved, and the stage's extracted report gave +114.8 ps setup and +19.4 ps
hold for the whole top. That layout was not signed off or used further.

4 Layout
========

The stage holds every start cell in place, puts the 169 new cells in free
rows beside the logic that they join (the mean place of their placed
neighbours), and the router legalizes them with the start cells locked. 770
fillers gave way to new cells; every other filler is put back under its own
name, and 339 new fillers fill the holes beside the new cells and where the
79 removed cells stood. Each new flop hangs on the clock leaf of the nearest
start flop that the core clock reaches through buffers alone, at most four a
leaf (leaves 22, 23, 33 and 42 take four each and leaf 26 one), and the 17
flops join chain 22 between ``u_slot_timer.cutoff_span[16]`` and
``cutoff_span[17]``, which grows from 684 to 701 flops. Global routing had no
overflow and the detailed router left no violation.

.. image:: ../doc/images/sumas_irc_eco_link_losses_detail.png

The new cells are marked in the picture above (``make eco-picture``), which
shows the region around the register file; the whole top with the marks is
``doc/images/sumas_irc_eco_link_losses.png``.

5 Before and after
==================

The top of Release 1.0 and the ECO's top are compared below, both from run
H (sign-off's whole runs of ``signoff/sumas_irc.toml`` and of
``signoff/sumas_irc_link_losses.toml`` on one clean build, and the
project's checks on each).

==================================  ==================  ==================
Figure                              Release 1.0         Release 1.1 (ECO)
==================================  ==================  ==================
Setup WNS, functional, SS           +108.2 ps           +99.7 ps
Hold WNS, functional, SS            +14.2 ps            +14.2 ps
Hold WNS, both modes, FF            +12.9 ps            +11.2 ps
Setup WNS, scan shift, SS           +817.3 ps           +808.0 ps
Flat timing, setup at SS            +8.3 ps             +8.3 ps
Flat timing, hold at FF             +12.4 ps            +11.0 ps
Static IR drop, ``VDD``             1.33%               1.33%
Static IR drop, ``VSS``             1.26%               1.26%
Static IR drop, ``VDDPHY``          0.12%               0.12%
Power, workload                     171.34 mW           171.37 mW
Synthesis cells                     5,498               5,577
Placed cells (without fillers)      9,045               9,135
Registers                           2,211               2,228
Scan flops of the top, chain 22     15,177, 684         15,194, 701
Signal wire length                  105,872 um          107,421 um
Mutants, all and control            30/30, 19/20        30/30, 19/20
Coverage, lines and branches        99.88%, 99.87%      99.88%, 99.87%
DRC beyond stock blocks             0                   0
==================================  ==================  ==================

The new worst setup path, from ``link_losses[3]`` to ``link_losses[12]``, is
the new counter's increment and saturation, 14 gates deep. The worst hold
path at FF moved to the scan link from ``u_slot_timer.flip_pending`` to
``u_slot_timer.running``, whose clock leaf took four of the new flops. The
IR drops are those of 1.0 to the figure shown, since the new cells draw
0.03 mW.
