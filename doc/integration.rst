Integration notes
=================

The accelerator places 16 aligner clusters in a column between the dispatcher on the
west and the aggregator on the east. Each cluster is one hard macro, ``align_cluster``,
410.4 x 205.2 um, long west to east, so clusters tile in a column without rotation.
Inside it the top holds one front end and four lanes as hardened partitions. Ports and
their behaviour are given in the interface specification. This document gives what the
chip top must provide around the block, what it may assume, and the views it receives.

Parts
-----

Three parts share the outline, the pins, the supply pins and the ports' behaviour, and
differ in clock and function:

.. list-table::
   :header-rows: 1

   * - Part
     - Levels
     - Core clock at SS
     - Loop corrections
     - May stand in for
   * - base revision
     - ``align_lane``, ``align_frontend``, ``align_cluster``
     - 850 MHz (1.176 ns)
     - truncate
     - the base revision only
   * - ECO revision
     - ``align_lane_eco``, ``align_frontend``, ``align_cluster_eco``
     - 850 MHz (1.176 ns)
     - round to nearest
     - the ECO revision only
   * - 900 MHz grade
     - ``align_lane_900``, ``align_frontend_900``, ``align_cluster_900``
     - 900 MHz (1.111 ns)
     - round to nearest
     - the ECO revision only

The grade computes what the ECO revision computes, result for result and cycle for
cycle, so it is not a faster copy of the base revision, whose corrections truncate. It
differs from the ECO revision in timing, power and the views below. The ring and scan
clocks, the port budgets, the resets and the supplies are the same in all three.

Hand-off views
--------------

``make handoff`` writes the views of each revision into ``build/handoff/<revision>/``.
The make variable ``REVISION`` selects ``base``, ``eco`` or both, which is the default.
A revision is built from the routed top (``build/<level>/route/6_final.odb`` of
``align_cluster``, or of ``align_cluster_eco`` for the ECO revision) and from the
partitions' views that the top was routed with, and the partitions' own files from their
routed netlists, databases and views. The ECO revision takes its lane from
``build/align_lane_eco/`` and the base's front end. The grade is built in
``build/grade900/`` under the 850 MHz levels' names, and ``make signoff`` writes its
views into ``build/grade900/handoff/900/``. When a database or view is missing,
or a partition's view differs from the one listed in the top's clock tree stamp
(``route/cts.sha``), the target fails and names the files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``align_cluster.gds``
     - layout of the top with both partitions merged in
   * - ``align_cluster.lef``
     - abstract: outline, signal pins, supply pins, and every layer from M1 to M9 blocked
       over the whole outline
   * - ``align_cluster.v``
     - netlist of the top, with ``align_frontend`` and ``align_lane`` as instances of the
       partitions and without tap, fill and decap cells
   * - ``align_lane.v``, ``align_frontend.v``
     - netlists of the partitions down to standard cells and memories, copied from the
       routed netlist (``route/6_final.v``) that each partition was signed off with
   * - ``align_cluster_pg.v``, ``align_lane_pg.v``, ``align_frontend_pg.v``
     - netlists for LVS, one a level, with ``VDD`` and ``VSS`` as ports and connected on
       every instance, tap, fill and decap cells included
   * - ``align_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of ``func`` mode at SS, TT and FF, each written in a session of its
       own from the netlists and parasitics of every level
   * - ``align_cluster_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of ``shift`` mode, written in the same way
   * - ``align_cluster_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the top's own nets
   * - ``align_lane_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the lane's own nets, copied from the lane's views
   * - ``align_frontend_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the front end's own nets, copied from the front end's views
   * - ``align_cluster_func.sdc``, ``align_cluster_shift.sdc``
     - constraints of each mode, with budgets and clock latencies as numbers

