Release runs
============

Release 1.5
-----------

Release 1.5 was made by ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit a079c25, with an empty build folder, on this machine (15 cores), as run R18. It
built both 850 MHz revisions and the 900 MHz grade to GDS with the tops' revised grid in
15 minutes (14:12:21 to 14:27:32), signed off the eight levels to 15:28:55, ran the own
checks, flat timing, memory gates and hand-off of both revisions and of the grade to
17:04, and then ``make ir-bumps`` over 324 phases, 12 runs at a time (wall time
1:12:05). It took 4 h 4 min (to 18:16) and ended with make status 0::

    SIGNOFF PASS align_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS align_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS align_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_frontend_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster_900: 31 passed; not applicable: antenna, rebuilt, faults
    PASS eco frozen align_cluster_eco: 6_final.def equal to the base's
    PASS eco frozen align_cluster_eco: 7_grid.def equal to the base's
    PASS layout sums: 10 files equal to checks/layouts_850.sha256
    PASS layout sums: 6 files equal to checks/layouts_900.sha256
    PASS layout sums: 6 files equal to checks/layouts_grid.sha256
    PASS lef compare align_cluster_900: outline 410.4 x 205.2 and 218 pins equal
    PASS lef compare align_cluster_base: outline 410.4 x 205.2 and 216 signal pins equal
    PASS lef compare align_cluster_eco: outline 410.4 x 205.2 and 216 signal pins equal
    PASS lef compare align_cluster_900: outline 410.4 x 205.2 and 216 signal pins equal
    PASS ir bumps: 324 phases of align_cluster, align_cluster_900 within the limit

The record check passed at every level against ``signoff.csv``, whose tops' rows come
from runs T15, E17 and G15 of the working build. The clean build gave the same figures
to the digits that sign-off prints.
The layout checksums of the repaired tops, which were written from the working build,
are reproduced by this clean build (``layouts_grid.sha256`` and the tops' lines of the
other two lists). Every other own check passed on both revisions and the grade: scan
(the top's chain 20 of 784 ``clk`` flip-flops and chain 21 of 75 ``ring_clk``
flip-flops, the ECO top's included), four-state reset, SLVT, utilization, channels,
port nets, latency (at most 9 cycles over 6,121 results in the base, 6,201 in the ECO
revision and the grade), flat timing, memory gates, the ECO lane's equivalence,
``check-eco-frozen``, the hand-off of all three parts with ``make check-handoff``, the
grade's bench with its east trace (1,008 entries) and ``make check-drop-in``.

.. list-table::
   :header-rows: 1

   * - Top
     - Setup SS (between registers)
     - Hold FF
     - Hold SS
     - IR drop
     - Power
     - Models, 2,544 arcs
     - Flat timing, SS / FF (setup, hold)
   * - ``align_cluster``
     - +56.6 ps (+223.7)
     - +16.4 ps
     - +39.4 ps
     - 1.839%
     - 102.42 mW
     - +0.26 to -3.07 ps
     - +41.1, +28.8 / +319.5, +12.6 ps
   * - ``align_cluster_eco``
     - +56.6 ps (+221.8)
     - +16.4 ps
     - +39.4 ps
     - 1.839%
     - 102.47 mW
     - +0.26 to -3.07 ps
     - +41.0, +28.8 / +319.6, +12.6 ps
   * - ``align_cluster_900``
     - +147.4 ps (+161.8)
     - +11.9 ps
     - +40.3 ps
     - 1.851%
     - 104.94 mW
     - +0.39 to -3.01 ps
     - +37.4, +32.3 / +363.1, +11.9 ps

The base top's worst setup path is a port path, ``u_frontend/scan_out[3]`` to
``scan_out[19]``. The partitions' figures equal release 1.4's, and their layouts equal
release 1.3's (850 MHz) and 1.4's (grade) byte for byte. Sign-off's ``ir`` item feeds
each top at the bump phase with ``VDD`` bumps at x = 48.7 um, y = 12.5 um.
The bump sweep passed at all 324 phases: the base top's lie between 0.84% and 1.84%,
worst 1.839% on ``VDD`` at that phase, and the grade's between 0.84% and 1.85%, worst
1.851% (``ir_bumps.rst``). Commit a079c25 differs from the design of runs T15, E17 and
G15 in a comment of the register file and documents only, and the top's synthesized
netlist is unchanged by it. The repairs against release 1.4 are described in
``ring_handshake.rst``.

Release 1.5 run (R17), lost
---------------------------

Run R17 was ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 1813ed1,
with an empty build folder, started at 07:57. It built every level to GDS and passed the
release bars at four levels before it was lost::

    align_lane          PASS, release bars
    align_frontend      PASS, release bars
    align_cluster       PASS, release bars (setup SS +102.5 ps, hold FF +11.6 ps, as R16)
    align_lane_eco      PASS, release bars

During ``align_cluster_eco``, before 09:57, the machine ran out of memory with four
sign-offs at once (this run's and three of another build's), and the runs on it, this
one among them, ended.
The run was not started again, because the top was then being repaired
(``ring_handshake.rst``), so release 1.5 was not made from 1813ed1. Release 1.5 is to be
made from the repaired design.

Release 1.5 candidate (R16)
---------------------------

Run R16 was ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 9ed321c,
with an empty build folder, on this machine (15 cores). It built both 850 MHz revisions
and the 900 MHz grade to GDS with the tops' revised grid in 20 minutes (20:59:37 to about
21:20), signed off the eight levels to 22:13, ran the own checks, flat timing, memory
gates and hand-off of both revisions and of the grade to 23:39, and then ``make
ir-bumps`` over 324 phases, 12 runs at a time. It took 4 h 2 min (to 01:01) and ended with make status 2, because one own check failed::

    SIGNOFF PASS align_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS align_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS align_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_frontend_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster_900: 31 passed; not applicable: antenna, rebuilt, faults
    PASS eco frozen align_cluster_eco: 6_final.def equal to the base's
    PASS eco frozen align_cluster_eco: 7_grid.def equal to the base's
    PASS layout sums: 10 files equal to checks/layouts_850.sha256
    PASS layout sums: 6 files equal to checks/layouts_900.sha256
    PASS lef compare align_cluster_900: outline 410.4 x 205.2 and 218 pins equal
    lef_compare.py: error: unrecognized arguments: base
    make[1]: *** [tools/checks.mk:201: check-signal-pins] Error 1
    PASS ir bumps: 324 phases of align_cluster, align_cluster_900 within the limit

