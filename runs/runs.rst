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

Hold slack before the clock tree is judged at the slow corner with ideal clocks only, so
the negative figures above are not yet hold results; hold is repaired after the tree at
the fast corner.
