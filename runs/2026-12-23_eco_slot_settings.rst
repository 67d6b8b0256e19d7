.. ============================================================================
.. 2026-12-23_eco_slot_settings.rst
.. Slot timer settings ECO on the Release 1.1 top
.. ============================================================================

==============================================================
Runs 2026-12-23 V2 and ECO4: the slot timer settings ECO
==============================================================

1 The change
============

Release 1.2 fixes review finding Q5 as a second functional ECO, on the
Release 1.1 layout of the top. Releases 1.0 and 1.1 register
``cutoff_soon`` from ``cutoff_span`` one cycle after ``cutoff_span`` is
registered from the settings, so a strobe loads the count from one cycle's
``SLOT_PERIOD`` and ``CUTOFF_LEAD`` and the flag that ends it from the
cycle before. The patch ``eco/slot_settings/rtl.patch`` makes
``cutoff_soon`` a wire from the registered ``cutoff_span``, so both come
from the settings of the strobe's own cycle at the pin. It removes one
register and adds nothing. For settings that do not change, ``set_cutoff``
still rises ``SLOT_PERIOD - CUTOFF_LEAD`` cycles after the strobe, and 4
when that is less than 4. The new behaviour and that of the earlier
releases are stated in the Sumas-IRC interface, section 9.10, and in the
Sumas-IRC specification, sections 7.4 and 14.1.

2 Tests on both copies (run V2)
===============================

The slot timer's own bench runs all seven runs and passes on the 1.2 copy;
on the RTL of Releases 1.0 and 1.1 the runs settings and random fail, as
before, and stay listed in ``signoff/pending`` under keys for those
releases only. The bench now also judges ``set_incomplete`` in the cycles
just before ``set_cutoff`` would rise (interface, section 9.10).

The bench patch ``eco/slot_settings/tb.patch`` adds the top bench's run
``slot_settings``: in mid-traffic it writes ``SLOT_PERIOD`` or
``CUTOFF_LEAD`` so that the write crosses into the core in each cycle from
4 cycles before a slot strobe to 1 cycle after it, with differences of 64
against 2, 3, 4, 5, 6, 0 and -1000, and checks the rise of ``set_cutoff``
(seen on ``est_ready``), the flip at the next boundary and ``STATE`` and
``STATUS`` against the interface. It also adds to the runs core_reset and
ring_reset a ring access served in the first cycle after each reset ends,
and one in the last cycle of the reset (review finding Q7).

Run V2 built the top bench on a copy of the Release 1.1 RTL with the 1.2
bench patch, without the RTL patch, from commit f9d215c:

.. code-block:: text

   cp -r rtl tb designs design.json COPY/
   patch -p1 -d COPY < eco/link_losses/rtl.patch      # and eco/link_losses/tb.patch,
   patch -p1 -d COPY < eco/slot_settings/tb.patch     # but not eco/slot_settings/rtl.patch
   python3 flow/common/eco_design.py --copy COPY COPY/design.json
   verilator --binary --timing ... --top-module tb_sumas_irc (files of COPY/design.json)
   Vtb_sumas_irc +test=slot_settings +period_ns=1.0172 +error_limit=100

The run failed in exactly the ten writes that cross 2 cycles before the
strobe and move the difference across 4; the differences 5 and 6, and every
other crossing, passed:

.. code-block:: text

   [cycle 52629] check failed: SLOT_PERIOD 3010 written from a difference of 64, crossing -2 cycles
                 from the strobe: est_ready shows 0 rises of set_cutoff, expected 1 from 4 cycles after the strobe
   [cycle 80500] check failed: SLOT_PERIOD 3072 written from a difference of 2, crossing -2 cycles
                 from the strobe: est_ready shows set_cutoff rising 4 cycles after the strobe, expected 64
   ... 8 more at cycles 114741, 142612, 176843, 204665, 363130, 391001, 425232 and 453054
   BENCH FAIL

The runs core_reset and ring_reset passed on that copy, since the Q7
accesses behave alike in both releases:

.. code-block:: text

   [cycle 69891] a read crossing in the first cycle after a core reset answered 800500004000
   [cycle 71001] a read crossing in the last cycle of a core reset answered c00500000000
   [cycle 36948] a read started in the last cycle of a ring reset got no answer

On the 1.2 copy every run of the top bench passes, slot_settings included,
with the same crossings:

.. code-block:: text

   [cycle 52629] SLOT_PERIOD 3010 written from a difference of 64, crossing -2 cycles from the strobe:
                 1 rises of set_cutoff, the first 4 cycles after the strobe
   [cycle 478330] strobe -2 cycles from the rise of set_cutoff: 1 rises of set_cutoff, the first 64 cycles after the strobe
   [cycle 481529] strobe -1 cycles from the rise of set_cutoff: 2 rises of set_cutoff, the first 1 cycles after the strobe
   BENCH PASS

