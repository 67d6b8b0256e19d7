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
B      2026-12-22  lane       placement     +50.4     0         +18.8                         2,847 (3)     2026-12-22_first_placement.rst
B      2026-12-22  solver     placement     +28.3     0                                       12,004 (3)    2026-12-22_first_placement.rst
B      2026-12-22  top        placement     +86.2     0                    0.099            46,697 (1)    2026-12-22_first_placement.rst
C      2026-12-22  lane       placement     +62.4     0                                                     2026-12-22_top_constraints.rst
C      2026-12-22  solver     placement     +47.2     0                                                     2026-12-22_top_constraints.rst
C      2026-12-22  top        placement     +70.8     0                                                     2026-12-22_top_constraints.rst
D      2026-12-22  lane       GDS           +7.3      0         +11.1      0         0      3,004         2026-12-22_first_routing.rst
D      2026-12-22  solver     GDS           +13.4     0         +10.5      0         0      12,487        2026-12-22_first_routing.rst
D      2026-12-22  top        GDS           +82.5     0         +15.5      0         0      47,751 (1)    2026-12-22_first_routing.rst
E      2026-12-22  lane       GDS           +39.5     0         +12.1      0         0      3,029         2026-12-22_lane_banks_apart.rst
E      2026-12-22  solver     GDS           +6.5      0         +13.4      0         0      12,511        2026-12-22_lane_banks_apart.rst
E      2026-12-22  top        GDS           +77.8     0         +14.1      0         0      44,350 (1)    2026-12-22_lane_banks_apart.rst
F      2026-12-22  lane       sign-off      +46.3     0         +12.1      0         0      4,700         2026-12-22_whole_signoff.rst
F      2026-12-22  solver     sign-off      +12.8     0         +11.6      0         0      19,198        2026-12-22_whole_signoff.rst
F      2026-12-22  top        sign-off      +47.2     0         +12.6      0         0      64,966        2026-12-22_whole_signoff.rst
G      2026-12-23  lane       sign-off      +36.6     0         +11.6      0         0      4,700         2026-12-23_clean_build_signoff.rst
G      2026-12-23  solver     sign-off      +17.5     0         +10.0      0         0      19,198        2026-12-23_clean_build_signoff.rst
G      2026-12-23  top        sign-off      +108.2    0         +12.9      0         0      64,966        2026-12-23_clean_build_signoff.rst
ECO1   2026-12-23  top ECO    sign-off      +99.5     0         +8.3       0         0      64,966        2026-12-23_eco_link_losses.rst
ECO2   2026-12-23  top ECO    sign-off      +99.7     0         +11.2      0         0      64,966        2026-12-23_eco_link_losses.rst
ECO3   2026-12-23  top ECO    routed        +114.8    0         +19.4      0         0                    2026-12-23_eco_link_losses.rst
H      2026-12-23  lane       sign-off      +36.6     0         +11.6      0         0      4,700         2026-12-23_release_1_1.rst
H      2026-12-23  solver     sign-off      +17.5     0         +10.0      0         0      19,198        2026-12-23_release_1_1.rst
H      2026-12-23  top        sign-off      +108.2    0         +12.9      0         0      64,966        2026-12-23_release_1_1.rst
H      2026-12-23  top ECO    sign-off      +99.7     0         +11.2      0         0      64,966        2026-12-23_release_1_1.rst
ECO4   2026-12-23  top 1.2    sign-off      +99.7     0         +11.2      0         0      64,966        2026-12-23_eco_slot_settings.rst
I      2026-12-23  lane       sign-off      +36.6     0         +11.6      0         0      4,700         2026-12-23_release_1_2.rst
I      2026-12-23  solver     sign-off      +17.5     0         +10.0      0         0      19,198        2026-12-23_release_1_2.rst
I      2026-12-23  top        sign-off      +108.2    0         +12.9      0         0      64,966        2026-12-23_release_1_2.rst
I      2026-12-23  top 1.1    sign-off      +99.7     0         +11.2      0         0      64,966        2026-12-23_release_1_2.rst
I      2026-12-23  top 1.2    sign-off      +99.7     0         +11.2      0         0      64,966        2026-12-23_release_1_2.rst
S1     2026-12-23  top        1.3 spares                                                      42 (4)        2026-12-23_eco_spares.rst
ECO5   2026-12-23  lane       1.3 sign-off  +36.6     0         +11.5      0         0      4,700         2026-12-23_eco_spares.rst
ECO5   2026-12-23  solver     1.3 sign-off  +17.5     0         +10.0      0         0      19,198        2026-12-23_eco_spares.rst
ECO5   2026-12-23  top        1.3 sign-off  +99.7     0         +11.2      0         0      64,966        2026-12-23_eco_spares.rst
J      2026-12-24  lane       sign-off      +36.6     0         +11.6      0         0      4,700         2026-12-24_release_1_3.rst
J      2026-12-24  solver     sign-off      +17.5     0         +10.0      0         0      19,198        2026-12-24_release_1_3.rst
J      2026-12-24  top        sign-off      +108.2    0         +12.9      0         0      64,966        2026-12-24_release_1_3.rst
J      2026-12-24  top 1.1    sign-off      +99.7     0         +11.2      0         0      64,966        2026-12-24_release_1_3.rst
J      2026-12-24  top 1.2    sign-off      +99.7     0         +11.2      0         0      64,966        2026-12-24_release_1_3.rst
J      2026-12-24  lane       1.3 sign-off  +36.6     0         +11.5      0         0      4,700         2026-12-24_release_1_3.rst
J      2026-12-24  solver     1.3 sign-off  +17.5     0         +10.0      0         0      19,198        2026-12-24_release_1_3.rst
J      2026-12-24  top        1.3 sign-off  +99.7     0         +11.2      0         0      64,966        2026-12-24_release_1_3.rst
ECO6   2026-12-24  top        1.4 sign-off  +99.5     0         +11.3      0         0      64,966        2026-12-24_eco_strobe_spacing.rst
K      2026-12-24  lane       sign-off      +36.6     0         +11.6      0         0      4,700         2026-12-24_release_1_4.rst
K      2026-12-24  solver     sign-off      +17.5     0         +10.0      0         0      19,198        2026-12-24_release_1_4.rst
K      2026-12-24  top        sign-off      +108.2    0         +12.9      0         0      64,966        2026-12-24_release_1_4.rst
K      2026-12-24  top 1.1    sign-off      +99.7     0         +11.2      0         0      64,966        2026-12-24_release_1_4.rst
K      2026-12-24  top 1.2    sign-off      +99.7     0         +11.2      0         0      64,966        2026-12-24_release_1_4.rst
K      2026-12-24  lane       1.3 sign-off  +36.6     0         +11.5      0         0      4,700         2026-12-24_release_1_4.rst
K      2026-12-24  solver     1.3 sign-off  +17.5     0         +10.0      0         0      19,198        2026-12-24_release_1_4.rst
K      2026-12-24  top        1.3 sign-off  +99.7     0         +11.2      0         0      64,966        2026-12-24_release_1_4.rst
K      2026-12-24  top        1.4 sign-off  +99.5     0         +11.3      0         0      64,966        2026-12-24_release_1_4.rst
ECO7   2026-12-24  lane       1.5 sign-off  +30.1     0         +11.5      0         0      4,700         2026-12-24_eco_leakage.rst
ECO7   2026-12-24  solver     1.5 sign-off  +17.7     0         +10.0      0         0      19,198        2026-12-24_eco_leakage.rst
ECO7   2026-12-24  top        1.5 timing    +48.0     0         +11.3                         64,966        2026-12-24_eco_leakage.rst
L      2026-12-24  lane       1.5 sign-off  +30.1     0         +11.5      0         0      4,700         2026-12-24_release_1_5.rst
ECO8   2026-12-25  lane       1.5 sign-off  +30.1     0         +11.5      0         0      4,700         2026-12-25_eco_pin_faults.rst
ECO8   2026-12-25  solver     1.6 sign-off  +27.7     0         +10.2      0         0      19,198        2026-12-25_eco_pin_faults.rst
ECO8   2026-12-25  top        1.6 sign-off  +55.9     0         +12.9      0         0      64,966        2026-12-25_eco_pin_faults.rst
M      2026-12-25  lane       1.5 sign-off  +30.1     0         +11.5      0         0      4,700         2026-12-25_release_1_6.rst
M      2026-12-25  solver     1.5 sign-off  +17.7     0         +10.0      0         0      19,198        2026-12-25_release_1_6.rst
M      2026-12-25  top        1.5 sign-off  +48.0     0         +11.3      0         0      64,966        2026-12-25_release_1_6.rst
M      2026-12-25  solver     1.6 sign-off  +27.7     0         +10.2      0         0      19,198        2026-12-25_release_1_6.rst
M      2026-12-25  top        1.6 sign-off  +55.9     0         +12.9      0         0      64,966        2026-12-25_release_1_6.rst
=====  ==========  =========  ============  ========  ========  =========  ========  =====  ============  ===========================================

