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
their units are listed below.

=======  ==============  ==============================  ================================  ===========================
Level    Module          Instances                       Units                             SRAMs
=======  ==============  ==============================  ================================  ===========================
top      ``sumas_irc``   1                               ingress, broadcast, repeaters,    none (PHY macro ``u_phy``)
                                                         collector, north port, ring node
                                                         and registers, slot timer,
                                                         estimate port stage, reset tree
lane     ``irc_lane``    ``u_lane_0`` to ``u_lane_3``    sample input, weight fetch, two   2 x ``fakeram_256x64``
                                                         complex MACs, accumulators,
                                                         rounding, weight write port
solver   ``irc_solver``  ``u_solver``                    parser, estimate store, Gram      3 x ``fakeram_256x128``,
                                                         engine, inverter with reciprocal  2 x ``fakeram_256x64``
                                                         unit, inverse store, weight
                                                         engine, update sequencer
=======  ==============  ==============================  ================================  ===========================

Lane q computes layers 2q and 2q+1. Every SRAM, clock gate and synchronizer
is instantiated through a wrapper module. Multipliers are sized to their
operands, so the Gram engine uses 16 x 16, the weight engine 24 x 16 and only
the inverter 24 x 24.

The planned cell counts were estimates until the first synthesis of every
level (run A), and they were corrected to its counts. The sizes are compared
below.

=======  =============  =======================  =============
Level    First plan     First synthesis (run A)  Planned size
=======  =============  =======================  =============
lane     20,000 each    8,786 each               9,000 each
solver   24,000         39,803                   40,000
top      10,000         5,489                    5,500
total    114,000        80,436                   81,500
=======  =============  =======================  =============

The lane needs less than half its estimate. Its eight multipliers are built
from registered nibble partial products, and its weight prefetch holds two
words with no further buffer. The solver needs 1.7 times its estimate because
no multiplier is shared. The inverter has its own complex 24 x 24 multiplier,
the weight engine two complex 24 x 16 multipliers and the Gram engine a
complex 16 x 16 multiplier. The weight engine also caches two inverse rows,
and the Gram engine buffers its columns, each in 1,152 flops. The top's own
logic is half its estimate, since its collector holds only four subcarrier
entries and its other units are small.

The RTL is frozen since run E, whose synthesis gives the final sizes: the
lane 9,329 cells (1,511 registers) with the dual-bank prefetch of section
4.2, the solver 40,697 cells (6,922 registers), of which the multipliers take
about 26,000, and the top 5,510 cells of its own. No level is padded or cut.
A later change of the RTL needs a reason from a report, a review or a
failing test.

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

Each partition has a clock tree of its own behind its ``clk`` pin. The top's
tree treats that pin as a sink that is due the partition's insertion delay
ahead of the top registers' mean arrival, so that the registers of both
levels see the clock together, as the partition budgets of section 11.2
assume. The insertion delay is the mean latency of the partition's
registers behind its pin at SS, without an outside driver, which the
partition's slow timing view reports beside the view itself. The
partitions' pins hang on the top's tree through chains of buffers, which
are trimmed on the global routes to within half a buffer (10 ps) of their
targets. The figures of run G are listed below.

=================  ==================  ==============================  ============================
Level              Insertion delay     Port registers' mean at SS      Skew to the top's
=================  ==================  ==============================  ============================
top                349.8 ps            348.9 ps                        reference
lane (each of 4)   132.3 ps            355.5 to 364.0 ps               +6.6 to +15.1 ps
solver             226.3 ps            371.3 ps                        +22.4 ps
=================  ==================  ==============================  ============================

The top's figure is the mean latency of all its registers from ``clk``, the
partitions' the mean behind their pins, and the arrivals and skews are
those of flat timing at SS. The skew is held to the port skew bound of 5%
of the period (50.9 ps), within which the partition budgets were set. The
balance is set at SS, and at FF the partitions' registers stand 3.2 to
32.4 ps after the top's, the solver's latest, since its own tree is longer
than the top's delay stages ahead of it.

3.2 Resets
----------

ASAP7 scan flops have no asynchronous reset, so every functional register is
reset synchronously and the clock must run during reset. Datapath registers
without a control function carry no reset. Each domain has one reset
synchronizer at the top. The core reset then reaches the lanes, the solver,
the PHY and the top's own units through a tree of two register stages, with
the same depth on every branch, so every unit leaves reset in the same cycle.
Each port's ready or credit is driven from a register. The register behind
``est_ready`` is cleared from the first stage of the top branch as well, one
edge ahead of the logic behind it (changed in Release 1.6), and the others
are held by the reset of the logic behind them. No port accepts a transfer
while the logic behind it is in reset.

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
alone                                                                 into the core is applied without an answer, and
                                                                      every other frame is dropped without an answer
==============  ====================================================  ====================================================

SRAM contents are not cleared by a reset. The bundle valid flags keep the
solver from reading inverse and estimate words that were written before the
reset, and the lanes output zeros until the first set after the reset is
active. After a core reset the parser discards estimate beats until one
carries ``est_first``, and the ingress discards samples until ``rx_first``.
The ring node blocks its handshake toward the core while it is in reset. The
block rises one ``ring_clk`` cycle before the node enters reset and falls one
cycle after it leaves. A write has crossed when the core sampled its request
toggle before it saw the block. While the core sees the block, it adopts the
node's request toggle without an access, so a ring reset never replays the
last access. After the reset the node waits for the block's round trip, about
6 ``ring_clk`` cycles, before it issues a request. A frame received meanwhile
is held and answered late. The outcome of an access in the first cycle after
each reset ends is stated in the Sumas-IRC interface, section 9.8.

4 Data path and latency
=======================

4.1 Pipeline
------------

The combining pipeline takes one sample a cycle. The ingress captures the
PHY's sample at its north face, counts port, subcarrier and bundle, and
broadcasts the sample with these tags and the active bank level to the four
lanes. Each lane fetches its weights two samples ahead from its own expected
position (section 4.2). A sample whose port, bundle or bank differs from the
fetched weight's is flagged. The accumulator is a one-cycle loop because
consecutive samples add into the same sum. All four lanes raise
``layer_valid`` in the same cycle, and the collector takes lane 0's. The
lane's arithmetic is given in the Sumas-IRC reference model.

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
5          nibble partial products of each 16 x 16 product              lane
6          sum of the partial products into the complex product         lane
7          accumulator                                                  lane
8          rounding, saturation and lane output register                lane, north edge
9          collector register                                           top, north strip
10         north port register, layers 0 and 1                          top
11 to 13   layers 2 to 7, two a beat                                    top
=========  ===========================================================  ==========================================

The budget is 13 cycles against the specification's limit of 16, and every
lane has the same depth. The weight is registered before edge 5. The
sustained throughput is one symbol of 27,648 samples in 27,648 cycles.

4.2 Weight prefetch and bank changes
------------------------------------

The lane's prefetch queue has two slots and the read in flight, and every
read is issued from registered state. The expected position advances with
every sample, by port and then by bundle, and wraps to bundle 0, port 0
after subcarrier 863. A sample with ``sample_first`` sets the expected
position to subcarrier 0, port 1. Queued weights of another bundle or bank
are then flagged on their samples, at most two. ``sample_restart`` sets the
expected position to bundle 0, port 0 and fetches again.

The lane holds copies of words 0 and 1 of its shadow bank, which are the
weights of bundle 0, ports 0 and 1. A copy is dropped by a reset, by any
change of ``sample_bank`` and by a write to its word of the shadow bank. It
is read again in the next cycle in which no write enters the shadow bank,
word 0 first, and it is held from two cycles after that read. A change of
``sample_bank`` is absorbed without a refetch when all of the following
hold in the cycle in which it reaches the lane:

* The expected position is bundle 0, port 0, and no sample has arrived since
  the last symbol end, reset or ``sample_restart``.
* ``sample_restart`` is low.
* Both copies are held, and neither word is being written.

