Timing models against flat timing
=================================

The top's models had never been compared with flat timing. ``make check-models`` now
times each revision both ways at SS, TT and FF in OpenSTA under the hand-off SDC of
``func`` mode (``BUFx4`` drivers, 5 fF loads, clocks propagated, the SDC's clock latencies
removed): a one-instance wrapper around the model, and the three hand-off netlists with
every level's parasitics. Each port bit gives its worst setup and hold slack, or its worst
maximum and minimum slack at an output, on both sides, which makes 424 arcs a corner, 4 of
them unconstrained on both sides (``scan_en`` and the reset holds). The bounds are 2 ps
optimistic and 5% of the window pessimistic (integration notes, Models against flat
timing). The runs were made on the working build of commit 1cda700's layouts, which are
the release 1.0 layouts byte for byte.

First run
---------

The models as release 1.0 wrote them, over the partitions' own models, missed the bound
on 74 hold arcs at every corner in both revisions. Everything else was within it.

.. list-table:: First run, base revision (ps, model minus flat)
   :header-rows: 1

   * - Corner
     - Worst optimistic
     - Worst pessimistic
     - Hold misses
   * - SS
     - +6.76, ``scan_in[16]`` hold
     - -8.06, ``scan_in[16]`` setup
     - 74
   * - TT
     - +6.13, ``west_data[21]`` hold
     - -6.86, ``west_data[21]`` setup
     - 74
   * - FF
     - +4.98, ``west_data[21]`` hold
     - -5.69, ``west_data[19]`` setup
     - 74

Slews and loads stayed inside the models' tables, and the clock latencies, the clock
driver and the derates were ruled out one by one in scratch runs. Two causes remained:

* **Partition models inside the top.** The top's model was written with the front end
  and the lanes as their own models, whose pins are lumped capacitances. Timing the top
  over the partitions' models against flat gave +6.64 ps on ``scan_in[16]`` hold, of
  which the top's model added 0.12 ps. Fix: the top's models are written from every
  level's netlist and parasitics (``flow/handoff_model.tcl``), the view flow's change in
  this release. ``scan_in[16]`` then reads +0.24 ps.
* **Long port nets.** 67 west-stream inputs and ``scan_in[19]`` to ``scan_in[21]`` have
  their pins beside the front end, where no row lies, so each port buffer stands east of
  the front end and the port net runs past it to the buffer (10 to 20 fF, 1.2 to
  2.0 kOhm; the ring inputs have at most 1 fF). The model gives the net as a pin
  capacitance, which slows the driver more than the net does. The error follows the
  net's resistance (correlation 0.97), and with ideal 60 ps ramps in place of the driver
  every west miss went away.

Layout fixes tried
------------------

Two changes to the top's port buffering were built and dropped, and the top's layout stays
as release 1.0 signed it off:

* A buffer at each input's pin where its first cell stood more than 20 um away added 14
  buffers elsewhere, but left the west inputs as they were: their first cell is the front
  end's pin, 2 um from the die's pin, and the buffer still found no row before the front
  end.
* No top buffer on an input that only reaches a partition's pin beside it took the west
  nets down to 2 um and the top's setup slack at SS from +82.2 to +106.6 ps (layout), but
  sign-off's electrical check failed it (67 ports meet logic with no buffer or pad), and
  hold at the top fell to +4.9 ps at sign-off.

A row strip between the front end and the die's edge would cure it, which changes the
floorplan and is left open.

Release 1.1 models
------------------

.. list-table:: Models written from every level's netlist and parasitics (ps, model minus flat)
   :header-rows: 1

   * - Arc
     - Most optimistic
     - Most pessimistic
   * - setup
     - +0.24, ``ring_rst_n`` at SS
     - -7.18, ``west_data[21]`` at SS
   * - hold
     - +6.42, ``west_data[21]`` at SS (listed); +1.83, ``scan_in[18]`` at FF otherwise
     - -0.93, ``ring_in_data[6]`` at TT
   * - clock to output, maximum
     - -0.12, ``ring_out_data[9]`` at FF
     - -1.12, ``east_data[56]`` at SS
   * - clock to output, minimum
     - +0.26, ``ring_out_valid`` at SS
     - -0.54, ``scan_out[19]`` at FF

Both revisions give the same extremes. 1,063 arcs over the three corners lie within the
bounds, and 209 hold arcs, at the west inputs and ``scan_in[19]`` to ``scan_in[21]``, are
listed misses in ``checks/model_misses.txt`` with their largest error (6.5 ps and 2.1 to
3.7 ps). The check fails on any other miss, on a listed arc beyond its figure, and on a
listed miss that no arc shows any more.

