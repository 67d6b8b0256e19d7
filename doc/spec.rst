.. ============================================================================
.. spec.rst
.. Sumas-IRC plan, floorplan and clocking
.. ============================================================================

=========================
Sumas-IRC specification
=========================

1 Design
========

Sumas-IRC is the uplink interference-rejection combiner of the massive-MIMO
radio unit. It combines the 16-bit I/Q samples of 32 receive ports into 8 user
layers for one 72-PRB slice of a 100 MHz carrier at 30 kHz subcarrier spacing.
The radio unit contains eight instances, four for each carrier, so one
instance never sees a second carrier. The design is implemented in the ASAP7
kit at 983.04 MHz, which is eight times the 122.88 MHz sample rate.

A symbol carries 864 subcarriers by 32 ports, which is 27,648 port samples.
The front-end PHY delivers one port sample a cycle, so a symbol takes 27,648
cycles (28.1 us of the 35.7 us symbol period). Ports arrive in order 0 to 31
within a subcarrier and subcarriers in order 0 to 863. Subcarrier k belongs to
bundle k / 144, which gives six bundles of 12 PRBs.

The combining weights are MMSE-IRC weights in the layer domain. For bundle b,
H is the 32 x (8 + n) matrix of the serving estimates and of the n active
neighbor-cell interference layers, with n at most 4. The solver forms the Gram
matrix G = H^H H + s I, where s is the bundle's noise variance, inverts it in
24-bit fixed point and writes W = (rows 0 to 7 of G^-1) H^H as the shadow
weight set. Each of four lanes computes y[l] = sum over p of W[l][p] x[p] for
two layers. Weight sets swap only at slot boundaries, and no weight set mixes
neighbor sets.

The fixed-point format of every stage is defined bit-exactly by the
Sumas-IRC reference model, which also states the accuracy against a
floating-point MMSE-IRC. The ports, message formats and registers are defined
in the Sumas-IRC interface.

2 Levels and units
==================

The design has three levels. The lane is one hardened partition that is placed
four times, and the solver is a second hardened partition. The levels and
their planned sizes are listed below.

=======  ==============  ==============================  ================================  ===========================  ===============
Level    Module          Instances                       Units                             SRAMs                        Estimated cells
=======  ==============  ==============================  ================================  ===========================  ===============
top      ``sumas_irc``   1                               ingress, broadcast, collector,    none (PHY macro ``u_phy``)   10,000
                                                         north port, ring node and
                                                         registers, slot timer, estimate
                                                         port stage, reset tree
lane     ``irc_lane``    ``u_lane_0`` to ``u_lane_3``    sample input, weight fetch, two   2 x ``fakeram_256x64``       20,000 each
                                                         complex MACs, accumulators,
                                                         rounding, weight write port
solver   ``irc_solver``  ``u_solver``                    parser, estimate store, Gram      3 x ``fakeram_256x128``,     24,000
                                                         engine, inverter with reciprocal  2 x ``fakeram_256x64``
                                                         unit, inverse store, weight
                                                         engine, update sequencer
=======  ==============  ==============================  ================================  ===========================  ===============

The total is 114,000 cells and 13 SRAMs. Lane q computes layers 2q and 2q+1.
Every SRAM, clock gate and synchronizer is instantiated through a wrapper
module. Multipliers are sized to their operands, so the Gram engine uses
16 x 16, the weight engine 24 x 16 and only the inverter 24 x 24. The cell
counts are estimates until the first synthesis of each level. A level whose
first synthesis is off its estimate gets a corrected planned size, and the
design is neither padded nor cut.

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The design has two clocks, and their constraint names equal their ports. They
are listed below.

=============  ============  ========================================  ===============
Clock          Port          Functional mode                           Scan shift mode
=============  ============  ========================================  ===============
core           ``clk``       983.04 MHz, constraint period 1017.2 ps   100 MHz
register ring  ``ring_clk``  100 MHz, asynchronous to ``clk``          100 MHz
=============  ============  ========================================  ===============

The modes are ``func`` and ``shift``. Clock uncertainty is 30 ps for setup
and 8 ps for hold in both modes. Every register is a scan flop, and every
clock gate is an ICG cell whose test enable is ``scan_en``. The partitions
have four scan chains each and the top has three core chains and one ring
chain, 24 in all.

