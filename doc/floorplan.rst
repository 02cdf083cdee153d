Floorplan
=========

The cluster is laid out in three levels. The front end and the lane are hardened
partitions, and the top places them as blocks: the front end on the west side at full
height behind a strip of rows for the west ports' buffers, the four lanes in two columns of two, and the result collector in a strip along
the east edge. Every outline follows from the synthesized cell area, so the numbers
below move with each synthesis. They are given here for the netlists that the tables
name, and the flow recomputes them on every run (``flow/floorplan.py``).

Sizing
------

A partition's core holds its cells at a starting utilization of 52% and its memories
with their halos and keep-outs::

    core area = cell area / 0.52 + sum over memories of (width + 2) * (height + 2)
                + keep-outs

The halo is 2 um. It is counted on two sides of each memory only, because every memory
is placed against a corner or an edge of the core, where its other sides have no rows.
Keep-outs are areas of the core without rows that serve routing only. The front end has
two kinds, the pin lanes and the pockets, which are described with its outline. The lane
has none. The core is inset 0.54 um (two rows) from the block edge. Block widths are
rounded up to 0.432 um, which is eight placement sites and nine M5 tracks, and heights
to 0.54 um. The cell area is that of the synthesized netlist, before the scan flops are
swapped in. The 52% is thus the share of the free core, which is the core less the
memories, their halos and the keep-outs.

Memory pins on tracks
---------------------

The router reaches a memory pin only if the pin lies on a track of its layer. Every
memory pin is on M4, whose tracks lie at 0.012 + n x 0.048 um, and the pins of a memory
all share one offset from that grid. The floorplan reads the track offset and pitch from
the platform's track definitions and the pin shapes from the memory's LEF, and places
each memory at the nearest position, away from the edge it is flush with, at which its
pins are on tracks. A memory in R0 or MY then stands at a multiple of 0.048 um (0.576 um
from the die edge), and one in R180 or MX at 0.024 um above a multiple. A memory's M4
supply rails keep their offset from its pins, so they keep their vias to the M5 straps.
The check counts a memory as flush with an edge while it stands less than 0.048 um off.

The same holds for the partitions at the top. A partition's pins and its memories' pins
lie on its own track grid, which is the top's grid only where the partition stands at a
multiple of 0.048 um. Partitions must also keep their rows on the top's rows (0.27 um),
so every partition is placed at a multiple of 2.16 um in y, the least common multiple of
the two. Partitions stand at most one such step short of the edge they are flush with.

Heights are set by the memories. The 84 um forward store with its halo and a band for
the lane's result pins gives a lane height of 94.5 um. Two lanes and the 11.88 um
channel between them give 200.88 um, which is the height of the front end and of the
top's core. The front end's two rows of 84 um table memories leave a 31.7 um gap
between them at that height. Widths then follow from the area.

Lane
----

.. list-table:: Lane outline (seven PEs, synthesized area 3,985.1 um2)
   :header-rows: 1

   * - Quantity
     - Value
   * - memories with halos
     - 2,065.8 um2
   * - core needed
     - 3,985.1 / 0.52 + 2,065.8 = 9,729.5 um2
   * - block
     - 105.408 x 94.5 um
   * - starting utilization
     - 51.9% of the free core

.. list-table:: Lane placement
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - forward store (``fakeram_256x128``)
     - south-east corner, flush with the east edge, 0.036 um above the south edge
     - R0, pins west toward the PE array
   * - event store (``fakeram7_256x32``)
     - south-west corner, flush with the west edge, 0.036 um above the south edge
     - MY, pins east toward the loader and the PEs
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``win_*`` inputs
     - west edge, above the event store
     - M4
   * - ``res_*``, ``win_credit``, ``sts_busy``, ``scan_out``
     - east edge, above the forward store
     - M4
   * - PEs 0 to 3
     - north row, west to east
     -
   * - PEs 4 to 6
     - south row, east to west, under PEs 3 to 1
     -

The PEs fold into two rows: the first half of them eastwards on the north row, the rest
westwards on the south row. PE 3 then sits above PE 4 and PE 6 diagonally below PE 0,
so every ring link, the wraps into PE 0 and PE 1 included, spans at most two columns.
With eight PEs the south row is full and PE 7 sits below PE 0.
Each PE is held by a fence during global placement. A fence holds the cells named
``g_pe[N]`` and the logic that feeds only them, and its width is set by the largest PE
at 62% fill (15.07 um at this netlist). The array is centred at 45% of the logic width
from the event store, which leaves the east side to the reducer beside the forward
store. The fences are removed after global placement, because repair buffers join no
fence and the legalizer would carry them out of it.

