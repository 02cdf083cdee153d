Runs
====

Each run that decided something has a record in this folder. The stage and corner at
which a column is read depend on the kind of run:

.. list-table::
   :header-rows: 1

   * - Column
     - Synthesis (S)
     - Placement (P)
     - Routing (R)
     - Sign-off (L, F, T)
   * - WNS, TNS
     - setup at SS, ideal clocks and wire loads by fan-out, before repair
     - setup at SS after detailed placement, ideal clocks
     - setup at SS after detailed routing, propagated clocks and extracted parasitics
     - setup from the sign-off command, worst over its corners and modes (SS)
   * - Hold
     - not reported
     - hold at SS after detailed placement, ideal clocks
     - hold at FF, same report as the setup
     - hold from the sign-off command, worst over its corners and modes (FF)
   * - Overflow
     - not run
     - not run
     - global routing
     - global routing of the layout that was signed off
   * - DRC
     - not run
     - not run
     - violations left by detailed routing
     - violations in the sign-off command's DRC
   * - Area
     - cell area, memories left out
     - placed cell area, memories included
     - cell area, memories, fill and taps left out
     - as routing, from the sign-off command
   * - Loop
     - as the setup, with 60 ps held back on the loop registers
     - as the setup
     - as the setup
     - setup at SS in the flow's final report of the same layout

