Runs
====

One row for each layout run that reached a stage worth recording. Slack is from the flow's own
report at that stage (SS with the aging derate for setup, FF for hold), in ps. Area is the die.
A dash means the figure was not recorded for that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Die (um)
     - Record
   * - lane-1
     - lane 18:48, 74,029 cells
     - routed
     - +25.9
     - 0
     - met
     - 0
     - -
     - 292.14 x 146.07
     - lane_outline.rst
   * - lane-2
     - lane 19:21, 65,859 cells
     - routed
     - -29.8
     - -856
     - met
     - 0
     - -
     - 286.20 x 143.10
     - lane_outline.rst
   * - lane-4
     - lane 20:03, 45,729 cells
     - routed, GDS
     - +24.8
     - 0
     - +7.4
     - 0
     - 0
     - 266.76 x 133.38
     - lane_outline.rst
   * - top-1
     - top 20:03 with lane-4 views
     - routed, GDS
     - -155
     - -17,900
     - met
     - 0
     - 0
     - 565.38 x 565.38
     - top_route_1.rst
