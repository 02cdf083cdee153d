Aligner cluster specification
=============================

The aligner cluster aligns nanopore events to reference 6-mers with a profile hidden
Markov model of match, stay and skip states, by the forward-backward algorithm. For
every event it gives the most likely reference position and that position's log
posterior. One cluster is one hardened block. The accelerator tiles 16 of them in a
column between the dispatcher on the west and the aggregator on the east.

The block is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C). Ports,
registers and word formats are given in the interface specification
(``doc/interface.rst``).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - top
     - ``align_cluster``
     - 1
     - none
   * - front-end partition
     - ``align_frontend``
     - ``u_frontend``
     - eight ``fakeram_256x128`` (6-mer table)
   * - lane partition
     - ``align_lane``
     - ``u_lane0`` to ``u_lane3``
     - one ``fakeram_256x128`` (forward store), one ``fakeram7_256x32`` (event store)

The lane is hardened once and placed four times. Nothing in it depends on which copy it
is: the top adds the lane number to each result.

PE count
~~~~~~~~

The PE count (``NUM_PE``) sets the lane's size more than anything else, and the
requirements accept 6 to 9 PEs against a lane estimate of 27,000 cells. The first
synthesis of the complete lane at the slow corner gave 24,018 cells at 6 PEs, 26,852 at
7 and 30,026 at 8 (the constraints document has the run and the other levels). The lane
therefore has 7 PEs, which come nearest the estimate. Each PE holds three positions, so
a window spans up to 21 positions in the same 3 cycles a column. Nine PEs would need
14-bit values to fit a forward-store row, and are not supported. At 7 PEs a row holds
7 x 16 bits in bits 111 to 0.

The front end and the top have no such parameter, and their planned sizes are the
synthesized ones of the frozen RTL, as sign-off runs F4 and T3 count them
(``runs/signoff.csv``). Run S1 counted 23,444 front-end cells with ``NUM_PE`` still at 8.

.. list-table:: Planned sizes that differ from the estimates
   :header-rows: 1

   * - Level
     - Estimate
     - Cells
     - Flip-flops
     - Main contents
   * - front end
     - 18,000
     - 23,303
     - 9,883
     - four window buffers (8,252 flip-flops, about 16,300 cells), the normalizer's
       four event scalers (about 3,200 cells), the table's bank select and entry merge
       (about 1,100 cells)
   * - top
     - 8,000
     - 2,784
     - 859
     - four link stages (272 flip-flops), the result collector (314), the register
       file (194) and the ring node (71)

Each window buffer holds a whole window (the header, 11 parameter words and 20 event
words) so that a lane's next window can load while the current one runs. A flip-flop
costs about two cells, because ``DFFHQN`` has only an inverted output and the registers
keep the polarity of the RTL. The top's logic is only the register stages between the
partitions, the collector and the ring, because the lanes and the front end are
hardened on their own.

Window alignment
----------------

A window holds T events (1 to 80) and P positions (1 to 21, three for each of the lane's
7 PEs). Log-domain values are
signed 16-bit fixed point in 1/64 nat. The value -32768 stands for minus infinity
(``NEG_INF``) and ``sat16`` clamps to [-32768, 32767], so a value that saturates low
becomes minus infinity.

Emission
~~~~~~~~

For event value x (1/32 pA) and the position's entry (mean, inverse sigma, log term)::

    diff  = x - mean                                  17 bits, signed
    z     = diff * inv_sigma                          25 bits, signed, 2^-12 sigma
    za    = min(|z| >> 4, 4095)                       12 bits, 2^-8 sigma
    half  = (za * za) >> 11                           1/64 nat, z^2 / 2
    e_raw = max(log_term - half, -2048)               clamped at -32 nat

The clamp is applied to the raw emission and never again, so the column offset below
moves every position of a column by the same amount.

Column offset
~~~~~~~~~~~~~

