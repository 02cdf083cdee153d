# Aligner cluster

The aligner cluster aligns nanopore events to reference 6-mers with a profile hidden
Markov model (match, stay and skip states) by the forward-backward algorithm, and gives
every event its most likely reference position and that position's log posterior. It is
one hardened block of a methylation and polishing accelerator, built in ASAP7 for
850 MHz at the slow corner: a front-end partition that normalizes events and looks up
the 6-mer table in eight SRAMs, four copies of a lane partition with 7 PEs, a forward
store and an event store each, and a top with the result collector and a register ring.

![Top level after routing](runs/align_cluster_route.png)

There are two revisions of the 850 MHz part. The base truncates the interpolated log-add
correction, and the ECO revision rounds it to nearest in both loop corrections of every
PE (`eco/round_nearest.patch`). The ECO revision is made by a script on the base's
routed lane (`flow/eco_round.tcl`), and its top keeps the base's layout.

A 900 MHz speed grade (levels `align_lane_900`, `align_frontend_900` and
`align_cluster_900`) runs the core clock at 1.111 ns and computes the ECO revision's
function, with the rounding synthesized from RTL. It drops into the same slot: its top
has the 850 MHz top's outline and every pin in place, and its partitions keep their
outlines, pins, memories and power grids. It can stand in for the ECO revision only
(specification, Speed grade; `doc/integration.rst`, Parts). It is built in
`build/grade900` under the 850 MHz levels' names. The partitions' RTL and layouts stay
release 1.3's (850 MHz) and 1.4's (grade) byte for byte (`make check-layout-sums`).

Every memory's clock is gated by its enable, so a memory draws clock power only in the
cycles in which it is accessed. Release 1.5 (commit a079c25) is the current release.
It revises the tops' supply grid above M7 (`flow/grid_revision.tcl`, a stage after
routing that writes the layout `7_grid`), so that each top meets its IR drop share when
the chip feeds it from one-point bumps at any phase of the bump grid. It also repairs the
top in its RTL, scan stitching and constraints (`runs/ring_handshake.rst`). The core
holds off ring accesses from the time it sees `ring_rst_n` low until the ring node has
been through its reset, a core reset leaves the ring handshake as it is, and the top's
two scan chains are cut by clock. Every signal pin stays at its release 1.4 place, and
the partitions' layouts are release 1.3's (850 MHz) and 1.4's (grade). Its release run
(R18) gave SIGNOFF PASS with the release bars at all eight levels, and every own check
passed (Release). `signoff/pending` holds no row.

## Targets and results

The figures are from release run R18 (`runs/release.rst`), on a clean clone of a079c25
with an empty build folder. It gave the figures recorded from runs T15 (base), E17 (ECO
revision) and G15 (grade) of the working build (`runs/ring_handshake.rst`).
The grade's limits are the 850 MHz limits with the core clock at 1.111 ns.

