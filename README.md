# Sumas-IRC

Sumas-IRC is the uplink multi-cell interference-rejection combiner of a
massive-MIMO radio unit. It combines the 16-bit I/Q samples of 32 receive
ports into 8 user layers over 72 PRBs per 30 kHz symbol, with MMSE-IRC weights
that a solver partition computes from serving and neighbor-cell estimates. It
is implemented in the ASAP7 kit at 983.04 MHz as a top level with four
combining lane partitions, one solver partition, 13 SRAMs and the front-end
die-to-die PHY hard macro.

The design is **not signed off**. Every level is synthesized and placed on its
floorplan; clock trees, routing, GDS and the whole sign-off run come next. The
open items stand in `signoff/pending`.

![Top level after placement](doc/images/sumas_irc_placed.png)

## Targets and results

The targets are the specification's. Each result names the run that gave it
(`runs/` keeps the records).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1017.2 ps | placed WNS +62.4 ps lane, +47.2 ps solver, +70.8 ps top, ideal clocks | run C |
| Throughput | 27,648 cycles a symbol | 27,648 | bench run workload |
| PHY pins to north port latency | 16 cycles | 13 | bench run workload |
| Join or leave lead before a boundary | 39,321 cycles (40 us) | applies when offered 39,321 cycles before, behind a busy message | bench run join_lead |
| Accuracy against floating-point MMSE-IRC | -60 dB output error | worst output error -71.4 dB, SINR loss 0.001 dB | `python3 model/compare_float.py tests/cases` |
| SLVT share | 25% of cells | 0% | run A |
| Partition utilization | 54% | lane 40.5%, solver 52.1% (open) | run B |
| Aspect ratio | 1.5:1 | lane 1.50, solver 1.40, top 1.23 | run B |
| Plain channels | 12 um | 11.07 um lane row channel, 4.32 um between lanes | run B |
| Hold, flat across the levels | 0 ps | -8.6 ps at FF on `slot_strobe` (open) | flat timing on routed levels |
| Static IR drop | core 3%, PHY rail 2% | core 1.53% (lane and top added), PHY rail 17.5% (open), estimates | IR-drop shares on routed levels |
| Cells | lane 20,000, solver 24,000, top 10,000 (plan) | lane 9,329, solver 43,661, top 5,489 | run A and later synthesis |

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