Each pass numbers its columns in processing order n = 0 to T-1 (forward: n = t;
backward: n = T-1-t). Let colmax(n) be the largest recurrence output of column n over
positions below P. Then::

    offset(n) = colmax(n - 4)   when n >= 4 and n mod 4 = 0 and colmax(n - 4) != NEG_INF
    offset(n) = 0               otherwise
    e(n, j)   = e_raw(n, j) - offset(n)               18 bits, no clamp

Values therefore stay away from the 16-bit floor on windows far from the model. The
offsets are constant across a column, so they cancel in the reducer's normalization and
are not stored.

Log-add correction
~~~~~~~~~~~~~~~~~~

g(d) approximates log(1 + e^-d) for a difference d >= 0 in 1/64 nat. The table holds
``T[i] = round(64 * ln(1 + exp(-i / 2)))`` for i = 0 to 16::

    T = 44 30 20 13 8 5 3 2 1 1 0 0 0 0 0 0 0

    g(d) = 0                                          d >= 512
    g(d) = T[i] - (((T[i] - T[i+1]) * f) >> 5)       i = d >> 5, f = d mod 32

The interpolation truncates. In the ECO revision the recurrence's two corrections (c1
and c2 below, in both passes and in every PE) round it to nearest instead::

    g'(d) = 0                                         d >= 512
    g'(d) = T[i] - (((T[i] - T[i+1]) * f + 16) >> 5)  i = d >> 5, f = d mod 32

The reducer's correction in la2 is not part of a recurrence and keeps the truncating
g(d) in both revisions.

Recurrence
~~~~~~~~~~

Forward, for column t and position j, with predecessors q0 = alpha(t-1, j),
q1 = alpha(t-1, j-1), q2 = alpha(t-1, j-2). Backward, with q0 = beta'(t+1, j),
q1 = beta'(t+1, j+1), q2 = beta'(t+1, j+2). Predecessors outside 0 to P-1 are
``NEG_INF``. With the terms of the window's header::

    s_k  = NEG_SUM if q_k = NEG_INF, else q_k + term_k     terms: stay, step, skip
    NEG_SUM = -65536

    v0 >= v1 >= v2 are s_0, s_1, s_2 sorted
    d1 = v0 - v1
    d2 = v0 - v2
    c1 = g(d1)
    c2 = g(d2 + c1)
    pre = v0 + c1 + c2
    out = sat16(pre + e)

This is the exact chained form of log(e^v0 + e^v1 + e^v2) = v0 + log(1 + e^-d1 + e^-d2),
since log(1 + e^-d1 + e^-d2) = g(d1) + g(d2 + g(d1)). Special cases, in order:

* position j >= P: out = ``NEG_INF``, stored value ``NEG_INF``.
* first column of a pass (t = 0 forward, t = T-1 backward): pre = 0 for every position
  below P, so out = sat16(e).
* every q_k = ``NEG_INF``: out = ``NEG_INF``, stored value ``NEG_INF``.

Forward gives alpha(t, j) = out. Backward gives beta'(t, j) = out, which is
beta(t, j) + e(t, j). The forward pass also stores ``sat16(pre)`` for every position,
the sum before the emission add.

Reducer
~~~~~~~

For each backward column t and position j, with stored forward value f and beta' b::

    p_j = excluded            if j >= P or f = NEG_INF or b = NEG_INF
    p_j = f + b               otherwise, 17 bits

    la2(a, b) = max(a, b) + g(|a - b|)   with the truncating g; an excluded input
                                         returns the other

The log-sum is formed in a fixed order. Within each slot s the values of PEs 0 to 6
combine as ((p0 p1)(p2 p3))((p4 p5) p6), in la2 pairs. The slot sums then combine
in backward processing order: ``acc = la2(la2(S2, S1), S0)``. The best position is the
largest p_j, the lowest j among equal values. The result is::

    log_posterior = sat16(p_best - acc)
    position      = best j

If every position is excluded, the result is position 0 with log posterior
``NEG_INF``.

Pipeline
--------