3.2 Resets
----------

ASAP7 scan flops have no asynchronous reset, so every functional register is
reset synchronously and the clock must run during reset. Datapath registers
without a control function carry no reset. Each domain has one reset
synchronizer at the top. The core reset then reaches the lanes, the solver,
the PHY and the top's own units through a tree of two register stages, with
the same depth on every branch, so every unit leaves reset in the same cycle.
Each port's ready or credit is driven from a register that is held by the
reset of the logic behind it. No port accepts a transfer while the logic
behind it is in reset.

The effect of a reset of each domain alone is given below.

==============  ====================================================  ====================================================
Reset           State returned to its reset value                     Behaviour at the ports
==============  ====================================================  ====================================================
``rst_n``       configuration and status registers, parser, neighbor  ``est_ready`` and ``layer_valid`` are low, no
alone           mask, position table, bundle valid flags, weight      ``rx_credit`` is returned, the PHY clears its credits
                engine, slot timer, pending flip, active bank (0),    and buffer, and every ring access is answered with
                set-active flag, ingress counters, credit counts,     an error response
                collector, north port, the PHY
``ring_rst_n``  the ring node only                                    ``ring_out_valid`` is low, a write that has crossed
alone                                                                 into the core is applied, one that has not crossed
                                                                      is dropped
==============  ====================================================  ====================================================

SRAM contents are not cleared by a reset. The bundle valid flags keep the
solver from reading inverse and estimate words that were written before the
reset, and the lanes output zeros until the first set after the reset is
active. After a core reset the parser discards estimate beats until one
carries ``est_first``, and the ingress discards samples until ``rx_first``.
After a ring reset the node ignores the handshake until the core side is
idle again. The outcome of an access in the first cycle after each reset ends
is stated in the Sumas-IRC interface, section 9.8.

4 Data path and latency
=======================

The combining pipeline takes one sample a cycle. The ingress captures the
PHY's sample at its north face, counts port, subcarrier and bundle, and
broadcasts the sample with these tags and the active bank level to the four
lanes. Each lane fetches its weights two samples ahead from its own expected
position, which ``sample_first`` and ``sample_restart`` reset to bundle 0 and
port 0. A change of ``sample_bank`` or a ``sample_restart`` makes the lane
fetch its two pending weights again, and the top leaves at least 8 idle
cycles after either before the next sample. A sample whose port, bundle or
bank differs from the fetched weight's is flagged. The accumulator is a
one-cycle loop because consecutive samples add into the same sum. The lane's
arithmetic is given in the Sumas-IRC reference model.

The latency from the last port of a subcarrier at the PHY pins to its last
layer at the north port is budgeted in the table below, with ``layer_ready``
high.

=========  ===========================================================  ==========================================
Edge       Stage                                                        Place
=========  ===========================================================  ==========================================
1          PHY capture register                                         top, at the PHY's north face
2          broadcast register                                           top, near the ingress
3          repeater register                                            top, in the channel for lanes 0 and 1,
                                                                        beside lanes 2 and 3
4          lane input register                                          lane, south edge
5, 6       multiplier stages (weight already registered)                lane
7          accumulator                                                  lane
8          rounding, saturation and lane output register                lane, north edge
9          collector register                                           top, north strip
10         north port register, layers 0 and 1                          top
11 to 13   layers 2 to 7, two a beat                                    top
=========  ===========================================================  ==========================================

The budget is 13 cycles against the specification's limit of 16, and every
lane has the same depth. The sustained throughput is one symbol of 27,648
samples in 27,648 cycles.

5 Flow control and credits
==========================

5.1 Credits
-----------

Flow control is end to end. The collector holds 4 subcarrier entries of
32 samples, so 128 samples can be in flight. The ingress returns one
``rx_credit`` pulse for each sample whose results the collector can still
store, and the PHY sends a sample only against a credit. A stalled north port
therefore stops the PHY and no sample is lost inside the design. No credit is
returned while ``link_up`` is low. A sample that arrives without a credit is
accepted, counted and flagged, so the port count never slips.

5.2 Longest north stall
-----------------------

