# Sumas-IRC

Sumas-IRC is the uplink multi-cell interference-rejection combiner of a
massive-MIMO radio unit. It combines the 16-bit I/Q samples of 32 receive
ports into 8 user layers over 72 PRBs per 30 kHz symbol, with MMSE-IRC weights
that a solver partition computes from serving and neighbor-cell estimates. It
is implemented in the ASAP7 kit at 983.04 MHz as a top level with four
combining lane partitions, one solver partition, 13 SRAMs and the front-end
die-to-die PHY hard macro.

**Release 1.6**, the newest, mends four faults of Release 1.5 at the top's
pins, as a functional change of the released solver and top layouts (the
lane is that of Release 1.5):

- A write of `SCHUR_FLOOR` during an apply no longer changes that message:
  the solver holds the floor from the cycle in which it takes the message
  (interface, section 8.1).
- A credit pulse in the cycle in which `link_up` returns after a one-cycle
  drop now counts for the new link at both sides, so `CREDITLESS` no longer
  counts a credited sample (interface, sections 3 and 9.6).
- `est_ready` is low from the first cycle in which the port stage is in
  reset, four cycles after `rst_n` falls at the pin (interface, section 9.8).
- A sample in the cycle in which `link_up` returns is no longer taken
  outside the seek, and a first sample that would reach the lanes inside
  their refetch wait after a short drop is discarded (interface, section 9.6).

Each fault has a check of the bench that fails on the 1.5 RTL and passes on
1.6: run `floor_hold` in the solver's list of runs, and new parts of runs
`core_reset` and `link_losses` (the bench takes twelve runs at most, which
the top's list already held). Each fault is planted again in the 1.6 copy
as a sign-off fault. Run M, one `make signoff` with the release bars in a
clean checkout, on a build that make laid out from an empty folder two
commits before (those commits change the bench patch and the sign-off
target alone), signs off every level of every release, Release 1.6 and the
Release 1.5 solver and top among them: the 1.6 solver and top pass every
sign-off check (solver setup WNS +27.7 ps at SS, top +55.9 ps), flat timing
across the levels and the PHY gives +14.0 ps setup at SS and +12.4 ps hold
at FF, and every project check passes (`runs/2026-12-25_release_1_6.rst`;
the change itself in `runs/2026-12-25_eco_pin_faults.rst`).

Open: Releases 1.0 to 1.3 keep their slot timer faults (listed in
`signoff/pending`), and Releases 1.0 to 1.5 keep the four faults above. A
PHY that sends the first sample of a symbol with the credit of a one-cycle
drop's return cycle loses that symbol with no status bit (interface,
section 9.6). `scan_en` is held in both modes and not timed by the model
check; the PHY rail's 2% holds only for a PHY whose own grid joins the pads
of each rail (specification, section 12); sign-off's mutant draws leave the
known survivors (integration datasheet, section 11).

