.. ============================================================================
.. 2026-12-22_routed_checks.rst
.. Project checks on the routed levels
.. ============================================================================

==========================================================
Run 2026-12-22 D2: project checks on run D's routed levels
==========================================================

1 Inputs
========

The checks ran on the routed levels of run D, with the lane's banks still
stacked, on one consistent set of the three levels, each with
its final netlist, final DEF and the partitions' views that the top was built
with. The final stage writes no SPEF yet, so each level's parasitics were
extracted from its final database with the kit's extraction rules in a
session of the router's own. Extraction with and without coupling capacitance
gave the same flat timing figures. The IR-drop shares read sign-off runs of
the power and IR checks alone (``--only power,ir``) of each level.

2 Results
=========

Every check ran to its verdict. The figures are given below, slack at the
fast corner unless stated.

====================  ========================================================  =======
Check                 Result                                                    Verdict
====================  ========================================================  =======
Scan shift            4, 4 and 24 chains shifted and compared, 15,177 flops     pass
                      at the top with the partitions
Four-state            6 runs, RTL and final netlist of each level, no control   pass
                      output unknown after reset
Flat timing, setup    func +7.2 ps slow (inside a lane), +181.2 ps fast;        pass
                      shift +796.8 ps slow
Flat timing, hold     func and shift -8.6 ps fast, TNS -64.0 ps; +11.3 ps slow  fail
SLVT share            0 of 96,876 cells of the whole design                     pass
Utilization           lane 44.2%, solver 53.6% of the rows, target 54% within   fail
                      3 points
Aspect                lane 1.499, solver 1.394, top 1.223                       pass
Plain channels        widest 10.80 um at the top                                pass
PHY halo, keep-out    no cell within 4 um, no wire or via below M7 over it      pass
IR-drop shares        lanes 1.53%, solver 0.22% of 3%; PHY rail 17.47% of 2%    fail
====================  ========================================================  =======

3 Causes
========

The hold miss is at the top's own flop behind the ``slot_strobe`` input:

.. code-block:: text

   hold   func  fast       -8.6      -64.0  slot_strobe -> u_slot_timer.slot_strobe_seen$_SDFF_PP0_/D
   port budgets of clk count from its mean arrival, 200.5 ps

Flat, the port budgets count from the mean clock arrival over the registers
of every level, which is 200.5 ps at FF, while the top's own port registers
see the clock at 230.9 ps on average. The input's zero minimum delay then
arrives about 30 ps earlier than in the top's own timing, which met hold by
15.8 ps at its final stage.

The PHY rail reads 9.05% on ``VDDPHY`` and 8.42% on ``VSS`` at the PHY's pins,
with the rail fed over its four M9 pin shapes. The lane's utilization is that
of its present floorplan, which is being drawn anew for 54%.

4 Follow-up
===========

Run E moved the lane's banks apart, and run F's sign-off record gives the
checks again on the final layouts: the flat timing script now counts the
top's port budgets from the top's own registers, as the top's own timing
does, and the PHY rail and the top grid were redrawn.

5 Not checked
=============

The whole ``make signoff`` target was not run, so the checks ran one by one.
The top's power run took the solver's power from Liberty alone, since the
solver's sign-off run held only the power and IR checks, so the PHY and core
drops at the top are estimates.
