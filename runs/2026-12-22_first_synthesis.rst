.. ============================================================================
.. 2026-12-22_first_synthesis.rst
.. First synthesis of every level and the sizing decision
.. ============================================================================

==============================================
Run 2026-12-22 A: first synthesis and sizing
==============================================

1 What was run
==============

Every level was synthesized at full size from the first complete RTL with
``make synth`` (SS libraries, LVT and RVT, the fakeram Liberty last, the
level's functional SDC, registers kept). The top was synthesized with both
partitions as black boxes, so its count is its own cells. The counts and
the synthesis timing report are below.

==========  ===========  ========  =========  ==========  =========  ==================
Level       Cells        Planned   Registers  Area (um2)  SLVT       Worst slack (ps)
==========  ===========  ========  =========  ==========  =========  ==================
lane        8,786        20,000    1,378      2,664       0%         -82 (-42 internal)
solver      39,803       24,000    6,586      11,161      0%         -293 (-121 internal)
top (own)   5,489        10,000    2,211      (note 1)    0%         -97
all         80,436       114,000
==========  ===========  ========  =========  ==========  =========  ==================

Note 1: the top's area figure of the report includes the PHY macro and the
partition black boxes and is not a cell area.

The synthesis slacks come from ideal clocks and fan-out wire loads with a 10%
late derate, before any repair, and are pessimistic against placement (the
placed figures are in the record of run B).

2 Diagnosis
===========

The lane is half its estimate because its eight multipliers are split into
registered nibble partial products and the weight prefetch is two words deep,
with no further buffering. The solver is 1.7 times its estimate because the
inverter's complex 24 x 24 multiplier, the weight engine's two complex
24 x 16 multipliers and the Gram engine's complex 16 x 16 multiplier are all
separate, and the weight engine caches two inverse rows (1,152 flops) and the
Gram column buffers add another 1,152. The top is half its estimate, since
its collector holds four subcarrier entries and its other units are small.

The worst synthesis paths were:

.. code-block:: text

   lane    sample_valid -> u_fetch.fetch_count[1]                    -82 ps
   lane    u_mac_even.u_product_ii.parts[47] -> u_mac_even.sum_i[32]  -42 ps
   solver  cfg_floor[1] -> u_inverter.u_divider.quotient[3]           -293 ps
   solver  u_inverter.multiplier_b[13] -> real_real_high[20]          -121 ps
   top     u_ingress.state[0] -> u_ingress.symbol_left[14]            -97 ps

3 Decision
==========

``LAYERS_PER_LANE`` stays at 2. A third layer would need 384 bits of serving
estimates a port where the two serving stores give 256, three 32-bit weights
in a 64-bit bank word, and a 16 x 16 Gram matrix where the requirements fix
12 x 12, as the specification, section 2, explains. The lane's low count does
not change this, since the limit is the memories and not the logic.

The planned sizes are corrected to the measured counts in the specification,
section 2: lane about 9,000, solver about 40,000 and the top's own logic about
5,500 cells, 80,000 in all. No level is padded or cut. The solver stays within
the locked planned size of 48,000 cells, and every level within 1.5 times its
locked figure.

4 Not checked
=============

SLVT cells were not used, since they gave no slack improvement in the
synthesis estimate. Cell counts after scan, repair and clock trees are in the
placement record.
