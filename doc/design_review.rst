.. ============================================================================
.. design_review.rst
.. Plan review findings, fixes and covering tests
.. ============================================================================

=========================
Sumas-IRC design review
=========================

1 Findings
==========

The plan of the Sumas-IRC specification was reviewed against the
requirements before any design work. The reviewers had no part in the plan
and worked concrete cases through it. Every finding below was shown with its
failing case and fixed in the plan. Findings R1 to R21 come from the first
review. S1 to S5 come from a second review of the plan after the interface
was fixed. M1 was found by the pipeline model of the specification, section
15, in its rules as first written. M2 and M3 are failing cases that the same
model showed for the obvious alternatives of two of its rules. N1 to N7 come
from a review of the changed plan, after the first synthesis and placement
and the RTL, by reviewers who had no part in the changes. L1 to L4 come from
a review of the lane floorplan changed at RTL freeze, by a reviewer who had
no part in the change. P1 to P5 come from a review of the PHY's supply pins
and the top's grid over the PHY, changed after RTL freeze, by a reviewer who
had no part in the change. U1 and U2 are surviving mutants that no port can
show in any mode, with the argument. Q1 to Q4 come from a review of Release
1.0. Q5 to Q7 were found by the testbenches written for Release 1.1 from the
specification and the interface, the slot timer's own bench and the run
link_losses. T1 to T4 come from a review of Release 1.1, W1 to W3 from
a review of Release 1.2, and X1 to X3 from a review of Release 1.3. The
table gives
each failing case, its severity, the fix or the reason for none, and the test
or run that covers it.

=====  ================================================  ========  ===============================================  ==================================
ID     Failing case                                      Severity  Fix                                              Covered by
=====  ================================================  ========  ===============================================  ==================================
R1     the first subcarrier after a swap used weights    serious   the active bank is a level changed only in the   bench run workload, message model
       of two sets                                                 gap, and the lane fetches its pending weights
                                                                   again when it changes
R2     a serving message split by the cutoff entered     serious   the port closes after the message in progress,   bench run straddle, message
       the set half new                                            which is applied before the set                  model, pipeline model
R3     a join offered 40 us before a boundary missed it  serious   the cutoff is 32,768 cycles before the boundary  bench run join_lead
R4     a fifth join overwrote the next bundle's          serious   a neighbor mask, a join to an active slot        bench run wrong_slot, message
       inverse, and a leave of an inactive slot trimmed            replaces it, a leave of an inactive slot is      model
       a serving row                                               ignored, both set a status bit
R5     the first set read unwritten memory, and a core   serious   a valid flag for each bundle, cleared with the   bench run partial_valid
       reset left inverses of a cleared mask                       mask, zero weights for an invalid bundle
R6     a link loss left a collector entry that never     serious   no credit while the link is down, the partial    bench run link_drop
       drained, and throughput fell                                symbol ends and releases its space, credit
                                                                   counts restart from zero
R7     five SRAMs in a row did not fit the solver        serious   four upright columns in mirrored pairs           floorplan check script, runs B, C
R8     a 51 x 100 um lane was 1.96:1                     serious   lanes of about 60 x 90 um, every outline at      floorplan check script, runs B, C,
                                                                   most 1.5:1; since RTL freeze the lane is         E
                                                                   68.5 x 68.6 um (L1 to L4)
R9     two 24 x 24 complex MACs could exceed the         serious   multipliers sized to their operands, and the     cell counts of the first synthesis,
       solver's 24,000 cells                                       planned size corrected after first synthesis     run A
R10    the plan's utilization differed from the          serious   standard-cell utilization of the placeable area  floorplan check script
       sign-off figure                                             at 54%, ``utilisation_pct`` reported beside it
R11    the latency table left out the repeater stage     minor     13 of 16 cycles with equal depth for every lane  bench run workload
R12    the ``est_`` pins had no horizontal route to the  minor     an estimate port stage in a west strip           floorplan check script, flat timing
       solver                                                                                                       script
R13    SRAM power was put under the PHY rail             minor     SRAMs load the core grid                         top IR-drop sign-off, run G
R14    one lane placement could not give both budgets    minor     longest delays from the farthest placement,      flat timing script
                                                                   shortest from the nearest
