Layout and sign-off timing
==========================

The layout's final report read 10 to 13 ps less setup slack than sign-off on the same
lanes: +19.9 against +30.0 ps on the base lane (L7), and +7.0 against +19.9 ps on the ECO
lane (E1), whose rounding ECO had been judged on the layout figure. Both reports time the
same netlist with the same constraints, so the worst path of each lane was timed again
four ways on the release build (commit 1cda700, run L7 and E1 databases): the layout
timer and OpenSTA, each with the layout's own extraction (``route/6_final.spef``) and
with sign-off's (``parasitics/SS.spef`` of the sign-off run).

.. list-table:: Setup slack at SS of each lane's worst path (ps)
   :header-rows: 1

   * - Path
     - Layout timer, layout extraction
     - Layout timer, sign-off extraction
     - OpenSTA, layout extraction
     - OpenSTA, sign-off extraction
     - Sign-off
   * - base lane, ``inverse_sigma_q[2]`` to ``magnitude_q[19]`` of PE 3
     - +19.9
     - +25.4
     - +24.7
     - +30.1
     - +30.0 (``magnitude_q[18]``), +30.1
   * - ECO lane, ``difference_q[101]`` to ``near_correction_q[5]`` of PE 5
     - +7.0
     - +19.1
     - +7.8
     - +19.9
     - +19.9

OpenSTA with sign-off's extraction gives sign-off's figure exactly, so the gap has two
causes and no third.

* **Extraction**: 5.4 ps on the base path and 12.1 ps on the ECO path. The layout's
  extraction reads the same rules file but gives 10.2% more capacitance over the base
  lane's 32,943 nets (31,502 against 28,590 fF; median net +15%, tenth and ninetieth
  percentiles +7% and +38%) and 1.9% less resistance. The extraction options for
  coupling reach, context depth and coupling threshold, and the via resistances that
  sign-off sets, change none of its figures. On the ECO path the extra delay lies in the
  data path (11.3 ps over 1,074 ps) and the launch clock (2.1 ps); the capture clock
  gives 1.2 ps back.
* **Timer**: 4.6 ps on the base path, all in one cell. The layout timer gives the
  ``OA33x2`` arc from A1 to Y 45.4 ps, where OpenSTA gives 41.0 ps at the same input
  slew (27.2 ps) and load (1.55 fF). Every other stage agrees within 0.3 ps. On the ECO
  path the timers differ by 0.8 ps.

Clock latency, uncertainty (35 ps), derates (5%) and reconvergence pessimism are the
same in both reports, since both read ``constraints/align_lane.sdc`` and the same clock
tree. The loop reserve plays no part: the ECO lane's stages run without it, and on the
base lane it adds setup uncertainty only on the correction registers, which the worst
path does not reach. Flat timing of the ECO top (+7.8 ps at SS) reports the same ECO
lane path inside ``u_lane0``, because it read the layout's extraction of each
partition; with sign-off's extraction that path has +19.9 ps. The top's clock arrival
and the lane's boundary play no part in it. Flat timing now reads each level's netlist
and parasitics from its sign-off run, as sign-off's own notes describe for a flat run.
On the release 1.0 build it gives the base SS setup +30.0 and hold +31.7 ps, FF setup
+340.7 and hold +12.4 ps, and the ECO top SS setup +19.9 ps.

Every endpoint
--------------

The endpoint slacks of the layout timer were compared with sign-off's own endpoint
tables of the same run (``timing/func/SS`` and ``FF``), one corner each, at every
level. A positive difference means that the layout is optimistic.

.. list-table:: Layout minus sign-off slack per endpoint (ps)
   :header-rows: 1

   * - Level
     - Setup at SS, endpoints under 150 ps
     - Setup at SS, largest optimism
     - Hold at FF, endpoints under 40 ps
     - Worst hold endpoint
   * - ``align_lane``
     - -32.6 to -3.9 (667)
     - +1.9 (``link_data[32]``, 741 ps slack)
     - -7.8 to +5.1 (6,268)
     - +14.4 against +14.1
   * - ``align_lane`` ECO
     - -32.6 to -3.9 (784)
     - +1.0 (``link_data[32]``, 742 ps slack)
     - -7.8 to +5.1 (6,268)
     - +14.4 against +14.1
   * - ``align_frontend``
     - -14.7 to -3.3 (53)
     - +10.7 (``u_table.write_data[31]``, 422 ps slack)
     - -3.0 to +8.2 (17,728)
     - +12.9 against +12.8
   * - ``align_cluster``
     - none under 150 ps
     - +22.1 (``u_frontend/west_data[23]``, 251 ps slack)
     - -6.8 to +2.9 (895)
     - +12.4 against +12.4

Setup is pessimistic on every endpoint within 150 ps of its limit. It is optimistic only
on paths with more than 250 ps to spare, at the top's west-stream inputs and the front
end's table writes. On ``west_data[23]`` the layout timer gives the input driver, the
long wire to the front end and its slew 16.5 ps less delay and the launch clock 5.9 ps
less latency, and takes 6.2 ps more setup time from the front end's model at the smaller
slew.

Hold is optimistic on most endpoints, because the extra capacitance slows data paths more
than the parts of the clock that reconvergence does not remove. The largest optimism
within 40 ps of the limit is 8.2 ps, in the front end. The layout repairs hold to a
margin of 12 ps (``HOLD_SLACK_MARGIN``), which covers it, and the derivation now stands
in the timing constraints document (Layout margins). At the worst hold endpoint of each
level the two figures differ by 0.3 ps at most.

Not run: the same comparison at TT and in shift mode.
