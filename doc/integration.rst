.. ============================================================================
.. integration.rst
.. Datasheet for placing Sumas-IRC in the radio unit
.. ============================================================================

===================================
Sumas-IRC integration datasheet
===================================

1 Design
========

Sumas-IRC is a hard block of 306.126 x 212.22 um in the ASAP7 kit. It holds
four combining lanes, the solver, the top's own logic and the front-end PHY
hard macro, and it is delivered as one GDS cell with its abstract, timing
models, constraints, netlists and parasitics. The design is described in the
Sumas-IRC specification and its ports and registers in the Sumas-IRC
interface. The design is signed off. Run G gave SIGNOFF PASS at every level,
and the project's own checks passed (scan shift through every chain, the
four-state simulation, flat timing across the levels and the targets). The
items that stay open are listed in section 11. Releases 1.1 and 1.2 change
only the top, each as a functional ECO on the layout of the release before;
sections 12 and 13 give what changed for chip integration, and run I signed
off all three releases from one clean build. Release 1.3 adds spare cells
to every level and changes no function (section 14); run J signed off all
four releases from one clean build. Release 1.4 fixes the slot strobe
outcome of interface section 9.11 in metal alone through the top's spares
(section 15); run K signed off all five releases from one clean build.

Every figure below that comes from a report names its run. Run G is a clean
build of all three levels with its whole sign-off run, and its layout is the
one of this hand-off. Figures marked "(run G)" are read from that layout's
reports. ``make handoff`` writes every hand-off file from the final databases
of all three levels.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with its origin at the south-west corner. It
blocks M1 to M8 over its whole area, and on M9 it exposes only its bump
pins; the rest of its M9 straps are obstructions. Its signal pins lie on the
boundary, on M4 on the west and east edges and on M5 on the north and south
edges. The outline is listed below.

================================  ===================================
Item                              Figure
================================  ===================================
Size                              306.126 x 212.22 um
Signal pins                       M4 (west, east), M5 (north, south)
Blocked layers                    M1 to M8 over the whole block
Supply pins                       M9, at the bumps only (section 3)
Own routing                       signals to M7, supplies on M8 and M9
================================  ===================================

2.2 Pin map
-----------

The pins of each port group are listed below by edge, with the span of
their centres along the edge (run G). The ports themselves are defined in
the Sumas-IRC interface, section 2.

=====  ======================================================  =====  ======================
Edge   Pins                                                    Layer  Span along edge (um)
=====  ======================================================  =====  ======================
west   ``est_data[127:0]``, ``est_first``, ``est_last``,       M4     y 48.30 to 79.50
       ``est_valid``, ``est_ready``
north  ``layer_data[63:0]``, ``layer_first``,                  M5     x 152.08 to 171.08
       ``layer_valid``, ``layer_ready``
east   ``clk``, ``rst_n``                                      M4     y 110.41 to 112.91
east   ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,            M4     y 92.46 to 96.97
       ``ring_out_*``
east   ``slot_strobe``, ``symbol_strobe``                      M4     y 88.62 to 99.95
south  ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``      M5     x 137.39 to 152.27
=====  ======================================================  =====  ======================

The exact shapes are those of the hand-off LEF.

3 Supplies
==========

3.1 Rails and bumps
-------------------

The block has three supplies. ``VDD`` feeds the core at 0.7 V, ``VDDPHY`` is
the PHY's own 0.7 V rail and is never joined to ``VDD``, and ``VSS`` is
common. Each bump is a 16 um pad on a 2 um M9 strap, and the abstract gives
each bump as a pin of its net. The bumps stand in rows 24 um apart from
y = 12 um to y = 204 um, and the rows alternate between the supply and
``VSS``. In a row the bumps stand 21.6 um apart, and rows of one net are
offset by 10.8 um. Over the PHY the row at y = 12 um carries ``VDDPHY`` and
the row at y = 36 um ``VSS``, five bumps each. The bumps are listed below
(run G).

==========  =====  ====================================================================
Net         Bumps  Place
==========  =====  ====================================================================
``VDD``     65     rows at y = 60, 108, 156 and 204 um (14 each), and the row at
                   y = 12 um beside the PHY (8 west of it and 1 east)
``VSS``     56     rows at y = 36, 84, 132 and 180 um (14 each), five of them over the
                   PHY at x = 183.54, 205.14, 226.74, 248.34 and 269.94 um (y = 36 um)
``VDDPHY``  5      over the PHY at x = 188.94, 210.54, 232.14, 253.74 and 275.34 um
                   (y = 12 um)
==========  =====  ====================================================================

3.2 Currents and IR drop
------------------------

The currents below are those of the sustained workload bench run at the
typical corner, from the sign-off power run of the top (run G). Each lane
draws 18.08 mW and the solver 37.32 mW in their own runs, and the PHY is
taken at its 60 mW. The SRAMs are taken at 3 mW for each 256x64 and 5 mW
for each 256x128 (Sumas-IRC specification, section 12), so these currents
and drops are estimates.

==========  ==========  ===========  ====================================================
Net         Power       Current      Static IR drop in the block, bumps ideal (run G)
==========  ==========  ===========  ====================================================
``VDD``     111 mW      159 mA       1.33% in the top grid, plus 0.57% in a lane (0.37%
                                     in the solver)