The loop is the worst setup slack on paths into and out of the PE recurrence
registers. Only the lane holds PEs, so front-end and top rows have no loop figure.
Hold before the clock tree is not a hold result, because the clocks are still ideal,
and hold is repaired after the tree at FF. The sign-off command reports no loop slack.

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
     - no PEs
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
     - no PEs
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
     - not run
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
     - no PEs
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
     - no PEs
     - ``routing_first.rst``
   * - L1
     - lane
     - sign-off
     - +30.4
     - 0
     - +5.3 (flow)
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
     - +34.0 (flow)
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
     - no PEs
     - ``signoff_frontend.rst``
   * - T2
     - top
     - sign-off
     - +103.2
     - 0
     - +17.3
     - 0
     - 0
     - 737 cells
     - no PEs
     - ``signoff_top.rst``
   * - F3
     - front end
     - sign-off
     - +71.8
     - 0
     - +12.8
     - none over real tracks (adjusted figure not kept)
     - 0
     - 5,149 cells
     - no PEs
     - ``closure_grid.rst``, ``closure_slew.rst``
   * - L6
     - lane
     - sign-off
     - +30.0
     - 0
     - +14.1
     - 7 over adjusted capacity, none over real tracks
     - 0
     - 4,640 cells
     - +26.5 (flow, no reserve)
     - ``loop_reserve.rst``
   * - F4
     - front end
     - sign-off
     - +71.8
     - 0
     - +12.8
     - 1,050 over adjusted capacity, none over real tracks
     - 0
     - 5,151 cells
     - no PEs
     - ``closure_slew.rst``
   * - T3
     - top
     - sign-off
     - +117.6
     - 0
     - +14.1
     - 31 over adjusted capacity, none over real tracks
     - 0
     - 697 cells
     - no PEs
     - ``closure_slew.rst``
   * - E1
     - ECO lane
     - sign-off
     - +19.9
     - 0
     - +14.1
     - ECO routing, 301 nets
     - 0
     - 4,659 cells
     - +7.0 (flow)
     - ``eco_round.rst``
   * - E2
     - ECO top
     - sign-off
     - +117.6
     - 0
     - +14.1
     - base's layout
     - 0
     - 697 cells
     - no PEs
     - ``eco_round.rst``
   * - L7
     - lane
     - release sign-off
     - +30.0
     - 0
     - +14.1
     - as L6 (same DEF)
     - 0
     - 4,640 cells
     - +26.5 (flow, no reserve)
     - ``release.rst``
   * - F5
     - front end
     - release sign-off
     - +71.8
     - 0
     - +12.8
     - as F4 (same DEF)
     - 0
     - 5,151 cells
     - no PEs
     - ``release.rst``
   * - T4
     - top
     - release sign-off
     - +110.0
     - 0
     - +12.4
     - none over real tracks
     - 0
     - 698 cells
     - no PEs
     - ``release.rst``
   * - E3
     - ECO lane
     - release sign-off
     - +19.9
     - 0
     - +14.1
     - as E1 (same DEF)
     - 0
     - 4,659 cells
     - +7.0 (flow)
     - ``release.rst``
   * - E4
     - ECO top
     - release sign-off
     - +110.0
     - 0
     - +12.4
     - T4's layout
     - 0
     - 698 cells
     - no PEs
     - ``release.rst``
   * - T5
     - top, buffer at each input pin whose first cell is over 20 um away
     - routing
     - +78.7
     - 0
     - +13.1
     - none over real tracks
     - 0
     - not read
     - no PEs
     - ``model_compare.rst``
   * - T6
     - top, no buffer on inputs that reach only a partition's pin beside them
     - sign-off of timing alone (``--only timing``)
     - +141.3
     - 0
     - +4.9
     - not read
     - not run
     - not read
     - no PEs
     - ``model_compare.rst``
   * - L8
     - lane
     - release 1.1 sign-off
     - +30.0
     - 0
     - +14.1
     - as L6 (same DEF)
     - 0
     - 4,640 cells
     - +26.5 (flow, no reserve)
     - ``release.rst``
   * - F6
     - front end
     - release 1.1 sign-off
     - +71.8
     - 0
     - +12.8
     - as F4 (same DEF)
     - 0
     - 5,151 cells
     - no PEs
     - ``release.rst``
   * - T7
     - top
     - release 1.1 sign-off
     - +110.0
     - 0
     - +12.4
     - as T4 (same DEF)
     - 0
     - 698 cells
     - no PEs
     - ``release.rst``
   * - E5
     - ECO lane
     - release 1.1 sign-off
     - +19.9
     - 0
     - +14.1
     - as E1 (same DEF)
     - 0
     - 4,659 cells
     - +7.0 (flow), +19.9 (sign-off)
     - ``release.rst``
   * - E6
     - ECO top
     - release 1.1 sign-off
     - +110.0
     - 0
     - +12.4
     - T4's layout
     - 0
     - 698 cells
     - no PEs
     - ``release.rst``
   * - T8
     - top with the west strip, input buffers at their pins
     - routing (working build)
     - +109.3
     - 0
     - +16.8
     - none over real tracks
     - 0
     - not read
     - no PEs
     - ``west_strip.rst``
   * - T9
     - top
     - sign-off, recording run
     - +145.7
     - 0
     - +16.6
     - as T8 (same DEF)
     - 0
     - 697.2 um2
     - no PEs
     - ``west_strip.rst``
   * - E7
     - ECO top
     - sign-off, recording run
     - +145.7
     - 0
     - +16.6
     - T8's layout
     - 0
     - 697.2 um2
     - no PEs
     - ``west_strip.rst``
   * - T10
     - top
     - release 1.2 sign-off
     - +145.7
     - 0
     - +16.6
     - as T8 (same DEF)
     - 0
     - 697.2 um2
     - no PEs
     - ``release.rst``
   * - E8
     - ECO top
     - release 1.2 sign-off
     - +145.7
     - 0
     - +16.6
     - T8's layout
     - 0
     - 697.2 um2
     - no PEs
     - ``release.rst``
   * - L9
     - lane
     - sign-off, memory gates, spares at the fan-in centre
     - +34.4
     - 0
     - +13.9
     - 43 edges over adjusted capacity, none over real tracks
     - 0
     - 4,657.8 um2
     - +83.3 (layout, no reserve)
     - ``memory_gating.rst``
   * - E9
     - ECO lane
     - routing, ECO on L9
     - -78.5
     - -2,397.1
     - +14.6
     - as L9
     - 0
     - 4,677.0 um2
     - -78.5 (layout)
     - ``loop_reserve.rst``
   * - F7
     - front end
     - global route, memory gates, one repair round
     - -112.9
     - -376.5
     - +12.4
     - 2,293 tracks over adjusted capacity, 1 edge over real tracks
     - not run
     - 5,120.2 um2
     - no PEs
     - ``memory_gating.rst``
   * - F8
     - front end
     - sign-off, repair repeated on global routes
     - +74.0
     - 0
     - +12.6
     - as F7
     - 0
     - 5,156.1 um2
     - no PEs
     - ``memory_gating.rst``
   * - L10
     - lane
     - sign-off, spares at the corrections' drivers
     - +34.0
     - 0
     - +14.1
     - 27 edges over adjusted capacity, none over real tracks
     - 0
     - 4,633.3 um2
     - +93.1 (layout, no reserve)
     - ``loop_reserve.rst``
   * - E10
     - ECO lane
     - sign-off timing, ECO on L10
     - +8.4
     - 0
     - +14.1
     - as L10
     - 0
     - not recorded
     - -4.2 (layout)
     - ``loop_reserve.rst``
   * - T11
     - top
     - sign-off, first recording run
     - +94.7
     - 0
     - +12.1
     - none
     - 0
     - 678.4 um2
     - no PEs
     - ``memory_gating.rst``
   * - E11
     - ECO top
     - sign-off, first recording run, failed
     - -4.2 (minimum period of the ECO lane's model)
     - -16.9
     - +12.1
     - T11's layout
     - 0
     - 678.4 um2
     - no PEs
     - ``loop_reserve.rst``
   * - L11
     - lane
     - sign-off, reserve sized by the measured cost
     - +41.1
     - 0
     - +14.0
     - 34 edges over adjusted capacity, none over real tracks
     - 0
     - 4,635.4 um2
     - +163.0 (layout, no reserve)
     - ``loop_reserve.rst``
   * - E12
     - ECO lane
     - sign-off, ECO on L11, recording run
     - +41.0
     - 0
     - +14.0
     - as L11
     - 0
     - 4,654.7 um2
     - +47.2 (layout)
     - ``loop_reserve.rst``
   * - T12
     - top
     - sign-off, recording run
     - +100.6
     - 0
     - +11.6
     - none
     - 0
     - 699.4 um2
     - no PEs
     - ``memory_gating.rst``
   * - E13
     - ECO top
     - sign-off, recording run
     - +100.6
     - 0
     - +11.6
     - T12's layout
     - 0
     - 699.4 um2
     - no PEs
     - ``memory_gating.rst``
   * - L12
     - lane
     - release 1.3 sign-off
     - +41.1
     - 0
     - +14.0
     - as L11 (same DEF)
     - 0
     - 4,635.4 um2
     - +163.0 (layout, no reserve)
     - ``release.rst``
   * - F9
     - front end
     - release 1.3 sign-off
     - +74.0
     - 0
     - +12.6
     - as F8 (same DEF)
     - 0
     - 5,156.1 um2
     - no PEs
     - ``release.rst``
   * - T13
     - top
     - release 1.3 sign-off
     - +100.6
     - 0
     - +11.6
     - as T12 (same DEF)
     - 0
     - 699.4 um2
     - no PEs
     - ``release.rst``
   * - E14
     - ECO lane
     - release 1.3 sign-off
     - +41.0
     - 0
     - +14.0
     - as L11
     - 0
     - 4,654.7 um2
     - +47.2 (layout)
     - ``release.rst``
   * - E15
     - ECO top
     - release 1.3 sign-off
     - +100.6
     - 0
     - +11.6
     - T12's layout
     - 0
     - 699.4 um2
     - no PEs
     - ``release.rst``
   * - G1
     - grade lane
     - routing, pins placed anew (97 of 113 moved)
     - +27.2
     - 0
     - +14.2
     - not kept
     - 0
     - not kept
     - not kept
     - ``speed_grade_900.rst``
   * - G2
     - grade front end
     - global route, pins placed anew; stopped at the slack floor
     - -368.9
     - not kept
     - +12.5
     - not kept
     - not reached
     - not kept
     - no PEs
     - ``speed_grade_900.rst``
   * - G3
     - grade front end
     - global route, 850 MHz pins; stopped at the slack floor after -242.7, -29.2, -25.3, -165.6
     - -165.6
     - -618.5
     - +13.1
     - 1,502 tracks after the first route
     - not reached
     - 5,194.0 um2
     - no PEs
     - ``speed_grade_900.rst``
   * - G4
     - grade front end
     - routing, table selects by channel in the band
     - +80.0
     - 0
     - +12.2
     - not kept
     - 0
     - not kept
     - no PEs
     - ``speed_grade_900.rst``
   * - G4S
     - grade front end
     - sign-off of G4
     - +82.4
     - 0
     - +14.3
     - as G4
     - 0
     - not kept
     - no PEs
     - ``speed_grade_900.rst``
   * - G5
     - grade front end
     - routing, scan sweep by quadrants
     - +75.0
     - 0
     - +14.6
     - 23 tracks after the first route (2,677 in release 1.3)
     - 0
     - 5,083.7 um2
     - no PEs
     - ``speed_grade_900.rst``
   * - G6
     - grade lane
     - routing, 850 MHz pins
     - +26.1
     - 0
     - +14.7
     - not kept
     - 0
     - 4,652.9 um2
     - +27.4
     - ``speed_grade_900.rst``
   * - G7
     - grade top
     - routing on G4's front end
     - +45.6
     - 0
     - +12.7
     - not kept
     - 0
     - not kept
     - no PEs
     - ``speed_grade_900.rst``
   * - G8
     - grade top
     - routing on G5's front end
     - +137.1
     - 0
     - +15.3
     - not kept
     - 0
     - 706.7 um2
     - no PEs
     - ``speed_grade_900.rst``
   * - X1
     - truncating lane at 1.111 ns
     - routing, the base's correction in the grade's RTL (rounding cost)
     - +34.3
     - 0
     - +14.6
     - not kept
     - 0
     - 4,699.7 um2
     - +39.1
     - ``speed_grade_900.rst``
   * - G9
     - grade lane
     - sign-off of G6, recorded
     - +37.4
     - 0
     - +14.3
     - as G6
     - 0
     - 4,652.9 um2
     - +27.4 (layout)
     - ``speed_grade_900.rst``
   * - G10
     - grade front end
     - sign-off of G5, recorded
     - +82.4
     - 0
     - +14.3
     - as G5
     - 0
     - 5,083.7 um2
     - no PEs
     - ``speed_grade_900.rst``
   * - G11
     - grade top
     - sign-off of G8, recorded (superseded by G13)
     - +179.8
     - 0
     - +15.3
     - as G8
     - 0
     - 706.7 um2
     - no PEs
     - ``speed_grade_900.rst``
   * - G12
     - grade top
     - routing, clock root beside its pin
     - +137.9
     - 0
     - +15.1
     - not kept
     - 0
     - not kept
     - no PEs
     - ``speed_grade_900.rst``
   * - G13
     - grade top
     - sign-off of G12, recorded
     - +180.0
     - 0
     - +15.0
     - as G12
     - 0
     - 708.1 um2
     - no PEs
     - ``speed_grade_900.rst``
   * - R14
     - all eight levels
     - release run of d03719e: SIGNOFF PASS at every level, own port-net check failed on the grade top's clk (20.85 um)
     - see ``release.rst``
     - 0
     - see ``release.rst``
     - as the layouts
     - 0
     - as the layouts
     - as the layouts
     - ``speed_grade_900.rst``, ``release.rst``
   * - R15
     - all eight levels
     - release run of 7c838c5 (release 1.4): SIGNOFF PASS at every level, every own check passed
     - see ``release.rst``
     - 0
     - see ``release.rst``
     - as the layouts
     - 0
     - as the layouts
     - as the layouts
     - ``release.rst``
   * - IR1
     - both tops
     - sign-off's ``ir`` item alone on R15's layouts, fed from bumps at 50 um (``make ir-bumps``): one point a bump 2.79 to 3.24%, missed; 16 um pad 1.64 to 1.94%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - no PEs
     - ``ir_bumps.rst``
   * - M1
     - all three parts' tops
     - models against flat timing in func mode at SS, TT and FF with BUFx2 / 20 fF and BUFx12f / 1 fF on R15's views (``make check-models-environments``): every arc within its bound
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - no PEs
     - ``model_compare.rst``
   * - IR2
     - base top
     - sign-off's ``ir`` item at 108 of 162 bump phases on R15's layouts (``make ir-bumps`` at c7fd449), stopped to free the machine: 1.42 to 6.88%, over the top's 2.25%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - no PEs
     - ``ir_bumps.rst``
   * - G1
     - base top
     - first grid revision (10 um M9 straps, M8 straps added): sign-off's grid, routing, lvs, frozen and placement items pass, drc fails M9.W.5 (33 markers)
     - not run
     - not run
     - not run
     - as R15
     - 33
     - as R15
     - no PEs
     - ``ir_bumps.rst``
   * - D1
     - both tops
     - drop maps of trial grids, 1.6 um source squares: 10 um M9 0.94% (20 phases), final shapes 1.958% (base) and 1.972% (grade) over all phases
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - no PEs
     - ``ir_bumps.rst``
   * - D2
     - both tops
     - drop maps of the final grid over all 162 phases each, source squares as wide as the strap: worst 1.837% (base), 1.849% (grade) at VDD bumps x = 48.7, y = 12.5 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - no PEs
     - ``ir_bumps.rst``
   * - V1
     - both tops
     - sign-off's ``ir`` item at the six worst phases of D2: 1.839% (base), 1.852% (grade)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - no PEs
     - ``ir_bumps.rst``
   * - D3, D4
     - base top
     - ``make ir-map`` at the worst phase before (6.86%) and after (1.84%) the revision, with the pictures
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - no PEs
     - ``ir_bumps.rst``
   * - R16
     - all eight levels
     - release 1.5 candidate, clean clone of 9ed321c: SIGNOFF PASS at every level with the release bars, tops' ir at the bumps' worst phase 1.839% (base, ECO) and 1.852% (grade); every own check passed but check-signal-pins, whose target fault 393ebdf fixed; bump sweep of both revised tops in ``ir_bumps.rst``
     - see ``release.rst``
     - 0
     - see ``release.rst``
     - as the layouts
     - 0
     - as the layouts
     - as the layouts
     - ``release.rst``
   * - R17
     - all eight levels
     - release 1.5 run, clean clone of 1813ed1: SIGNOFF PASS with the release bars at align_lane, align_frontend, align_cluster and align_lane_eco, then lost at align_cluster_eco when the machine ran out of memory
     - as R16
     - 0
     - as R16
     - as R16
     - 0
     - as R16
     - as R16
     - ``release.rst``
   * - H1
     - top RTL
     - reset handshake bench before and after the ring hold: the planted power-up starts, the write cut by both resets and the core reset across a read's acknowledge fail before and pass after
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - no PEs
     - ``ring_handshake.rst``
   * - T14
     - top
     - sign-off of the repaired top's first layout with its revised grid (ring hold, chains by clock), SIGNOFF PASS; its pin placer had moved 73 signal pins, which the signal pin check failed
     - +65.5
     - 0
     - +17.0
     - 0
     - 0
     - 684.5 um2
     - no PEs
     - ``ring_handshake.rst``
   * - E16
     - ECO top
     - sign-off of T14's layout with the ECO lane, SIGNOFF PASS, pins as T14
     - +65.5
     - 0
     - +17.0
     - 0
     - 0
     - 684.5 um2
     - no PEs
     - ``ring_handshake.rst``
   * - G14
     - grade top
     - sign-off of the grade's repaired top with its revised grid, SIGNOFF PASS, pins as T14
     - +122.2
     - 0
     - +14.0
     - 0
     - 0
     - 718.9 um2
     - no PEs
     - ``ring_handshake.rst``
   * - T15
     - top
     - the repaired top laid out again with every signal pin at its release 1.4 place, SIGNOFF PASS (``--record``)
     - +56.6
     - 0
     - +16.4
     - 0
     - 0
     - 684.6 um2
     - no PEs
     - ``ring_handshake.rst``
   * - E17
     - ECO top
     - sign-off of T15's layout with the ECO lane, SIGNOFF PASS (``--record``)
     - +56.6
     - 0
     - +16.4
     - 0
     - 0
     - 684.6 um2
     - no PEs
     - ``ring_handshake.rst``
   * - G15
     - grade top
     - the grade's repaired top with its released pins, SIGNOFF PASS (``--record``)
     - +147.4
     - 0
     - +11.9
     - 0
     - 0
     - 690.5 um2
     - no PEs
     - ``ring_handshake.rst``
   * - R18
     - all eight levels
     - release 1.5, clean clone of a079c25: SIGNOFF PASS at every level with the release bars and the figures of T15, E17 and G15; every own check passed, the tops' checksums reproduced; bump sweep of the repaired tops at all 324 phases, worst 1.839% (base) and 1.851% (grade)
     - see ``release.rst``
     - 0
     - see ``release.rst``
     - as the layouts
     - 0
     - as the layouts
     - as the layouts
     - ``release.rst``

L1's hold is the flow's figure, as its record gives it. L4's loop figure is read from
the flow's final report of the layout that L4 signed off (the checksum of its DEF
matches the one in the sign-off report). The lane record still gives +29.5 ps there,
which is the figure of the L3 layout. The placement record gives figures for P2 only,
so the P1 row has no record behind it.
