# Sumas-IRC

Sumas-IRC is the uplink multi-cell interference-rejection combiner of a
massive-MIMO radio unit. It combines the 16-bit I/Q samples of 32 receive
ports into 8 user layers over 72 PRBs per 30 kHz symbol, with MMSE-IRC weights
that a solver partition computes from serving and neighbor-cell estimates. It
is implemented in the ASAP7 kit at 983.04 MHz as a top level with four
combining lane partitions, one solver partition, 13 SRAMs and the front-end
die-to-die PHY hard macro.

**Release 1.5**, the newest, recovers leakage at every level by swapping
standard cells from LVT to their RVT twins where the slack allows it
(specification, section 17). The twins share size, pins and obstructions,
so no cell moves and no wire, via or fill changes: each level's GDS differs
from its start's on the LVT implant layer alone. The lane swaps 760 cells,
the solver 4,234 and the top 83; clock tree cells, spares and the cells on
paths to and from every level's ports keep their flavor, every endpoint
keeps 30 ps of setup slack at SS (170 ps into control registers) or its
start slack, and the partitions' timing models keep their arcs. The die's
standard cells leak 305.2 uW at SS before and 261.3 uW after, 4.8 uW less
at TT, against 171.37 mW of power at the workload, which falls to
171.26 mW: leakage is a small part of Sumas-IRC's power, most of which is
in its SRAMs and switching logic (runs record of the change, section 7).
The figures are those of the working build of run ECO7, whose earlier
releases are run K's byte for byte.

Closed in 1.5: the 1.4 review's findings Y1 (bench run guard_reset resets
the slot timer while the flip guard is set, and a fault that only it
catches), Y2 (a rebuilt 1.3 hand-off equals the delivered one) and Y3 (one
copy of the ECO stages' flop procedures, and the 1.1 to 1.4 DEFs rebuilt
byte for byte). Open: Release 1.5 is not yet signed off as a whole. Run L,
one `make signoff` with the release bars from a clean checkout of commit
420be8c, rebuilt every release to the same DEFs and passed ten of twelve
configurations, the 1.0 to 1.4 releases and the 1.5 lane among them; the
1.5 solver failed only its record check (bench rows missing from
`runs/signoff.csv`, since added), and the 1.5 top, which passed its frozen,
timing, rebuilt and fault checks, failed power, IR, levels, goals and record
because a rerun of the solver had emptied the solver's report while the top
read it (`runs/2026-12-24_release_1_5.rst`). The 1.5 solver's and top's runs
with the release bars are still to be made. Releases 1.0 to 1.3 keep their slot
timer faults (listed in `signoff/pending`); `scan_en` is held in both modes
and not timed by the model check; the PHY rail's 2% holds only for a PHY
whose own grid joins the pads of each rail (specification, section 12);
sign-off's mutant draws leave the known survivors (integration datasheet,
section 11). The records are `runs/2026-12-24_eco_leakage.rst` and `runs/2026-12-24_release_1_5.rst`.

![Top level of Release 1.5, cells by threshold flavor](doc/images/sumas_irc_leakage.png)

## Targets and results