Note 1: the top's design area includes the partitions and the PHY macro.

Note 2: the overflow of run B's top is the share of global-route capacity
over its limit.

Note 3: a cell count, not an area.

Note 4: a count of spare clusters, not an area.

Synthesis slacks are from ideal clocks and fan-out wire loads with a 10% late
derate, before repair. Placement slacks are from ideal clocks and placement
parasitics. The slacks of runs D and E are the flow's final report on
extracted parasitics with propagated clocks, setup at SS and hold at FF, and
the DRC count is the router's. Run F gives sign-off's own figures: its
slacks over every mode and corner, the DRC deck's markers beyond those of
stock blocks, and the die area. Run G is the sign-off of every level from
one clean build, with the PHY's new supply pins and the balanced clock.
Runs ECO1 to ECO3 are the LINK_LOSSES ECO on the Release 1.0 top: ECO1 and
ECO2 are sign-off's runs of the ECO's configuration in a working build
(ECO1 failed, see its record), and ECO3 is the ECO stage's own extracted
report of a trial with forced repair margins, whose layout was not used. Run H is the
sign-off of Release 1.0 and of the ECO from one clean build. Run ECO4 is
sign-off's run of the slot timer settings ECO (Release 1.2) in a working
build, and run I the sign-off of Release 1.0 and of both ECOs from one clean
build; "top 1.1" and "top 1.2" are the tops of those releases. Run S1 is
the first placement of the top's spare cells, with every channel closed to
them, and ECO5 sign-off's runs of the three levels with their spares
(Release 1.3) in a working build. Run J is the sign-off of every release,
1.0 to 1.3, from one clean build with the release bars; its "1.3 sign-off"
rows are the levels with their spares. Run ECO6 is sign-off's run of the strobe
spacing fix of Release 1.4, made in metal through the top's spares, in a
working build. Run K is the sign-off of every release, 1.0 to 1.4, from one
clean build with the release bars, the tops three at once. Run ECO7 is the
threshold-voltage swap of Release 1.5 at every level in a working build:
sign-off's whole runs of the lane and the solver, and for the top
sign-off's timing, power and area checks. Run L is the sign-off of every
release, 1.0 to 1.5, from one clean build with the release bars; its 1.5
solver and top failed as its record states.

