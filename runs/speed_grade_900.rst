Speed grade at 900 MHz
======================

The grade runs the core clock at 1.111 ns at SS and computes the ECO revision's function
(specification, Speed grade). Its RTL is the ECO revision's with the rounding
synthesized, plus one change of its own in the front end's table. It was synthesized
and laid out at the new clock in ``build/grade900`` with the 850 MHz part's
floorplans, pins, power grids and outline. The lane and the top closed at their first
layout, and the front end after two fixes at their cause; the top's clock root was
moved beside its pin after the first release run. The release run of 7c838c5 (R15)
signed off all three levels with the release bars, and its layouts equal G6, G5 and G12.
Runs G1 to G13, X1, R14 and R15 are listed in ``runs.rst``.

Function
--------

The grade's RTL passes the ECO revision's bench with the ECO cases, and its east trace of
the sustained workload equals the ECO revision's recording (``tests/cases/eco``) in
every one of its 1,008 entries, value and cycle (``make bench-grade``). The posterior
latency is at most 9 cycles over 6,201 results, and a window takes 490 cycles. The
benches keep their own 1.176 ns clock, so the trace is comparable cycle for cycle; the
grade's sign-off runs the power workload alone at 1.111 ns (its ``[power]`` table), which
sign-off requires of the workload. Run at 1.111 ns, the last part of ``reset_sweep``
fails (results from lane 1 that the bench does not expect, after the core reset sweep)
with the grade's RTL and with the ECO revision's alike, so it does not come from the
grade's change.

The cause is in the bench's timing, not in the design. Each trial of that sweep first
waits for a ``ring_clk`` falling edge in a chosen half of the ``clk`` period, and then
cuts a long window in lane 1 by a core reset. With a 10 ns ring period and a 1.176 ns
clock (8.503 clock periods a ring period) the edges alternate between the halves, so the
wait is one or two ring cycles. At 1.111 ns the ratio is 9.0009: an edge moves by less
than a thousandth of a clock period from one ring cycle to the next, and the wait for
the other half lasts hundreds of ring cycles. The long window ends in that time and its
results, which the trial expects the reset to discard, come out. A copy of the bench
with a print in the sweep showed it: the first trial (offset 20, first half) ran as at
1.176 ns, and the second (offset 20, second half) began its wait at clock cycle 31,635,
after which lane 1's results came out from cycle 31,925 on, with no reset yet. Runs of
``+test=reset_sweep +seed=7 +eco`` with the simulation binaries of the development
build:

.. list-table::
   :header-rows: 1

   * - Clock period
     - Ring periods in clock periods
     - ECO revision's RTL
     - Grade's RTL
   * - 1.100 ns
     - 9.091
     - pass
     - not run
   * - 1.105 ns
     - 9.050
     - pass
     - not run
   * - 1.108 ns
     - 9.025
     - pass
     - pass
   * - 1.111 ns
     - 9.001
     - 21 errors
     - 21 errors
   * - 1.115 ns
     - 8.969
     - pass
     - pass
   * - 1.120 ns
     - 8.929
     - pass
     - not run
   * - 1.176 ns
     - 8.503
     - pass
     - pass (``make bench-grade``)
   * - 1.25 ns
     - 8.000
     - 21 errors
     - not run

At 1.108 ns the grade's RTL passes all twelve runs of the ECO revision's list
(``designs/align_cluster_eco.json``), ``reset_sweep`` included. The locked bench is left
as it is, and its runs keep 1.176 ns.

Floorplan and pins
------------------

The first lane and front end layouts took their plans from the 850 MHz build but let the
pin placer place the pins again: 97 of the lane's 113 signal pins and 217 of the front
end's 219 came out in other places (runs G1 and G2), because the placer weighs each pin by the
cells it connects to, which differ in the new netlists. The grade now copies every
signal pin's layer, place and size from the 850 MHz part's placed layout
(``flow/plan_copy.py``), and keeps the outline, memories, keep-outs and fences of its
plan. The grade's top abstract is compared with the 850 MHz top's by ``make
check-drop-in`` (outline and every pin, supply pins included).

Pictures of the grade's routed levels (``align_lane_900_route.png``,
``align_frontend_900_route.png``, ``align_cluster_900_route.png``) are drawn by
``flow/route_picture.tcl`` in the grade's build (``make grade``), release 1.4 run.

