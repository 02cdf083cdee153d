Runs
====

Each run that decided something has a record in this folder. Slack is setup slack at
the slow corner (SS) with the clock ideal before the clock tree, and hold slack at the
same corner; the loop column is the worst setup slack on paths into and out of the PE
recurrence registers. Area is the placed cell area including memories.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Loop (ps)
     - Record
   * - S1
     - all
     - synthesis
     - lane -52, front end -103, top +132 (estimate)
     -
     -
     -
     -
     - lane 4,411, front end 3,905, top 412 (cells only)
     - -52
     - ``synthesis_first.rst``
   * - P1
     - lane (8 PEs)
     - detailed placement
     - +16.1
     - 0
     - -6.8
     - not run
     - not run
     - not recorded
     - +24.5
     - ``placement_trial.rst``
   * - P2
     - lane (7 PEs)
     - detailed placement
     - +20.1
     - 0
     - -6.7
     - not run
     - not run
     - 6,336
     - +25.5
     - ``placement_trial.rst``
   * - P2
     - front end
     - detailed placement
     - +48.9
     - 0
     - -6.8
     - not run
     - not run
     - 16,084
     -
     - ``placement_trial.rst``
   * - P2
     - top
     - detailed placement
     - +218.4
     - 0
     - -7.2
     - not run
     - not run
     - 61,367
     -
     - ``placement_trial.rst``
   * - M1
     - top
     - mutants
     -
     -
     -
     -
     -
     -
     -
     - ``mutants_first.rst``
   * - R1
     - lane
     - GDS
     - +14.2
     - 0
     - +7.6 (FF)
     - 17 over adjusted capacity, none over real tracks
     - 0
     - 4,617 cells
     - +25.6
     - ``routing_first.rst``
   * - R1
     - front end
     - GDS
     - +58.8
     - 0
     - +9.4 (FF)
     - 680 over adjusted capacity, none over real tracks
     - 0
     - 5,128 cells
     -
     - ``routing_first.rst``
   * - R1
     - top
     - GDS
     - +75.3
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 726 cells
     -
     - ``routing_first.rst``
   * - L1
     - lane
     - sign-off
     - +30.4
     - 0
     - +5.3
     - 0
     - 0
     - 4,617 cells
     - +25.6 (flow)
     - ``signoff_lane.rst``
   * - L3
     - lane
     - sign-off, PASS
     - +28.2
     - 0
     - +14.1
     - 0
     - 0
     - 4,636 cells
     - +29.5 (flow)
     - ``signoff_lane.rst``
   * - L4
     - lane
     - sign-off, PASS
     - +27.3
     - 0
     - +13.1
     - 0
     - 0
     - 4,640 cells
     - +29.5 (flow)
     - ``signoff_lane.rst``
   * - F2
     - front end
     - sign-off
     - +81.5
     - 0
     - +12.2
     - 680 over adjusted capacity, none over real tracks
     - 0
     - 5,123 cells
     -
     - ``signoff_frontend.rst``
   * - T2
     - top
     - sign-off
     - +62.1 (flow)
     - 0
     - +17.5 (flow, FF)
     - 0
     - 0
     - 737 cells
     -
     - ``signoff_top.rst``

Hold slack before the clock tree is judged at the slow corner with ideal clocks only, so
the negative figures of the placement runs are not hold results; hold is repaired after
the tree at the fast corner, and the routed and sign-off rows give hold at FF. Cell
areas of the routed rows leave out memories, fill and taps. Sign-off rows give the
sign-off command's own figures.
