Aligner cluster interface
=========================

The aligner cluster (``align_cluster``) takes reads, reference bases, raw events and
6-mer table loads on its west stream, aligns each window of events to its reference
positions in one of four lanes, and returns one result per event on its east stream.
Configuration and status are reached over a daisy-chained register ring. Every value
in this document is exact: the testbench and the reference model are built from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns). All west, east and lane logic.
   * - ``ring_clk``
     - in
     - Register ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the port.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous at the port.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - in, out
     - Scan chains, used in shift mode only. ``scan_out`` is 0 in the RTL and is
       driven by the stitched chains in the layout.

Each reset is synchronized inside the cluster by a two-stage synchronizer in the clock
domain it resets. ``ring_rst_n`` also has one in the ``clk`` domain, which starts the
core's ring hold (Ring reset). Every flip-flop has a synchronous reset or holds data
only, except the core side of the ring handshake (``acknowledge`` and the access cycle),
which follows the request and which neither reset clears.

Core reset
~~~~~~~~~~

The synchronized core reset is registered once in the top and once more inside each
partition, so the front end, the four lanes and the top's core logic enter and leave
reset on the same ``clk`` edge. That edge is the fourth rising edge of ``clk`` after
``rst_n`` changes, or the fifth if the change falls inside the first synchronizer
stage's setup window.

* ``west_ready`` is 0 from the edge on which the front end enters reset. Words accepted
  on the three or four edges between the fall of ``rst_n`` and that edge are lost.
* ``west_ready`` rises one cycle after the front end leaves reset, which is the fifth
  rising edge after ``rst_n`` rises (sixth at most).
* ``east_valid`` is 0 from the edge on which the top's core logic enters reset, and
  results in flight are discarded.
* The active and staged configuration return to their reset values (see Register map).
  Ring reads after the reset show those values.
* The core reset does not interrupt the ring handshake. An access that the core has
  started before the reset is acknowledged, and its reply carries the value of the
  access. The read word is loaded on the edge on which the acknowledge rises and held
  until the ring node has dropped its request.
* An access whose request is raised but which the core has not started waits, and the
  core performs it once the core reset has ended, so a write takes effect after the
  reset. Its reply follows.
* The 6-mer table keeps its contents. Its memories have no reset. A table load not yet
  written when the front end enters reset may be lost. The other entries of its row
  keep their values.

The minimum low time of ``rst_n`` is 3 periods of ``clk`` (3.53 ns). The core reset
clears no ring-domain logic, so it is counted in ``clk`` alone.

Ring reset
~~~~~~~~~~

The synchronized ring reset clears the ring node and the ring side of the
configuration crossing. It leaves the core configuration, the lanes and the streams
as they were. The ring node enters and leaves reset on the fourth rising edge of
``ring_clk`` after ``ring_rst_n`` changes, or the fifth if the change falls inside the
first synchronizer stage's setup window. The first beat that the ring node can take
after a ring reset is the one present at the fifth rising edge after ``ring_rst_n``
rises (sixth at most).

* ``ring_out_valid`` is 0 while the ring node is in reset, and beats on ``ring_in`` are
  ignored. A command whose beats arrive during the reset is lost, and its reply is
  never sent.
* A handshake in progress is abandoned. The ring side drops its request, and it raises
  a new one only after it has seen the core's acknowledge low. The core performs the
  access only if it started it before its ring hold began. The hold begins on the
  second or third rising edge of ``clk`` after ``ring_rst_n`` falls and lasts until the
  core has seen the ring node in reset and out of it again. The core starts no access
  during the hold, so an abandoned write that it has not started is lost.

The minimum low time of ``ring_rst_n`` is 3 periods of ``ring_clk`` (30 ns).

