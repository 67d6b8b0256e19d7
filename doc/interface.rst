.. ============================================================================
.. interface.rst
.. Ports, messages, register ring and registers
.. ============================================================================

=====================
Sumas-IRC interface
=====================

1 Design
========

Sumas-IRC takes port samples from the front-end PHY at its south edge,
channel estimates and neighbor-cell joins and leaves at its west edge, and
slot and symbol strobes and the register ring at its east edge. It sends two
combined layers a beat to the fronthaul compressor at its north edge. Every
data port uses a valid and ready handshake, except the PHY's receive port,
which uses credits. This document states what is seen at the ports and
registers. The design itself is described in the Sumas-IRC specification.

A transfer takes place in a cycle in which valid and ready are both high.
A source holds valid and its data until the transfer, and ready may change in
any cycle. Every ready and every credit is driven from a register. All
signals are active high except the resets.

2 Top ports
===========

The ports of ``sumas_irc`` are listed below. The delay budgets are given in
the Sumas-IRC specification, section 11.

====================  ====  =====  ============  =====  ===========================================================
Port                  Dir   Width  Clock         Edge   Meaning
====================  ====  =====  ============  =====  ===========================================================
``clk``               in    1                    east   core clock, 983.04 MHz
``rst_n``             in    1                    east   core reset, active low, asynchronous at the pin
``ring_clk``          in    1                    east   register ring clock, 100 MHz
``ring_rst_n``        in    1                    east   ring reset, active low, asynchronous at the pin
``est_valid``         in    1      ``clk``       west   estimate beat valid
``est_ready``         out   1      ``clk``       west   estimate beat accepted
``est_data``          in    128    ``clk``       west   estimate beat
``est_first``         in    1      ``clk``       west   the beat is a message header
``est_last``          in    1      ``clk``       west   the beat is the last of its message
``layer_valid``       out   1      ``clk``       north  layer beat valid
``layer_ready``       in    1      ``clk``       north  the compressor accepts the beat
``layer_data``        out   64     ``clk``       north  two layers, packed as in section 4
``layer_first``       out   1      ``clk``       north  beat 0 of subcarrier 0 of a symbol
``slot_strobe``       in    1      ``clk``       east   one-cycle pulse at a slot boundary, between symbols
``symbol_strobe``     in    1      ``clk``       east   one-cycle pulse at each symbol start
``ring_in_valid``     in    1      ``ring_clk``  east   ring word valid
``ring_in_data``      in    16     ``ring_clk``  east   ring word
``ring_out_valid``    out   1      ``ring_clk``  east   ring word valid
``ring_out_data``     out   16     ``ring_clk``  east   ring word
``scan_en``           in    1                    south  scan shift enable
``scan_in``           in    24                   south  scan chain inputs
``scan_out``          out   24                   south  scan chain outputs
====================  ====  =====  ============  =====  ===========================================================

Scan chain ``4q + c`` is chain c of lane q (chains 0 to 15). Chains 16 to 19
are the solver's chains 0 to 3, chains 20 to 22 the top's core chains and
chain 23 the top's ring chain.

A north beat k (k = 0 to 3) of a subcarrier carries lane k's 64-bit result,
so one subcarrier takes four beats. Beats are sent in order 0 to 3 and
subcarriers in order 0 to 863.

3 PHY pins
==========

The PHY ``frontend_phy`` is placed as ``u_phy`` inside the top, so its pins
are internal. Its pins are listed below, with directions as seen from the
PHY.

=============  ====  =====  ================================================================
Pin            Dir   Width  Meaning
=============  ====  =====  ================================================================
``clk``        in    1      core clock
``rst_n``      in    1      reset from the core reset tree, synchronous to ``clk``
``rx_valid``   out   1      a sample this cycle
``rx_first``   out   1      the sample is subcarrier 0, port 0 of a symbol
``rx_data``    out   32     ``{Q[15:0], I[15:0]}`` of one port
``rx_credit``  in    1      one-cycle pulse, one credit
``link_up``    out   1      level, the die-to-die link is up
``VDDPHY``     in           own 0.7 V supply
``VSS``        in           common ground
=============  ====  =====  ================================================================

The timing of the pins is referred to the clock at the PHY's ``clk`` pin and
is given below.

=============================================  ========  ==========
Pins                                           Arc       Figure
=============================================  ========  ==========
``rx_valid``, ``rx_first``, ``rx_data``,       valid     661 ps
``link_up``                                    hold      30 ps
``rx_credit``, ``rst_n``                       setup     661 ps
                                               hold      30 ps
=============================================  ========  ==========

The PHY receives samples from the die-to-die link at one port a cycle during
the active part of a symbol and holds them in a receive buffer of 16,384
samples. It sends a sample only while it holds a credit, and each
``rx_credit`` pulse adds one credit. A pulse counts only if ``link_up`` is
high in the pulse's own cycle. Both sides clear their counts while
``link_up`` is low and count from zero when it returns, a pulse in the
return cycle included. After a return the PHY may resume in mid-symbol. A
reset of the PHY clears its credits and its buffer.