Samples that the PHY cannot send are held in its receive buffer of 16,384
samples. The link delivers at most one sample a cycle during the active part
of a symbol, so a north stall that starts with the buffer empty (the steady
state at full rate) loses no sample if it lasts at most 16,384 cycles
(16.7 us). The 128 samples that already hold credits add to this as margin and
are not counted. After a stall the buffer drains only in the gaps between the
active parts of symbols, since the pipeline and the link both run at one
sample a cycle. The gap is 7,460 cycles on average (491,520 / 14 - 27,648),
so a full buffer is empty again after three gaps, and a second stall in that
time is limited to the free part of the buffer.

5.3 Symbol-boundary credit rule
-------------------------------

Credits for the next symbol are returned only after the current symbol's last
sample has been captured, any pending bank flip has been applied and 8 cycles
have passed. The lanes fetch their pending weights again in those 8 cycles,
so every sample of a symbol is combined with the weights of one set. The
samples that the link delivers meanwhile wait in the PHY's buffer.

5.4 Link loss
-------------

When ``link_up`` falls, the ingress ends the partial subcarrier and symbol,
releases the collector space reserved for them, pulses ``sample_restart`` to
the lanes and sets a status bit. When the link returns, the ingress and the
PHY restart their credit counts from zero. Samples that arrive before the
next ``rx_first`` have no position in a symbol and are discarded, and their
credits are returned so that the PHY's buffer drains. A pending flip is
applied at the link loss, since the symbol has ended there.

6 Memories and word maps
========================

Every SRAM is single-ported, and its contents are listed below. Address
``bundle * 32 + port`` uses 192 of the 256 words.

=========================  ======  =====================  =====  ===========================================  ==========================================
Memory                     Level   Macro                  Count  Word                                         Address
=========================  ======  =====================  =====  ===========================================  ==========================================
weight banks A (0), B (1)  lane    ``fakeram_256x64``     2      [63:48] layer 2q+1 Q, [47:32] layer 2q+1 I,  bundle * 32 + port
                                                                 [31:16] layer 2q Q, [15:0] layer 2q I
serving store 0            solver  ``fakeram_256x128``    1      serving layer m (0 to 3) at [32m+31:32m]     bundle * 32 + port, noise variance of
                                                                 as {Q, I}                                    bundle b in [23:0] of word 192 + b
serving store 1            solver  ``fakeram_256x128``    1      serving layers 4 to 7, same packing          bundle * 32 + port
neighbor store             solver  ``fakeram_256x128``    1      neighbor slot m at [32m+31:32m] as {Q, I}    bundle * 32 + port
inverse stores             solver  ``fakeram_256x64``     2      [47:24] Q, [23:0] I, [63:48] zero            (b % 3) * 78 + j(j+1)/2 + i, i <= j,
                                                                                                              bundle b in store b / 3
=========================  ======  =====================  =====  ===========================================  ==========================================

The inverse is stored as its upper triangle in column order, 78 words a
bundle, 468 of 512 words. Each lane reads its active bank every cycle and the
solver writes only the shadow bank, so no lane macro sees a read and a write
together. The macros have no write mask, so a join writes its slot of the
neighbor store by read, modify and write, four reads and four writes for each
beat. The kit's behavioral model of the macros ORs each write into the old
word, so the project's own simulations use a corrected model of the same
pins. The SRAM timing views are typical-only (218 ps clock to output, 50 ps
setup and hold), so every timing figure through an SRAM is an estimate.

7 Weight-set protocol
=====================

7.1 Messages
------------

Serving estimates, joins and leaves arrive in order on the 128-bit ``est_``
port. A serving message carries one bundle (a header with the bundle and its
noise variance, then 64 beats). A join carries a neighbor slot and its
estimates for all bundles (a header and 48 beats). A leave is a header with
the slot. The solver takes one message at a time and applies it fully before
it accepts the next header. A serving message rebuilds its bundle's inverse
by bordering from 1 x 1 to full size over the active neighbors. A join
borders every valid bundle's inverse by one row and column, interleaving the
six bundles so that each bordering step can wait for its reciprocal. A leave
trims one row and column from every valid bundle. A Schur complement below
``SCHUR_FLOOR`` is clamped to it and flagged.

7.2 Solver state
----------------

