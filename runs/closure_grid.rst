Front-end supply grid
=====================

Run F2 failed three checks on one cause::

    FAIL  grid         fail connected/VDD: 2000 pins and shapes are cut off: u_table.g_bank[1].u_bank.u_macro/VDD, ...
    FAIL  macros       fail supply/fakeram_256x128: 8 faults: u_table.g_bank[1].u_bank.u_macro/VSS does not reach the grid of VSS, ...
    ERROR ir           error drop/VDD: VDD is not in one piece; see the check grid

The front end's straps run upright on M5 and its rails are its only horizontal supply
paths. The pocket between the back-to-back memories has no rows, so the rails of the
band between the memory rows end on both sides of it, and the straps over memories 1, 2,
5 and 6 cross nothing but memories and the pocket. The layout tool's power grid check on
the floorplan showed three pieces of each net: the west part, the east part and the
column over the back-to-back memories.

Two fixes were tried in this round, after the three recorded in ``signoff_frontend.rst``.

* M4 bridges on every track between two rails, across the whole band at two heights
  (16 tracks) and then one track a net: the grid was one piece, but global routing
  stopped with 4 and then 16 gcell edges without a free track. The congested edges lie
  at the pocket's corners and where the bridges cross the band's rows, at the pin lanes'
  mouths.
* Rails carried across the pocket on M2 (``flow/pdn_bridge.tcl``): where a rail stops at
  an area without rows and goes on beyond it, with straps of its net crossing and no
  macro below, three rails of each net are continued at their own height with a via
  stack to each of the pocket's 12 straps. The first run left 144 ``Rect Only`` faults on
  M3, where the pads of the M2-M3 and M3-M4 vias form a cross; the script now adds the
  covering M3 rectangle, as the grid generator does at its own stacks, and the router
  then finished with 0 violations.

A rearrangement of the memories with three channels of rows and no back-to-back pair was
also tried. It has no pocket, but every route between the halves then runs over rows
through the band, and global routing ended 9,080 tracks over on 6,513 edges (against
about 1,100 over the adjusted capacity and none over the real one with the pocket), so
it was dropped.

.. list-table:: Front-end supply (sign-off)
   :header-rows: 1

   * - Item
     - F2
     - F3 (carried rails)
   * - grid, connected/VDD and VSS
     - 2,000 pins and shapes cut off
     - 0 cut off
   * - macros, supply of the memories
     - 8 faults
     - pass
   * - IR drop, VDD / VSS (limit 0.75%)
     - not computed
     - 0.241% / 0.356%

Run F3 then failed two smaller items, recorded in ``closure_slew.rst``. The derivation
of the carried rails is in the floorplan notes (Power grid).
