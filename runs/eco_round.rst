Rounding ECO
============

The ECO revision rounds both loop corrections of every PE to nearest
(``eco/round_nearest.patch``). It is made by ``flow/eco_round.tcl`` on the base's routed
lane (``build/align_lane/route/6_final.odb``), and the top keeps the base's layout and
reads the ECO lane's views. ``make eco`` runs it, then the base's finishing stage, the
GDS, the views and the top's GDS.

Rounding adds bit 4 of the product to the dropped part, so each correction loses one
where that bit is set and the distance is below 512. The script finds every PE by the
names that the base keeps (``near``, ``far_distance``, ``near_correction``,
``far_correction`` and bit 4 of both products), moves each old correction bit to a net
of its own and drives the named net with the decremented bit: an inverter and a NAND
form the inverted borrow, OR gates of the lower bits and an XNOR give each bit. Spares
of the PE are taken first. Unchanged cells are locked while the new ones are legalized.
The product bit had no reader in the base, so the gates that compute it alone and the
spares on the path take the SLVT cell of the same footprint. A setup repair by sizes
alone follows, then the touched nets are routed again.

.. list-table:: Changes in the ECO lane (``build/align_lane_eco/route/reports/eco_changes.rpt``)
   :header-rows: 1

   * - Kind
     - Count
     - Cells
   * - spares used
     - 35
     - 14 ``NAND2x1``, 14 ``INVx2`` and 7 ``XNOR2x1``, 5 of the 11 spares of each PE,
       swapped from RVT to SLVT
   * - cells added
     - 147
     - 77 XNOR (``eco_pe*_*_bit*``), which with the 7 spare XNORs give the 84 corrected
       bits, and 70 OR2 to OR5 (``eco_pe*_*_borrow*``), sized by the repair
   * - cells resized
     - 37
     - the 35 spares and 2 full adders that compute a product bit alone
   * - cells moved
     - 0
     -
   * - nets routed again
     - 301 in the script, 307 by sign-off's count
     - the old and new correction bits, the sign and product nets and the spares' tie
       nets

.. list-table:: Lane before and after (sign-off, runs L6 and E1)
   :header-rows: 1

   * - Figure
     - Base (L6)
     - ECO (E1)
   * - setup slack at SS
     - +30.0 ps
     - +19.9 ps
   * - hold slack at FF
     - +14.1 ps
     - +14.1 ps
   * - loop paths, layout figure at SS
     - +89.2 ps into ``result`` and ``stored``, +129.3 ps into ``near_correction_q``
     - +16.0 ps and +7.0 ps
   * - IR drop
     - 0.135%
     - 0.135%
   * - power on the workload
     - 19.1 mW
     - 19.1 mW
   * - cells added plus moved (goal at most 400)
     -
     - 147

Sign-off's run E1 of ``signoff/align_lane_eco.toml`` passed every check: its frozen
table found no change to the clock tree, the pins or the outline against the base's
DEF, its equivalence proved the routed netlist equal to the patched RTL's synthesis and
its RTL check to the patched RTL, and the testbench with the rounding model passed on
the RTL and on the netlist. ``make equiv-align_lane_eco`` proved the routed netlist
equal to the patched RTL independently, and ``make check-eco-frozen`` found the memories
and the supply wiring unchanged.

The loop figures above are the layout's, which are pessimistic on these paths.
Sign-off's extraction gives the ECO lane's worst loop path (``difference_q[101]`` to
``near_correction_q[5]`` of PE 5) +19.9 ps, and the layout's +7.0 ps. Of the 12.9 ps,
12.1 ps come from the layout's extraction and 0.8 ps from its timer
(``runs/correlation.rst``). Flat timing of the ECO top kept +7.8 ps at SS on the same
path inside ``u_lane0``, because it read each partition's layout extraction. It is not
a top-level path: the top's clock arrival and the lane's boundary play no part in it.
On sign-off's parasitics, which flat timing now reads, it keeps +19.9 ps.