![Top level of Release 1.6, the change's cells marked](doc/images/sumas_irc_eco_pin_faults.png)

## Targets and results

The targets are the specification's. The results are those of Release 1.6
in run M, one `make signoff` with the release bars in a clean checkout: the
whole sign-off runs of the 1.6 solver and top and of the lane, which is
that of Release 1.5, and the project's checks of the 1.6 levels that the
same call ran (those of `make eco-checks-pin_faults`). Every level of every
release was rebuilt there to the DEFs of runs K, ECO7 and ECO8 byte for
byte.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1017.2 ps | sign-off WNS +30.1 ps lane, +27.7 ps solver, +55.9 ps top | run M |
| Hold at FF and SS | 0 ps | sign-off WNS +11.5 ps lane, +10.2 ps solver, +12.9 ps top | run M |
| Flat timing across the levels and the PHY | 0 ps | setup +14.0 ps at SS, hold +12.4 ps at FF, both modes | run M, `make eco-checks-pin_faults` |
| Skew between the levels' port registers | 5% of the period (50.9 ps) | partitions +6.2 to +23.5 ps after the top's at SS, +3.0 to +32.9 ps at FF | run M, `make eco-checks-pin_faults` |
| Throughput | 27,648 cycles a symbol | 27,648 | run M, bench run workload |
| PHY pins to north port latency | 16 cycles | 13 | run M, bench run workload |
| Join or leave lead before a boundary | 39,321 cycles (40 us) | applies when offered 39,321 cycles before, behind a busy message | run M, bench run join_lead |
| Accuracy against floating-point MMSE-IRC | -60 dB output error | worst output error -71.4 dB, SINR loss 0.001 dB | `python3 model/compare_float.py tests/cases` |
| Coverage, lines and branches | 90% | lane 100%, solver 100%, top 99.9%, 99.9% | run M |
| Mutants caught, all and control draws | 85%, 70% | lane 100%, 100%; solver 100%, 90%; top 100%, 95% | run M |
| SLVT share | 25% of cells | 0% of 99,960 cells | run M, `make eco-checks-pin_faults` |
| Partition utilization | 54% | lane 56.7%, solver 56.5% routed (54.3%, 54.1% placed in run E) | run M |
| Aspect ratio | 1.5:1 | lane 1.00, solver 1.39, top 1.44 | run M |
| Plain channels | 12 um | 10.61 um | run M |
| PHY halo and keep-out | 4 um, no routing below M7 | clean | run M, `make eco-checks-pin_faults` |
| Static IR drop, core | 3% (top 2%, partitions 1%) | top 1.33% `VDD`, 1.26% `VSS`; lane 0.57%, solver 0.37%; 1.85% at most, a lane and the top added | run M |
| Static IR drop, PHY rail | 2% | 0.22% (0.12% `VDDPHY`, 0.10% `VSS` at its pins) | run M |
| Power at the workload, TT | none | top 171.33 mW with the partitions and the PHY; lane 18.05 mW, solver 37.38 mW | run M |
| Cells | 81,500 planned after the first synthesis (first estimate 114,000; specification, section 2) | lane 9,327, solver 40,961, top 5,510 (synthesis of 1.6); 9,104 placed in the top, with scan, tree and repair buffers; spares apart from these | run M |
| Spare cells (specification, section 16) | 1% to 2% of each level's cell area; every register within 20, 16 and 40 um of a cluster, control registers within half | lane 238 (1.64%, 18.3 um), solver 868 (1.39%, 15.8 um), top 210 (1.62%, 37.8 um), of which 14 used by Release 1.4 and 196 free; 2,030 on the die | run M, `make eco-checks-pin_faults` |

## Releases

- **1.6** (commit abeea08, run M): four faults of 1.5 at the top's pins mended by a functional change of the solver and top layouts; records `runs/2026-12-25_eco_pin_faults.rst`, `runs/2026-12-25_release_1_6.rst`; hand-off changes in the integration datasheet, section 17.
- **1.5** (commit abeea08, run M; run L left its solver and top open): leakage recovery by threshold-voltage swap at every level, a change of the implant masks alone; records `runs/2026-12-24_eco_leakage.rst`, `runs/2026-12-24_release_1_5.rst`, `runs/2026-12-25_release_1_6.rst`; hand-off changes in the integration datasheet, section 16.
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
| `make bench` | every bench on the released RTL and on each release's patched copy, in both simulators: the top's runs (10, 11 and 12; the solver's run floor_hold of the 1.6 copy runs in its sign-off and with `BENCH_COPY_RUNS_sumas_irc_pin_faults=floor_hold`), the lane's five and the slot timer's seven, eight on the 1.3 copy and nine from the 1.4 copy; the slot timer's runs settings and random fail on the 1.0 and 1.1 RTL and its run spacing on the 1.3 copy, all listed in `signoff/pending`, so the target reports them and passes; every run passes on the 1.4, 1.5 and 1.6 copies |
| `make model` | the two protocol models (Rumur, outside CI) |
| `make signoff` | the whole sign-off runs, the partitions and each later release's partitions (`signoff/irc_lane_spares.toml`, `signoff/irc_solver_spares.toml`, `signoff/irc_lane_leakage.toml`, `signoff/irc_solver_leakage.toml`, `signoff/irc_solver_pin_faults.toml`) three at once (`SIGNOFF_PARTITIONS_AT_ONCE`, a solver's run takes up to about 11 GB), then the top and each ECO's top (`signoff/sumas_irc_link_losses.toml`, `signoff/sumas_irc_slot_settings.toml`, `signoff/sumas_irc_spares.toml`, `signoff/sumas_irc_strobe_spacing.toml`, `signoff/sumas_irc_leakage.toml`, `signoff/sumas_irc_pin_faults.toml`) three at once (`SIGNOFF_TOPS_AT_ONCE`, one top's run takes up to 14 GB), then the project's own checks below on the 1.0 levels and on each ECO's levels, eight at once; each run's and check's log and status are in `build/signoff/`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the main figures |
| `make fourstate`, `make scan_shift`, `make flat_timing`, `make targets` | the project's own four-state, scan shift, flat timing and target checks, on the final netlists and layouts |
| `make handoff` | the hand-off files of Release 1.0 in `build/handoff/` from the final layouts of every level, and of each later release in `build/handoff_1.1/` to `build/handoff_1.6/` from its ECO's top with the same PHY and the partitions of its release: GDS, LEF, Liberty, netlists (also flat), SPEF, SDC of each mode, flat timing reports, the check of the top's timing model against flat timing, and a manifest; from 1.3 they also hold the partitions' GDS and a list of every level's free spares; `make handoff-1.0` to `make handoff-1.6` write one of them, `make handoff-difference` compares each top model with the release before |
| `make eco-NAME`, `make eco`, `make eco-checks-NAME`, `make eco-checks` | one ECO (`eco/NAME/`: `link_losses` for 1.1, `slot_settings` for 1.2, `spares` for 1.3, `strobe_spacing` for 1.4, made in metal through the top's spares, `leakage` for 1.5, `pin_faults` for 1.6, a functional change of the solver and the top) on each level's layout of the release before, in `build/eco/NAME/LEVEL/`, or all in turn (`make eco-spares-LEVEL` places one level's spares); the project's scan shift, four-state, flat timing and target checks on an ECO's levels with the PHY, and for 1.3 and 1.4 the spare check `make targets-spares` (`make targets-spares-bad` shows it failing on a layout without one cluster and one without one cell) |
| `make handoff-views` | writes the top's LEF, Liberty and SDC of Release 1.0 and of the newest release again into `views/sumas_irc/` and `views/sumas_irc_1.6/`, which sign-off compares with the build beside the committed views of Releases 1.2 to 1.5; needed after every new layout |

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
