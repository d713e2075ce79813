Lane sign-off: PASS
===================

``signoff run signoff/tlsrx_lane.toml -j 6 --record`` on lane-6: the frozen RTL (commit a8e6748)
with the flow at fe1c3d3, where the clock-tree hook keeps the repaired scan-enable tree. It ran
from a checkout of commit fd68676 and took 28 minutes. The verdict was SIGNOFF PASS with 27 checks
passed; the report's lines are in ``runs/excerpts/lane_signoff_4.txt`` and its main figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-5 (runs/lane_signoff_3.rst)
     - lane-6
   * - Setup slack, worst over modes and corners
     - +14.7 ps
     - +55.5 ps
   * - Hold slack
     - +7.2 ps
     - +7.6 ps
   * - Pins over the 80 ps slew limit at SS
     - 152 (worst 242 ps)
     - 0
   * - Power on the workload
     - -
     - 59.5 mW

Power and IR drop rest on the SRAMs' stated power (4 and 2 mW a macro), so they are estimates, as
are paths that touch the SRAMs, whose timing views are typical only.

The project's own checks on lane-6: insertion 234.4 to 272.1 ps at SS within the lane (300 ps
budget), skew 37.6 ps, clock slew 44.6 ps at SS, SLVT share 1.5%, utilization 52.0%, all 16 scan
chains shift. The trunk check still fails on six nets with 0.01 to 7.36 um outside M5 and M6 beyond
the pin-access allowance, against about 9,900 um on M5 and M6.
