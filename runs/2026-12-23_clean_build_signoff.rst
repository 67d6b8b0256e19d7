.. ============================================================================
.. 2026-12-23_clean_build_signoff.rst
.. PHY rail, clock balance and sign-off from one clean build
.. ============================================================================

==============================================================
Run 2026-12-23 G: PHY rail, clock balance, clean-build sign-off
==============================================================

1 PHY rail static IR drop
=========================

Run F left the PHY rail at 2.17% on ``VDDPHY`` and 2.40% on ``VSS`` against
2%. The IR run draws a macro's current at the middle of each of its pin
shapes, and the PHY's pins were four full-width M8 stripes a rail, so up to
29 mA crossed 1.7 um of M8 to the nearest strap. The PHY's abstract now
brings each rail up as 36 pads of 2 x 1.6 um on M8, one column under each
of the nine M9 straps of its net over the PHY, and the grid's mesh follows
the pad columns. A review of the change (findings P1 to P5 of the review
table) found that four of the nine ``VDDPHY`` straps had no bump and no top
metal to the others, and that the bump sites stood 16.2 um and 18.0 um apart
where 16 um pads need 21.6 um. The top now joins each row of pads with an
M8 strap, and the bumps stand in rows 24 um apart that alternate supply and
``VSS``, each 21.6 um from the last in its row. The bump generator checks
every pair of centres, and it was seen to fail on the old sites:

.. code-block:: text

   ['VDDPHY (188.94, 12.0) and VSS (205.14, 12.0)', 'VDD (32.34, 21.6) and VSS (50.34, 21.6)']

A trial IR run with the partitions unloaded then put ``VSS`` at 2.13% at
the die's east edge, where the clock root's cells stood 10 um of rail from
the nearest ``VSS`` strap: from an offset of 2.7 um the last M7 pair's
``VSS`` strap fell off the die. The M7 pairs now start 1.62 um from the west
edge, and the same trial gave 0.43%.

The drops expected from the strap widths, lengths and sheet resistance
(specification, section 12) are compared with sign-off's below.

Sign-off's whole top run loads the lanes with 18.08 mW each and the solver
with 37.32 mW, from their own runs, and the PHY with 60.01 mW:

.. code-block:: text

   ir:drop/VDD      1.3311 % (at most 2), 9.32 mV at u_solver (90.369, 62.58)
   ir:drop/VDDPHY   0.11514 % (at most 2), 0.806 mV at u_phy (232.14, 20.996)
   ir:drop/VSS      1.2577 % (at most 2), 8.8 mV at u_lane_1 (116.343, 166.5)

=======================  ===============  ===============  ===============
Net                      Run F            Expected         Run G
=======================  ===============  ===============  ===============
``VDDPHY``               2.17%            0.3%             0.12%
``VSS``                  2.40%            about 1.5%       1.26%
``VDD``                  1.44%            about 1.5%       1.33%
PHY rail, sum            4.58%            0.6%             0.22%
=======================  ===============  ===============  ===============

2 Clock balance across the levels
=================================

The top hung each partition's clock pin at the registers' mean less the
mean of the block's ``max_clock_tree_path`` table, which is its latest
register at slow input slews: 170 ps for the lane and 293 ps for the solver,
where the registers' mean latency behind the pin is 132.3 and 226.3 ps. The
hung wires were also estimated on M5 at placement and came out 40 to 50 ps
faster routed. Each partition's slow view now reports its registers' mean
latency, the top's tree allows for it, and the hung chains are trimmed
again on the global routes, where their arrival was within 1 ps of the
extracted one in a trial.

The port registers' mean clock arrival in flat timing (``make
flat_timing``) is given below, before (run F layout) and after (run G
layout), in ps.

=========  ===============  ===============  ===============  ===============
Level      Run F, SS        Run G, SS        Run F, FF        Run G, FF
=========  ===============  ===============  ===============  ===============
top        392.9            348.9            234.6            201.6
lane 0     300.6 (-92.3)    363.4 (+14.5)    189.3 (-45.3)    226.7 (+25.1)
lane 1     294.9 (-98.0)    355.5 (+6.6)     174.8 (-59.8)    211.1 (+9.5)
lane 2     318.9 (-74.0)    364.0 (+15.1)    191.3 (-43.3)    209.9 (+8.3)
lane 3     312.2 (-80.7)    361.6 (+12.7)    184.2 (-50.4)    204.8 (+3.2)
solver     316.9 (-76.0)    371.3 (+22.4)    196.0 (-38.6)    234.0 (+32.4)
=========  ===============  ===============  ===============  ===============

Every skew now lies within the port skew bound of 50.9 ps. The balance is
set at SS; at FF the solver's own tree, longer than the top's delay stages
ahead of it, comes 32.4 ps late. The worst boundary paths in each direction
follow, in ps (into a partition through its inputs, out of it through its
outputs; worst over the four lanes).