The solver keeps a four-bit neighbor mask, a position table and a valid flag
for each bundle, all cleared by the core reset. The position table lists the
active slots in the order of their inverse positions, which follow the eight
serving layers. A join to an inactive slot appends it, and a leave removes it
and moves the later positions down. A join to an active slot replaces it by a
trim and then an append, so the slot moves to the last position. A leave of an
inactive slot changes nothing. Both cases set a sticky status bit. A bundle
becomes valid when its serving rebuild ends. The weight engine writes zero
weights for a bundle that is not valid, so no set reads unwritten memory.

7.3 Cutoff and set
------------------

The slot timer is idle until the first ``slot_strobe`` after reset. From each
strobe it counts cycles, and ``SLOT_PERIOD - CUTOFF_LEAD`` cycles after it
(458,752 cycles at reset values) it raises the cutoff. The solver sees
``set_cutoff``, which is the cutoff while no flip is pending. The solver's
port then closes after the message in progress, and that message is applied.
The weight engine starts when the port has been seen closed, computes a
complete set from the solver's state and writes it into bank ``set_bank`` of
all four lanes. It raises ``set_done`` after the last word has been written
into the lanes. The port stays closed until ``set_cutoff`` falls at the
strobe. The solver's state does not change while a set is written, so no set
mixes neighbor sets.

7.4 Swap at the slot boundary
-----------------------------

At ``slot_strobe`` the top makes the flip pending if ``set_done`` is high in
that cycle. The flip is applied at the end of the symbol that the ingress is
receiving, or at once if no symbol is in progress, so the weights never change
within a symbol even when a north stall holds a symbol across the strobe. The
first flip after reset also raises ``sample_active``, and until then the lanes
output zeros. The first boundary after reset starts the slot timer and
activates nothing.

A strobe in a slot whose cutoff was raised, while ``set_done`` is low, leaves
the old set active and sets the set-incomplete status bit. The set in
progress is abandoned, and the next cutoff writes a complete set from its
first word. A strobe before its slot's cutoff activates nothing and sets no
bit. The slot timer restarts its count at every strobe. It reads
``SLOT_PERIOD`` and ``CUTOFF_LEAD`` at the strobe, so a write to either
applies from the next slot.

8 Solver schedule and cycle budgets
===================================

The solver's planned cycle counts are given below. They are estimates of the
schedule until the solver's RTL is simulated.

===========================  ==============  ====================================================================
Work                         Cycles          Basis
===========================  ==============  ====================================================================
serving message, received    about 4,000     65 beats at one a cycle, the 78 Gram entries over 32 ports, then up to
and applied                                  12 bordering steps, each waiting for the previous reciprocal
join, received and applied   about 4,500     48 beats paced at 8 cycles for the read, modify and write (384),
                                             then one bordering step of each valid bundle, six interleaved
leave                        about 2,000     one trim of each valid bundle
weight set                   about 10,000    6 bundles x 32 ports x 8 layers x up to 12 positions is 18,432
                                             complex products, 9,216 cycles on two complex MACs, and fill
===========================  ==============  ====================================================================

The longest work after the cutoff is one message in progress and the weight
set, about 4,500 + 10,000 = 14,500 cycles against the 32,768 cycles of
``CUTOFF_LEAD``. This leaves about 18,000 cycles of margin before the strobe.

A header offered at the ``est_`` pins waits at most for the message in
progress, about 4,500 cycles for a join, and for the two registers of the
port stage. To be accepted before the cutoff it must therefore be offered at
least 32,768 + 4,500 + 2 = 37,270 cycles before the boundary. The
specification's 40 us at 983.04 MHz is 39,321 cycles, which is 2,051 cycles
more than needed. A join or leave offered at least 39,321 cycles before a slot
boundary is therefore applied at that boundary. A message offered after the
cutoff is applied at the next boundary.

9 Front-end PHY
===============

The PHY ``frontend_phy`` is a hard macro of 96 x 48 um with every signal pin
on its north face. Its LEF blocks M1 to M6. It has its own 0.7 V rail
``VDDPHY``, drawing 60 mW from M9 bumps apart from the core grid, and shares
``VSS``. The project writes its LEF, its slow, typical and fast Liberty views
and a synthesis stub from the figures below. Its deskew FIFO closes late, so
its outputs are valid late in the cycle.

