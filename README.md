# Aligner cluster

The aligner cluster aligns nanopore events to reference 6-mers with a profile hidden
Markov model (match, stay and skip states) by the forward-backward algorithm, and gives
every event its most likely reference position and that position's log posterior. It is
one hardened block of a methylation and polishing accelerator, built in ASAP7 for
850 MHz at the slow corner: a front-end partition that normalizes events and looks up
the 6-mer table in eight SRAMs, four copies of a lane partition with 7 PEs, a forward
store and an event store each, and a top with the result collector and a register ring.

![Top level after routing](runs/align_cluster_route.png)

There are two revisions. The base truncates the interpolated log-add correction, and
the ECO revision rounds it to nearest in both loop corrections of every PE
(`eco/round_nearest.patch`). The ECO revision is made by a script on the base's routed
lane (`flow/eco_round.tcl`), and its top keeps the base's layout.

Both revisions pass the whole sign-off at every level with the release bars, in one
`make signoff SIGNOFF_ARGS=--release` from a clean checkout (Release 1.1).
`signoff/pending` holds no row.

## Targets and results

Figures are from the release 1.1 run (`runs/release.rst`) and the sign-off runs named
in the last column, recorded in `runs/`, and from the project's own checks on the same
layouts. The release runs' lane, front end and ECO lane are the layouts of runs L6, F4
and E1 byte for byte, and releases 1.0 and 1.1 have the same layouts.

| Target | Specification | Base | ECO revision | Runs |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.176 ns | setup at SS / hold at FF: lane +30.0 / +14.1 ps, front end +71.8 / +12.8 ps, top +110.0 / +12.4 ps | lane +19.9 / +14.1 ps, top +110.0 / +12.4 ps | release run |
| Flat timing of all levels, on sign-off's parasitics | no violation | SS setup +30.0, hold +31.7 ps; FF setup +340.7, hold +12.4 ps | SS setup +19.9, hold +31.7 ps; FF setup +340.7, hold +12.4 ps | release run, `make check-flat-timing`, `make check-flat-timing-eco` |
| Top's models against flat timing | every arc at most 2 ps optimistic and 5% of its window pessimistic (integration notes) | setup -7.2 to +0.2 ps, clock to output -1.1 to +0.3 ps, hold -0.9 to +1.8 ps; hold at 67 west inputs and 3 scan inputs up to +6.4 ps (listed misses) | same | release run, `make check-handoff`, `runs/model_compare.rst` |
| Loop reserve for the ECO (DR-09) | rounding delay plus 15 ps | +89.2 ps into the second correction's registers, +129.3 ps into the first's (layout, SS) | +16.0 and +7.0 ps after the change (layout), +19.9 ps at sign-off | `runs/loop_reserve.rst`, `runs/correlation.rst` |
| ECO size | at most 400 cells added or moved a lane | | 147 added, 0 moved (35 spares used, 37 resized) | E1 |
| Window throughput | at most 500 cycles | 490 cycles | 490 cycles | bench workload |
| Posterior latency | at most 9 cycles | at most 9 over 6,121 results | at most 9 over 6,201 results | release run, `make check-latency`, `make check-latency-eco` |
| Lane size | about 27,000 cells | 26,466 cells at 7 PEs (synthesis) | 26,934 (the patched RTL resynthesized) | release run |
| Front-end size | about 18,000 cells | 23,303 cells (specification, PE count) | base's | release run |
| Top size | about 8,000 cells | 2,768 cells; 131,903 with all levels | 133,775 with all levels | release run |
| SRAMs | 16 | 16 (8 in the front end, 2 in each lane) | 16 | RTL |
| SLVT share | at most 25% of cells | lane 10.8%, front end 3.0%, top 4.0% | lane 11.0% | release run, `make checks`, `make checks-eco` |
| Starting utilization | 52% | lane 52.0%, front end 51.9% | base's | `make checks` |
| Outline | 2:1, channels at most 12 um | 410.4 x 205.2 um, channels 11.88 um | base's | `make checks` |
| Static IR drop | 3% a rail (2.25% top, 0.75% a partition) | lane 0.14%, front end 0.36%, top 1.71% | lane 0.14%, top 1.71% | release run |
| Power on the workload | | 132.9 mW for the cluster (lanes 19.1 mW each, front end 54.6 mW) | 132.9 mW for the cluster (ECO lanes 19.1 mW each) | release run |
| Sign-off | SIGNOFF PASS at every level | lane, front end and top PASS with the release bars | lane and top PASS with the release bars | release run |