R15    a join's slot write needs a write mask, and the   minor     read, modify and write of 384 cycles a join,     bench run join_lead, bench run
       kit's SRAM model ORs writes                                 corrected SRAM models for simulation             wrong_slot
R16    a zero Schur complement has no reciprocal         minor     clamped to ``SCHUR_FLOOR`` and flagged           bench run partial_valid
R17    a dropped creditless sample shifted every later   minor     accepted, counted and flagged                    bench run link_drop
       port
R18    a ring reset inside a frame misaligned the node   minor     idle cycles between frames, crossed writes       bench run ring_reset
                                                                   applied, handshake ignored until the core side
                                                                   is idle
R19    the first strobe after reset had no cutoff        minor     the slot timer is idle until the first strobe,   bench run first_set, message model
       before it                                                   which activates nothing
R20    the estimate port accepted beats while the        minor     equal-depth reset branches, readies from         bench run core_reset, four-state
       solver was in reset                                         registers held by the reset behind them          simulation
R21    the longest loss-free north stall was not stated  minor     16,384 cycles, from the PHY's buffer             bench run north_stall
S1     a north stall across ``slot_strobe`` changed the  serious   the flip stays pending until the symbol ends,    bench run north_stall, message
       weights in mid-symbol                                       and the next symbol's credits return only after  model
                                                                   the lanes fetch again
S2     after a core reset in mid-message a data beat     serious   ``est_first``, and beats are discarded until it  bench run core_reset, message model
       was taken as a header
S3     the top grid's IR check had no load for the       serious   each partition's measured power, SRAMs           top IR-drop sign-off, run G
       partitions                                                  included, is a load at its supply pins
S4     after a link loss the next symbol started with    serious   ``sample_restart`` to the lanes                  bench run link_drop
       two wrong weights
S5     samples after a mid-symbol link return had no     serious   samples discarded until ``rx_first``, with       bench run link_drop
       position                                                    their credits returned
M1     a header taken in the first cycle of the cutoff,  serious   the weight engine starts only when the solver's  pipeline model, bench run straddle
       while the registered ``est_ready`` was still                ``est_ready`` register is low, and such a
       high, was applied during the set                            header is applied before the set
M2     a late write of a set abandoned at a strobe       serious   ``set_done`` rises only for the current set      pipeline model, bench run first_set
       raised ``set_done`` in the next slot, and an                after its last write, and a strobe returns the
       incomplete set became active                                weight engine to idle
M3     ``set_done`` raised at the last read let a flip   serious   ``set_done`` rises after the last lane word has  pipeline model, bench run first_set
       activate a bank whose last word was still to be             been written
       written
N1     an immediate flip in the gap landed on credits    serious   the lane holds copies of words 0 and 1 of its    bench run north_stall, with a
       already returned, so ports 0 and 1 of the first             shadow bank and absorbs a bank change at the     strobe 1, 2 and 3 cycles before
       subcarrier used weights of the old bank                     start of a symbol                                the first sample
N2     with the estimated apply times, a join behind a   serious   none in the design, since with the measured      bench run join_lead, with a
       message being applied and two leaves queued in              apply times the wait is 6,335 cycles and         replacing join applying and two
       the port stage needed a lead of 40,886 cycles               handshake against 6,553, and the specification   queued leaves
                                                                   derives the bound with the two-entry stage
N3     the plan gave the weight bus to lanes 0 and 1 no  serious   none in the design, since the RTL has a          flat timing script
       top register, so its 200 um path had to close in            repeater register for each lane pair, and the
       one cycle                                                   specification states both
N4     the recorded start rule let the weight engine     serious   the engine also waits for an idle update         pipeline model, which fails with
       start between a join's paced data beats, while              sequencer and for a parser that waits for a      the recorded rule, and bench run
       ``est_ready`` was low 7 cycles in 8                         header, and the specification states the full    straddle, with a leave swept
                                                                   rule                                             across the cutoff
N5     a ring reset could make the core replay the last  minor     none in the design, since the block handshake    bench run ring_reset, with a
       access, such as a ``STATUS`` clear after a new              makes the core adopt the node's request toggle   clear, an event, then a ring reset
       event                                                       without an access, and the specification states
                                                                   it