2 Verification runs
===================

Runs of the sign-off's function checks that decided something are listed
below.

=====  ==========  ==========  ==========================================  ============================
Run    Date        Levels      Result                                      Record
=====  ==========  ==========  ==========================================  ============================
V1     2026-12-22  all         coverage 99.9% or more of lines and         2026-12-22_coverage.rst
                               branches at every level, in CI
D2     2026-12-22  all         project checks on run D's layouts; flat     2026-12-22_routed_checks.rst
                               hold and PHY rail missed
V2     2026-12-23  top         the 1.2 bench run slot_settings fails on    2026-12-23_eco_slot_settings.rst
                               the 1.1 RTL in the 10 crossings of the
                               fault; the slot timer's bench catches the
                               running-reset mutant in the 1.2 RTL
V3     2026-12-23  top         the 1.3 slot timer run spacing fails on     2026-12-24_release_1_3.rst
                               the slot timer of every release at the
                               first strobe 1 cycle after a flip; each
                               release's copy with the running-reset
                               mutant fails its idle run
V4     2026-12-24  top         the slot timer run spacing passes on the    2026-12-24_eco_strobe_spacing.rst
                               1.4 copy and every other bench run still
                               passes; the flip-guard fault fails only
                               spacing
V5     2026-12-24  top         the slot timer run guard_reset passes on    2026-12-24_eco_leakage.rst
                               the 1.4 copy in both simulators and on
                               the 1.3 RTL; the guard-reset fault fails
                               only guard_reset in two states and five
                               more slot timer runs in four states
V6     2026-12-25  top         run floor_hold and the new parts of runs    2026-12-25_eco_pin_faults.rst
                               core_reset and link_losses fail on the
                               1.5 RTL and pass on the 1.6 copy, with
                               every top run, the lane's five and the
                               slot timer's nine
V7     2026-12-25  top         run partial_valid of the 1.6 copy fails     2026-12-25_release_1_6.rst
                               with the solver's held floor bit 9 at 0;
                               the 1.6 top's mutant draw catches it
=====  ==========  ==========  ==========================================  ============================