Runs are listed in `runs/runs.rst`, with a record for each run that decided something.
The SRAM models have typical views only, so paths that touch them and their power and
IR drop are estimates.

## Test command

    make check

It runs the reference model's tests, the testbench and the comparison of the sustained
workload's east trace, the ECO revision's testbench on the patched RTL with its trace
against the base's, `signoff run --only lock,design,bench,coverage,mutants` at every
level, the lane from synthesis through global placement with its constraint, macro and
supply checks and the floorplan and scan check, an equivalence proof of that netlist
against the RTL, `signoff run --early` at every level, the lane routed with the rounding
ECO on it, proved equal to the patched RTL, and the hand-off and model checks on their
hand-made bad cases. Continuous integration runs `.ci/run`, which installs what it needs
and calls it (13 minutes on a clean clone of commit e8d05e8, on this machine with 15
cores).

## Building and signing off

    make signoff                          # both revisions, GDS, sign-off and own checks
    make signoff SIGNOFF_ARGS=--record    # the same, and records the figures in runs/signoff.csv
    make signoff SIGNOFF_ARGS=--release   # a release: the same with the release bars
    make handoff                          # hand-off views of both revisions
    make check-handoff

A release run holds each level to the release bars and compares its figures with those
recorded in `runs/signoff.csv`. Sign-off refuses both arguments in one run, so figures
are recorded in a run of their own before the release run.

`make signoff` builds, in this order: the base's lane and front end to GDS, their
views, the base's top, the ECO lane from the base's routed lane and the ECO top. It
then runs the whole sign-off at `align_lane`, `align_frontend`, `align_cluster`,
`align_lane_eco` and `align_cluster_eco`, the own checks (`doc/checks.rst`) on both
revisions, flat timing of both tops, the ECO lane's equivalence with the patched RTL and
the hand-off views with their checks. From a clean checkout with an empty build folder
it took 84 minutes on this machine with 15 cores for release 1.1, 8 of them to GDS, and
63 minutes for release 1.0, before the model comparison was added. Another clean run of
release 1.0's flow took 90 minutes on a machine of the same size, so the time varies with
the machine and its load. The views for the chip top, and what the chip top must
provide, are described in `doc/integration.rst`.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/<level>.toml`, with the specification's locked limits in
`signoff/<level>.limits.toml`), and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD and OpenSTA,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

Sign-off refuses a frozen start that equals the final layout. The ECO top's DEF is the
base's byte for byte, so its frozen table starts from the base's routed netlist (ports,
netlist and clock tree), and `make check-eco-frozen` holds the DEF itself, the memories'
places and the supply wiring.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, constraints, floorplan, checks, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/`, `model/` | testbench, generated cases, bit-exact reference model |
| `constraints/` | SDC for every level, both modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, views, the ECO script, hand-off |
| `checks/` | the project's own checks: scan shift, four-state reset, SLVT, utilization, channels, latency, flat timing, ECO frozen items, hand-off views, models against flat timing |
| `tools/` | make includes and scripts for the tools, and their versions |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
| `eco/` | the round-to-nearest change, applied to a copy for the ECO revision |

## Release

Release 1.1 is commit e8d05e8. `make signoff SIGNOFF_ARGS=--release` ran on a clean
clone of it with an empty build folder and gave SIGNOFF PASS with the release bars at
`align_lane`, `align_frontend`, `align_cluster`, `align_lane_eco` and
`align_cluster_eco`, every own check passed on both revisions, and make ended with status
0 (`runs/release.rst`). Its layouts and sign-off figures are release 1.0's. It adds the
partitions' netlists and parasitics and the netlists for LVS to the hand-off, the top's
models written from every level's netlist and parasitics and compared with flat timing
(`runs/model_compare.rst`), flat timing on sign-off's parasitics and the ECO revision's
latency. The correlation of the layout's timing with sign-off's is recorded in
`runs/correlation.rst`. The commits after e8d05e8 add run records and documents only.

Release 1.0 is commit 1cda700, made the same way; its ECO top passed on a repeated run
after a figure was recorded again (`runs/release.rst`).

## Status

RTL freeze is declared in the specification (RTL freeze and outline). `signoff/pending`
holds no row. Open items that no limit covers are listed in `doc/integration.rst` (Open
items): the IR drop with the chip's bump pattern; hold at the 67 west-stream inputs and
three scan inputs, where the models are up to 6.4 ps optimistic against flat timing
because the port nets run past the front end to their buffers (listed misses in
`checks/model_misses.txt`); and LVS of the netlists for LVS, which are checked against
the logical netlists but not against the GDS.