In operation this holds whenever no reset, bank change or shadow write falls
in the 4 cycles before the change. The solver's writes stop at ``set_done``
and boundaries are a slot apart, so every flip at a slot boundary is
absorbed. The first sample of the symbol may then arrive in the cycle of the
change or later, and every weight is correct.

A change that is not absorbed flushes the queue and fetches again. The top
therefore leaves a gap without samples after a ``sample_restart`` or a bank
change in mid-symbol. The outcome for a sample close to a bank change is
given in the Sumas-IRC interface, section 4.

5 Flow control and credits
==========================

5.1 Credits
-----------

Flow control is end to end. The collector holds 4 subcarrier entries of
32 samples, so 128 samples can be in flight. The ingress returns one
``rx_credit`` pulse for each sample whose results the collector can still
store, and the PHY sends a sample only against a credit. A stalled north port
therefore stops the PHY and no sample is lost inside the design. The ingress
stops returning credits when it sees ``link_up`` fall, one cycle after the
pin. A sample without a credit that the ingress takes into a symbol is
accepted, counted and flagged, so the port count never slips. Such a sample
also takes a collector slot, so the reserved count can exceed 128, and a
lane result that then meets a full collector is dropped. The credit rules at
the pins are given in the Sumas-IRC interface, section 9.6.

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

After the last sample of a symbol has been captured, the ingress waits 8
cycles before it returns credits for the next symbol. A flip that is pending
at the end of the symbol is applied then, and the 8-cycle wait starts again
after any flip. While a flip is pending, credits are returned only for the
remaining samples of the symbol in progress. The samples
that the link delivers meanwhile wait in the PHY's buffer. The boundary costs
about 11 to 12 cycles (the 8-cycle wait and a credit round trip of about 3),
an estimate, which the gap between symbols absorbs.

A ``slot_strobe`` in the gap between symbols applies its flip at once, as the
Sumas-IRC interface, section 9.1, states. Credits returned before the strobe
are still with the PHY, so the first sample of the next symbol can follow the
flip in the next cycle. The lanes absorb this bank change with their copies
of words 0 and 1 (section 4.2), so every sample of a symbol is combined with
the weights of one set.

5.4 Link loss
-------------

When ``link_up`` falls, the ingress ends the partial subcarrier and symbol,
releases the collector space reserved for them and pulses ``sample_restart``
to the lanes. It sets a status bit only if a symbol was in progress. When the
link returns, the ingress and the PHY restart their credit counts from zero,
and a pulse that the ingress drove into the cycle in which ``link_up`` is
high again, which only a one-cycle drop allows, counts for the new link at
both sides (changed in Release 1.6). Samples that arrive before the next
``rx_first`` have no position in a symbol and are discarded, and their
credits are returned so that the PHY's buffer drains. The ingress seeks
``rx_first`` from the cycle in which it sees the link return, so a first
sample in that cycle starts its symbol. A first sample that would reach the
lanes within the 8 cycles after ``sample_restart`` that they need to refetch
(section 4.2), which only a drop of up to 8 cycles allows, is discarded
instead (changed in Release 1.6). The outcomes at the pins are given in the
Sumas-IRC interface, section 9.6. A pending flip is applied at the link loss, since the symbol has ended
there. After a core reset the ingress also discards samples until
``rx_first``.

Since Release 1.1 the register file also counts every fall of the captured
``link_up`` in ``LINK_LOSSES``, within a symbol or between symbols, so the
radio unit can tell one loss from many. The count saturates at 65,535 and is
cleared only by a core reset. The register that holds the previous capture
has no reset and follows the link during reset too, so a fall in the first
cycle after a core reset is counted (Sumas-IRC interface, section 9.9).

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
                                                                 as {Q, I}                                    bundle b in [23:0] of word 192 + b,
                                                                                                              [127:24] written as zero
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
The weight engine starts in the first cycle in which all of the following
hold:

* ``set_cutoff`` is high.
* No apply is running. The update sequencer is idle, and no complete message
  waits for it.
* The parser waits for a header, or seeks ``est_first`` after a core reset.
* The solver's ``est_ready`` register is low.

The parser condition matters during a join. Its data beats are taken at most
once in 8 cycles, so ``est_ready`` is low for 7 cycles of every 8 between
them, and the parser is not waiting for a header then. A set therefore never
starts inside a join.

The weight engine computes a complete set from the solver's state and writes
it into bank ``set_bank`` of all four lanes. It raises ``set_done`` after the
last word has been written into the lanes, and a set that ``set_cutoff``
cuts short is abandoned. The order of the writes and the timing of
``set_done`` are given in the Sumas-IRC interface, section 5. The port stays
closed until ``set_cutoff`` falls at the strobe. The
solver's state does not change while a set is written, so no set mixes
neighbor sets.

7.4 Swap at the slot boundary
-----------------------------

At ``slot_strobe`` the top makes the flip pending if ``set_done`` is high in
that cycle, unless the strobe follows one that made a flip pending by 1 to 3
cycles (section 7.5, added in Release 1.4). The flip is applied at the end
of the symbol that the ingress is receiving, or at once if no symbol is in
progress, so the weights never change within a symbol even when a north
stall holds a symbol across the strobe. The first flip after reset also
raises ``sample_active``, and until then the lanes output zeros. The first
boundary after reset starts the slot timer and activates nothing.

A strobe in a slot whose cutoff was raised, while ``set_done`` is low, leaves
the old set active and sets the set-incomplete status bit. The set in
progress is abandoned, and the next cutoff writes a complete set from its
first word. A strobe before its slot's cutoff activates nothing and sets no
bit. The set-incomplete bit is also set when the cutoff was raised while a
flip was pending, since the cutoff counts as raised in that slot. A strobe
counts the cutoff as raised from 2 cycles before ``set_cutoff`` would rise,
because the strobe passes an input register and ``set_cutoff`` an output
register after the cutoff. A strobe in those 2 cycles therefore sets the
set-incomplete bit, and ``set_cutoff`` stays low or is high for one cycle.

The slot timer restarts its count at every strobe. It loads the count and
the flag that ends it from the ``SLOT_PERIOD`` and ``CUTOFF_LEAD`` at its
inputs in the strobe's own cycle (changed in Release 1.2). A write to either
register that is served before that cycle therefore applies at the strobe,
and a later one from the next slot. Releases 1.0 and 1.1 take the end flag
from the settings of the cycle before the strobe, so a write served in that
cycle that moves the difference across 4 leaves the slot without a cutoff
or raises it 4 cycles after the strobe. The exact cycles are given in the
Sumas-IRC interface, sections 9.7 and 9.10.

7.5 Flip guard (added in Release 1.4)
-------------------------------------

After a strobe that makes the flip pending, ``set_done`` still shows the set
that the strobe has just made active, until it falls 2 cycles after
``set_cutoff``. A strobe in the next 3 cycles would take it for a new set
and could flip the banks back. The slot timer therefore holds a flip guard of two
registers, ``flip_guard[1:0]``. A strobe that makes the flip pending sets
the guard to 10, and it then steps to 11, 01 and back to 00, one step a
cycle, so it covers the 3 strobe cycles that follow. ``set_done`` counts
only while both registers are low. The same gated ``set_done`` decides the
flip and the set-incomplete bit, so a strobe in those 3 cycles has the
outcome of one that finds ``set_done`` low. The outcomes to the cycle are
given in the Sumas-IRC interface, section 9.11.

The guard's registers are spare flops, which have no reset. The core reset
is therefore a term of each register's input, ANDed with the next state.
The first ``clk`` edge of a core reset clears the guard, it stays clear
until the reset ends, and a strobe in the first cycle after the reset finds
it clear. Releases 1.0 to 1.3 have no guard.

8 Solver schedule and cycle budgets
===================================

8.1 Measured cycle counts
-------------------------

