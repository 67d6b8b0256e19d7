.. ============================================================================
.. 2026-12-22_coverage.rst
.. RTL coverage at every level and the lane's own bench
.. ============================================================================

=========================================================
Run 2026-12-22 V1: RTL coverage and the lane's own bench
=========================================================

1 Starting point
================

Coverage was held back until RTL freeze, with a pending row at each level.
The first coverage runs already met the 90% bar everywhere, but the lane's
mutant score met its bar only with the lane bench listed as an extra bench,
which does not count at a release:

.. code-block:: text

   note: lines: 97.8% by the design's own bench alone, which is what binds at a release
   note: all: 80.0% by the design's own bench alone, which is what binds at a release

The lane was tested through the top's bench, and its mutant check took
618 s of the 620 s of its run, since every mutant repeated the top's ten
runs.

2 Changes
=========

The lane's design description now names the lane bench as its own bench.
That bench gained four runs: two symbols at full rate with the next set
written during the first, sums on the saturation limits and rounding edges,
random idle cycles and shadow writes around restarts and bank changes, and
resets in mid-traffic with a write, a sample and a bank change in the first
cycle after each.

The top's bench gained a rank-one serving message at the reset floor and at
a floor of 256, a trim with bundles that are not valid, a leave of the last
of four positions, a boundary while the ingress discards samples after a
link return, and ring frames of five words. Two points of the solver that no
input reaches are left out with their bounds (the specification, section
14.2). Coverage then joined the sign-off checks of continuous integration,
and its pending rows were removed.

3 Results
=========

The coverage of each level before and after is listed below. Before, the
lane counted both benches; after, only its own.

==========  ==================  ==================  ==================  ==================
Level       Lines before        Branches before     Lines after         Branches after
==========  ==================  ==================  ==================  ==================
lane        98.9% (181/183)     98.9% (90/91)       100% (183/183)      100% (91/91)
solver      98.5% (1064/1080)   95.4% (498/522)     100% (1075/1075)    100% (516/516)
top         98.5% (1685/1710)   96.4% (772/801)     99.9% (1703/1705)   99.9% (794/795)
==========  ==================  ==================  ==================  ==================

The line left at the top is the lane's refetch after a bank change that is
not absorbed. Every flip at the top is absorbed, and the lane's own bench
reaches it.

The mutant scores are listed below as caught of the 30 mutants over all
modules and of the 20 in control logic. Before the change the lane's own
bench was the top's, which caught 24 and 17, and with the lane bench as an
extra bench 29 and 20.

==========  ==============  ==============  ===========
Level       All             Control         Bench
==========  ==============  ==============  ===========
lane        29              20              lane bench
solver      28              18              top bench
top         30              19              top bench
==========  ==============  ==============  ===========

The lane's survivor inverts the scan enable of a result clock gate, which
changes ``layer_data`` only between ``layer_valid`` pulses, where the
interface states no value.

The sign-off steps of continuous integration took the times below on the
shared development machine, at a load of 10 to 15. The lane's time before
comes from a run that also held coverage, whose checks run beside the
mutants.

==========  ==============================  ==============================
Level       lock, design, bench, mutants    the same and coverage
==========  ==============================  ==============================
lane        620 s (top bench)               70 s (own bench)
solver      389 s                           468 s
top         521 s                           595 s
total       1,530 s                         1,133 s
==========  ==============================  ==============================

Both columns of the solver and the top ran the new benches. Coverage adds
about 75 s at each, and the lane's own bench saves 550 s, so these steps take
6.6 minutes less than before. A second run of the new steps at a load of 4
to 8 took 64 s, 368 s and 486 s, 918 s in all.

4 Not checked
=============

The placement, equivalence, early and floorplan steps of continuous
integration were not run here, so the whole of ``make ci`` was not timed.