Sign-off's fault check plants the slot timer's surviving control mutant (its
``running`` flag without the reset) into the released RTL for every top
configuration, that of 1.2 included, and sees the slot timer's bench fail on
it. Run V2 also planted the same patch into the 1.2 copy of the slot timer
(it applied two lines off) and ran that bench's runs idle and settings on
it: idle failed as on the released RTL, and settings passed.

.. code-block:: text

   [cycle 16782224] check failed: idle after a reset in mid-count: set_cutoff rose
   BENCH FAIL

``make bench`` runs every bench on the released RTL and on the copies of
1.1 and 1.2; run I gives its verdict lines (section 7).

3 Netlist difference
====================

``make eco-slot_settings`` copies the RTL and benches, applies the patches of
``eco/link_losses`` and then those of ``eco/slot_settings``, synthesizes the
copy with the released synthesis script and settings, and compares that
netlist with the synthesis of the 1.1 copy, made the same way. The stage
starts from the 1.1 ECO's final database, and since that layout no longer
follows its synthesis gate by gate, the nets that it can reuse are found in
its own netlist. Nets are matched by function, proposed by random patterns
and proved by the SMT solver (``tools/README.rst``), which refuted 26
proposed matches. The stage's difference report (``patch.rpt``) gave:

.. code-block:: text

   released cells          5583
   patched cells           5571
   sinks compared          5248
   sinks proved unchanged  5247
   new registers           0
   removed registers       1
   new gates               1
   pins cut over           1
   released nets reused    7
   matches refuted         26
   patched cone gates      26
   patched cone nets       81
   layout cone cells       32
   layout cone nets        62
   new gates by function   AO332:1
   removed register        u_slot_timer.cutoff_soon$_DFF_P_
   cut over                u_slot_timer.countdown_end$_SDFFE_PP0P_/D

The one sink that changed is the D input of ``countdown_end``, which is
exactly the change of the RTL: the end flag's load now reads the compare
of ``cutoff_span`` directly. The register ``cutoff_soon`` has no load left
and is removed.

4 Bounds of the ECO's figures
=============================

The ECO's sign-off configuration bounds sign-off's ECO figures from the
difference above, each as if the layout shared nothing with the new logic,
as for Release 1.1:

=================  ==========================================  =====  ===========
Figure             Derivation                                  Bound  Run I
=================  ==========================================  =====  ===========
``cells_added``    no new register + 26 gates behind the       26     1
                   changed pin in the patched netlist
``cells_removed``  32 cells behind the changed pin in the      33     3
                   1.1 layout + the removed register
``cells_moved``    none                                        0      0
``nets_rerouted``  81 + 62 nets of both cones, a net that      145    16
                   both share counted twice, and two of the
                   removed register (clock leaf, scan link)
=================  ==========================================  =====  ===========

5 Layout
========

The stage holds every start cell in place. It removed ``cutoff_soon``, the
inverter of its output (``_09042_``) and the AO332 that built
``countdown_end``'s D input from it (``_09047_``), put the new AO332 at (180.306,
102.870) um beside the gates of the compare, and gave ``countdown_end``'s D
input the new gate's output. Six fillers gave way to the new cell and 21
new fillers fill the holes where the removed cells stood. ``cutoff_soon``
was on chain 22: the flop after it now takes its scan input from the net
that fed ``cutoff_soon``'s, and the chain shrinks from 701 to 700 flops.
With an even number of inverting scan flops, chain 22 is no longer inverted.
No flop was added, so no clock leaf changed and no scan stitching was
needed.

Global routing had no overflow. The touched paths met the stage's margins
at global route (setup +399.0 ps at SS, hold +123.9 ps at SS and +50.6 ps at
FF), so no repair ran. The detailed router wired again the nets whose wires
the incremental global route had taken off; it left one M2 spacing marker
after its first pass and none after the second, and the stage's own check of
the routed database read no marker.

.. image:: ../doc/images/sumas_irc_eco_slot_settings_detail.png

The new cell is marked in the picture above (``make eco-picture-slot_settings``),
which shows the slot timer's region; the whole top with the mark and a
frame around that region is ``doc/images/sumas_irc_eco_slot_settings.png``.

6 The changed path at SS
========================

The new compare feeds the end flag's load. The stage's report of the
touched path, on extracted parasitics at SS with propagated clocks, the
5% on-chip variation derates of the constraints and the 30 ps setup
uncertainty, is below (``eco_touched_setup.rpt``):

