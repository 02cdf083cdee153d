Trial placement
===============

Runs P1 and P2 took each level through floorplan, power grid, scan-flop swap, global
placement, scan stitching, spares, repair and detailed placement, timed at SS with the
scan flops, clock gates, 5% derates (10% on the memories) and 35 ps uncertainty in, the
clock still ideal. P1 was the lane at 8 PEs on the flow as it was being written; P2 is
every level at 7 PEs on the flow of commit f3bb063.

::

    lane (P2)       wns 20.1   tns 0.0   hold_wns -6.7   loop_wns 25.5
    front end (P2)  wns 48.9   tns 0.0   hold_wns -6.8
    top (P2)        wns 218.4  tns 0.0   hold_wns -7.2

Worst lane path in P2: ``g_pe[1].u_pe.u_emission.magnitude_q[18]`` at +20 ps, then
``u_reducer.one_correction_q[13]`` at +24 ps. Worst loop path:
``g_pe[0].u_pe.u_recurrence.result[5]`` to ``g_pe[2].u_pe.u_recurrence.difference_q``
at +25.5 ps. The front end's worst is the normalizer's ``scaled`` register at +49 ps.

Every level meets the target of placed WNS no worse than -59 ps. Starting utilization
was 51.9% in the lane and 51.7% in the front end; placed utilization, after scan, taps,
spares and repair, is 65% and 79%. A trial global route of the front end showed 11% of
its area above what detailed routing can fill, with no edge short of tracks, so the
front end is the first level to watch at routing. The top's east strip is 68 um wide
and mostly empty, because the 2:1 outline holds once the lanes shrank to 7 PEs.

Not run: clock tree, routing and hold at the fast corner.
