Top timing closure runs
=======================

After top-1 (-155 ps), eight top runs (r2 to r8) were made on the RTL with 16 scan chains a
lane, each judged by the flow's final report at SS with aging. Figures in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
     - Setup ends
     - Slew violations
     - GRT overflow
   * - r2a to r2e
     - placement trials on the older netlist
     - -247 to -325
     - -33k to -82k
     - 678 to 1,146
     - 17 to 719
     - 215 to 1,192
   * - r3
     - signal wire priced as M5
     - -240.7
     - -37,959
     - 682
     - 806
     - 410
   * - r5
     - SRAM clock feeds from the same clock only
     - -276.2
     - -28,564
     - 438
     - 775
     - 123
   * - r6
     - dispatch registers held between their lanes
     - -258.2
     - -22,181
     - 371
     - 796
     - 158
   * - r7
     - trunk buffers fixed on free sites
     - -229.2
     - -24,185
     - 375
     - 1,038
     - 465
   * - r8
     - average wire pricing
     - -302.1
     - -34,161
     - 482
     - 680
     - 1,521

The dispatch drives the same pin on all four lanes from one register, so the placer left it by its
fan-in in the west and the buffering chained through the lanes, up to about 600 um of wire. Its
1,161 shared registers are now held in 10 um columns centred between their four lane pins, each
driving one buffer for the north pair and one for the south pair. Dispatch to lane went from 70
endpoints at -146 ps to one at -36 ps.

Most of what remained in r7 came from the scan ports in func mode. The scan flip-flop's SI setup
arc has no condition on SE, so case analysis kept the paths from the north-edge scan pins across
the lanes. Their setup is now cut in func only, with ``scripts/scan_enable_check.py`` as the proof
that every scan flip-flop follows ``scan_en``; in a timing run on r7's parasitics this took WNS from
-250.6 to -109.7 ps. With that and the lane-5 views, top-2 closed at +7.2 ps in the flow.

Not closed: the pin-to-lane clock split stayed at 283 to 292 ps against the plan's 250 ps, because
links long enough to cut it broke the 50 ps clock slew limit on minimum-width wire; the total
stayed within 590 ps at the registers. The flat timing and clock checks of top-2 are in
top_signoff_1.rst.