The grade's utilization in the unchanged outlines is 52.5% in the lane and 52.2% in the
front end (``make checks`` on the grade's layouts), against 51.9% and 52.0% for the 850 MHz part. The
52% bound of the floorplan check is held by the 850 MHz part, whose RTL fixed the
outline.

Front end: the table's read word
--------------------------------

With the 850 MHz plan and pins, the front end's first layout at 1.111 ns missed setup on
global routes by 242.7 ps before repair, and three rounds of repair gave -29.2, -25.3
and -165.6 ps (run G3, stopped at the slack floor of -60 ps). Every worst path ran from
the table's ``read_bank`` register to its ``entry`` register through the 8:1 select
of the memories' read data::

     9   15.0   65.3  113.3  451.9 v u_table.read_bank[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
     ...
     1   49.9  603.7  206.5 1100.2 v _32247_/Y (AO32x1_ASAP7_75t_R)
     2   10.9  131.2  397.2 1497.5 v remap4924/Y (OR3x1_ASAP7_75t_SL)
     ...
                            -242.7   slack (VIOLATED)

The front end's eight memories stand in two rows of four with a band of 27.5 um between
the rows, and banks 1 and 2 (5 and 6 above) stand back to back in the middle. Their
obstructions close M2 to M4 over them, so a wire between the west pin channel (banks 0,
1, 4 and 5 face it) and the east one (banks 2, 3, 6 and 7) can cross only in the band.
Synthesis mixes the banks freely in the select's AND-OR tree, and placement, which
prices wires as straight lines, put the OR gate of this path at the bottom of the west
channel (37.0, 3.5 um) with its input from the bottom of the east channel (90.1, 6.5 um;
places read after the third round): the route went up to the band and back (49.9 fF). Repair on global routes then buffered such nets where the
straight line runs over the memories, and the next reroute carried the new nets round
them again, which is why release 1.3 also needed a second round there.

The fix is at the cause, in the grade's own RTL and floorplan:

* ``grade900/table_select.patch``: each pin channel selects among its own four memories
  in a module of its own (``frontend_table_select``), and the two words are ORed. The
  word read is the same in every cycle, and sign-off's equivalence proves the netlist
  equal to this RTL. Synthesis keeps the two modules, and writes them flat with their
  path in the cells' names.
* Fences hold each select, with the logic that feeds it alone, in the band's part of its
  channel (``u_table.u_west_select.*`` and ``u_table.u_east_select.*``, 5% fill), so
  the one word that crosses does so through the band.

Global routes then met setup before repair (+18.0 ps), and one round gave +73.6 ps
(run G4). With the scan sweep below (run G5) the table's worst path on the routed layout
has 160.6 ps of slack at 1.111 ns; the 850 MHz front end's has 117.5 ps at 1.176 ns.

Front end: scan links
---------------------

The front end of run G4 failed sign-off's slew limit on one pin, by 0.9 ps (run G4S)::

    g_buffer[0].u_buffer.events[10][22]$_DFF_P_/SI    0.320000    0.320947   -0.000947 (VIOLATED)

Its net ran from a repair buffer at 89, 3 um to the scan input at 38, 4 um, a link of the
scan chain that the router had carried up to the band and back (41.9 fF). The chains are
stitched by a sweep of the placed flip-flops in rows of alternating direction across the
whole width, so every row of the sweep below and above the band crossed the middle
memories.
The sweep now goes round the cross of memories by quadrants when the plan names its
centre (``flow/scan_stitch.tcl``, grade front end only): up the south-west quadrant, down
the south-east and the north-east, up the north-west, so the chain passes from one
quadrant to the next only in the band or along a channel. After the clock tree 3 repair
buffers served only old links and were removed, against 36 before, the routed wire
length fell to 292,300 um (347,856 um in the 850 MHz front end), and the slew limit is
met (run G5).

Closure by endpoint class
-------------------------

The worst 100 setup endpoints at SS, and the worst path of each class over all
endpoints, on the placed and on the routed layouts (``make endpoints-LEVEL``,
``flow/endpoint_classes.tcl``), are below in ps. The release 1.3 ECO lane is timed at
1.176 ns; subtract 65 ps to set it beside the grade. The layout's figures are 3 to 33 ps
pessimistic against sign-off's (``correlation.rst``).

.. list-table:: Lane, worst setup slack of each class (layout, SS)
   :header-rows: 1

   * - Class
     - ECO lane 1.3, routed at 1.176 ns
     - grade, placed
     - grade, routed
   * - loop stage 1 (into ``sum_q``, ``difference_q``)
     - +45.1
     - +19.3
     - +32.1
   * - loop stage 2 (into ``near_correction_q``, ``top_q``, ``far_q``)
     - +47.2
     - +20.8
     - +27.4
   * - loop stage 3 (into ``result``, ``stored``)
     - +47.6
     - +17.7
     - +31.0
   * - emission
     - +32.4
     - +17.9
     - +28.1
   * - reducer
     - +36.9
     - +18.0
     - +26.1
   * - sequencer
     - +112.5
     - +25.7
     - +57.4
   * - loader
     - +241.6
     - +178.1
     - +213.1
   * - memories (into, from)
     - +479.9, +757.5
     - +403.5, +672.6
     - +483.8, +690.3
   * - scan (shift paths are timed in ``shift`` mode at 10 ns)
     - none in the worst 100
     - none in the worst 100
     - none in the worst 100

No lane class needed a change of RTL, placement or cells beyond what the flow's repair
does at the new clock: every class meets at placement with the repair's margin, and
the loop, emission and reducer gain 7 to 13 ps after routing. The loop keeps its three stages and contexts, and no
work was moved between them, since each stage meets with a margin like the rest of the
lane (DR-25).

What the rounding costs in RTL was measured by laying out the truncating lane with the
same flow, clock and floorplan (run X1, ``build/trunc900``, the base's
``loop_correction.sv`` in the grade's RTL): its routed loop stages keep +39.1, +78.5 and
+62.2 ps, against +32.1, +27.4 and +31.0 ps with rounding. Rounding thus takes 51.1 ps of
the second stage's slack and 31.2 ps of the third's, against 126 and 106 ps by ECO on
release 1.3's lane. The first stage, which the rounding does not touch, differs by 7.0 ps
between the two layouts, which shows the spread of such a comparison. These are lower
bounds of the logic's delay, because repair spends
more cells on the rounding lane's paths, but they are what the rounding costs the
layout: synthesized, the rounding joins the correction's adder, where the ECO added a
decrement in series behind a slow product bit.

Front end and top
-----------------

In the front end (run G5) every class meets with at least 75.0 ps at layout. The worst
are the normalizer's scaler products (+75.0 ps, from the west buffer's read pointer),
then the buffers, dispatcher and west port at about +172 ps and the table at +160.6 ps.
The 850 MHz front end's worst class is the same (+67.8 ps at 1.176 ns). Global routing of
the grade's front end started from 32,222 tracks of overflow on its first routes and
ended with 23, against 65,944 and 1,502 in run G3, before both fixes, and 63,533 and
2,677 in release 1.3's front end.

At the top (run G8) the worst paths are the front end's scan outputs to the top's
``scan_out`` ports (+137.1 ps at layout), then the front end's lane links into the link
stages (+200.8 ps) and the ring (+249.8 ps). On G4's front end the top had +45.6 ps (run
G7): the scan sweep changed the front end's ``scan_out[3]`` arc.

The release run of commit d03719e (``release.rst``) then failed the own port-net check
on one port of the grade's top: ``clk`` reached its first cell over 20.85 um of wire,
against 20 um (floorplan document, Port nets). The tree builder had placed the root
buffer toward the sinks, at 134.9, 193.1 um, 21 um from the pin at 143.8, 205.2 um; in
the 850 MHz top it stands 6 um from the pin. Ports other than clocks get a buffer at the
pin when their first cell stands further away, but a clock's first cell is the tree's
root. After the tree is built, the root of a clock port whose first cell stands beyond
that reach now moves beside the pin (``flow/cts.tcl``, top only), and the tree's
repairs follow. The grade's ``clk`` net is 4.90 um and 0.45 fF (run G12, setup +137.9 ps
at SS and hold +15.1 ps at FF at layout, recorded as G13), and the 850 MHz top, whose
root stays, keeps its checksum. On G12 the grade's own checks, hand-off and models
(most optimistic arc +0.3 ps, most pessimistic -3.1 ps) and the drop-in check pass.
The release run R15 rebuilt the same layouts and passed every one of these checks.
Flat timing of the grade's top on the sign-off runs' netlists and parasitics (``make
check-flat-timing`` in the grade's build, R15) gives setup +37.4 ps and hold +32.3 ps at
SS, setup +376.4 ps and hold +14.3 ps at FF (+377.0 ps setup on G8's top in R14); the
worst setup path is the lane's loop.

Sign-off
--------

Sign-off figures of the grade's recording runs G9, G10 and G13 (``SIGNOFF PASS`` at
each level, with ``--record``) beside release 1.3's (release run, ECO revision for the
lane and top):

