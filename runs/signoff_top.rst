Top sign-off
============

The routed top went through ``signoff run signoff/align_cluster.toml --record`` twice,
with the partitions as blocks from their routed views.

The first run failed on its own netlist and constraints::

    FAIL  constrained  fail endpoints/func: 20 endpoints are unconstrained: scan_out[0], scan_out[10], ...
    FAIL  equiv        fail registers: 1 of 853 registers' next states differ from the synthesised netlist: g_link[1].u_link.lane_data[12]
    FAIL  gatesim      fail final/test=workload: ... BENCH FAIL window 1 lane 1: result 9973ffd4, expected 99740000

The partitions' scan chains leave through the top's ``scan_out[19:0]``, which had no
output delay; they now take the 40% budget on ``clk`` as the top's first chain does. A
buffering move of setup repair had fed lane 1's ``win_data[12]`` from another net; the
top's setup repair now sizes and swaps only, with more than 60 ps of slack in hand, and
its final netlist is proved equal to the RTL before sign-off.

The second run passed placement, grid, IR drop, routing, LVS, slack at every corner and
mode, clocks, crossings, equivalence, RTL match, gate-level simulation, power and the
bench, and failed::

    FAIL  electrical   fail slew/func/SS: 2 pins over; worst u_frontend/win_data[8] 0.3331 ns (at most 0.32)

That pin is a front-end output whose net crosses the top to lane 0's link stage. An
earlier version of this record called the slew out of reach from the top because its
driver sits inside the front end, which is not the whole cause. Read again, the top's
net is short (3 fF of wire, and the top had already put a buffer, ``wire3026``, at the
pin), and the slew is high at every corner (333, 297 and 281 ps at SS, TT and FF). It
comes from inside the front end's model: the front end drove the port from a repair
buffer 90 um away, so the model's output slew carried that wire. The front end's flow
now puts a port buffer at every output pin whose driver is more than 20 um away, and
the output loads are budgeted from the top's routed nets (doc/constraints.rst, Partition
budgets). The ``levels`` check also failed: the front end's own run is not
PASS, and the lane had been rebuilt after its passing run, so its run was repeated on
the new GDS. Both stand in ``signoff/pending``.

::

    SIGNOFF FAIL align_cluster (not signed off): 27 passed; failed: electrical, levels

Main figures of the second run: setup +103.2 ps at SS, hold +17.3 ps at FF, clock skew
15.2 ps, IR drop 1.70% against the top's 2.25%, power 56.4 mW on the workload.

Flat timing of all levels' final netlists and parasitics in one session
(``make check-flat-timing``): setup +22.1 ps and hold +31.0 ps at SS, setup +332.6 ps
and hold +12.4 ps at FF.