The failed check is ``make check-signal-pins``: its make target passed the label
``align_cluster base`` as two words, and the comparison took the second for another
abstract. Commit 393ebdf labels each revision as ``align_cluster_base``, and the fixed
target then passed on R16's hand-off::

    PASS lef compare align_cluster_base: outline 410.4 x 205.2 and 216 signal pins equal
    PASS lef compare align_cluster_eco: outline 410.4 x 205.2 and 216 signal pins equal
    PASS lef compare align_cluster_900: outline 410.4 x 205.2 and 216 signal pins equal

Every other own check passed: scan, SLVT, utilization, channels, port nets and latency
of both revisions and the grade, flat timing, memory gates, the ECO lane's equivalence,
``check-eco-frozen``, the hand-off of all three parts with ``make check-handoff`` and
the models of both modes (2,544 arcs each, +0.43 to -3.08 ps in both revisions, +0.38 to
-3.09 ps in the grade, no listed miss), the grade's bench with its east trace (1,008
entries), and ``make check-drop-in`` with the supply pins. The record check passed at
every level against ``signoff.csv`` without a new recording: the ``ir`` figures are not
among the recorded ones, and sign-off's ``--record --only ir`` refused with "the checks
that ran gave no figure".

Each top's frozen table passed all 18 items (netlist, placement, clock tree, base layers,
outline, ports and the wires and vias of M1 to M6 and V1 to V6) with ``nets_rerouted`` at
2, which counts ``VDD`` and ``VSS``. The ``routing``, ``drc`` and ``lvs`` items passed on
the revised tops (``drc`` on the 177 of 882 windows that the deck ran on). The tops'
figures against release 1.4's:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup SS
     - Hold FF
     - Hold SS
     - IR drop
     - Power
   * - ``align_cluster``
     - +102.5 ps (+100.6)
     - +11.6 ps (+11.6)
     - +41.6 ps (+41.6)
     - 1.839% at the bumps' worst phase (1.15% along every strap)
     - 102.43 mW (102.42)
   * - ``align_cluster_eco``
     - +102.5 ps (+100.6)
     - +11.6 ps (+11.6)
     - +41.6 ps (+41.6)
     - 1.839% (1.15%)
     - 102.49 mW
   * - ``align_cluster_900``
     - +180.9 ps (+180.0)
     - +15.0 ps (+15.0)
     - +46.7 ps (+46.7)
     - 1.852% (1.16%)
     - 104.94 mW (104.93)

