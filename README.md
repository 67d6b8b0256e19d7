# Sumas-IRC

Sumas-IRC is the uplink multi-cell interference-rejection combiner of a
massive-MIMO radio unit. It combines the 16-bit I/Q samples of 32 receive
ports into 8 user layers over 72 PRBs per 30 kHz symbol, with MMSE-IRC weights
that a solver partition computes from serving and neighbor-cell estimates. It
is implemented in the ASAP7 kit at 983.04 MHz as a top level with four
combining lane partitions, one solver partition, 13 SRAMs and the front-end
die-to-die PHY hard macro.

The design is **not signed off**. The RTL is frozen with the outline of run E
(specification, section 10). Every level runs from RTL to GDS in the flow, and
the last whole sign-off runs give SIGNOFF PASS for the lane and the solver; the
top level passes every check but the static IR drop of the PHY rail, which is
2.40% on `VSS` at the PHY against the limit of 2%. The open items stand in
`signoff/pending`.

![Top level after routing](doc/images/sumas_irc_routed.png)

## Targets and results

The targets are the specification's. Each result names the run that gave it
(`runs/` keeps the records; run F holds the whole sign-off runs).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1017.2 ps | sign-off WNS +46.3 ps lane, +12.8 ps solver, +47.2 ps top | run F |
| Hold at FF and SS | 0 ps | sign-off WNS +12.1 ps lane, +11.6 ps solver, +12.6 ps top | run F |
| Flat timing across the levels and the PHY | 0 ps | setup +6.5 ps at SS, hold +12.1 ps at FF, both modes | run F, `make flat_timing` |
| Throughput | 27,648 cycles a symbol | 27,648 | bench run workload |
| PHY pins to north port latency | 16 cycles | 13 | bench run workload |
| Join or leave lead before a boundary | 39,321 cycles (40 us) | applies when offered 39,321 cycles before, behind a busy message | bench run join_lead |
| Accuracy against floating-point MMSE-IRC | -60 dB output error | worst output error -71.4 dB, SINR loss 0.001 dB | `python3 model/compare_float.py tests/cases` |
| Coverage, lines and branches | 90% | lane 100%, solver 100%, top 99.9% | run V1, in CI |
| SLVT share | 25% of cells | 0% | run F, `make targets` |
| Partition utilization | 54% | lane 54.3%, solver 54.1% placed (56.7%, 55.8% routed) | run E |
| Aspect ratio | 1.5:1 | lane 1.00, solver 1.39, top 1.44 | run E |
| Plain channels | 12 um | 10.61 um | run E |
| PHY halo and keep-out | 4 um, no routing below M7 | clean | run F, `make targets` |
| Static IR drop, core | 3% (top 2%, partitions 1%) | top 2% or less on `VDD`, lane 0.55%, solver 0.45% | run F |
| Static IR drop, PHY rail | 2% | 2.40% on `VSS` at the PHY (open) | run F |
| Cells | 114,000 (plan) | lane 9,327, solver 40,692, top 5,504 (synthesis); 98,900 routed with the four lanes | run F |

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
| `make ci` | the test command: lock, design, bench, mutant and coverage checks of every level, the lane through placement, equivalence of that netlist with the RTL, early constraint checks of every level, the floorplan check |
| `make gds-LEVEL`, `make views` | one level through clock tree, routing, fill and GDS; the partitions' LEF and Liberty views, one corner a session |
| `make synth` | synthesizes every level into `build/` |
| `make place-LEVEL` | floorplan, power grid, scan and placement of one level |
| `make bench` | the top's ten bench runs and the lane's five in both simulators |
| `make model` | the two protocol models (Rumur, outside CI) |
| `make signoff` | the whole sign-off run of every level, then the project's own checks below |
| `make fourstate`, `make scan_shift`, `make flat_timing`, `make targets` | the project's own four-state, scan shift, flat timing and target checks, on the final netlists and layouts |

`build/` is a local folder (a link to a cache folder on the development
machine). The sign-off command `signoff` is a tool that the project needs; its
configurations are in `signoff/`. The other tools, their versions and which
step each runs are listed in `tools/README.rst`.

## Documents

- `doc/spec.rst`: the Sumas-IRC specification, with the floorplan and clocking.
- `doc/interface.rst`: the Sumas-IRC interface (ports, messages, registers).
- `doc/model.rst`: the Sumas-IRC reference model (fixed-point formats, accuracy).
- `doc/design_review.rst`: the review table.
- `constraints/README.rst`: the constraint files.
- `runs/runs.rst`: the table of runs.