The solver's cycle counts were measured in simulation of its RTL and are
listed below. A message is counted from the acceptance of its last beat to
the end of its apply, and the handshake after it is given in the Sumas-IRC
interface, section 6.2.
The weight set is counted from the rise of ``set_cutoff`` to ``set_done``,
and n is the size of the inverse after the message.

===============================  ==========  ====================================================
Work                             Cycles      Basis
===============================  ==========  ====================================================
serving message, n = 8           1,405       the 78 Gram entries over 32 ports, then up to 12
serving message, n = 12          2,947       bordering steps, each waiting for the previous
                                             reciprocal
join, n = 9, 10, 11, 12          2,006,      one bordering step of each valid bundle, six
                                 2,231,      interleaved
                                 2,464,
                                 2,705
replacing join, n = 9            2,818       a trim, then a bordering step, of each valid bundle
replacing join, n = 12           3,913
leave, n = 12 before it          1,211       one trim of each valid bundle
leave, n = 11 before it          1,043
weight set, n = 8                6,420       24 bundle and lane passes, each 1 cycle to
weight set, n = 12               9,588       select the bundle, n + 2 row loads and 32 x n port
                                             cycles, then the drain
===============================  ==========  ====================================================

A join's 48 data beats come before its count, at one beat in 8 cycles
(384 cycles). The longest time for which ``est_ready`` stays low behind one
message is 3,913 cycles, after a replacing join at n = 12. Simulation of the
RTL has not yet confirmed these counts at the top's pins, and bench run
join_lead will measure them there.

8.2 Work after the cutoff
-------------------------

After the cutoff the solver applies at most the message in progress and then
writes the set. The longest case is a replacing join and a set at n = 12,
3,913 + 9,588 = 13,501 cycles against the 32,768 cycles of ``CUTOFF_LEAD``,
which leaves about 19,000 cycles before the strobe.

8.3 Lead of a join or leave
---------------------------

A header offered at the ``est_`` pins is accepted before the cutoff if the
messages ahead of it have been applied by then. The solver applies one
message at a time, and the top's port stage holds two beats. Ahead of a
waiting header there can therefore be the message being applied and at most
two one-beat messages in the port stage, which are leaves. A longer message
cannot be queued whole in the stage. All its beats must pass the stage before
the next header is offered, so its header is then already in the solver and
it is the message being applied.

