.. ============================================================================
.. 2026-12-25_eco_pin_faults.rst
.. Interface faults of Release 1.6 at the solver and top
.. ============================================================================

==================================================================
Run 2026-12-25 ECO8: four interface faults mended in Release 1.6
==================================================================

1 The faults
============

Release 1.5 as delivered broke four rules of the Sumas-IRC interface at
the top's pins. Each was seen in simulation of the 1.5 RTL, and each now
has a check of the top's bench that fails on that RTL and passes on 1.6.

============================================  ===============================================  ==============
Fault in Release 1.5                          Cause and mend                                   Run (part)
============================================  ===============================================  ==============
a ``SCHUR_FLOOR`` write during an apply       the inverter compared every pivot with the live  floor_hold
changed that message's weights and set        ``cfg_floor``. The solver now holds it in
``STATUS`` bit 2                              ``message_floor[23:0]`` from the cycle in which
                                              the sequencer takes the message
                                              (``message_valid``)
a credit driven in the cycle after a          the ingress judged a pulse by the link of the    link_losses
one-cycle drop of ``link_up`` was counted by  cycle before it and booked that pulse as lost.   (credit_return)
the PHY and booked lost by the core, so a     a pulse now counts when ``link_up`` was high in
later credited sample counted in              its own cycle (``credit_sent``), and the pulse
``CREDITLESS``                                of the fall cycle is judged one cycle later
``est_ready`` was still high in the first     the port stage's ``in_ready`` fell with the      core_reset
cycle of the port stage's reset, and a beat   reset of the logic behind it. It is now cleared  (reset_ready)
taken there was lost                          also from the first stage of the top branch of
                                              the reset tree (``top_early_rst_n``)
a sample in the cycle in which ``link_up``    ``DOWN`` did not count as seeking. It does now,  link_losses
returns was taken outside the seek and        the state leaves ``DOWN`` for ``SYMBOL`` on a    (link_return)
misaligned every later symbol                 first sample, and a first sample within the
                                              8-cycle refetch wait of a short drop is refused
                                              (``drop_refetch``)
============================================  ===============================================  ==============

The RTL and bench changes are ``eco/pin_faults/rtl.patch`` and
``eco/pin_faults/tb.patch``, chained after the patches of Releases 1.1, 1.2,
1.3 and 1.4. The frozen RTL and the scripts of the earlier releases are
unchanged.

2 Benches
=========

The checks were first written as four runs of the top's bench. Sign-off's
design check refused that list, since a bench takes twelve runs at most and
the top's list already held twelve (``bench/runs: 16 runs (at most 12)``, in
the first whole run of the 1.6 top). The checks at the top's pins are
therefore parts of runs core_reset and link_losses, each started after both
resets from a drained bench (task ``restart``), with its watchdog counted
from its own start, and run floor_hold stands in the solver's list of
runs, which held ten. Every run of the top's list and floor_hold pass on the
1.6 copy in Verilator. Before the merge, every one of the 16 runs passed on
the 1.6 copy in Verilator and in Poppy, and the lane's five and the slot
timer's nine runs passed there in both simulators. On the 1.5 RTL the
first failing lines of the checks, as separate runs, are:

.. code-block:: text

   floor_hold     [cycle 103500] check failed: serv_0_alt with SCHUR_FLOOR 007fffff served 203 cycles
                  after its last beat: register 04 reads 00000004, expected 00000000 under mask 000001ff
   reset_ready    [cycle 3538] check failed: serv_2 header taken in cycle 3538 with the port stage in
                  reset, 4 cycles after rst_n fell
   credit_return  [cycle 125219] check failed: whole symbols after the one-cycle drop after sample 9000
                  of sym_0, buffer lost: the PHY held 1 credits after the last sample of a symbol that
                  took 27648 cycles
   link_return    [cycle 89361] check failed: serv6__sym_1: 0 of 3456 beats arrived

