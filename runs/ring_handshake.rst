Ring handshake across resets, and scan chains by clock
=======================================================

Three faults of the top were found in simulation of its RTL and of a generic netlist,
and in its constraints and scan stitching. All three parts share the top, so the repair
is one change of the top's RTL, stitching and constraints, laid out once in each part
(runs T14, E16 and G14).

Faults and causes
-----------------

**A request left from power-up or cut by a ring reset was performed after both resets.**
The core started an access whenever its synchronized request was high and no access
was in progress, once its own reset had ended. The ring node clears its request only in
its own reset, four or five ``ring_clk`` edges (40 to 50 ns) after ``ring_rst_n`` falls,
while the core reset lasts about 8 ns at its minimum. A core that left reset before the
ring node entered it performed the request: a write of ``STAY`` held in the ring node
from power-up, or a write whose handshake both resets cut, landed after both resets
(``STAY`` read 0xfb2e instead of 0xff6d when both resets fell together).

**A core reset across a read's acknowledge reloaded the read word as the ring node took
it.** The core reset cleared ``acknowledge`` and the access cycle although the ring node
might already have seen the acknowledge. The core left reset with the request still
high, performed the read again and loaded ``read_data`` with the reset value close to
the ``ring_clk`` edge on which the ring node took it.

**The top's second scan chain stepped from ``clk`` to ``ring_clk``.** The stitching cut
the top's flip-flops, sorted by clock, into two equal chains, so chain 21 ran from the
last ``clk`` flip-flops into the ``ring_clk`` ones. The crossing exceptions' hold false
path applied in shift mode too, so that step's hold was never checked.

Repair
------

* The core synchronizes ``ring_rst_n`` and the ring node's reset register, and starts no
  access from the time it sees ``ring_rst_n`` low until it has seen the ring node in
  reset and out of it again (the ring hold). When ``ring_rst_n`` falls no later than
  ``rst_n`` rises, no request cut by the resets is performed, and every register reads
  its reset value after both. When the core reset has ended before ``ring_rst_n`` falls,
  the core may still perform a waiting access, as after a core reset alone. A request
  that the ring node holds from power-up then looks like a waiting one, which the
  interface's rule for a core reset alone has the core perform, so the integration
  notes now ask for ``ring_rst_n`` to fall no later than ``rst_n`` rises after power-up.
* The core reset leaves ``acknowledge`` and the access cycle as they are, and no access
  starts during it. ``read_data`` is loaded on the edge on which the acknowledge rises
  and held until the ring node has dropped its request.
* The stitching cuts chains by clock: chain 20 holds the top's 784 ``clk`` flip-flops and
  chain 21 its 75 ``ring_clk`` flip-flops. ``scan_in[21]`` is timed on ``ring_clk``. The
  scan check shifts each chain with each clock alone.

The top grows by six flip-flops (two synchronizers, the hold and its flag), from 2,768
to 2,784 cells in synthesis.

Tests (run H1)
--------------

``make bench-reset-handshake`` runs ``tb/align_reset_tb.sv`` in Verilator (300 seeds of
each random start, planted starts, two sweeps) and in Poppy (30 seeds from X and from
random starts), at ``ring_clk`` periods of 10.115 and 10.0 ns, 1,636 runs in about two
minutes. It was run on the RTL before the repair (a copy of ``rtl/`` at commit 1813ed1)
and on the repaired RTL:

.. list-table::
   :header-rows: 1

   * - Test and start
     - Before, Verilator
     - Before, Poppy
     - Repaired, both
   * - power-up, random start
     - 0 of 600 failed
     - 0 of 60 random, 0 of 60 from X
     - 0 failed
   * - power-up, random start with a pending write in the ring node
     - 185 of 600
     - 22 of 60
     - 0
   * - power-up, planted handshakes (10 plants, 3 orders)
     - 144 of 180
     - 48 of 60
     - 0
   * - write cut by both resets, falling together
     - 96 of 96
     - 96 of 96
     - 0
   * - the same, ``ring_rst_n`` falling before ``rst_n`` rises
     - 96 of 96
     - 96 of 96
     - 0
   * - the same, ``rst_n`` falling while ``ring_rst_n`` is low
     - 91 of 96
     - 90 of 96
     - 0
   * - the same, ``rst_n`` 1, 4 or 8 ring periods after ``ring_rst_n`` rises
     - 4 of 96
     - 4 of 96
     - 0
   * - core reset across a read's acknowledge (trials)
     - 2,880 of 3,440
     - 2,880 of 3,440
     - 0

