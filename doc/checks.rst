Design checks
=============

Sign-off judges the cluster by its own rules. Some rules of the specification, the
interface and the floorplan lie outside them: the scan chains in shift mode, unknown
control outputs after reset, the share of SLVT cells, the floorplan's sizes, the top's
port nets and the posterior latency. The project checks these itself. Each check is a make target that
exits with an error on a violation, and also when it cannot run because a file is
missing or unreadable, a build fails or a simulation ends early or times out.
``make checks`` runs them all, and they work in ``build/checks/``.

The checks of netlists and layouts read the placed layout of each level
(``build/<level>/pnr/3_place.v`` and ``.def``). With ``CHECK_STAGE=final`` they read the
routed one (``build/<level>/route/6_final.v`` and ``.def``). Any level's netlist or DEF
can be named instead on the command line, as ``netlist_align_lane=FILE`` or
``def_align_cluster=FILE``.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Limit
     - Bad input and its result
   * - ``check-scan``
     - netlist of each level, and at the top also those of the partitions
     - every chain shows its pattern at its ``scan_out`` after exactly its length, inverted
       when the length is odd, with lengths of an equal cut of each clock's flip-flops that
       hold every scan flip-flop, and at the top with exactly one clock pulsed alone
     - A lane netlist with one ``SI`` moved to the flip-flop's ``D`` net broke chain 2, with
       4,232 of 5,642 flip-flops left on chains. With one flip-flop left out, chain 0 held
       1,409 flip-flops where 1,410 to 1,411 are expected. In ``tests/cases/scan`` a chain
       that steps from ``clk`` to ``ring_clk`` fails as crossing between clocks, and three
       more cases fail on unequal chains, a clock with no chain and two joined clocks
   * - ``check-xprop``
     - RTL of the top, ``tests/xprop_tb.sv`` and the case ``short``
     - no X or Z on ``west_ready``, ``east_valid``, ``east_data[31]`` or ``east_data[63]``
       from the fifth ``clk`` edge, nor on ``ring_out_valid`` from the fifth ``ring_clk``
       edge, and every result of the case seen
     - A collector whose phase register has no reset gave 1,119 unknown outputs and 381 of
       387 results
   * - ``check-slvt``
     - netlist of each level
     - SLVT cells at most 25% of the level's own standard cells
     - The lane netlist with its RVT ``INVx1`` and ``FAx1`` cells made SLVT gave 32.8%
   * - ``check-utilization``
     - DEF of each partition, its synthesized netlist and the LEF of cells and memories
     - starting utilization from 50% to 52%
     - The lane DEF without its top 24 rows gave 56.9%, and the front-end DEF made 8.64 um
       wider gave 42.1%
   * - ``check-channels``
     - DEF of the top and of both partitions
     - every channel between facing partitions at most 12 um wide, and an outline of 2:1
       within 1%
     - The top DEF with lanes 2 and 3 moved 5 um east gave two channels of 16.88 um, and a
       die 10 um wider gave 2.049:1
   * - ``check-port-nets``
     - routed DEF of the top and the layout's extraction (``6_final.spef``), in both
       revisions
     - every port's net at most 20 um of routed wire and 4 fF of wire capacitance, from
       its pin to its first cells (Floorplan, Port nets)
     - The release 1.1 top failed on 82 of 216 ports: the 67 west inputs, ``west_ready``
       and 14 scan inputs, up to 148.4 um and 21.7 fF. Nine hand-made layouts in
       ``tests/cases/port_nets`` fail with their expected line (``make
       check-port-nets-cases``)
   * - ``check-latency``
     - the bench's runs without a core reset, with ``checks/latency_probe.sv`` bound in
     - at most 9 cycles from the last slot of a backward column in the recurrence's result
       registers to the east pins, for every result
     - A collector with a second east register gave 10 cycles, while the testbench still
       passed in each of these runs
   * - ``check-flat-timing``
     - netlists and parasitics of every level from its sign-off run, in one session (each
       lane's and the front end's under their instances), the top's functional SDC, one
       corner a session
     - no negative setup or hold slack at SS and at FF
     - The lane's parasitics with every capacitance times 40 gave -7.9 ns of setup slack
       at SS. A sign-off folder without a level's run stops it with that file named
   * - ``check-eco-frozen``
     - DEF of the base's routed lane and of the ECO lane, and of the base's top and the
       ECO top, routed and with the revised grid
     - every memory (at the top every partition) in the same place and orientation, and
       every statement of the supply nets' wiring unchanged; the ECO top's routed DEF and
       its DEF with the revised grid equal to the base's byte for byte
     - The ECO lane's DEF with its forward store flipped (``FN`` for ``N``) gave one moved
       macro. With every ``VIA45_1_2_58_58`` of the supply nets named ``VIA34_1_2_58_52``
       it gave 5,674 of 20,793 statements of ``VDD`` and 5,709 of 20,918 of ``VSS`` changed.
       The top's DEF with one component line removed failed the byte comparison
   * - ``check-flat-timing-eco``
     - as ``check-flat-timing``, with the ECO top's and the ECO lane's sign-off runs
     - no negative setup or hold slack at SS and at FF
     - Reads the same script as ``check-flat-timing``, whose failure is given above
   * - ``check-latency-eco``
     - as ``check-latency``, with the ECO revision's RTL, the runs of the ECO bench (with
       ``+eco``) and the case ``rounding``
     - as ``check-latency``
     - The ECO RTL with the collector of the ``check-latency`` failure gave 10 cycles, and
       every run's testbench still passed
   * - ``bench-eco``
     - the ECO revision's RTL (``build/eco/rtl``), the testbench with ``+eco`` and the
       cases in ``tests/cases/eco``
     - every run of the sign-off list and the case ``rounding`` ends in ``BENCH PASS``
     - The ECO RTL against the base cases (no ``+eco``) failed the workload with 60
       errors, the first ``result b974ffe2, expected b974ffe3``, and ``logadd`` with 558.
       The base RTL with ``+eco`` failed the same runs with 60 and 554 errors, and each
       revision failed the other's ``rounding`` with 63
   * - ``bench-eco-trace-check``
     - the ECO revision's east trace of the sustained workload, the recorded
       ``tests/cases/east_trace.txt`` and the expected ``tests/cases/eco/east_trace.txt``
     - cycles, lanes, events and positions equal to the recorded trace, and every bit
       equal to the expected one
     - The ECO trace with entry 500 one cycle late failed against the recorded trace. With
       entry 500's log posterior one lower it matched the recorded trace outside the
       values and failed against the expected one. The base trace in place of the ECO
       trace failed at entry 75 (``b974ffe3`` where ``b974ffe2`` is expected)
   * - ``check-layout-sums``
     - routed DEF and GDS, before the grid revision, of the five 850 MHz levels and the
       three levels of the grade, and ``checks/layouts_850.sha256`` and
       ``checks/layouts_900.sha256`` (their SHA-256 sums from the release runs of
       release 1.3 and release 1.4, R15); the three tops' DEF and GDS with the revised
       grid, and ``checks/layouts_grid.sha256`` (the repaired tops, reproduced by release run R18)
     - every file present and equal to its listed sum
     - Four hand-made cases in ``tests/cases/layout_sums`` fail with their expected line
       (an altered sum, a missing file, an unparsed line, a list without a file; ``make
       check-layout-sums-cases``)
   * - ``check-drop-in``
     - the 850 MHz top's abstract (``build/handoff/base/align_cluster.lef``) and the
       grade's (``build/grade900/handoff/900/align_cluster.lef``)
     - the same outline, class and site, and every pin with the same direction, use,
       layers and shapes, supply pins included
     - Five hand-made cases in ``tests/cases/lef_compare`` fail with their expected line (a
       moved pin, a pin on another layer, a missing pin, a changed size, an unparsed
       shape; ``make check-lef-compare-cases``). Against a stale abstract of an older
       850 MHz layout it failed with 191 differences on the west, east, ring and scan pins
   * - ``check-signal-pins``
     - the top's abstract of each revision and of the grade, and
       ``checks/abstract_14_signal_pins.lef`` (outline and signal pins of release 1.4's
       top abstract, written by ``checks/lef_compare.py --write-signal-pins`` from the
       hand-off of release run R15)
     - the same outline, class and site, and every signal pin with the same direction,
       use, layers and shapes; supply pins are left out, because the grid revision widens
       them
     - Three hand-made cases in ``tests/cases/signal_pins`` fail with their expected line
       (a moved pin, a changed size, a reference without signal pins; ``make
       check-signal-pins-cases``). The good case, whose supply pins are wider than the
       reference's, fails the comparison without ``--signal-pins``
   * - ``ir-bumps``
     - each top's configuration and the M9 straps of the DEF that it names
     - sign-off's ``ir`` item, once a phase, with the top's supply fed from bumps on a
       50 um grid for each rail, the two rails' grids 25 um apart in x and y. Each bump
       lands at one point on the centre line of its rail's nearest M9 strap, and these
       points replace the configuration's own sources. The phases are every y phase at
       2.5 um steps, each x phase that changes the strap on which a bump lands, and for
       each rail the phase that puts the front end's supply node farthest from its bumps.
       Every drop within the top's 2.25%, and every run read
     - Eleven hand-made cases in ``tests/cases/ir_bumps`` fail with their expected line
       (sources that can't be replaced, in a ``[power.sources]`` table, an inline table
       or an included file; a drop over 2.25% at one phase; a missing report; a run that
       used other source points than planned; a report without the VSS drop or without
       the ``ir`` check; a net without M9 straps; a layout without a die area or without
       the front end; ``make check-ir-bumps-cases``)
   * - ``checks-grade``
     - the speed grade's levels in ``build/grade900``, under their 850 MHz names
     - the checks above with the grade's labels (``align_lane_900`` and so on), its flat
       timing, memory gates and hand-off with its models, its bench on the ECO cases and
       its east trace against ``tests/cases/eco/east_trace.txt``; the utilization is
       recorded without a bound, because the 850 MHz part's RTL fixed the outline
     - as the checks above
   * - ``check-handoff``
     - every view in ``build/handoff/<revision>/`` (``REVISION`` as for ``make handoff``)
     - every view present and not empty, pins and ports alike in the netlist, abstract,
       models and parasitics, an arc from its clock at every output, SDC that stands alone
     - A copy of the base views with ``east_data[5]`` taken out of the LEF and the TT model
       cut to half its length gave ``align_cluster.lef: no pin east_data[5]`` and ``Liberty
       ends early``. With an empty SPEF and no shift SDC it gave ``empty`` and ``missing``,
       and a functional SDC that sources ``/opt/signoff/sdc.tcl`` gave two problems

