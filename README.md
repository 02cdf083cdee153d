# Aligner cluster

The aligner cluster aligns nanopore events to reference 6-mers with a profile hidden
Markov model (match, stay and skip states) by the forward-backward algorithm, and gives
every event its most likely reference position and that position's log posterior. It is
one hardened block of a methylation and polishing accelerator, built in ASAP7 for
850 MHz at the slow corner: a front-end partition that normalizes events and looks up
the 6-mer table in eight SRAMs, four copies of a lane partition with 7 PEs, a forward
store and an event store each, and a top with the result collector and a register ring.

![Top level after routing](runs/align_cluster_route.png)

The RTL is frozen and every level is routed to GDS. The lane is signed off
(SIGNOFF PASS); the front end and the top are not signed off, and their open items
stand in `signoff/pending` with their figures (see Status).

## Targets and results

| Target | Specification | Result | Run (commit) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.176 ns | setup at SS / hold at FF by sign-off: lane +27.3 / +13.1 ps, front end +81.5 / +12.2 ps, top +103.2 / +17.3 ps | runs L4, F2, T2 (`runs/signoff_*.rst`) |
| Flat timing of all levels | no violation | SS setup +22.1, hold +31.0 ps; FF setup +332.6, hold +12.4 ps | `make check-flat-timing` after T2 |
| Recurrence loop slack | in every run record | +29.5 ps after routing (flow report) | lane route, same run |
| Rounding ECO reserve (DR-09) | rounding delay plus margin | rounding adds about 30 ps a correction; 29.5 ps left | S1 (a066ec9), lane route |
| Window throughput | at most 500 cycles | 490 cycles (`FIGURE window_cycles`) | bench workload, every run |
| Posterior latency | at most 9 cycles | at most 9 over 5,427 results, measured by `make check-latency`; RTL assertions hold on every bench run | checks (eafe012) |
| Lane size | about 27,000 cells | 26,852 cells at 7 PEs (synthesis) | S1 (a066ec9) |
| Front-end size | about 18,000 cells | 23,272 cells (synthesis) | S1 (a066ec9) |
| Top size | about 8,000 cells | 2,768 cells (synthesis) | S1 (a066ec9) |
| SRAMs | 16 | 16 (8 in the front end, 2 in each lane) | RTL |
| SLVT share | at most 25% of cells | lane 10.9%, front end 3.0%, top 0% (placed) | checks (eafe012) |
| Starting utilization | 52% | lane 51.9%, front end 52.1% | P2, routing pass |
| Outline | 2:1, channels at most 12 um | 410.4 x 205.2 um, channels 11.88 um | routing pass |
| Static IR drop | 3% a rail (2.25% top, 0.75% a partition) | lane 0.14%, top 1.70%; front end not computed (split grid, `signoff/pending`) | L3, T2, F2 |
| Sign-off | SIGNOFF PASS at every level | lane PASS; front end 24 checks pass, 4 open; top 27 pass, 2 open | L4, F2, T2 |

Runs are listed in `runs/runs.rst`, with a record for each run that decided something.

## Test command

    make check

It runs the reference model's tests, the testbench and the comparison of the sustained
workload's east trace, `signoff run --only lock,design,bench,coverage,mutants` at every level,
the lane from synthesis through global placement with its constraint, macro and supply
checks and the floorplan and scan check, an equivalence proof of that netlist against
the RTL, and `signoff run --early` at every level. Continuous integration runs
`.ci/run`, which calls it. `make signoff` rebuilds every level to GDS and runs the whole
sign-off and the project's own checks (`doc/checks.rst`); it runs outside CI.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/<level>.toml`, with the specification's locked limits in
`signoff/<level>.limits.toml`), and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD and OpenSTA,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, constraints, floorplan, checks, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/`, `model/` | testbench, generated cases, bit-exact reference model |
| `constraints/` | SDC for every level, both modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, views |
| `checks/` | the project's own checks: scan shift, four-state reset, SLVT, utilization, channels, latency, flat timing |
| `tools/` | make includes and scripts for the tools, and their versions |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
| `eco/` | the round-to-nearest change, kept for the ECO revision |

## Status

RTL freeze is declared in the specification (RTL freeze and outline). The lane passes
the whole sign-off. The front end misses its supply grid, which the routing pocket
between its memory rows splits in two (and with it the middle memories' supply and the
IR drop), and two slews by 1.7%; the top misses one slew on a front-end output by 4%,
and its check of the levels waits for the front end. Each item stands in
`signoff/pending` with its figure and cause, and the run records in `runs/` give the
attempts. The ECO revision has not been started.
