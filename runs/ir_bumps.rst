IR drop from bumps
==================

Sign-off's ``ir`` item feeds each top's supply along every M9 strap, which the block
gives as its supply pins (48 shapes on ``VDD`` and 51 on ``VSS``). The chip feeds the
straps from bumps instead, at a 50 um pitch for each rail (Aligner cluster architecture,
power grid). Run IR1 (``make ir-bumps`` at commit 4ae6db2, on the routed layouts of the
release 1.4 run R15) gave sign-off the bumps as source points and ran its ``ir`` item
alone on the 850 MHz top and the grade top. The ECO revision's top, which has the same
grid, was not run.

Each rail's bumps stand on a square grid of 50 um, on every second strap of the rail
(``VDD`` at x = 9.76 um and every 50 um, ``VSS`` at x = 32.16 um and every 50 um), and
the two rails' grids are offset by 25 um in both directions. The placement of the grid
against the block is the chip's, so two are run: in A the ``VDD`` bumps are at y = 25,
75, 125 and 175 um, in B at y = 0.8, 50, 100, 150 and 200 um, with ``VSS`` 25 um off in
each. A bump is either one source point (a 1.6 um square on the strap, as the
architecture states it) or a 16 um pad landing on the strap (points every 2 um over 16 um
of its length).

.. list-table:: Static drop at TT, share of the top 2.25% (run IR1)
   :header-rows: 1

   * - Top
     - Bump
     - Placement
     - ``VDD``
     - ``VSS``
   * - 850 MHz
     - every M9 strap (release run R15)
     - 
     - 1.15%
     - 1.01%
   * - 850 MHz
     - one point
     - A
     - 3.22%
     - 3.18%
   * - 850 MHz
     - one point
     - B
     - 2.79%
     - 2.97%
   * - 850 MHz
     - 16 um pad
     - A
     - 1.93%
     - 1.84%
   * - 850 MHz
     - 16 um pad
     - B
     - 1.64%
     - 1.85%
   * - 900 MHz
     - one point
     - A
     - 3.24%
     - 3.21%
   * - 900 MHz
     - one point
     - B
     - 2.81%
     - 3.00%
   * - 900 MHz
     - 16 um pad
     - A
     - 1.94%
     - 1.85%
   * - 900 MHz
     - 16 um pad
     - B
     - 1.64%
     - 1.86%

With one point a bump both tops miss the top's share of 2.25% by 0.5 to 1.0 points, and
in placement A the top's drop alone exceeds the 3% of a rail. With a 16 um pad on the
strap both pass with 0.31 to 0.61 points to spare. In every run the worst node is the
front end's supply node at (69.7, 102.6) um, the centre of its outline. Sign-off's voltage
report gives the front end that one node, which carries its whole current (36.9 mW in
the 850 MHz part, 37.0 mW in the grade), and the drop there is already 1.15% (1.16% in the
grade) with every strap fed. M9 has 0.401 Ohm a square in sign-off, so a 1.6 um strap fed at one 1.6 um
square drops steeply around the source. The same current fed over 16 um of strap drops
1.1 to 1.3 points less on ``VDD``.

The grid is release 1.3's and is kept by the grade (the 850 MHz layouts must stay
byte for byte release 1.3's), so nothing was changed. The integration notes state the
condition under which the block meets its share (each bump lands on its strap over at
least 16 um). A layout that must meet the share with one-point bumps needs a stronger
top grid over the front end, such as wider M8 and M9 straps there, and was not made.
