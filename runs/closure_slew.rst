Slew and clock slew
===================

Runs F2 and T2 each missed the slew limit of 320 ps at SS::

    FAIL  electrical   fail slew/func/SS: 2 pins over; worst rebuffer1590/A 0.3254 ns (at most 0.32)      (F2)
    FAIL  electrical   fail slew/func/SS: 2 pins over; worst u_frontend/win_data[8] 0.3331 ns (at most 0.32)   (T2)

The front end's pin is the input of a repair buffer at the end of a long net between
the channels. Design-rule repair worked to the limit with no margin, and sign-off's
extraction reads slews up to 4% above the flow's. The top's pin is a front-end output:
its net at the top is 3 fF of wire, and the top had already put a buffer at the pin,
but the slew was high at every corner (333, 297 and 281 ps at SS, TT and FF). It came
from inside the front end's model, whose port was driven by a repair buffer 90 um away,
so the model's output slew carried that wire.

Fixes, each at its cause:

* Design-rule repair keeps 10% of the slew and load limits in hand at placement, after
  the clock tree and at global routing, and routed repair works whenever a slew or load
  comes within 10% of its limit.
* Every output port whose driver stands more than 20 um from its pin gets a port buffer
  at the pin, so a partition's model carries only a short stub.
* Partition output loads are budgeted from the top's routed nets (doc/constraints.rst,
  Partition budgets); ``west_ready``, which crosses the front end's width to the top's
  port buffer, is budgeted at 20 fF.

Run F3, the first with these fixes and the carried supply rails, passed the slew at SS
with one pin at 320.9 ps, only the pending row failing it, and showed a new miss:
``slew/func/TT: 61.136 ps (at most 60), u_table.bank_enable[4]$_DFF_P_/CLK``. The leaf
buffer drives 45 sinks over a long wire, 78 ps at SS. A tree built to 54 ps in place of
60 moved the front end's placement into a detailed route that had not converged after
16 minutes, and two more tree settings (57 ps, and 60 ps with 40 um sink clusters) both
stopped in global routing, so the tree stays at 60 ps. Instead, after routing, every
clock leaf whose sinks see more than 73 ps at SS takes the SLVT buffer of the same
footprint, which changes no wire (five leaves of the front end, none in the lane or the
top).

.. list-table:: Worst slews at sign-off
   :header-rows: 1

   * - Level
     - Before
     - After
   * - front end, data pin at SS (limit 320 ps)
     - 325.4 ps (F2)
     - 308.6 ps (F4)
   * - front end, clock pin at TT (limit 60 ps)
     - 61.1 ps (F3)
     - 58.1 ps (F4)
   * - top, data pin at SS
     - 333.1 ps at ``u_frontend/win_data[8]`` (T2)
     - 139.9 ps (T3)
   * - lane, data pin at SS
     - not recorded in L4
     - 194.9 ps (L6)

The top's check of the levels passed in T3 once both partitions passed on the GDS that
the top reads.
