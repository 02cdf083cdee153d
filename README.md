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

Every memory's clock is gated by its enable, so a memory draws clock power only in the
cycles in which it is accessed. Both revisions pass the whole sign-off at every level
with the release bars, in one `make signoff SIGNOFF_ARGS=--release` from a clean
checkout (Release 1.3). `signoff/pending` holds no row.

## Targets and results

Figures are from the release 1.3 run (`runs/release.rst`) and the sign-off runs named
in the last column, recorded in `runs/`, and from the project's own checks on the same
layouts. Release 1.3 gates every memory's clock and was laid out again at every level
(`runs/memory_gating.rst`), with release 1.2's floorplan, pins, power grid and outline.

| Target | Specification | Base | ECO revision | Runs |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.176 ns | setup at SS / hold at FF: lane +41.1 / +14.0 ps, front end +74.0 / +12.6 ps, top +100.6 / +11.6 ps | lane +41.0 / +14.0 ps, top +100.6 / +11.6 ps | release run |
| Flat timing of all levels, on sign-off's parasitics | no violation | SS setup +41.1, hold +28.8 ps; FF setup +333.7, hold +11.6 ps | SS setup +41.0, hold +28.8 ps; FF setup +333.4, hold +11.6 ps | release run, `make check-flat-timing`, `make check-flat-timing-eco` |
| Top's models against flat timing, `func` and `shift` mode, SS, TT and FF | every arc at most 2 ps optimistic and 5% of its window pessimistic (integration notes) | setup -3.1 to +0.4 ps, clock to output -1.1 to +0.3 ps, hold -0.9 to +0.1 ps, no listed miss | same | release run, `make check-handoff` |
| Top's port nets, pin to first cell | at most 20 um and 4 fF (floorplan, Port nets) | longest 16.9 um (ring outputs), largest 2.8 fF; west ports 2.9 um, 0.30 fF; scan inputs 6.7 um, 0.80 fF | same | release run, `make checks` |
| Loop reserve for the ECO (DR-09) | rounding delay plus 15 ps | +207.1 ps into the first correction's registers, +163.0 ps into the second's (layout, SS, no reserve) | +47.2 ps after the change (layout), +41.0 ps for the whole ECO lane at sign-off | `runs/loop_reserve.rst` |
| ECO size | at most 400 cells added or moved a lane | | 147 added, 0 moved (35 spares used, 40 resized) | release run |
| Window throughput | at most 500 cycles | 490 cycles | 490 cycles | bench workload |
| Posterior latency | at most 9 cycles | at most 9 over 6,121 results | at most 9 over 6,201 results | release run, `make check-latency`, `make check-latency-eco` |
| Lane size | about 27,000 cells | 26,569 cells at 7 PEs (synthesis), 2 memory gates included | 26,866 (the patched RTL resynthesized) | release run |
| Front-end size | about 18,000 cells | 23,299 cells (specification, PE count), 8 memory gates included | base's | release run |
| Top size | about 8,000 cells | 2,768 cells (4,953 placed); 132,311 with all levels | 133,499 with all levels | release run |
| SRAMs | 16 | 16 (8 in the front end, 2 in each lane), each clocked through a gate on its enable | 16 | RTL, `make check-memory-gates` |
| SLVT share | at most 25% of cells | lane 11.0%, front end 4.1%, top 2.7% | lane 11.1% | release run, `make checks`, `make checks-eco` |
| Starting utilization | 52% | lane 51.9%, front end 52.0% | base's | `make checks` |
| Outline | 2:1, channels at most 12 um | 410.4 x 205.2 um, channels 11.88 um, west strip 4.32 um | base's | `make checks` |
| Static IR drop | 3% a rail (2.25% top, 0.75% a partition) | lane 0.13%, front end 0.17%, top 1.15% (VDD) | lane 0.13%, top 1.15% | release run |
| Power on the workload | goals of the project's sign-off configurations: front end 38.0 mW, lane 16.5 mW, cluster 106 mW | 102.4 mW for the cluster (lanes 16.0 mW each, front end 36.9 mW), against 132.7 mW in release 1.2 | 102.5 mW for the cluster (ECO lanes 16.0 mW each) | release run, `runs/memory_gating.rst` |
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
ECO on it, proved equal to the patched RTL, and the hand-off, model and port-net checks
on their hand-made bad cases. Continuous integration runs `.ci/run`, which installs what
it needs and calls it (13 minutes on a clean clone of commit 51b5b1d, on this machine
with 15 cores).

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
it took 105 minutes on this machine with 15 cores for release 1.3, 9 of them to GDS and
37 for the five sign-offs, with the continuous integration script running beside it
for 25 minutes, 92 minutes for release 1.2, 84 for release 1.1 and 63 for release 1.0,
before the model comparison was added. Another clean run of release 1.0's flow took 90 minutes on a
machine of the same size, so the time varies with the machine and its load. The views for the chip top, and what the chip top must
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
| `checks/` | the project's own checks: scan shift, four-state reset, SLVT, utilization, channels, port nets, latency, flat timing, memory clock gates, ECO frozen items, hand-off views, models against flat timing, GDS comparison, and the power tables of run records |
| `tools/` | make includes and scripts for the tools, and their versions |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
| `eco/` | the round-to-nearest change, applied to a copy for the ECO revision |