When ``ring_rst_n`` falls no later than ``rst_n`` rises, both resets together leave
every register at its reset value, whatever their order and overlap. No access in flight
is performed after the core reset, because the ring hold has begun before the core
reset ends. When ``rst_n`` rises before ``ring_rst_n`` falls, the core reset ends
first, and the core may perform a waiting access, as after a core reset alone, before
its ring hold begins. A write performed then stays in place, and its reply is lost in
the ring reset.

West stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``west_valid``
     - in
     - 1
     - Word present
   * - ``west_kind``
     - in
     - 2
     - Word kind (table below)
   * - ``west_data``
     - in
     - 64
     - Word
   * - ``west_ready``
     - out
     - 1
     - Word accepted on this edge when ``west_valid`` is also 1

A word is accepted on a rising edge of ``clk`` at which ``west_valid`` and
``west_ready`` are both 1. ``west_ready`` does not depend on ``west_valid`` in the same
cycle. Words are processed in stream order.

.. list-table:: West word kinds
   :header-rows: 1

   * - ``west_kind``
     - Word
     - Fields
   * - 0
     - Read header
     - ``[15:0]`` shift (signed, raw units), ``[31:16]`` scale (unsigned, raw units per
       pA, 8 fraction bits), ``[63:32]`` ignored
   * - 1
     - Bases
     - Two words start each window. First: ``[6:0]`` event count, ``[11:7]`` position
       count, ``[63:12]`` bases 0 to 25. Second: ``[5:0]`` bases 26 to 28,
       ``[63:6]`` ignored
   * - 2
     - Events
     - Four raw events, signed 16 bits each, event 4k+i in ``[16i+15:16i]``
   * - 3
     - Table load
     - ``[31:0]`` entry, ``[44:32]`` entry index, ``[63:45]`` ignored

Bases are 2 bits each, base k of a word at the lowest free bits first (base 0 of the
first word in ``[13:12]``). The codes are A = 0, C = 1, G = 2, T = 3.

A window is two bases words followed by ``ceil(events / 4)`` event words. Events past
the event count in the last word are ignored. An event count above 80 is taken as 80,
a position count above 21 as 21, and the number of event words follows the count as
taken. A window with an event count or position count of 0 is read from the stream
and dropped: no lane receives it and it gives no result. A read header or table load
word between the bases words and the last event word of a window is not allowed.

Read header
~~~~~~~~~~~

A read header sets the shift and scale for every later event until the next header.
After a core reset the shift is 0 and the reciprocal is 8192 (scale 2048). A scale
below 256 is taken as 256.

The front end forms the reciprocal ``recip = floor(2^24 / scale)`` (17 bits, at most
65536) by non-restoring division. After a read header the front end processes no word
until the reciprocal is ready, at most 24 cycles later, and accepts at most four further
words meanwhile.

Events are normalized to 1/32 pA, signed 16 bits::

    norm = sat16(((raw - shift) * recip) >>> 11)

where ``raw - shift`` is formed in 17 bits, ``>>>`` rounds toward minus infinity and
``sat16`` clamps to [-32768, 32767].

6-mer expansion and table lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Position j (0 <= j < position count) has the 6-mer of bases j to j+5, first base most
significant::

    kmer(j) = base[j]*1024 + base[j+1]*256 + base[j+2]*64 + base[j+3]*16 + base[j+4]*4 + base[j+5]

Position j is a CpG site when base[j+i] is C and base[j+i+1] is G for some i from 0 to
4. Its table index is ``4096 + kmer(j)`` when it is a CpG site and the active control
register's methylation bit is 1, and ``kmer(j)`` otherwise.

The table holds 8192 entries of 32 bits in eight single-port memories of 256 rows of
128 bits. Entry e is in memory ``e[12:10]``, row ``e[9:2]``, bits
``[32*e[1:0]+31 : 32*e[1:0]]``.

.. list-table:: Table entry
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[13:0]``
     - level mean
     - unsigned, 1/32 pA
   * - ``[21:14]``
     - inverse sigma
     - unsigned, 1/pA, 7 fraction bits
   * - ``[31:22]``
     - log term
     - signed, 1/64 nat