Front end
---------

.. list-table:: Front-end outline (synthesized area 3,896.6 um2)
   :header-rows: 1

   * - Quantity
     - Value
   * - memories with halos
     - 12,879.4 um2
   * - pockets
     - 920.9 um2
   * - pin lanes
     - 3,682.2 um2
   * - core needed
     - 3,896.6 / 0.52 + 12,879.4 + 920.9 + 3,682.2 = 24,976.0 um2
   * - block
     - 126.144 x 200.88 um
   * - starting utilization
     - 52.1% of the free core
   * - channel between facing memories
     - 29.09 um, of which 14.4 um are rows

The eight table memories stand in two rows of four, flush with the south and north
edges. In each row the first memory is flush with the west edge and faces east, the
second and third stand back to back and face west and east, and the fourth is flush
with the east edge and faces west. Each memory's pins thus face one of two vertical
channels of rows, which meet the horizontal gap between the rows. The north row is
flipped (R180 and MX) so that the address and control pins of both rows lie next to
the gap. Each channel keeps at least 8 um of rows between the pin lanes, which
sets a lower bound on the width when the logic is small.

Every table memory has 267 signal pins on one edge, and their wires leave the channel
upright to reach the logic in the gap. A pin lane in front of each pin edge carries
them. It is as wide as those wires need on M3 and M5 at the capacity that global
routing leaves (75% of the tracks, 36.5 tracks a micron), so 267 pins take 7.344 um,
rounded up to sites, from the memory's edge. The lane spans the memory's height and
halo toward the gap and holds no rows. Within the lane, the 2 um next to the memory are
its halo, and the rest is counted as a keep-out.

The part of the gap over the two memories that stand back to back in each row is a
pocket. It is closed north and south by memories and opens only sideways into the two
channels, so logic placed in it can leave only along the gap, which is crowded with
the wires between the channels. The pocket (33.44 x 27.54 um) holds no rows and is
counted as a keep-out. Its wires run along the gap between the channels.

A first layout without pin lanes and pockets, on a block of 103.248 um, left the gap over
the back-to-back memories and the mouths of the channels about 16,700 tracks over the
capacity of global routing. With both, and the scan order below, the same netlist left
680 tracks over the adjusted capacity and none over the real one, and routed without
violations.

.. list-table:: Front-end pins
   :header-rows: 1

   * - Ports
     - Place
   * - ``west_*``
     - west edge, in the gap between the memory rows
   * - ``win_*``, ``cfg_*``, ``sts_*``, ``clk``, ``rst_n``, ``scan_*``
     - east edge, in the gap between the memory rows

Top
---

.. list-table:: Top outline
   :header-rows: 1

   * - Quantity
     - Value
   * - core height
     - 200.88 um, the front end's height
   * - die
     - 410.4 x 205.2 um (2:1), with a 2.16 um margin
   * - channels between partitions
     - 11.88 um across, 11.34 um between the lanes of a column
   * - west strip
     - 4.32 um of rows between the core's west edge and the front end
   * - east strip
     - 41.9 um
   * - top's own logic
     - 411.8 um2 synthesized

.. list-table:: Top placement
   :header-rows: 1

   * - Object
     - Place
   * - ``u_frontend``
     - x = 6.48 um, east of the west strip, full height
   * - ``u_lane0``, ``u_lane1``
     - west column at x = 144.504 um, south at y = 2.16 um and north at y = 108.0 um, R0
   * - ``u_lane2``, ``u_lane3``
     - east column at x = 261.36 um, south at y = 2.16 um and north at y = 108.0 um, R0
   * - result collector
     - east strip
   * - ring node and its reset synchronizer (``u_ring*``)
     - fence at the north end of the east strip, 6 um deep
   * - ``west_*`` ports
     - west edge, each in line with its front-end pin, on M4
   * - ``east_*`` ports
     - east edge
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - north edge, above the east strip
   * - ``clk``, ``rst_n``, ``scan_en``
     - north edge, over the channel east of the front end
   * - ``scan_in``, ``scan_out``
     - north edge, between the front end's east edge and the east strip