Scan shift
----------

Every level's netlist is simulated in Verilator with cell models that are read from the
kit's slow-corner Liberty at run time and kept in ``build/checks/cells/``. Liberty gives
the clock gate no function, so the check models ``ICGx2`` as a latch that is open while
the clock is low and passes ``ENA | SE``. The memories are empty models. Cells without
pins in the netlist (taps, fill and decaps) are empty modules, and any other cell without
a model stops the check.

The testbench holds ``scan_en`` at 1, runs ``clk`` (and ``ring_clk`` at the top) with the
10 ns shift period, and changes every other input at random in each cycle. It pushes a
random sequence into each ``scan_in`` for the longest chain plus 512 cycles. A chain
passes when its ``scan_out`` shows the sequence after exactly one length, inverted once
for every ``SDFH`` (which has only an inverted output). The expected length follows from
cutting the scan flip-flops of each clock into that clock's chains equally, and the
lengths of each level's chains must add up to its scan flip-flops. At the top, with two
clocks, the shift runs three times, with both clocks and with each clock alone. Every
chain must shift with exactly one clock alone, so a chain that steps between ``clk`` and
``ring_clk`` fails, because it shifts only when both clocks are pulsed. The top's
run takes about 15 minutes. At the top, ``scan_in[19:0]`` run through the partitions'
netlists, so the top's run also checks how the top connects to their chains. A
simulator build is kept until one of its files changes.