=====================================  ======================  =================
Arc                                    Figure                  Share of period
=====================================  ======================  =================
``rx_*`` and ``link_up`` valid after   661 ps                  65%
``clk``
``rx_*`` and ``link_up`` hold after    30 ps
``clk``
``rx_credit`` and ``rst_n`` setup      661 ps                  65%
``rx_credit`` and ``rst_n`` hold       30 ps
=====================================  ======================  =================

The PHY's figures are the same in every corner view, since the datasheet
gives one set. This leaves 1017 - 661 - 30 = 326 ps for the rest of the
capture cycle before derates, and the same for the credit path. The capture
and credit registers therefore stand within a few microns of the PHY pins,
and their clock arrival is balanced with the clock at the PHY's ``clk`` pin.
The PHY's behavioral model for simulation takes its samples from a package of
the testbench.

10 Floorplan
============

10.1 Outline
------------

The floorplan follows the data flow. Samples enter at the PHY on the south
edge, cross the lanes northward and leave at the north edge, and estimates
enter at the west. The first outline is given in the table below, with the
origin at the south-west corner of the die. The final outline is set at RTL
freeze from the measured cell area.

==========================  ======================  ===============  =============
Region                      Size (um)               Place (x, y)     Aspect ratio
==========================  ======================  ===============  =============
die                         275 x 205                                1.34:1
west port strip             10 x 205                0, 0             strip
solver                      117 x 90                12, 4            1.30:1
top logic above the PHY     131 x 42                133, 52          strip
PHY                         96 x 48                 163, 0           macro
PHY halo                    4 around the PHY        159, 0           halo
channel between rows        252 x 12                12, 94           channel
lanes 0 to 3                60 x 90 each            12, 76, 140,     1.50:1
                                                    204 at y 106
east port strip             11 x 205                264, 0           strip
north collector strip       275 x 9                 0, 196           strip
==========================  ======================  ===============  =============

The lanes stand 4 um apart, and the solver is 4 um from the top logic. Every
plain channel is at most 12 um. The die and every partition are rectangles of
at most 1.5:1. Lanes 0 and 1 are farthest from the PHY, about 200 um, and take
their samples through the repeater register in the channel. The solver's
weight bus reaches lanes 2 and 3 through a repeater register beside them.

10.2 Macros
-----------

A ``fakeram_256x64`` is 16.72 x 42 um and a ``fakeram_256x128`` is
16.72 x 84 um, each with its pins on one 42 or 84 um face. The lane stacks its
two SRAMs on its west edge as one 16.72 x 84 um column, mirrored so that their
pins face the logic. The solver stands its SRAMs upright as four 84 um
columns, three 256x128 and the two 256x64 stacked as one. They are placed in
mirrored pairs whose pins face two logic columns.

10.3 PHY and port strips
------------------------

The PHY stands on the south edge with a 4 um cell-free halo, and the top
routes nothing over it below M7. The ingress capture and credit registers
stand against its north face. The top has only vertical M7 over a partition,
so the estimate port stage stands in the west port strip, and the ``est_``
pins reach the solver's west face from it. The east strip holds the pins of
the strobes, the ring and the clocks and resets. The scan pins stand on the
south edge west of the PHY.

10.4 Layers and power
---------------------

Partitions route signals up to M6 and the top up to M7. M8 and M9 carry the
core grid from M9 bumps. ``VDDPHY`` has its own bumps and straps over the PHY
and is never joined to the core grid.

10.5 Utilization
----------------

Utilization is the standard-cell area, taps included, over the partition's
core less its macros and their halos. The target is 54% for every partition.
The sign-off figure ``utilisation_pct``, which counts the macros too, is
reported beside it. With a 2 um halo, the lane's macro column takes about
18.7 x 88 um, which leaves about 3,750 um2 for cells and about 2,030 um2 of
cells at 54%, or 0.10 um2 a cell for 20,000 cells. The solver's four columns
leave about 3,940 um2, which is about 2,130 um2 of cells at 54%, or 0.09 um2 a
cell for 24,000 cells. These figures are estimates, and the first synthesis
of each level replaces them.

11 Timing plan
==============

11.1 Top ports
--------------