4 Lane ports
============

The ports of ``irc_lane`` are listed below. Every port is in the ``clk``
domain and is registered inside the lane.

===================  ====  =====  ===================================================================
Port                 Dir   Width  Meaning
===================  ====  =====  ===================================================================
``clk``              in    1      core clock
``rst_n``            in    1      synchronous reset from the top's reset tree, active low
``scan_en``          in    1      scan shift enable
``scan_in``          in    4      scan chain inputs
``scan_out``         out   4      scan chain outputs
``sample_valid``     in    1      a sample this cycle
``sample_data``      in    32     ``{Q[15:0], I[15:0]}``
``sample_first``     in    1      first sample of a symbol
``sample_port``      in    5      the sample's port
``sample_bundle``    in    3      the sample's bundle, subcarrier / 144
``sample_bank``      in    1      active weight bank, changes only between symbols
``sample_active``    in    1      a weight set is active, the lane outputs zeros while low
``sample_restart``   in    1      pulse, the expected position returns to bundle 0, port 0
``weight_write``     in    1      write this lane's shadow bank
``weight_bank``      in    1      bank written
``weight_address``   in    8      bundle * 32 + port
``weight_data``      in    64     weight word, packed as below
``layer_valid``      out   1      pulse, once a subcarrier after port 31
``layer_data``       out   64     results, packed as below, held from one ``layer_valid`` to the next
``layer_error``      out   1      pulse, a mispredicted weight or a write into the active bank
===================  ====  =====  ===================================================================

Lane q carries layers 2q and 2q+1. Its weight and result words are packed as
given below.

=========  =====================
Bits       Field
=========  =====================
[63:48]    layer 2q+1, Q
[47:32]    layer 2q+1, I
[31:16]    layer 2q, Q
[15:0]     layer 2q, I
=========  =====================

The lane fetches each weight two samples ahead from its expected position,
which advances with every sample. It also holds copies of words 0 and 1 of
its shadow bank, so a change of ``sample_bank`` at the start of a symbol
needs no refetch. The outcomes of a change of ``sample_bank`` are listed
below, and the conditions under which a change is absorbed are given in the
Sumas-IRC specification, section 4.2.

=============================================================  ======================================================
Case                                                           Outcome
=============================================================  ======================================================
change absorbed, under the conditions of the specification,    no refetch, and the first sample may arrive in the
section 4.2                                                    cycle of the change or later with every weight
                                                               correct
change not absorbed, first sample 2 or more cycles after it    the queue is flushed and fetched again, and every
                                                               weight is correct
change not absorbed, a sample in the cycle of the change or    the sample is combined with the weight in the queue
the next                                                       and ``layer_error`` pulses
change or ``sample_restart`` in mid-symbol                     the top leaves at least 8 cycles without a sample
                                                               after it
a sample that finds no weight                                  the sample is multiplied by zero, ``layer_error``
                                                               pulses, and the lane skips one position ahead
=============================================================  ======================================================

``layer_error`` pulses for one cycle in two cases. A sample whose port,
bundle or bank differs from its fetched weight's gives a pulse one cycle
after the lane's input register. A write that addresses the active bank is
dropped and gives a pulse in the cycle after its write register. Two pulses
that fall in the same cycle merge into one. A sample with ``sample_first``
sets the expected position to subcarrier 0, port 1, and at most the two
queued weights after it can be flagged.

5 Solver ports
==============

The ports of ``irc_solver`` are listed below. Every port is in the ``clk``
domain.

==========================  ====  =====  ====================================================================
Port                        Dir   Width  Meaning
==========================  ====  =====  ====================================================================
``clk``                     in    1      core clock
``rst_n``                   in    1      synchronous reset from the top's reset tree, active low
``scan_en``                 in    1      scan shift enable
``scan_in``                 in    4      scan chain inputs
``scan_out``                out   4      scan chain outputs
``est_valid``               in    1      from the top's estimate port stage
``est_ready``               out   1      from a register
``est_data``                in    128    estimate beat
``est_first``               in    1      header
``est_last``                in    1      last beat
``weight_write``            out   4      write enable, bit q for lane q
``weight_bank``             out   1      bank written, equal to ``set_bank`` while writing
``weight_address``          out   8      bundle * 32 + port
``weight_data``             out   64     weight word, packed as in section 4
``set_cutoff``              in    1      level, the cutoff is raised and no flip is pending
``set_bank``                in    1      the shadow bank, stable while ``set_cutoff`` is high
``set_done``                out   1      level, a complete set is in the shadow banks
``cfg_floor``               in    24     Schur complement floor, from ``SCHUR_FLOOR``
``status_neighbor_mask``    out   4      active neighbor slots
``status_bundle_valid``     out   6      valid bundles
``status_event``            out   5      one-cycle pulses, bits [4:0] of ``STATUS``
``status_busy``             out   1      a message is received or applied, or a set is written
==========================  ====  =====  ====================================================================