A random start exposes the first fault only when it holds a pending write to a writable
register, about one start in 256, which is why the bench also plants pending writes. In
the last sweep, before the repair, 2,810 replies carried 0xff6d and ``read_data`` changed
as little as 50 ps after the capture edge; after it every reply carried 0x1234 and
``read_data`` never changed while the ring node could take it. The locked bench's 12
runs, its east trace (1,008 entries) and the four-state reset check passed on the
repaired RTL.

The scan check's four bad cases in ``tests/cases/scan`` fail as they should, and on the
repaired top every chain shifts with one clock alone::

    scan_in[20]  align_cluster              784 flops, as pushed, clk
    scan_in[21]  align_cluster               75 flops, inverted, ring_clk
    PASS scan align_cluster: 22 chains shift, 33310 scan flops, 2983 cycles

Layouts and sign-off
--------------------

The tops were laid out again from synthesis to the revised grid in each part, in one
build on this machine: the base top (about 5 minutes to GDS at 8 threads), the ECO top
as a copy of it with the ECO lane, and the grade's top. The partitions' layouts are
unchanged and equal release 1.3's and 1.4's (``make check-layout-sums``), and their five
sign-offs were run again in the same build, all SIGNOFF PASS, because a top's ``levels``
item needs a run of each partition that judged its GDS. A first sign-off of the base top
before those runs failed ``levels`` alone, with the partitions' power left out (1.57 mW).

The first layouts (runs T14, E16 and G14) passed sign-off, but the signal pin check
against release 1.4's abstract failed on all three tops: the pin placer, which places
the pin groups by the netlist behind them, had moved 73 pins (65 ``east_*``, seven
``scan_in`` and ``rst_n``). The top's plan now places all 216 signal pins at their
released places, and the three tops were laid out and signed off again (runs T15, E17
and G15), with every signal pin equal to the abstract. The tops' sign-offs were run with
``--record``, and the figures in ``signoff.csv`` are T15's, E17's and G15's::

    SIGNOFF PASS align_cluster: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS align_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS align_cluster_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The three ran side by side in about 41 minutes, beside the hand-off and the scan checks.