==============================  ==========  ==========  ==========  ==========
Path, mode and check            Lanes, F    Lanes, G    Solver, F   Solver, G
==============================  ==========  ==========  ==========  ==========
into, func, setup at SS         +141.8      +199.9      +136.1      +239.5
into, func, hold at FF          +110.1      +47.5       +75.5       +25.3
out of, func, setup at SS       +146.0      +151.9      +220.4      +120.4
out of, func, hold at FF        +59.2       +39.2       +69.1       +57.1
into, shift, hold at FF         +110.1      +47.5       +75.5       +25.3
out of, shift, hold at FF       +59.2       +39.2       +69.1       +57.1
==============================  ==========  ==========  ==========  ==========

Setup in scan shift has more than 4.5 ns at every boundary. The partitions'
registers are now later, so paths into them gain setup and lose hold, and
paths out of them the reverse.

3 Margins
=========

The 20 worst setup paths of the solver at SS (+8.3 ps in the flow, run G)
all start at an operand register and end at a partial-product register of
a complex multiplier: 8 in the weight engine's two multipliers, 7 in the
inverter's multiplier, which is in the reciprocal loop, and 5 in the Gram
engine's. The worst runs 935 ps through an XNOR sign stage and a chain of
full adders and AO/OA cells, with wire delays of 0.1 to 1.8 ps a stage; the
launching register's clock comes 9.4 ps after the capturing one's, within
the tree's skew. The cause is logic depth, not placement, pin side,
repeaters or the clock, so nothing was changed. The 20 worst flat paths of
``clk`` at SS are these same 20 paths inside the solver, at the same slacks;
no boundary, SRAM or PHY path is among them.

4 Tests
=======

Three surviving mutants got checks that fail on the mutant and pass on the
design, from the specification and the interface: the lane's result clock
gate with its scan enable inverted (``layer_data`` must hold between
``layer_valid`` pulses), the solver's ``valid_2`` that kept its value over a
core reset (a one-cycle core reset during a set write, after which
``STATUS`` reads 0) and the solver's inverted bundle bit in the bordering
loop (a join that borders only some bundles, a new test case). Sign-off's
mutant scores with the new checks, on the same draws:

======  ========  ==========================  ==========================
Level   Draw      Run F                       Run G
======  ========  ==========================  ==========================
lane    all       29 of 30 (96.7%)            30 of 30 (100%)
solver  all       28 of 30 (93.3%)            30 of 30 (100%)
solver  control   18 of 20 (90%)              18 of 20 (90%)
top     control   19 of 20 (95%)              19 of 20 (95%)
======  ========  ==========================  ==========================

Two solver mutants can't be seen at any port in any mode: ``last_5`` stuck
at 1 in the inverter writes each partial sum to the entry that the final sum
then overwrites before any read, and a weight engine ``busy`` stuck at 1 only
clocks the engine in idle cycles, in which no register with a valid flag or
an enable changes. The top's survivor, ``running`` without its reset in the
slot timer, shows only when no strobe comes for 2^24 cycles after a core
reset (17 ms), about 150 s of simulation, so it stays.

5 Sign-off from one clean build
===============================

The clean build ran from an empty build folder in a new clone of commit
afea096, in one make call, with the partitions laid out side by side:

.. code-block:: text

   make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record

The flow ran from synthesis to GDS in 2 minutes. Its final DEFs have the
SHA-256 f1d6fa78 (lane), 267164e7 (solver) and 286946f2 (top), and the
tables of sections 1 to 4 were read from this build: the IR drops from the
top's run, the clock arrivals and boundary paths from its ``make
flat_timing``, the solver's paths from its flow report and the mutant scores
from the sign-off runs. The top's synthesis waits for the partitions' slow
views, so the build synthesizes it once, against the views. ``--record``
wrote the main figures of every level into ``runs/signoff.csv``, and they
came out equal to the committed ones.

The partitions' whole runs ran side by side, and the top's once both had
finished, 48 minutes in all with the project's checks. Every run and check
passed:

.. code-block:: text

   SIGNOFF PASS irc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irc_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumas_irc: 30 passed; not applicable: frozen, antenna, faults, record
   scan_shift: 3 passed, 0 failed
   fourstate: 6 passed, 0 failed
   flat timing: 0 of 4 sessions failed
   PASS phy/u_phy/VDDPHY+VSS: 0.2191 % (at most 2): 0.1151 % on VDDPHY and 0.104 % on VSS, at its pins
   targets: 0 of 3 parts failed
   signoff: 0 of 7 runs and checks failed

The main figures of each level are listed below (sign-off's; slack over
both modes and all corners).

=================  ============  ============  ============
Figure             Lane          Solver        Top
=================  ============  ============  ============
setup slack        +36.6 ps      +17.5 ps      +108.2 ps
hold slack         +11.6 ps      +10.0 ps      +12.9 ps
port skew          11.9 ps       4.8 ps        11.6 ps
IR drop            0.57%         0.37%         1.33%
power              18.08 mW      37.32 mW      171.34 mW
die area           4,699.5 um2   19,198.1 um2  64,966.1 um2
lines, branches    100%, 100%    100%, 100%    99.9%, 99.9%
placed cells       10,633        45,718        9,045
=================  ============  ============  ============

