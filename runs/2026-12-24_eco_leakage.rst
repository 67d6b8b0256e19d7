.. ============================================================================
.. 2026-12-24_eco_leakage.rst
.. Leakage recovery of Release 1.5 by threshold-voltage swap
.. ============================================================================

==================================================================
Run 2026-12-24 ECO7: leakage recovery by flavor swap, Release 1.5
==================================================================

1 The change
============

Release 1.5 swaps standard cells of every level from LVT to their RVT twins
where the slack allows it, on the signed-off layouts of the Release 1.3
lane and solver and of the Release 1.4 top (Sumas-IRC specification,
section 17). The stage (``flow/power.mk``, ``flow/common/run_vt_swap.tcl``)
runs once a level in ``build/eco/leakage/LEVEL/``, the partitions first
and then the top against the partitions' new views. It reads the
parasitics that sign-off extracts from the start layout, finds each LVT
master's twin by the library's equivalent cells and a comparison of the
two LEF masters with the implant layers left out, and keeps the clock
tree, the spares and the cones of the level's ports as they are. Every
LVT master in use had a twin of equal geometry. All figures below come
from the working build, whose 1.0 to 1.4 layouts are run K's byte for byte.

2 Swaps
=======

The candidates are tried in rounds from the largest slack down, in order of
leakage saved. A swap stays only if the paths through the cell keep the
margins of the specification, section 17.4, and a check over every
endpoint after each round undoes a swap whose side load or slower edge made
another endpoint miss. The solver's rounds:

.. code-block:: text

   swap: round 3  slack >=   170 ps  tried   270  refused     3  swapped   266  undone   1 in 1 passes
   swap: round 4  slack >=   100 ps  tried  1354  refused     0  swapped  1314  undone  40 in 3 passes
   swap: round 5  slack >=    70 ps  tried  1315  refused     0  swapped  1258  undone  57 in 3 passes
   swap: round 6  slack >=    50 ps  tried   990  refused   156  swapped   819  undone  15 in 2 passes
   swap: round 7  slack >=    40 ps  tried   861  refused   468  swapped   388  undone   5 in 1 passes
   swap: round 8  slack >=    30 ps  tried  2983  refused  2863  swapped   120  undone   0 in 0 passes

The candidates and swaps of each level are listed below (``swap.rpt`` of
the stage). The saving is the Liberty leakage of the swapped cells at SS.

=========  ==========  ===========  ===========  ==========  ========  ==================  ==================
Level      LVT cells   Kept, clock  Kept, port   Candidates  Swapped   Saving if all were  Saving reached
                       tree         paths                              swapped (uW)        (uW)
=========  ==========  ===========  ===========  ==========  ========  ==================  ==================
lane       2,194       135          244          1,815       760       11.44               4.93
solver     8,577       386          830          7,361       4,234     41.00               23.77
top        320         200          29           91          83        0.35                0.32
=========  ==========  ===========  ===========  ==========  ========  ==================  ==================