Unknown outputs after reset
---------------------------

The testbench ``tests/xprop_tb.sv`` runs the top RTL in the four-state simulator with
every register unknown. It holds ``rst_n`` low for 3 periods of ``clk`` and ``ring_rst_n``
for 3 periods of ``ring_clk`` from time zero, the minimum low times in Aligner cluster
interface (Clocks and resets). Outputs are judged from the fifth rising
edge after each reset falls, the latest edge on which the reset takes effect. The
testbench then reads ``ID`` over the ring and sends the west stream of the case, and the
RTL's assertions are on once both resets have acted. The check fails as well when the
outputs were already known before the core reset acted, because the start would then
not have been unknown.

Utilization, channels and outline
---------------------------------

The starting utilization is defined in Floorplan (Sizing). The cell area is
that of the synthesized netlist with the LEF sizes of its standard cells. The free core
is the box of the DEF's rows less each memory with one 2 um halo in each direction and
less the keep-outs of the floorplan plan. A
channel is the gap between two partitions of the top that face each other with no third
partition between them. The sizes of the partitions are taken from their own DEF files.

Port nets
---------

A port's net runs from its pin to the cells that it reaches directly, which are its port
buffer, a clock tree's root buffer or, for some ring outputs, the register's own output
buffer. Its length is the sum of the routed segments in the DEF, vias and patches left
out, and its capacitance is the net's total in the SPEF, pin capacitance left out. A net
that is missing from either file, has no routing or reaches no cell fails the check, as
does any statement of the DEF that cannot be read. The ECO top is read with the base's
extraction, because ``check-eco-frozen`` finds its DEF equal to the base's.