| Target | Specification | Base | ECO revision | 900 MHz grade | Runs |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.176 ns (grade 1.111 ns) | setup at SS / hold at FF: lane +41.1 / +14.0 ps, front end +74.0 / +12.6 ps, top +56.6 / +16.4 ps | lane +41.0 / +14.0 ps, top +56.6 / +16.4 ps | lane +37.4 / +14.3 ps, front end +82.4 / +14.3 ps, top +147.4 / +11.9 ps (hold at SS +40.3 ps) | R18 |
| Flat timing of all levels, on sign-off's parasitics | no violation | SS setup +41.1, hold +28.8 ps; FF setup +319.5, hold +12.6 ps | SS setup +41.0, hold +28.8 ps; FF setup +319.6, hold +12.6 ps | SS setup +37.4, hold +32.3 ps; FF setup +363.1, hold +11.9 ps | R18, `make check-flat-timing` (each build) |
| Top's models against flat timing, `func` and `shift` mode, SS, TT and FF | every arc at most 2 ps optimistic and 5% of its window pessimistic (integration notes) | 2,544 arcs within their bounds, most optimistic +0.26 ps, most pessimistic -3.07 ps, no listed miss | same | 2,544 arcs within their bounds, +0.39 to -3.01 ps, no listed miss; `func` mode also within them with `BUFx2` drivers and 20 fF loads and with `BUFx12f` and 1 fF, all three parts (M1, on R15's views) | R18, M1, `make check-handoff` |
| Top's port nets, pin to first cell | at most 20 um and 4 fF (floorplan, Port nets) | longest 19.84 um (`east_data[5]`), largest 3.14 fF (`ring_out_valid`); west ports 2.9 um, 0.30 fF; scan inputs 6.7 um, 0.80 fF | same | longest 17.69 um (ring outputs), largest 2.77 fF; `clk` 5.93 um | R18, `make checks` |
| Drop-in | the grade's top abstract equal to the 850 MHz top's in outline and pins; outline and signal pins as release 1.4's | 216 signal pins and outline equal release 1.4's (the top's plan keeps them); supply pins 2.0 um wide (1.6 um in 1.4) | same | outline 410.4 x 205.2 um and 218 pins, supply pins included, equal the 850 MHz top's; signal pins equal release 1.4's | R18, `make check-drop-in`, `make check-signal-pins` |
| Loop reserve for the ECO (DR-09) | rounding delay plus 15 ps | +207.1 ps into the first correction's registers, +163.0 ps into the second's (layout, SS, no reserve) | +47.2 ps after the change (layout), +41.0 ps for the whole ECO lane at sign-off | no reserve: rounding synthesized; loop stages +32.1, +27.4, +31.0 ps (layout), rounding costs 51.1 and 31.2 ps of the second and third stages' slack | `runs/loop_reserve.rst`, `runs/speed_grade_900.rst` |
| ECO size | at most 400 cells added or moved a lane | | 147 added, 0 moved (35 spares used, 40 resized) | no ECO; spares placed as in the base | release run |
| Window throughput | at most 500 cycles | 490 cycles | 490 cycles | 490 cycles | bench workload |
| Posterior latency | at most 9 cycles | at most 9 over 6,121 results | at most 9 over 6,201 results | at most 9 over 6,201 results | release runs, `make check-latency`, `make check-latency-eco`, the grade's checks |
| Lane size | about 27,000 cells | 26,569 cells at 7 PEs (synthesis), 2 memory gates included | 26,866 (the patched RTL resynthesized) | 27,222 | release runs |
| Front-end size | about 18,000 cells | 23,299 cells (specification, PE count), 8 memory gates included | base's | 23,424 | release runs |
| Top size | about 8,000 cells | 2,784 cells; 132,327 with all levels | 133,515 with all levels | 2,783 cells; 135,063 with all levels | synthesis of the repaired top, release runs |
| SRAMs | 16 | 16 (8 in the front end, 2 in each lane), each clocked through a gate on its enable | 16 | 16 | RTL, `make check-memory-gates` |
| SLVT share | at most 25% of cells | lane 11.0%, front end 4.1%, top 2.1% | lane 11.1% | lane 13.8%, front end 3.7%, top 2.0% | release runs, `make checks`, `make checks-eco`, the grade's checks |
| Starting utilization | 52% (850 MHz part; the grade keeps its outline) | lane 51.9%, front end 52.0% | base's | lane 52.5%, front end 52.2% (recorded) | `make checks` |
| Outline | 2:1, channels at most 12 um | 410.4 x 205.2 um, channels 11.88 um, west strip 4.32 um | base's | base's | `make checks` |
| Static IR drop | 3% a rail (2.25% top, 0.75% a partition) | lane 0.13%, front end 0.17%, top 1.84% (VDD, fed at the bumps' worst phase) | lane 0.13%, top 1.84% | lane 0.11%, front end 0.28%, top 1.85% (VDD) | R18 |
| Top's IR drop fed from bumps, one point a bump, every phase of the bump grid | at most 2.25% (architecture, Top grid fed from bumps) | 162 of 162 phases: 0.84 to 1.84%, worst 1.839% (VDD) at VDD bumps x = 48.7, y = 12.5 um; 6.88% before the revision (IR2, 108 phases) | base's grid and layout | 162 of 162 phases: 0.84 to 1.85%, worst 1.851% | R18, IR2, `runs/ir_bumps.rst` |
| Power on the workload | goals of the sign-off configurations: front end 38.0 mW, lane 16.5 mW, cluster 106 mW; grade 38.0, 17.0 and 108 mW (DR-21) | 102.4 mW for the cluster (lanes 16.0 mW each, front end 36.9 mW) | 102.5 mW for the cluster (ECO lanes 16.0 mW each) | 104.9 mW for the cluster (lanes 16.6 mW each, front end 37.0 mW) | R18, `runs/memory_gating.rst`, `runs/speed_grade_900.rst` |
| Highest clock at SS | | | | about 920 to 930 MHz, set by the lane (model 1,084.9 ps) | `runs/speed_grade_900.rst` |
| Sign-off | SIGNOFF PASS at every level | lane, front end and top PASS with the release bars | lane and top PASS with the release bars | lane, front end and top PASS with the release bars | R18 |

Runs are listed in `runs/runs.rst`, with a record for each run that decided something.
The SRAM models have typical views only, so paths that touch them and their power and
IR drop are estimates.

## Test command

    make check

It runs the reference model's tests, the testbench and the comparison of the sustained
workload's east trace, the reset handshake testbench (`tb/align_reset_tb.sv`: power-up
from random and planted starts, a write cut by both resets, a core reset across a read's
acknowledge, in both simulators, about 2 minutes), the ECO revision's testbench on the
patched RTL with its trace against the base's, `signoff run --only lock,design,bench,coverage,mutants` at every
level, the lane from synthesis through global placement with its constraint, macro and
supply checks and the floorplan and scan check, an equivalence proof of that netlist
against the RTL, `signoff run --early` at every level, the lane routed with the rounding
ECO on it, proved equal to the patched RTL, the speed grade's bench on the ECO cases with
its east trace against the ECO revision's (`make bench-grade`) and its levels'
`signoff run --only lock,design,bench`, and the hand-off, model, port-net, layout
checksum, abstract comparison and scan checks on their hand-made bad cases. Continuous
integration runs `.ci/run`, which installs what it needs and calls it (27 minutes on a
clean clone of commit 25a3126 with an empty home folder, on this machine with 15 cores,
beside three sign-off runs).

## Building and signing off

    make signoff                          # both revisions and the grade, GDS, sign-off and own checks
    make signoff SIGNOFF_ARGS=--record    # the same, and records the figures in runs/signoff.csv
    make signoff SIGNOFF_ARGS=--release   # a release: the same with the release bars
    make handoff                          # hand-off views of both revisions
    make check-handoff
    make grade                            # the 900 MHz grade to GDS, in build/grade900

A release run holds each level to the release bars and compares its figures with those
recorded in `runs/signoff.csv`. Sign-off refuses both arguments in one run, so figures
are recorded in a run of their own before the release run.

`make signoff` builds, in this order: the base's lane and front end to GDS, their
views, the base's top and its revised grid, the ECO lane from the base's routed lane and
the ECO top (a copy of the base's layouts), and then the grade's lane, front end and top
with its revised grid in `build/grade900`. It runs the whole
sign-off at `align_lane`, `align_frontend`, `align_cluster`, `align_lane_eco` and
`align_cluster_eco`, then at `align_lane_900`, `align_frontend_900` and
`align_cluster_900` (their runs in `build/grade900/signoff/<level>`), the own checks
(`doc/checks.rst`) on both revisions, flat timing of both tops, the ECO lane's
equivalence with the patched RTL and the hand-off views with their checks, then the
850 MHz layouts' checksums against release 1.3's, the grade's own checks, flat timing,
memory gates, hand-off and bench, the grade's top abstract against the 850 MHz
top's, every top's signal pins against release 1.4's abstract, and last `make
ir-bumps`, sign-off's `ir` item at every phase of the bump grid on both tops. From a
clean checkout with an empty build folder it took 4 h 4 min on this machine with 15
cores for release 1.5 (R18): 15 minutes to GDS, 61 for the eight sign-offs, 95 for the
own checks and hand-off, and 72 for the bump sweep at 12 runs at a time. It took 160
minutes for the release 1.5 candidate R16 up to its bump sweep, which then ran 88
minutes, 164 minutes for release 1.4 (13 of them to GDS, 61 for the eight sign-offs),
181 minutes for its candidate d03719e, 105 minutes for release 1.3, 9 of them to GDS and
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

Each top's frozen table starts from its routed layout before the grid revision and
holds the netlist, placement, clock tree, base layers, outline and every wire and via on
M1 to M6, with a goal that admits only the two supply nets among the rerouted nets
(`nets_rerouted` counts every net whose wiring differs, supply nets included, and was 2
at each top in R16 and R18). The ECO top's layouts are the base's byte for byte, and `make
check-eco-frozen` holds them, the memories' places and the supply wiring.

`make ir-map` draws the drop map of a top fed at its configuration's sources, layer by
layer, from sign-off's power of each instance (pictures in `runs/`).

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
| `signoff/` | sign-off configurations of both revisions and the grade, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
| `eco/` | the round-to-nearest change, applied to a copy for the ECO revision |
| `grade900/` | the speed grade's own change and module, applied with the rounding to a copy in `build/grade900/rtl` |

## Release

| Release | Commit | Change | Rebuild |
|---|---|---|---|
| 1.5 | a079c25 | tops' supply grid revised above M7 for one-point bumps at any phase; ring hold, ring handshake kept across a core reset, top's scan chains cut by clock | `git checkout a079c25`, then `make signoff SIGNOFF_ARGS=--release` |
| 1.4 | 7c838c5 | 900 MHz speed grade beside the unchanged 850 MHz part; eight levels signed off | `git checkout 7c838c5`, then `make signoff SIGNOFF_ARGS=--release` |
| 1.3 | 4c05c43 | every memory's clock gated by its enable; cluster power 132.7 to 102.4 mW | `git checkout 4c05c43`, `git checkout ad75303 -- signoff/align_lane_900.limits.toml signoff/align_frontend_900.limits.toml signoff/align_cluster_900.limits.toml`, then `make signoff SIGNOFF_ARGS=--release` |
| 1.2 | ca73963 | west strip of rows for the west and scan ports' buffers | `git checkout ca73963`, the same three files from ad75303, then `make signoff SIGNOFF_ARGS=--release` |
| 1.1 | e8d05e8 | hand-off with every level's netlists and parasitics, models compared with flat timing | `git checkout e8d05e8`, the same three files from ad75303, then `make signoff SIGNOFF_ARGS=--release` |
| 1.0 | 1cda700 | first release, both revisions | `git checkout 1cda700`, the same three files from ad75303, then `make signoff SIGNOFF_ARGS=--release` |

Each release builds from its own commit with an empty build folder. Sign-off's lock item
compares every locked limits file with the project, and the grade's three files are now
locked (commit ad75303 copied them in), so a release before the grade needs them copied
into its checkout; its configurations do not include them, so they change nothing else
(DR-23). On release 1.3's commit, `signoff lock` gave `fail files: 3 of 102 locked files
are missing or changed` and `LOCK FAIL` without them, and `pass files: 0 of 102 locked
files are missing or changed` and `LOCK PASS` with them copied in.

Release 1.4 was made by `make signoff SIGNOFF_ARGS=--release` on a clean clone of
7c838c5 with an empty build folder (run R15, 2 h 44 min on 15 cores). It gave SIGNOFF
PASS with the release bars at align_lane, align_frontend, align_cluster,
align_lane_eco, align_cluster_eco, align_lane_900, align_frontend_900 and
align_cluster_900, with the locked bench and cases unchanged and the record check
passed at every level. The five 850 MHz levels' DEF and GDS equal release 1.3's (`make
check-layout-sums`, 10 files), the grade's abstract equals the 850 MHz top's (outline
410.4 x 205.2 um, 218 pins), the grade's power is 16.57, 36.98 and 104.93 mW against
its goals of 17.0, 38.0 and 108 mW, and every own check, flat timing, the memory gates,
the hand-off of all three parts with `make check-handoff` and the models of both modes
passed. An earlier release run of d03719e (R14) failed one own check, the grade top's
`clk` port net (20.85 um), which 4eb6535 fixed. Commits after 7c838c5 add records and
checks that `make signoff` does not run, and change no layout.

Release 1.5 was made by `make signoff SIGNOFF_ARGS=--release` on a clean clone of
a079c25 with an empty build folder (run R18, 4 h 4 min on 15 cores). It gave SIGNOFF
PASS with the release bars at all eight levels, with the locked bench and cases
unchanged and the record check passed at every level against `runs/signoff.csv`, whose
tops' figures come from runs T15, E17 and G15. Every own check passed. The partitions' DEF and GDS equal release
1.3's (850 MHz) and 1.4's (grade), and the repaired tops' layouts equal the sums in
`checks/layouts_grid.sha256` and the tops' lines of the other two lists (`make
check-layout-sums`, 22 files). Every top's 216 signal pins and outline equal release
1.4's, and the grade's abstract equals the 850 MHz top's with its supply pins. The bump
sweep passed at all 324 phases, worst 1.839% (base) and 1.851% (grade). Commit a079c25
differs from the repaired design of runs T15, E17 and G15 in a comment and documents
only. Commits after a079c25 add run records and documents, and change no layout.

The release 1.5 candidate R16 (commit 9ed321c, before the ring handshake repair) gave
SIGNOFF PASS with the release bars at all eight levels and failed `make
check-signal-pins` on a fault of that target, which 393ebdf fixed. The release run of
1813ed1 (R17) was lost after four levels when the machine ran out of memory.

Releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 and the runs R16 and R17 are described in
`runs/release.rst`.

## Status

RTL freeze is declared in the specification (RTL freeze and outline). `signoff/pending`
holds no row. Open items that no limit covers are listed in `doc/integration.rst` (Open
items):

* After power-up, `ring_rst_n` must fall no later than `rst_n` rises (integration notes,
  Resets). In the other order the core may perform a request that the ring node holds
  from power-up, as it performs a waiting access after a core reset alone.
* IR drop from the chip's bumps is now within the top's share at every phase of the bump
  grid. In release run R18's sweep (`make ir-bumps`, 324 phases) the base top's 162
  phases lie between 0.84% and 1.84%, worst 1.839% on `VDD` with `VDD` bumps at x =
  48.7 um and y = 12.5 um, where sign-off feeds its `ir` item. The grade's 162 phases lie
  between 0.84% and 1.85%, worst 1.851%. Run IR2, the sweep of release 1.4's grid, was stopped after 108
  of the base top's 162 phases (1.42% to 6.88%) and did not reach the grade's, so the
  table of the drop before the revision is partial (`runs/ir_bumps.rst`).
* The netlists for LVS (`*_pg.v` in the hand-off) have not been compared with the GDS by
  an LVS tool, because the kit gives no LVS deck. Sign-off's own `lvs` item traces the
  GDS's metal and vias to the cells' pins against the routed database at every level
  (opens, shorts, port labels, cells and wells) and extracts no device, so it covers the
  wiring of the GDS but not the netlists for LVS or the transistors inside the cells.
* The speed grade's benches keep the bench's own 1.176 ns clock, as the ECO revision's
  do, so that the grade's east trace is compared with the ECO revision's cycle for
  cycle; only the power workload runs at 1.111 ns. Run at 1.111 ns, the bench's
  `reset_sweep` fails in its last part (results from lane 1 that it does not expect),
  with the grade's RTL and with the ECO revision's RTL alike. The cause is in the bench,
  not the design: 10 ns of `ring_clk` is 9.0009 periods of 1.111 ns, so the sweep's wait
  for a `ring_clk` edge in the second half of a `clk` period lasts hundreds of ring
  cycles, and the long window that was to be cut by the core reset ends first and
  sends its results. With a ratio further from a whole number the same run passes
  (1.100, 1.105, 1.108, 1.115 and 1.120 ns pass; 1.25 ns, a ratio of 8, fails alike),
  and the grade's RTL passes all twelve runs of the ECO revision's list at 1.108 ns
  (`runs/speed_grade_900.rst`, Function). The locked bench is left as it is.
* The front end's timing model states its clock period as its minimum period (1,111.0
  ps in the grade, 1,176.0 ps in release 1.3), so the top's `min_period` check at
  `u_frontend/clk` passes with no margin by construction. The model writer computes the
  minimum period with every output at its `max_capacitance` (46.08 fF), where 20 outputs
  whose drivers also feed the front end's own registers need 1,276.4 ps, and then states
  the session's period, with no message. The front end's own minimum period at its real
  loads is 1,102.0 ps at SS (release 1.4's sign-off report), and the integration notes
  bound those 20 ports to 20 fF. Buffering them needs a new front-end layout, which this
  release does not make.