N6     the top's IR-drop run had no load for the PHY's   minor     the top's run loads the PHY with 60 mW at its    top IR-drop sign-off, run G
       return current in the common ``VSS``                        supply pins, ``VSS`` included, and the
                                                                   specification states the PHY's share
N7     the first outline left a 30-um-wide open region   minor     the placed solver stands 4.59 um from the halo,  floorplan check script on the
       between the solver and the PHY halo, neither a              a plain channel, and the top logic stands above  placed top of run C
       channel of at most 12 um nor logic area                     the PHY
L1     the high repeater's weight stage, placed midway   minor     none in the design while the routed top meets    top sign-off timing and the flat
       between lanes 2 and 3, lies about 190 um from               the solver's 450 ps output budget, and the       timing script, run E
       the solver's weight pins, which by the                      specification's derivation takes the longer
       specification's wire figures leaves 187 ps of               distance
       the 450 ps output budget against its 200 ps
       rule
L2     the lane's 5% growth allowance is its placed      minor     the 54% target is judged on the placed level,    floorplan check script on the
       growth; routed, the lane stands at 56.7%                    where the outline is sized, and the routed       placed and routed levels, run E
                                                                   figure is reported beside it
L3     lanes snapped one by one to the 2.16 um grid      minor     the lanes stand at one pitch of 73.44 um, so     floorplan check script on the
       stood 4.91, 2.75 and 4.91 um apart, off the                 every gap is 4.91 um                             routed top of run E
       planned channel
L4     the specification still described the stacked     minor     the specification states the new outline, the    this table and the specification,
       lane and its 43% utilization                                banks and the measured utilization               section 10
P1     four of the nine VDDPHY straps over the PHY had   serious   M8 straps along every row of PHY pads join the   top IR-drop sign-off, run G; the
       no bump and no top metal to the others, so 44%              straps of each net in the top's metal; the       per-pad bound of section 12 stays
       of the PHY's current reached its pads only                  PHY's abstract states a rail's pads as one port  open
       through the PHY's inside                                    joined inside, and the specification states
                                                                   what that asks of the PHY's owner
P2     bumps over the PHY stood 16.2 um apart and core   serious   bumps stand in rows 24 um apart that alternate   bump generator, which fails on two
       pairs 18.0 um apart, under the 21.6 um that 16              supply and VSS, 21.6 um apart in a row, and the  bumps 16.2 um apart; top IR-drop
       um pads need                                                generator checks every pair                      sign-off, run G
P3     a mirrored PHY would put its VSS columns under    minor     the grid script stops on a PHY that is not       grid script of the top floorplan,
       the VDDPHY straps with no via and no error                  unmirrored and on any pad without its via array  run G
P4     the grid script said the VDDPHY straps end 1 um   minor     the comment states the clearance                 this table
       below the VDD straps, where 9.2 um separate them
P5     the first IR-drop run of the change loaded no     minor     the whole top run loads each partition with its  top IR-drop sign-off, run G
       partition, so its VSS figure left out the core's            own run's power
       return current
U1     a mutant of the solver's inverter that writes     minor     none in the design: each partial sum goes to     argued here; sign-off's control
       every partial sum of a U or C step (last_5 stuck            the entry that the final sum overwrites before   draw, run G
       at 1) survives every bench run                              any read, since U and C drain the pipeline
                                                                   before the next step reads, so no port or
                                                                   register can show it in any mode
U2     a mutant that keeps the weight engine's clock     minor     none in the design: the extra edges move only    argued here; sign-off's control
       gate open when idle (busy stuck at 1) survives              registers that are read under valid flags held   draw, run G
       every bench run                                             at 0, and the registers with an enable or a
                                                                   reset keep their values, so no port shows it;
                                                                   in scan shift the gate is open anyway
Q1     the top's surviving control mutant, the slot      minor     a testbench of the slot timer alone, at full     sign-off's fault check, which
       timer's running flag without its reset, shows               width, whose idle run watches a whole turn of    plants the mutant and sees the
       only after 2^24 cycles, beyond the top's bench              the count after a reset in mid-count             idle run fail, run H