These places come from the plan's pin groups, which gave release 1.4's pins. The top
now keeps every signal pin of that release's abstract (``checks/abstract_14_signal_pins.lef``)
and places each at its released place, because the pin placer moves pins with the
netlist behind them. With the ring hold's six flip-flops added, a first layout of the
repaired top had 73 pins elsewhere (65 ``east_*`` pins, seven ``scan_in`` pins and
``rst_n``), where the chip's routing expects them unchanged.

The west strip holds the buffers of the 68 ``west_*`` ports beside their pins. Without
it the front end stood against the core's west edge, 2.16 um from the die's edge, with no
row between them. Each west port's buffer then stood east of the front end, and its net
ran about 130 um past the front end and back (10 to 20 fF, 1.2 to 2.0 kOhm), which made
the top's models optimistic in hold at those ports. The strip is two steps of the block
grid wide, so the partitions keep their place on the grid and the M6 straps (4.32 um
pitch) cross them as before. Beyond the 2 um halo it leaves 2.32 um of rows, room for
about four port buffers in each row across the 21 um span of the west pins, and for their
hold buffers. The space comes from the east strip, and the outline is unchanged. For the
same reason no north pin stands over the front end, which fills the core's height.

All lanes have the same orientation, so their link inputs face west and their results
east. The north lanes stand on the block grid, 0.54 um short of the core's north edge.
The top is laid out with the partitions' views from their routed layouts: the abstract,
and a timing model for each corner. The top's link registers are placed in the channel in front of each lane's link
pins: the channel west of the lane columns for lanes 0 and 1, and the channel between
the columns for lanes 2 and 3. The result registers of lanes 0 and 1 also sit in the
channel between the columns, and those of lanes 2 and 3 in the east strip beside the
collector.

Port nets
---------

