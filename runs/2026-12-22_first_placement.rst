.. ============================================================================
.. 2026-12-22_first_placement.rst
.. First placement of every level on its floorplan
.. ============================================================================

================================================
Run 2026-12-22 B: first placement, every level
================================================

1 What was run
==============

Each level was taken from its first synthesized netlist through the
floorplan, the power grid, the scan flop swap, a first global placement,
chain stitching by location, timing-driven placement and repair, with
``make place-irc_lane place-irc_solver place-sumas_irc`` at four threads.
Timing is at SS (0.63 V, 100 C) with scan flops, clock gates, 5% derates,
10% on the fakeram views and the PHY view, and the locked uncertainty, on
ideal clocks and placement parasitics. The top was placed with the
partitions' abstracts and slow timing views written from their placed
databases.

2 Results
=========

The placed figures of each level are given below.

==========  ==============  ======  =====================  ========  =====  ============================================
Level       Die (um)        Aspect  Utilization (spec,     WNS (ps)  TNS    Worst path
                                    sign-off)
==========  ==============  ======  =====================  ========  =====  ============================================
lane        59.78 x 89.64   1.50    40.5%, 54.8%           +50.4     0      ``input_weight[32]`` to a partial product
solver      163.35 x 116.91 1.40    52.1%, 63.9%           +28.3     0      ``cfg_floor[1]`` to the divider quotient
top         285.28 x 232.47 1.23    n/a, 70.4%             +86.2     0      PHY ``rx_valid`` to ``capture_valid``
==========  ==============  ======  =====================  ========  =====  ============================================

The top's worst path, from the report:

.. code-block:: text

   u_phy/rx_valid (frontend_phy)             727.1   727.1 ^
   max_length3568/Y (BUFx3_ASAP7_75t_R)       41.8   777.4 ^
   ...
   u_ingress.capture_valid$_DFF_P_/D                 873.3
   library setup time                        -27.7   959.5
   slack (MET)                                        86.2

The PHY's 661 ps arc reads 727 ps because its views carry the same figures at
every corner and are derated by 10% as typical-only views.

3 Diagnosis and fixes
=====================

Every level meets the clock at placement, so no path went back to the RTL.
The solver's cell count of 39,803 derives a 163 x 117 um outline in place of
the planned 117 x 90 um, and the top grows to 285 x 232 um from 275 x 205 um.

The lane stays below the 54% utilization target. Its two 84 um tall banks
fix its height at 89.6 um and the 1.5:1 limit fixes its least width at
59.8 um, so at 8,786 cells it fills 40.5% of its free area. The outline is
set again at RTL freeze from the measured cell area.

The top's first placement stopped on the flow's own stage check: the first
stages of the reset synchronizers were reported as unconstrained endpoints,
since a maximum delay from an unclocked port does not count as a constraint
there. The figures above come from a run with an input delay on the two reset
ports. The committed constraints and the stage check were corrected
afterwards, as recorded in run C.

4 Not checked
=============

Clock trees, routing, hold repair, IR drop and DRC were not run. The flat
timing check on these placed netlists with estimated parasitics reads a
worst hold slack of -4.9 ps at the fast corner, all on ``est_data`` into the
estimate port stage, before any hold repair.