The budgets at the top ports are the specification's and stand in the locked
limits. They are outside delays from the mean clock arrival at the port
registers, listed below. Every outside driver is a ``BUFx2_ASAP7_75t_L`` and
every outside load is 10 fF.

==========================================  ============  =======================  =====
Ports                                       Clock         Delay in and out         Mode
==========================================  ============  =======================  =====
``est_*``                                   ``clk``       0 to 458 ps              func
``layer_*``                                 ``clk``       0 to 407 ps              func
``slot_strobe``, ``symbol_strobe``          ``clk``       0 to 407 ps (in)         func
``ring_in_*``, ``ring_out_*``               ``ring_clk``  0 to 5 ns                func
every port                                  every clock   0 to 5 ns                shift
==========================================  ============  =======================  =====

11.2 Partition ports
--------------------

Every data port of the lane and the solver is registered at the partition
edge, and the register on the other side of the pin belongs to the top. The
repeater registers drive the lanes' sample and weight ports (edge 3 of the
latency table), the collector registers take the lanes' layer ports (edge 9),
and the estimate port stage, the slot timer, the register file and the reset
tree face the solver. A port path is therefore one register to one register
with the partition boundary between them, and its budget divides the period
less the setup uncertainty, 1017.2 - 30 = 987.2 ps, between the two sides. A
lane's budgets hold for all four placements. The longest delay is taken from
the farthest placement and the shortest from the nearest.

The segment delays below are estimated from the kit's slow Liberty and the
platform's wire values (0.032 kohm and 0.173 fF per um), with the 5% late
derate. The last figure is from the fast Liberty with the 5% early derate.

==============================================================  ===========
Segment                                                         Delay (ps)
==============================================================  ===========
Register clock to output, LVT flop driving 6 fF, slow corner    90
Scan flop setup, slow corner                                    35
Buffer stage driving 50 um of wire, slow corner                 60
Register clock to output, LVT flop, fast corner, no wire        25
==============================================================  ===========

The partition's own side is short, since its register stands at the pin. An
input buffer, a short wire and a setup take about 130 ps, and a clock to
output and an output buffer about 150 ps. The top's side holds the long
wires. A budget is chosen so that each side keeps at least 200 ps beyond its
estimate, which allows any figure from 450 to 637 ps. Every data port gets
450 ps, except the lane's inputs, which get 550 ps because their top side
spans four placements and the repeater's wire to the farthest of them. The
partition then keeps at least 437 ps. The reset is the exception, because it
fans out inside the partition to every register through a buffer tree of
about five stages. It gets 250 ps outside and 737 ps inside. The budgets
are given in the table below.

=====================================  ==========================================  ========  ===========  ============
Ports                                  Top side at the farthest placement          Top (ps)  Longest      Shortest
                                                                                             outside      outside
=====================================  ==========================================  ========  ===========  ============
lane ``sample_*``, ``weight_*``        repeater register to lane 0 or 1, 100 um    210       550 ps in    25 ps in
lane ``layer_*``                       50 um to the collector register, setup      155       450 ps out   0 ps out
solver ``est_*`` inputs                port stage on the west strip, 30 um         150       450 ps in    25 ps in
solver ``est_ready``                   skid select in the port stage, setup        250       450 ps out   0 ps out
solver ``weight_*``                    150 um to a weight repeater, setup          215       450 ps out   0 ps out
solver ``set_*``                       slot timer, 100 um                          210       450 ps in    25 ps in
solver ``cfg_*``                       register file, 100 um                       210       350 ps in    25 ps in
solver ``set_done``, ``status_*``      100 um to the slot timer or register file   215       450 ps out   0 ps out
``rst_n`` of either                    last reset tree register beside it          150       250 ps in    25 ps in
``scan_en``, ``scan_in*`` of either    top scan wiring, as the data inputs         210       450 ps in    25 ps in
``scan_out*`` of either                top scan wiring, as the data outputs        155       450 ps out   0 ps out
every port, scan shift                 one half of the 10 ns shift period                    5 ns         0 ns
=====================================  ==========================================  ========  ===========  ============

