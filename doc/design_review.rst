Design review
=============

The architecture plan was reviewed against the requirements before design work, and
reviewed again later from the plan and the requirements alone. Each finding below
holds for the plan as it stood, with a failing case worked through it. The fix is in
the specification, and the last column names the test or run that shows it. Bench runs
are named by their ``+test`` argument, and model tests by their name in
``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - With slot = cycle mod 3 in both passes, a backward wrap value is produced a
       cycle after it is needed, and a forward wrap source has already been overwritten
       with the next slot when it is read.
     - high
     - Backward slots run 2, 1, 0. Each wrap source keeps a one-cycle copy, and the
       boundary slot's wrap inputs are minus infinity.
     - bench ``dr01`` (paths across the wraps at positions 6/7 and 13/14, both passes)
   * - DR-02
     - The event store is read in both passes while the next window arrives back to
       back: 80 writes of 32 bits would need 40 cycles with 27 free port cycles.
     - high
     - Two events an entry, one read every six cycles, one link word a lane every
       three cycles, a one-word buffer in the lane with the read first.
     - bench ``workload`` (next window sent at the highest rate during both passes)
   * - DR-03
     - The next window's parameters arrive while the current one runs. Written over
       the only parameter registers they change its emissions.
     - high
     - Two parameter sets in each PE, swapped at the window start. One credit stands
       for a parameter set and an event half.
     - bench ``workload`` (back-to-back windows with different parameters on every
       lane)
   * - DR-04
     - The reducer adds alpha and beta', which both hold the emission, and does not
       normalize, so it picks the wrong position and gives no posterior.
     - medium
     - The forward store keeps the sum before the emission add, and the reducer
       subtracts the column's log-sum.
     - every bench run (each result compared bit for bit with the model)
   * - DR-05
     - An empty east half reads as event 0, position 0, and lanes 0 and 2 look alike.
     - medium
     - Each half carries its own valid bit and lane number.
     - every bench run (both halves decoded, phase and lane checked)
   * - DR-06
     - Events 6 sigma from the model cost about 21 nat a column, so every position
       reaches the 16-bit floor by column 25.
     - high
     - The emission subtracts an earlier column's maximum every fourth column and is
       clamped before that.
     - bench ``dr06``, model test of the floor on that window
   * - DR-07
     - After a reset of one domain alone the ring file and the lanes disagree, and a
       write during traffic reaches windows piecemeal.
     - high
     - One configuration copy in the core domain, staged writes and a commit, and the
       set latched for each window.
     - bench ``core_reset``, ``ring_reset``, ``config``
   * - DR-08
     - ``west_ready`` stays 1 for a cycle after the parser enters reset, so the
       dispatcher counts a word that is dropped.
     - medium
     - ``west_ready`` is the ready register gated by the parser's reset register.
     - bench ``core_reset`` (``west_valid`` held through the reset), RTL assertion
   * - DR-09
     - The ECO's rounding needs an increment before the stage 2 register, about 120 ps,
       against 30 ps kept.
     - high
     - The rounding variant is synthesized once and its delay plus margin is kept as
       slack on the loop.
     - trial netlist run record (variant delay and reserved slack), every later run
       record
   * - DR-10
     - The top's grid stops at M6, so the top's own cells in the channels have no
       supply.
     - medium
     - The top's own rows get M1 and M2 rails and M5 straps joined to the top grid.
     - top placement with the supply check, sign-off grid check
   * - DR-11
     - Nine PEs need 144-bit forward-store rows, more than one 256x128 holds.
     - medium
     - Nine PEs would need 14-bit values. The lane uses 7 PEs (112-bit rows), so 16 bits
       stay.
     - run S1 (cell counts at 6, 7 and 8 PEs)
   * - DR-12
     - Three equal predecessor sums of 0 give 0 + 0.693 + 0.693 = 1.386 where log 3
       is 1.099. The error depends on position and accumulates over the window.
     - high
     - The correction is the chained exact form g(d1) + g(d2 + g(d1)). S2 forms the
       first lookup and S3 the second.
     - model test ``test_three_equal_sums``, bench ``logadd``
   * - DR-13
     - Two 80-event windows on lanes picked by credit timing give results that the
       aggregator cannot tell apart.
     - high
     - Windows go to lanes in strict rotation from reset, and event index 0 ends each
       window.
     - every bench run (the bench assigns lanes by rotation alone)
   * - DR-14
     - A 20-position window after a 24-position one keeps positions 20 to 23 active,
       and they feed position 19 and the reducer.
     - high
     - The position count travels with the window. Positions past it are minus
       infinity after the clamp and take no part in the reducer or the column maximum.
     - bench ``short``, model test ``test_short_window_after_long``
   * - DR-15
     - A ring reply and a forwarded command meet in one cluster in one cycle, and
       consecutive writes can overtake their handshake.
     - high
     - One access in flight on the whole ring, with a reply for writes too.
     - bench ``ring``, ``reset_sweep``
   * - DR-16
     - Clamping after the column offset changes the relative emissions of one event
       by where normalization fell.
     - medium
     - The raw emission is clamped first, then the offset is subtracted without a
       second clamp.
     - model test ``test_clamp_before_offset``, bench ``dr06``
   * - DR-17
     - The pocket between the front end's back-to-back memories has no rows, so its
       rails end at both sides and the straps over the middle memories join nothing.
       Each supply net was in three pieces.
     - high
     - Rails that stop at an area without rows are carried across it on M2 with via
       stacks to every strap on the way (Floorplan, Power grid).
     - runs F2 and F3 (``runs/closure_grid.rst``)
   * - DR-18
     - A partition output driven by a buffer far from its pin puts that wire into the
       partition's model, so the top reads a high slew that it cannot mend.
     - medium
     - Every output whose driver is more than 20 um away gets a port buffer at the pin,
       and output loads are budgeted from the top's routed nets.
     - runs T2 and T3 (``runs/closure_slew.rst``)
   * - DR-19
     - Repair renames or removes the nets around the loop corrections, so an ECO cannot
       find them, and the rounding needs product bit 4, which the base does not read.
     - medium
     - Synthesis keeps the corrections' nets and product bit 4 by name, and layout holds
       them with ``dont_touch`` after the scan swap.
     - ECO run E1 (``runs/eco_round.rst``)
   * - DR-20
     - The clock tree builder's slew target is not a bound: one leaf read 61.1 ps at TT
       against 60 ps.
     - low
     - After routing, leaves above 73 ps at SS take the SLVT buffer of the same
       footprint, which changes no wire.
     - runs F3 and F4 (``runs/closure_slew.rst``)