GDS comparison
--------------

The flow writes GDS without time stamps, so one layout gives the same bytes on every
build. ``checks/gds_compare.py`` compares two GDS files record by record with the dates
of the library and structure headers set to zero, for files written before that change.
It fails on the first record that differs, on a different record count, and on a file
that is cut off or has no end record. Release 1.1's lane GDS against its ECO lane's
failed at record 171,599, and a lane GDS cut at 1 MB failed on its last record.

SLVT share
----------

The share counts the level's own standard cells by threshold voltage. Tap, fill and decap
cells, memories and partitions are left out, as in the counts of synthesis.

Posterior latency
-----------------

``checks/latency_probe.sv`` is bound into the testbench for this check alone and is not
part of the sign-off bench. For each lane it notes the cycle in which the last slot of a
backward column is in the PEs' result registers (the sequencer's result stage with a
backward token of slot 0). It matches the lane's results on ``east_data`` to these
columns in order, by lane and event index, and fails on a result without a column or a
column without a result. Runs that pulse the core reset (``core_reset`` and
``reset_sweep``) are left out, because a core reset drops the results in flight.

``check-latency-eco`` builds the same testbench and probe on ``build/eco/rtl`` in
``build/checks_eco/latency/``. It runs the list of ``designs/align_cluster_eco.json``,
whose runs carry ``+eco`` and so read the cases in ``tests/cases/eco``, and the case
``rounding``, again without the runs that pulse the core reset. Every line of its output
names ``align_cluster_eco``.

ECO revision
------------

The ECO revision is checked on a copy of the RTL in ``build/eco/rtl``, which
``make eco-rtl`` patches with ``eco/round_nearest.patch`` and no fuzz, so that a patch
that no longer fits the base stops the build. A ``loop_correction.sv`` with its comment
reworded left the hunk rejected. ``bench-eco`` and ``bench-eco-trace-check`` run in
``make check``, not in ``make checks``.

``make checks-eco`` runs ``check-eco-frozen`` and then the scan, SLVT, utilization and
channel checks on the routed layouts, with the ECO lane's netlist and DEF in place of the
base's, in ``build/checks_eco/``. It sets ``CHECK_REVISION=eco``, and every line then
names its level with the revision appended (``PASS scan align_lane_eco``). The front
end, which the ECO revision takes from the base, is named ``align_frontend_eco`` in
these lines. Without ``CHECK_REVISION`` the lines name the level alone, as in
``make checks``.

The model's unit tests hold the checks of the rounding model. They compare the figures
under Rounding bias in ``tests/cases/README.rst`` with the model and with a
forward-backward pass in floating point. A mean error typed as -1.50 instead of -1.51
failed the test, and so did a count of 62 differing results instead of 63.

