IR drop from bumps
==================

The first part of this record (runs IR1) measured release 1.4's grid fed from bumps and
found it over the top's share. The second part (Grid revision above M7) records the
revision of release 1.5 that meets it.

Release 1.4's grid
------------------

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

Grid revision above M7
----------------------

The chip's bump plan (Aligner cluster architecture, Top grid fed from bumps) lands each
bump at one point on the nearest M9 strap of its rail and lets a cluster stand at any
phase against the 50 um bump grid. ``make ir-bumps`` now sweeps those phases (every y
phase at 2.5 um steps, every x phase that changes the strap on which a bump lands, and
for each rail the phase that puts the front end's supply node farthest from its bumps)
and runs sign-off's ``ir`` item once a phase, with the bumps in place of the
configuration's sources. Sign-off makes each source point a square as wide as the strap
under it (1.6 um before the revision, 2.0 um after), as its ``ir`` script shows.

Before the revision
~~~~~~~~~~~~~~~~~~~

Run IR2 (``make ir-bumps`` at commit c7fd449, on the release 1.4 layouts of R15, 10 runs
at a time) was stopped after 108 of the base top's 162 phases, to free the machine for
the revision's runs. The grade top's phases were not run.

.. list-table:: Static drop at TT before the revision, base top (run IR2, 108 of 162 phases)
   :header-rows: 1

   * - Rail
     - Lowest
     - Highest
     - Worst phase (VDD bumps at x, y)
   * - ``VDD``
     - 1.59%
     - 6.20%
     - 30.2, 37.5 um
   * - ``VSS``
     - 1.42%
     - 6.88%
     - 20.95 (and 23.6), 10.0 um

Of the 108 phases read, 95 were over the top's 2.25%. Every worst node was the front
end's supply node at (69.7, 102.6) um. The full list, with the phases not run, is
``ir_bumps_phases_before.csv``, written from the run's table by
``checks/ir_bumps_table.py``. A drop map of the
worst phase (``make ir-map``, run D3, which reads the same layout with sign-off's sheet and
cut resistances and its power of each instance, and gave 6.86% against sign-off's 6.88%)
splits the 48.0 mV at that node by layer:

.. list-table:: Drop on ``VSS`` at the front end's node by layer, worst phase (run D3)
   :header-rows: 1

   * - Layer, within 7.5 um of the node
     - Before the revision
     - After the revision (worst phase, ``VDD``)
   * - M9 and M8 (bumps to M8)
     - 42.6 mV
     - 9.6 mV (8.9 mV on M9)
   * - M7
     - 45.3 mV
     - 9.7 mV
   * - M6
     - 47.1 mV
     - 11.5 mV
   * - the node (M5 pins of the front end)
     - 48.0 mV (6.86%)
     - 12.9 mV (1.84%)

Nine tenths of the drop lay on M9 and M8 between the bumps and the front end: a bump
feeds a 1.6 um strap at one point, and the next strap of its rail 25 um away is reached
only through one 1.6 um M8 strap a rail in each 25 um. The shapes were therefore chosen
above M7.

.. figure:: align_cluster_before_VSS_M6.png

   Drop on ``VSS`` at M6 before the revision, worst phase of IR2, 0 to 50 mV. Black
   squares are the bumps, white outlines the partitions, the front end on the left.

Shapes
~~~~~~

The first revision (run G1, at commit 9949c53's parent ebdc71d) widened every M9 strap to
10 um, since the kit's LEF sets no maximum width on M9, and added three 2.0 um M8 straps
of each net in every band. Sign-off's ``grid``, ``routing``, ``lvs``, ``frozen`` and
``placement`` items passed on the base top, and ``drc`` failed::

    FAIL  drc          3 of 4 items passed, 727 s
        fail rule/M9.W.5: 33 of 'Max. width of M9 : 2000nm' at (377.96, 102.60) ...

The kit's rule deck caps M8 and M9 at 2.0 um, so the revision (commit 9949c53) widens
every M8 and M9 strap to 2.0 um, keeps the three added 2.0 um M8 straps of each net in
every band, rebuilds the V7 arrays at every crossing of an M8 strap with an M7 strap of
its net, and puts V8 arrays at every M8 and M9 crossing (``doc/floorplan.rst``, Top grid
above M7). Added M9 straps were not used: each would be a strap on which a bump can land,
so the sweep would grow from 9 x phases to about 18, and its run time with it, for a top
that meets its share without them. The same shapes serve the base, the ECO top (a copy)
and the grade, whose supply nets and pins are identical.

The drop-map runs D1 and D2 (the drop-map script on trial layouts, not sign-off) judged
the choices first. D1 fed each bump as a 1.6 um square whatever the strap's width:

.. list-table:: Worst drop of the trial shapes (run D1, 1.6 um squares)
   :header-rows: 1

   * - Shapes
     - Phases run
     - Worst
   * - 10 um M9 straps, three M8 straps added (grade top)
     - 20 of 182
     - 0.94%
   * - 1.6 um M9 straps, three M8 straps added (base top)
     - 56 of 162
     - 1.86%
   * - 2.0 um M9 straps, three M8 straps added (base top)
     - 56 of 162
     - 1.75%
   * - final: 2.0 um M8 and M9 straps, three M8 straps added
     - 162 of 162 on each top
     - 1.958% (base), 1.972% (grade)

D2 fed each bump as a square as wide as its strap, as sign-off does, and gave 1.837% on
the base top and 1.849% on the grade at their worst over all 162 phases each. Sign-off's
``ir`` item at the six worst phases of D2 (run V1) agreed within 0.003 points:

.. list-table:: Sign-off's drop at the worst phases after the revision (run V1)
   :header-rows: 1

   * - Top
     - Phase (VDD bumps at x, y)
     - ``VDD``
     - ``VSS``
   * - 850 MHz
     - 48.7, 12.5 um
     - 1.839%
     - 1.186%
   * - 850 MHz
     - 23.7, 40.0 um
     - 1.193%
     - 1.839%
   * - 900 MHz
     - 48.7, 12.5 um
     - 1.852%
     - 1.192%
   * - 900 MHz
     - 23.7, 40.0 um
     - 1.199%
     - 1.852%

The phase at x = 48.7 um, y = 12.5 um gives the highest drop on both tops (on the grade
equal to the other phase's to 0.01 mV), so each top's sign-off configuration feeds its
``ir`` item there.

.. figure:: align_cluster_after_VDD_M6.png

   Drop on ``VDD`` at M6 after the revision, worst phase, 0 to 15 mV.

The pictures of M9 and of the other rail, before and after, are
``align_cluster_before_{VDD,VSS}_{M9,M6}.png`` and
``align_cluster_after_{VDD,VSS}_{M9,M6}.png`` (``make ir-map``; run D3 for before,
D4 for after).

After the revision
~~~~~~~~~~~~~~~~~~

Release run R16 ran ``make ir-bumps`` last, on both revised tops, 12 runs at a time:

.. list-table:: Static drop at TT after the revision (run R16, every phase)
   :header-rows: 1

   * - Top
     - Phases
     - ``VDD``
     - ``VSS``
     - Worst phase (VDD bumps at x, y)
   * - 850 MHz
     - 162 of 162
     - 0.96 to 1.84%
     - 0.84 to 1.84%
     - 48.7, 12.5 um (1.839%, ``VDD``)
   * - 900 MHz
     - 162 of 162
     - 0.96 to 1.85%
     - 0.84 to 1.85%
     - 23.7, 40 um (1.852%, ``VSS``)

All 324 phases passed (wall time 1:28:02 (run of 324 phases), table build/ir_bumps/ir_bumps.csv); no run failed or went unread. The full list is ``ir_bumps_phases.csv``, written from the run's table by
``checks/ir_bumps_table.py``. The same run's sign-off fed each top at the phase with
``VDD`` bumps at x = 48.7 um, y = 12.5 um and passed ``ir`` with 1.839% on the base and
ECO tops and 1.852% on the grade, and passed ``routing``, ``drc`` and ``lvs`` on the
revised tops (``release.rst``, R16).

Repaired tops
~~~~~~~~~~~~~

The tops were laid out again after the ring handshake repair with the same grid revision
(``ring_handshake.rst``). Release run R18 ran ``make ir-bumps`` last on the repaired
base and grade tops, 12 runs at a time (wall time 1:12:05):

.. list-table:: Static drop at TT on the repaired tops (run R18, every phase)
   :header-rows: 1

   * - Top
     - Phases
     - ``VDD``
     - ``VSS``
     - Worst phase (VDD bumps at x, y)
   * - 850 MHz
     - 162 of 162
     - 0.96 to 1.84%
     - 0.84 to 1.84%
     - 48.7, 12.5 um (1.839%, ``VDD``)
   * - 900 MHz
     - 162 of 162
     - 0.96 to 1.85%
     - 0.84 to 1.85%
     - 48.7, 12.5 um (``VDD``), 20.95, 40 um and 23.7, 40 um (``VSS``), 1.851% each

All 324 phases passed, and no run failed or went unread. ``ir_bumps_phases.csv`` now
holds R18's list. The same run's sign-off fed each top at the phase with ``VDD`` bumps
at x = 48.7 um, y = 12.5 um and passed ``ir`` with 1.839% on the base and ECO tops and
1.851% on the grade (``release.rst``, Release 1.5).
