.. ============================================================================
.. 2026-12-23_eco_spares.rst
.. Spare cell clusters on every level's released layout
.. ============================================================================

=============================================================
Runs 2026-12-23 ECO5 and S1 to S3: spare cells of Release 1.3
=============================================================

1 The change
============

Release 1.3 places clusters of spare cells in the lane, the solver and the
top, as an ECO on each level's released final database: the Release 1.0
layouts of the partitions and the Release 1.2 layout of the top. The spare
set, the reach and the placement rule are those of the Sumas-IRC
specification, section 16. The stage is ``flow/common/run_spares.tcl``,
with each level's bound and control registers in ``flow/LEVEL/spares.tcl``
and the rules in ``flow/spares.mk``. It writes each level into
``build/eco/spares/LEVEL/``, the top after the partitions, whose views it
reads. Release 1.3 has no RTL change; its only patch,
``eco/spares/tb.patch``, adds the slot timer bench run ``spacing``
(Sumas-IRC interface, section 9.11).

2 Channels at the top (runs S1 to S3)
=====================================

The first placement of the top (run S1) kept every plain channel between
two partitions free of spares. It placed 42 clusters, 4.5% of the top's
cell area, 26 of them beside the crossing of the channels under lane 1. The
reset tree's lane synchronizers stand in the channel between the solver and
the lanes, about 27 um from its nearest end, and as control registers they
need a cluster within 20 um, so each new cluster came a little nearer and
none reached them:

.. code-block:: text

   spares: 2227 registers, 461 of them control
   spares: 42 clusters, 588 cells; register to cluster at most 37.8 um, control register 18.4 um
   (u_reset_tree.lanes_low_stage2 at 123.39, 130.68; clusters spare_c012 to spare_c037 at 152 to 155, 124 to 130)

Run S2 kept the crossings of two channels free as well and stopped with an
error once a cluster failed to reach its own seed:

.. code-block:: text

   spares: no cluster within 40.0 um of u_repeater_low.weight_data\[2\]$_DFF_P_ (its own cluster is 50.7 um away)

That channel holds the low repeater over its whole length by the
floorplan (specification, section 10.2), and its middle lies some 50 um
from either end, so no bound within the reach can be met with it closed.
From run S3 on, a channel or crossing that holds registers is a logic
region and takes clusters in its rows; the others, such as the channel
between the solver and the PHY, stay free. The stage now also stops when a
cluster cannot reach the register it was placed for.

3 Placement (run ECO5)
======================

The figures below come from the working build with the committed scripts,
and the stage rebuilt the three DEFs byte for byte after its last edit
(SHA-256 ``19edf25b`` lane, ``8c69a49b`` solver, ``bab30580`` top). The
project's target check (``make targets-spares``) measures the same
figures from the DEFs.

=======  ========  ======  ====================  =================  ==================  ===============
Level    Clusters  Spares  Share of cell area    Farthest register  Farthest control    Fillers removed
                                                 (bound)            register (bound)
=======  ========  ======  ====================  =================  ==================  ===============
lane     17        238     1.64% of 1,605 um2    18.3 um (20)       10.0 um (10)        965
solver   62        868     1.40% of 6,855 um2    15.8 um (16)       7.8 um (8)          3,547
top      15        210     1.61% of 1,436 um2    37.8 um (40)       18.3 um (20)        851
=======  ========  ======  ====================  =================  ==================  ===============

Every cluster holds the 14 cells of specification section 16.1, and each
spans about 5 um. No start cell moved, and no start cell was removed. The
check was seen to fail on two damaged copies of the lane's DEF
(``make targets-spares-bad``):

.. code-block:: text

   FAIL spares/irc_lane/clusters: 16 clusters, c000 to c016; numbers missing: c003
   FAIL spares/irc_lane/control: 523 registers, farthest input_sample[27]$_DFF_P_ 11.33 um from cluster c014 (at most 10)
   FAIL spares/irc_lane/clusters: 17 clusters, c000 to c016; incomplete: c005 (1 NAND2x1_ASAP7_75t_R missing)
   targets spares bad: 0 of 2 damaged layouts passed the check

