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

Release 1.3
-----------

With the memory clocks gated the lane was synthesized and placed again, and the first
ECO on the new base missed setup. Two causes were found in the ECO lane's paths.

* The spares of PE 6 stood 35 um from the correction logic, because their anchor, the
  centre of the whole fan-in of the first correction register, had moved with the new
  netlist. The ECO's NAND on the spare then drove a long wire (110 ps) behind a slow
  product bit (159 ps), and the ECO lane missed by 78.5 ps at layout. The spares now
  stand at the mean place of the cells that drive the two corrections, where the ECO
  puts its gates (floorplan document, Spare cells). The ECO lane then missed by 4.2 ps
  at layout and passed at sign-off with +8.4 ps.
* +8.4 ps in the lane was not enough at the ECO top: the ECO lane's model gave a minimum
  period 4.2 ps over the clock (``min_period/func/SS`` at ``u_lane0/clk``, recording
  run before the fix). The reserve of 20 ps covered neither correction's measured cost,
  which the base had met only by its own margin, as in release 1.2.

The reserve now follows the rule of DR-09 with the measured costs: 126 ps into
``near_correction_q`` (PE 6) and 106 ps into ``result`` (PE 0), each plus 15 ps, so the
layout holds those registers to 176 and 156 ps of setup uncertainty.

.. list-table:: Lane setup slack at SS without the reserve, layout figures (release 1.3 base)
   :header-rows: 1

   * - Endpoints
     - base, 20 ps reserve
     - ECO lane on it
     - base, measured reserve
     - ECO lane on it
   * - into ``near_correction_q``
     - +101.2 ps (PE 5)
     - -4.2 ps (PE 6)
     - +207.1 ps (PE 1)
     - +47.2 ps (PE 2)
   * - into ``result``
     - +93.1 ps (PE 4)
     - +10.5 ps (PE 3)
     - +163.0 ps (PE 5)
     - +49.2 ps (PE 6)
   * - into ``stored``
     - +97.6 ps (PE 5)
     - +15.6 ps (PE 2)
     - +180.8 ps (PE 5)
     - +47.6 ps (PE 5)
   * - whole lane
     - +24.8 ps
     - -4.2 ps
     - +32.3 ps
     - +32.4 ps

The larger reserve cost the base 2.1 um2 of cell area (4,633.3 to 4,635.4 um2) and
6 cells. The base's sign-off setup was +41.1 ps with it and +34.0 ps without (other
layouts, so the two differ in more than the reserve). The ECO lane's sign-off setup is
+41.0 ps, against +8.4 ps with the old reserve and +19.9 ps in release 1.2, and its
worst path at SS is an emission path of PE 6 (``log_term_q`` to ``emission``), the same
as the base's, no longer a loop path.

Speed grade
-----------

The 900 MHz grade synthesizes the rounding, so it keeps no reserve. At 1.111 ns its
routed loop stages keep +32.1 ps (into ``sum_q`` and ``difference_q``), +27.4 ps (into
``near_correction_q``) and +31.0 ps (into ``result`` and ``stored``) at layout, against
+39.1, +78.5 and +62.2 ps for the truncating lane laid out in the same way: rounding in
RTL takes 51.1 and 31.2 ps of the second and third stages' slack, against 126 and 106 ps
by ECO (``speed_grade_900.rst``).
