# Sumas-IRC

Sumas-IRC is the uplink multi-cell interference-rejection combiner of a
massive-MIMO radio unit. It combines the 16-bit I/Q samples of 32 receive
ports into 8 user layers over 72 PRBs per 30 kHz symbol, with MMSE-IRC weights
that a solver partition computes from serving and neighbor-cell estimates. It
is implemented in the ASAP7 kit at 983.04 MHz as a top level with four
combining lane partitions, one solver partition, 13 SRAMs and the front-end
die-to-die PHY hard macro.

**Release 1.1**, with the figures of run H, built at commit fcae67a, adds
the register `LINK_LOSSES` (0x08), the number of link losses since the last
core reset, as a functional ECO on the Release 1.0 layout of the top. The
lanes, the solver and the PHY are those of 1.0. Run H is one `make signoff`
from a clean checkout with an empty build folder: it rebuilt Release 1.0,
signed off its three levels and then the ECO, and gave SIGNOFF PASS for the
lane, the solver, the 1.0 top and the ECO, with the project's checks passing
on both tops (0 of 15 runs and checks failed). The release runs on the
same build (`--release`) give SIGNOFF PASS for all four configurations,
the ECO's included. The ECO added
169 cells and removed 79, moved no start cell and rerouted 471 nets, within
bounds of 215, 175, 0 and 724 derived from the synthesized difference. The
ECO's top has setup +99.7 ps and hold +11.2 ps (1.0: +108.2 and +12.9 ps)
and the IR drops of 1.0. `make handoff` builds the 1.1 hand-off beside 1.0's,
and the integration datasheet gives what changed for chip integration
(section 12).

Closed in 1.1: the top's surviving control mutant now has a test that
catches it, the slot timer's own testbench, and sign-off plants the mutant
and sees that bench fail (the control score stays 19/20, since sign-off
mutates only the flattened top); the specification states run G's checks;
the model check covers scan shift too; the integration datasheet lists what
each abstract holds. Open in 1.1: the slot timer loads its count and its end
flag from different settings when they change one cycle before it takes a
strobe, a fault of the released RTL that its own testbench found (review
finding Q5, listed in `signoff/pending`, not fixed since the RTL is frozen);
`scan_en` is held in both modes and not timed by the model check; the 1.1
top's LEF, Liberty and SDC are built but not committed under `views/`. The
records are `runs/2026-12-23_eco_link_losses.rst` and
`runs/2026-12-23_release_1_1.rst`.

![Top level after the ECO, new cells marked](doc/images/sumas_irc_eco_link_losses.png)

**Release 1.0**, with the figures of run G, built at commit afea096. Every
level is signed off: the whole sign-off runs of the lane, the solver and the
top from one clean build (run G) give SIGNOFF PASS, and so do the release runs
at every level, with nothing in `signoff/pending`. The project's own checks
pass on the same layout: scan shift through every chain of every level, the
four-state runs, flat timing across the levels and the targets that sign-off
does not measure. The RTL is frozen with the outline of run E (specification,
section 10), and `make handoff` builds every file that chip integration
receives (integration datasheet, `doc/integration.rst`).

Closed in this release: the PHY rail's static IR drop (2.40% in run F, now
0.22% for `VDDPHY` and `VSS` together), the skew between the partitions'
registers and the top's (75 to 98 ps early in run F, now within 22.4 ps at
SS), the lane's and the solver's surviving mutants of the main draw, and the
hand-off views. Open: the top meets the PHY rail's 2% for a PHY whose own grid
joins the pads of each rail, which its owner must hold (specification, section
12); one control mutant of the top (a 17 ms timer case) survives, within the
bar; the solver's setup margin is 17.5 ps, set by the depth of its
multipliers. The records are in `runs/`.

## Targets and results