The weight engine starts in the first cycle in which ``set_cutoff`` is high,
no apply is running or waiting, the parser waits for a header (or seeks
``est_first``) and the solver's ``est_ready`` register is low. It writes
bundle by bundle, within a bundle lane by lane and within a lane port by
port. A bundle that is not valid is written as zeros with all four bits of
``weight_write`` high. ``weight_bank`` holds ``set_bank`` as sampled when the
set starts, and it resets to 0. ``set_done`` rises after the last lane word
of the set has been written and falls 2 cycles after ``set_cutoff`` falls.
If ``set_cutoff`` falls before the set is complete, the set is abandoned and
``set_done`` stays low. ``status_event`` bit 2 pulses once for every clamp of
a Schur complement.

6 Estimate messages
===================

6.1 Beats and framing
---------------------

A message is a header beat with ``est_first`` high followed by its data
beats, and its last beat has ``est_last`` high. The message types and their
lengths are listed below.

=====  =========  =====================================  =====================
Type   Message    Header fields                          Beats with header
=====  =========  =====================================  =====================
1      serving    [122:120] bundle, [23:0] noise         65
                  variance
2      join       [117:116] slot                         49
3      leave      [117:116] slot                         1
=====  =========  =====================================  =====================

The type is in header bits [127:124]. The noise variance is unsigned with an
LSB of 2^-16. Header bits that no field uses are reserved, must be zero and
are ignored. A leave carries ``est_last`` on its header.

The data beats are laid out as given below. Every estimate is a 32-bit
complex value ``{Q[15:0], I[15:0]}`` in Q0.15, and field m (m = 0 to 3)
occupies bits [32m+31:32m].

=========  ================  ======================================================
Message    Beat              Field m
=========  ================  ======================================================
serving    2p (p = 0..31)    serving layer m of port p
serving    2p + 1            serving layer 4 + m of port p
join       t (t = 0..47)     the slot's estimate at address a = 4t + m, that is
                             bundle a / 32 and port a % 32
=========  ================  ======================================================

6.2 Acceptance and pacing
-------------------------

The port takes one message at a time. After a header it accepts that
message's data beats, serving beats at up to one a cycle and join beats at
most one every 8 cycles, since each join beat is written by read, modify and
write. The solver's ``est_ready`` is therefore low for 7 cycles of every 8
during a join's data beats. After the last beat the port takes no beat until
the message has been applied, and the solver's ``est_ready`` rises 2 cycles
after the apply ends. The apply times are given in the Sumas-IRC
specification, section 8.1. The port stage at the top holds up to two
beats, so ``est_ready`` at the pins can stay high for two beats after the
solver stops accepting.

6.3 Errors
----------

The parser counts the beats of each message from its type. The cases that
break the framing are handled as listed below.

===========================================================  ================================================  ========
Case                                                          Outcome                                           Status
===========================================================  ================================================  ========
type 0 or 4 to 15, or a serving bundle of 6 or 7              the message is discarded up to the next           bit 4
                                                              ``est_first``, with no further event
``est_last`` on a beat that is not the last by count          the beat is taken as data, the count decides      bit 4
``est_first`` on a data beat                                  the beat is taken as data, the count decides      bit 4
``est_last`` missing on the last beat by count                the message ends by count                         bit 4
a beat without ``est_first`` where a header is expected       the beat is taken as a header                     bit 4
any beat after a core reset, before one with ``est_first``    the beat is discarded                             bit 3
===========================================================  ================================================  ========

7 Register ring
===============

7.1 Frames
----------

The ring carries 16-bit words. A frame is three consecutive words with
``ring_in_valid`` high, and frames are separated by at least one idle cycle.
The words of a frame are listed below.

=====  =========  ===============================================================
Word   Bits       Field
=====  =========  ===============================================================
0      [15:14]    operation, 0 read, 1 write, 2 response OK, 3 response error
0      [13:8]     hop count
0      [7:0]      register address
1      [15:0]     data [31:16]
2      [15:0]     data [15:0]
=====  =========  ===============================================================

7.2 Node behaviour
------------------

The node forwards a request whose hop count is not zero with the count less
one, and forwards a response unchanged. It answers a request whose hop count
is zero by replacing the frame with a response. The response keeps hop count
0 and echoes the address. Its operation and data are listed below.

=============================================================  =========  ===================
Request                                                        Operation  Data
=============================================================  =========  ===================
read of a register                                             2          the read data
write of a read-write or W1C register                          2          the request's data
write of a read-only register (``ID``, ``STATE``,              3          0, and the write
``CREDITLESS``, ``SYMBOL_COUNT``, ``LINK_LOSSES``)                        has no effect
unknown address                                                3          0
request taken by the core side while the core is in reset      3          0
=============================================================  =========  ===================

