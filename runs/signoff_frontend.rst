Front-end sign-off
==================

The routed front end went through ``signoff run signoff/align_frontend.toml --record``
twice. The first run found ``west_ready`` with two drivers through a loop, so
equivalence and the RTL match failed on it: the port buffer added at the clock-tree
stage had taken a new net for the port and left the port's own name on the inner net.
The driver and the logic now move to the new net instead, and the final netlist is
proved equal to the RTL.

The second run::

    FAIL  grid         fail connected/VDD: 2000 pins and shapes are cut off: u_table.g_bank[1].u_bank.u_macro/VDD, ...
    FAIL  macros       fail supply/fakeram_256x128: 8 faults: u_table.g_bank[1].u_bank.u_macro/VSS does not reach the grid of VSS, ...
    FAIL  electrical   fail slew/func/SS: 2 pins over; worst rebuffer1590/A 0.3254 ns (at most 0.32)
    ERROR ir           error drop/VDD: VDD is not in one piece; see the check grid
    SIGNOFF FAIL align_frontend (not signed off): 24 passed; failed: macros, grid, ir, electrical

Everything else passed: slack at every corner and mode (setup +81.5 ps at SS, hold
+12.2 ps at FF), equivalence, RTL match, gate-level simulation, routing, DRC, LVS,
clocks, power (54.6 mW on the workload) and the bench with its mutants.

The grid fault comes from the floorplan. The pocket above the back-to-back table
memories has no rows, so its M1 and M2 rails are gone, and the partition's only
horizontal supply paths are rails. The band east of the pocket and the M5 straps that
cross memories 1, 2, 5 and 6 are then joined to nothing else. Two repairs were tried:
a 2.16 um strip of rows across the pocket under a placement blockage restored the path
but left the global route 30 edges short of tracks, and a 0.54 um strip stopped in
legalization on the taps beside it. A third attempt put one pair of M4 supply straps
along the gap between the memory rows, between the rails; the grid generator then
found the M2 rails beside the straps without a path up (a channel from y = 99.9 to
101.3 um on both sides of the pocket) and stopped. The next attempt is a floorplan in
which the pocket reaches a memory edge, or straps above M5 at the top over the front
end. The items stand in ``signoff/pending``.

Not run: the IR drop, which needs a grid in one piece.