The targets are the specification's. Each result names the run that gave it
(`runs/` keeps the records; run G holds the whole sign-off runs of the release).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1017.2 ps | sign-off WNS +36.6 ps lane, +17.5 ps solver, +108.2 ps top | run G |
| Hold at FF and SS | 0 ps | sign-off WNS +11.6 ps lane, +10.0 ps solver, +12.9 ps top | run G |
| Flat timing across the levels and the PHY | 0 ps | setup +8.3 ps at SS, hold +12.4 ps at FF, both modes | run G, `make flat_timing` |
| Skew between the levels' port registers | 5% of the period (50.9 ps) | partitions +6.6 to +22.4 ps after the top's at SS, +3.2 to +32.4 ps at FF | run G, `make flat_timing` |
| Throughput | 27,648 cycles a symbol | 27,648 | bench run workload |
| PHY pins to north port latency | 16 cycles | 13 | bench run workload |
| Join or leave lead before a boundary | 39,321 cycles (40 us) | applies when offered 39,321 cycles before, behind a busy message | bench run join_lead |
| Accuracy against floating-point MMSE-IRC | -60 dB output error | worst output error -71.4 dB, SINR loss 0.001 dB | `python3 model/compare_float.py tests/cases` |
| Coverage, lines and branches | 90% | lane 100%, solver 100%, top 99.9% | run G |
| Mutants caught, all and control draws | 85%, 70% | lane 100%, 100%; solver 100%, 90%; top 100%, 95% | run G |
| SLVT share | 25% of cells | 0% of 97,295 cells | run G, `make targets` |
| Partition utilization | 54% | lane 56.7%, solver 56.0% routed (54.3%, 54.1% placed in run E) | run G, `make targets` |
| Aspect ratio | 1.5:1 | lane 1.00, solver 1.39, top 1.44 | run G |
| Plain channels | 12 um | 10.61 um | run G |
| PHY halo and keep-out | 4 um, no routing below M7 | clean | run G, `make targets` |
| Static IR drop, core | 3% (top 2%, partitions 1%) | top 1.33% `VDD`, 1.26% `VSS`; lane 0.57%, solver 0.37%; 1.86% at most added | run G |
| Static IR drop, PHY rail | 2% | 0.22% (0.12% `VDDPHY`, 0.10% `VSS` at its pins) | run G |
| Cells | 81,500 planned after the first synthesis (first estimate 114,000; specification, section 2) | lane 9,327, solver 40,692, top 5,498 (synthesis), 83,498 with the four lanes; 97,295 placed with scan, tree and repair buffers | run G |

## Layout

The lanes stand in a row across the north half with the collector strip above
them and the layer port on the north edge. The solver sits at the south-west
beside the west estimate port strip, and the PHY on the south edge with a 4 um
cell-free halo and no routing below M7 over it. Partitions route to M6 and the
top to M7; M8 and M9 carry power, and the PHY's own rail stays apart from the
core grid.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks of every level, the lane through placement, equivalence of that netlist with the RTL, early constraint checks of every level (the top's after the partitions are laid out, since its synthesis reads their views), the floorplan check |
| `make gds-LEVEL`, `make views` | one level through clock tree, routing, fill and GDS; the partitions' LEF and Liberty views, one corner a session |
| `make synth` | synthesizes every level into `build/`; the top's synthesis reads the partitions' slow views, so it lays out the partitions first |
| `make place-LEVEL` | floorplan, power grid, scan and placement of one level |
| `make bench` | the top's ten bench runs, the lane's five and the slot timer's seven in both simulators; the slot timer's runs settings and random fail on the released RTL (`signoff/pending`), so the target fails |
| `make model` | the two protocol models (Rumur, outside CI) |
| `make signoff` | the whole sign-off runs, the partitions side by side, then the top, then the ECO on the top (`signoff/sumas_irc_link_losses.toml`), then the project's own checks below on both tops; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the main figures |
| `make fourstate`, `make scan_shift`, `make flat_timing`, `make targets` | the project's own four-state, scan shift, flat timing and target checks, on the final netlists and layouts |
| `make handoff` | the hand-off views of Release 1.0 in `build/handoff/` from the final layouts of every level, and of Release 1.1 in `build/handoff_1.1/` from the ECO's top with the same partitions and PHY: GDS, LEF, Liberty, netlists (also flat), SPEF, SDC of each mode, flat timing reports, the check of the top's timing model against flat timing, and a manifest; `make handoff-1.0` and `make handoff-1.1` write one of them, `make handoff-difference` compares the two top models |
| `make eco`, `make eco-checks` | the LINK_LOSSES ECO on the released top's layout in `build/eco/`; the project's scan shift, four-state, flat timing and target checks on the ECO's top with the released partitions and PHY |
| `make handoff-views` | writes the top's LEF, Liberty and SDC again into `views/sumas_irc/`, which sign-off compares with the build; needed after every new layout |

`build/` is a local folder (a link to a cache folder on the development
machine). The sign-off command `signoff` is a tool that the project needs; its
configurations are in `signoff/`. The other tools, their versions and which
step each runs are listed in `tools/README.rst`.

## Documents

- `doc/spec.rst`: the Sumas-IRC specification, with the floorplan and clocking.
- `doc/interface.rst`: the Sumas-IRC interface (ports, messages, registers).
- `doc/integration.rst`: the Sumas-IRC integration datasheet (outline, pins, supplies, clocks, hand-off files).
- `doc/model.rst`: the Sumas-IRC reference model (fixed-point formats, accuracy).
- `doc/design_review.rst`: the review table.
- `constraints/README.rst`: the constraint files.
- `runs/runs.rst`: the table of runs.
