Timing constraints
==================

The cluster is timed at the slow corner (SS, 0.63 V, 100 C) with one constraint file for
each level: ``constraints/align_cluster.sdc``, ``constraints/align_frontend.sdc`` and
``constraints/align_lane.sdc``. Each file serves both modes. The mode is taken from the
variable ``SIGNOFF_MODE`` (Tcl global or environment) and is ``func`` when it is unset.
Times are in ps and loads in fF.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk`` (top only)
     - ``scan_en``
   * - ``func``
     - 1176
     - 10000
     - 0
   * - ``shift``
     - 10000
     - 10000
     - 1

The speed grade runs ``clk`` at 1111 ps in ``func`` mode. The files take the core
period from the variable ``CORE_PERIOD_PS`` (Tcl global or environment, 1176 when it is
unset): the grade's sign-off configurations set it among their mode variables, and the
grade's build exports it to synthesis and layout. The reset and crossing bounds below,
which are one core period, follow it. Nothing else changes with the grade.

Every clock has a setup uncertainty of 35 ps and a hold uncertainty of 8 ps. Cells and
nets are derated by 5% early and late. The memories (``fakeram_256x128``,
``fakeram7_256x32``) have a typical view only and are derated by 10% on their cell
delays. The memories' clock gates need no constraint of their own: the timer checks
each gate's enable against the gate's clock as a clock-gating setup and hold check from
the cell's Liberty, and times the macro from the gated clock. Once ``::clock_tree_built`` is set, the file makes every clock propagated and
can be sourced again in the same session, which the layout flow does after the clock
tree is built.

``ring_clk`` and ``clk`` are asynchronous in both modes. Every crossing goes through the
ring handshake, whose request and acknowledge each pass a two-stage synchronizer while
the word they qualify is held. Each direction is bounded by a maximum delay of one core
period (1176 ps) without clock latency and has no hold check. No clock group or full
false path is used, so every crossing keeps its bound. The bound is meant for paths
between registers. A port is timed on the clock of the registers behind it, so that no
port path falls under it. The top's second scan chain holds its ``ring_clk`` flip-flops
alone, so ``scan_in[21]`` and ``scan_out[21]`` are timed on ``ring_clk``. The bounds apply
in shift mode too, where they hide no shift step, because the stitching cuts chains by
clock and no chain holds flip-flops of both clocks. The scan check shifts every chain
with each clock pulsed alone and fails a chain that needs both.

``rst_n`` feeds only the first stage of its synchronizer, and ``ring_rst_n`` the first
stages of its two synchronizers, one in each clock domain. They have no input delay and
are bounded like the crossings.

Port budgets count from the mean clock arrival at the level's registers. Before the
clock tree they count from the ideal clock.

Top ports
---------

The top's budgets are those of the locked limits. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``west_valid``, ``west_kind``, ``west_data``
     - ``clk``
     - 0 to 530
     -
   * - ``west_ready``
     - ``clk``
     -
     - 0 to 530
   * - ``east_valid``, ``east_data``
     - ``clk``
     -
     - 0 to 470
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 0 to 4000
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 0 to 4000
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[21]``, ``scan_out[21]``
     - ``ring_clk``
     - 40% of the period
     - 40% of the period

Partition budgets
-----------------

Every partition port is a register at its pin, and the top puts one register stage on
each lane link, credit and result. A partition's budget is therefore the time that the
top's side of the path needs, between the top's register and the partition's pin:

* input delay = clock to output of the top's register + wire + skew allowance
* output delay = wire + setup of the top's register + skew allowance

The figures are taken at SS from the RVT library. A ``DFFHQNx1`` has 65 ps from clock
to output and 35 ps of setup. A repeated wire on M6 and M7 measured 0.37 to 0.47 ps/um
with ``BUFx12f`` every 100 um, and 0.5 ps/um is used. The skew allowance is 60 ps,
which is 5% of the period, the distance from the mean arrival that sign-off allows a
register on a port path.

The distances come from the first floorplan of the top (die 400 x 200 um). The front
end fills the west edge to x = 132 um. The lanes are 112 x 94 um in two columns, lanes 0
and 1 from x = 144 to 256 and lanes 2 and 3 from x = 268 to 380, with channels of
12 um. The top's link and result registers stand in the channel between the lane
columns, and the register file and collector stand in the east strip. A lane is
hardened once for all four places, so each distance is the worst over the four copies.

