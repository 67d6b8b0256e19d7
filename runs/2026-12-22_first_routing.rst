.. ============================================================================
.. 2026-12-22_first_routing.rst
.. First clock trees, routing and GDS of every level
.. ============================================================================

=====================================================
Run 2026-12-22 D: first clock trees, routing and GDS
=====================================================

1 Run
=====

Every level ran from its placement through the clock tree, global and
detailed routing, fill and GDS, with the lane's banks stacked on its west
edge as in runs B and C. Each partition's tree hangs its SRAM clock pins on
the register tree at the registers' mean arrival, and the top's tree hangs
the partitions' clock pins early by their own tree latency and the PHY's
clock pin together with its 36 capture and credit registers. Hold is
repaired at the fast corner against the shift mode's earliest inputs.

2 Results
=========

Every level routed with no router violation and no global-route overflow.
The flow's final report at each corner reads as follows (extracted
parasitics, 5% derates).

.. code-block:: text

   lane    final slow  setup WNS     7.3 TNS  0.0  hold WNS   36.8
           final fast  setup WNS   219.3 TNS  0.0  hold WNS   11.1
   solver  final slow  setup WNS    13.4 TNS  0.0  hold WNS   32.4
           final fast  setup WNS   295.8 TNS  0.0  hold WNS   10.5
   top     final slow  setup WNS    82.5 TNS  0.0  hold WNS   15.5
           final fast  setup WNS   181.2 TNS  0.0  hold WNS   15.8

The lane's standard cells filled 43.0% of its rows, against the target of
54%, since the bank stack fixes its height and the 1.5:1 limit its width.

3 Decision
==========

The lane's banks were moved apart for run E, one on each of its west and
east edges, so that the outline follows the cell area. The flow's own router
commands were gathered into one file of router steps, and the final stage
writes the extracted SPEF for flat timing.

4 Not checked
=============

No whole sign-off run was made on this layout. A whole run of the solver
was started on it to find the classes of violation; its results are recorded
with the sign-off runs.