No flop was swapped: every LVT flop of the levels stands on a port path or
on a path whose 23 to 26 ps of longer clock-to-output delay would break
its margin. The clocks' arrival at every register is therefore unchanged
at SS and FF (``clock arrival change 0.00 ps`` at both corners in each
level's report), and so are the partitions' insertion delays (132.3 ps and
226.3 ps in their slow views).

3 Before and after
==================

The table below gives each level before (Release 1.3 partitions, Release
1.4 top, sign-off figures of run K) and after (sign-off of the three
leakage configurations in this build). Counts and areas are of the
standard cells without fillers and taps, the leakage is theirs from the
stage's leakage reports, and the power is sign-off's at the workload at
TT. Endpoints within 20 ps are those of the stage's own timing at SS.

The cells and their leakage:

=========  ======  =====================  =====================  ========================  ========================
Level      Swaps   LVT cells (area um2)   RVT cells (area um2)   Leakage SS, TT, FF (uW)   Leakage SS, TT, FF (uW)
                   before, after          before, after          before                    after
=========  ======  =====================  =====================  ========================  ========================
lane       760     2,194 (300.9)          8,643 (1,329.2)        36.09, 3.29, 2.05         31.64, 2.80, 1.83
                   1,434 (203.3)          9,403 (1,426.7)
solver     4,234   8,577 (1,067.1)        37,816 (5,875.0)       137.28, 12.42, 7.82       111.51, 9.64, 6.46
                   4,343 (582.5)          42,050 (6,359.6)
top        83      320 (47.4)             8,993 (1,410.3)        23.55, 1.89, 1.17         23.19, 1.85, 1.15
                   237 (39.8)             9,076 (1,417.8)
=========  ======  =====================  =====================  ========================  ========================

On the die, with four lanes, the standard cells leak 305.2 uW at SS before
and 261.3 uW after, 43.9 uW less, and 4.8 uW less at TT.

Timing, power and drop:

==========================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                      lane before      lane after       solver before    solver after     top before       top after
==========================  ===============  ===============  ===============  ===============  ===============  ===============
setup WNS at SS (ps)        +36.6            +30.1            +17.5            +17.7            +99.5            +48.0
setup TNS at SS (ps)        0                0                0                0                0                0
hold WNS at FF (ps)         +11.5            +11.5            +10.0            +10.0            +11.3            +11.3
endpoints within 20 ps      0                0                2                2                0                0
power at workload (mW)      18.08            18.05            37.32            37.31            171.37           171.26
internal, switching (mW)    8.87, 2.95       8.85, 2.94       14.73, 0.92      14.73, 0.92      1.03, 0.72       1.02, 0.72
leakage (mW)                0.2610           0.2605           0.6612           0.6573           0.0021           0.0021
clock, sequential (mW)      0.76, 2.31       0.76, 2.30       0.66, 1.02       0.66, 1.02       0.60, 0.72       0.60, 0.72
combinational, macro (mW)   3.42, 11.59      3.40, 11.59      0.77, 34.87      0.76, 34.87      0.41, 169.64     0.41, 169.53
static IR drop              0.57%            0.57%            0.37%            0.37%            1.33%            run L
==========================  ===============  ===============  ===============  ===============  ===============  ===============

The top's setup WNS fell to +48.0 ps, at the ingress register
``u_ingress.reserved[7]``, which is not a control register and keeps the
30 ps margin.
The top's power falls by the lanes' and the solver's savings, since it
counts their powers as macro power; its own leakage moves by 0.04 uW at TT.

4 Across the levels
===================

Flat timing across both levels and the PHY (``make eco-leakage-flat_timing``)
reads the same clock arrivals as in Release 1.4, at the top's registers
(349.0 ps mean at SS) and at every partition's port registers, so the
partition-to-top skew is unchanged:

.. code-block:: text

   level     clock    registers     least      mean      most      skew
   sumas_irc clk           1696     339.1     349.0     360.0      20.9
   u_lane_0  clk            445     356.9     363.4     374.9      18.0
   u_solver  clk            451     367.0     371.3     374.2       7.2

Its worst paths stay those of Release 1.4, and the solver's worst path
gained 0.2 ps from its neighbours' lighter input pins:

.. code-block:: text

   setup  func  slow        8.5        0.0  u_solver/u_gram.u_multiplier.negate_imag_real$_DFF_P_/QN -> u_solver/u_gram.u_multiplier.product_imag[22]$_DFF_P_/D
   hold   func  fast       11.0        0.0  u_slot_timer.flip_pending$_SDFFE_PP0P_/QN -> u_slot_timer.running$_SDFFE_PP0P_/SI
   setup  shift slow      790.2        0.0  u_register_file.response_data[6]$_DFFE_PP_/QN -> u_ring_node.answer_data[6]$_DFFE_PP_/D
   hold   shift fast       11.0        0.0  u_slot_timer.flip_pending$_SDFFE_PP0P_/QN -> u_slot_timer.running$_SDFFE_PP0P_/SI

Against Release 1.4 (+8.3 ps setup at SS, +11.0 ps hold at FF) nothing was
lost. The partitions' timing models keep their arcs: the lane's and the
solver's LEFs are identical to those of Release 1.3, and the largest change
of a port's arc in the top's model from Release 1.4 is 0.41 ps at SS
(``scan_out[16]``) and 0.21 ps at FF (``make handoff-difference``); the
model check against flat timing passes in both modes at SS and FF, 0 of 12
sessions failed.

5 What stopped further recovery
===============================

Half the candidates keep their flavor. In the partitions they are the
multipliers' adder trees, whose paths end within 30 to 60 ps of zero, so
that a path of a dozen full adders can take only a few slower twins. The round at 30 ps refused 2,863 of the
solver's 2,983 tries. The paths on which a round's check undid swaps are
those into the weight engine's and the inverter's multipliers, which
start below the margin and must keep their start slack, for example:

.. code-block:: text

   undone slow   max    22.8 ps  u_weight.u_multiplier_0.imag_imag_low_low[16]$_DFF_P_/D  _50143_
   undone slow   max    26.6 ps  u_weight.u_multiplier_1.imag_real_low_high[12]$_DFF_P_/D  _53125_ _54627_ ...
   undone slow   max    28.5 ps  u_inverter.u_multiplier.real_real_low_high[17]$_DFF_P_/D  _63693_ _63694_

The first of these had no swap on its path: a swapped driver of a side
input slowed an edge that the timer merges into the path's slew, which the
check traced back and undid. The port cones kept 244 LVT cells in each
lane and 830 in the solver. At the top, the clock tree holds 200 of its 320
LVT cells, and the control registers' margin of 170 ps kept the slot
timer's ``cutoff_span`` path at its start slack.

6 Checks
========

Sign-off's frozen check proves, at every level, the ports, pins, pin order,
outline, placement, clock tree and logic unchanged and the wires, vias and
fill of every routing and via layer equal to the start's; its goals
count no cell added, removed or moved and no net rerouted, and exactly
the stage's swaps resized.

The GDS of each level against its start (``make eco-leakage-gds-layers-LEVEL``)
differs on the LVT implant layer 98/0 alone:

.. code-block:: text

   irc_lane   98/0 LVT drawing   556 shapes   97.5256 um2   PASS, 33 layers, 1 differ
   irc_solver 98/0 LVT drawing  2727 shapes  484.6100 um2   PASS, 33 layers, 1 differ
   sumas_irc  98/0 LVT drawing  5007 shapes  882.2795 um2   PASS, 47 layers, 1 differ

Each area is the area of the swapped cells, and the top's counts the four
lanes, the solver and its own 83 cells. The check first confirms on the
kit's libraries that each LVT and SLVT cell differs from its RVT twin on
its implant layer alone.

``make targets-gds-layers-bad`` copies the 1.3 lane's GDS, gives five LVT
cells their RVT twin and moves one more cell by 4 sites, and the check then
fails as it must:

.. code-block:: text

   FAIL gds_layers/irc_lane/layers: 33 layers, 14 differ; beyond the threshold layers: 1/0 well drawing, 2/0 fin drawing, ...
   targets gds layers bad: PASS (the check failed the moved cell)

The project's checks on the 1.5 levels (``make eco-checks-leakage``) pass:
scan shift through every chain of the top and of each partition,
four-state simulation of the RTL and of each final netlist, flat timing,
the floorplan and scan targets of the three levels, the SLVT share, the
spares and the IR shares.

7 Where the power goes
======================

The saving is small against the total, as section 17.5 of the
specification expected. The die's standard cells leak 43.9 uW less at SS
and 4.8 uW less at TT, against 171.37 mW of power at the workload. The
larger items are the SRAMs, which take 11.59 of a lane's 18.08 mW and
34.87 of the solver's 37.32 mW as sign-off's fixed figures and leak
257.8 uW and 644.5 uW by their typical views, and each lane's switching
logic: 3.40 mW combinational, 2.30 mW sequential and 0.76 mW of clock at the
workload. The next steps against them lie in the RTL, which this release
does not change: fewer SRAM accesses for each symbol, and clock gates on
the registers that hold their value for many cycles.

8 Findings of the Release 1.4 review
====================================

Y1: the slot timer bench of the 1.4 copy gains run ``guard_reset``
(``eco/strobe_spacing/tb.patch``). It resets the slot timer for 1 to 3
cycles from each of cycles s + 1 to s + 4 after a flipping strobe in cycle
s, with the solver's ``set_done`` reset with it, as at the top, or kept
outside it, and strobes in the first cycle after the reset. It checks that
the strobe sets no bit and makes the flip pending only where ``set_done``
is high in that cycle, that ``set_cutoff`` rises 200 cycles later and that
the next complete set flips once. All 9 runs pass on the 1.4 copy in both
simulators, and the run passes on the 1.3 RTL, which has no guard. The
fault ``slot_timer_guard_reset_1.4`` removes the guard's reset term; in
Verilator only ``guard_reset`` fails, at

.. code-block:: text

   [cycle 11995] check failed: reset of 1 cycles from cycle s + 1, set_done outside the reset: flip_pending 0 two cycles after the strobe, expected 1

and the 12 top bench runs pass with it. In the four-state simulator the
unknown guard fails five more slot timer runs. The interface, section
9.8, now states that ``set_done`` is low in the first cycle after a core
reset, which is why the term changes no outcome at the top.

Y2: ``scripts/handoff/spares.py`` writes the Release 1.3 spare lists with
their first line as delivered, and those of 1.4 and later with the counts
of listed and used spares. A rebuild of the 1.3 and 1.4 hand-offs from run
K's layouts in a copy of this build (``make handoff-1.3``,
``make handoff-1.4``) wrote 42 files each. The top's LEF, Liberty and SDC
equal those committed under ``views/sumas_irc_1.3`` and
``views/sumas_irc_1.4``, the 1.3 spare lists equal byte for byte those that
the Release 1.3 script writes, and every 1.3 file size that the
integration datasheet gives in section 14.4 is unchanged. No manifest of
run J or run ECO6 was kept, so the partitions' GDS were compared only
through their DEFs, which are run K's.

Y3: the clock-leaf and scan-chain procedures of the ECO stage and the
metal-only change stage stand once in ``flow/common/eco_flops.tcl``, which
both source. The 1.1, 1.2, 1.3 top and 1.4 stages rebuilt to run K's DEFs
byte for byte (d2f11d3c, 61800eab, bab30580, 6ef13efe), with their
netlists, SPEF, GDS, LEF and Liberty.

9 Continuous integration and what is open
=========================================

``.ci/run`` on a clean clone of commit a968036 with an empty home folder,
on a machine that ran nothing else, passed 14 of 14 steps in 561 s, with
the new step that judges the 1.5 copy's design and benches.

The hand-off was built in this build folder. The top's figures in section
3 come from sign-off's timing, power and area checks of this build. Its
whole run here passed 25 checks, among them frozen, equivalence, LVS,
slack, power and the rebuilt views, and was then stopped to leave the
memory to run L, before its IR drop, DRC, goals, faults, mutants and gate
simulation. Run L rebuilds every release from a clean checkout and signs
it off, and its record gives the top's drop. The swap stage has no check
of its own beyond sign-off's frozen, goals and timing checks and the GDS
layer check.