Every port of the top has its first cell beside its pin. The flow puts a buffer at each
port (the clock ports get their tree's root buffer), and at the top it places an input's
buffer at its pin wherever the input's first cell stands more than 20 um away, and keeps
it there through repair. ``check-port-nets`` holds each port's net, from the pin to its
first cells, to 20 um of routed wire and 4 fF of wire capacitance.

The bounds follow from the models' bound of 2 ps (Integration, Models). A port net of the
top lies in M2 to M5 at about 15 Ohm and 0.15 to 0.2 fF a micrometre (release 1.1's west
port nets gave 1.2 to 2.0 kOhm and 17 to 22 fF over 130 to 148 um). At 20 um and 4 fF the
wire's Elmore delay into a port buffer is about 300 Ohm times 2.6 fF, or 0.8 ps, well
inside the 2 ps that the models may be optimistic, so a model that lumps the net into the
pin's capacitance stays within its bound. 4 fF is 20 um at 0.2 fF a micrometre, the most
that short port nets show with their vias and pin shapes.

Power grid
----------

.. list-table:: Supply layers
   :header-rows: 1

   * - Level
     - Layer
     - Shape
   * - partitions
     - M1, M2
     - rails along the rows
   * - partitions
     - M5
     - 0.12 um straps at 2.976 um, which are the block's supply pins
   * - top
     - M1, M2, M5
     - as in the partitions, in the top's own rows
   * - top
     - M6
     - 0.288 um straps at 4.32 um
   * - top
     - M7
     - 0.544 um straps at 10.8 um
   * - top
     - M8
     - straps at 25 um, 1.6 um wide as routed and 2.0 um after the grid revision, which
       adds three 2.0 um straps of each net in each 25 um band
   * - top
     - M9
     - straps at 25 um, 1.6 um wide as routed and 2.0 um after the grid revision, which
       are the supply pins

The memories' M4 supply rails are joined by vias to the M5 straps that cross them. At
the top the M6 straps cross the partitions and join their M5 pins. The vias between M6
and M7 are cut at a 0.078 um pitch and those between M8 and M9 at 0.114 um, because the
default arrays break the cut spacing of the kit's rule deck. The platform gives M8 and
M9 no resistance, so the layout scripts set 8.4 and 8.9 ohm per micron of a
minimum-width (40 nm) wire, about 0.34 and 0.36 ohm a square, for their own timing and
drop analysis. Sign-off's drop analysis takes the kit's 0.401 ohm a square on M7, M8
and M9.

Top grid above M7
-----------------

The chip feeds each cluster from bumps, one for each rail on a 50 um square grid, with
the two rails' grids offset by 25 um in x and in y. A bump lands at one point on the
nearest M9 strap of its rail, and the cluster's position against the bump grid differs
from one cluster of the column to the next (Aligner cluster architecture, Top grid fed
from bumps). The grid as routed spreads a bump's current poorly. Fed that way, the drop
at the front end's supply node reached 5.7% at the worst phase, most of it on M9 and
M8 around the bumps (runs/ir_bumps.rst).

A scripted stage after routing revises the top's grid above M7 and writes the result as
a layout of its own (``7_grid``), which sign-off, the views, the GDS merge and the
hand-off read. The routed layout before it stays as released. The stage changes only
supply wires and vias from V7 up, with the same shapes on every top.

* Every M8 and M9 strap widens from 1.6 um to 2.0 um, away from the strap of the other
  rail beside it, so each pair keeps its 1.0 um gap. The kit's LEF caps M8 at 2.0 um
  and sets no maximum on M9, but its rule deck states 2.0 um for both (M8.W.5 and
  M9.W.5), and a first layout with 10 um M9 straps failed M9.W.5 at sign-off.
* M8 takes three added 2.0 um straps of each net in each 25 um band between the pairs,
  alternating between the nets with gaps of 1.2 um, and as many as fit 1.0 um inside
  the die in the bands at its top and bottom edges (49 in all).
* V8 arrays fill every crossing of an M8 strap with an M9 strap of its net, and V7
  arrays every crossing where an M7 strap of the net runs across the whole height of an
  M8 strap. Both are cut at the routed arrays' size, spacing and enclosure.
* Wires of 1 um or more keep 1.0 um from their neighbours. The stage checks this for
  every pair of widened straps before it writes the layout, and the added straps keep
  it by construction.

M9 gains no straps, so a bump still lands on one of the 33 straps and the phases of
the bump grid stay as few as before. The added M8 straps bring a rail's M8 from 1.6 um
to 8.0 um in each 25 um, and current from a bump reaches M8 within about 3 um along its
strap instead of 12.5 um. Each added strap also crosses every M7 strap of its net, so
current enters M7 four times as often along its length.

Cells, placement, the clock tree, signal wires, signal pins, the partitions and the
grid from M1 to M7 stay as routed, so timing and power do not move. Sign-off holds this
with a frozen table whose start is the routed layout (M1 to M6 and V1 to V6, with the
netlist, placement, clock tree, base layers and outline) and a goal that admits only the
two supply nets among the rerouted nets. The supply pins (the M9 straps) widen, and the
outline and signal pins are compared with release 1.4's abstract.

A partition's only horizontal supply paths are its rails, because its straps run
upright on M5 and it has no layer above them. Any area without rows that reaches from
one macro row to the next therefore cuts the grid. In the front end the pockets are
such areas: the straps over memories 1, 2, 5 and 6 cross only memories and the pocket,
and the rails of the band on either side end at the pocket, so the first layouts left
each supply in three pieces (the west part, the east part and the column over the
back-to-back memories). The grid script now carries rails across every such gap.
Where a rail stops at an area without rows and starts again beyond it, with straps of
its net crossing the gap and no macro under it, the rail is continued on M2 at its own
height and takes a via stack (M2 to M5, with the M3 fill that the kit's rule of
rectangles needs) to each strap on the way. Three rails of each net are carried across
each pocket, spread over its height, so each net is one piece by construction, whatever
the keep-outs. The six carried rails take six of the pocket's 765 M2 tracks.

Three other repairs were tried first and dropped. A strip of rows across the pocket
(2.16 um, under a placement blockage) joined the rails but left global routing 30 edges
short of tracks; a 0.54 um strip stopped in legalization on the taps beside it. M4
bridges across the whole band, on every track between two rails, took the last tracks
at the pocket's corners, where the memories' pins turn into the band, and left 4 to 16
edges with no free track. The carried rails use M2 only inside the pocket, where the
rails of rows would have stood.

Routing layers
--------------

The partitions route signals on M2 to M5 and bring their pins out on M4 (west and east)
and M5 (north and south). Their abstracts block M1 to M5 over the whole block, so the
top routes across them on M6 and M7 only. The top routes signals on M2 to M7 in its own
channels. M8 and M9 carry supply only.

Scan
----

Every flip-flop is replaced after the floorplan by the SDFH flip-flop of the same drive
and threshold voltage, under the same name. The SDFH has only an inverted output, so
each chain inverts at every stage. The chains are stitched by location after global
placement. The flip-flops are taken by clock domain, then in horizontal bands of 2.7 um
whose direction alternates, and the sequence is cut into chains of equal length.

Once the clock tree is built, each chain is reordered by clock leaf. A chain keeps its
flip-flops and its ports, and takes the flip-flops of one leaf buffer in a row, leaves
in the order in which the stitched chain reached them. A shift step between flip-flops
of one leaf has almost no skew, so it needs no hold buffer. In the front end the chains
crossed between leaves about 7,400 times before the reordering and about 470 times after
it, and hold repair added about 600 buffers in place of 5,900. Repair buffers that only
served the old links are removed. ``build/<level>/route/reports/4_cts_scan.rpt`` lists
the crossings of each chain.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - lane
     - 4
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - front end
     - 4
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - top
     - 2
     - ``scan_in[21:20]``, ``scan_out[21:20]``

A synchronizer's first stage is stitched directly ahead of its second stage, so that it
feeds no flip-flop but the next stage and never ends a chain. The top's second chain
holds the ring-clock flip-flops after the core-clock ones, so it changes clock once.
The clock gates keep their test enable on ``scan_en``, which gets a buffer tree in
placement.

Spare cells
-----------

Each PE has eleven spare gates (NAND2, NOR2 and INV twice each, AOI21, OAI21, XOR2,
XNOR2 and BUF) and one tie-low cell, placed at the mean place of the cells that drive
the PE's two loop corrections (``u_recurrence.near_correction`` and
``far_correction``), where the rounding ECO puts its gates. Their inputs are tied low
and their outputs are open, and they are marked dont_touch. There are no spare
flip-flops. An earlier anchor, the centre of the whole fan-in of the first correction
register, put the spares up to 35 um from the correction logic once the gated memory
clocks changed the netlist, and the ECO lane then missed setup by 78.5 ps at layout.