The placed partitions, with wires estimated from placement, show longer
inside paths where logic stands ahead of the input register. The longest are
325 ps from the lane's sample tags, 409 ps from ``est_data`` and 518 ps from
``cfg_floor``, which enters the divider's clamp without a register. Only the
last misses at 450 ps, so the solver's ``cfg_*`` inputs get 350 ps. The top's
side of them comes from a static register, and 140 ps of margin suffice.

The shortest input delay is the fast clock to output of the nearest
launching register with no wire, so the partition closes hold against the
earliest arrival that the top can give. The placed lane shows 35.8 ps for an
RVT scan flop at the fast corner, and 25 ps leaves room for an LVT one. An
output's shortest delay is 0, so no outside wire is credited to the
partition's hold. The budgets are estimates until the top is placed, and the
flat timing of both levels decides.

11.3 Derates and crossings
--------------------------

Setup and hold are checked at SS 0.63 V 100 C and hold also at FF, with a 5%
derate on every path. SRAM arcs get a further 10% derate, since the macros
have only a typical view. The only paths from ``ring_clk`` to ``clk`` and
back pass through the register handshake. A request toggle and an
acknowledge toggle each cross through two-flop synchronizers, and the
address and data are held stable while the request is outstanding. The held
buses carry a datapath-only maximum delay of one core period (1.0 ns) in
both directions, which is shorter than the two synchronizer cycles that
follow the toggle. The reset pins ``rst_n`` and ``ring_rst_n`` are
asynchronous and carry the same 1.0 ns bound to the first stage of their
synchronizers, with no hold check.

12 Power and IR drop
====================

The core's static IR-drop limit of 3% is divided into 2% for the top grid and
1% inside each partition, since the drops of the two levels add. ``VDDPHY``
is held to 2% on its own, which at 60 mW and 0.7 V (86 mA) allows an
effective rail resistance of at most 0.16 ohm. The SRAMs load the core grid
at 3 mW for each 256x64 and 5 mW for each 256x128, so a lane's macros draw
6 mW and the solver's 21 mW. Each partition's total power, SRAMs included,
is taken from the sustained workload run and passed to the top as a load at
the partition's supply pins. The top's IR-drop run uses these loads. That run
and the partition power figures are planned and not yet measured.

13 Sizing
=========

The sizing parameter is ``LAYERS_PER_LANE``, planned at 2. Three layers a
lane would need 12 serving layers a row (384 bits against the 256 of the two
serving macros), three 32-bit complex weights in a 64-bit word and a 16 x 16
Gram matrix, where the requirements fix 12 x 12 with up to four
neighbor layers. The value 3 is therefore taken only after trial synthesis
and a new review of the plan.

14 Verification
===============

14.1 Testbench runs
-------------------

The reference model generates the test vectors. The self-checking top-level
testbench compares every layer output with the model and runs in the
simulator. Its runs are selected by name and listed below.

================  ========================================================================================
Run               What it shows
================  ========================================================================================
workload          sustained multi-symbol traffic across a swap, every layer against the model, the first
                  subcarrier after each swap, FIGURE ``symbol_cycles`` and FIGURE ``latency_cycles``, and
                  the activity for power
join_lead         a join offered exactly 39,321 cycles before a boundary behind a busy serving message
                  applies there, a leave offered after the cutoff applies a slot later, FIGURE
                  ``join_lead_cycles``
straddle          a serving message whose beats straddle the cutoff is applied before the set
wrong_slot        a join to an active slot replaces it and a leave of an inactive slot is ignored, both
                  with their status bits
partial_valid     a set with only some bundles valid has zero weights for the rest, and a core reset with
                  neighbors active clears the mask and the flags
link_drop         a link loss in mid-symbol, a return in mid-symbol, discards until ``rx_first``, then
                  full-rate symbols with no credit lost, and a sample without a credit
north_stall       ``layer_ready`` low for 8,000 cycles across ``slot_strobe``, the flip waits for the symbol
                  end and no sample is lost
core_reset        a core reset alone in mid-traffic and mid-message, a ring access during it, discards
                  until ``est_first``, and an access on each port in the first cycle after it
ring_reset        a ring reset alone in mid-frame, a crossed write applied, and an access in the first cycle
                  after it
first_set         the first boundary after reset activates nothing, zeros until the first set, a strobe
                  without a complete set, and register accesses against status updates
================  ========================================================================================