Their figures against the tops of release run R16 (the base's setup between registers
from run R17, which judged R16's layouts again) and against the first layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, R16
     - Base, T14
     - Base, T15 (ECO, E17)
     - Grade, R16
     - Grade, G14
     - Grade, G15
   * - setup at SS, worst (ps)
     - +102.5
     - +65.5
     - +56.6
     - +180.9
     - +122.2
     - +147.4
   * - setup at SS between registers (ps)
     - +217.9
     - +205.5
     - +223.7
     -
     - +165.0
     - +161.8
   * - hold at FF (ps)
     - +11.6
     - +17.0
     - +16.4
     - +15.0
     - +14.0
     - +11.9
   * - hold at SS (ps)
     - +41.6
     - +52.1
     - +39.4
     - +46.7
     - +37.1
     - +40.3
   * - IR drop, ``VDD`` at the bumps' worst phase
     - 1.839%
     - 1.839%
     - 1.839% (1.839%)
     - 1.852%
     - 1.852%
     - 1.851%
   * - power on the workload (mW)
     - 102.42
     - 102.40
     - 102.42 (102.47)
     - 104.94
     - 105.00
     - 104.94
   * - top cells in synthesis
     - 2,768
     - 2,784
     - 2,784
     - 2,770
     - 2,783
     - 2,783
   * - wire length (um)
     - 78,763
     - 79,609
     - 77,894
     - 80,409
     - 82,882
     - 80,247

The base's worst setup path, before and after, is the front end's ``scan_out[3]`` to the
port ``scan_out[19]`` in functional mode, a port path whose budget counts from the mean
clock arrival at the top's registers. The new layouts place its two buffers and the
top's clock tree differently and lose 46 ps on it; it is still met by 56.6 ps. The
grade's worst is now ``core_reset`` to the port ``east_data[15]`` (+147.4 ps). Hold at FF
is set by ``ring_in_data`` into the ring node's ``write_data`` in both parts. Each top's
frozen table passed all 18 items with ``nets_rerouted`` at 2 (the two supply nets), and
``routing``, ``drc`` (177 of 882 windows) and ``lvs`` passed. In shift mode the hold at FF
is the same +16.4 ps (+11.9 ps in the grade); no path crosses between the clocks in a
shift step, since no chain holds flip-flops of both.

Own checks
----------

On the final layouts (T15, E17, G15), in the same build:

* ``make check-signal-pins``: 216 signal pins and the outline equal release 1.4's
  abstract on the base, ECO and grade tops. On the first layouts it failed with 73
  differences on each top.
* ``make check-drop-in``: the grade's abstract equals the 850 MHz top's (218 pins,
  supply pins included).
* ``make check-eco-frozen``: the ECO top's DEFs equal the base's, memories and supply
  wiring in place.
* ``make check-layout-sums``: the partitions' 16 files equal release 1.3's and 1.4's;
  the tops' lines were written from this build.
* Port nets: base longest 19.84 um (``east_data[5]``), largest 3.14 fF
  (``ring_out_valid``); grade longest 17.69 um, largest 2.77 fF. SLVT share of the top
  2.1% (grade 2.0%).
* Scan: every chain of the base and grade tops shifts with one clock alone (chain 20 784 flops on ``clk``, chain 21 75 on ``ring_clk``). The grade's top passed as the base did.
* Hand-off views and models: ``make check-handoff`` passed for the base, ECO and grade
  tops, 2,544 arcs each within their bounds (+0.26 to -3.07 ps base and ECO, +0.39 to
  -3.01 ps grade), no listed miss.
* Flat timing on sign-off's parasitics: base SS setup +41.1, hold +28.8 ps, FF setup
  +319.5, hold +12.6 ps; ECO the same within 0.1 ps; grade SS setup +37.4, hold +32.3 ps,
  FF setup +363.1, hold +11.9 ps.
* The hand-off SDC check first failed on the base, because the core's synchronizer of
  ``ring_rst_n`` is a new unconstrained endpoint of the same kind as the reset
  synchronizers; it is now declared. The grade's model comparison first failed on the
  clock of ``ring_rst_n``'s unbounded row (``ring_clk`` in the model, ``clk`` in flat
  timing), which the check now reports instead of comparing.

On the first layouts (T14, E16, G14) the ECO revision's own checks (scan, SLVT,
utilization, channels, port nets, ``check-latency-eco``) and the grade's (scan, four-state
reset, SLVT, utilization, channels, latency, port nets, flat timing, memory gates and the
bench with its east trace) passed; they were not run again on the final layouts, which
differ only in the top's pin places and placement. The RTL-based ones (latency, the
four-state reset, the benches) do not depend on the layout.

Not run
-------

* ``make ir-bumps`` on the repaired tops. The sweep was started on the first layouts and
  stopped after 153 of 324 phases when they were replaced. The grid above M7 is the one
  that R16's sweep passed at every phase, and sign-off's ``ir`` at the worst phase gives
  1.839% (base) and 1.851% (grade) on the final layouts against 1.839% and 1.852% in R16.
* A release run with the release bars: the tops were signed off without them.
* A clean rebuild of the tops to reproduce their checksums.

All three were run afterwards in release run R18 on a clean clone of a079c25, which
changes only a comment and documents against these layouts. Its bump sweep passed at
all 324 phases (worst 1.839% base, 1.851% grade), it gave SIGNOFF PASS with the release
bars at all eight levels with the figures of T15, E17 and G15, and it reproduced the
tops' checksums (``release.rst``, Release 1.5).
