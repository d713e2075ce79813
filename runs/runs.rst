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
   * - lane-r4
     - lane 4f2055e, 16 scan chains
     - routed, GDS, sign-off
     - +34.5
     - 0
     - +5.4
     - 5
     - 0
     - 266.76 x 133.38
     - lane_signoff_2.rst
   * - top-r7
     - top 4f2055e with lane-r4 views
     - routed, GDS
     - -229.2
     - -24,185
     - +6.1
     - 465
     - 0
     - 565.38 x 565.38
     - top_route_1.rst
   * - lane-5
     - lane a8e6748 (RTL freeze), 45,907 cells
     - routed, GDS, sign-off
     - +48.9
     - 0
     - met
     - 20
     - 0
     - 266.76 x 133.38
     - lane_signoff_3.rst
   * - top-2
     - top a8e6748, 37,591 cells, with lane-5 views
     - routed, GDS, sign-off
     - +7.2
     - 0
     - met
     - -
     - 0
     - 565.38 x 565.38
     - top_signoff_1.rst
   * - lane-6
     - lane a8e6748, flow fe1c3d3
     - routed, GDS, sign-off PASS (twice)
     - +41.7
     - 0
     - met
     - -
     - 0
     - 266.76 x 133.38
     - lane_signoff_4.rst, lane_signoff_5.rst
   * - top-6
     - top a8e6748 with lane-6 views, flow fd68676
     - routed, GDS, sign-off FAIL (ir)
     - +8.4
     - 0
     - met
     - -
     - 0
     - 565.38 x 565.38
     - top_signoff_1.rst
   * - top-7a
     - trial: kept reset bypass, staging copies
     - routed, ECO
     - +30.9
     - 0
     - met
     - -
     - -
     - 565.38 x 565.38
     - top_closure_2.rst
   * - top-7b
     - trial: and lane input copies (faulty credit)
     - routed, ECO
     - +6.4
     - 0
     - met
     - -
     - -
     - 565.38 x 565.38
     - top_closure_2.rst
   * - top-7c
     - trial: and port reset synchronizers, trunk links of 90 um
     - routed, ECO
     - -47.0
     - -880
     - met
     - -
     - -
     - 565.38 x 565.38
     - top_closure_2.rst
   * - top-7
     - top 4c8e4e6, 47,199 cells, with lane-6 views, flow 3912880
     - routed, ECO, GDS, sign-off OPEN (ir)
     - +5.3
     - 0
     - +5.7
     - -
     - 0
     - 565.38 x 565.38
     - top_signoff_2.rst
   * - lane-8
     - lane a8e6748, flow cd79059 (trunk layers)
     - routed, GDS, sign-off PASS
     - +42.4
     - 0
     - met
     - -
     - 0
     - 266.76 x 133.38
     - top_closure_3.rst
   * - top-8a
     - trial: new grid, trunk layers, resync registers in the north channel
     - routed, ECO stopped (ODB-0368)
     - +11.1
     - 0
     - met
     - -
     - -
     - 565.38 x 565.38
     - top_closure_3.rst
   * - top-8b
     - trial: ECO clears dont_touch around its swaps
     - routed, ECO
     - +11.0
     - 0
     - +6.0
     - -
     - -
     - 565.38 x 565.38
     - top_closure_3.rst
   * - top-8c
     - trial: pin buffers, trunk links of 92 um
     - routed, ECO, power,ir
     - +6.3
     - 0
     - +2.6
     - -
     - -
     - 565.38 x 565.38
     - top_closure_3.rst
   * - top-8d
     - trial: links of 90 um, ECO shift pass
     - routed, ECO
     - +5.2
     - 0
     - +2.3
     - -
     - -
     - 565.38 x 565.38
     - top_closure_3.rst
   * - top-8e
     - trial: lane runs beside the lane columns
     - routed, ECO
     - -65.4
     - -3,206
     - +6.8
     - -
     - -
     - 565.38 x 565.38
     - top_closure_3.rst
   * - top-8f
     - trial: resync registers at the arm's north edge, 20 ps setup margin
     - routed, ECO
     - +29.6
     - 0
     - +6.7
     - -
     - -
     - 565.38 x 565.38
     - top_closure_3.rst
   * - top-8g
     - trial: M3 and M5 closed along the lane links
     - detailed routing stopped (6 M2 faults)
     - -
     - -
     - -
     - -
     - 6
     - 565.38 x 565.38
     - top_closure_3.rst
   * - top-8
     - top 4c8e4e6, 47,199 cells, with lane-8 views, flow c83e237
     - routed, ECO, GDS, sign-off PASS
     - +33.6
     - 0
     - +6.7
     - -
     - 0
     - 565.38 x 565.38
     - top_closure_3.rst, top_signoff_3.rst
   * - eco1a
     - trial: patched top 47,966 cells on top-8, 18 new registers on one clock leaf
     - ECO edit, routed
     - +19.9
     - 0
     - +7.6
     - -
     - 0
     - 565.38 x 565.38
     - eco1.rst
   * - eco1b
     - trial: leaf buffer copied, release 1.0's repair round after the edit
     - ECO edit, repair, GDS
     - +28.4
     - 0
     - +1.8 (shift)
     - -
     - 0
     - 565.38 x 565.38
     - eco1.rst
   * - eco1
     - patched top, 652 gates and 19 registers into top-8, start cells locked, flow 7537773
     - ECO edit, GDS, sign-off
     - +28.6
     - 0
     - +6.7
     - -
     - 0
     - 565.38 x 565.38
     - eco1.rst
   * - rA
     - trial: merged RTL, 47,966 cells; placement keeps no buffers of its timing passes
     - global route
     - +22.9
     - 0
     - met
     - -
     - -
     - 565.38 x 565.38
     - top_recovery.rst
   * - rB
     - trial: as rA, placement without timing
     - global route
     - -113.6
     - -26,175
     - met
     - -
     - -
     - 565.38 x 565.38
     - top_recovery.rst
   * - rG
     - trial: clock gates from synthesis (334, 16 bits or more), trees behind them
     - global route
     - -46.8
     - -1,011
     - met
     - -
     - -
     - 565.38 x 565.38
     - top_recovery.rst
   * - rG10
     - trial: 337 gates of 8 to 16 bits, copied beside their registers before the trunk
     - global route
     - +32.4
     - 0
     - met
     - -
     - -
     - 565.38 x 565.38
     - top_recovery.rst
   * - rT11
     - trial: rG10, copies before stitching, 70% density
     - global route
     - +28.4
     - 0
     - met
     - -
     - -
     - 565.38 x 565.38
     - top_recovery.rst
   * - top-9
     - 41,696 cells, flow e304242 (as rG10)
     - routed, GDS
     - +36.3
     - 0
     - +6.4
     - -
     - 0
     - 565.38 x 565.38
     - top_recovery.rst
   * - top-10
     - 41,696 cells, flow 9ab298b (as rT11)
     - routed, GDS, project checks, power check
     - +34.8
     - 0
     - +7.0
     - -
     - 0
     - 565.38 x 565.38
     - top_recovery.rst
   * - top-10 again
     - as top-10, rebuilt from commit b08a93d on a new machine
     - routed, GDS, project clock check, record run (SIGNOFF OPEN on the area goal)
     - +34.8
     - 0
     - +7.0
     - -
     - 0
     - 565.38 x 565.38
     - top_recovery.rst
   * - rT12
     - trial: top-10 with M5 also closed beside the last H-tree links' buffers
     - routed, project clock check (16 slew faults left)
     - +29.7
     - 0
     - +7.0
     - -
     - 0
     - 565.38 x 565.38
     - top_recovery.rst
   * - lane-9
     - lane 45,907 cells (as lane-8), pins in windows by interface, flow 0d8871e
     - routed, ECO, GDS
     - +44.0
     - 0
     - +6.4
     - -
     - 0
     - 266.76 x 133.38
     - floorplan_1_3.rst
   * - T1
     - trial: lanes R0, MY, MX, R180, windows from the east end
     - global route
     - +26.0
     - 0
     - met
     - 658 tracks, 29 edges short
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T2
     - trial: T1 with the last 12 um of the edge free
     - global route
     - +18.7
     - 0
     - met
     - 207 tracks
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T3
     - trial: T2 with boxes for dispatch's, the key staging's and the combine unit's lane registers
     - global route (failed)
     - -
     - -
     - -
     - 1,140 tracks, 121 edges short
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T4
     - trial: T2 with ``lout_`` innermost
     - global route
     - +22.1
     - 0
     - met
     - 232 tracks
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T5
     - trial: T4 with boxes for dispatch's lane registers
     - global route (failed)
     - -
     - -
     - -
     - 1,455 tracks, 301 edges short
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T6
     - trial: T5 with the power copy and the combine unit held over the shared strip
     - routed, ECO
     - -7.6 at global route
     - -
     - +7.1
     - 9 tracks
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T7
     - trial: T5 with the power copy
     - global route (failed)
     - -
     - -
     - -
     - 780 tracks, 40 edges short
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T8
     - trial: T6 with RVT cells returned and lane-9's abstract
     - routed, ECO
     - -15.9 after the ECO
     - -104
     - +6.9
     - 23 tracks
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T9
     - trial: T8 with beat registers only in the boxes, gate reach 10 um, last links kept clear
     - routed, ECO, clock check
     - +51.2
     - 0
     - +6.6
     - 14 tracks
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T10
     - trial: T9 without the dispatch boxes
     - routed, ECO, clock check
     - +42.3
     - 0
     - +6.1
     - -
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T9b
     - trial: T9 with half of M6 kept free at the feet of the vertical arm
     - routed, ECO, clock check
     - +29.9
     - 0
     - +6.7
     - -
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T10b
     - trial: T10 with the same
     - routed, ECO, clock check
     - +50.4
     - 0
     - +6.1
     - -
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - top-11
     - 41,561 cells (with the power copy), flow b213c88, lane-9 before its ECO
     - routed, GDS, project checks
     - +29.9
     - 0
     - +6.7
     - -
     - 0
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - T10c
     - trial: T10b with half of the crossing layer kept free along the trunk's runs
     - routed, ECO, clock check (fails on two nets into clock gates)
     - +37.3
     - 0
     - +6.1
     - -
     - -
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - top-12
     - as top-11, with lane-9's ECO views
     - routed, GDS, project checks (trunk-layer check fails on clock_west_1)
     - +24.4
     - 0
     - +6.3
     - -
     - 0
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - top-13
     - 41,561 cells, flow 29929cb, with lane-9's ECO views
     - routed, GDS, project checks, sign-off
     - +47.6
     - 0
     - +7.0
     - -
     - 0
     - 565.38 x 565.38
     - floorplan_1_3.rst
   * - S1 (lane)
     - lane 45,907 cells (as lane-9), spares after global placement
     - routed, ECO, sign-off logic and timing checks
     - +29.4
     - 0
     - +6.5
     - -
     - -
     - 266.76 x 133.38
     - spares_1_4.rst
   * - S2 (lane)
     - as S1, spares after the resize step, fixed before the tree
     - routed, ECO, clock report (fails on insertion delay)
     - +46.4
     - 0
     - +6.5
     - -
     - -
     - 266.76 x 133.38
     - spares_1_4.rst
   * - S3 (lane)
     - as S2, BUFx16f in the tree
     - routed, ECO, clock report
     - +58.7
     - 0
     - +6.4
     - -
     - -
     - 266.76 x 133.38
     - spares_1_4.rst
   * - S6 (lane)
     - as S5, the tree's slew aim at 35 ps
     - routed, clock report
     - -
     - -
     - -
     - -
     - -
     - 266.76 x 133.38
     - spares_1_4.rst
   * - lane-10
     - lane 45,907 cells, spares on fixed row spans (trial S7), flow 4e0f6f8
     - routed, ECO, GDS, project checks, sign-off
     - +58.6
     - 0
     - +6.3
     - -
     - 0
     - 266.76 x 133.38
     - spares_1_4.rst
   * - S1 (top)
     - 41,561 cells (as top-13), spares after global placement
     - routed, ECO, spare check (fails on reach)
     - +35.4
     - 0
     - +6.7
     - -
     - -
     - 565.38 x 565.38
     - spares_1_4.rst
   * - S3 (top)
     - as S1 with S2's spare stage, S3's lane views
     - routed, ECO, project checks (fail on reach and insertion)
     - +51.3
     - 0
     - +6.8
     - -
     - -
     - 565.38 x 565.38
     - spares_1_4.rst
   * - S5 (top)
     - SRAM pins alone as points, S5's lane views
     - routed, ECO, project checks (fail on insertion 732.8 ps)
     - -77.4
     - -24,978
     - +0.5
     - -
     - -
     - 565.38 x 565.38
     - spares_1_4.rst
   * - S8
     - clusters north of the arm on clk_fabric, margin 4 um, lane-10's views
     - routed, ECO, project checks (area over the goal)
     - -
     - -
     - -
     - -
     - -
     - 565.38 x 565.38
     - spares_1_4.rst
   * - S9
     - as S8, margin 1 um, seven threads
     - routed, ECO, project checks (trunk-layer check fails on one net), sign-off logic and timing checks
     - +32.0
     - 0
     - +6.3
     - -
     - -
     - 565.38 x 565.38
     - spares_1_4.rst
   * - S10
     - as S8, margin 2 um
     - routed, ECO, project checks (fail on insertion and area)
     - +42.2
     - 0
     - +6.7
     - -
     - -
     - 565.38 x 565.38
     - spares_1_4.rst
   * - S11
     - S10, the tree's non-default rule on its root level only
     - routed, ECO, project checks (fail on insertion and area)
     - -
     - -
     - -
     - -
     - -
     - 565.38 x 565.38
     - spares_1_4.rst
   * - S12
     - S10, 10 ps of setup margin, tap balance margin 35 ps
     - routed, ECO, project checks
     - -
     - -
     - -
     - -
     - -
     - 565.38 x 565.38
     - spares_1_4.rst
   * - top-14
     - 41,561 cells, S12 with a slew margin of a tenth (trial S13), flow 4e0f6f8, lane-10's views
     - routed, ECO, GDS, project checks, sign-off
     - +23.1
     - 0
     - +7.2
     - -
     - 0
     - 565.38 x 565.38
     - spares_1_4.rst
   * - lane-11
     - lane 45,528 cells, release 1.5's RTL, flow of release 1.4
     - routed, ECO, GDS, project checks, sign-off
     - +26.3
     - 0
     - +7.0
     - -
     - -
     - 266.76 x 133.38
     - release_1_5.rst
   * - top-15
     - 41,723 cells, release 1.5's first merge, lane-11's views
     - routed, ECO, GDS, project checks (clock slew 69.7 ps, 13,748.2 um2)
     - +33.4
     - 0
     - +6.9
     - -
     - -
     - 565.38 x 565.38
     - release_1_5.rst
   * - top-16
     - 41,723 cells, leaf clock buffers moved to their loads
     - routed, ECO, GDS, project checks (14,027.5 um2)
     - +38.5
     - 0
     - +7.1
     - -
     - -
     - 565.38 x 565.38
     - release_1_5.rst
   * - top-17
     - 41,452 cells, staging writes from a write register
     - routed, ECO, GDS, cell mix (12,805.4 um2)
     - -
     - -
     - -
     - -
     - -
     - 565.38 x 565.38
     - release_1_5.rst
   * - top-18
     - 39,556 cells, registered staging clear, gated staging registers
     - routed, ECO, GDS, project checks (clk_fabric 601.9 ps, 12,333.3 um2)
     - +39.9
     - 0
     - +5.8
     - -
     - -
     - 565.38 x 565.38
     - release_1_5.rst
   * - U1
     - 41,740 cells, top-18 with the staging registers ungated
     - routed, ECO, GDS, project checks (13,593.3 um2)
     - -
     - -
     - -
     - -
     - -
     - 565.38 x 565.38
     - release_1_5.rst
   * - U2
     - 39,556 cells, top-18 with the write register ungated
     - routed, ECO, GDS, project checks (as top-18)
     - +39.9
     - 0
     - +5.8
     - -
     - -
     - 565.38 x 565.38
     - release_1_5.rst
   * - top-19
     - 39,556 cells, first four clk_fabric levels BUFx16f
     - routed, ECO, GDS, project checks (clock slew 50.8 ps)
     - -
     - -
     - -
     - -
     - -
     - 565.38 x 565.38
     - release_1_5.rst
   * - top-20
     - 39,556 cells, first three clk_fabric levels BUFx16f, flow 3893a6c, lane-11's views
     - routed, ECO, GDS, project checks, sign-off
     - +43.1
     - 0
     - +6.1
     - -
     - -
     - 565.38 x 565.38
     - release_1_5.rst
   * - top-21
     - 39,860 cells, record number memory fakeram_256x128, spares cover the ports
     - routed, ECO, GDS, project checks (clk_fabric slew 50.5 ps at the root's input)
     - +36.9
     - 0
     - +6.5
     - -
     - 0
     - 565.38 x 565.38
     - release_1_6.rst
   * - top-22
     - 39,860 cells, clk_fabric root moved to its port, flow 862833d, lane-11's views
     - routed, ECO, GDS, project checks, make signoff of a349601 (top FAIL: power and IR not run,
       the limits' fakeram_256x64 is not in the layout; four-state reset check of the netlists fails)
     - +14.1
     - 0
     - +5.7
     - -
     - 0
     - 565.38 x 565.38
     - release_1_6.rst
   * - top-23
     - 39,704 cells, release 1.7's mends with the bridge's core-reset flip-flops written in place
       (commit d0811cf), lane-11's views
     - routed, ECO, GDS (superseded by the wrapper before any project check)
     - +45.3
     - 0
     - +5.9
     - -
     - 0
     - 565.38 x 565.38
     - release_1_7.rst
   * - top-24
     - 39,704 cells, the flip-flops behind tlsrx_sync_noreset (commit 04c3e5b)
     - routed, ECO, GDS, project checks (trunk-layer rule: 0.19 um of M5 on
       clknet_4_4_0_clock_registers_west; spare check: two clk_fabric tree buffers 51.39 and
       36.72 um from the nearest cluster centre)
     - +17.9
     - 0
     - +5.5
     - -
     - 0
     - 565.38 x 565.38
     - release_1_7.rst
   * - top-25
     - top-24 with spare corridors along both L-shaped ways
     - routed, ECO, GDS, project checks (clk_fabric insertion 617.8 ps over 590; 12,573.5 um2 of
       cells over the goal)
     - +19.5
     - 0
     - +5.5
     - -
     - 0
     - 565.38 x 565.38
     - release_1_7.rst
   * - top-26
     - top-24 with one L-shaped corridor (the same 74 clusters as top-24)
     - routed; ECO stopped when the trunk net routed again took the same jog
     - -
     - -
     - -
     - -
     - -
     - 565.38 x 565.38
     - release_1_7.rst
   * - top-27
     - top-24's placement; the ECO moves the trunk net's nearest load 2 um
     - routed, ECO, GDS, clock and spare checks (trunk-layer rule passes; spare check fails as on
       top-24)
     - +17.9
     - 0
     - +5.5
     - -
     - 0
     - 565.38 x 565.38
     - release_1_7.rst
   * - top-28
     - 39,704 cells, spare points along the arm's lane edges (commit 78d28d0), lane-11's views
     - routed, ECO, GDS, project checks, top record runs of the moved figures; ``make signoff``
       of commit edd9b2f in a clean clone: lane and top SIGNOFF PASS, 10 of 10 steps
     - +40.2
     - 0
     - +6.7
     - -
     - 0
     - 565.38 x 565.38
     - release_1_7.rst
