Lane sign-off
=============

The routed lane went through ``signoff run signoff/align_lane.toml`` three times.

The first whole run failed equivalence, RTL match, gate-level simulation, power and IR
drop on one output::

    FAIL  equiv        fail outputs: 1 of 35 outputs differ from the synthesised netlist: res_data[31]
    FAIL  gatesim      fail final/test=workload: ... BENCH FAIL east_valid 1 with halves 00000000 09d40000

The last flip-flop of scan chain 3 also drives ``res_data[31]`` through an inverter.
The clock-tree stage put the port buffer of ``scan_out[3]`` on that shared net, so the
inverter hung behind the buffer, and the reordering of the chains by clock leaf then
moved the buffer's input, with the inverter, to another register. The port buffer of a
scan output now drives the port alone (commit of "Give each scan output a buffer that
drives the port alone"), and the flow's own equivalence run on the final netlist then
proved it equal to the RTL.

The second run passed everything but hold at FF, 3.2 ps short at the input path from
``scan_in[0]`` to the first flip-flop of chain 0, where sign-off read 6.5 ps less than
the flow. The hold margin of the repairs went from 5 to 12 ps, and the routed repair now
also runs while hold is inside that margin. The third run passed::

    SIGNOFF PASS align_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
   * - setup slack, SS (ps)
     - +30.4
     - +28.2
   * - hold slack, FF (ps)
     - +5.3 (flow), failed scan_in[0] later at -3.2
     - +14.1
   * - loop slack in the flow, SS (ps)
     - +25.6
     - +29.5
   * - clock skew, latency (ps)
     - not recorded
     - 20.8, 188.8
   * - IR drop
     - not run (workload failed)
     - 0.14% (1.0 mV)
   * - power on the workload
     - not run
     - 19.05 mW
   * - mutants caught
     - 24 of 30, 18 of 20 control
     - 30 of 30, 18 of 20 control
   * - cells placed, utilization
     - 29,353, 66%
     - 29,582, 66%

The lane was rebuilt once more after the scan-output buffer kept the port's own net
name (the front end needed it), and a fourth run on that GDS passed again with setup
+27.3 ps at SS and hold +13.1 ps at FF. The figures of that run are in
``runs/signoff.csv``. The DR-09 reserve for the
ECO's rounding is about 30 ps on each correction of the loop; the loop keeps +29.5 ps
in the flow's last report, so the reserve is met only to within a picosecond and stays
open for the ECO run.