The targets are the specification's. The results are those of Release 1.4,
from run K (the whole sign-off runs and the project's checks of one clean
build). Its lanes and solver are those of Release 1.3, which differ from
those of every earlier release only by their spares, and its top differs
from the 1.3 top only in metal; drop and power are those of Release 1.3.
Release 1.5 moves only these figures, in the working build of run ECO7:
setup WNS at SS +30.1 ps lane, +17.7 ps solver, +48.0 ps top; flat timing
+8.5 ps setup at SS and +11.0 ps hold at FF; power at the workload
171.26 mW; SLVT still 0%. Hold, skew, drop in the partitions and every
other row stand as listed.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1017.2 ps | sign-off WNS +36.6 ps lane, +17.5 ps solver, +99.5 ps top | run K |
| Hold at FF and SS | 0 ps | sign-off WNS +11.6 ps lane, +10.0 ps solver, +11.3 ps top | run K |
| Flat timing across the levels and the PHY | 0 ps | setup +8.3 ps at SS, hold +11.0 ps at FF, both modes | run K, `make eco-checks` |
| Skew between the levels' port registers | 5% of the period (50.9 ps) | partitions +6.5 to +22.3 ps after the top's at SS, +3.2 to +32.4 ps at FF | run K, `make eco-checks` |
| Throughput | 27,648 cycles a symbol | 27,648 | run K, bench run workload |
| PHY pins to north port latency | 16 cycles | 13 | run K, bench run workload |
| Join or leave lead before a boundary | 39,321 cycles (40 us) | applies when offered 39,321 cycles before, behind a busy message | run K, bench run join_lead |
| Accuracy against floating-point MMSE-IRC | -60 dB output error | worst output error -71.4 dB, SINR loss 0.001 dB | `python3 model/compare_float.py tests/cases` |
| Coverage, lines and branches | 90% | lane 100%, solver 100%, top 99.9% | run K |
| Mutants caught, all and control draws | 85%, 70% | lane 100%, 100%; solver 100%, 90%; top 100%, 95% | run K |
| SLVT share | 25% of cells | 0% of 99,413 cells (97,383 without the spares) | run K, `make eco-checks` |
| Partition utilization | 54% | lane 56.7%, solver 56.0% routed (54.3%, 54.1% placed in run E) | run K |
| Aspect ratio | 1.5:1 | lane 1.00, solver 1.39, top 1.44 | run K |
| Plain channels | 12 um | 10.61 um | run K |
| PHY halo and keep-out | 4 um, no routing below M7 | clean | run K, `make eco-checks` |
| Static IR drop, core | 3% (top 2%, partitions 1%) | top 1.33% `VDD`, 1.26% `VSS`; lane 0.57%, solver 0.37%; 1.86% at most, a lane and the top added | run K |
| Static IR drop, PHY rail | 2% | 0.22% (0.12% `VDDPHY`, 0.10% `VSS` at its pins) | run K |
| Cells | 81,500 planned after the first synthesis (first estimate 114,000; specification, section 2) | lane 9,327, solver 40,692, top 5,554 (synthesis of 1.4; 5,565 of 1.3); 9,133 placed in the top, with scan, tree and repair buffers; spares apart from these | run K |
| Spare cells (specification, section 16) | 1% to 2% of each level's cell area; every register within 20, 16 and 40 um of a cluster, control registers within half | lane 238 (1.64%, 18.3 um), solver 868 (1.40%, 15.8 um), top 210 (1.61%, 37.8 um), of which 14 used by Release 1.4 and 196 free; 2,030 on the die | run K, `make eco-checks` |

## Releases