The model's clock-to-output and clock-tree arcs carry no derate, and its setup and hold
arcs do. Without the cell derate on the model instance, clock to output read 8 to 40 ps
optimistic, and without derates on either side, setup and hold read 4 to 45 ps
pessimistic. The reset ports'
arcs already subtract the clock insertion delay to their synchronizers, so a bound that
ignores the latency reads them 284 ps (``rst_n``) and 47 ps (``ring_rst_n``) optimistic at
SS. They are compared with the latency counted, and the as-written figures are printed
without a bound.

Release 1.2 models
------------------

The top of release 1.2 has a strip of rows between the front end and the die's west
edge, and no north pin over the front end (``west_strip.rst``), so every port's buffer
stands beside its pin. The hand-off also holds models of ``shift`` mode, compared in the
same way. In ``shift`` mode flat timing holds ``scan_en`` on the scan flip-flops' SE
pins (integration notes, Models against flat timing). The figures are from the hand-off
of the recording run (runs T9 and E7), base revision.

.. list-table:: Release 1.1 and release 1.2 models (ps, model minus flat, over SS, TT and FF)
   :header-rows: 1

   * - Arc
     - Release 1.1, ``func``
     - Release 1.2, ``func``
     - Release 1.2, ``shift``
   * - setup, most optimistic
     - +0.24, ``ring_rst_n``
     - +0.35, ``scan_in[3]``
     - +0.35, ``scan_in[3]``
   * - setup, most pessimistic
     - -7.18, ``west_data[21]``
     - -2.94, ``ring_in_data[7]``
     - -2.94, ``ring_in_data[7]``
   * - hold, most optimistic
     - +6.42, ``west_data[21]`` (listed)
     - +0.05, ``scan_in[0]``
     - +0.05, ``scan_in[0]``
   * - hold, most pessimistic
     - -0.93, ``ring_in_data[6]``
     - -0.93, ``ring_in_data[6]``
     - -0.93, ``ring_in_data[6]``
   * - clock to output, maximum
     - -0.12 to -1.12
     - -0.14 to -1.20
     - -0.14 to -1.20
   * - clock to output, minimum
     - +0.26 to -0.54
     - +0.28 to -0.49
     - +0.28 to -0.49
   * - within the bounds
     - 1,063 arcs, 209 listed misses
     - 1,272 arcs
     - 1,272 arcs

Every arc lies within its bound at every corner in both modes, and
``checks/model_misses.txt`` lists no miss. The ECO revision gives the same extremes but
one (setup at ``scan_in[3]``, +0.36 ps). The errors of the two modes differ by at most
0.004 ps on any arc, though the slacks differ with the shift period. The layout leaves
``scan_en`` free and the model writer does not act on its case analysis, so the two
models differ only in their library names and the clock's minimum period.

Not run then: the comparison with drivers other than ``BUFx4`` (see Other drivers and
loads below).

Release 1.3 models
------------------

With the memory clocks gated and every level laid out again, the release 1.3 run
compared 1,272 arcs a mode in each revision, and every one lies within its bound with no
listed miss: setup +0.41 to -3.08 ps, hold +0.06 to -0.88 ps, clock to output +0.26 to
-1.13 ps (``build/handoff/base/work/models/compare.tsv``; the ECO revision's table gives
the same figures).

Other drivers and loads
-----------------------

Run M1 (``make check-models-environments`` at commit 227c46c, on the views of the
release 1.4 run R15) compared the ``func``-mode models of all three parts at SS, TT and
FF with two other port environments, on copies of the hand-off SDC. Every arc lies within
its bound, with no listed miss:

.. list-table:: Extremes over the three corners, 1,272 arcs a part (model minus flat, ps)
   :header-rows: 1

   * - Part
     - ``BUFx2``, 20 fF: most optimistic
     - most pessimistic
     - ``BUFx12f``, 1 fF: most optimistic
     - most pessimistic
   * - base
     - +0.19
     - -2.28
     - +0.37
     - -2.97
   * - ECO revision
     - +0.19
     - -2.28
     - +0.37
     - -2.97
   * - 900 MHz grade
     - +0.21
     - -2.25
     - +0.32
     - -2.97

The most pessimistic arcs are setup at ``ring_in_data`` on ``ring_clk``, as with
``BUFx4`` and 5 fF. Not run: ``shift`` mode at these environments, and other drivers
and loads.