The models are written by ``flow/handoff_model.tcl`` from the three logical netlists and
every level's parasitics, one mode and corner a session. Each mode's models are written
under that mode's hand-off SDC without input drivers and with the clocks propagated,
because a driver on ``clk`` would be counted into every arc. A session never loads a
second corner, because the fast model would then be written with the slow delays. The
libraries are named as their files (``align_cluster_ss``, ``align_cluster_shift_ss``),
and each holds the cell ``align_cluster``. Written over the partitions' own models, as
before release 1.1, the top's model read hold at the partitions' scan inputs up to 6.6
ps later than flat timing, because a partition's model gives each of its pins as a
lumped capacitance. The layout leaves ``scan_en`` free, so the models carry the arcs of
both modes. The model writer leaves out exceptions that have ``-to`` or ``-through``. At
the top these are the bounds on the clock crossings, which lie between registers inside
the block and reach no port. ASAP7 has one set of extraction rules, so the three SPEF
files of a level hold the same parasitics under the names of the library corners.

The three logical netlists hold every module of the block, and they elaborate with the
ASAP7 standard-cell libraries and the memory libraries ``fakeram_256x128`` and
``fakeram7_256x32`` alone. The physical netlists are written by
``flow/handoff_netlists.tcl`` from each level's routed database with
``write_verilog -include_pwr_gnd``. LVS reads ``align_cluster.gds`` against the three
physical netlists together, with ``align_cluster_pg.v`` as the top. The ECO revision's
top netlists are the base's, because its top is the base's layout with the ECO lane in
place.

The SPEF files of a level name the nets and pins of that level's netlist alone. A net
that crosses a partition's boundary ends at the partition's pin in the top's file and
starts there in the partition's file. For timing of the whole block, the chip reads the
three logical netlists, links ``align_cluster``, and reads at each corner the top's file
for the top's own nets and each partition's file under each of its instances, here at
SS::

    read_spef align_cluster_ss.spef
    read_spef -path u_frontend align_frontend_ss.spef
    read_spef -path u_lane0 align_lane_ss.spef
    read_spef -path u_lane1 align_lane_ss.spef
    read_spef -path u_lane2 align_lane_ss.spef
    read_spef -path u_lane3 align_lane_ss.spef

The SDC files are generated by ``flow/handoff_sdc.tcl`` from
``constraints/align_cluster.sdc``. The port budgets of the original count from the mean
clock arrival at the top's registers. In the hand-off files the clocks are ideal, and
that arrival is given as the clock latency. Each file is read back in OpenSTA against
the hand-off netlist and the SS models, beside the original on the same layout, and the
build fails unless both give the same port delays and other constraints and the same
unconstrained endpoints. ``make check-handoff`` reads every view back (Design checks,
Hand-off views). It fails when a logical netlist leaves a cell or module unresolved, when
a partition's netlist differs from its routed netlist, when a SPEF file names a net or pin
that its level's netlist lacks, and when a physical netlist lacks a supply connection,
the tap, fill or decap cells, or an instance of the logical one.

Models against flat timing
--------------------------

``make check-handoff`` compares each revision's models with flat timing of the hand-off
netlists and parasitics at SS, TT and FF in OpenSTA (``checks/model_compare.tcl``), in
both modes. In each mode both sides read that mode's hand-off SDC with its ``BUFx4``
drivers and 5 fF loads and with the clocks propagated, and the model side reads that
mode's model. The SDC's clock latencies are removed on both sides, because the model
already holds the block's clock tree. For every port bit, the worst setup and hold slack
of the paths from each input and the worst maximum and minimum slack at each output are
taken on both sides. The model's error is its slack minus the flat slack, so a positive
error is optimistic.

In ``shift`` mode flat timing holds ``scan_en`` at 1 on the SE pins of the scan
flip-flops instead of at the port. Given the constant at a clock gate, OpenSTA keeps
only the conditional CLK to GCLK arc of ASAP7's ICG, which carries the falling edge
alone, and every flip-flop behind a gate would have no clock. Flat timing of the block
in ``shift`` mode must set ``scan_en`` in the same way.