Position j is held by PE ``j mod 7`` in slot ``j div 7``. Every cycle all PEs work on
the same slot of the same column, so a column takes three cycles. The forward pass
runs slots 0, 1, 2 and the backward pass 2, 1, 0, so that each wrap value is produced
one cycle before it is needed. PEs 0 and 1 take their forward predecessors j-1 and j-2
from PEs 6 and 5 of the previous slot, and PEs 5 and 6 take their backward successors
j+1 and j+2 from PEs 0 and 1 of the next slot. Each wrap source keeps a one-cycle copy
of its output, and a wrap input in the boundary slot is ``NEG_INF``.

.. list-table:: Recurrence loop
   :header-rows: 1

   * - Stage
     - Work
   * - S1
     - three predecessor sums, their pairwise differences, minus-infinity flags
   * - S2
     - sort by the difference signs, d1 and d2, first correction c1
   * - S3
     - second correction c2 on d2 + c1, v0 + c1 + c2 + e, saturation, result register

A PE meets the same slot three cycles later, so S1 to S3 is the whole loop. The
emission is computed in a separate pipeline in each PE ahead of S3.

Timing of a window
~~~~~~~~~~~~~~~~~~

A lane runs one window at a time: forward pass (3T cycles), then backward pass (3T
cycles), with at most 20 cycles for pipeline fill, memory latency and turnaround. An
80-event window thus ends within 500 cycles. The next window's parameters and events
load while the current one runs, and it starts as soon as the current backward pass
has ended.

Each backward column gives one result. The reducer takes 5 cycles from the last slot
of a backward column leaving S3, the lane's output register 1, the top's result
register 1, the wait for the lane's east phase at most 1, and the east register 1, so
a result leaves the east pins at most 9 cycles after its column.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - front end, lanes, the top's link stages, collector and register file
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - ring node and the ring side of the configuration handshake

The two clocks are asynchronous. Every word crosses in the four-phase handshake of the
register ring, whose request and acknowledge each pass a two-stage synchronizer while
the address and data they qualify are held. Each reset has its own synchronizer in the
domain it resets. The core also synchronizes ``ring_rst_n`` and the ring node's reset
register, and starts no ring access from the time it sees ``ring_rst_n`` low until it
has seen the ring node in reset and out of it again. It therefore performs no request
that a ring reset abandons before the core has started it, nor, with the resets in the
order that the integration notes ask for at power-up, one that the ring node holds from
power-up. In
``shift`` mode ``scan_en`` is 1, which also holds every clock gate open, and no scan
chain crosses between the two clocks. The stitching cuts the top's two chains by clock.

Clock gates (``clock_gate``, an integrated gate with its test enable on ``scan_en``)
sit on each PE's parameter sets, on the loop and emission registers while a lane is
idle, on the reducer outside the backward pass, on the front end's divider, window
buffers and table registers, and on every memory's clock. The enables of the register
gates and of the front end's table banks come from registers. Those of a lane's forward
and event stores are combinational, from the sequencer and the event store's buffer.

Each memory wrapper gates its macro's clock with the memory's own enable, so the macro
sees a rising edge exactly in the cycles in which the enable is high, and in no other.
Read data is defined only in the cycle after an enabled read (enable high, write low).
After an idle cycle the macro's read data holds, where an ungated macro would have
changed it, so a reader must never sample it later. In ``shift`` mode ``scan_en`` holds
the memory gates open, as it holds every other gate, and the macros are clocked in
every shift cycle with enables and write data that come from shifting flip-flops, as
they were before the gates were added. The memories' contents are therefore undefined
after a scan shift, and a scan test must not rely on them.

Each partition builds its own ``clk`` tree from its clock pin. Each memory's gate stands
beside the memory's clock pin and hangs on the register tree, two levels above a
register leaf, so that the gate's delay takes the place of those levels and the macro
is clocked with the registers around it. The top builds the trees of its own registers and
balances them against the partitions' insertion delays from their timing models. Setup
uncertainty is 35 ps and hold uncertainty 8 ps at every level, with 5% derates on
cells and nets and 10% on the memories, which have a typical view only.