.. list-table:: Lane (``align_lane``)
   :header-rows: 1

   * - Ports
     - Other end
     - Distance (um)
     - Derivation
     - Budget
   * - ``win_valid``, ``win_kind``, ``win_data`` (in)
     - link registers, centre channel
     - 170
     - 65 + 85 + 60
     - 210
   * - ``win_credit``, ``res_valid``, ``res_data`` (out)
     - credit and result registers, centre channel
     - 170
     - 85 + 35 + 60
     - 180
   * - ``sts_busy`` (out)
     - register file, east strip
     - 330
     - 165 + 35 + 60
     - 260
   * - ``rst_n`` (in)
     - reset register, north edge
     - 400
     - 65 + 200 + 60
     - 330

.. list-table:: Front end (``align_frontend``)
   :header-rows: 1

   * - Ports
     - Other end
     - Distance (um)
     - Derivation
     - Budget
   * - ``west_valid``, ``west_kind``, ``west_data`` (in)
     - top ports, west edge
     - 0
     - 530 + 30 + 60
     - 620
   * - ``west_ready`` (out)
     - top port, west edge
     - 0
     - 530 + 30 + 60
     - 620
   * - ``win_valid``, ``win_kind``, ``win_data`` (out)
     - link registers, centre channel
     - 230
     - 115 + 35 + 60
     - 210
   * - ``win_credit`` (in)
     - credit registers, centre channel
     - 230
     - 65 + 115 + 60
     - 240
   * - ``cfg_stay``, ``cfg_step``, ``cfg_skip``, ``cfg_meth`` (in)
     - register file, east strip
     - 370
     - 65 + 185 + 60
     - 310
   * - ``sts_idle``, ``sts_windows`` (out)
     - register file, east strip
     - 370
     - 185 + 35 + 60
     - 280
   * - ``rst_n`` (in)
     - reset register, north edge
     - 400
     - 65 + 200 + 60
     - 330

A lane pin lies at most a lane width and half a channel across from its register, and
half a lane height along the edge (6 + 112 + 47 um). The front end's link pins sit
mid-height on its east edge, 130 um across from the centre channel and up to 100 um
along it. The register file can stand anywhere in the east strip. The partitions' reset
comes from one register that spans the die. The west stream passes from the top's ports
to the front end's pins without a register, so the front end gets the top's budget plus
30 ps for the top's port buffer, and the skew allowance.

The minimum delays are 0 on every port, so a partition holds its own input registers.
Partition inputs are driven by ``BUFx4_ASAP7_75t_R``. The views that the top reads are
written with the variable ``no_port_drivers`` set, which leaves the drivers out, because
a driver on ``clk`` would be counted into every arc of the view.

Output loads are budgeted from the nets that the routed top gives each partition
output (run T2, wire capacitance from the top's SPEF plus the readers' pins, which are
below 1 fF each). Every output of a partition drives one short net to a link register or
to the top's first buffer, except ``west_ready``. The top's rows begin east of the front
end, so the port buffer of the top's ``west_ready`` port stands in the channel and the
front end's pin reaches it across the front end's width.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Largest routed net in run T2
     - Budget (fF)
   * - front end ``win_*``
     - 3.0 fF and 2 pins (``win_data[49]``)
     - 10
   * - front end ``sts_*``, ``scan_out``
     - 2.0 fF and 1 pin
     - 10
   * - front end ``west_ready``
     - 15.1 fF and 1 pin
     - 20
   * - lane ``res_*``, ``win_credit``, ``sts_busy``
     - 2.5 fF and 2 pins (``res_data[4]`` of lane 3)
     - 10
   * - lane ``scan_out``
     - 7.8 fF and 1 pin (``scan_out[3]`` of lane 2)
     - 10

The slew at a partition's output pin is that of its own last driver and the wire to the
pin, which the top cannot change. Every output whose driver stands more than 20 um from
its pin therefore gets a port buffer at the pin (``PORT_BUFFER_REACH``), so that the
partition's model carries only a short stub. Before this rule the front end drove
``win_data[8]`` from a buffer 90 um from its pin, and the top read 333 ps of slew on it
(run T2), although its load was 3 fF.

