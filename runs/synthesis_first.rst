First synthesis and the PE count
================================

Run S1 synthesized every level at SS from the complete RTL, with the lane first at 8
PEs, and then the lane from copies of the package at 6, 7 and 8 PEs. The figures are
in the constraints document (Synthesis results), from the tree of commit a066ec9.

.. list-table::
   :header-rows: 1

   * - ``NUM_PE``
     - Cells
     - Flip-flops
     - Against 27,000
   * - 6
     - 24,018
     - 5,070
     - -11.0%
   * - 7
     - 26,852
     - 5,642
     - -0.5%
   * - 8
     - 30,026
     - 6,214
     - +11.2%

Seven PEs come nearest the lane estimate, so ``NUM_PE`` became 7 (commit 4ea43f9) and a
window spans 21 positions. The front end came out at 23,444 cells against 18,000,
mostly the four window buffers of about 2,100 flip-flops each that keep four lanes fed.
The top came out at 2,768 against 8,000.

The worst paths of the synthesis estimate were the lane's S3 (-52 ps with 60 ps held
back on the loop registers), the emission square and multiply (-49 ps), the reducer's
la2 (-49 ps) and the front end's normalizer multiply (-103 ps, one reciprocal bit on 49
loads). The normalizer was split into four stages before the run was repeated.

Rounding variant (DR-09)
------------------------

The ECO's round-to-nearest correction (``eco/round_nearest.patch``) was synthesized
once. Alone and built for speed, the truncating correction takes 114 ps and the
rounding one 143 ps, about 30 ps more in each of S2 and S3. The lane is therefore
synthesized with 60 ps held back on the PE loop registers, twice that delay. The loop's
slack after placement (P2) is +25.5 ps on top of the 60 ps held back in synthesis,
which the layout does not hold back, so the reserve at placement is 25.5 ps, short of
the 30 ps that the rounding needs. This stays open for the closure runs.