Speed grade
-----------

The 900 MHz grade keeps every outline, memory place, keep-out, fence and power grid of
the 850 MHz part. Its plans are copies of the 850 MHz plans (``FLOORPLAN_FROM``), and
``flow/plan_copy.py`` also takes every signal pin's layer, place and size from the
850 MHz part's placed layout, because the pin placer weighs each pin by the cells it
connects to and moved most pins in the grade's netlists. The grade's top abstract must
equal the 850 MHz top's in outline and pins (``make check-drop-in``).

In the front end the grade adds two fences and a scan sweep. The back-to-back middle
memories close M2 to M4 from the south edge to the band and from the band to the north
edge, so a wire between the west pin channel (banks 0, 1, 4 and 5) and the east one
(banks 2, 3, 6 and 7) crosses only in the band (y 86.67 to 114.21 um). Placement prices
wires as straight lines and does not see this.

* The table's two read selects, one for each channel's four memories, are fenced in the
  band's part of their channel (x 19.26 to 44.35 um and 81.79 to 106.88 um), so the word
  that crosses between the channels does so in the band.
* The scan sweep goes round the cross of memories by quadrants about (63.072, 100.44)
  um, the middle of the pocket: up the south-west, down the south-east and the
  north-east, up the north-west, so that a chain passes between quadrants only in the
  band or along a channel (Scan).

Checks
------

``flow/check_floorplan.py`` holds a placed DEF and the flow's settings to the targets
above: a starting utilization of 52% within 2 points, no cell within a memory's halo or
a keep-out,
every port on its planned edge, each memory in its planned orientation with its pins
away from the edge it is flush with, the chain count of ``align_pkg``, chains that run
from each ``scan_in`` to its ``scan_out`` and cover every scan flip-flop, lengths
within 1%, every scan and gate enable on ``scan_en``, fences whose cells centre inside
them, signal pins within the level's top routing layer and supply on the grid's
layers. At the top it also checks the 2:1 outline, the front end at full height and
exactly one west strip (``WEST_STRIP``, wider than the halo) east of the core's west
edge, so that rows stand between the west pins and the front end, channels of at most
12 um, and partition abstracts that block M1 to M5 and
nothing above.
