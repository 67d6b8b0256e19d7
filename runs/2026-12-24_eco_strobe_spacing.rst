.. ============================================================================
.. 2026-12-24_eco_strobe_spacing.rst
.. Strobe spacing fix of Release 1.4 in metal
.. ============================================================================

======================================================
Run 2026-12-24 ECO6: strobe spacing fix in Release 1.4
======================================================

1 The change
============

Release 1.4 fixes review finding W1. A strobe 1 to 3 cycles after a strobe
that made a flip pending took the ``set_done`` of the set just made active
for a new set (Sumas-IRC interface, section 9.11). The slot timer now holds
a flip guard of two registers that marks those three cycles (Sumas-IRC
specification, section 7.5), in ``eco/strobe_spacing/rtl.patch`` after the
patches of Releases 1.1 and 1.2. The bench run ``spacing`` of Release 1.3
judges it unchanged. It passes on the 1.4 copy, and every other run of the
slot timer's, the lane's and the top's benches passes there in both
simulators.

The change is made on the Release 1.3 top's final database by reconnecting
spare cells in metal (``flow/metal.mk``, ``flow/common/run_metal_eco.tcl``),
in ``build/eco/strobe_spacing/sumas_irc/``. The partitions stay those of
Release 1.3. All figures below come from the working build, whose 1.0 to 1.3
layouts were rebuilt first, to the DEFs of run J byte for byte.

2 Mapping onto the spares
=========================

The netlist difference between the 1.3 and 1.4 syntheses, proved by SMT
as for the earlier changes, gives two registers and six gates (two AO32,
two AND3, one INV and one NOR2), reuses 7 nets of the layout and cuts over
4 pins. ``flow/common/eco_spare_map.py`` takes the gates apart into AND, OR
and NOT by their Liberty functions and covers them again with the spare
functions, the fewest cells first. A first mapping took 18 spares, since it
built one AND3 in both polarities and kept the repeated input of an AO32.
Building the other polarity from an inverter and merging repeated inputs
brought it to 14:

.. code-block:: text

   eco_spare_map: 6 gates and 2 registers take 14 spares (ao22:2 flop:2 inv:4 nand2:3 nor2:3)

Each logical cell then takes the nearest free spare of its function to the
mean place of the cells that it joins, the flops first. The spares taken,
with the largest distance from each to a pin that it joins, are listed
below (``metal.rpt`` of the stage).

======================  =============================  ========  ============
Spare                   Builds                         Function  Farthest pin
                                                                 (um)
======================  =============================  ========  ============
``spare_c012_flop_0``   ``flip_guard[0]``              SDFHx1    26.9
``spare_c009_flop_0``   ``flip_guard[1]``              SDFHx1    27.9
``spare_c012_ao22_0``   input of ``flip_pending``      AO22x1    28.7
``spare_c009_ao22_0``   input of ``flip_guard[1]``     AO22x1    27.4
``spare_c012_nand2_0``  input of ``flip_pending``      NAND2x1   2.5
``spare_c012_nand2_1``  guard set                      NAND2x1   27.9
``spare_c012_nor2_1``   ``set_done`` counted           NOR2x1    25.2
``spare_c009_nand2_0``  input of ``set_incomplete``    NAND2x1   23.3
``spare_c009_nor2_0``   input of ``set_incomplete``    NOR2x1    18.1
``spare_c012_nor2_0``   input of ``flip_guard[0]``     NOR2x1    26.8
``spare_c012_inv_0``    input of ``flip_pending``      INVx1     2.3
``spare_c012_inv_1``    ``set_done`` counted           INVx1     1.8
``spare_c009_inv_1``    input of ``set_incomplete``    INVx1     27.1
``spare_c009_inv_0``    input of ``set_incomplete``    INVx1     28.7
======================  =============================  ========  ============

Clusters ``spare_c012`` and ``spare_c009`` lie 9.2 and 17.7 um from the
centre of the slot timer's 76 registers. One cluster could not hold the
change, which needs two flops and two AO22 cells (specification, section
16.7).

3 Clock and scan
================

Each spare flop joins the leaf net of the nearest start flop that the core
clock reaches through buffers alone, and takes that flop's scan enable.
The stage reports their clock arrival against the leaf's other sinks and
against the slot timer's registers:

.. code-block:: text

   clock slow  spare_c012_flop_0  leaf clknet_leaf_23_clk  19 sinks  arrival 357.2 ps  leaf mean 357.4 ps
   clock slow  spare_c009_flop_0  leaf clknet_leaf_39_clk  16 sinks  arrival 356.9 ps  leaf mean 356.7 ps
   clock slow  spare_c012_flop_0  module u_slot_timer  76 registers  arrival 357.2 ps  mean 358.1 ps
   clock fast  spare_c012_flop_0  module u_slot_timer  76 registers  arrival 207.6 ps  mean 209.5 ps