The node puts word 0 of the response on ``ring_out_data`` in the ninth
``ring_clk`` cycle after the cycle that carries the request's last word, in
every phase of the two clocks, and later for a frame held after a ring reset
(section 9.5). A write's response carries the request's 32 data bits, not
the bits that the register keeps. Between the request and its response the node sends
idle cycles. At most one frame is outstanding on the ring, so the controller
sends a frame only after the previous response has returned.

The node realigns on every idle cycle. A frame whose word 0 arrives while
the node holds a request, up to 8 ``ring_clk`` cycles after the request's
last word, is dropped without an answer. A frame whose word 0 arrives from
the ninth cycle, in which the response's word 0 leaves, is taken. Words beyond the third of a frame
are dropped up to the next idle cycle, and so is the rest of a frame that was
in progress when the node left reset. A frame addressed to the node that an
idle cycle cuts short gets no answer.

8 Registers
===========

8.1 Register map
----------------

The registers are 32 bits wide and lie in the core domain. They are listed
below.

=======  ================  ======  ===============  ==============================================================
Address  Name              Access  Reset            Meaning
=======  ================  ======  ===============  ==============================================================
0x00     ``ID``            RO      0x5349_5243      identification
0x01     ``SLOT_PERIOD``   RW      491,520          cycles from one ``slot_strobe`` to the next, [23:0]
0x02     ``CUTOFF_LEAD``   RW      32,768           the cutoff is raised this many cycles before the next boundary,
                                                    [23:0]
0x03     ``SCHUR_FLOOR``   RW      1,024            Schur complement floor, Q7.16 in [23:0]
0x04     ``STATUS``        W1C     0                sticky status bits in [8:0], section 8.2
0x05     ``STATE``         RO      0                current state in [16:0], section 8.3
0x06     ``CREDITLESS``    RO      0                samples accepted without a credit, [15:0], saturating at 65,535
0x07     ``SYMBOL_COUNT``  RO      0                ``symbol_strobe`` pulses since the last ``slot_strobe``, [15:0],
                                                    saturating at 65,535
0x08     ``LINK_LOSSES``   RO      0                falls of ``link_up`` since the last core reset, [15:0],
                                                    saturating at 65,535 (added in Release 1.1), section 9.9
=======  ================  ======  ===============  ==============================================================

Bits [31:24] of ``SLOT_PERIOD``, ``CUTOFF_LEAD`` and ``SCHUR_FLOOR`` read
as zero and ignore writes. Bits above the named field of every other
register read as zero. The slot timer reads ``SLOT_PERIOD`` and
``CUTOFF_LEAD`` at each ``slot_strobe``, so a write applies from the first
strobe after the cycle that serves it (section 9.10). The solver reads
``SCHUR_FLOOR`` once for each message, in the cycle in which it takes the
message for its apply, and applies the whole message with that value
(changed in Release 1.6). A serving message, or a leave offered while the
port is open, is taken in the second cycle after the one in which the
``est_`` pins accept its last beat, so a write served in the first cycle
after that beat is the last that applies to it. A request crosses into
the core in the cycle in which the core sees its request toggle change, and
the core serves it in the next cycle. A read returns the register values of
the cycle in which it is served (stated to the cycle since Release 1.1).

8.2 Status bits
---------------

Each bit of ``STATUS`` is set by its event and cleared by writing a one to it.
The bits are listed below.

=====  ===========================================================================
Bit    Event
=====  ===========================================================================
0      a join replaced an active slot
1      a leave of an inactive slot was ignored
2      a Schur complement was clamped to ``SCHUR_FLOOR``
3      estimate beats were discarded while the parser sought ``est_first``
4      an estimate message broke its format
5      a ``slot_strobe`` found the cutoff raised and no complete set
6      a sample arrived without a credit
7      a lane flagged a mispredicted weight or a write into its active bank
8      a link loss ended a symbol
=====  ===========================================================================

Bits [31:9] read as zero.

8.3 State bits
--------------

The fields of ``STATE`` are listed below. Every other bit reads as zero.

========  ============================================
Bits      Field
========  ============================================
[3:0]     neighbor mask
[9:4]     bundle valid flags
[12]      active bank
[13]      a weight set is active
[14]      ``link_up`` as the core captures it (section 9.9)
[15]      the solver is busy
[16]      a bank flip is pending
========  ============================================

9 Outcomes where requests meet
==============================

9.1 Weight banks
----------------

Each lane reads only its active bank and the solver writes only the shadow
bank, ``set_bank``, the inverse of the active bank. A set is written only
while ``set_cutoff`` is high, and ``set_cutoff`` is low while a flip is
pending, so the bank that is being written is never made active before its
last word is written. A flip takes place only after ``set_done`` has risen,
and ``set_done`` rises after the last word is written. A write that
addresses a lane's active bank is dropped, pulses ``layer_error`` and sets
``STATUS`` bit 7.