In shift mode every port of every level has 40% of the 10 ns period outside. The scan
ports (``scan_in``, ``scan_out``) have 40% of their clock's period in both modes, which
is 470 ps in functional mode and 4 ns in shift mode on ``clk``, and 4 ns in both modes
for ``scan_in[21]`` and ``scan_out[21]`` on ``ring_clk``.

Layout margins
--------------

The layout times each stage with its own timer and extraction, and sign-off with OpenSTA
on its own extraction of the same layout. The layout's extraction gives about 10% more
capacitance, so the layout is pessimistic in setup on every endpoint within 150 ps of
its limit (by 3 to 33 ps in the release build) and optimistic in hold by up to 8.2 ps on
endpoints within 40 ps of theirs. The measurement is recorded in ``runs/correlation.rst``.

Hold is therefore repaired to 12 ps in the layout (``HOLD_SLACK_MARGIN``), which covers
that optimism with 3.8 ps to spare. Setup needs no layout margin. The only optimistic
setup figures, up to 22.1 ps, lie on the top's west-stream inputs, which keep more than
250 ps at sign-off, so a change that brings these inputs within 25 ps of their budget
must be judged on sign-off's figure and not on the layout's.

Synthesis results
-----------------

Synthesis maps to the RVT, LVT and SLVT libraries of the slow corner with the memories
as macros. Registers keep the names and polarity of the RTL. Every flip-flop is a
``DFFHQN``, which has an ``SDFH`` scan twin, and the clock gates of the RTL are kept. The
top is synthesized with both partitions as black boxes.

.. list-table:: First synthesis of the complete RTL (lane at 8 PEs)
   :header-rows: 1

   * - Level
     - Estimate
     - Cells
     - Flip-flops
     - Clock gates
     - SLVT
     - Cell area (um2)
   * - lane
     - 27,000
     - 29,687
     - 6,206
     - 50
     - 15.1%
     - 4,411
   * - front end
     - 18,000
     - 23,444
     - 9,959
     - 22
     - 2.0%
     - 3,905
   * - top
     - 8,000
     - 2,768
     - 853
     - 0
     - 0.1%
     - 412

Cell counts leave out the memories (2 in the lane, 8 in the front end) and the
partitions. Every level stays under the SLVT limit of 25%. The front end is 30% over its
estimate, mostly in flip-flops, and the top is a third of its estimate.

The lane was synthesized again from copies of the package with ``NUM_PE`` set to 6, 7
and 8, all from the same RTL. Seven PEs come nearest the estimate of 27,000 cells, and
the package sets ``NUM_PE = 7``. Note that a window then holds at most 21 positions.

.. list-table:: Lane size against ``NUM_PE``
   :header-rows: 1

   * - ``NUM_PE``
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Against 27,000
   * - 6
     - 24,018
     - 5,070
     - 3,562
     - -11.0%
   * - 7
     - 26,852
     - 5,642
     - 3,985
     - -0.5%
   * - 8
     - 30,026
     - 6,214
     - 4,436
     - +11.2%

Rounding variant
----------------

The round-to-nearest correction of the ECO (``eco/round_nearest.patch``) was
synthesized in the lane and alone. Alone and built for speed, the truncating correction
takes 114 ps and the rounding one 143 ps, so the rounding adds about 30 ps to each
correction on the loop (S2 through ``u_near``, S3 through ``u_far``). Inside a whole
lane, with the correction kept as a module, the difference is hidden by the spread
between builds, which is about 30 ps at those endpoints.

.. list-table:: Worst setup slack through the correction at SS (ideal clocks, wires by fan-out)
   :header-rows: 1

   * - Path
     - Truncating
     - Rounding
   * - through ``u_near`` to ``near_correction_q``
     - -72 ps
     - -53 ps
   * - through ``u_far`` to ``result`` and ``stored``
     - -40 ps
     - -56 ps

Synthesis spends spare time on area, so the truncating lane would keep no slack on the
loop. The lane is therefore synthesized with 60 ps held back on the loop registers
(``near_correction_q``, ``result`` and ``stored`` of every PE), twice the delay of the
rounding. A trial with the clock 130 ps shorter still met the whole lane by the
synthesis estimate, for 4.7% more cells, so more can be held back if the layout shows
the need.