A table load word writes one entry by read, merge and write of its row. It takes effect
for every window whose first bases word follows it in the stream, and for no earlier
window: the front end holds a table load until the lookups of every earlier window are
done. Only positions below the position count are looked up. The table has no reset,
and an entry that was never loaded is undefined.

Lane assignment
~~~~~~~~~~~~~~~

Windows go to lanes in strict rotation: the first window after a core reset to lane 0,
the next to lane 1, then 2, 3, 0 and so on. A window waits for its lane; it never
passes to another. The aggregator can therefore tell each result's window from its lane
number and the end-of-window marker (event index 0).

Each window runs with the active configuration (stay, step and skip terms and the
methylation bit) as it was when its first bases word was accepted.

East stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``east_valid``
     - out
     - 1
     - At least one half of ``east_data`` holds a result
   * - ``east_data``
     - out
     - 64
     - Two result halves, ``[31:0]`` and ``[63:32]``

The east stream has no back-pressure. In cycles that the collector's phase counts as
even, the low half carries lane 0 and the high half lane 1; in odd cycles, lanes 2 and
3. The phase starts even on the first cycle after the core reset and alternates.

.. list-table:: East half
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[15:0]``
     - log posterior
     - signed, 1/64 nat, at most 0
   * - ``[20:16]``
     - position
     - unsigned, best position of the event
   * - ``[27:21]``
     - event index
     - unsigned, 0 to 79
   * - ``[29:28]``
     - lane
     - unsigned
   * - ``[30]``
     - reserved
     - 0
   * - ``[31]``
     - valid
     - 1 when the half holds a result

A half whose valid bit is 0 is all zero. Each window's results leave in descending
event index, one every three cycles, and event index 0 is the last result of the
window. A posterior leaves the east pins at most 9 cycles after the last slot of its
backward column leaves the recurrence.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - Beat present on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 16
     - Beat from the previous cluster or the host
   * - ``ring_out_valid``
     - out
     - 1
     - Beat present on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 16
     - Beat to the next cluster or back to the host

All ring ports are timed on ``ring_clk``. Each cluster registers every beat once, so a
beat passes a cluster in one ``ring_clk`` cycle. Commands and replies are two beats on
consecutive cycles: a header beat, then a data beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:12]``
     - hop count
   * - ``[11]``
     - reply (0 for a command, 1 for a reply)
   * - ``[10]``
     - write (1 for a write)
   * - ``[9:8]``
     - 0
   * - ``[7:0]``
     - register address

A cluster forwards a reply unchanged. It forwards a command whose hop count is not 0
with the hop count decreased by 1. It takes a command whose hop count is 0 and forwards
neither of its beats. The data beat of a write holds the value, and that of a read is
ignored.

The cluster that takes a command performs it through a request and acknowledge
handshake with the core domain, then sends a reply: a header beat equal to the
command's header with the reply bit set and the hop count 0, then a data beat with the
register's value after the access (the value read, or for a write, the value read back
after it). A reply is sent for every command, reads and writes alike.

Only one access may be in flight on the whole ring: the host sends a command only after
it has received the reply to the previous one. Beats that meet in one cluster when this
rule is broken are undefined. Accesses on an idle ring with the core out of reset take
at most 12 ``ring_clk`` cycles inside the cluster from the data beat to the reply's
header beat.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - read
     - 0xA11C
     - Block identifier
   * - 0x01
     - ``STATUS``
     - read
     - 0x0010
     - ``[3:0]`` lane busy, ``[4]`` front end idle: the front end holds no word, table
       load or window that it has not passed to a lane
   * - 0x02
     - ``WINDOWS``
     - read
     - 0
     - Windows sent to a lane since the core reset (a dropped window does not count),
       modulo 65536
   * - 0x04
     - ``STAY``
     - read, write
     - -147
     - Staged stay term, signed, 1/64 nat
   * - 0x05
     - ``STEP``
     - read, write
     - -14
     - Staged step term
   * - 0x06
     - ``SKIP``
     - read, write
     - -147
     - Staged skip term
   * - 0x07
     - ``CONTROL``
     - read, write
     - 0
     - Staged control, ``[0]`` methylation model, ``[15:1]`` read 0, writes ignored
   * - 0x08
     - ``COMMIT``
     - write
     - reads 0
     - Any write copies all staged registers to the active ones in one cycle
   * - 0x0C
     - ``ACTIVE_STAY``
     - read
     - -147
     - Active stay term
   * - 0x0D
     - ``ACTIVE_STEP``
     - read
     - -14
     - Active step term
   * - 0x0E
     - ``ACTIVE_SKIP``
     - read
     - -147
     - Active skip term
   * - 0x0F
     - ``ACTIVE_CONTROL``
     - read
     - 0
     - Active control, ``[0]`` methylation model, ``[15:1]`` read 0