.. list-table::
   :header-rows: 1

   * - Figure
     - lane, 1.3 ECO
     - lane, grade
     - front end, 1.3
     - front end, grade
     - top, 1.3 ECO
     - top, grade
   * - clock at SS
     - 1.176 ns
     - 1.111 ns
     - 1.176 ns
     - 1.111 ns
     - 1.176 ns
     - 1.111 ns
   * - setup at SS
     - +41.0 ps
     - +37.4 ps
     - +74.0 ps
     - +82.4 ps
     - +100.6 ps
     - +180.0 ps
   * - hold at SS
     - +28.8 ps
     - +32.3 ps
     - +31.9 ps
     - +34.9 ps
     - +41.6 ps
     - +46.7 ps
   * - hold at FF
     - +14.0 ps
     - +14.3 ps
     - +12.6 ps
     - +14.3 ps
     - +11.6 ps
     - +15.0 ps
   * - cells (synthesis)
     - 26,866
     - 27,222
     - 23,299
     - 23,424
     - 2,768 (133,499 all levels)
     - 2,770 (135,050 all levels)
   * - cell area
     - 4,654.7 um2
     - 4,652.9 um2
     - 5,156.1 um2
     - 5,083.7 um2
     - 699.4 um2
     - 708.1 um2
   * - SLVT share
     - 11.1%
     - 13.8%
     - 4.1%
     - 3.7%
     - 2.7%
     - 2.4%
   * - wire length
     - 176,245 um
     - 182,130 um
     - 347,856 um
     - 292,298 um
     - 78,763 um
     - 80,409 um