A model may be optimistic by at most 2 ps on any arc, a quarter of the 8 ps hold
uncertainty that the block leaves for the jitter of the chip's clocks. It may be
pessimistic by at most 5% of the arc's window, one derate, where the window is the clock
period or the reset ports' bound of 1176 ps. The reset ports are compared with the clock
latency counted, because the model's setup arc at a reset port already takes off the
insertion delay to its synchronizer. ``ring_rst_n`` has an arc to each of its two
synchronizers, one on ``clk`` and one on ``ring_clk``.

Every arc meets these bounds at every corner, in both modes, both revisions and the
grade: it is at most 0.39 ps optimistic and at most 3.07 ps pessimistic (runs T15, E17
and G15). Each port's net from
its pin to its first cell is at most 20 um and 4 fF (Floorplan, Port nets), so the
models' lumped pin capacitances stand for the port nets within the bound. Up to release
1.1 the west-stream inputs and three scan inputs had port nets of 10 to 20 fF that ran
past the front end to their buffers, and the models read hold up to 6.4 ps later than
flat timing there. ``checks/model_misses.txt`` can list a miss with its mode and largest
error, and the check fails on any other miss, on a listed one beyond its figure and on a
listed one that no arc shows. It lists none. The comparison is recorded in
``runs/model_compare.rst``.

The model's clock-to-output and clock-tree arcs are written without derates, and its
setup and hold arcs include them. The chip must therefore apply its cell delay derates to
the model as to any cell, and no check derate. The model must be timed with propagated
clocks and the chip's own driver on ``clk`` and ``ring_clk``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency in ``func``
     - Frequency in ``shift``
     - Insertion delay at FF, TT, SS (ps)
   * - ``clk``
     - 850 MHz (1176 ps)
     - 100 MHz
     - 190.7, 229.5, 299.4
   * - ``ring_clk``
     - 100 MHz (10 ns)
     - 100 MHz
     - 27.9, 34.0, 44.8

The insertion delay runs from the clock port to the mean arrival at the top's own
registers, without a driver at the port. It was measured on the base's routed top in
the hand-off's layout sessions of the release 1.1 run, one corner a session. The
SDC sets the FF value as ``-min`` and the SS value as ``-max`` latency, and the models
carry the tree from each clock port as clock tree paths. The chip top balances its own
tree to these delays. The block was timed with a setup uncertainty of 35 ps and a hold
uncertainty of 8 ps on each clock, which is all it leaves for jitter of the chip's
clocks.

``clk`` and ``ring_clk`` come from unrelated sources, and the chip top must not time
paths between them. The block crosses between them only through its own synchronizers
and bounds those paths itself. ``ring_clk`` must reach every cluster and the host from
one source, because ring beats pass from cluster to cluster on it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Minimum low time
     - Takes effect
     - Timing at the port
   * - ``rst_n``
     - ``clk``
     - 3 periods (3.53 ns)
     - on the fourth rising edge after it changes, the fifth at most
     - at most 1176 ps to the synchronizer, no hold check
   * - ``ring_rst_n``
     - ``ring_clk``, and ``clk`` for the ring hold
     - 3 periods (30 ns)
     - on the fourth rising edge after it changes, the fifth at most
     - at most 1176 ps to the synchronizers, no hold check

Both resets are active low and asynchronous at the port, and each is synchronized by two
flip-flops in the domain it resets. ``ring_rst_n`` is also synchronized in the ``clk``
domain, where it holds off ring accesses until the ring node has been reset (interface
specification, Ring reset). The chip may drive the resets from any reset tree. After
power-up, when the ring node may hold a request from its power-up state, ``ring_rst_n``
must fall no later than ``rst_n`` rises, so that the core takes no such request. Later
resets may come in any order, with the outcome that the interface specification gives
for each. The first stages of the synchronizers are the only endpoints that the timer
reports as unconstrained, because their paths have a maximum delay and no hold check.

Port budgets
------------

Budgets count from the mean clock arrival at the top's registers, which is the ideal
edge plus the latency above. Every minimum delay is 0. Every input is driven by
``BUFx4_ASAP7_75t_R``, and every output carries 5 fF. Registers on port paths were
within 7.0 ps of the mean arrival at sign-off (release run).