Every register is in the core domain and is cleared by the core reset alone. Other
addresses read 0 and ignore writes, and are replied to like any other. A commit
reaches the front end two ``clk`` cycles after it is applied. A window whose first
bases word is accepted after the commit's reply has left the cluster takes the new set,
and one accepted before the commit was applied takes the old set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - 6-mer table
     - table load and lookups
     - Stream order. A load waits until every earlier window's lookups are done.
   * - event store (lane)
     - running window's read and next window's fill
     - The read goes first. The lane holds one link word and writes its two entries in
       free port cycles; the front end sends a lane at most one word every three
       cycles, which leaves enough.
   * - forward store (lane)
     - forward write and backward read
     - Never in the same cycle: writes happen in the forward pass, reads in the
       backward pass.
   * - east halves
     - results of two lanes
     - Each lane owns its half in its phase. A result waits at most one cycle.
   * - configuration
     - ring write or commit, and window dispatch
     - The window takes the active set at its first bases word, as above.
   * - ring node
     - forwarded beats and a reply
     - Cannot meet under the one-access rule.

Lane link
---------

The lane link joins the front end to the lanes inside the cluster. It is described here
because the lane partition is delivered with its own views.

.. list-table::
   :header-rows: 1

   * - Port (lane)
     - Direction
     - Width
     - Description
   * - ``win_valid``
     - in
     - 1
     - Word for this lane
   * - ``win_kind``
     - in
     - 2
     - 0 header, 1 parameters, 2 events
   * - ``win_data``
     - in
     - 64
     - Word
   * - ``win_credit``
     - out
     - 1
     - One-cycle pulse when a window's backward pass ends
   * - ``res_valid``
     - out
     - 1
     - Result present
   * - ``res_data``
     - out
     - 32
     - Result in the east half format, lane field 0, valid bit 1
   * - ``sts_busy``
     - out
     - 1
     - A window is running or loaded

A window on the link is a header word, 11 parameter words (half the 21 positions,
rounded up) and
``ceil(events / 4)`` event words, in that order. The front end sends a lane at most one
word every three cycles and starts a window only while it holds a credit for that
lane. It holds two credits for each lane after the core reset.

.. list-table:: Link words
   :header-rows: 1

   * - Kind
     - Fields
   * - header
     - ``[6:0]`` event count, ``[11:7]`` position count, ``[27:12]`` stay,
       ``[43:28]`` step, ``[59:44]`` skip
   * - parameters
     - word k: entry of position 2k in ``[31:0]``, of position 2k+1 in ``[63:32]``,
       zero past the position count (the high half of word 10 is always zero)
   * - events
     - four normalized events, event 4k+i in ``[16i+15:16i]``, zero past the count

The front end's partition ports add ``cfg_stay``, ``cfg_step``, ``cfg_skip`` (16 bits
each) and ``cfg_meth`` from the active configuration, and ``sts_idle`` and
``sts_windows[15:0]`` to the status registers. Every partition port is registered
inside its partition, except ``west_ready``, which is the ready register gated by the
front end's reset register.