Q2     the specification's other checks still gave run   minor     they give run G's                                this table and the specification
       F's results as current
Q3     the check of the top's timing model against flat  minor     it covers both modes at SS and FF; scan_en,      make handoff, both releases, run H
       timing covered the functional mode only                     held by case analysis in both, stays untimed
Q4     a closing note said that the partitions'          minor     the integration datasheet lists what each        integration datasheet, section
       abstracts carry no supply pins, while the lane's            abstract holds, read from the built files        10.2
       has VDD and VSS on M6
Q5     settings that change one cycle before the slot    serious   Release 1.2 loads the end flag from the same     slot timer bench, runs settings
       timer takes a strobe load its count from the new            registered span as the count, a functional ECO   and random, which pass on the
       values and its end flag from the old ones, so a             on the Release 1.1 layout (interface, section    1.2 copy and fail on 1.0 and
       cutoff can come 2^24 cycles late                            9.10); Releases 1.0 and 1.1 keep the fault       1.1 (listed in signoff/pending
                                                                                                                    for those releases only); bench
                                                                                                                    run slot_settings, which fails
                                                                                                                    on the 1.1 copy (run V2) and
                                                                                                                    passes on 1.2, run I
Q6     the interface's cycle in which a request crosses  minor     the interface names the cycle that takes a       bench run link_losses, which
       into the core was one cycle apart between the               request and the cycle that serves it             checks both statements
       register map and the reset outcomes
Q7     the released bench's ring access in the first     minor     the bench runs core_reset and ring_reset of      bench runs core_reset and
       cycle after a core reset crosses tens of cycles             Release 1.2 send a ring access served in the     ring_reset of the 1.2 copy,
       after the reset ends                                        first cycle after each reset ends, and one in    run I; the checks were seen to
                                                                   its last cycle (interface, section 9.8)          fail with the accesses moved
                                                                                                                    by one cycle
T1     the tools' list did not name the SMT solver that  minor     the tools' list names Z3 4.13.3; continuous      tools/README.rst
       the ECO's netlist difference calls                          integration never runs that step
T2     the 1.1 top's LEF, Liberty and SDC were built     minor     the newest release's top views are committed     sign-off's rebuilt check of the
       but not committed                                           under views/sumas_irc_1.2, beside 1.0's          1.2 configuration, run I
T3     the hand-off GDS carried its writing date, so     minor     every GDS is written with a fixed date           the GDS of two builds have one
       two builds of one release differed in bytes                                                                  SHA-256, run I against the
                                                                                                                    working build
T4     the README was no longer short                    minor     it opens with the design, the newest release     README
                                                                   and one picture, then the targets table and
                                                                   one line a release
W1     a strobe 1 to 3 cycles after a strobe that made   serious   the interface, section 9.11, states that such a  slot timer bench, run spacing of
       a flip pending finds ``set_done`` still high                strobe counts ``set_done`` as low, so it makes   Release 1.3, which judges strobes
       from the set just made active and makes a second            no flip and sets ``STATUS`` bit 5 from 2 cycles  1 to 6 cycles apart at seven
       flip, which brings back the set before, with no             before its slot's cutoff; the slot timer of      differences and five flip delays;
       status bit (a difference of 4 and a strobe 2                Releases 1.0 to 1.3 does not, and a mask of      it fails on the 1.3 copy (listed
       cycles after, among others)                                 ``set_done`` for the 3 cycles after a strobe     in signoff/pending) and on the
                                                                   that made a flip pending, built from the spare   RTL of 1.0, 1.1 and 1.2, and
                                                                   cells of Release 1.3, is the candidate for the   passes on Release 1.4; sign-off's
                                                                   next release's metal-only change; Release 1.4    flip-guard fault of the 1.4
                                                                   adds that guard in metal through 14 spares       configuration
                                                                   (specification, sections 7.5 and 16.7)
W2     the interface placed the flip in the cycle in     minor     section 9.1 gives cycle s + 2 for a strobe high  bench run north_stall, with first
       which the top samples the strobe, which names               at the pin in cycle s, the edge at which the     samples 1, 2 and 3 cycles after
       neither a pin nor an edge                                   bank changes, and the cycle at the PHY pins of   the strobe; the slot timer bench,
                                                                   a first sample that carries the new bank         whose model raises flip_pending 2
                                                                                                                    cycles after the strobe