``VDDPHY``  60 mW       86 mA        0.12% at the PHY's pins
``VSS``     171 mW      245 mA       1.26% in the top grid (0.10% at the PHY's pins),
                                     plus 0.46% in a lane (0.33% in the solver)
==========  ==========  ===========  ====================================================

The drops of the levels add. Their worst sum is 1.86% on ``VDD`` and 1.72%
on ``VSS``, both at lane 1, so the block takes up to 1.86% of the core's 3%,
and the radio unit's package and bumps must keep their own drop within the
remaining 1.14% on ``VDD`` and 1.28% on ``VSS``. The PHY rail is held to 2%
with the drop of ``VDDPHY`` and the rise of ``VSS`` at the PHY's pins added.
The block takes 0.22% of it, which leaves 1.78% to the radio unit.

4 Front-end PHY
===============

The PHY ``frontend_phy`` is placed inside the block as ``u_phy`` at
(181.44, 0) um on the south edge, 96 x 48 um, with a 4 um halo free of cells
and no routing of the block below M7 over it. Its pins face north into the
block, so none of them is a pin of Sumas-IRC. Its timing and pins are given
in the Sumas-IRC interface, section 3, and its floorplan in the Sumas-IRC
specification, section 9.

The hand-off carries the PHY's LEF, its three Liberty views and its
synthesis stub, which the project wrote from the datasheet figures. In the
block's GDS the PHY is a reference to an empty cell ``frontend_phy``. Its
owner delivers:

* the layout of the cell ``frontend_phy``, which replaces the empty cell in
  the merged GDS, with the pins and blockages of the project's LEF,
* a confirmation or a new issue of the timing figures that the Liberty views
  carry (661 ps valid and setup, 30 ps hold, at every corner),
* the ``VDDPHY`` current at the workload, which the IR run takes as 60 mW,
* a grid inside the PHY that joins the 36 M8 pads of each rail in the
  project's LEF, with less than 0.1 ohm between any two pads of a rail,
  since the bumps of each rail stand over only some of its pads
  (section 11).

5 Clocks
========

5.1 Clocks and insertion delays
-------------------------------

The block has two clocks, ``clk`` at 983.04 MHz (1017.2 ps) and ``ring_clk``
at 100 MHz, asynchronous to each other (Sumas-IRC specification,
section 3.1). Both run at 100 MHz in scan shift. The insertion delays that
the top's timing model gives from each clock pin to the block's registers,
at an input slew of 20 ps, are listed below (run G).

==============  ==========  ===============  ===============
Clock           Corner      Earliest (ps)    Latest (ps)
==============  ==========  ===============  ===============
``clk``         slow        325.2            406.1
``clk``         typical     238.2            311.1
``clk``         fast        188.6            254.6
``ring_clk``    slow        87.4             94.4
``ring_clk``    typical     67.1             72.5
``ring_clk``    fast        54.9             59.6
==============  ==========  ===============  ===============

5.2 Skew at the ports
---------------------

The port budgets count from the mean clock arrival at the block's port
registers, as the Sumas-IRC specification, section 11.1, states. The radio
unit's registers that face the block's ports must therefore be clocked at
that mean arrival, and any difference is taken from the budget. The arrival
at the block's port registers, from flat timing, is listed below (run G).

==============  ======  ===========  ==========  =================
Clock           Corner  Mean (ps)    Skew (ps)   Registers
==============  ======  ===========  ==========  =================
``clk``         SS      348.9        20.1        1,696
``clk``         FF      201.6        17.1        1,696
``ring_clk``    SS      96.3         0.9         35
``ring_clk``    FF      59.2         1.9         35
==============  ======  ===========  ==========  =================

The hand-off constraints name the register that sign-off's measurement
picks as nearest that mean on the final layout. Its arrival in sign-off's
timing of the top is 349.8 ps at SS and 203.5 ps at FF on ``clk``, and
98.3 ps at SS and 60.9 ps at FF on ``ring_clk`` (run G).

6 Resets
========

Both resets are active low and asynchronous at the pins. Each enters one
two-stage synchronizer, and the core reset then reaches every unit through a
tree of two register stages. The wire from each pin to its synchronizer is
bounded to 1000 ps with no hold check. The effect of each reset alone is
given in the Sumas-IRC specification, section 3.2, and summarized below.

================  ==========================================================================
Reset             Effect alone
================  ==========================================================================
``rst_n``         clears the core's control state and the PHY, holds ``est_ready``,
                  ``layer_valid`` and ``rx_credit`` low, and answers every ring access
                  with an error response
``ring_rst_n``    clears the ring node only, holds ``ring_out_valid`` low and drops frames
                  not yet handed to the core, with no replay of the last access
================  ==========================================================================

A core reset reaches the units four ``clk`` edges after ``rst_n`` falls. The
outcome of an access in the first cycle after each reset is given in the
Sumas-IRC interface, sections 9.5 and 9.8. SRAM contents survive a reset.

7 Scan
======

The block has 24 scan chains with their own ports on the south edge. Chain
``4q + c`` is chain c of lane q, chains 16 to 19 are the solver's, 20 to 22
the top's core chains and 23 the top's ring chain, which is timed on
``ring_clk`` (Sumas-IRC interface, section 2). The chain lengths traced
through the hand-off's flat netlist are listed below (run G).

==========  ===================================  ==============================
Chains      Flops                                Inverted (ending on a QN)
==========  ===================================  ==============================
0 to 15     378, 378, 378 and 377 in each lane   chain 4q + 3 of each lane
16 to 19    1,731, 1,731, 1,731 and 1,729        all four
20 to 22    683, 683 and 684                     20 and 21
23          161                                  23
==========  ===================================  ==============================

The block holds 15,177 scan flops, all on chains, and from Release 1.3 on
145 spare flops that are on no chain (section 14.2). A load takes 1,731 shift
cycles at 100 MHz (17.3 us). In scan shift every port has a 5 ns budget in
either direction against the 10 ns period. ``scan_en`` is held low in the
functional mode. The top's timing model gives ``scan_en`` a setup of
1,197 ps and a hold of 224 ps at ``clk`` for its fastest edges at SS
(run G), so ``scan_en`` must settle more than a core period before a
capture edge at 983.04 MHz, and the tester leaves a dead cycle around each
change.

8 Port budgets
==============

The port budgets at the block's pins are the specification's, listed in
the Sumas-IRC specification, section 11.1, and the partitions' budgets in
section 11.2. Every outside driver is a ``BUFx2_ASAP7_75t_L`` and every
outside load 10 fF. The hand-off constraints of each mode carry them as
numbers from the named reference register, with every exception and its
reason.

The top's timing model was timed against flat timing of the final netlists
and extraction in both modes, each under its hand-off constraints with each
budget moved from its reference register to the clock pin by that
register's mean arrival. The worst slack of each port group in the
functional mode is listed below (run G). The model agrees within 1.9 ps
everywhere, against a tolerance of 5 ps. The last column is flat timing
under the hand-off constraints as written, where an input budget counts
from the reference register's late arrival and an output gets back the
common clock path, so that column differs from the model by up to 27 ps.
The resets are compared in neither direction, since their bound leaves out
the clock latency that the model's arcs hold. Both modes hold ``scan_en``
constant, so the check finds no path from it in either mode, and its arcs
in the model (section 7) are not compared.

==============  =====  ======  ==========  ==========  ================
Group           Check  Corner  Model (ps)  Flat (ps)   Hand-off SDC (ps)
==============  =====  ======  ==========  ==========  ================
estimates in    setup  SS      238.1       238.1       211.8
estimates in    hold   FF      32.7        32.8        18.4
estimates out   setup  SS      306.9       307.7       310.5
estimates out   hold   FF      56.1        56.0        57.2
layers in       setup  SS      130.3       130.3       104.0
layers in       hold   FF      33.3        33.4        19.1
layers out      setup  SS      348.0       348.6       351.4
layers out      hold   FF      50.0        50.0        51.1
strobes         setup  SS      341.5       341.6       315.4
strobes         hold   FF      46.4        46.3        31.9
ring in         setup  SS      4807.5      4808.2      4799.7
ring in         hold   FF      18.2        17.9        13.3
ring out        setup  SS      4658.6      4659.0      4661.3
ring out        hold   FF      73.7        73.7        74.9
scan in         setup  SS      226.4       225.7       199.5
scan in         hold   FF      30.6        30.6        23.2
scan out        setup  SS      138.5       140.4       119.8
scan out        hold   FF      102.4       102.7       103.9
==============  =====  ======  ==========  ==========  ================

The scan shift figures below come from the same check on run G's layout,
in a run that also repeated the functional figures above exactly. Every
port has a 5 ns budget against the 10 ns period, so a core port group gains
4,389.8 ps of setup slack where its functional budget is 407 ps and
4,440.8 ps where it is 458 ps, and the register ring's setup slack stays as
it is. The hold slacks equal the functional ones, since the minimum budgets
are the same and the worst hold paths do not change with ``scan_en``. The
model agrees within 1.9 ps in this mode too.

==============  =====  ======  ==========  ==========  ================
Group           Check  Corner  Model (ps)  Flat (ps)   Hand-off SDC (ps)
==============  =====  ======  ==========  ==========  ================
estimates in    setup  SS      4678.9      4678.9      4652.6
estimates in    hold   FF      32.7        32.8        18.4
estimates out   setup  SS      4747.7      4748.5      4751.3
estimates out   hold   FF      56.1        56.0        57.2
layers in       setup  SS      4520.1      4520.1      4493.8
layers in       hold   FF      33.3        33.4        19.1
layers out      setup  SS      4737.8      4738.4      4741.2
layers out      hold   FF      50.0        50.0        51.1
strobes         setup  SS      4731.3      4731.4      4705.2
strobes         hold   FF      46.4        46.3        31.9
ring in         setup  SS      4807.5      4808.2      4799.7
ring in         hold   FF      18.2        17.9        13.3
ring out        setup  SS      4658.6      4659.0      4661.3
ring out        hold   FF      73.7        73.7        74.9
scan in         setup  SS      4616.2      4615.5      4589.3
scan in         hold   FF      30.6        30.6        23.2
scan out        setup  SS      4528.3      4530.2      4509.6
scan out        hold   FF      102.4       102.7       103.9
==============  =====  ======  ==========  ==========  ================

Setup at FF and hold at SS are in the same report. The model's delay arcs
carry no derate of their own, so the constraints' 5% derates apply to them
as to any cell.

9 Register ring
===============

Configuration and status are reached over a 16-bit register ring on
``ring_clk``. A frame is three words (operation, hop count and address, then
32 bits of data), and the block answers a request whose hop count is zero
with word 0 of the response in the ninth ``ring_clk`` cycle after the
request's last word, and forwards the rest. The eight 32-bit
registers lie in the core domain behind a toggle handshake. Frames, node
behaviour and the register map are given in the Sumas-IRC interface,
sections 7 and 8.

10 Hand-off files
=================

10.1 Files
----------

``make handoff`` writes the files below into ``build/handoff/``, with
``MANIFEST.tsv`` giving each file's size, SHA-256 and the commit it was built
from. The sizes are those of run G's layout.

=====================================  ============  ==============================================
File                                   Size (bytes)  Content
=====================================  ============  ==============================================
``gds/sumas_irc.gds``                  150,925,850   block with the partitions merged, PHY empty
``lef/sumas_irc.lef``                  61,551        block abstract with the bump pins
``lef/irc_lane.lef``                   32,533        lane abstract
``lef/irc_solver.lef``                 43,947        solver abstract
``lef/frontend_phy.lef``               10,469        PHY abstract
``lib/sumas_irc_{slow,typical,fast}``  772,302 to    block timing models
                                       790,503
``lib/irc_lane_*``, ``irc_solver_*``   514,132 to    partition timing models
                                       745,999
``lib/frontend_phy_*``                 7,585 to      PHY timing views
                                       7,598
``netlist/sumas_irc.v``                27,252,106    top netlist with scan, partitions as cells
``netlist/irc_lane.v``                 3,006,252     lane netlist with scan
``netlist/irc_solver.v``               13,398,836    solver netlist with scan
``netlist/sumas_irc_flat.v``           62,753,321    one module, partitions inlined
``netlist/frontend_phy_stub.v``        478           PHY stub
``spef/{sumas_irc,irc_lane,...}``      7,342,940 to  final extraction of each level
                                       34,146,192
``sdc/sumas_irc.{func,shift}.sdc``     7,451, 6,434  block constraints of each mode
``sdc/irc_*.{func,shift}.sdc``         3,083 to      partition budgets of each mode
                                       4,963
``reports/flat_timing/*.log``          35,122 to     flat timing, both modes, SS and FF
                                       37,746
``reports/model_check.log``            7,248         the tables of section 8
``reports/scan_chains.rpt``            959           the chains of section 7
=====================================  ============  ==============================================

The block's LEF, Liberty and SDC are also committed under
``views/sumas_irc/``, and sign-off compares them with each new build, so
``make handoff-views`` must follow every new layout.

10.2 Abstracts
--------------

Each abstract is a block with its origin at the south-west corner. The
contents of the four abstracts are listed below, read from the LEF files
that ``make handoff`` wrote on run G's layout. The implant layers are the
threshold-voltage layers LVTN, LVTP, RVTN and RVTP.

================  ==============  ===========================  ===============================  ==============================
Abstract          Size (um)       Signal pins                  Supply pins                      Obstructions
================  ==============  ===========================  ===============================  ==============================
``sumas_irc``     306.126 x       288, on M4 at the west       ``VDD`` 65, ``VSS`` 56 and       M1 to M8 and the implant
                  212.22          (132) and east (40) edges    ``VDDPHY`` 5, on M9, each the    layers, one rectangle a layer
                                  and on M5 at the north (67)  2 x 16 um piece of strap under   over the block, reaching
                                  and south (49) edges         one bump                         0.027 um past its south and
                                                                                                north edges, and on M9 the
                                                                                                2 um straps outside the supply
                                                                                                pins (209 rectangles)
``irc_lane``      68.526 x 68.58  196, on M5 at the south      ``VDD`` and ``VSS`` on M6, 16    M1 to M6 and the implant
                                  (130) and north (66) edges   stripes each across the block    layers, one rectangle a layer
                                                               (x = 0.54 to 67.986 um)          over exactly the block
``irc_solver``    163.458 x       263, on M6 at the west       ``VDD`` and ``VSS`` on M6, 27    M1 to M6 and the implant
                  117.45          (132) and east (45) edges    stripes each across the block    layers, one rectangle a layer
                                  and on M5 at the north (77)  (x = 0.54 to 162.918 um)         over exactly the block
                                  and south (9) edges
``frontend_phy``  96 x 48         38, on M5 at the north       ``VDDPHY`` and ``VSS`` on M8,    M1 to M6, one rectangle a
                                  edge, 2.4 um apart           36 pads of 2 x 1.6 um each, in   layer over exactly the macro
                                                               nine columns 10.8 um apart and
                                                               four rows 12 um apart
================  ==============  ===========================  ===============================  ==============================

The top gives each bump as a port of its own, and the partitions and the PHY
give all the shapes of a supply net as one port. The partitions' supply
stripes are 0.288 um wide and 4.32 um apart for each net, with every ``VSS``
stripe 0.384 um below a ``VDD`` stripe, and the top's M7 straps land on
them. The two rails of the PHY take alternate pad rows 6 um apart,
``VDDPHY`` from y = 3.0 um and ``VSS`` from y = 9.0 um (pad centres). A
signal pin is 0.024 x 0.084 um on M5 and 0.084 x 0.024 um on M4,
0.069 x 0.032 um on the solver's M6 and 0.024 x 0.48 um on the PHY. No
abstract obstructs a layer above those listed.

11 Open items
=============

The block is signed off on run G's layout, and the following items stay
open:

* The PHY's layout is not part of the hand-off (section 4). The top relies
  on the PHY's own grid to join the pads of each rail, so the PHY's owner
  must hold the resistance between any two pads of a rail below 0.1 ohm
  (Sumas-IRC specification, section 12). The PHY's power is taken as
  60 mW until its owner confirms it (section 3.2).
* One control mutant of the top survives (mutant 92, 19 of 20 caught).
  It takes the reset off the slot timer's ``running``, which shows only
  when no strobe comes for 2^24 cycles after a core reset (17 ms), about
  150 s of simulation, so no bench run reaches it.
* Two control mutants of the solver survive (18 of 20 caught), and neither
  can be seen at any port in any mode. The inverter's ``last_5`` stuck at 1
  writes each partial sum to the entry that the final sum then overwrites
  before any read, and the weight engine's ``busy`` stuck at 1 only clocks
  the engine in idle cycles, in which no register with a valid flag or an
  enable changes.
* The model is compared with flat timing in both modes, but the resets are
  left out of that comparison, and ``scan_en``, which both modes hold
  constant, has no path in it (section 8).

12 Release 1.1
==============

Release 1.1 adds the register ``LINK_LOSSES`` to the top as a functional ECO
on the Release 1.0 layout. The lanes, the solver and the PHY are those of
Release 1.0, and the outline, pins, bumps and supplies of sections 2 and 3
do not change. ``make handoff`` writes the Release 1.1 hand-off into
``build/handoff_1.1/`` beside Release 1.0's in ``build/handoff/``, with the
same file names (section 10.1), and ``make handoff-1.0`` or
``make handoff-1.1`` writes one of them.

The figures of this section come from run H: one ``make signoff`` in a
clean checkout of commit fcae67a with an empty build folder, which rebuilt
the Release 1.0 layouts and the ECO, followed by ``make handoff`` and
``make handoff-difference`` in the same build folder. Release 1.0's
hand-off from that build has the same files as run G's, the GDS aside,
whose header holds the date of writing.

On the ECO's layout the scan shift simulation through all 24 chains, the
four-state simulation of the patched RTL and of the ECO's netlist, flat
timing in both modes, the top's floorplan and SLVT targets and the IR-drop
shares passed, and sign-off's whole run of the ECO gave SIGNOFF PASS.

12.1 Register map
-----------------

The register that Release 1.1 adds is listed below. Its outcomes where a
fall of ``link_up`` meets a read, a reset or saturation are given in the
Sumas-IRC interface, section 9.9.

=======  ===============  ======  =====  =============================================
Address  Name             Access  Reset  Meaning
=======  ===============  ======  =====  =============================================
0x08     ``LINK_LOSSES``  RO      0      falls of ``link_up`` since the last core
                                         reset, [15:0], saturating at 65,535
=======  ===============  ======  =====  =============================================

Release 1.0 has no register at 0x08, so it answers a read or a write of
that address with operation 3 and data 0. Release 1.1 answers a read with
operation 2 and the count, and a write with operation 3 and no effect, as
for the other read-only registers. The other registers and the ring's frames
and response time are unchanged.

12.2 Scan chains
----------------

The ECO's 17 new flops, the 16 bits of ``LINK_LOSSES`` and the previous
cycle's capture of ``link_up``, are placed on chain 22, one of the top's core
chains, between two flops of the slot timer. The chain lengths traced
through the flat netlists of the two hand-offs are listed below.

=========  ==============  ==============  ============================
Chains     Release 1.0     Release 1.1     Inverted (ending on a QN)
=========  ==============  ==============  ============================
0 to 21    see section 7   see section 7   see section 7
22         684             701             in Release 1.1 only
23         161             161             in both
All        15,177          15,194
=========  ==============  ==============  ============================

Chain 22 now holds an odd number of flops, so its output is inverted
against its input, which it was not in Release 1.0. The tester's patterns
for that chain must follow the Release 1.1 chain report. The longest chain is still 1,731 flops, so a load
still takes 1,731 shift cycles.

12.3 Timing model
-----------------

The top's Liberty models of the two releases have the same arcs, and none
was added or removed. The largest change of any table value of any arc in
each port group, at the earlier model's table points, is listed below for
SS and FF. It was measured by ``make handoff-difference``.

==============  ===========  ===========  =================================================
Group           SS (ps)      FF (ps)      Arc of the SS change
==============  ===========  ===========  =================================================
estimates in    0.01         0.01         ``est_data[0]`` hold at ``clk``
estimates out   0.01         0.01         ``est_ready`` from ``clk``
layers in       0.36         0.22         ``layer_ready`` hold at ``clk``
layers out      0.34         0.45         ``layer_first`` from ``clk``
strobes         7.80         3.83         ``symbol_strobe`` setup at ``clk``
ring in         0.02         0.01         ``ring_in_data[0]`` hold at ``ring_clk``
ring out        0.02         0.01         ``ring_out_data[0]`` from ``ring_clk``
scan enable     57.96        24.91        ``scan_en`` setup at ``ring_clk``
scan in         0.53         0.38         ``scan_in[22]`` hold at ``clk``
scan out        28.19        13.22        ``scan_out[21]`` from ``clk``
resets          0.67         0.44         ``rst_n`` setup at ``clk``
clocks          31.68        0.58         minimum period of ``clk``
==============  ===========  ===========  =================================================

The minimum period of ``clk`` at SS grows from 906.5 ps to 938.2 ps, which
is still within the 1,017.2 ps period. The insertion delays of section 5.1
move by less than 1 ps, at most 0.91 ps for the earliest arrival of ``clk``
at SS. The model check of section 8 passes
in both modes on the Release 1.1 hand-off, with all 12 sessions passing and
the model within 1.9 ps of flat timing everywhere, as in Release 1.0, against
a tolerance of 5 ps.

The budgets of the hand-off constraints are unchanged, but the reference
registers nearest the mean clock arrival have moved on the ECO's layout.
Release 1.1 names ``u_collector.entries[3].word[144]$_DFF_P_/CLK`` on
``clk`` and ``u_ring_node.request_data[19]$_DFFE_PP_/CLK`` on ``ring_clk``,
where Release 1.0 names ``u_collector.entries[0].word[149]$_DFF_P_/CLK``
and ``u_ring_node.request_data[23]$_DFFE_PP_/CLK``.

12.4 Hand-off files
-------------------

The two manifests list the same 37 files. The files whose SHA-256 differs
between them are listed below with their sizes.

=========================================  ===============  ===============
File                                       1.0 (bytes)      1.1 (bytes)
=========================================  ===============  ===============
``gds/sumas_irc.gds``                      150,925,850      151,190,188
``lef/sumas_irc.lef``                      61,551           61,555
``lib/sumas_irc_slow.lib``                 780,736          780,677
``lib/sumas_irc_typical.lib``              772,302          772,346
``lib/sumas_irc_fast.lib``                 790,503          790,609
``netlist/sumas_irc.v``                    27,252,106       27,260,741
``netlist/sumas_irc_flat.v``               62,753,321       62,761,956
``spef/sumas_irc.spef``                    7,342,940        7,470,867
``sdc/sumas_irc.func.sdc``                 7,451            7,455
``sdc/sumas_irc.shift.sdc``                6,434            6,438
``reports/flat_timing/func.slow.log``      37,746           37,806
``reports/flat_timing/func.fast.log``      36,056           36,111
``reports/flat_timing/shift.slow.log``     35,122           35,179
``reports/flat_timing/shift.fast.log``     35,641           35,696
``reports/model_check.log``                7,248            7,248
``reports/scan_chains.rpt``                959              959
=========================================  ===============  ===============

The top's LEF differs only in its header, which names the layout that it was
written from, and the constraints differ in that header and in the reference
registers of section 12.3. The other 21 files are identical in both
releases: the LEF, Liberty, netlist and SPEF of both partitions, the
partitions' constraints, and the PHY's LEF, Liberty and stub.

13 Release 1.2
==============

Release 1.2 fixes the slot timer's load of its count and end flag as a
functional ECO on the Release 1.1 layout of the top. The lanes, the solver
and the PHY are those of Release 1.0, and the outline, pins, bumps and
supplies of sections 2 and 3 do not change. ``make handoff`` writes the
Release 1.2 hand-off into ``build/handoff_1.2/`` beside those of Releases
1.0 and 1.1, with the same file names (section 10.1), and
``make handoff-1.2`` writes it alone. The top's LEF, Liberty and SDC of
Release 1.2 are also committed under ``views/sumas_irc_1.2/``.

The figures of this section come from run I: one ``make signoff`` in a clean
checkout of commit f9d215c with an empty build folder, which rebuilt the
Release 1.0 layouts and both ECOs, followed by ``make handoff`` and
``make handoff-difference`` in the same build folder.

On the ECO's layout the scan shift simulation through all 24 chains, the
four-state simulation of the patched RTL and of the ECO's netlist, flat
timing in both modes, the top's floorplan and SLVT targets and the IR-drop
shares passed, and sign-off's whole run of the ECO gave SIGNOFF PASS.

13.1 Function
-------------

A strobe now loads the slot timer's count and the flag that ends it from the
settings of one cycle, its own at the pin. In Releases 1.0 and 1.1 a write
to ``SLOT_PERIOD`` or ``CUTOFF_LEAD`` that crosses into the core two cycles
before a strobe and moves ``SLOT_PERIOD - CUTOFF_LEAD`` across 4 either
leaves the slot without a cutoff or brings the cutoff 4 cycles after the
strobe. In Release 1.2 such a write applies at that strobe like any earlier
one. The outcomes of a write in each cycle around a strobe, for both
behaviours, are given in the Sumas-IRC interface, section 9.10, which also
states ``STATUS`` bit 5 for a strobe in the cycles just before
``set_cutoff`` would rise. The register map, the ring's frames and
response time and every other behaviour are those of Release 1.1. Settings
that are not written near a strobe behave alike in all three releases.

13.2 Scan chains
----------------

The ECO removes one flop, ``u_slot_timer.cutoff_soon``, from chain 22; the
flop after it takes its scan input from the net that fed it. The chain
lengths traced through the flat netlists of the two hand-offs are listed
below.

=========  ==============  ==============  ============================
Chains     Release 1.1     Release 1.2     Inverted (ending on a QN)
=========  ==============  ==============  ============================
0 to 21    see section 7   see section 7   see section 7
22         701             700             in Release 1.1 only
23         161             161             in both
All        15,194          15,193
=========  ==============  ==============  ============================

Chain 22 holds an even number of inverting scan flops again, so its output
is no longer inverted against its input, as in Release 1.0. The tester's
patterns for that chain must follow the Release 1.2 chain report. The
longest chain is still 1,731 flops.

13.3 Timing model
-----------------

The top's Liberty models of Releases 1.1 and 1.2 have the same arcs, and
none was added or removed. The largest change of any table value of any arc
in each port group, at the earlier model's table points, is listed below
for SS and FF. It was measured by ``make handoff-difference``.

==============  ===========  ===========  =================================================
Group           SS (ps)      FF (ps)      Arc of the SS change
==============  ===========  ===========  =================================================
estimates in    0.00         0.00         none
estimates out   0.00         0.00         none
layers in       0.01         0.01         ``layer_ready`` hold at ``clk``
layers out      0.01         0.01         ``layer_data[11]`` from ``clk``
strobes         0.01         0.01         ``slot_strobe`` hold at ``clk``
ring in         0.00         0.00         none
ring out        0.00         0.00         none
scan enable     1.99         1.06         ``scan_en`` hold at ``ring_clk``
scan in         0.01         0.01         ``scan_in[21]`` hold at ``clk``
scan out        0.01         0.01         ``scan_out[21]`` from ``clk``
resets          0.01         0.01         ``rst_n`` setup at ``clk``
clocks          0.53         0.01         minimum pulse width of ``clk``
==============  ===========  ===========  =================================================

The minimum period of ``clk`` at SS grows from 938.2 ps to 938.3 ps. The
model check of section 8 passes in both modes on the Release 1.2 hand-off,
with all 12 sessions passing and the model within 1.9 ps of flat timing
everywhere, as in Releases 1.0 and 1.1, against a tolerance of 5 ps. The
budgets and the reference registers of the hand-off constraints are those of
Release 1.1 (section 12.3).

13.4 Hand-off files
-------------------

The manifests of Releases 1.1 and 1.2 list the same 37 files. The files
whose SHA-256 differs between them are listed below with their sizes.

=========================================  ===============  ===============
File                                       1.1 (bytes)      1.2 (bytes)
=========================================  ===============  ===============
``gds/sumas_irc.gds``                      151,190,188      151,192,018
``lef/sumas_irc.lef``                      61,567           61,569
``lib/sumas_irc_slow.lib``                 780,689          780,695
``lib/sumas_irc_typical.lib``              772,358          772,371
``lib/sumas_irc_fast.lib``                 790,621          790,628
``netlist/sumas_irc.v``                    27,260,741       27,261,254
``netlist/sumas_irc_flat.v``               62,761,956       62,762,469
``spef/sumas_irc.spef``                    7,470,867        7,467,238
``sdc/sumas_irc.func.sdc``                 7,467            7,469
``sdc/sumas_irc.shift.sdc``                6,450            6,452
``reports/flat_timing/func.slow.log``      37,926           37,944
``reports/flat_timing/func.fast.log``      36,231           36,251
``reports/flat_timing/shift.slow.log``     35,299           35,317
``reports/flat_timing/shift.fast.log``     35,816           35,836
``reports/model_check.log``                7,248            7,248
``reports/scan_chains.rpt``                959              959
=========================================  ===============  ===============

The top's LEF and constraints differ only in their header, which names the
layout that they were written from. The other 21 files are identical in all
three releases: the LEF, Liberty, netlist and SPEF of both partitions, the
partitions' constraints, and the PHY's LEF, Liberty and stub.

Every GDS is now written with a fixed date in its header, so a rebuilt
hand-off matches its manifest byte for byte. The hand-offs of all three
releases from run I and from the working build in which the 1.2 ECO was
made have the same size and SHA-256 for each of their 37 files, the GDS
included. The 1.1 files of run I differ from those of run H in the GDS
header's date and, for the top's LEF, Liberty and SDC, in the header line
that names the layout, since the 1.1 ECO's build folder is now
``build/eco/link_losses/``; the layout's DEF is the same.

14 Release 1.3
==============

Release 1.3 adds spare cells to the lane, the solver and the top, so that a
later fix can be made in the metal and via layers alone (Sumas-IRC
specification, section 16). It changes no function: the RTL is that of
Release 1.2, and the outline, pins, bumps and supplies of sections 2 and 3
do not change. Every level's base layers do change, since the spares stand
in former filler gaps, so Release 1.3 needs a new set of base masks.
``make handoff`` writes the Release 1.3 hand-off into
``build/handoff_1.3/``, and ``make handoff-1.3`` writes it alone. The top's
LEF, Liberty and SDC of Release 1.3 are committed under
``views/sumas_irc_1.3/``.

The figures of this section come from run J: one ``make signoff
SIGNOFF_ARGS=--release`` in a clean checkout with an empty build folder,
which rebuilt every release, with ``make handoff`` and ``make
handoff-difference`` in the same build folder (runs record of Release
1.3).

14.1 Spare cells
----------------

The spares of each level are listed below. Each cluster holds two INVx1,
one BUFx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one AO22x1,
one XOR2x2 and one SDFHx1, with a TIELOx1 and a TIEHIx1, all RVT. The
lane's spares stand in each of its four instances.

=======  ========  ======  ==============  =======================================
Level    Clusters  Spares  On the die      List
=======  ========  ======  ==============  =======================================
lane     17        238     952             ``spares/irc_lane_spares.csv``
solver   62        868     868             ``spares/irc_solver_spares.csv``
top      15        210     210             ``spares/sumas_irc_spares.csv``
die                        2,030
=======  ========  ======  ==============  =======================================

A spare's instance name is ``spare_cNNN_ROLE``, its cluster's tie nets are
``spare_cNNN_low`` and ``spare_cNNN_high``, and each list gives the
instance, master, placement point, orientation and cluster. Every input
of a spare is tied low and every output is open. The spares carry
dont_touch in the project's databases; a flow that reads the hand-off
netlists or DEF-derived views must hold every ``spare_*`` instance and net
itself. The lists, the GDS of both partitions and the three levels' spares
are new files of this hand-off, which holds 42 files.

14.2 Scan chains
----------------

The 145 spare flops on the die (17 in each lane, 62 in the solver and 15
at the top) have their clock, data, scan input and scan enable tied low.
They are on no clock tree and no chain, and they are not counted among the
scan flops of section 7. The chains of Release 1.2 are unchanged: 24
chains of 15,193 flops, the longest 1,731, and chain 22 of 700 flops.

14.3 Timing model and power
---------------------------

The top's Liberty models of Releases 1.2 and 1.3 have the same arcs. The
largest change of any table value in any port group is 0.42 ps at SS
(``scan_in[19]`` setup at ``clk``) and 0.21 ps at FF, and the model check of
section 8 passes with 0 of 12 sessions failing. The cell area of the top's
model grows by 224 um2, the spares of all levels. The leakage of the
spares, all inputs low, is 0.02 uW a lane and 0.08 uW for the solver at
sign-off's power corner, which leaves the power at the workload at
171.37 mW.

The solver's hand-off constraints name a different reference register for
their port budgets, since the budgets' helper picks the register nearest
the mean clock latency, and the spares' extraction moves those latencies by
less than 0.1 ps. The budgets themselves are unchanged.

14.4 Hand-off files
-------------------

Of the 37 files of Release 1.2, 8 are identical in Release 1.3: the PHY's
LEF, Liberty and stub, the partitions' LEFs and the scan chain report.
The other 29 differ as listed below.

=========================================  ===============  ===============
File                                       1.2 (bytes)      1.3 (bytes)
=========================================  ===============  ===============
``gds/sumas_irc.gds``                      151,192,018      151,522,444
``lef/sumas_irc.lef``                      61,569           61,562
``lib/irc_lane_fast.lib``                  533,127          533,106
``lib/irc_lane_slow.lib``                  514,132          514,254
``lib/irc_lane_typical.lib``               523,204          523,209
``lib/irc_solver_fast.lib``                745,999          745,776
``lib/irc_solver_slow.lib``                745,133          745,343
``lib/irc_solver_typical.lib``             740,161          739,735
``lib/sumas_irc_fast.lib``                 790,628          790,629
``lib/sumas_irc_slow.lib``                 780,695          780,614
``lib/sumas_irc_typical.lib``              772,371          772,379
``netlist/irc_lane.v``                     3,006,252        2,995,766
``netlist/irc_solver.v``                   13,398,836       13,354,487
``netlist/sumas_irc.v``                    27,261,254       27,251,187
``netlist/sumas_irc_flat.v``               62,762,469       62,659,289
``reports/flat_timing/func.fast.log``      36,251           36,269
``reports/flat_timing/func.slow.log``      37,944           37,970
``reports/flat_timing/shift.fast.log``     35,836           35,854
``reports/flat_timing/shift.slow.log``     35,317           35,343
``reports/model_check.log``                7,248            7,248
``sdc/irc_lane.func.sdc``                  3,607            3,618
``sdc/irc_lane.shift.sdc``                 3,083            3,094
``sdc/irc_solver.func.sdc``                4,963            5,436
``sdc/irc_solver.shift.sdc``               3,291            3,500
``sdc/sumas_irc.func.sdc``                 7,469            7,462
``sdc/sumas_irc.shift.sdc``                6,452            6,445
``spef/irc_lane.spef``                     7,514,446        7,592,360
``spef/irc_solver.spef``                   34,146,192       34,439,530
``spef/sumas_irc.spef``                    7,467,238        7,535,645
=========================================  ===============  ===============

The netlists are shorter because they list fillers too, and each spare
took the place of several. The top's LEF and constraints differ in their
header line, which names the layout.

15 Release 1.4
==============

Release 1.4 changes the outcome of a slot strobe 1 to 3 cycles after a
strobe that made a flip pending. Such a strobe now counts ``set_done`` as
low, so it makes no second flip and, in a slot whose cutoff has risen,
sets ``STATUS`` bit 5 (Sumas-IRC interface, section 9.11). A strobe 4 or
more cycles after the one before has the outcome of every earlier release.
The change is made in the metal and via layers alone: the top's base
layers are those of Release 1.3, and 14 of its spare cells are connected
to build the new logic. The lane and the solver are those of Release 1.3,
and the outline, pins, bumps and supplies of sections 2 and 3 do not
change. ``make handoff-1.4`` writes the hand-off into
``build/handoff_1.4/``, and the top's LEF, Liberty and SDC are committed
under ``views/sumas_irc_1.4/``.

The figures of this section come from the working build of run ECO6 and
its hand-off (``make handoff-1.4`` and ``make handoff-difference``), with
the layouts of run J for the earlier releases. Run K rebuilt every release
from a clean checkout to the same final DEFs, byte for byte, and signed
them off; the hand-off was not rebuilt in its build folder.

15.1 Spare cells used
---------------------

The spares taken into use are listed in the runs record of the change. They
come from clusters ``spare_c012`` and ``spare_c009`` beside the slot
timer: two SDFHx1, two AO22x1, three NAND2x1, three NOR2x1 and four INVx1.
A used spare keeps its instance name and drives a net, and it leaves the
level's spare list, whose first line gives the count left out. The spares
that stay free are listed below.

=======  ========  ======  ====  ==============================
Level    Clusters  Spares  Used  Free, in the list
=======  ========  ======  ====  ==============================
lane     17        238     0     238
solver   62        868     0     868
top      15        210     14    196
=======  ========  ======  ====  ==============================

15.2 Scan chains
----------------

The two spare flops that hold the new registers join chain 22 after
``u_register_file.link_losses[4]``, so the chain grows from 700 to 702
flops and keeps its polarity. The other 23 chains are unchanged, and the
die holds 24 chains of 15,195 flops. The tester's patterns for chain 22
must follow the Release 1.4 chain report.

15.3 Timing model
-----------------

The top's LEF of Release 1.4 differs from that of Release 1.3 only in its
header line, which names the layout. The Liberty models have the same
arcs. The largest change of any table value is 1.58 ps at SS
(``scan_in[22]`` hold at ``clk``) and 0.84 ps at FF (the same arc), both on
the chain that the spare flops joined. Power at the workload stays
171.37 mW.

15.4 Hand-off files
-------------------

The hand-off holds 42 files, as in Release 1.3. The partitions' GDS, LEFs,
Liberty models, netlists, SPEF and SDC, and the PHY's files, are identical
to those of Release 1.3. The top's GDS, LEF, Liberty models, netlists,
SPEF and SDC, the flat timing reports, the model check, the scan chain
report and the spare lists differ. The lists of the lane and the solver
differ only in their first line, which now gives the count of used spares.

16 Release 1.5
==============

Release 1.5 changes the threshold-voltage flavor of standard cells at every
level, from LVT to RVT, where the slack allows it (Sumas-IRC specification,
section 17). The twins have the same size, pins and obstructions, so no
cell moves and no wire, via or fill changes: the GDS differs from Release
1.4 on the LVT implant layer (98/0) alone, at every level. The RTL, the
netlists' connections, the clock trees, the scan chains, the spare cells
and the outline, pins, bumps and supplies of sections 2 and 3 are those of
Release 1.4. ``make handoff-1.5`` writes the hand-off into
``build/handoff_1.5/``, and the top's LEF, Liberty and SDC are committed
under ``views/sumas_irc_1.5/``.

The figures of this section come from the working build of the change
(run ECO7) and its hand-off.

16.1 Cells and leakage
----------------------

The cells that changed flavor are listed below by level. The leakage is the
standard cells' own at SS (0.63 V, 100 C), from the stage's leakage report;
the SRAMs' leakage is unchanged.

=========  ======  ======================  ======================  ==================
Level      Swaps   LVT cells, before and   Standard-cell leakage   Power at the
                   after                   at SS, before and       workload at TT,
                                           after (uW)              before and after
                                                                   (mW)
=========  ======  ======================  ======================  ==================
lane       760     2,194 and 1,434         36.09 and 31.64         18.08 and 18.05
solver     4,234   8,577 and 4,343         137.28 and 111.51       37.32 and 37.31
top        83      320 and 237             23.55 and 23.19         171.37 and 171.26
=========  ======  ======================  ======================  ==================

On the die, with four lanes, the standard cells leak 305.2 uW at SS before
and 261.3 uW after, and 4.8 uW less at TT. The top's power at the workload,
which holds the partitions' and the PHY's, falls from 171.37 to 171.26 mW.
No flop and no clock tree cell changed flavor, so every register's clock
arrival, the partitions' insertion delays (132.3 and 226.3 ps at SS) and
the skew between the levels' port registers are those of Release 1.4.

16.2 Timing model
-----------------

The top's LEF of Release 1.5 differs from that of Release 1.4 only in its
header line, which names the layout, and the partitions' LEFs are
identical to those of Release 1.3. The Liberty models have the same arcs.
The cells on paths from and to every level's ports keep their flavor, so
the largest change of a port's arc in the top's model is 0.41 ps at SS
(``scan_out[16]``, output delay) and 0.21 ps at FF. The model's minimum
period of ``clk`` grows by 35.5 ps at SS, since the top's internal paths
gave up slack to the swap (setup WNS +48.0 ps, from +99.5 ps); it stays
below the period. The model check against flat timing passes, 0 of 12
sessions failed.

16.3 Hand-off files
-------------------

The hand-off holds 42 files, as in Release 1.4. The PHY's files and the
partitions' LEFs are identical to those of Release 1.4. Every level's GDS,
netlist and SPEF, the Liberty models, the top's LEF header and SDC, the flat
timing reports and the model check differ. The spare lists differ only in
their first line, which names the layout, and the scan chain report is
identical to that of Release 1.4.

17 Release 1.6
==============

Release 1.6 mends four faults of Release 1.5 at the top's pins (Sumas-IRC
interface, sections 3, 8.1, 9.6 and 9.8). The solver holds ``SCHUR_FLOOR``
for each message from the cycle in which it takes the message. The ingress
counts a credit pulse by the ``link_up`` of the pulse's own cycle, seeks
``rx_first`` from the cycle in which it sees the link return, and discards
a first sample that a drop of 1 to 8 cycles lets arrive inside the lanes'
refetch wait. ``est_ready`` falls one edge ahead of the reset of the logic
behind it. The change is made on the Release 1.5 layouts of the solver and
the top with new cells. The lane, the outline, pins, bumps and supplies of
sections 2 and 3, and every spare cell are those of Release 1.5.
``make handoff-1.6`` writes the hand-off into ``build/handoff_1.6/``, and
the top's LEF, Liberty and SDC are committed under ``views/sumas_irc_1.6/``.

The figures of this section come from the working build of the change (run
ECO8) and its hand-off. Run M, one ``make signoff`` with the release bars
in a clean checkout, rebuilt the 1.6 levels to the same DEFs and signed off
every level of Releases 1.0 to 1.6 with the same sign-off figures.

17.1 Pins
---------

The following outcomes at the pins differ from Release 1.5. Every other
outcome is unchanged.

==============================================  ==============================================
Case                                            Release 1.6
==============================================  ==============================================
``SCHUR_FLOOR`` written during a message's      the message is applied with the floor of the
apply                                           cycle in which the solver took it
``rx_credit`` high in the cycle in which        one credit of the new link at both sides
``link_up`` returns after a one-cycle drop
``rst_n`` low at the pin from cycle f to        ``est_ready`` low from f + 4 to r + 4, and a
r - 1                                           beat offered in r + 4 taken from r + 5
a sample in the cycle in which ``link_up``      a first sample after a drop of 9 or more
returns                                         cycles starts its symbol, counted in
                                                ``CREDITLESS``, and any other sample is
                                                discarded
a first sample at the PHY pins 1 to 8 cycles    discarded, counted in ``CREDITLESS`` without
after ``link_up`` first falls                   a credit, its credit returned with one
==============================================  ==============================================

17.2 Cells, scan and power
--------------------------

The solver gains 24 registers (``message_floor``) and the top 4, of which
2 replace registers in place. The cells that the change added and removed
are listed below with each level's figures.

=========  ======  =======  =====================  =======================
Level      Added   Removed  Setup WNS at SS, 1.5   Power at the workload
                            and 1.6 (ps)           at TT, 1.5 and 1.6 (mW)
=========  ======  =======  =====================  =======================
solver     813     237      +17.7 and +27.7        37.31 and 37.38
top        354     383      +48.0 and +55.9        171.26 and 171.33
=========  ======  =======  =====================  =======================

The 24 new solver flops join scan chain 17 after
``u_sequencer.trim_bundle[0]``, which grows from 1,731 to 1,755 flops, so a
load takes 1,755 shift cycles (17.6 us at 100 MHz). At the top, chain 22
loses ``u_ingress.credit_counted`` and two registers that were replaced and
gains four flops after ``u_ingress.state[0]``, so it grows from 702 to 703
flops and now inverts. The die holds 24 chains of 15,220 flops. The
tester's patterns for chains 17 and 22 must follow the Release 1.6 chain
report.

17.3 Timing model
-----------------

The top's LEF of Release 1.6 differs from that of Release 1.5 only in its
header line, and the partitions' LEFs are identical to those of Release
1.5. The Liberty models have the same arcs. The largest changes of the
top's model are listed below against Release 1.5 (``make
handoff-difference``). The model check against flat timing passes, 0 of 12
sessions failed.

==============  ================  ================  ==========================================
Group           Largest change,   Largest change,   Arc
                SS (ps)           FF (ps)
==============  ================  ================  ==========================================
estimates in    140.28            96.70             ``est_valid`` setup at ``clk``
estimates out   12.55             5.81              ``est_ready`` from ``clk``
scan out        52.76             38.01             ``scan_out[19]`` from ``clk``
every other     at most 4.75      at most 2.22
==============  ================  ================  ==========================================

``est_valid`` now reaches ``est_ready``'s register through the gates of the
change, and its setup slack at the pins is 118.3 ps at SS in the model
check, against 238.1 ps in run G. The solver's ``scan_out[19]`` leaves a
longer chain end.

17.4 Hand-off files
-------------------

The hand-off holds 42 files, as in Release 1.5. The lane's GDS, LEF,
Liberty, netlist and SPEF, the solver's LEF, and the PHY's files are
identical to those of Release 1.5. The solver's and the top's GDS,
netlists, SPEF and Liberty, the top's LEF header and SDC, the partitions'
SDC headers, the spare lists' first lines, the scan chain report, the flat
timing reports and the model check differ.