.. list-table:: Functional mode (``align_cluster_func.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Far end
   * - ``west_valid``, ``west_kind``, ``west_data``
     - ``clk``
     - 530
     -
     - dispatcher, across the die
   * - ``west_ready``
     - ``clk``
     -
     - 530
     - dispatcher, across the die
   * - ``east_valid``, ``east_data``
     - ``clk``
     -
     - 470
     - aggregator, abutting
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 4000
     -
     - previous cluster or host
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 4000
     - next cluster or host
   * - ``scan_in[20:0]``
     - ``clk``
     - 470.4
     -
     - tester
   * - ``scan_out[20:0]``
     - ``clk``
     -
     - 470.4
     - tester
   * - ``scan_in[21]``
     - ``ring_clk``
     - 4000
     -
     - tester
   * - ``scan_out[21]``
     - ``ring_clk``
     -
     - 4000
     - tester

In shift mode (``align_cluster_shift.sdc``) both clocks have a 10 ns period,
``scan_en`` is 1, and every port has 4000 ps outside, 40% of the period. ``scan_en`` is
held at 0 by case analysis in functional mode and has no budget.

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``west_*``
     - west
     - M4
   * - ``east_*``
     - east
     - M4
   * - clocks, resets, ring, ``scan_*``
     - north
     - M5
   * - ``VDD``, ``VSS``
     - whole outline
     - M9

The block routes signals on M1 to M7, and M8 and M9 carry supply only. Its abstract
blocks every layer over the whole outline, so the chip routes nothing across it. The
supply pins are the block's M9 straps, 2.0 um wide and running the full height of the
block at a 25 um pitch for each rail. ``VDD`` has 16 straps, the first from x = 8.96 um
to 10.96 um, and ``VSS`` 17, the first from x = 5.96 um to 7.96 um, each pair 1.0 um
apart. Release 1.5 widened them from release 1.4's 1.6 um by 0.4 um, ``VDD`` to the east
and ``VSS`` to the west. The outline and every signal pin are unchanged
(``make check-signal-pins`` against release 1.4's abstract), and all three parts keep
equal supply pins (``make check-drop-in``).

The chip feeds each rail from bumps on a 50 um square grid, the two rails' grids offset by
25 um in x and in y. One point a bump is enough: each bump may land at a single point on
the nearest M9 strap of its rail, and the cluster may stand at any phase against the bump
grid. Under that model the top's static drop stays within the 2.25% that it keeps of the
3% for each rail (0.75% is each partition's own) at every phase of ``make ir-bumps``, at
most 1.84% in the base and ECO revisions and 1.85% in the grade (sign-off's ``ir`` item
at every phase of the base top and at the grade's, release run R18, and the
project's drop maps over every phase of both, run D2, in ``runs/ir_bumps.rst``). Sign-off's ``ir`` item is fed at the worst of those phases, with
``VDD`` bumps at x = 48.7 + 50i um and y = 12.5 + 50j um. The drop is highest at the front
end's supply node, where the front end's whole current is drawn. Bumps that land over
more strap, or on more straps, only lower it.

The power on the sign-off workload was 102.4 mW for the
whole block, of which each lane takes 16.0 mW and the front end 36.9 mW (release run),
and 102.5 mW in the ECO revision. Of the total, 56 mW is the specification's fixed
figure for the 16 memories (4 mW for each 256x128 and 2 mW for each 256x32). Each
memory's clock is gated by its enable, so a memory draws its clock power only in the
cycles in which it is accessed, and the figure follows the workload's access rates.

Register ring
-------------

The 16 clusters form one daisy chain: ``ring_out`` of each cluster feeds ``ring_in`` of
the next, and the host sits at both ends. The host addresses a cluster by the hop count
in bits 15 to 12 of a command's header beat, which is the cluster's position in the
chain counted from the host (0 for the first cluster). The 4-bit field reaches exactly
the 16 clusters, and no strap pin is needed. Only one access may be in flight on the
whole ring, and the host waits for its reply before the next command.

Each cluster registers every beat once, and the addressed cluster sends its reply's
header at most 12 ``ring_clk`` cycles after the command's data beat. A reply therefore
leaves the last cluster at most 28 cycles after the command's header enters the first,
whichever cluster is addressed, and its data beat one cycle later (290 ns at 100 MHz),
when the chip adds no register to the chain. Wires between neighbouring clusters are
timed by the chip top with the models, with both clusters on the same ``ring_clk``.

Streams
-------

The dispatcher must send windows in the order in which the aggregator expects their
results. Windows of one cluster go to its lanes in strict rotation from reset, and each
lane's results of a window end with event index 0, so the aggregator tells the windows
of a cluster apart by lane number and that marker. The east stream has no
back-pressure, and the aggregator must take every cycle's word. The west input budget of
530 ps and the east output budget of 470 ps are the chip's wire from the dispatcher
across the die and to the abutting aggregator.

Scan
----

The block has 22 scan chains (``scan_in[21:0]`` to ``scan_out[21:0]``): four in each
lane, four in the front end and two in the top's own logic. ``scan_en`` selects shift
and also holds every clock gate open. The chains are stitched by placement, and ASAP7's
scan flip-flop has an inverting output, so a chain inverts its data when its length is
odd. Chains are cut by clock, so no chain holds flip-flops of both clocks and the chip
needs no relation between ``clk`` and ``ring_clk`` in shift mode. The top's first chain
holds its ``clk`` flip-flops and its second chain its ``ring_clk`` flip-flops, so
``scan_in[21]`` and ``scan_out[21]`` are timed on ``ring_clk``. The two top chains
therefore differ in length.

The memories are not on the chains. Their clock gates are open while ``scan_en`` is 1,
so the memories are clocked in every shift cycle with enables, addresses and write data
that come from shifting flip-flops, and their contents are undefined after a shift. A
scan test must not rely on memory contents, and the function needs the configuration
and table loads again after any scan test.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Sign-off
     - Both revisions and the 900 MHz grade pass the whole sign-off at every level in
       the release run (README, Release), and ``signoff/pending`` holds no row.
   * - Front end's minimum period
     - The front end's timing model states its clock period as its minimum period, so
       the top's ``min_period`` check at ``u_frontend/clk`` passes with no margin in
       every part. The model writer computes a minimum period with every output port at
       its ``max_capacitance`` (46.08 fF), and 20 outputs (``sts_windows[15:0]`` and
       ``win_data[29]``, ``[39]``, ``[41]``, ``[50]``) are driven by cells that also feed
       the front end's own registers, so at that load an internal path
       (``u_dispatcher.windows[1]`` to ``windows[14]``) needs 1,276.4 ps at SS. It then
       states the session's period instead, and gives no reason or message. With the
       loads that the top puts on those ports the front end's own minimum period is
       1,102.0 ps at SS (sign-off's report, release 1.4), set by the path from
       ``u_divider.reciprocal[11]`` to ``u_normalizer``'s scaler. The item stays open
       until a later layout of the front end buffers those outputs, and the 20 ports
       must each see at most 20 fF (release 1.4's nets are 0.3 to 2.1 fF of wire and one
       or two gate pins).
   * - Models against flat timing
     - Every arc of both modes lies within its bound at SS, TT and FF, with no listed
       miss, with the hand-off SDC's ``BUFx4`` drivers and 5 fF loads. In ``func`` mode
       it was also run with ``BUFx2`` drivers and 20 fF loads and with ``BUFx12f``
       drivers and 1 fF loads, within the bounds too (``runs/model_compare.rst``, run
       M1). Other drivers, loads and ``shift`` mode at them were not run.
   * - LVS of the physical netlists
     - The netlists for LVS are checked for supplies, physical cells and agreement with
       the logical netlists, but have not been compared with the GDS by an LVS tool, for
       which the kit gives no deck. Sign-off's ``lvs`` item traces the GDS's metal and
       vias to the cells' pins against the routed database at every level (opens,
       shorts, port labels, cells, wells), and extracts no device.