The PHY model of the bench counted a credit pulse by the ``link_up`` of the
following cycle, one cycle off interface 9.6, and now counts it by the
``link_up`` of the pulse's own cycle; every run of 1.5 still passes with it.
Four faults that plant each cause again in the 1.6 copy
(``tests/cases/faults/*_1.6.patch``) are in the top's sign-off
configuration, each with the run that holds its check.

3 Layout change
===============

The change is made on the Release 1.5 layouts by the functional ECO stage,
which now serves any level (``flow/function.mk``), the solver first and
then the top with the 1.6 solver's views. The lane is that of Release 1.5,
copied into the change's folder. The figures come from the working build,
whose Releases 1.0 to 1.5 were rebuilt first, to the DEFs of run K and run
ECO7 byte for byte.

=================================  ==============  ==============
Figure                             Solver          Top
=================================  ==============  ==============
sinks compared / for the solver    14,515 / 6,574  5,246 / 357
new registers                      24              4 (3 removed)
new gates / pins cut over          188 / 74        332 / 79
cells added (with repair)          813 (602)       354 (18)
cells removed                      237             383
touched paths, setup SS, global    -94.0 ps        -203.0 ps
route before repair
touched paths after extraction,    +23.1 / +21.9   +39.2 / +30.3
setup SS / hold FF (ps)
start cells moved                  0               0
=================================  ==============  ==============

The solver's new registers hold the floor. Its new cones copy the floor's
compare and clamp ahead of the divider, and repair buffered the 24
register outputs to their loads. The top's new registers are the ingress's
``credit_sent`` and ``drop_refetch``, and synthesis named two existing
registers by a new enable form, so they were replaced in place. The top
keeps its partitions' pins, and the solver keeps its ports.

The netlist difference of the solver needed three fixes of the stage,
which are in the commits of the change. Synthesis of the patched solver
maps about half its logic differently, so Z3 had to judge 6,574 of 14,515
sinks and gave no answer in 14 minutes. Cones of equal structure now need
no proof, and a large set of pairs goes first to one ABC equivalence check,
which proved all 6,574 in seconds. A first layout with cones that reused
nets of the released synthesis failed sign-off's equivalence on 36 divider
registers (``divisor_held[23:0]``, ``quotient``, ``done``, ``running``), and
its final netlist saturated every layer of the workload, since the layout's
repair had rebuilt logic behind the synthesis's names. The new cones now
reuse only nets of the layout's own netlist, which passed. That layout had
also tied new gates to the ``cfg_floor`` port nets ahead of their buffers
(23 ports refused by sign-off's electrical check), and a cone now takes the
buffered net. At the top, a full adder was copied twice under one name and
is now copied once.

4 Sign-off
==========

Whole sign-off runs of the working build, each with 4 threads (the solver's
and the top's with ``--record``, which wrote their rows of
``runs/signoff.csv``), and the project's checks of the change
(``make eco-checks-pin_faults``):

.. code-block:: text

   SIGNOFF PASS irc_lane_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS irc_solver_pin_faults: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumas_irc_pin_faults: 32 passed; not applicable: antenna, record
   eco-checks-pin_faults: 14 checks, 13 passed at first and targets-ir after the top's run (15 passed, 0 failed)

=====================================  ==============  ==============  ================
Figure                                 Lane (1.5)      Solver 1.6      Top 1.6
=====================================  ==============  ==============  ================
setup WNS at SS (ps)                   +30.1           +27.7 (+17.7)   +55.9 (+48.0)
hold WNS (ps)                          +11.5           +10.2 (+10.0)   +12.9 (+11.3)
power at the workload, TT (mW)         18.05           37.38 (37.31)   171.33 (171.26)
static IR drop, VDD                    0.57%           0.37%           1.33%
coverage, lines and branches           100%, 100%      100%, 100%      99.9%, 99.9%
mutants, all and control               100%, 100%      100%, 90%       96.7%, 95%
synthesis cells                        9,327           40,961          5,510
=====================================  ==============  ==============  ================

The figures in brackets are those of Release 1.5 (run ECO7). In the
synthesis of the 1.5 solver the worst path ran from the ``cfg_floor`` port
into the divider, which in 1.6 starts at a register; the sign-off paths of
both releases were not compared. Flat
timing across the levels and the PHY gives +14.0 ps setup at SS (+8.5 ps in
1.5) and +12.4 ps hold at FF, 0 of 4 sessions failed. Scan shift passes
with 24 chains of 15,220 flops (chain 17 of the solver 1,755, chain 22 of
the top 703), four-state passes on the RTL and the final netlists, the SLVT
share is 0 of 99,960 cells, the floorplan and scan targets pass at every
level, and the spares are those of Release 1.3 with 14 used at the top.

The first whole run of the 1.6 top failed only its design check, on the
16 runs of the bench; the run above is the second, after the merge of
section 2. The solver's run was made before that merge, on the bench whose
solver runs the merge did not change, and was not repeated. The hand-off
(``make handoff-1.6``) holds 42 files, of which 13 equal those of Release
1.5, and its model check failed 0 of 12 sessions.

Continuous integration (``.ci/run``) on a clean clone of commit 964b780
with an empty home folder, beside the top's second run: 15 passed, 0
failed, in 5 min 3 s. The bench of the 1.6 copy there passed its design
check with twelve runs.

5 Open
======

- One ``make signoff`` from a clean checkout with the release bars, which
  would sign off Release 1.6 and settle the Release 1.5 solver and top runs
  that run L left open, was not made. The figures above are those of the
  working build.
- Releases 1.0 to 1.5 keep the four faults.
- The top's mutant draw left one survivor of its own besides the known 92:
  ``u_solver.message_floor[9]`` stuck at 0. No run of the top's list
  applies a floor with bit 9: run floor_hold, in the solver's list only,
  applies floors of 1,024 and 256, and its writes of 0x7FFFFF are those
  that must not apply. The solver's draws did not draw this mutant. The
  top's list had no test for it in this run.
- A PHY that sends the first sample of a symbol with the credit of a
  one-cycle drop's return cycle loses that symbol with no status bit
  (interface, section 9.6). A status bit on such a refusal would cost one
  gate and was not added.
- The refusal window after a short drop is the refetch wait that the drop
  starts, so a flip applied inside it lengthens it (up to cycle s + 9 for a
  strobe in cycle s). The lanes stay safe, and the window is stated.
- The solver's 24 new flops joined one chain, and the top's chain 22 now
  inverts, so the tester's patterns of chains 17 and 22 change.