``tests/gen_cases.py --eco`` derives the expected ECO trace from the recorded one only
when every recorded result matches the base model. A recording with the result on line
75 changed stopped it (``b974ffe2 recorded where the base model gives b974ffe3``), and
so did a recording without its last line. The generator also checks each case's
properties under the revision that it writes. Its first ECO cases failed that check,
because the ``logadd`` windows searched under truncation had no reducer pair 342 apart
under rounding, and those windows are now searched under each revision.

Flat timing
-----------

``checks/flat_timing.tcl`` runs in OpenSTA, which links the netlists without a
technology. It reads the netlists and parasitics that sign-off wrote for each level,
because the layout's own extraction reads hold up to 8 ps better than sign-off's
(``runs/correlation.rst``). It lists the drivers without parasitics; on the routed levels
these are the unloaded carry outputs of adders, the unused memory outputs and the spare
cells' outputs.

Hand-off views
--------------

``checks/handoff.py views`` reads the netlist's ports of ``align_cluster`` and holds
each other view to them. The LEF's signal pins must match in name and direction, and it
must have a power and a ground pin. The GDS must have ``align_cluster`` as its only top
cell, with the LEF's outline. Each model must have the same pins and directions and an
edge arc at every output from the clock of that output's delay in the SDC of its mode.
Each SPEF must name the design and list the same ports and directions. Both SDC files
may hold only SDC commands and object queries, with no variable left. A view that is
missing or empty stops the check before the rest is read.

The netlists and parasitics are checked against each other and against the libraries.
Every instance of the three logical netlists must be one of the three modules or a cell
of the standard-cell and memory libraries, with its pins and bus widths. Each partition's
netlist must equal, instance for instance and connection for connection, the routed
netlist that the partition was signed off with. Every net, port and pin that a SPEF file
names must exist in its level's netlist, each pin on the same net. Each physical netlist
must have ``VDD`` and ``VSS`` as ports and on every instance, at least one tap, fill and
decap cell, and the logical netlist's instances and signal connections. The hand-made
cases in ``tests/cases/handoff`` (``make check-handoff-cases``) fail each of these rules.

The models of both modes are compared with flat timing, arc by arc, as the integration
notes describe (Models against flat timing). Each mode and corner gives a table from the
model's session and one from the flat session, and every line of the report names its
mode and corner. ``checks/model_compare.py`` fails on an arc beyond the bounds that is
not listed in ``checks/model_misses.txt`` for its mode or is beyond its listed error, on
a listed miss that no arc shows any more, on an arc constrained on one side only or on
another clock, on a missing table and on an unparsed line. A listed miss begins with its
mode (``func`` or ``shift``), and a line without one is a ``func`` miss. The hand-made
tables in ``tests/cases/models`` (``make check-models-cases``) fail each of these in
``func`` mode, and an optimistic arc, a pessimistic arc and a missing table also in
``shift`` mode.