Floorplan
---------

The floorplan document gives the outlines, memory and pin placement and power grid of
every level with their derivation. The cluster is 2:1, long west to east, with the
front end on the west edge at full height, the lanes in two columns of two (lanes 0
and 1 west, 2 and 3 east) with channels of at most 12 um, and the collector in a strip
along the east edge, with the ring logic at its north end beside the ring pins.
Partitions route on M1 to M5 and the top on M6 and M7 as well; M8 and M9 carry power
only.

RTL freeze and outline
----------------------

The RTL is frozen. From the freeze on, the RTL and scripts of the base revision stay
as they are, a change to the recurrence loop must reproduce the sustained workload's
east trace (``tests/cases/east_trace.txt``) exactly, value and cycle, and the ECO
revision's change is kept as a patch in ``eco/``.

The outline follows from the frozen RTL's first synthesis at 52% starting utilization
in each partition, with the memories, their halos and the routing keep-outs added, as
the floorplan document derives in full:

.. list-table::
   :header-rows: 1

   * - Level
     - Derivation
     - Outline
   * - lane
     - 3,985.1 um2 of cells / 0.52 + 2,065.8 um2 of memories with halos = 9,729.5 um2
       of core, 94.5 um high for the 84 um forward store and the result pins
     - 105.408 x 94.5 um
   * - front end
     - 3,896.6 um2 / 0.52 + 12,879.4 um2 of memories with halos + 4,603.1 um2 of
       keep-outs = 24,976.0 um2, as high as two lanes and their channel
     - 126.144 x 200.88 um
   * - top
     - front end, two lane columns and two 11.88 um channels across a 200.88 um core,
       a 2.16 um margin, and the east strip for the collector and the ring node that
       the 2:1 outline leaves (45.4 um)
     - 410.4 x 205.2 um

The die is 410.4 um wide and 205.2 um high, 84,214 um2 (0.084 mm2). Its height is two
lanes (2 x 94.5 um) with an 11.88 um channel and two 2.16 um margins, rounded to the
2.16 um block grid. Its width is twice the height. The top's own logic (2,784 cells,
414 um2 synthesized) sits in the channels (7,164 um2 in all) and the east strip
(45.4 x 200.88 um, 9,120 um2).

Speed grade at 900 MHz
----------------------

A second part runs the core clock at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) and stands
in the same slot of the chip's column. It differs from the 850 MHz part in two ways only:

- the core clock's period is 1.111 ns in place of 1.176 ns;
- both loop corrections (c1 and c2, in both passes and every PE) round to nearest, as
  g'(d) above, which is the ECO revision's function. The reducer's correction truncates,
  as in both 850 MHz revisions.

Everything else is as above: the ring and the scan shift at 100 MHz, the uncertainties,
derates and port budgets, the outline, pins, partitions, channels and power grid. Its
levels are ``align_lane_900``, ``align_frontend_900`` and ``align_cluster_900``, each
with its own limits (the 850 MHz levels' limits with the 1.111 ns clock), sign-off
configuration and power goals (17.0 mW a lane, 38.0 mW for the front end and 108 mW for
the cluster).

The grade's RTL is the ECO revision's, with the rounding synthesized rather than made by
ECO, and one change of its own: the front end's table selects its read word in two
halves, one for the four memories whose pins face each pin channel (banks 0, 1, 4 and 5
west, banks 2, 3, 6 and 7 east), which are then ORed. The word read is the same in
every cycle. Both are kept as patches (``eco/round_nearest.patch`` and
``grade900/table_select.patch``) with the new module in ``grade900/rtl/``, applied to a
copy, so the 850 MHz part's RTL and layouts stay as released in 1.3. The testbench
keeps its own clock periods, so the grade's east trace is compared cycle for cycle with
the ECO revision's (``tests/cases/eco``).

The grade computes what the ECO revision computes, not what the base revision computes.
It can stand in for the ECO revision only.
