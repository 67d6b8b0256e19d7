.. ============================================================================
.. 2026-12-22_lane_banks_apart.rst
.. Frozen outline with the lane's banks on opposite edges
.. ============================================================================

==========================================================
Run 2026-12-22 E: frozen outline, lane banks apart
==========================================================

1 Cause
=======

In run D the lane's two banks stood stacked on its west edge, 84 um high
with their gap and halos, so the lane could be no lower than 90 um and, at
1.5:1, no narrower than 60 um. Its 1,483 um2 of scan cells then filled only
43% of the rows.

2 Fix
=====

Bank A stands on the west edge, mirrored, and bank B on the east edge, so
both face the multipliers in the column between them. The outline is sized
square from the scan cell area at 54% with the growth measured from the scan
netlist to placement (5%), and the solver's allowance became the 4% it
showed in run D. The top places the lanes at one pitch of 73.44 um.

3 Results
=========

.. code-block:: text

   lane outline: core 67.45 x 67.50 um, 1483.3 um2 of cells
   solver outline: core 162.35 x 116.37 um, 6406.1 um2 of cells, logic columns 43.42 um
   top outline: 306.13 x 212.22 um
   lane    final slow  setup WNS    39.5 TNS  0.0  hold WNS   34.2
           final fast  setup WNS   228.4 TNS  0.0  hold WNS   12.1
   solver  final slow  setup WNS     6.5 TNS  0.0  hold WNS   37.2
           final fast  setup WNS   296.9 TNS  0.0  hold WNS   13.4
   top     final slow  setup WNS    77.8 TNS  0.0  hold WNS   31.6
           final fast  setup WNS   185.4 TNS  0.0  hold WNS   14.1

==========================  ==================  ==================
Figure                      Run D               Run E
==========================  ==================  ==================
lane outline (um)           60.16 x 90.18       68.53 x 68.58
lane utilization, routed    43.0%               56.7% (54.3% placed)
solver utilization, routed  52.1% (placed)      55.8% (54.1% placed)
die (um)                    287.23 x 234.36     306.13 x 212.22
lane setup WNS, SS (ps)     +7.3                +39.5
solver setup WNS, SS (ps)   +13.4               +6.5
top setup WNS, SS (ps)      +82.5               +77.8
==========================  ==================  ==================

Every level routed with no router violation and no overflow, and the
floorplan check passes on every placed level. The outline of run E is the
frozen outline of the specification, section 10.

4 Not checked
=============

The solver's slack fell to +6.5 ps, which leaves little room for the 4 to
6 ps by which hold and setup inside a block can read worse in flat timing.
The lane's routed utilization is 2.7 points over the target, which is judged
on the placed level.