Speed grade
-----------

The plan for the 900 MHz speed grade was reviewed in the same way. Its review numbered
these findings 12 to 16, and they continue the table here as DR-21 to DR-25.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-21
     - Power goals set by scaling whole totals by 900/850 would let the grade draw more
       than the scaled figures, because 56 mW of the cluster's 102.4 mW is the fixed
       memory figure, which no clock moves.
     - medium
     - Only the clock-driven classes scale (16.6 mW a lane, 37.1 mW for the front end,
       105.0 mW for the cluster), with about 2.5% for the closure's cells: goals of
       17.0, 38.0 and 108 mW on ``power_mw``.
     - the grade's sign-off runs with these goals (``runs/speed_grade_900.rst``)
   * - DR-22
     - A rounding parameter in ``rtl/lane/loop_correction.sv``, or any edit to a file
       that the 850 MHz designs read, changes their synthesis or stops the rounding
       patch, so the 850 MHz part would no longer be release 1.3's.
     - high
     - The 850 MHz RTL and the patch stay unchanged. The grade's RTL is a patched copy
       with its own files in ``grade900/``, and shared flow and constraint files take
       the clock as a setting only while the 850 MHz layouts keep their checksums.
     - ``make check-layout-sums`` in ``make signoff`` (DEF and GDS of the five 850 MHz
       levels against release 1.3's)
   * - DR-23
     - Once the grade's limits are locked, sign-off's lock item fails on every older
       release's commit, which lacks those files, so the release table's rebuild no
       longer signs off.
     - medium
     - The release table's rebuild copies the grade's three limits files into the old
       checkout, whose configurations do not include them.
     - ``signoff lock`` on release 1.3's commit with the files copied in (README,
       Releases)
   * - DR-24
     - Integration notes that said the grade differs only in timing and power would let
       the chip team put it in place of the base revision, which truncates the
       correction, while the grade rounds.
     - high
     - The notes state that the grade computes the ECO revision's function and stands
       in for that revision only.
     - ``make bench-grade`` (the grade's east trace against the ECO revision's, cycle
       for cycle) and the sign-off bench item of ``align_cluster_900`` on the ECO cases
   * - DR-25
     - At 1.111 ns the only layout with rounding on the loop (the ECO lane of release
       1.3) would lose 65 ps from +47.2 and +49.2 ps, and a plan that forbids changes to
       the loop's RTL leaves no lever if synthesized rounding costs as much as the ECO's.
     - high
     - Work may move between the loop's three stages where a path report calls for it,
       with three contexts, the three-cycle recurrence and cycle-exact outputs kept.
     - each stage's slack at placement and after routing (``runs/speed_grade_900.rst``)

