.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

=================
Sumas-IRC runs
=================

1 Runs
======

Each run that decided something is listed below with its record. Timing is at
SS (0.63 V, 100 C) with 5% derates and the locked uncertainty. Hold, overflow
and DRC are given once the stage that measures them has run.

=====  ==========  =========  ============  ========  ========  =========  ========  =====  ============  ===========================================
Run    Date        Level      Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)    Record
=====  ==========  =========  ============  ========  ========  =========  ========  =====  ============  ===========================================
A      2026-12-22  lane       synthesis     -82       -866                                    2,664         2026-12-22_first_synthesis.rst
A      2026-12-22  solver     synthesis     -293      -25,550                                 11,161        2026-12-22_first_synthesis.rst
A      2026-12-22  top        synthesis     -97       -2,215                                                2026-12-22_first_synthesis.rst
B      2026-12-22  lane       placement     +50.4     0         +18.8                         2,847 cells   2026-12-22_first_placement.rst
B      2026-12-22  solver     placement     +28.3     0                                       12,004 cells  2026-12-22_first_placement.rst
B      2026-12-22  top        placement     +86.2     0                    0.099 (global)     46,697 (1)    2026-12-22_first_placement.rst
C      2026-12-22  lane       placement     +62.4     0                                                     2026-12-22_top_constraints.rst
C      2026-12-22  solver     placement     +47.2     0                                                     2026-12-22_top_constraints.rst
C      2026-12-22  top        placement     +70.8     0                                                     2026-12-22_top_constraints.rst
=====  ==========  =========  ============  ========  ========  =========  ========  =====  ============  ===========================================

Note 1: the top's design area includes the partitions and the PHY macro.

Synthesis slacks are from ideal clocks and fan-out wire loads with a 10% late
derate, before repair. Placement slacks are from ideal clocks and placement
parasitics. No run has reached clock tree synthesis or routing yet.

2 Verification runs
===================

Runs of the sign-off's function checks that decided something are listed
below.

=====  ==========  ==========  ==========================================  ============================
Run    Date        Levels      Result                                      Record
=====  ==========  ==========  ==========================================  ============================
D      2026-12-22  all         coverage 99.9% or more of lines and         2026-12-22_coverage.rst
                               branches at every level, in CI
=====  ==========  ==========  ==========================================  ============================