- **1.5** (working build of run ECO7): leakage recovery by threshold-voltage swap at every level, a change of the implant masks alone; record `runs/2026-12-24_eco_leakage.rst`; hand-off changes in the integration datasheet, section 16.
- **1.4** (commit 2c5df2f, run K): the strobe spacing fix in metal alone through 14 of the top's spares; records `runs/2026-12-24_eco_strobe_spacing.rst`, `runs/2026-12-24_release_1_4.rst`; hand-off changes in the integration datasheet, section 15.
- **1.3** (commit aa4bf02, run J): spare cells in every level's released layout; records `runs/2026-12-23_eco_spares.rst`, `runs/2026-12-24_release_1_3.rst`; hand-off changes in the integration datasheet, section 14.
- **1.2** (commit f9d215c, run I): the slot timer settings ECO on the 1.1 layout; records `runs/2026-12-23_eco_slot_settings.rst`, `runs/2026-12-23_release_1_2.rst`; hand-off changes in the integration datasheet, section 13.
- **1.1** (commit fcae67a, run H): the register `LINK_LOSSES` as an ECO on the 1.0 layout; records `runs/2026-12-23_eco_link_losses.rst`, `runs/2026-12-23_release_1_1.rst`; integration datasheet, section 12.
- **1.0** (commit afea096, run G): every level signed off from one clean build; record `runs/2026-12-23_clean_build_signoff.rst`, earlier runs in `runs/runs.rst`.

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
| `make ci` | the test command: lock, design, bench, mutant and coverage checks of every level and of each release's patched copy, the lane through placement, equivalence of that netlist with the RTL, early constraint checks of every level (the top's after the partitions are laid out, since its synthesis reads their views), the floorplan check; the layout steps run one after another beside the design runs, four at once (`CI_STEPS_AT_ONCE`), each step's log under `build/ci/`, printed in order with its seconds |
| `make gds-LEVEL`, `make views` | one level through clock tree, routing, fill and GDS; the partitions' LEF and Liberty views, one corner a session |
| `make synth` | synthesizes every level into `build/`; the top's synthesis reads the partitions' slow views, so it lays out the partitions first |
| `make place-LEVEL` | floorplan, power grid, scan and placement of one level |
| `make bench` | every bench on the released RTL and on each release's patched copy, in both simulators: the top's runs (10, 11 and 12), the lane's five and the slot timer's seven, eight on the 1.3 and 1.4 copies; the slot timer's runs settings and random fail on the 1.0 and 1.1 RTL and its run spacing on the 1.3 copy, all listed in `signoff/pending`, so the target reports them and passes; every run passes on the 1.4 copy |
| `make model` | the two protocol models (Rumur, outside CI) |
| `make signoff` | the whole sign-off runs, the partitions and the 1.3 partitions (`signoff/irc_lane_spares.toml`, `signoff/irc_solver_spares.toml`) side by side, then the top and each ECO's top (`signoff/sumas_irc_link_losses.toml`, `signoff/sumas_irc_slot_settings.toml`, `signoff/sumas_irc_spares.toml`, `signoff/sumas_irc_strobe_spacing.toml`) three at once (`SIGNOFF_TOPS_AT_ONCE`, one top's run takes up to 14 GB), then the project's own checks below on the 1.0 levels and on each ECO's levels, eight at once; each run's and check's log and status are in `build/signoff/`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the main figures |
| `make fourstate`, `make scan_shift`, `make flat_timing`, `make targets` | the project's own four-state, scan shift, flat timing and target checks, on the final netlists and layouts |
| `make handoff` | the hand-off files of Release 1.0 in `build/handoff/` from the final layouts of every level, and of each later release in `build/handoff_1.1/` to `build/handoff_1.4/` from its ECO's top with the same PHY and the partitions of Release 1.0, or of 1.3 with their spares: GDS, LEF, Liberty, netlists (also flat), SPEF, SDC of each mode, flat timing reports, the check of the top's timing model against flat timing, and a manifest; 1.3 and 1.4 also hold the partitions' GDS and a list of every level's free spares; `make handoff-1.0` to `make handoff-1.4` write one of them, `make handoff-difference` compares each top model with the release before |
| `make eco-NAME`, `make eco`, `make eco-checks-NAME`, `make eco-checks` | one ECO (`eco/NAME/`: `link_losses` for 1.1, `slot_settings` for 1.2, `spares` for 1.3, `strobe_spacing` for 1.4, made in metal through the top's spares) on each level's layout of the release before, in `build/eco/NAME/LEVEL/`, or all in turn (`make eco-spares-LEVEL` places one level's spares); the project's scan shift, four-state, flat timing and target checks on an ECO's levels with the PHY, and for 1.3 and 1.4 the spare check `make targets-spares` (`make targets-spares-bad` shows it failing on a layout without one cluster and one without one cell) |
| `make handoff-views` | writes the top's LEF, Liberty and SDC of Release 1.0 and of the newest release again into `views/sumas_irc/` and `views/sumas_irc_1.4/`, which sign-off compares with the build beside the committed `views/sumas_irc_1.2/` and `views/sumas_irc_1.3/`; needed after every new layout |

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