The SLVT shares are those of ``make checks`` in the release runs (R15 for the grade). The cell area of the lane
is the same within 2 um2: synthesis at the new clock took 356 more cells and 2.7 more
points of SLVT, and no loop reserve.

Power and drop
--------------

Sign-off's ``power`` item on the workload, run at the grade's 1.111 ns (its ``[power]``
workload; the bench's other runs keep 1.176 ns), in mW:

.. list-table::
   :header-rows: 1

   * - Level
     - Part
     - Total
     - Memories and partitions
     - Flip-flops
     - Clock tree
     - Logic
     - Leakage (in the others)
     - Goal
   * - lane
     - 1.3 ECO
     - 16.00
     - 7.81
     - 3.90
     - 1.25
     - 3.04
     - 0.30
     - 16.5
   * -
     - grade
     - 16.57
     - 7.89
     - 4.03
     - 1.35
     - 3.30
     - 0.30
     - 17.0
   * - front end
     - 1.3
     - 36.86
     - 33.80
     - 1.59
     - 1.00
     - 0.47
     - 1.06
     - 38.0
   * -
     - grade
     - 36.98
     - 33.85
     - 1.67
     - 1.01
     - 0.45
     - 1.06
     - 38.0
   * - cluster
     - 1.3 ECO
     - 102.48
     - 100.88
     - 0.81
     - 0.59
     - 0.20
     - 0.00
     - 106
   * -
     - grade
     - 104.93
     - 103.26
     - 0.86
     - 0.59
     - 0.22
     - 0.00
     - 108

The goals follow DR-21: release 1.3's clock-driven power scaled by 900/850 gives 16.6,
37.1 and 105.0 mW, and the grade draws 16.57, 36.98 and 104.93 mW. The memories carry the
specification's fixed figure (6 mW a lane, 32 mW in the front end), which no clock
moves, and their Liberty power, which follows their enables.

The static IR drop (sign-off's ``ir`` item, ideal supplies at the pins) is 0.11% in the
lane, 0.28% in the front end and 1.16% (VDD) and 1.01% (VSS) at the top, against 0.13%,
0.17% and 1.15% in release 1.3, all within their shares of 0.75% and 2.25%. The front
end's worst point is a clock buffer in the band (80.5, 91.5 um), beside the east
select's fence.

Highest clock
-------------

The lane's model (``build/grade900/align_lane/views/align_lane_ss.lib``, written from the
routed lane with the layout's extraction) gives a minimum period of 1,084.9 ps at SS,
921.7 MHz. Sign-off's slack gives the lane 1,073.6 ps (931.4 MHz), the front end 1,028.6
ps and the top's own paths 931.0 ps. Flat timing of the whole cluster has +37.4 ps at
SS, on the lane's loop, so the grade's highest clock at SS is about 920 to 930 MHz, set
by the lane. The front end's model states its clock period as its minimum period
(1,111.0 ps here, 1,176.0 ps in release 1.3), so it does not bound the clock; its own
sign-off slack does.

A 950 MHz grade
---------------

At 1.053 ns the lane would start about 21 ps short at sign-off (+37.4 - 58.5 ps) and
about 31 ps short at layout, and its worst classes stand within 6 ps of each other at the
routed layout: the loop's second stage (+27.4 ps), the reducer (+26.1 ps), the emission
(+28.1 ps), the loop's third stage (+31.0 ps) and first stage (+32.1 ps). No single path
limits it. The flow's repair has taken each class to the same margin, so a 950 MHz grade
would need the loop, the emission and the reducer faster at once. Its SLVT share (13.8%
of the 25% allowed) leaves room for cells, and the loop's stages may share work where a
path report calls for it (DR-25). The front end would keep about +24 ps and the top
about +121 ps at sign-off. The clock-driven power would rise by another 950/900. It was
not built.