The leaves grew from 18 to 19 and from 15 to 16 sinks, and the flops
arrive within 0.4 ps of their leaves' mean and 2 ps of the slot timer's.
Both flops join chain 22 after ``u_register_file.link_losses[4]``, which
grows from 700 to 702 flops and keeps its polarity. ``make
eco-checks-strobe_spacing`` shifts every chain (24 chains of 15,195
flops).

4 Routing
=========

The stage destroys the wires of every net whose pins it moves and routes
them again after an incremental global route, with every cell locked. No
other net was rerouted. The 30 nets, which set the bound of
``nets_rerouted`` in ``signoff/sumas_irc_strobe_spacing.toml``, are:

===========================================  =====  ==================================================
Nets                                         Count  Why
===========================================  =====  ==================================================
outputs of the taken spares                  14     new nets
layout nets that the new logic reads         7      a spare input joins them
former inputs of ``flip_pending`` and        2      cut over; each keeps its driver and no wire,
``set_incomplete``                                  since no cell may be removed
tie nets of ``spare_c012`` and               2      the taken spares' inputs leave them
``spare_c009``
clock leaves                                 2      a spare flop joins each
scan enable nets                             2      a spare flop joins each
scan output of the chain's host flop         1      it now feeds the first spare flop
===========================================  =====  ==================================================

The longest wire that a spare drives is the output of ``flip_guard[1]``,
28.2 um from ``spare_c009_flop_0``, whose farthest load lies 27.9 um away.
At SS its transition is 89.0 ps at 6.1 fF, and the wire adds 3.1 ps to
that load (``metal_longest_net.rpt``). The specification's reach, 40 um
with 150 ps and 106 ps for INVx1 at 9.9 fF, held with room to spare. The
longest net that the change lengthened is the layout net ``_05541_``, from
6.8 to 30.5 um, driven by an AND2x2 of the layout, with 1.9 ps of wire
delay to its farthest load.

5 Results
=========

The stage's paths through the taken spares and into the cut-over pins:

.. code-block:: text

   metal: touched paths slow  setup   430.8 ps  hold   80.1 ps
   metal: touched paths fast  setup   725.8 ps  hold   28.7 ps

Hold at FF is met on every touched path, so no spare buffer was needed
there. Sign-off's run of ``signoff/sumas_irc_strobe_spacing.toml`` in the
working build with ``--record`` gave SIGNOFF PASS with 30 checks passed,
and its rebuilt and fault checks passed in a run of their own (2 faults
caught). Its frozen and goal items:

.. code-block:: text

   frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree 0 changes
   note: clock_tree: frozen.except allows 2 changes
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0)
   goals: nets_rerouted 30 (at most 30)

Release 1.3 against 1.4, from runs J and ECO6 and the project's checks:

=========================================  ==================  ==================
Figure                                     1.3 (run J)         1.4 (run ECO6)
=========================================  ==================  ==================
setup WNS at SS, sign-off                  +99.7 ps            +99.5 ps
hold WNS at FF, sign-off                   +11.2 ps            +11.3 ps
flat timing, setup at SS and hold at FF    +8.3 ps, +11.0 ps   +8.3 ps, +11.0 ps
static IR drop, top VDD and VSS            1.33%, 1.26%        1.33%, 1.26%
IR drop, a lane and the top added          1.86%               1.86%
power at the workload                      171.37 mW           171.37 mW
wire length                                107,547 um          107,740 um
scan chains, flops                         24, 15,193          24, 15,195
chain 22                                   700                 702
spares of the top, free                    210                 196
=========================================  ==================  ==================

The project's checks on the 1.4 top (``make eco-checks-strobe_spacing``):
scan shift, four-state on the RTL and the final netlist, flat timing (0 of
4 sessions failed), floorplan targets (15 passed), SLVT (0 of 99,413
cells), IR shares and spares passed, 0 of 8 failed. The spare check counts
210 spares, 14 used and 196 free, and every register still lies within
37.75 um of a cluster, and of a cluster with a free flop.

6 What was not done
===================

No fix had used a spare before, so the stage itself is tested only by this
change. The stage's mapping is checked by sign-off's equivalence of the
layout with the 1.4 synthesis, not by a check of its own. The guard's reset
term shows only in a four-state simulation: without it the guard starts
unknown there, while a two-state start clears it within 3 cycles.