## Release

| Release | Commit | Change | Rebuild |
|---|---|---|---|
| 1.3 | 4c05c43 | every memory's clock gated by its enable; cluster power 132.7 to 102.4 mW | `git checkout 4c05c43`, then `make signoff SIGNOFF_ARGS=--release` |
| 1.2 | ca73963 | west strip of rows for the west and scan ports' buffers | `git checkout ca73963`, then `make signoff SIGNOFF_ARGS=--release` |
| 1.1 | e8d05e8 | hand-off with every level's netlists and parasitics, models compared with flat timing | `git checkout e8d05e8`, then `make signoff SIGNOFF_ARGS=--release` |
| 1.0 | 1cda700 | first release, both revisions | `git checkout 1cda700`, then `make signoff SIGNOFF_ARGS=--release` |

Each release builds from its own commit alone, with an empty build folder.

Release 1.3 is commit 4c05c43. `make signoff SIGNOFF_ARGS=--release` ran on a clean
clone of it with an empty build folder and gave SIGNOFF PASS with the release bars at
`align_lane`, `align_frontend`, `align_cluster`, `align_lane_eco` and
`align_cluster_eco`, every own check passed on both revisions, the hand-off of both
revisions passed `make check-handoff` with the models of both modes, and make ended with
status 0 (`runs/release.rst`). Its figures had been recorded from the same layouts in a
run of their own (`make signoff SIGNOFF_ARGS=--record`, runs L11, F8, T12, E12 and E13).
Every memory's clock now runs through a gate on the memory's enable, and power on the
workload fell from 132.7 to 102.4 mW for the cluster, from 54.6 to 36.9 mW in the front
end and from 19.1 to 16.0 mW in each lane (16.0 mW in each ECO lane), within the goals
of 38.0, 16.5 and 106 mW that the sign-off configurations now hold
(`runs/memory_gating.rst`). Every level was laid out again with release 1.2's
floorplan, pins, power grid and outline. The layout's loop reserve for the ECO now
covers the rounding's measured cost, and the ECO lane closes at +41.0 ps against +19.9 ps
in release 1.2 (`runs/loop_reserve.rst`). The top's setup at SS fell from +145.7 to
+100.6 ps and its hold at FF from +16.6 to +11.6 ps, and the static IR drop from 1.71%
to 1.15%. Commit 51b5b1d after it corrects the context of a test case of the test command
(`tests/cases/memory_checks`), which `make signoff` does not read, and the other commits
after 4c05c43 add run records and documents only.

Releases 1.2, 1.1 and 1.0 are described in `runs/release.rst`.

## Status

RTL freeze is declared in the specification (RTL freeze and outline). `signoff/pending`
holds no row. Open items that no limit covers are listed in `doc/integration.rst` (Open
items):

* The IR drop with the chip's bump pattern has not been computed. Sign-off's `ir` item
  gives the static drop with ideal supplies at every M9 pin shape (top 1.15%, lane
  0.13%, front end 0.17%).
* The netlists for LVS (`*_pg.v` in the hand-off) have not been compared with the GDS by
  an LVS tool, because the kit gives no LVS deck. Sign-off's own `lvs` item traces the
  GDS's metal and vias to the cells' pins against the routed database at every level
  (opens, shorts, port labels, cells and wells) and extracts no device, so it covers the
  wiring of the GDS but not the netlists for LVS or the transistors inside the cells.
