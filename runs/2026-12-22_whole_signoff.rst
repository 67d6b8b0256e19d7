.. ============================================================================
.. 2026-12-22_whole_signoff.rst
.. Whole sign-off runs of every level and the top's grid
.. ============================================================================

===================================================
Run 2026-12-22 F: whole sign-off runs, top grid
===================================================

1 First whole runs
==================

The lane and the solver of run E passed every check of their whole sign-off
runs once the obsolete pending rows were removed. The first whole run of the
top, on run E's layout, failed four checks:

.. code-block:: text

   crossings:other/rst_n   rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   ir:drop/VDD             2.1073 % (at most 2), 14.8 mV at u_solver (90.369, 62.58)
   ir:drop/VDDPHY          5.2783 % (at most 2), 36.9 mV at u_phy (229.44, 20.996)
   ir:drop/VSS             8.6983 % (at most 2), 60.9 mV at u_phy (229.44, 26.996)
   drc:rule/V6.S.1-2-3     17318 of 'Min. spacing between V6 : 45nm' at (155.05, 212.22) ...
   clocks:port_skew/func/SS/clk  0.065384 ns (at most 0.05086), u_ingress.capture_data[30]$_DFF_P_/CLK

2 Causes and fixes
==================

The reset crossing entry for scan shift matched nothing, since sign-off
searches the functional mode alone; it was dropped. The V6 markers stood in
the core grid's via stacks from M2 to M7, which now take the cut pitch of
0.078 um that the partitions' M6 to M7 vias already had. The PHY capture
group's clock chain of twelve buffers ran 65 ps after the registers' mean;
each hung chain is now measured after it is built and trimmed to within half
a buffer of its target.

The IR run gives M8 and M9 0.4 ohm a square and draws a macro's current at
the middle of each of its pin stripes. With 1.6 um straps at 21.6 um, the
PHY's 86 mA flowed about 16 um along its 1.6 um M8 stripes to the nearest M9
straps. The mesh now has 2 um straps (the widest the rules allow) at
10.8 um, offset so that a VSS and a VDDPHY strap end 1.7 um either side of
the PHY's middle, and each bump feeds its strap at five points. A third
attempt, a strap pair 1 um either side of the middle, made the grid
generator drop every VDDPHY strap (no shapes for the net), so run F keeps
the 1.7 um pair.

3 Results
=========

The second whole run of the top (run F layout) passed 27 checks. Its levels
check read the partitions' runs while they were still going and failed; run
alone afterwards it passed. A point of the first bump table lay past the end
of a VDDPHY strap, so that drop was measured again with the mended table in
a run of the power and IR checks alone.

====================  ================  ================
Item                  First top run     Run F
====================  ================  ================
port skew, SS         65.4 ps           30.8 ps
V6 spacing markers    17,318            0
core drop, VDD        2.11%             1.44%
PHY rail, VDDPHY      5.28%             2.17%
PHY rail, VSS         8.70%             2.40%
setup WNS, SS         +69.9 ps          +47.2 ps
hold WNS              +14.0 ps          +12.6 ps
====================  ================  ================

The lane and the solver passed their whole runs again on run F with the
lane's own bench (SIGNOFF PASS, setup +46.3 and +12.8 ps, hold +12.1 and
+11.6 ps, IR drop 0.55% and 0.45%). Flat timing meets setup by 6.5 ps at SS
and hold by 12.1 ps at FF in both modes, and the scan shift and four-state
simulations pass on the final netlists.

4 Not met
=========

The PHY rail stays over its 2%: 2.17% on VDDPHY and 2.40% on VSS at the
PHY's pins, 4.58% when the two are added. Most of it is the last 1.7 um of
M8 pin stripe to the PHY's middle, which carries up to 29 mA. In flat
timing the partitions' registers see the clock 75 to 98 ps before the top's
registers at SS; every boundary path still meets, but the hung partition
clocks are not balanced to the top's routed tree.