A flip at a strobe in cycle s, for which ``slot_strobe`` is high at the pin
in cycle s (section 9.7), is applied in cycle s + 2 when the strobe falls in
the gap between symbols (stated to the cycle since Release 1.3, and the same
in every release). The active bank changes at the rising edge of ``clk``
that ends cycle s + 2, and credits already returned to the PHY stay valid. A
first sample of the next symbol that the PHY drives on its ``rx_valid`` and
``rx_first`` pins in cycle s + 1 is captured in cycle s + 2 and carries the
new bank. The first sample may also follow in any later cycle, and it is
combined with the new set, since the lanes absorb a bank change at the start
of a symbol (section 4). A flip whose strobe meets a symbol in progress,
including one whose first sample is at the PHY pins in cycle s, waits for
that symbol's last sample or a link loss. While a flip is pending, credits
are returned only for the remaining samples of the symbol in progress, and
the 8-cycle wait before the next symbol's credits starts
again after the flip.

9.2 Messages against the cutoff
-------------------------------

A header that the solver accepts while ``set_cutoff`` is low is applied
before the set that the cutoff starts, and so is a header accepted in the
first cycle of ``set_cutoff``, since the solver's ``est_ready`` is a
register. The message in progress at the cutoff is completed and applied
before the set. A header that arrives later waits until the strobe and is in
the next slot's set. At the pins, a join or leave offered at least 39,321
cycles before a slot boundary is applied at that boundary, and one offered
after the cutoff is applied at the next boundary. For a header offered in
between, the outcome depends on the length of the message in progress.

9.3 Joins and leaves of the wrong slot
--------------------------------------

A join to an active slot replaces it. Its position is trimmed from every
valid bundle, the slot moves to the last position of the table, its
estimates are replaced by the message's and every valid bundle is bordered
with them. ``STATUS`` bit 0 is set. A leave of an inactive slot changes
nothing else and sets ``STATUS`` bit 1. Both messages still count in the
order of messages.

9.4 Register write against a status update
------------------------------------------

A ``STATUS`` event in the same cycle as a write that clears the same bit
wins, and the bit stays set. Bits that the write does not clear are not
changed. A write to ``SLOT_PERIOD`` or ``CUTOFF_LEAD`` that is served in the
cycle of a ``slot_strobe``, or later, is not seen at that strobe and applies
from the next one (section 9.10).

9.5 Ring accesses and resets
----------------------------

A ring access that meets a core reset is answered with operation 3 and has
no effect, whether it arrives during the reset or waits to cross into the
core when the reset begins. An access that crosses into the core after the
reset has ended is served normally, also in the first cycle after it.

A ring reset in mid-frame clears the node and drops the partial frame. The
node raises a block toward the core one ``ring_clk`` cycle before it enters
reset and lowers it one cycle after it leaves. A write has crossed into the
core when the core sampled its request toggle before it saw the block. A
crossed write is applied and gets no response, and a frame not yet handed
over is dropped without an answer. While the core sees the block it adopts
the node's request toggle without an access, so a ring reset never replays
the last access, and a register written or cleared before the reset is not
written again.

