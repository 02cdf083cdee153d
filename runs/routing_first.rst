First routing pass
==================

Run R1 took every level from placement to GDS: clock tree, setup and hold repair at SS
and FF, global and detailed routing, fill, and the partitions' views. Three faults
stopped the first attempts.

* The router found no access point on 326 memory pins of the lane (and 222 at the top).
  M4 tracks lie at 0.012 + n x 0.048 um and the memories stood at y = 0.54 um. The
  floorplan now places every memory where its pins meet the track grid (0.576 um), and
  the partitions at the top on a 2.16 um grid.
* The front end's global route ended about 10,800 tracks over, in the band between its
  memory rows and at the mouths of the memories' pin channels. The band above the
  back-to-back memories (a pocket) and a strip in front of every memory pin edge now
  carry no rows, counted in the 52% rule, which widens the front end to 126.144 um. The
  chains are reordered by clock leaf after the tree, which cut hold buffers at the tree
  from 5,780 to about 580. Overflow fell to 680 tracks over the adjusted capacity, none
  over real tracks.
* The top's ``scan_out[21]`` ends on a ``ring_clk`` flip-flop and was timed under the
  1.176 ns bound between the clocks; it is now timed on ``ring_clk``.

::

    lane       ss setup_wns 14.2  hold_wns 22.2   ff hold_wns 7.6   loop setup_wns 25.6
    front end  ss setup_wns 58.8  hold_wns 26.8   ff hold_wns 9.4
    top        ss setup_wns 75.3                  ff hold_wns 10.9

Detailed routing left no violation at any level. Not run in R1: the whole sign-off
(see the sign-off records), DRC and LVS decks outside the sign-off command.

The front end's pocket was later found to split its power grid: with no rows there, no
rail joins the band east of the pocket, or the middle memories' straps, to the rest of
the grid. Keeping a strip of rows across the pocket under a placement blockage restored
the path but left the global route 30 edges short of tracks (2.16 um strip), and a
0.54 um strip stopped in legalization on the taps beside it. Both were set aside, and
the grid split stands in ``signoff/pending``.