.. code-block:: text

   Startpoint: u_slot_timer.cutoff_span[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_slot_timer.countdown_end$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
   Corner: slow
    Delay   Time   Description
      0.0    0.0   clock clk (rise edge)
    382.9  382.9   clock network delay (propagated)
    103.2  486.1 ^ u_slot_timer.cutoff_span[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     39.1  525.2 ^ _09070_/Y (AO21x1_ASAP7_75t_R)
     57.0  582.2 ^ _09071_/Y (AND5x1_ASAP7_75t_R)
     59.8  641.9 ^ _09072_/Y (AND5x1_ASAP7_75t_R)
     61.9  703.9 ^ _09073_/Y (AND5x1_ASAP7_75t_R)
     60.9  764.8 ^ _09074_/Y (AND5x1_ASAP7_75t_R)
     59.2  824.0 ^ _09075_/Y (AND5x1_ASAP7_75t_R)
     46.4  870.4 ^ _09077_/Y (AO32x1_ASAP7_75t_R)
     57.5  927.9 ^ eco_slot_settings_gate_0/Y (AO332x1_ASAP7_75t_R)
      0.1  928.0 ^ u_slot_timer.countdown_end$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
           928.0   data arrival time
   1017.2 1017.2   clock clk (rise edge)
    331.8 1349.0   clock network delay (propagated)
    -30.0 1319.0   clock uncertainty
     34.3 1353.2   clock reconvergence pessimism
          1353.2 ^ u_slot_timer.countdown_end$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    -29.7 1323.6   library setup time
           395.5   slack (MET)

The compare of the 25-bit span with 4 is eight gates deep and ends in the
new gate. It had a whole cycle to itself in Releases 1.0 and 1.1, and now
shares the cycle with the end flag's load mux, which costs 57.5 ps and
leaves 395.5 ps. The touched paths' hold was +122.2 ps at SS and +49.7 ps at
FF on the same parasitics. The worst setup path of the whole top is still
the ``LINK_LOSSES`` counter's of Release 1.1, +78.9 ps in the stage's report.

7 Before and after
==================

The top of Release 1.1 and the ECO's top are compared below, both from run
I (sign-off's whole runs of ``signoff/sumas_irc_link_losses.toml`` and of
``signoff/sumas_irc_slot_settings.toml`` on one clean build, and the
project's checks on each).

==================================  ==================  ==================
Figure                              Release 1.1         Release 1.2 (ECO)
==================================  ==================  ==================
Setup WNS, functional, SS           +99.7 ps            +99.7 ps
Hold WNS, functional, SS            +14.2 ps            +14.2 ps
Hold WNS, both modes, FF            +11.2 ps            +11.2 ps
Setup WNS, scan shift, SS           +808.0 ps           +808.0 ps
Flat timing, setup at SS            +8.3 ps             +8.3 ps
Flat timing, hold at FF             +11.0 ps            +11.0 ps
Static IR drop, ``VDD``             1.33%               1.33%
Static IR drop, ``VSS``             1.26%               1.26%
Static IR drop, ``VDDPHY``          0.12%               0.12%
Power, workload                     171.37 mW           171.37 mW
Synthesis cells                     5,577               5,565
Placed cells (without fillers)      9,135               9,133
Registers                           2,228               2,227
Scan flops of the top, chain 22     15,194, 701         15,193, 700
Signal wire length                  107,421 um          107,431 um
Mutants, all and control            30/30, 19/20        30/30, 19/20
Coverage, lines and branches        99.88%, 99.87%      99.88%, 99.87%
DRC beyond stock blocks             0                   0
==================================  ==================  ==================

Sign-off counted 1 cell added, 3 removed, none moved and 16 nets rerouted,
within the bounds of section 4, and its frozen check found no change to
ports, pins, pin order, outline or placement beyond the 3 removed cells.
The worst paths of the top are those of Release 1.1: setup on the
``LINK_LOSSES`` counter, and hold at FF on the scan link from
``u_slot_timer.flip_pending`` to ``u_slot_timer.running``. The changed path
of section 6 has 395.5 ps to spare, so no figure of the whole top moved by
more than its rounding. The IR drops and the power are those of 1.1 to the
figures shown, since one AO332 replaces three cells. The sign-off runs'
verdicts and the release runs are in run I's record.

8 Run ECO4
==========

Run ECO4 was sign-off's whole run of the ECO's configuration in the working
build, before run I. Every check passed but three. ``levels`` failed because
the partitions' GDS, now written with a fixed date, no longer matched their
sign-off runs in that build, which run I makes again. ``faults`` failed
because the bench verdict lines had lost the bench top's name, which the
fault's expected text reads (``tb_irc_slot_timer idle: FAIL``); the label was
restored at commit f9d215c, and a run of that check alone then passed.
``record`` stopped with an error since ``runs/signoff.csv`` had no rows for
the new configuration yet; run I's ``--record`` added them.