The figures are held to the specification's limits: ``symbol_cycles`` at most
27,648, ``latency_cycles`` at most 16 and ``join_lead_cycles`` at most 39,321.

14.2 Other checks
-----------------

The protocol models of section 15 run with ``make model``. A scan shift
simulation shifts a pattern through every one of the 24 chains. A short
four-state simulation shows that no control output is unknown after reset.
A script of the project times all levels flat, with the PHY's Liberty and
extracted parasitics, since sign-off times the top with the partitions'
views. A floorplan check script holds the placed design to the outline,
utilization, keep-outs, pin sides, macro orientation, chains and routing
layers. The top's IR-drop run uses the partition loads of section 12. Apart
from the protocol models, none of these checks has run yet, and their results
are recorded with the runs.

15 Protocol models
==================

15.1 Models
-----------

The weight-set protocol and the solver's update pipeline are model-checked
in Murphi before their RTL is written. Each model is the smallest at which
requests collide, and a message that a state does not expect is an error.
``make model`` generates each verifier, compiles it and runs it with a limit
of five minutes, and fails on an error or a run that does not finish. The
results are listed below, from runs on four threads.

==============  ==============================================  ============  ==========
Model           Size                                            States        Time
==============  ==============================================  ============  ==========
message model   2 bundles, 2 neighbor slots, one data beat a    7,675,712     about 100 s
                message, one core reset
pipeline model  2 bundles, 1 neighbor slot, serving 2, join 1   316,861       about 15 s
                data beat, one core reset
==============  ==============================================  ============  ==========

Each model was also seen to fail on a deliberately broken rule, such as a
port that accepts a header after the cutoff.

15.2 Message model
------------------

The message model holds the estimate source, the parser, the solver's mask,
position table, valid flags and inverse positions, the slot timer, the
pending flip, the active bank, the weight engine, both lane banks and the
ingress symbol. Serving messages, joins, leaves, the cutoff, the strobe, the
symbol boundaries and one core reset are free events. It checks the
following properties:

* The lanes never read the bank that is being written, and a pending flip
  holds the shadow bank.
* Every written and every active set is complete and holds one neighbor set.
* The weights do not change within a symbol.
* Messages apply in order and one at a time, and every message accepted
  before the set starts is in the set.
* A data beat is never taken as a header, also after a core reset.
* The mask and the position table agree, and every valid inverse matches the
  table between messages.
* From every state, every message can complete and a complete set can become
  active.

It leaves out the beat counts, the arithmetic, the timing of the slot and the
PHY's credits. A link loss is modelled as the end of a symbol.

15.3 Pipeline model
-------------------

The pipeline model is cycle by cycle. It holds the two-entry port stage with
its registered ready, the solver's registered ``est_ready``, the parser with
its estimate write stage and the neighbor store's read, modify and write, the
apply sequencer with a read and a write cycle for each bordering or trimming
step, the weight engine with its fetch, multiply and write stages, the
``set_cutoff`` and ``set_done`` registers, the slot timer, the flip and the
lanes' bank. It contains only the stalls of section 7 and no bypass. It
checks that no single-port SRAM sees two accesses in a cycle, that the port
stage never overflows, that the weight engine never reads a table in the
middle of a message, that no lane word is written into the active bank, that
every activated set is complete, and that every message and every set can
complete. It leaves out the lanes' data path, the arithmetic and the beat
counts beyond one or two data beats.

15.4 Decisions
--------------

The following rules were decided while the models were written, and the RTL
follows them:

* The weight engine starts only in a cycle in which the solver's
  ``est_ready`` register is low and no beat is taken. A header taken in the
  first cycle of ``set_cutoff`` is a message in progress and is applied
  before the set.
* ``set_done`` rises only after the last lane word has been written, and only
  for a set that is still current. A write of an abandoned set that is still
  in the pipeline never raises it.
* A strobe returns the weight engine to idle from any state.
* ``set_cutoff`` is low while a flip is pending, so the shadow bank is never
  written before the pending set is active.
* After a core reset the parser discards beats until ``est_first``. A data
  beat where a header is expected is discarded and flagged.
* The position table appends at a join and compacts at a leave, and a
  replacing join moves the slot to the last position.
* A message in progress at a core reset is lost, and no other message is.
  The source sends it again.