A ring reset reaches the node three ``ring_clk`` edges after ``ring_rst_n``
falls at the pin (two synchronizer stages and the node's own register), and
it ends for the node three edges after ``ring_rst_n`` rises. After the reset
the node waits for the block's round trip, about 6 ``ring_clk`` cycles,
before it issues a request to the core. A frame that arrives meanwhile is
held and answered late, provided that the cycle before it was idle. A frame
whose word 0 is at the pins in the first cycle with ``ring_rst_n`` high is
held in this way, and a frame that starts while ``ring_rst_n`` is low is
dropped.
The node samples ``ring_in_valid`` also during reset. The controller detects
a lost response by its own timeout and repeats the frame.

9.6 Samples, link and north port
--------------------------------

The credit rules at the PHY pins are listed below.

=============================================================  ======================================================
Case                                                           Outcome
=============================================================  ======================================================
``rx_credit`` high for n consecutive cycles                    n credits, counted from the edge at which the PHY
                                                               samples the pin
``rx_credit`` high in the cycle in which ``link_up`` returns   one credit of the new link at both sides (changed in
after a one-cycle drop                                         Release 1.6)
a sample accepted while the PHY holds no credit by this count  accepted and combined, counted in ``CREDITLESS``,
                                                               ``STATUS`` bit 6 set
a sample without ``rx_first`` discarded while the ingress      neither counted nor flagged, and a credit it held is
seeks ``rx_first``, also in the cycle in which ``link_up``     returned
returns
a sample with ``rx_first`` at the pins in cycle f + 1 to       discarded, and its symbol gives no north beats.
f + 8, where ``link_up`` is first low in cycle f (a drop of    Without a credit it is counted in ``CREDITLESS`` and
1 to 8 cycles)                                                 sets ``STATUS`` bit 6, with a credit its credit is
                                                               returned and nothing is flagged (added in Release 1.6)
``rx_first`` on a sample outside the seek                      ignored, since the ingress counters set port, bundle
                                                               and ``sample_first``
a sample between symbols                                       starts the next symbol
a sample without a credit meets the collector                  takes a collector slot, so more than 128 slots can be
                                                               reserved
a lane result meets a full collector                           dropped and its slots released, with no status bit of
                                                               its own
=============================================================  ======================================================

A lane result can meet a full collector only after samples without a
credit, so the collector is never full while the PHY keeps to its credits.

A link loss ends the partial subcarrier and symbol. The partial subcarrier
gives no north beats, and the subcarriers already complete are sent. Every
link loss sends ``sample_restart`` to the lanes and applies a pending flip,
and it sets ``STATUS`` bit 8 only if a symbol was in progress. The ingress
stops returning credits when it sees ``link_up`` fall, one cycle after the
pin, so ``rx_credit`` can still pulse in the first two cycles of a low
``link_up``, and such a pulse counts for neither side. When the link
returns, samples before the next ``rx_first`` are discarded and their
credits are returned, and the next symbol starts from bundle 0 and port 0
with the weights it would have had without the loss. A first sample in the
cycle in which ``link_up`` returns after a drop of 9 cycles or more starts
its symbol, and since the PHY holds no credit then, it is counted in
``CREDITLESS`` and sets ``STATUS`` bit 6 (changed in Release 1.6).

A link loss starts the 8-cycle refetch wait of the Sumas-IRC specification,
section 5.3, in the cycle in which the core sees the fall. A first sample
captured in that wait would reach the lanes within the 8 cycles after
``sample_restart`` that section 4 keeps free of samples, so it is
discarded, as the table gives. A flip applied in those cycles, for a
``slot_strobe`` in cycle s from f to f + 7, starts the wait again, and
first samples are then discarded up to cycle s + 9 at the pins. A PHY that
sends the first sample of a symbol with the credit of a one-cycle drop's
return cycle therefore loses that symbol with no status bit.

A north stall that holds a symbol across ``slot_strobe`` makes the flip wait
until that symbol's last sample has been captured. The next symbol's
credits are returned only after the flip and 8 further cycles. A stall of up
to 16,384 cycles loses no sample.

9.7 Strobes
-----------

A ``slot_strobe`` in a slot whose cutoff was raised, while ``set_done`` is
low, keeps the old set active, abandons the set in progress and sets
``STATUS`` bit 5. This includes a slot whose cutoff was raised while a flip
was pending. A ``slot_strobe`` before its slot's cutoff, and the first one
after a core reset, activate nothing and set no bit. A ``slot_strobe`` and a
``symbol_strobe`` in the same cycle leave ``SYMBOL_COUNT`` at 1.

A strobe in cycle s is one for which ``slot_strobe`` is high at the pin in
cycle s. Unless a flip is pending, ``set_cutoff`` rises D cycles after it,
that is, it is first high in cycle s + D, where D is the signed difference
``SLOT_PERIOD - CUTOFF_LEAD`` of the values that section 9.10 assigns to the
strobe. It never rises earlier than 4 cycles after the strobe. The cases are
listed below.

=================================================  ======================================
Difference D                                       ``set_cutoff`` rises after the strobe
=================================================  ======================================
0 or less, ``CUTOFF_LEAD`` at or above             4 cycles
``SLOT_PERIOD``
1 to 3                                             4 cycles
4                                                  4 cycles
5                                                  5 cycles
6 to 16,777,215                                    D cycles
=================================================  ======================================

``set_cutoff`` is low from the second cycle after every strobe, s + 2. The
strobe finds its slot's cutoff raised when ``set_cutoff`` is due to rise by
cycle s + 2, because the strobe passes an input register and ``set_cutoff``
an output register after the cutoff. For a strobe in cycle s in a slot whose
``set_cutoff`` is due to rise in cycle N, the outcomes are listed below
(stated since Release 1.2, and the same in every release).

==================  =======================================  ===========================================
Strobe cycle s      ``set_cutoff``                           Strobe
==================  =======================================  ===========================================
N - 3 or earlier    does not rise                            before the cutoff, activates nothing and
                                                             sets no bit
N - 2               does not rise                            after the cutoff
N - 1               high in cycle N only                     after the cutoff
N or later          high from cycle N to cycle s + 1         after the cutoff
==================  =======================================  ===========================================

A strobe from N - 2 to N + 1 finds ``set_done`` low, since no set is written
in so few cycles. It therefore keeps the old set active and sets ``STATUS``
bit 5, which stays set until a write of one clears it (section 8.2). A set
that the weight engine starts while ``set_cutoff`` is high for these few
cycles is abandoned (section 5). A strobe 1 to 3 cycles after a strobe that
made a flip pending still sees the ``set_done`` of the set just made active.
It counts that ``set_done`` as low and has the same outcome (added in
Release 1.4). Releases 1.0 to 1.3 take it for a new set (section 9.11).

9.8 First cycle after a reset
-----------------------------

Let ``rst_n`` be low at the pin from cycle f and high again from cycle r.
The top's units, the solver, the lanes and the PHY are in reset from cycle
f + 4 to cycle r + 3, two edges in the synchronizer and two in the reset
tree, and cycle r + 4 is the first cycle after the core reset. ``est_ready``
is low from cycle f + 4 to cycle r + 4 (changed in Release 1.6). A beat
taken in cycle f + 3 or earlier belongs to the message in progress, which
the reset loses, and a beat offered in cycle r + 4 is held by its source and
taken from cycle r + 5. ``layer_valid`` can still be high in cycle f + 4
with a beat loaded before the reset, which a transfer in that cycle
delivers, and it is low from cycle f + 5 until the first results after the
reset. ``rx_credit`` can still be high in cycle f + 4, but the PHY samples
that pulse at the edge at which its own reset clears its credits, so it is
not counted, and it is low from cycle f + 5. ``rx_credit`` is first high in
cycle r + 13, 9 cycles after that first cycle, at the end of the 8-cycle
wait of the Sumas-IRC specification, section 5.3, which the reset loads. A
``slot_strobe`` in the first cycle is the first boundary after the reset,
and from Release 1.4 no strobe before the reset changes its outcome, since
the reset clears the slot timer's flip guard (section 9.11). The solver
leaves a core reset in the same cycle as the slot timer, so ``set_done`` is
low in that cycle and the strobe makes no flip. The slot timer reads the
``set_done`` of that cycle as it does for any strobe that finds the guard
clear: if it were high, as when the slot timer alone is reset in a bench,
the strobe would make the flip pending, whatever strobe came before the
reset. It sets no ``STATUS`` bit in either case, since no cutoff has been
raised.
After the ring reset ends, the outcome for a frame in the first cycle is
given in section 9.5.

9.9 Link losses (added in Release 1.1)
--------------------------------------

The core captures ``link_up`` once a cycle. A fall is a cycle whose capture
is low while the capture of the cycle before was high, so the core sees a
fall one ``clk`` cycle after the pin goes low, and a low pulse shorter than a
cycle can be missed. ``LINK_LOSSES`` counts every fall, and its new value
holds from the cycle after the fall. Its outcomes where events meet are
listed below.

===============================================================  ==================================================
Case                                                             Outcome
===============================================================  ==================================================
a fall within a symbol                                           counted once, and the link loss of section 9.6
                                                                 follows
a fall between symbols                                           counted once, and ``STATUS`` bit 8 is not set
a read served in the cycle of a fall                             returns the count without that fall, and a
                                                                 read served one cycle later includes it
a fall at 65,535                                                 not counted, and the count stays at 65,535
a fall while the core is in reset                                not counted, and the count reads 0 after reset
a fall in the first cycle after a core reset ends                counted, so a later read returns 1
a ring reset alone                                               the count is kept
a write to ``LINK_LOSSES``                                       answered with operation 3 and no effect
===============================================================  ==================================================

A link that is low while a core reset ends gives no fall until it has
returned, since the capture goes on during reset.

9.10 Slot settings against a strobe (changed in Release 1.2)
------------------------------------------------------------

The slot timer subtracts ``CUTOFF_LEAD`` from ``SLOT_PERIOD`` in every
cycle. At a strobe in cycle s it loads its count and the flag that ends the
count, and both take the settings at its inputs in cycle s. A ring write to
either register that crosses into the core in cycle C is served in cycle
C + 1 (section 8.1), and its value is at the slot timer's inputs from cycle
C + 2, because the register file drives them from the registers that the
write loads. A write therefore applies at the strobe in cycle s when C is
at most s - 2, that is, when it is served before the strobe's cycle, and
from the next strobe otherwise.

Releases 1.0 and 1.1 behave otherwise. Their slot timer takes the end flag
from the settings of cycle s - 1, so a write that crosses in cycle s - 2
gives a count from the new settings and an end flag from the old ones. When
the write moves D from above 4 to 4 or less, a lead at or above the period
included, the count wraps and ``set_cutoff`` rises only 2^24 + D cycles
after the strobe (16,777,218 cycles for D = 2, and so for every D from
-16,777,211 to 4), so the slot normally ends without a cutoff. When it moves D
from 4 or less to above 4, ``set_cutoff`` rises 4 cycles after the strobe
instead of D. A write that leaves D on the same side of 4 gives the outcome
of Release 1.2.

The outcomes of a write that changes D from D_old to D_new are listed below
by the cycle in which it crosses, for a strobe in cycle s. R(D) stands for
the rise given in section 9.7, D cycles after the strobe and at least 4.

=================  ============  =====================================  ==========================================
Write crosses in   Served in     Release 1.2                            Releases 1.0 and 1.1
=================  ============  =====================================  ==========================================
s - 3 or earlier   s - 2 or      R(D_new)                               R(D_new)
                   earlier
s - 2              s - 1         R(D_new)                               R(D_new) when D_old and D_new lie on the
                                                                        same side of 4, else 2^24 + D_new cycles
                                                                        for D_old above 4 and 4 cycles for D_old
                                                                        of 4 or less
s - 1              s             R(D_old), D_new from the next strobe   as Release 1.2
s                  s + 1         R(D_old), D_new from the next strobe   as Release 1.2
s + 1 or later     s + 2 or      R(D_old), D_new from the next strobe   as Release 1.2
                   later
=================  ============  =====================================  ==========================================

In every row of Release 1.2 the set is written from the rise of
``set_cutoff``, and the next strobe makes the flip pending if ``set_done`` is
high by then (sections 9.1 and 9.7). A write to ``SLOT_PERIOD`` or
``CUTOFF_LEAD`` sets no ``STATUS`` bit. In Releases 1.0 and 1.1, a slot whose
``set_cutoff`` does not rise before the next strobe leaves that strobe
before its cutoff. It activates nothing, sets no ``STATUS`` bit, and the set
that was active stays active for one more slot.

9.11 Strobes close together (added in Release 1.3)
--------------------------------------------------

A strobe may follow another in any later cycle, also in the next one, so
``slot_strobe`` high for two cycles gives two strobes. After a strobe in
cycle s that makes a flip pending, ``set_done`` stays high up to cycle s + 3
from the set that the strobe made active, because it falls 2 cycles after
``set_cutoff`` falls (section 5). From Release 1.4, a second strobe in cycle
s + 1 to s + 3 counts that ``set_done`` as low. It makes no flip and has the
outcome of section 9.7 for a strobe that finds ``set_done`` low, so every
spacing of strobes has a defined outcome and the block needs no least
spacing between them.

The slot timer marks the three cycles with a flip guard of two registers,
added in Release 1.4 (Sumas-IRC specification, section 7.5). A core reset
clears the guard at the first ``clk`` edge at which it reaches the slot
timer, since the reset is a term of each register's input, and the guard
stays clear until the reset ends. A strobe before a core reset therefore
never changes the outcome of a strobe after it. A strobe in the first cycle
after the reset ends finds the guard clear and is the first boundary after
the reset, which activates nothing and sets no bit (sections 9.7 and 9.8).

The outcomes for a second strobe in cycle s + k are listed below for Release
1.4 and for the releases before it. D is the difference that the strobe in
cycle s loaded (section 9.10), a lead at or above the period included, and
N = s + R(D) is the cycle in which its ``set_cutoff`` is due to rise
(section 9.7).

==============  ==========  ==============================================  ==============================================
Second strobe   D           Release 1.4                                     Releases 1.0 to 1.3
==============  ==========  ==============================================  ==============================================
s + 1           any         no flip and no ``STATUS`` bit, as a strobe      a second flip if the first flip is applied by
                            before its slot's cutoff                        cycle s + 2, and no bit
s + 2           4 or less   no flip, ``STATUS`` bit 5                       a second flip if the first flip is applied by
                                                                            cycle s + 3, and no bit
s + 2           5 or more   no flip and no bit                              as for 4 or less
s + 3           5 or less   no flip, ``STATUS`` bit 5                       a second flip if the first flip is applied by
                                                                            cycle s + 4, and no bit
s + 3           6 or more   no flip and no bit                              as for 5 or less
s + 4 or later  any         as section 9.7, with ``STATUS`` bit 5 from      as Release 1.4
                            cycle N - 2 on while ``set_done`` is low
==============  ==========  ==============================================  ==============================================

Releases 1.0 to 1.3 behave otherwise. Their slot timer takes the
``set_done`` of the set that it has just made active for a new complete set,
so a strobe in cycle s + k, for k from 1 to 3, makes the flip pending again
and sets no ``STATUS`` bit. The first flip is applied in cycle s + 2 in the
gap between symbols, or at the end of the symbol in progress (section 9.1).
If it has been applied by cycle s + k + 1, which is always the case in the
gap, the pending flip is applied as a second flip. That flip makes the set
that was active before cycle s active again and returns the set that the
first strobe made active to the shadow bank, where the next set overwrites
it. If the first flip is still pending in cycle s + k + 2, a single flip
takes place. With these releases the outcomes of Release 1.4 hold when every
strobe that can make a flip pending is followed by the next strobe 4 or more
cycles later.