W3     sign-off's slot timer fault planted its mutant    minor     each release's configuration plants the mutant   sign-off's fault check of each
       in the 1.0 RTL for every top configuration, so              in its own patched copy and runs the idle run    configuration; on the 1.0, 1.1
       the 1.1 and 1.2 configurations never showed                 of the slot timer bench on that copy, whose      and 1.2 copies the idle run fails
       their own benches catching it                               runs a caller can restrict                       with the mutant and passes
                                                                                                                    without it
X1     continuous integration took 1,966 s while other   minor     the layout steps run one after another in one    ``make ci``, which prints each
       work used the machine, against a bound of about             job beside the design runs, four at once and     step's seconds; release record
       20 minutes                                                  longest first; 540 s for 13 steps in a fresh     of 1.4
                                                                   clone on an otherwise idle machine
X2     one ``make signoff`` from an empty build took     minor     the tops' runs go three at once, since one       run K, one ``make signoff`` with
       4 h 53 min, with the tops run one after another,            peaks at 14.0 GB with 4 threads, and the         the release bars from a clean
       and Release 1.4 adds a fifth top                            project checks eight at once; no run or check    checkout (release record of 1.4)
                                                                   is left out
X3     the spares' 40 um reach and the reconnection of   minor     Release 1.4 uses both: its longest spare wire    runs record of the 1.4 change,
       a spare flop to a clock leaf and a chain had                is 28.2 um with 3.1 ps of wire delay at SS, and  sign-off's frozen and goal items,
       never been used                                             its spare flops arrive within 0.4 ps of their    and the scan shift check of 1.4
                                                                   leaves' mean and join chain 22
Y1     the flip guard's reset is made in logic and       minor     run guard_reset of the 1.4 slot timer bench      run guard_reset on the 1.4 and
       showed only in a four-state simulation; no                  resets the timer for 1 to 3 cycles from each of  1.5 copies in both simulators;
       bench run reset the core while the guard was                s + 1 to s + 4 after a flipping strobe in s,     sign-off's fault
       set, and at the top the term changes no outcome             with ``set_done`` reset with it or kept          ``slot_timer_guard_reset_1.4``,
       since ``set_done`` is low in the first cycle                outside, and strobes in the first cycle after;   which only that run catches in
       after a core reset                                          the interface, section 9.8, states               two states
                                                                   ``set_done`` low in that cycle
Y2     a rebuilt Release 1.3 hand-off no longer equaled  minor     the spare lists of Release 1.3 keep their first  ``make handoff-1.3`` and
       the delivered one: the 1.4 spare script changed             line without counts, and those of 1.4 and later  ``make handoff-1.4`` on run K's
       the lists' first line                                       give the counts of listed and used spares        layouts; runs record of the 1.5
                                                                                                                    change
Y3     the metal-only change stage repeated the clock    minor     one copy in ``flow/common/eco_flops.tcl``,       the 1.1, 1.2, 1.3 and 1.4 top
       leaf and scan chain procedures of the ECO stage             which both stages source                         stages rebuilt to run K's DEFs
                                                                                                                    byte for byte; runs record of the
                                                                                                                    1.5 change
=====  ================================================  ========  ===============================================  ==================================

2 Open items
============

The IR-drop run at the top and flat timing on the extracted levels, which
earlier versions of this table listed as not yet run, are those of the
whole sign-off of run G. The bench cases named for N1, N2, N4 and N5 run in
every sign-off run and in continuous integration. Finding P1 leaves one assumption open: the top
meets the PHY rail's 2% only for a PHY whose own grid joins the pads of a
rail, which its abstract states and its owner must hold (specification,
section 12). Finding Q5 is closed in Release 1.2 only: the slot timer of
Releases 1.0 and 1.1 still loads its count and its end flag from different
settings when they change one cycle before it takes a strobe, as the
interface, section 9.10, states. Finding W1 is closed in Release 1.4 only:
the slot timer of Releases 1.0 to 1.3 still makes a second flip after
strobes 1 to 3 cycles apart, as the interface, section 9.11, states.