4 Rerouted nets and their bounds
================================

Only the tie nets are new. The router keeps every other wire unless a
spare's pins stand under it. ``flow/common/spares_rerouted.py`` compares
each net's routes in the start and final DEFs and gives the reason, and
sign-off's ``nets_rerouted`` agrees with it at every level. The bound of
each configuration is the tie nets with wires, one a cluster, plus every
start net whose wires on M1 or M2 or vias V1 or V2 cross a spare's place,
counted on the placed spares before routing.

=======  =========  ========================  =========  ============  ======
Level    Tie nets   Crossed a spare's place   Other      Rerouted      Bound
=======  =========  ========================  =========  ============  ======
lane     17         14                        0          31            159
solver   62         66                        2          130           807
top      15         11                        0          26            142
=======  =========  ========================  =========  ============  ======

The two other nets of the solver crossed no spare at those layers; the
router moved them beside a spare's neighbour. The ``spare_cNNN_high`` nets
of the TIEHI cells carry no wire and are not rerouted.

5 Release 1.2 against Release 1.3
=================================

The figures below are sign-off's, from whole runs of the three 1.3
configurations in the working build against run I's runs of the released
partitions and the 1.2 top; flat timing and the chain lengths are the
project's checks (``make eco-checks-spares``). Leakage and power are those
of sign-off's power check at its corner and the top bench's workload.

=============================  ==================  ==================  ==================
Figure                         Lane 1.0 / 1.3      Solver 1.0 / 1.3    Top 1.2 / 1.3
=============================  ==================  ==================  ==================
Setup WNS, SS (ps)             +36.6 / +36.6       +17.5 / +17.5       +99.7 / +99.7
Hold WNS, FF (ps)              +11.6 / +11.5       +10.0 / +10.0       +11.2 / +11.2
IR drop VDD, VSS (%)           0.57, 0.46 / same   0.37, 0.33 / same   1.33, 1.26 / same
IR drop VDDPHY (%)                                                     0.12 / 0.12
Leakage (uW)                   260.98 / 261.01     661.07 / 661.15     2.088 / 2.108
Power at the workload (mW)     18.076 / 18.077     37.319 / 37.319     171.366 / 171.368
Cells placed                   10,633 / 10,871     45,718 / 46,586     9,133 / 9,343
Cell area (um2)                1,605.3 / 1,631.5   6,854.7 / 6,950.5   1,435.8 / 1,459.0
Wire length (um)               59,957 / 60,089     271,412 / 271,932   107,431 / 107,547
Scan chains                    4 x 378, 377        4 of up to 1,731    24, 15,193 flops
                               (unchanged)         (unchanged)         (unchanged)
=============================  ==================  ==================  ==================

Flat timing across all levels and the PHY is unchanged: setup +8.3 ps at SS
and hold +11.0 ps at FF in both modes. The top's model moves by 0.42 ps at
most between the two releases (``make handoff-difference``, ``scan_in[19]``
setup at SS). The floorplan check leaves the spares out of utilization and
scan coverage and prints them on a line of their own.

6 Pictures
==========

Each level is shown with its spares marked and each cluster framed, and in
a detail around cluster ``spare_c000``.

.. image:: ../doc/images/irc_lane_spares.png
.. image:: ../doc/images/irc_solver_spares.png
.. image:: ../doc/images/sumas_irc_spares.png
.. image:: ../doc/images/irc_lane_spares_detail.png

7 Not checked
=============

No change has used a spare yet, so the reach of section 16.2 rests on the
Liberty tables, not on a routed fix. The spares' dont_touch flag lives in
the database; the DEF and the hand-off carry the name prefix instead. The
placement stops as soon as each bound is met, so the farthest registers
stand within 0.2 um of the lane's and the solver's bounds.
