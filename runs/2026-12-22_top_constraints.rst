.. ============================================================================
.. 2026-12-22_top_constraints.rst
.. Top placement with its own constraints and the port budgets
.. ============================================================================

=========================================================
Run 2026-12-22 C: top placement with its own constraints
=========================================================

1 Failure
=========

With the committed functional constraints, the top's placement stopped at the
flow's own stage check:

.. code-block:: text

   place: 2 unconstrained endpoints, such as u_core_reset_sync.stage1$_DFF_P_/D

The reset pins ``rst_n`` and ``ring_rst_n`` are asynchronous and carry a
maximum delay with no hold check, so the timer's own list of unconstrained
endpoints names the first synchronizer stages, while the sign-off check of
constraints counts them as bounded. The stage check was the stricter of the
two.

2 Fix
=====

The stage check now traces each endpoint that the timer lists and accepts it
only where a ``set_max_delay`` reaches it; any other endpoint still stops the
stage. It was seen to stop on a copy of the constraints without the reset
bounds and on the floorplan database before chain stitching. The partition
port budgets were derived again in the specification, section 11.2, which
moved the lane's sample and weight inputs to 550 ps, the other data ports to
450 ps and the solver's ``cfg_`` inputs to 350 ps. The partitions' timing views
are now written from constraints without driving cells, one corner a session.

3 Results
=========

Every level was placed again with the committed files. The early sign-off run
of each level then passed lock, placement taps, sdc, constrained and
exceptions (verdict PARTIAL, the best an early run gives).

==========  ====================  ====================
Level       WNS before (ps, B)    WNS after (ps, C)
==========  ====================  ====================
lane        +50.4                 +62.4
solver      +28.3                 +47.2
top         +86.2 (note 1)        +70.8
==========  ====================  ====================

Note 1: run B placed the top with an input delay on the reset pins, which the
committed constraints do not have.

4 Not checked
=============

Hold across the partition boundaries rests on the flat timing check, which
has run only on placed netlists with estimated parasitics.
