Integration notes
=================

The accelerator places 16 aligner clusters in a column between the dispatcher on the
west and the aggregator on the east. Each cluster is delivered as one hardened block
(``align_cluster``) with its abstract, timing models for each corner, netlist,
parasitics and constraints. This document gives what the chip top must do around it.
Ports and their behaviour are in the interface specification.

Placement and supplies
----------------------

The block's outline is 2:1, long west to east, so clusters tile in a column without
rotation. The west stream pins are on the west edge, the east stream on the east edge,
and the clocks, resets, ring and scan pins on the north edge. The block routes signals
on M1 to M7. M8 and M9 carry power only, and the chip's bumps feed them directly: the
block's IR-drop budget of 2.25% for its own grid assumes source points on M9 at a
50 um pitch for each rail.

Clocks and resets
-----------------

``clk`` is the core clock at 850 MHz and ``ring_clk`` the ring clock at 100 MHz. They
are asynchronous to each other, and the block crosses between them only through its
own synchronizers. In scan shift both clocks run at 100 MHz. The block's clock trees
start at its clock pins, and the chip top balances its own tree to the block's
insertion delay as given in the timing models.

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs, each synchronized
inside. The chip may drive them from any reset tree. Their minimum lengths and
latencies are given in the interface specification.

Register ring
-------------

The 16 clusters form one daisy chain: ``ring_out`` of each cluster feeds ``ring_in``
of the next, and the host sits at both ends. The host addresses a cluster by the hop
count of a command's header beat, which is its position in the chain counted from the
host (0 for the first cluster), so no strap pin is needed. Only one access may be in
flight on the whole ring, and the host waits for its reply before the next command.

Streams
-------

The dispatcher must send windows in the order in which the aggregator expects their
results. Windows of one cluster go to its lanes in strict rotation from reset, and
each lane's results of a window end with event index 0, so the aggregator tells the
windows of a cluster apart by lane number and that marker. The west input budget of
530 ps and the east output budget of 470 ps are the chip's wire from the dispatcher
across the die and to the abutting aggregator.

Scan
----

The block has 22 scan chains (``scan_in[21:0]`` to ``scan_out[21:0]``): four in each
lane, four in the front end and two in the top's own logic. ``scan_en`` selects shift
and also holds every clock gate open. The chains are stitched by placement, and ASAP7's
scan flip-flop has an inverting output, so a chain inverts its data when its length is
odd.