Top grid fed from bumps
-----------------------

The plan for the grid revision above M7 (Aligner cluster architecture, Top grid fed from
bumps) was reviewed in the same way, and its findings continue the table as DR-26 to
DR-32.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-26
     - A stage that rewrites the base and ECO tops' routed DEF and GDS changes four of
       the ten files held to release 1.3's checksums, so every later release run fails
       that check. A side file instead would leave the views, GDS merge and hand-off on
       the old grid.
     - high
     - The stage writes a layout of its own (``7_grid``). The routed layouts keep their
       checksums (release 1.4's for the grade), and sign-off, the views, the GDS merge
       and the hand-off read the revised layout.
     - ``make check-layout-sums`` in ``make signoff`` on the routed layouts, and the
       hand-off's GDS, copied from the revised layout's
   * - DR-27
     - A new M8 strap over the front end crosses about 12 M7 straps of its net, so 12
       new V7 arrays bring M7 shapes. Holding M7 in the frozen table then fails on every
       top, and leaving it out leaves the top's M7 signal wiring unguarded.
     - high
     - The frozen table holds M1 to M6 and V1 to V6, and a goal on ``nets_rerouted``
       admits the two supply nets and no signal net.
     - sign-off's ``frozen`` item at each top (``nets_rerouted`` 2, counting ``VDD`` and
       ``VSS``)
   * - DR-28
     - Shapes derived from each top's own drop map give the grade other M9 shapes than
       the 850 MHz top, so the drop-in comparison of all 218 pins fails and one bump plan
       no longer fits both parts. Run again on the ECO top's copy, the stage would apply
       twice or differ.
     - high
     - One set of shapes, from the worst map over the tops and phases, for the base and
       the grade. The ECO top copies the base's revised layout.
     - ``make check-drop-in`` with supply pins, and ``make check-eco-frozen``
   * - DR-29
     - A 205.2 um cluster moves 5.2 um against the 50 um bump pitch from one cluster to
       the next. Steps of 12.5 um can miss a bump midway between crossings, and the
       farthest phase planned for ``VDD`` alone misses ``VSS``.
     - high
     - The sweep takes y at 2.5 um steps, every x phase that changes the strap on which
       a bump lands, and the farthest phase for each rail.
     - ``make ir-bumps`` on the revised tops (``runs/ir_bumps.rst``, phase count and time)
   * - DR-30
     - The kit caps M8 at 2.0 um, so a 1.6 um strap gains a fifth at most, and a strap
       laid against an existing one merges to 3.2 um and fails. The straps of a pair
       stand 1.0 um apart, the minimum beside wires of 1 um or more.
     - medium
     - M9 widens, M8 takes added straps at the maximum width, and the wide-metal spacing
       is kept and checked by the stage.
     - sign-off's ``routing`` and ``drc`` items on the revised tops
   * - DR-31
     - The ECO top's configuration already has a frozen table, and a second one makes
       the file unreadable.
     - medium
     - One table with the existing items and the revision's.
     - sign-off of ``align_cluster_eco``
   * - DR-32
     - A sweep that inserts its sources under ``[power]`` defines them twice in a
       configuration that holds its own, and picking every second strap by list position
       moves the bumps east of an added strap by 25 um.
     - medium
     - The sweep replaces the configuration's sources and places each bump by position
       on its rail's nearest strap.
     - the sweep's bad cases in ``make check``, three of them with sources that can't be
       replaced
