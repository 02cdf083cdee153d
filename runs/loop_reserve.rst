Loop reserve for the rounding ECO
=================================

The base lane of run L4 kept +29.5 ps on its loop after routing, against about 30 ps
that synthesis estimated for the rounding in each correction (DR-09), so the ECO would
have closed with no margin. Before the ECO script was run, the base lane was rebuilt
with three changes that serve the ECO only:

* An implementation-only reserve: the registers behind both corrections
  (``near_correction_q``, ``result`` and ``stored`` of every PE) carry 55 ps of setup
  uncertainty in every layout stage, 20 ps more than the constraints give, through
  placement, the clock tree and routed repair (``flow/loop_reserve.tcl``). The sign-off
  constraints and the partition's views never carry it, and the ECO's own stages are
  held to the sign-off constraints alone.
* Synthesis keeps the corrections' inputs and outputs and bit 4 of each product by name,
  and layout holds them with ``dont_touch`` once the scan flip-flops are swapped in, so
  the ECO finds them by query. Without the hold, repair renamed 2 to 4 of the 34 nets of
  a PE and removed the unread product bits.
* Spares stay as before: 11 cells beside each PE's first correction register.

A trial synthesis that kept every product bit by name lost about 25 ps on the loop by
the synthesis estimate and was not taken; keeping bit 4 alone cost nothing that the
estimate could tell from its spread between runs.

.. list-table:: Lane setup slack at SS without the reserve, layout figures
   :header-rows: 1

   * - Endpoints
     - L4 (base before)
     - base rebuilt
     - ECO lane
   * - into ``near_correction_q``
     - not recorded
     - +129.3 ps
     - +7.0 ps
   * - into ``result`` and ``stored``
     - +29.5 ps (loop)
     - +89.2 ps
     - +16.0 ps
   * - whole lane
     - +27.3 ps (sign-off)
     - +19.9 ps
     - +7.0 ps

The ECO costs 73 ps on the paths into ``result`` and ``stored`` and 122 ps on those into
``near_correction_q``, far more than the synthesis estimate of about 30 ps: the product
bit had no reader in the base, so it came out of a slow chain of RVT full adders, and
the decrement follows the old correction in series. The reserve left +89.2 ps on the
second correction's paths, which is the measured cost plus 16 ps, and the ECO lane closes
at +7.0 ps. On the first correction's paths the base kept 129.3 ps, 7 ps short of the
measured cost plus 15 ps, and the ECO lane keeps +7.0 ps there. Sign-off's figures for
both lanes are in ``eco_round.rst``. The layout's figures on the ECO lane's loop are
12.9 ps pessimistic against sign-off's, which gives that lane +19.9 ps
(``correlation.rst``).