``make check-models-environments`` runs the same comparison in ``func`` mode with other
port drivers and loads than the hand-off SDC's ``BUFx4`` and 5 fF: ``BUFx2`` drivers with
20 fF loads, and ``BUFx12f`` drivers with 1 fF loads. It writes a copy of the hand-off
SDC with those two lines replaced into ``work/models_<driver>_<load>`` of each revision's
hand-off folder, and fails when either line is missing from the SDC (seen on a copy of
the base's SDC without its ``set_load``), when a session fails, or as the comparison
does. It is not part of ``make signoff``.

``make handoff`` also reads each generated SDC in OpenSTA (``checks/handoff_sdc.tcl``)
against the hand-off netlist, the SS libraries with the partitions' SS models and the top's parasitics, and reads the
original SDC the same way with the clock tree built. ``checks/handoff.py sdc`` compares
what OpenSTA writes back from the two. Every port delay must be equal in clock, edge
and value, every other constraint must be equal except the original's propagated
clocks and the hand-off's latencies, each clock must have a minimum and a maximum
latency, reading must give no warning, and the unconstrained endpoints must be the same
and lie on the first stage of a reset synchronizer. The hand-off SDC of the base with
the ``west_ready`` budget changed from 530 to 520 ps gave ``port delay differs:
set_output_delay [get_ports {west_ready}] ... -max 530.0 against 520.0``. With the
minimum latency of ``clk`` left out and ``west_ready`` misspelt, it gave two warnings,
two missing port delays, the missing latency and ``west_ready`` as an unconstrained
endpoint.

Memory clock and read timing
----------------------------

Each memory wrapper (``sram_256x128``, ``sram_256x32``) clocks its macro through a clock
gate (``u_gate``) enabled by the wrapper's ``enable``. The wrapper's assertion
``memory_clock_edge`` requires an edge of the gated clock in exactly the cycles in which
``enable`` or ``scan_en`` is high. A macro therefore has no edge in an idle cycle and its
read data holds, where the testbench's memory models would drive it unknown, so a reader
that samples read data one cycle late can still pass the testbench. Every reader asserts
that it samples read data only when the ``enable`` of its own wrapper instance was high
and ``write`` low one cycle earlier:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Read data sampled while
     - Memory read in the cycle before
   * - ``table_entry_read_timing``
     - ``frontend_table``
     - ``read_valid`` (enable of the ``entry`` clock gate)
     - the bank selected by ``read_bank``
   * - ``table_merge_read_timing``
     - ``frontend_table``
     - ``load_state == LOAD_MERGE`` (enable of the ``write_data`` clock gate)
     - the bank selected by ``read_bank``
   * - ``forward_store_read_timing``
     - ``lane_forward_store``
     - ``read_done_q`` (load enable of ``read_values``)
     - the forward store
   * - ``event_store_read_timing``
     - ``lane_event_store``
     - ``data_read`` (``pair`` passes ``read_data`` to ``event_value``)
     - the event store

The sequencer drives ``data_read`` from the stage after the one that drives ``read``, so
the event store reads and uses a pair in consecutive cycles. The readers' assertions are
off while ``reset`` is high or unknown and do not look at ``scan_en``, which the
testbench holds low. They run in every simulation of the RTL, in Verilator and in the
four-state simulator alike, and a failing one fails the run.

``make check-memory-checks-cases``, part of ``make check``, applies each patch in
``tests/cases/memory_checks`` with no fuzz to a copy of the RTL in
``build/memory_checks/<case>/``, builds the testbench as ``make bench`` does and runs the
workload. A case passes only when the run fails and its first failure is the assertion
expected for it. A patch that does not apply, a build error, a passing run and any other
first failure fail the target.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Expected failure
   * - ``gate_enable_high``
     - the clock gate of ``sram_256x128`` enabled in every cycle
     - ``memory_clock_edge``
   * - ``late_read``
     - one more load state between the table's row read and its merge, so the write-back
       register samples the row a cycle late
     - ``table_merge_read_timing``

Without the readers' assertions the ``late_read`` RTL passed all 12 runs of the bench,
because the row holds in the extra cycle. A forward store whose ``read_done_q`` comes one
register later fails the bench on its results even without them (13 errors in the
workload, 10 of 12 runs failed). With them, ``forward_store_read_timing`` fired after
three result errors, because the backward pass reads in every cycle and only its last
read leaves an idle cycle for the late sample.
An ``entry`` clock gate enabled one cycle late failed ``table_entry_read_timing``, and a
sequencer with ``DATA_STAGE`` of 2 failed ``event_store_read_timing``. With a patch that
changes only the spacing of ``gate_enable_high``'s line, the target failed with ``no
failure``.

Memory clock gates
------------------

``make check-memory-gates`` (and ``check-memory-gates-eco`` for the ECO lane), run by
``make signoff`` after sign-off, reads each partition's routed netlist and parasitics as
sign-off extracted them in OpenSTA, one corner a session at SS and at FF
(``checks/memory_gates.tcl``). For every memory it requires a clock gate on the macro's
clock pin, enabled from the same net as the macro's ``ce_in`` (repair buffers aside),
and a clock-gating setup and hold check at the gate's enable that is met. It lists, for
each memory, the gate's setup and hold slack, the macro's clock arrival and the mean
clock arrival of the registers that launch into the macro and of those that capture
from it, in ``build/checks/memory_gates/<level>_<corner>.log``. On release 1.2's
sign-off outputs, whose memories are clocked without gates, it failed on all 10
memories of both partitions at both corners.