The partitions' figures equal release 1.4's. The tops' setup slack moved by up to
1.9 ps, within the record check, with the cells, placement and signal wiring unchanged;
sign-off extracts the signal nets from the revised layout, whose M8 straps stand over the
top's M7 wiring. The tops' DEF and GDS with the revised grid are listed in
``checks/layouts_grid.sha256``; the hand-off's GDS of each part equals its top's
``7_grid.gds``.

Release 1.4
-----------

Release 1.4 was made by ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit 7c838c5, with an empty build folder, on this machine (15 cores), as run R15. It
built both 850 MHz revisions and the 900 MHz grade to GDS in 13 minutes (14:31:25 to
14:44:45), signed off the five 850 MHz levels in 41 minutes and the grade's three in 21
(to 15:46:02), and ran the own checks, flat timing, memory gates and hand-off of both
revisions and of the grade. ``make ir-bumps`` (run IR1, ``ir_bumps.rst``) ran beside it
for 4 minutes during the own checks. The whole run took 2 h 44 min and ended with make
status 0::

    SIGNOFF PASS align_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS align_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS align_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_frontend_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS layout sums: 10 files equal to checks/layouts_850.sha256
    PASS slvt align_lane_900: 13.8% SLVT (limit 25%)
    PASS slvt align_frontend_900: 3.7% SLVT (limit 25%)
    PASS slvt align_cluster_900: 2.4% SLVT (limit 25%)
    PASS utilization align_lane_900: 52.5% of the free core (7680.6 um2), limits 0% to 100%
    PASS utilization align_frontend_900: 52.2% of the free core (7505.3 um2), limits 0% to 100%
    PASS latency align_cluster_900: at most 9 cycles over 6201 results (limit 9)
    port nets align_cluster_900: clock and reset inputs (2): longest 4.90 um (clk), largest 0.45 fF (clk)
    PASS port nets align_cluster_900: 216 ports within 20 um and 4 fF
    flat ss setup_wns 37.4 hold_wns 32.3      (grade)
    flat ff setup_wns 376.4 hold_wns 14.3      (grade)
    PASS memory gates align_lane ss      (grade; ff and the front end's alike)
    PASS handoff views build/grade900/handoff/900
    PASS model compare 900: 2544 arcs of func and shift mode within +2 ps and -5% of their window, 0 listed misses within their listed error
    traces match: 1008 entries      (grade against the ECO revision's recording)
    PASS lef compare align_cluster_900: outline 410.4 x 205.2 and 218 pins equal

The record check passed at every level against ``signoff.csv``, without a new
recording. The grade's DEF and GDS equal those of the development build that was
recorded (G9, G10 and G13), and the 850 MHz levels' equal release 1.3's. Sign-off
figures at SS setup and FF hold, with power:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Hold SS
     - IR drop
     - Power
   * - ``align_lane``
     - +41.1 ps
     - +14.0 ps
     - +28.8 ps
     - 0.13%
     - 15.99 mW
   * - ``align_frontend``
     - +74.0 ps
     - +12.6 ps
     - +31.9 ps
     - 0.17%
     - 36.86 mW
   * - ``align_cluster``
     - +100.6 ps
     - +11.6 ps
     - +41.6 ps
     - 1.15%
     - 102.42 mW
   * - ``align_lane_eco``
     - +41.0 ps
     - +14.0 ps
     - +28.8 ps
     - 0.13%
     - 16.00 mW
   * - ``align_cluster_eco``
     - +100.6 ps
     - +11.6 ps
     - +41.6 ps
     - 1.15%
     - 102.48 mW
   * - ``align_lane_900``
     - +37.4 ps
     - +14.3 ps
     - +32.3 ps
     - 0.11%
     - 16.57 mW
   * - ``align_frontend_900``
     - +82.4 ps
     - +14.3 ps
     - +34.9 ps
     - 0.28%
     - 36.98 mW
   * - ``align_cluster_900``
     - +180.0 ps
     - +15.0 ps
     - +46.7 ps
     - 1.16%
     - 104.93 mW

Not checked in this run: the IR drop with the chip's bumps, which sign-off's ``ir`` item
does not model (run IR1 on these layouts, ``ir_bumps.rst``), and LVS of the netlists for
LVS against the GDS (README, Status).

Release 1.4 candidate (R14)
---------------------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit d03719e, with an
empty build folder, on this machine (15 cores, with the continuous integration script
of d03719e running beside it for 17 minutes at the start). It built both 850 MHz
revisions and the 900 MHz grade to GDS in 15 minutes (10:50:45 to 11:05:43), signed off
the five 850 MHz levels in 42 minutes and the grade's three in about 30, and ran the own
checks, flat timing, memory gates and hand-off of both revisions and of the grade. The
whole run took 181 minutes::

    SIGNOFF PASS align_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS align_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS align_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_frontend_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS layout sums: 10 files equal to checks/layouts_850.sha256
    PASS slvt align_lane_900: 13.8% SLVT (limit 25%)
    PASS slvt align_frontend_900: 3.7% SLVT (limit 25%)
    PASS slvt align_cluster_900: 2.4% SLVT (limit 25%)
    PASS latency align_cluster_900: at most 9 cycles over 6201 results (limit 9)
    port nets align_cluster_900: clock and reset inputs (2): longest 20.85 um (clk), largest 2.17 fF (clk)
    FAIL port nets align_cluster_900: 1 of 216 ports beyond the bounds or unread
    flat ss setup_wns 37.4 hold_wns 32.3      (grade)
    flat ff setup_wns 377.0 hold_wns 14.3      (grade)
    PASS memory gates align_lane ss      (grade; ff and the front end's alike)
    PASS model compare 900: 2544 arcs of func and shift mode within +2 ps and -5% of their window, 0 listed misses within their listed error
    traces match: 1008 entries      (grade against the ECO revision's recording)
    PASS lef compare align_cluster_900: outline 410.4 x 205.2 and 218 pins equal
    make: *** [Makefile:219: signoff] Error 1

Every sign-off level passed with the release bars, and the record check passed at the
grade's levels against the recording runs G9 to G11, whose DEFs the release run
reproduced byte for byte. The 850 MHz levels' own checks and hand-off passed as in
release 1.3, and their DEF and GDS equal release 1.3's. One own check failed, so make
ended with status 1: the grade top's ``clk`` reached the tree's root buffer over 20.85
um of wire, against the 20 um bound of the port nets. Commit 4eb6535 moves the root
beside its pin (``speed_grade_900.rst``, run G12), and the grade top was signed off and
recorded again (G13). The release run of that commit has not been made.

Release 1.3
-----------

Release 1.3 was made by ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit
4c05c43, with an empty build folder, on this machine (15 cores, with the continuous
integration script of 4c05c43 and then of 51b5b1d running beside it for 12 and 13
minutes during the own checks). It built both
revisions to GDS in 9 minutes (04:54:13 to 05:03:21), signed off the five levels with
the release bars in 37 minutes, ran the own checks of both revisions with the memory
gate check, flat timing of both tops, the ECO lane's equivalence with the patched RTL
and the ECO revision's latency, and built and checked the hand-off folders with the
model comparison of both modes. The whole run took 105 minutes and make ended with
status 0::

    SIGNOFF PASS align_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS align_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS port nets align_cluster: 216 ports within 20 um and 4 fF
    flat ss setup_wns 41.1 hold_wns 28.8
    flat ff setup_wns 333.7 hold_wns 11.6
    PASS memory gates align_lane ss
    PASS memory gates align_lane ff
    PASS memory gates align_frontend ss
    PASS memory gates align_frontend ff
    PASS port nets align_cluster_eco: 216 ports within 20 um and 4 fF
    PASS latency align_cluster_eco: at most 9 cycles over 6201 results (limit 9)
    flat ss setup_wns 41.0 hold_wns 28.8      (ECO top)
    flat ff setup_wns 333.4 hold_wns 11.6      (ECO top)
    PASS memory gates align_lane_eco ss
    PASS memory gates align_lane_eco ff
    PASS model compare base: 2544 arcs of func and shift mode within +2 ps and -5% of their window, 0 listed misses within their listed error
    PASS model compare eco: 2544 arcs of func and shift mode within +2 ps and -5% of their window, 0 listed misses within their listed error

The record check passed at every level against the figures of the recording run
(``runs/signoff.csv``, runs L11, F8, T12, E12 and E13), and the DEF of every level equals
the recording run's byte for byte. What changed is the memories' clocks, each gated by
its enable, with every level laid out again on release 1.2's floorplan, pins, grid and
outline (``memory_gating.rst``), and the loop reserve for the ECO
(``loop_reserve.rst``). Power on the workload fell from 132.7 to 102.4 mW for the
cluster (102.5 mW in the ECO revision), within the goals that the sign-off
configurations now hold.

The test command of commit 4c05c43 fails: the context of the gate case's patch
(``tests/cases/memory_checks/gate_enable_high.patch``) still held the wrapper's comment
from before a later edit, so the patch did not apply and ``make check`` stopped at
``check-memory-checks-cases`` (continuous integration script on a clean clone, 12
minutes). Commit 51b5b1d corrects the patch's context. ``make signoff`` reads no file of
that folder, so the release's build and figures are those of 51b5b1d as well, and
``.ci/run`` on a clean clone of 51b5b1d passed in 12 minutes 55 seconds.

Release 1.2
-----------

Release 1.2 was made by ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit
ca73963, with an empty build folder, on this machine (15 cores, with the test command of
the same commit running beside it for its first 7 minutes). It built both revisions to
GDS in 6 minutes (22:51:45 to 22:57:43), signed off the five levels with the release
bars in 34 minutes, ran the own checks of both revisions, flat timing of both tops, the ECO lane's equivalence with the
patched RTL and the ECO revision's latency, and built and checked the hand-off folders
with the model comparison of both modes. The whole run took 92 minutes and make
ended with status 0::

    SIGNOFF PASS align_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS align_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS port nets align_cluster: 216 ports within 20 um and 4 fF
    flat ss setup_wns 30.0 hold_wns 32.3
    flat ff setup_wns 360.2 hold_wns 12.8
    PASS port nets align_cluster_eco: 216 ports within 20 um and 4 fF
    flat ss setup_wns 19.9 hold_wns 32.3      (ECO top)
    flat ff setup_wns 360.9 hold_wns 12.8      (ECO top)
    PASS latency align_cluster_eco: at most 9 cycles over 6201 results (limit 9)
    PASS model compare base: 2544 arcs of func and shift mode within +2 ps and -5% of their window, 0 listed misses within their listed error
    PASS model compare eco: 2544 arcs of func and shift mode within +2 ps and -5% of their window, 0 listed misses within their listed error

The figures had been recorded from the same layouts by ``make signoff
SIGNOFF_ARGS=--record`` on the working build (runs T9 and E7, ``west_strip.rst``), and
the release run's record check passed against them at every level. The release run's
DEF and GDS of every level equal the recording run's byte for byte.

The lane, the front end and the ECO lane are release 1.1's layouts. Their DEF files
equal release 1.1's byte for byte. Their GDS files equal release 1.1's record for record
outside the time stamps that release 1.1's GDS writer put into the library and structure
headers (``checks/gds_compare.py``), and they now carry no time stamp:

.. list-table:: Partition GDS, SHA-256
   :header-rows: 1

   * - Level
     - Release 1.2 (no time stamps)
     - Release 1.1 (with time stamps)
   * - ``align_lane``
     - ``6546fdba490db555...``
     - ``65fdcc0573dfc351...``
   * - ``align_frontend``
     - ``56fb6dcf0e5c869b...``
     - ``24e293ec2902722b...``
   * - ``align_lane_eco``
     - ``0a4651cf1dfb18ea...``
     - ``dd5122e3359160a5...``

The comparison found 4,336,096, 4,511,130 and 4,356,591 records equal, so each
release 1.1 file with its time stamps set to zero has the checksum of the release 1.2
file.

What changed is the top: a strip of rows west of the front end for the west ports'
buffers, no north pin over the front end, and input buffers at their pins
(``west_strip.rst``), with the port-net check, and the top's models of ``shift`` mode in
the hand-off (``model_compare.rst``).

Release 1.1
-----------

Release 1.1 was made by ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit
e8d05e8, with an empty build folder, on this machine (15 cores, with the test command of
the same commit running beside it for the first 13 minutes). It built both revisions to
GDS in 8 minutes (17:13:05 to 17:21:13), signed off the five levels with the release bars
in 37 minutes, ran the own checks of both revisions, flat timing of both tops on the
sign-off runs' parasitics, the ECO lane's equivalence with the patched RTL and the ECO
revision's latency, and built and checked the hand-off folders with the model
comparison. The whole run took 84 minutes and make ended with status 0::

    SIGNOFF PASS align_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS align_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS align_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    flat ss setup_wns 30.0 hold_wns 31.7
    flat ff setup_wns 340.7 hold_wns 12.4
    flat ss setup_wns 19.9 hold_wns 31.7      (ECO top)
    flat ff setup_wns 340.7 hold_wns 12.4      (ECO top)
    PASS latency align_cluster_eco: at most 9 cycles over 6201 results (limit 9)
    PASS handoff views build/handoff/base
    PASS model compare base: 1063 arcs within +2 ps and -5% of their window, 209 listed misses within their listed error
    PASS handoff views build/handoff/eco
    PASS model compare eco: 1063 arcs within +2 ps and -5% of their window, 209 listed misses within their listed error

The layouts are those of release 1.0 byte for byte, and every sign-off figure equals
release 1.0's (setup and hold at each level, IR drop, power, cell counts), so the record
check passed against ``runs/signoff.csv`` at every level without a new recording. What
changed is the hand-off and the checks around it:

* each revision's folder holds the logical netlists of the three levels, the netlists
  for LVS with supplies and physical cells, and the SPEF of every level at SS, TT and FF,
  beside the GDS, LEF, models and SDC of both modes; ``make check-handoff`` reads them
  against each other and against the libraries;
* the top's models are written from every level's netlist and parasitics and compared
  with flat timing arc by arc (``model_compare.rst``), with the hold arcs at the west
  inputs and three scan inputs listed as misses of up to 6.4 ps;
* flat timing reads the sign-off runs' netlists and parasitics (``correlation.rst``);
* the ECO revision's posterior latency is measured, and its own checks name the revision
  in every line.

Release 1.0
-----------

Release 1.0 was made by ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit
1cda700, with an empty build folder. The run built both revisions to GDS in 9 minutes
(from 12:00:47 to 12:09:50 on this machine, 15 cores), then ran the whole sign-off with
the release bars at the five levels one after another, the project's own checks on both
revisions, flat timing of both tops, the ECO lane's equivalence with the patched RTL and
the hand-off views. The whole run took 63 minutes, and make ended with an error for the one item below.

In that run the ECO top failed one item, its record: its wire length (97,155 um) was
2.6% below the figure recorded from the working build's top before the scan fix
(99,789 um). The figure was recorded again from the release layout
(``--only routing --record``), and the ECO top's release run was repeated on the same
build (E4).

Two earlier release runs failed and were stopped:

* The first (commit 134c4bd) passed the lane and the front end and failed the top's
  ``equiv`` and ``rtl`` on ``u_registers.read_data[5]``. Equivalence of the top's netlist
  after each stage placed the fault in the clock tree stage: the scan reordering had
  moved a repair buffer that fed both the chain's exit and logic
  (``u_registers.window_status[5]`` was read as ``[1]``). The reordering now leaves
  such buffers where they are (commit 1cda700). The working build's top, placed earlier
  in the day from the same flow, had no such shared buffer and passed equivalence in runs
  T3 and E2.
* The second (commit 93131b3) combined ``--release`` with ``--record``, which sign-off
  refuses, so it signed nothing off.

.. list-table:: Release 1.0 sign-off
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Power (mW)
   * - ``align_lane``
     - L7
     - PASS
     - +30.0
     - +14.1
     - 0.14%
     - 19.1
   * - ``align_frontend``
     - F5
     - PASS
     - +71.8
     - +12.8
     - 0.36%
     - 54.6
   * - ``align_cluster``
     - T4
     - PASS
     - +110.0
     - +12.4
     - 1.71%
     - 132.9 (all levels)
   * - ``align_lane_eco``
     - E3
     - PASS
     - +19.9
     - +14.1
     - 0.14%
     - 19.1
   * - ``align_cluster_eco``
     - E4
     - PASS (repeated)
     - +110.0
     - +12.4
     - 1.71%
     - 132.9 (all levels)

Own checks in the same run: scan shift through all 4, 4 and 22 chains of both revisions, no
unknown control output after the resets, SLVT 10.8%, 3.0% and 4.0% (ECO lane 11.0%),
utilization 52.0% and 51.9%, widest channel 11.880 um and an outline of 2.000:1, posterior
latency at most 9 cycles over 6,121 results, flat timing of the base top (SS setup +24.6,
hold +31.9 ps; FF setup +337.1, hold +12.3 ps) and of the ECO top (SS setup +7.8, hold
+31.9 ps; FF setup +337.9, hold +12.3 ps), the ECO lane equal to the patched RTL, the
memories, supply wiring and top DEF of the ECO unchanged, and the hand-off views of both
revisions read back.

The lane, the front end and the ECO lane of the release run have the same DEF as runs
L6, F4 and E1 byte for byte; the top's differs from T3 by the scan fix, and its
figures were compared with ``runs/signoff.csv`` by the release run's record check.