The worst case is a replacing join at n = 12 being applied and two leaves
queued behind it. The wait is at most 3,913 + 1,211 + 1,211 = 6,335 cycles,
plus a few cycles of handshake for each message (the 2 cycles of
``est_ready`` and the port stage's registers). The specification's 40 us at
983.04 MHz is 39,321 cycles, and 39,321 - 32,768 = 6,553 cycles are left
before the cutoff. The margin is 218 cycles less the handshake. A join or
leave offered at least 39,321 cycles before a slot boundary is therefore
applied at that boundary. A message offered after the cutoff is applied at
the next boundary.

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

The views are derated by a further 10% as typical-only views, as the SRAMs are,
so the 661 ps arc reads 727 ps in the timing reports of run B. The signal
pins lie on M5 at a 2.4 um pitch, from west to east ``rx_data[0]`` to
``rx_data[15]``, ``rx_first``, ``rx_valid``, ``clk``, ``rst_n``,
``rx_credit``, ``link_up`` and ``rx_data[16]`` to ``rx_data[31]``. The PHY's
x origin is a multiple of 0.048 um. Its supplies leave on M8 as 36 pads a
rail (section 10.5). The PHY has no layout of its own and stays a black box
in the GDS.

10 Floorplan
============

10.1 Outline
------------

The floorplan follows the data flow. Samples enter at the PHY on the south
edge, cross the lanes northward and leave at the north edge, and estimates
enter at the west. The outline was set at RTL freeze from the measured cell
area, and run E routed it at every level. The routed top is given below,
with the origin at the south-west corner of the die and every figure read
from run E's final layout. A partition's place and size are those of its
abstract, which includes its boundary margin.

==========================  ======================  ===============  =============
Region                      Size (um)               Place (x, y)     Aspect ratio
==========================  ======================  ===============  =============
die                         306.13 x 212.22                          1.44:1
west port strip             8.64 wide               0, 0             strip
solver                      163.46 x 117.45         8.64, 4.42       1.39:1
PHY                         96 x 48                 181.44, 0        macro
PHY halo                    4 around the PHY        177.44, 0        halo
channel, solver to PHY      9.34 wide, 5.34 beyond  172.10, 0        channel
                            the halo
top logic above the PHY     128.69 x 80.48          177.44, 52.00    region
channel, solver to lanes    10.61 high              8.64, 121.87     channel
lanes 0 to 3                68.53 x 68.58 each      8.64, 82.08,     1.00:1
                                                    155.52, 228.96
                                                    at y 132.48
east strip beside lanes     8.64 wide               297.49, 132.48   strip
north collector strip       11.16 high              0, 201.06        strip
==========================  ======================  ===============  =============

The lanes stand at a pitch of 73.44 um, 4.91 um apart, so that each stands
on the 2.16 um placement grid. Every partition and the die are rectangles of at
most 1.5:1, and the widest plain channel is 10.61 um against the limit of
12 um. The die grew from the first outline of 275 x 205 um with the
solver's measured cells, and the lane row now sets its width.

In the routed top the solver's east edge is 9.34 um from the PHY and
5.34 um from its halo, so that gap is a plain channel, and it holds only
buffers. The ingress, the ring node, the register file and the slot timer
stand in the top logic region above the PHY, and the ingress capture and
credit registers stand against the PHY's north face.

10.2 Repeaters
--------------

Lanes 0 and 1 are farthest from the PHY, about 200 um. The top drives each
lane pair through its own repeater register at edge 3 of the latency table,
the low repeater for lanes 0 and 1 in the channel and the high repeater for
lanes 2 and 3 beside them. Each repeater carries the samples and the solver's
weight bus, so every lane sees its samples and its weight writes with the
same depth.

10.3 Macros
-----------

A ``fakeram_256x64`` is 16.72 x 42 um and a ``fakeram_256x128`` is
16.72 x 84 um, each with its pins on one 42 or 84 um face. The lane stands
bank A on its west edge, mirrored, and bank B on its east edge, so that both
banks' pins face the multipliers between them, with rows of logic above and
below the banks. A stack of both banks on one edge would have fixed the
lane's height at 84 um and, with the 1.5:1 limit, its width, which left the
lane's cells at 43% utilization. The solver stands its SRAMs upright as four 84 um
columns, three 256x128 and the two 256x64 stacked as one. They are placed in
mirrored pairs whose pins face two logic columns.

10.4 PHY and port strips
------------------------

The PHY stands on the south edge with a 4 um cell-free halo, and the top
routes nothing over it below M7. The top has only vertical M7 over a
partition, so the estimate port stage stands in the west port strip, and the
``est_`` pins reach the solver's west face from it. The east edge holds the
pins of the strobes, the ring and the clocks and resets. The scan pins stand
on the south edge west of the PHY.

10.5 Layers and power
---------------------

Partitions route signals up to M6 and the top up to M7. M8 and M9 carry the
core grid from M9 bumps. ``VDDPHY`` has its own bumps and straps over the PHY
and is never joined to the core grid.

The M8 and M9 straps are 2 um wide, the widest that the rules allow, at a
pitch of 10.8 um for each net. Over the PHY the M9 straps alternate between
``VSS`` and ``VDDPHY``, 5.4 um apart. The PHY brings each rail up as 36 M8
pads of 2 x 1.6 um, in four rows of nine columns, one column under each
strap of its net, and each pad has a via array to the strap above it. Its
abstract states the pads of a rail as one port, joined inside the PHY. The
top also joins each row of pads of one net with an M8 strap, so that every
strap over the PHY is reached in the top's own metal. The ``VSS`` straps
over the PHY continue into the core grid.

Bumps are 16 um pads whose centres stand at least 21.6 um apart in x or in
y. They stand in rows 24 um apart, the first 12 um above the south edge,
and the rows alternate between the supply (``VDD``, or ``VDDPHY`` over the
PHY) and ``VSS``. In a row the bumps take every strap of the row's net that
lies 21.6 um on from the last, and rows of one net are offset by half that
step. Over the PHY the ``VDDPHY`` row lies across its two lower pad rows
and the ``VSS`` row across its two upper ones, five bumps each. Sign-off
feeds each bump at five points 4 um apart on its strap.

10.6 Utilization
----------------

Utilization is the standard-cell area, taps included, over the partition's
core less its macros and their halos. The target is 54% for every partition
and is met on the placed level, where the outline is sized. The clock tree
and hold repair add about two points after placement. The sign-off figure
``utilisation_pct``, which counts the macros too, is reported beside it. The
figures of run E are listed below.

==========  ==========  ==========  ===================  ==================
Level       Placed      Routed      ``utilisation_pct``  Cells, routed
                                    routed               (note 1)
==========  ==========  ==========  ===================  ==================
lane        54.3%       56.7%       66.5%                10,632
solver      54.1%       55.8%       66.2%                45,277
top         7.9%        8.5%        68.3%                11,128 (note 2)
==========  ==========  ==========  ===================  ==================

Note 1: cells without fillers and taps, SRAMs excluded.

Note 2: the top's own cells, blocks and PHY excluded; the 54% target
binds only the partitions.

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
``cfg_floor``, which entered the divider's clamp without a register up to
Release 1.5. Only the last misses at 450 ps, so the solver's ``cfg_*`` inputs
get 350 ps. The top's side of them comes from a static register, and 140 ps
of margin suffice. From Release 1.6, ``cfg_floor`` ends at the 24-bit
register ``message_floor``, which takes it in the cycle in which the update
sequencer takes a message (``message_valid`` high) and holds it for every
bordering and trimming step of that message. The 350 ps budget is kept.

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
the partition's supply pins. The top's IR-drop run uses these loads.

The same run loads ``frontend_phy`` with its 60 mW at its supply pins, on
``VSS`` as well as on ``VDDPHY``. The PHY's 86 mA flows in through
``VDDPHY`` and returns through the common ``VSS`` grid, in which it adds to
the core's return current near the PHY. The PHY's own drop is its
``VDDPHY`` drop plus the rise of ``VSS`` at its pins, and the two together
are held to the PHY rail's 2%. The ``VSS`` rise near the PHY also counts in
the 2% share of the top grid, for the core cells that stand there.

The expected drops follow from the grid of section 10.5. An M8 or M9 strap
of 2 um at 0.4 ohm a square has 0.2 ohm a micron, and a pad's via array of
252 cuts at 6.3 ohm has 0.025 ohm. The PHY draws its current at its pads,
which its abstract joins inside as one port a rail. Each of the five
``VDDPHY`` bumps then carries about 17 mA, and its feed points lie within
1 um of the two lower pads of its strap, so about 8.6 mA crosses 1 um of
strap and a via array to each: about 2 mV, or 0.3%. The PHY's return
current leaves the same way through the five ``VSS`` bumps over its upper
pads, and the core's return current adds to it only where the PHY's ``VSS``
straps join the core grid, 10 um or more above its upper pads: about 2 mV
again. The PHY rail is expected near 0.6% of its 2%. The core grid has a
``VDD`` and a ``VSS`` bump in every 21.6 x 48 um, and its drop is set by
the partitions' loads, about 1.5% at the solver in run F's grid.

A PHY that drew each pad's share on its own, with no path between its pads,
would see its upper ``VDDPHY`` pads 7 to 19 um of strap from the nearest
feed point, about 2.6% on that rail alone. The top therefore relies on the
PHY's own grid to join its pads, and the PHY's owner must hold the
resistance between any two pads of a rail below 0.1 ohm.

The top's IR-drop run loads each partition with the power of its own
workload run, SRAMs included, at its supply pins, and the PHY with its
60 mW on ``VDDPHY`` and ``VSS``. Run G gives the loads and the drops below,
against the expected figures above. Its IR script names each load, for
example ``"u_lane_0" "0.01807622229512721"`` and ``"u_solver"
"0.037318675941779116"`` in watts.

=====================  ==========  ================  ================
Item                   Load (mW)   Expected          Run G
=====================  ==========  ================  ================
lane (each of 4)       18.08
solver                 37.32
PHY                    60.01
``VDD`` drop                       about 1.5%        1.33%
``VSS`` drop                       about 1.5%        1.26%
``VDDPHY`` drop                    0.3%              0.12%
PHY rail, sum                      0.6%              0.22%
=====================  ==========  ================  ================

The PHY rail's sum is the ``VDDPHY`` drop at the PHY (0.81 mV) and the
``VSS`` rise at its pins (0.73 mV). Both come to less than half of the
estimate, which treats each strap as a single line; the analysis meshes a
strap across its width as well, which probably accounts for most of the
difference.

13 Sizing
=========

The sizing parameter is ``LAYERS_PER_LANE``, planned at 2. Three layers a
lane would need 12 serving layers a row (384 bits against the 256 of the two
serving macros), three 32-bit complex weights in a 64-bit word and a 16 x 16
Gram matrix, where the requirements fix 12 x 12 with up to four
neighbor layers. The value 3 is therefore taken only after trial synthesis
and a new review of the plan. After the first synthesis (run A) the value
stays 2, since the memories, not the logic, limit it.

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
                  applies there, a leave offered after the cutoff applies a slot later, a join offered
                  behind a replacing join being applied and two queued leaves applies there, FIGURE
                  ``join_lead_cycles``
straddle          a serving message whose beats straddle the cutoff is applied before the set, and a leave
                  offered at every cycle across the cutoff applies either before the set or in the next
                  slot
wrong_slot        a join to an active slot replaces it and a leave of an inactive slot is ignored, both
                  with their status bits
partial_valid     a set with only some bundles valid has zero weights for the rest, a join that borders only
                  some bundles (``partial_j0``) is compared on its first symbol, and a core reset with
                  neighbors active clears the mask and the flags. From Release 1.6 it ends with zero
                  estimates applied at a ``SCHUR_FLOOR`` of 512, bit 9 alone, whose zero pivots are
                  clamped with ``STATUS`` bit 2 and zero weights as at the reset floor
link_drop         a link loss in mid-symbol, a return in mid-symbol, discards until ``rx_first``, then
                  full-rate symbols with no credit lost, and a sample without a credit
north_stall       ``layer_ready`` low for 8,000 cycles across ``slot_strobe``, the flip waits for the symbol
                  end and no sample is lost, and a ``slot_strobe`` 1, 2 or 3 cycles before the first sample
                  of a symbol whose credits are out gives that symbol the new set
core_reset        a core reset alone in mid-traffic and mid-message, a ring access during it, discards
                  until ``est_first``, an access on each port in the first cycle after it, and a one-cycle
                  core reset during a set write, after which ``STATUS`` reads 0; since Release 1.2 the
                  ring read crosses into the core in the first cycle after the reset, and one that crosses
                  in the last cycle of a reset is refused. From Release 1.6 it goes on, after both
                  resets, with ``rst_n`` falling so that the reset reaches the estimate port at a
                  message's header, its first beats, mid-message, its last beats, the next header and
                  beat, a full port stage and the cycle in which the port reopens, for 1 to 64 cycles,
                  with ``est_ready`` low from f + 4 to r + 4, no beat taken in reset, and the pair offered
                  again taken from r + 5 and applied (part reset_ready)
ring_reset        a ring reset alone in mid-frame, a crossed write applied, an access in the first cycle
                  after it, and a ``STATUS`` clear, then a status event, then a ring reset, with no clear
                  replayed; since Release 1.2 also a frame started in the last cycle of a ring reset,
                  which gets no answer
first_set         the first boundary after reset activates nothing, zeros until the first set, a strobe
                  without a complete set, and register accesses against status updates
link_losses       ``LINK_LOSSES`` after falls between symbols (``STATUS`` bit 8 clear) and in mid-symbol
                  (bit 8 set), refused writes, a ring reset alone in mid-symbol with a read in its first
                  cycle after, a read served in the cycle of a fall, saturation at 65,535, a core reset
                  alone in mid-symbol with a fall during it, falls in the last cycle of a core reset and
                  in the first two after it, a read in the first cycle after it, and a link low across
                  its end (added in Release 1.1). From Release 1.6 it goes on, after both
                  resets, with 19 one-cycle drops of ``link_up`` with ``rx_credit`` in every pattern
                  around the low cycle, each followed by two whole symbols, the PHY holding no credit
                  after a symbol's last sample and never more than 128 (part credit_return), and with a
                  sample in the cycle in which ``link_up`` returns: a first sample after drops of 9 to 19
                  cycles starts its symbol and is counted, the next sample of an interrupted symbol is
                  discarded, and a first sample after a drop of 1, 2 or 8 cycles, with the return
                  cycle's credit or after a flip in the drop is discarded as interface 9.6 gives, every
                  following symbol against the model and ``STATUS`` bit 7 clear (part link_return)
slot_settings     writes of ``SLOT_PERIOD`` and ``CUTOFF_LEAD`` that cross into the core in every cycle
                  from 4 before to 1 after a strobe, each way between a difference of 64 and one of 2, 3,
                  4, 5, 6, 0 and -1,000, with the cycle of ``set_cutoff``, the flip at the next strobe
                  and ``STATUS``, symbols between the strobes, and strobes from 3 cycles before to 1
                  after the rise of ``set_cutoff`` with ``STATUS`` bit 5 (added in Release 1.2)
floor_hold        writes of ``SCHUR_FLOOR`` served 203 and 1,202 cycles after a serving message's last
                  beat, during a join's and a leave's apply and in the second cycle after a last beat
                  change neither that message's weights nor ``STATUS`` bit 2, and writes among the beats
                  or in the first cycle after them apply to it, every set against the model (added in
                  Release 1.6, in the solver's list of runs)
================  ========================================================================================

The bench takes twelve runs at most, which the top's list already holds, so
the checks of Release 1.6 at the top's pins are parts of runs core_reset and
link_losses, each started after both resets from a drained bench, and run
floor_hold stands in the solver's list. Run floor_hold and each of the three
parts fail on the RTL of Release 1.5.

Run slot_settings sees each rise of ``set_cutoff`` at the pins as a fall of
``est_ready`` a fixed number of cycles later, while the parser discards a
stream of beats after a header of type 0. It measures that number in a slot
without a write near its strobe, and it places each write against the strobe
by the cycle that serves a read, found from link falls as in run
link_losses. On the RTL of Release 1.1 the run fails, and with every failure
reported it fails in the ten writes that cross 2 cycles before the strobe and
move the difference across 4, and in no other.

The figures are held to the specification's limits: ``symbol_cycles`` at most
27,648, ``latency_cycles`` at most 16 and ``join_lead_cycles`` at most 39,321.

The slot timer has a testbench of its own, since a timer that kept its count
through a core reset would raise a cutoff only after a full turn of its
24-bit count (2^24 cycles, 17 ms), beyond the top-level runs. It drives the
unit's ports at full width and compares every output in every cycle with a
model of sections 7.3 and 7.4 and of the Sumas-IRC interface, sections 5, 9.7
and 9.8. The solver's ``set_done`` and the ingress's flip are modelled as
those sections state them. A strobe is seen at the outputs two cycles after
its own cycle, through the strobe register and the output registers. Its runs
are listed below.

========  ========================================================================================
Run       What it shows
========  ========================================================================================
cutoff    ``set_cutoff`` rises ``SLOT_PERIOD - CUTOFF_LEAD`` cycles after the strobe at the reset
          values, at differences of 0 to 7, 9, 64, 1,000 and 2^20 + 3 and with the largest fields,
          and 4 cycles after it where the lead exceeds the period. A change in mid-count or in
          the cycle after the strobe applies from the next strobe, values present in the strobe's
          own cycle are read at it, and a strobe before the cutoff restarts the count
flip      a flip is made pending when ``set_done`` is high in the strobe's cycle and not when it
          rises one cycle later, ``set_cutoff`` stays low while a flip is pending and rises after
          the flip, and the set-incomplete pulse follows a slot whose cutoff was raised without a
          set or while a flip was pending, but not a strobe before the cutoff. Strobes from 3
          cycles before to 1 after the rise of ``set_cutoff`` give the pulse from 2 cycles before
symbols   ``SYMBOL_COUNT`` counts symbol strobes, restarts at 1 when both strobes share a cycle,
          saturates at 65,535 and counts a symbol strobe in the first cycle after a reset
reset     a strobe in the first cycle after a reset is the first boundary, a strobe during reset
          is none, and resets of 1 to 3 cycles in mid-count, with the cutoff raised or with a flip
          pending leave the timer idle until the next strobe, which sets no bit
idle      after a reset in mid-count no cutoff rises for 2^24 + 64 cycles, and the longest count,
          16,777,215 cycles, ends in its exact cycle
settings  settings that change in the strobe's own cycle, from a difference of 2,000 to 2 and
          from 0 to 1,000
random    strobes, settings, handshakes and resets at random for 600,000 cycles
spacing   a strobe 1 to 6 cycles after a strobe that makes a flip pending, at differences of
          -1,000, 0, 3 to 6 and 1,000 and with the flip applied 0 to 3 or 8 cycles late, gives one
          flip and the set-incomplete pulse of a strobe that finds ``set_done`` low (added in
          Release 1.3)
========  ========================================================================================

The runs settings and random fail on the RTL of Releases 1.0 and 1.1 and pass
on that of Release 1.2. The unit of the earlier releases registers the
difference of the two settings one cycle before it compares that difference
with 4, so when the settings change in the strobe's own cycle the count is
loaded from the new values and its end flag from the old ones. A change from
a difference of 2,000 to 2 then raises the cutoff 2^24 + 2 cycles after the
strobe instead of 4, and one from 0 to 1,000 raises it after 4 cycles
instead of 1,000. Every release gives the set-incomplete pulse for a strobe
in the two cycles before ``set_cutoff`` would rise, as the interface states
since Release 1.2, and the testbench judges it there.

Run spacing fails on the RTL of Releases 1.0 to 1.3, whose second strobe
makes a second flip, and passes on that of Release 1.4 with the flip guard
of section 7.5.

14.2 Other checks
-----------------

The protocol models of section 15 run with ``make model``. A scan shift
simulation shifts a pattern through every one of the 24 chains. A short
four-state simulation shows that no control output is unknown after reset.
A script of the project times all levels flat, with the PHY's Liberty and
extracted parasitics, since sign-off times the top with the partitions'
views. A floorplan check script holds the placed design, and again the final
layout with its wires, to the outline, utilization, keep-outs, pin sides,
macro orientation, chains and routing layers. The SLVT share is counted on
the final layouts, and the IR drops of the levels are added up from their
sign-off runs. The top's IR-drop run uses the partition and PHY loads of
section 12.

The protocol models have run (section 15.1). On the final layouts of run G,
from which the release is built, the scan shift simulation passes every
chain of every level, the four-state simulation finds no control output
unknown, and flat timing meets setup by 8.3 ps at SS and hold by 12.4 ps at
FF in both modes. The floorplan check passes on the final layout of every
level, and none of the 97,295 placed cells is SLVT. The IR-drop shares meet
the 3% core limit (at most 1.86% with the partitions' own drops added) and
the PHY rail's 2%, at 0.22% for the drop of ``VDDPHY`` and the rise of
``VSS`` at the PHY's pins together. Flat, the top's port budgets count from
the mean clock arrival at the top's own registers, as in the top's own
timing. The results of every run are recorded with the runs.

Two pieces of the solver's RTL are excluded from coverage because no input
reaches them. A Gram entry cannot saturate, since 32 products of 16-bit
estimates are at most 2^36 in magnitude, which is 2^22 after the 14-bit shift.
The weight engine's clamp of its cache index never acts, since an inverse has
at most 12 positions and the column therefore stops at 11.

15 Protocol models
==================

15.1 Models
-----------

The weight-set protocol and the solver's update pipeline are model-checked
in Murphi before their RTL is written. Each model is the smallest at which
requests collide, and a message that a state does not expect is an error.
``make model`` generates each verifier, compiles it and runs it with a limit
of five minutes, and fails on an error or a run that does not finish. The
results of the last ``make model`` are listed below, from runs on four
threads. Both found no error.

==============  ==============================================  ============  ==========
Model           Size                                            States        Time
==============  ==============================================  ============  ==========
message model   2 bundles, 2 neighbor slots, one data beat a    7,675,712     101 s
                message, one core reset
pipeline model  2 bundles, 1 neighbor slot, serving 2 data      301,836       12 s
                beats, join 2 paced data beats, one core
                reset
==============  ==============================================  ============  ==========

Each model was also seen to fail on a deliberately broken rule, such as a
port that accepts a header after the cutoff. The pipeline model fails when
the weight engine's start rule is cut to its first form of section 15.4,
``est_ready`` register low and no beat taken. In 6 cycles the model takes a
join's header and its first data beat, the cutoff rises, and the set starts
in the first cycle of that beat's read, modify and write, while the second
beat still waits in the port stage. The weight engine's first read then
meets the neighbor store's write in the same cycle. With the full rule of
section 7.3 the model passes.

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
lanes' bank. It contains only the stalls of section 7 and no bypass. A join's
two data beats are paced, so the solver's ``est_ready`` is low while each is
written by read, modify and write and high again for the next. The model
checks that no single-port SRAM sees two accesses in a cycle, that the port
stage never overflows, that the weight engine never reads a table in the
middle of a message, that no beat is taken while a set is written, that no
set combines a slot's new estimates with an inverse built from its old ones,
that no lane word is written into the active bank, that every activated set
is complete, and that every message and every set can complete. It leaves
out the lanes' data path, the arithmetic and the beat counts beyond two data
beats.

15.4 Decisions
--------------

The following rules were decided while the models were written, and the RTL
follows them:

* The weight engine was first allowed to start in any cycle in which the
  solver's ``est_ready`` register is low and no beat is taken. That rule
  lets a set start between a join's paced data beats, so the engine also
  waits for an idle update sequencer and for a parser that waits for a
  header (section 7.3). A header taken in the first cycle of ``set_cutoff``
  is a message in progress and is applied before the set.
* ``set_done`` rises only after the last lane word has been written, and only
  for a set that is still current. A write of an abandoned set that is still
  in the pipeline never raises it.
* A strobe returns the weight engine to idle from any state.
* ``set_cutoff`` is low while a flip is pending, so the shadow bank is never
  written before the pending set is active.
* After a core reset the parser discards beats until ``est_first`` and flags
  each one. Outside that seek, the beat where a header is expected is taken
  as a header, and it is flagged as a format error if it lacks ``est_first``.
* The position table appends at a join and compacts at a leave, and a
  replacing join moves the slot to the last position.
* A message in progress at a core reset is lost, and no other message is.
  The source sends it again.

16 Spare cells
==============

Release 1.3 adds spare cells to every level, so that the release after it
can make a change in the metal and via layers alone. They are placed as an
ECO on the final layout of each level's latest release, which is the
Release 1.0 layout of the lane and of the solver and the Release 1.2 layout
of the top. Releases 1.0 to 1.2 have no spare cells. The lane's spares
stand in its one partition layout, so they serve all four lane instances.
Spares are not counted in the design's cell figures against the
specification's size (section 2).

16.1 Spare set
--------------

The spares are placed in clusters of 14 cells. Every cell is RVT, the
design's main flavor, which makes up 79% of the lane's cells, 81% of the
solver's and 96% of the top's in the final netlists of Release 1.2, with no
SLVT cell. RVT also leaks least of the flavors that the flow uses. From the
slow Liberty's mean leakage, a cluster leaks 21 nW, and the same cells in LVT
would leak 145 nW. Each cell has the smallest drive that the flow allows,
since the flow bars every ``xp`` and ``x1p`` cell. The cells of a cluster are
listed below with their widths in the kit's LEF, their role names and their
uses in the final netlists of Release 1.2, every flavor counted. Every master
is the cell's ``_ASAP7_75t_R`` version.

==========  =====  ==========  ======================  ===============================================  =====  ======  =====
Cell        Count  Width (um)  Roles                   Use in a change                                  Lane   Solver  Top
==========  =====  ==========  ======================  ===============================================  =====  ======  =====
INVx1       2      0.162       ``inv_0``, ``inv_1``    polarity, the select of a 2:1 mux                1,591  7,902   1,118
BUFx2       1      0.270       ``buf_0``               a repeater, or a delay on a fixed path           754    2,443   2,178
NAND2x1     2      0.324       ``nand2_0``,            gating a condition                               212    651     45
                               ``nand2_1``
NOR2x1      2      0.324       ``nor2_0``, ``nor2_1``  gating a condition                               174    485     56
AOI22x1     1      0.540       ``aoi22_0``             a two-term and-or in one stage                   29     178     0
OAI22x1     1      0.540       ``oai22_0``             a two-term or-and in one stage                   14     1,198   16
AO22x1      1      0.486       ``ao22_0``              with an inverter, a 2:1 mux                      38     149     0
XOR2x2      1      0.594       ``xor2_0``              compare, toggle, parity                          395    958     8
SDFHx1      1      1.350       ``flop_0``              a register                                       1,456  6,721   2,181
TIELOx1     1      0.162       ``tielo``               the low tie of every spare input                 0      66      0
TIEHIx1     1      0.162       ``tiehi``               a constant one for a change                      0      3       0
cluster     14     5.724
==========  =====  ==========  ======================  ===============================================  =====  ======  =====

A cluster takes 5.724 um of row, which is 1.545 um2 at the row height of
0.27 um. SDFHx1, INVx1 and BUFx2 are among the five cells that every level
uses most. SDFH, a scan flop with a QN output, is the design's only flop
type, so a spare flop can join a scan chain. The library has no mux cell,
and the levels' netlists build their muxes from AO22 and AO32 cells
(AO32x1 alone is used 583, 4,685 and 372 times). The Release 1.2 fix
itself was one AO332 and-or. XOR2x2 is the narrowest XOR2 that the flow
allows, since XOR2x1 is 0.648 um wide.

16.2 Reach
----------

A change in metal alone cannot add a buffer, so a spare must drive the wire
from its cluster to the change and back on its own. The reach R is the
distance from a change within which a spare of drive x1 still does so at SS
within the library's transition limit of 320 ps, with margin and without a
large delay. The load is 2R of wire at the platform's signal average of
section 11.2, plus three input pins of 1 fF each. M2 to M4, which carry a
short change, lie from 0.020 to 0.046 kohm and from 0.154 to 0.189 fF per
um around that average. The transition and the delay are read from the slow
Liberty tables of INVx1 and BUFx2 at an input transition of 80 ps, for the
rise, which is the slower edge. They are interpolated linearly in the load.
For 80 um of wire, for example, the INVx1 rise transition lies between
171 ps at 11.52 fF and 329 ps at 23.04 fF. The delay adds the wire's Elmore
delay, its resistance times half its own capacitance plus the pins'. The
results are listed below.

==========  =========  ============  ============  ============  ============
Wire (um)   Load (fF)  INVx1         INVx1         BUFx2         BUFx2
                       transition    delay (ps)    transition    delay (ps)
                       (ps)                        (ps)
==========  =========  ============  ============  ============  ============
40          9.9        150           106           76            84
80          16.9       244           167           125           124
160         30.7       437           317           223           230
==========  =========  ============  ============  ============  ============

The x1 cells set the reach. The set's other x1 gates and the flop come
within 12 ps of the INVx1 transition at each length, and all of them reach
320 ps at 108 to 112 um of wire. The reach is therefore R = 40 um, or 80 um
of wire there and back. There the transition stays near three quarters of
the limit, and the wire adds about 7 ps to it at its far end. The delay of
167 ps is a sixth of the period. At 160 um every x1 spare exceeds the limit,
with a delay near a third of the period.

16.3 Placement
--------------

Clusters stand in the filler gaps of the standard-cell rows. They are never
placed inside an SRAM halo, the PHY's 4 um halo, a placement blockage or a
plain channel that holds only wires and buffers, such as the channel between
the solver and the PHY. A channel of at most 12 um between two partitions,
and the crossing where it meets another, counts as plain unless the
floorplan places registers in it. The channel between the solver and the
lanes holds the low repeater and the lanes' reset synchronizers (section
10.2), so its rows are a logic region and take clusters like any other,
since its middle lies some 50 um from its ends. No cell of the released
layout moves. The clusters are placed one at a time, farthest first. Each new
cluster goes to the gaps nearest the register that is farthest from every
cluster placed so far, where the distance of a control register counts
twice. Placement stops when every register has a cluster within the level's
bound D, so a control register has one within D/2. A distance is taken in x
plus y from the register's centre to the cluster's centre, which is the
mean of its cells' centres. The control registers are those where later
changes are likeliest.

The bounds and the placed clusters of Release 1.3 are listed below. The
cell area is that of the level's standard cells, without fillers, taps and
spares.

======  ======  ===============================================  ========  =======  ==================  ==============
Level   D (um)  Control registers, within D/2                    Clusters  Spares   Share of the cell   Farthest
                                                                                    area                register,
                                                                                                        control (um)
======  ======  ===============================================  ========  =======  ==================  ==============
lane    20      fetch unit (``u_fetch``) and the registers of    17        238      1.64% of 1,605 um2  18.3, 10.0
                ``irc_lane`` itself
solver  16      sequencer (``u_sequencer``) and parser           62        868      1.40% of 6,855 um2  15.8, 7.8
                (``u_parser``)
top     40      register file, slot timer, ring node, reset      15        210      1.61% of 1,436 um2  37.8, 18.3
                tree and reset synchronizers
======  ======  ===============================================  ========  =======  ==================  ==============

Every bound lies within the reach R, and each is the bound that gives its
level about 1.5% of its cell area in spares. The lane and the solver are
dense, so their clusters stand closer together. The top's logic is spread
thinly over a large die, so its bound is the reach itself. The placement
stops as soon as each bound is met, so the farthest register stands close
to it. The utilization target of section 10.6 and the scan figures of
section 3.1 are measured without the spares, which add about 0.9 points to
the lane's final layout and 0.7 to the solver's.

16.4 Ties and timing
--------------------

Every input of a cluster's cells is tied to the cluster's TIELO output, the
net ``spare_cNNN_low``, and every output is left open. The TIEHI output
drives the net ``spare_cNNN_high``, which has no load and no wire. The spare flop's
clock, data, scan input and scan enable are tied low as well, so it is on no
clock tree and no scan chain. The functional and shift timing and the scan
chains of section 3.1 are therefore unchanged. Every spare carries
dont_touch, so that no repair removes or resizes it. The spares' leakage is
counted in the power of their level.

16.5 Use in a metal-only change
-------------------------------

Spares are found by their name prefix ``spare_``. An instance is named
``spare_cNNN_ROLE`` after its cluster NNN, numbered in the order of
placement, and its role of section 16.1, for example ``spare_c004_nand2_1``.
Each level's hand-off lists its spares with their instance, master, location
and cluster.

A change cuts a gate's inputs from the tie net and connects them and its
output in metal. An input that the change needs high is taken to the
cluster's TIEHI. A spare flop is taken onto the nearest leaf net of the
clock tree in metal, and its skew is checked against the other flops of
that leaf. It is then stitched into the nearest scan chain after a flop of
the same clock, with the chain's scan enable, and the chain report of that
release gives the chain's new length and polarity.

16.6 Checks
-----------

The project's target check measures the spares of each level's Release 1.3
layout. It counts the spares by master and requires the cluster numbers to run
from 000 without a gap, each holding the complete cluster of section 16.1. It requires the spares' share of
the cell area to lie from 1.0% to 2.0%. It finds the largest distance from
a register to its nearest cluster and requires it to be at most D, and at
most D/2 for a control register.

From Release 1.4 a spare whose output drives a net counts as used. The
check then also gives the used and free spares by master and the largest
distance from a register to the nearest cluster that still has a free
flop, as a figure without a bound. A used spare counts as a cell of the
design in the floorplan and scan figures, and a used spare flop as a scan
flop of its chain.

16.7 First use in Release 1.4
-----------------------------

Release 1.4 makes the flip guard of section 7.5 from
the top's spares. Synthesis of the fixed RTL gives two registers and six
gates beside the Release 1.3 logic (two AO32, two AND3, one INV and one
NOR2). The AND-OR and AND gates are not in the spare set, so the stage
takes every new gate apart into AND, OR and NOT by its Liberty function
and covers the result again with the spares' functions, the fewest cells
first. The change then needs the spares listed below, against those of
one cluster.

==========  =======  ================  ===============================
Function    Needed   One cluster has   Clusters within 40 um of the
                                       slot timer have
==========  =======  ================  ===============================
SDFHx1      2        1                 4
AO22x1      2        1                 4
NAND2x1     3        2                 8
NOR2x1      3        2                 8
INVx1       4        2                 8
total       14       14
==========  =======  ================  ===============================

One cluster cannot hold the change, since it needs two flops and two AO22
cells. Four clusters lie within the reach of section 16.2 of the centre of
the slot timer's registers, at (180.6, 100.2) um. Their centres lie
9.2 um (``spare_c012``), 17.7 um (``spare_c009``), 24.7 um
(``spare_c000``) and 34.3 um (``spare_c005``) from it. The change takes
eight spares of ``spare_c012`` and six of ``spare_c009``, and no pin that
a taken spare joins lies more than 29 um from it, inside the reach.

The spare flop has no reset. Each guard register takes the core reset as a
term of its input (section 7.5), so the gates that build the input make the
reset, and the guard reads 00 from the first clock edge of a core reset.

The first use gives two findings for a later spare set. A fix that adds
state needs a flop in each of several clusters, since a cluster has one.
A fix in AND and OR form needs inverters and NAND-NOR pairs where the set
has no AND gate: each AND3 of the change took three spares, and the
AO32 with three distinct inputs in its first term took three. An AND2 and
an AO32 in each cluster would have saved four of the fourteen.

17 Leakage recovery (added in Release 1.5)
==========================================

Release 1.5 swaps standard cells of every level from LVT to their RVT twins
where the slack allows it. In the kit the twins share the LEF size, pins and
obstructions, and differ only in the threshold-voltage implant layers, so
the swap moves no cell and changes no wire, via or fill: it changes the
implant masks alone. The RTL, the netlists' connections and the clock trees
stay as they are. The figures below are those of the released layouts
that the swap starts from, and its results are given in the run record.

17.1 Power at the workload
--------------------------

Sign-off's power of Release 1.4 (run K) at the sustained workload, at its
TT corner, is listed below. Each level's groups are its own: the top's macro
power holds the four lanes, the solver and the PHY. The groups of each row
are given twice, once by kind (internal, switching, leakage) and once by
cell group (clock, sequential, combinational, macro).

=========  =======  =========  ==========  =========  =======  ===========  ==============  =======
Level      Total    Internal   Switching   Leakage    Clock    Sequential   Combinational   Macro
           (mW)     (mW)       (mW)        (mW)       (mW)     (mW)         (mW)            (mW)
=========  =======  =========  ==========  =========  =======  ===========  ==============  =======
lane       18.08    8.87       2.95        0.261      0.76     2.31         3.42            11.59
solver     37.32    14.73      0.92        0.661      0.66     1.02         0.77            34.87
top        171.37   1.03       0.72        0.002      0.60     0.72         0.41            169.64
=========  =======  =========  ==========  =========  =======  ===========  ==============  =======

The kinds leave out the power that sign-off charges to a macro as a fixed
figure: the SRAMs' 6 mW in a lane and 21 mW in the solver (section 12),
and at the top the partitions' and the PHY's loads. The SRAMs dominate
each partition's power, and their leakage (257.8 uW in a lane and
644.5 uW in the solver, from their typical view at every corner) is nearly
all of the partitions' leakage at TT.

17.2 Leakage by flavor and class
--------------------------------

The standard cells' leakage of each level's released layout is listed
below by cell class and threshold flavor at SS (0.63 V, 100 C), TT and FF,
in uW. Clock cells are the clock gates and every cell that drives a clock
net. Spares and the SRAMs are listed apart. Fillers and taps leak nothing
in the kit's views. The figures come from the stage's leakage report
(``flow/common/leakage_report.tcl``) on the Release 1.3 partitions and the
Release 1.4 top.

======  ==================  =======  =========  ========  ========  ========
Level   Class               Cells    Area      SS        TT        FF
                                     (um2)     (uW)      (uW)      (uW)
======  ==================  =======  =========  ========  ========  ========
lane    flop, LVT                79       30.9      2.85      0.30      0.16
        flop, RVT             1,432      522.5      5.63      0.42      0.27
        clock, LVT              135       22.1      3.99      0.38      0.19
        clock, RVT                1        0.7      0.01      0.00      0.00
        other logic, LVT      1,980      247.9     15.46      1.60      0.87
        other logic, RVT      7,006      781.2      7.90      0.57      0.53
        spare, RVT              204       24.8      0.25      0.02      0.02
        SRAM                      2    1,404.5    257.80    257.80    257.80
        standard cells                             36.09      3.29      2.05
solver  flop, LVT               315      117.9      8.80      0.93      0.51
        flop, RVT             6,607    2,410.4     24.16      1.79      1.19
        clock, LVT              386       64.5      8.58      0.89      0.49
        other logic, LVT      7,876      884.7     59.57      6.16      3.35
        other logic, RVT     30,465    3,374.2     35.25      2.57      2.21
        spare, RVT              744       90.4      0.92      0.09      0.07
        SRAM                      5    5,617.9    644.50    644.50    644.50
        standard cells                            137.28     12.42      7.82
top     flop, LVT                17        6.3      0.44      0.05      0.03
        flop, RVT             2,210      806.8      8.52      0.64      0.43
        clock, LVT              200       31.5      5.85      0.56      0.29
        other logic, LVT        103        9.6      0.63      0.06      0.03
        other logic, RVT      6,603      581.6      7.89      0.56      0.37
        spare, RVT              180       21.9      0.22      0.02      0.02
        standard cells                             23.55      1.89      1.17
======  ==================  =======  =========  ========  ========  ========

No level holds an SLVT cell. The kit's FF corner lies at 0 C, so it leaks
less than TT at 25 C. The hot corner's standard-cell leakage is about ten
times that at TT, and the LVT logic is the largest part of it in both
partitions: a fifth of the lane's logic cells are LVT and give two thirds
of its logic leakage.

17.3 Swap rule
--------------

A cell is swapped only to a twin that the library lists as its equal in
function, area, site and footprint, and whose LEF has the same size,
symmetry, site, pins, pin shapes and obstructions, with only the layers
that the technology types as implant left out of the comparison. Both are
queried from the loaded libraries and masters, never from the cell's name.
Every LVT master in use has such a twin. In the kit's GDS an LVT cell
differs from its RVT twin by one rectangle on the LVT layer (98/0) equal
to its boundary, and in nothing else, for all 212 cells, so a level's GDS
after the swap may differ from its start's on that layer alone, which the
project's GDS layer check verifies at every level.

The following cells keep their flavor:

- Clock tree cells (the clock gates and every buffer or inverter that
  drives a clock net), since the partitions' insertion delay and the skew
  at the partitions' clock pins are budgeted in section 3.1.
- Spare cells, which are RVT already (section 16.1).
- Every cell on a path from an input port or to an output port of the
  level, and the registers at the ends of such paths. These are the cones
  from the ports through combinational cells up to the first register or
  macro. The level's timing model therefore keeps its arcs, and the
  partition budgets of section 11.2, the top's port budgets and the paths
  of flat timing that cross a partition's ports are unchanged.

Flops off the port paths are swapped under the same slack rule as other
cells. An SDFHx1's clock pin takes 0.448 fF as RVT against 0.461 fF as LVT
at SS, 3% less, so a swapped flop lightens its clock leaf slightly and
moves no tree cell. Its clock-to-output delay grows from 70 to 93 ps at SS
(a 10 ps input transition into 2.9 fF), which the slack rule charges to
every path that the flop starts. The stage reports the largest change of
any register's clock arrival.

17.4 Margins
------------

Sign-off's bar is zero slack with the clock uncertainty and 5% OCV
included, and a swap that drove every endpoint to it would leave nothing
for the next change. After the swap every endpoint keeps at least the
setup slack at SS listed below, in both modes, or its start slack where
that was lower.

=============================================  ========  ==========================================
Endpoints                                      Margin    Reason
=============================================  ========  ==========================================
control registers of section 16.3              170 ps    a spare at the reach of section 16.2
                                                         adds up to 167 ps to the path it joins
every other register and macro pin             30 ps     20 ps that a change's touched paths keep
                                                         in the ECO stage, plus 9.2 ps by which
                                                         flat timing read the solver's worst path
                                                         below the solver's own timing in run K
paths from and to a level's ports              start     their cells keep their flavor
                                                         (section 17.3)
=============================================  ========  ==========================================

The control registers are those where later changes are likeliest, so the
cones that end at them keep room for one spare gate at its reach. Flat
timing across the levels read +8.3 ps in run K against the solver's own
+17.5 ps; an endpoint below a margin keeps exactly its start slack, so the
flat result cannot fall through the solver's worst paths, and a partition
endpoint at 30 ps reads about 20 ps in flat timing.

Every endpoint keeps at least 10 ps of hold slack at FF and SS in both
modes, the flow's hold margin, or its start slack where that was lower. No
pin may break a slew, capacitance or fanout limit that it met before.

17.5 Expected saving
--------------------

The candidates are the LVT cells that section 17.3 does not keep. If every
candidate were swapped, the Liberty leakage of the twins at SS would save
the figures below. The slack rule keeps the cells on the tighter paths, so
the saving reached is smaller.

======================  ============  =========  ==========  ===================  =====================
Level                   LVT cells     Kept on    Candidates  Saving if all were   Share of the level's
                        off the       port                   swapped, SS (uW)     standard-cell
                        clock tree    paths                                       leakage at SS
======================  ============  =========  ==========  ===================  =====================
lane (each of 4)        2,059         244        1,815       11.44                32%
solver                  8,191         830        7,361       41.00                30%
top                     120           29         91          0.35                 1.5%
die                                                          87.11
======================  ============  =========  ==========  ===================  =====================

The die's figure counts the lane four times. At TT and FF the saving
scales with the LVT leakage of section 17.2, about a tenth and a
twentieth of the SS figure.

Against the power at the workload the saving is small. The die draws
171.37 mW at TT (section 17.1), and even the whole 87 uW at SS is 0.05% of
that. The power of Sumas-IRC is in its SRAMs and its switching logic, so
a swap by flavor only tidies a closed design, and the larger items are
named with the results in the run record.