Flat timing across the levels meets setup by 8.3 ps at SS and hold by
12.4 ps at FF in both modes. The top's port skew fell from 30.8 ps (run F)
to 11.6 ps, and its setup slack rose from +47.2 to +108.2 ps, since the
partitions' registers no longer stand 75 to 98 ps early.

6 Release runs
==============

The release bars were run at every level on the same build at commit
afea096, with the figures that the clean build recorded, each in a folder
of its own, the partitions' side by side while the top's whole run went on:

.. code-block:: text

   signoff run signoff/NAME.toml -j 4 --release --out build/signoff/NAME.release

.. code-block:: text

   SIGNOFF PASS irc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sumas_irc: 31 passed; not applicable: frozen, antenna, faults

The record check passed at every level, and the top's rebuilt check passed
6 of 6 against its committed views. The check of the top's timing model
against flat timing in ``make handoff`` agrees within 1.9 ps in every port
group at SS and FF (tolerance 5 ps); the resets are not compared, since
their bound ignores clock latency, which a model's arcs can't follow:

.. code-block:: text

   group          check corner     model      flat difference reference
   estimates in   setup slow       238.1     238.1       0.0     211.8
   scan out       setup slow       138.5     140.4      -1.9     119.8
   ring in        hold  fast        18.2      17.9       0.3      13.3

7 Hand-off
==========

``make handoff`` ran in the same clone at commit afea096, with no local
change, on the build of section 5. Its manifest names 37 files, each from
commit afea096:

.. code-block:: text

   file                                        bytes  SHA-256 (first 16)
   gds/sumas_irc.gds                     150,925,850  10ab9eaeb423c9fa
   lef/frontend_phy.lef                       10,469  43bf2c2ecb2c2d05
   lef/irc_lane.lef                           32,533  2c0152c337d8b69d
   lef/irc_solver.lef                         43,947  de458d03527e93c0
   lef/sumas_irc.lef                          61,551  39a3100771093df0
   lib/frontend_phy_fast.lib                   7,585  bc925efcfcb0eff7
   lib/frontend_phy_slow.lib                   7,593  cdaf312193d834ae
   lib/frontend_phy_typical.lib                7,598  3734f80e1450e229
   lib/irc_lane_fast.lib                     533,127  e6d667d17ada7d0c
   lib/irc_lane_slow.lib                     514,132  7c31048edf5e0c7b
   lib/irc_lane_typical.lib                  523,204  a7f63108042bdbb8
   lib/irc_solver_fast.lib                   745,999  9aafa4358a761cf5
   lib/irc_solver_slow.lib                   745,133  9eb7570a52855025
   lib/irc_solver_typical.lib                740,161  ffd0e54badba621b
   lib/sumas_irc_fast.lib                    790,503  3f742bc3b66a0809
   lib/sumas_irc_slow.lib                    780,736  40a34e844eefdde0
   lib/sumas_irc_typical.lib                 772,302  5d17819453375db2
   netlist/frontend_phy_stub.v                   478  c08b982ca3a1f3e7
   netlist/irc_lane.v                      3,006,252  487f6856f543b57f
   netlist/irc_solver.v                   13,398,836  2809970021f773a7
   netlist/sumas_irc.v                    27,252,106  05cc9dc96ef5dc3b
   netlist/sumas_irc_flat.v               62,753,321  e8ea203a3820f393
   reports/flat_timing/func.fast.log          36,056  e7a777a905e9e91e
   reports/flat_timing/func.slow.log          37,746  570e7af6e5ad89e2
   reports/flat_timing/shift.fast.log         35,641  47fc769abac53119
   reports/flat_timing/shift.slow.log         35,122  22414d0447abd790
   reports/model_check.log                     3,076  b775198b3d8f3ba9
   reports/scan_chains.rpt                       959  4ce0822c5b3e0f16
   sdc/irc_lane.func.sdc                       3,607  dc21dd60dcee012b
   sdc/irc_lane.shift.sdc                      3,083  80f746a0c3898c53
   sdc/irc_solver.func.sdc                     4,963  9018d84fd1f126ff
   sdc/irc_solver.shift.sdc                    3,291  e9117d650e36521c
   sdc/sumas_irc.func.sdc                      7,451  93c7892ea86cd667
   sdc/sumas_irc.shift.sdc                     6,434  60e45b985b0353d7
   spef/irc_lane.spef                      7,514,446  58427ecb7d3910f2
   spef/irc_solver.spef                   34,146,192  83cc10cb5e29a406
   spef/sumas_irc.spef                     7,342,940  a79a47b6278edff3

Built again from the same layouts, every file repeats byte for byte but
the GDS, whose library and cell headers carry the date of the build.
