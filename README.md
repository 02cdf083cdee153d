# Aligner cluster

The aligner cluster aligns nanopore events to reference 6-mers with a profile hidden
Markov model (match, stay and skip states) by the forward-backward algorithm, and gives
every event its most likely reference position and that position's log posterior. It is
one hardened block of a methylation and polishing accelerator, built in ASAP7 for
850 MHz at the slow corner: a front-end partition that normalizes events and looks up
the 6-mer table in eight SRAMs, four copies of a lane partition with 7 PEs, a forward
store and an event store each, and a top with the result collector and a register ring.

![Top level after placement](runs/align_cluster_place.png)

The design is not signed off. The trial netlist is placed at every level; routing,
GDS and the whole sign-off run are the next work (see Status).

## Targets and results

| Target | Specification | Result | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.176 ns | placed WNS: lane +20.1 ps, front end +48.9 ps, top +218.4 ps (ideal clock) | P2 (f3bb063) |
| Recurrence loop slack | reported in every run | +25.5 ps placed, 60 ps held back in synthesis | P2 (f3bb063) |
| Rounding ECO reserve (DR-09) | rounding delay plus margin | rounding adds about 30 ps a correction; 25.5 ps left at placement | S1 (a066ec9) |
| Window throughput | at most 500 cycles | 490 cycles (`FIGURE window_cycles`) | bench workload (4ea43f9) |
| Posterior latency | at most 9 cycles | RTL assertions hold on every result of every bench run | bench (4ea43f9) |
| Lane size | about 27,000 cells | 26,852 cells at 7 PEs (synthesis) | S1 (a066ec9) |
| Front-end size | about 18,000 cells | 23,272 cells (synthesis) | S1 (a066ec9) |
| Top size | about 8,000 cells | 2,768 cells (synthesis) | S1 (a066ec9) |
| SRAMs | 16 | 16 (8 in the front end, 2 in each lane) | RTL |
| SLVT share | at most 25% of cells | lane 14.2%, front end 1.8%, top 0% (placed) | P2 (f3bb063) |
| Starting utilization | 52% | lane 51.9%, front end 51.7% | P2 (f3bb063) |
| Outline | 2:1, channels at most 12 um | 410.4 x 205.2 um | P2 (f3bb063) |
| Static IR drop | 3% a rail | not run yet | |
| Setup at SS, hold at SS and FF after routing | no violation | not run yet | |

Runs are listed in `runs/runs.rst`, with a record for each run that decided something.

## Test command

    make check

It runs the reference model's tests, the testbench and the comparison of the sustained
workload's east trace, `signoff run --only lock,design,bench,mutants` at every level,
the lane from synthesis through global placement with its constraint, macro and supply
checks and the floorplan and scan check, an equivalence proof of that netlist against
the RTL, and `signoff run --early` at every level. Continuous integration runs
`.ci/run`, which calls it.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/<level>.toml`, with the specification's locked limits in
`signoff/<level>.limits.toml`), and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD (pictures),
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, constraints, floorplan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/`, `model/` | testbench, generated cases, bit-exact reference model |
| `constraints/` | SDC for every level, both modes |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `tools/` | make includes and scripts for the tools, and their versions |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and layout pictures |
| `eco/` | the round-to-nearest change, kept for the ECO revision |

## Status

Open items stand in `signoff/pending` once the whole sign-off run has been made.
