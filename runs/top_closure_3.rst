Top closure of IR drop, clock trunk layers and flat timing
==========================================================

Top-7's whole sign-off (runs/top_signoff_2.rst) ended open on static IR drop, and the project's own
checks still missed the trunk layers at both levels and flat timing at the top. The specification
now shares the 3% of drop as 0.75% in the lane and 2.25% at the top. This record covers the lane
laid out again as lane-8 and the top as top-8, with its trials. Times in ps, drops in mV.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
     - Run
   * - Top static IR drop, VDD and VSS
     - 25.1 (3.58%) and 24.8 (3.55%), at the lanes' centres
     - 7.4 (1.05%) and 7.4 (1.05%), at the lanes' centres
     - top-7 whole sign-off; top-8 whole sign-off (top-8c's power,ir run read the same)
   * - Lane trunk wire off M5-M6 beyond pin access
     - 6 nets, up to 7.36 um
     - none; 37.0 um in pin access stubs
     - lane-6; lane-8
   * - Top trunk wire off M6-M7 beyond pin access
     - 11 nets, up to 52.1 um
     - none; 77.4 um in pin access stubs
     - top-7; top-8
   * - Insertion delay at SS, skew, clock slew
     - 530.4 to 585.6, 55.2, 45.1
     - 533.1 to 577.1, 43.9, 45.1
     - top-7; top-8
   * - Flat timing, func setup at SS and hold at FF
     - -15.0 (TNS -27.1) and +7.1
     - +17.4 and +7.2
     - top-7 with lane-6; top-8 with lane-8
   * - Flow's setup and hold after the ECO stage, func
     - +5.3 and +5.7
     - +33.6 and +6.7
     - top-7; top-8

Lane-8 signs off (``signoff run signoff/tlsrx_lane.toml``, 29 checks passed): setup +55.2, hold
+7.5, 59.56 mW, and its figures lie within the record of lane-6.

Static IR drop
--------------

We read the voltage and current files that the ir check wrote for top-7. Each lane instance has
one terminal, at its centre, and its 59.55 mW enters the top's grid at the lane's centre column on
every one of its M6 pins, 25 pins a rail at 5.4 um. From there it ran along the 0.288 um M6 pin to
the nearest M7 strap of its rail. For ``u_lane0`` that was 4.7 um east (x 148.88) and 6.1 um west
(x 138.08):

.. code-block:: text

   layer  from (um)          to (um)            current
   M6     144.18, 423.177    148.88, 423.177    2.438 mA
   M6     138.08, 423.177    144.18, 423.177    2.017 mA
   V6     148.88, 423.177    (M7)               2.026 mA
   M7     148.88, 460.977    148.88, 461.355    2.114 mA

At 1.3 ohm/um the first segment alone drops about 15 mV of the 25.1. On the east lanes the VDD
strap stood 2.2 um from the column and the drop was 14.7 mV, and the VSS strap 3.2 um from it, with
its nearest bumps 24 um away, gave the 24.8 mV of ``u_lane3``. The rest of the drop lay along M7 to
the M8 straps and across M8 to the M9 straps under the bumps.

The grid now stands on the lane columns (Implementation plan, Power): an M7 pair of both rails on
each column with a second pair 1.25 um out, the M7 pairs of the whole die repeating at a 26th of the
distance between the columns, M8 of each rail every 10 um, and bump columns of both rails over the
lane centres. The bump count stays at 121 a rail. The grid generator dropped a same-net M7 strap
0.138 um from its neighbour without a message, and straps of a second net added by separate
commands on M9, so each column's four M9 straps are one command with ``-starts_with POWER``. The
maps below take the worst drop of any terminal in each 1 um square, on one scale to 25 mV
(``scripts/drop_map.py``):

.. list-table::

   * - .. image:: pictures/ir_vdd_top7.png
     - .. image:: pictures/ir_vdd_top8.png
   * - VDD, top-7 (25.1 mV)
     - VDD, top-8 (7.4 mV, whole sign-off)
   * - .. image:: pictures/ir_vss_top7.png
     - .. image:: pictures/ir_vss_top8.png
   * - VSS, top-7 (24.8 mV)
     - VSS, top-8 (7.4 mV, whole sign-off)

The lane itself measured 0.38% on both rails in lane-8's sign-off, under its 0.75%.

Clock trunk layers
------------------

The router's clock layer range covers only clock nets that reach no clock pin of a register or
macro, and it counts a clock gate's clock pin as one. Every net into the clock gates was thus
routed as a leaf, which gave all six of lane-6's misses and most of top-7's. The flow now gives
every clock net that reaches no register clock pin its level's trunk layers before global routing
(``flow/common/trunk_layers.tcl``), and the ECO stage does the same before it routes again.

The links into the four lane clock pins took four trials:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-8b
     - trunk layers on every trunk net
     - the router ran the last 69 um of each link on M5, the pin's layer, as a way into the pin
   * - top-8c
     - a buffer beside each lane pin, trunk links of 92 um to pay for it
     - stubs of 2.7 to 3.0 um (the rows stop 2.2 um from the lanes); 617.3 insertion delay and
       52.8 clock slew at the feet of the longer links
   * - top-8d
     - links of 90 um again, no buffer; the lane links left to the router
     - 69 um on M5 again on all four links: the new M7 power straps stand over the lane pins
   * - top-8f
     - the lane runs 3 um beside the lane columns
     - east links on M7, the west links still 69 um on M5
   * - top-8g
     - M3 and M5 closed along the last links
     - six M2 spacing faults that the router could not clear at the cells under the closed M3;
       stopped in routing
   * - top-8
     - M5 alone closed, from 2 um past the link's buffer to 2.5 um before the pin
     - every link on M7; no trunk net off M6-M7 beyond pin access

The taps for the top's own registers were balanced by their mean arrival, with the last delay
buffer allowed to overshoot by half a step. On top-8b the middle tap's latest register reached
601.1 and on top-8d 595.3, over the 590 budget, while the lanes' latest flop stood at 584. Each
tap now keeps its mean as near the lanes' mean as it gets while its latest register stays 25 ps
inside the budget at the estimate (the routed tree ran up to 20 ps later than the estimate).

Flat timing
-----------

Top-7 missed ``rsync_data`` by 15.0: its output registers stood beside the resync queue, 225 um
below their ports, and the path crossed the north-west lane after a full clock tree. In the north
edge channel beside the ports (top-8a to top-8e), ``rsync_ready`` reached the registers too soon.
Its hold padding then broke setup by up to 122 (top-8d, with the shift pass below), and the resync
reset synchronizer followed the registers to the reset pin, where it missed removal in shift by
65.8 at FF (top-8b). At the arm's north edge under the lane's inner corner (top-8f and top-8), the
flat check passes with +17.4, the worst endpoint being ``u_resync.output_word[12]``.

Timing margins
--------------

The flow repairs func alone, so shift-mode hold at the reset synchronizers was never repaired; it
only happened to pass on top-7. The ECO stage now reads the shift constraints after the func rounds
and pads hold there. On top-8d it padded with a full hold repair, which in the flow's slow view also
padded functional inputs, and func then missed by 122. It now pads only asynchronous and scan
inputs, by delay cells in front of the pin. Between top-8d and top-8e single paths moved by up to
70 on one placement, so the repairs before routing keep 20 in hand (``SETUP_SLACK_MARGIN``).

.. list-table::
   :header-rows: 1

   * - Run
     - Flow's WNS before the ECO
     - After the ECO, func setup and hold
     - Shift hold before and after
   * - top-8b
     - +11.1
     - +11.0 and +6.0
     - not repaired
   * - top-8c
     - +6.3
     - +6.3 and +2.6, 4 clock slew violations
     - -135.1 and +6.5
   * - top-8d
     - +5.2
     - +5.2 and +2.3
     - -117.4 and +5.7
   * - top-8e
     - -66.9
     - -65.4 and +6.8 (``u_resync.count``, ``u_tracker.walker_end_left``)
     - -136.6 and -12.5
   * - top-8f
     - +29.6
     - +29.6 and +6.7
     - -134.9 and +0.1
   * - top-8
     - +34.1
     - +33.6 and +6.7
     - -136.6 and +1.4

The shift figures are the flow's slow view, which times hold with the slow constraints at both
corners; sign-off times hold at FF.

Cells added after synthesis
---------------------------

Top-7 places 101,662 standard cells without taps against 47,199 synthesized. Counted by instance
name in its routed database:

.. list-table::
   :header-rows: 1

   * - Kind
     - Top-7
     - Top-8f
   * - synthesized logic and ties
     - 47,017
     - 47,091
   * - timing and slew repair (``rebuffer``, ``load_slew``)
     - 51,191
     - 50,737
   * - hold buffers
     - 1,981
     - 2,091
   * - clock tree, trunk and SRAM clock buffers
     - 670
     - 669
   * - port buffers
     - 517
     - 564
   * - lane input branch buffers
     - 286
     - 286
   * - taps
     - 20,795
     - 20,795

Most of the repair buffers come from the timing-driven global placement. On top-8 the cell count
went from 47,275 after the floorplan to 113,227 after global placement, 20,795 taps included, so
placement added about 45,000 buffers, and the later repairs (after placement, the tree and global
routing) added about 9,000 more.

Placement along the data flow
-----------------------------

We tried the top's logic placed compactly along the data flow, with regions that steer global
placement and are released before repair and legalization: the tracker by its SRAMs in the west,
the combine unit in the middle, the egress in the east, and in the first trial the resync queue,
configuration and bridge under the north pins. The dispatch and the AHB staging stay free, since
their copies belong by each lane's pins. A third trial placed without timing. Figures at global
route against top-8e, the same flow without the regions:

.. list-table::
   :header-rows: 1

   * - Run
     - Wire (um)
     - Cells
     - Hold buffers
     - WNS, TNS (ns), failing ends
     - Power (mW)
   * - top-8e
     - 2,453,646
     - 127,035
     - 1,327
     - -96.6, -14.9, 604
     - 161.2
   * - compact trial 1, density 0.65
     - 2,794,749
     - -
     - -
     - overflow: 1,197 nets across 918 tracks between the north lanes
     - -
   * - compact trial 2, without the north region
     - 2,599,620
     - 131,370
     - 2,221
     - -242.5, -198.6, 1,985
     - 179.4
   * - placement without timing
     - 2,500,394
     - 69,021 after placement
     - -
     - overflow: 962 nets across 918 tracks between the north lanes
     - -

Both compact trials were worse on every figure, and placing without timing cut the placement's
buffers by 45,000 but overflowed between the north lanes, so none was kept. The tracker's and the
combine unit's paths run to every lane's pins along the arm's edges, and held together their
cells only lengthen those paths. Top-8 places as top-7 did.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - top-8a
     - new grid, trunk layers, resync registers in the north channel
     - ECO stopped: a delay cell that the flow's repair marked dont_touch (ODB-0368)
   * - top-8b
     - ECO clears dont_touch around its swaps
     - clock check failed (lane links, 601.1 insertion); flat shift hold -65.8
   * - top-8c
     - pin buffers, links of 92 um, taps balanced by their latest register; drop map after
     - clock check failed (617.3, 52.8 slew, 2.7 um stubs); flat setup -110
   * - top-8d
     - links of 90 um, lane links free, ECO shift pass with full hold repair
     - clock check failed (lane links, 595.3); flat setup -122
   * - top-8e
     - lane runs 3 um aside, guard of 25 ps, shift pass on asynchronous and scan pins only
     - setup -65.4 after the ECO
   * - top-8f
     - resync registers at the arm's north edge, repairs keep 20 ps of setup
     - flat timing passed; two west lane links on M5
   * - top-8g
     - M3 and M5 closed along the last links
     - stopped in detailed routing, six M2 faults
   * - top-8
     - M5 alone closed
     - clock check, flat timing, cell mix, scan and reset checks pass (runs/excerpts/own_checks_8.txt)

Slew on constant nets
---------------------

A first whole sign-off of top-8 (``signoff run signoff/tlsrx.toml -j 12 --record``) passed 18
checks, slack 48 of 48 among them, and failed electrical on 8 pins at SS and 1 at TT, all on the
scan enable and test mode trees:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 646 s
         fail slew/func/SS: 8 pins over; worst load_slew75162/A 0.09736 ns (at most 0.08), load_slew68805/A 0.09436 ns (at most 0.08)
         fail slew/func/TT: 1 pins over; worst load_slew68805/A 0.08035 ns (at most 0.08)

The layout's timer read 32.8 ps at ``load_slew75162/A`` on the sign-off's own parasitics, and
94.3 ps at ``load_slew68805/A`` as 58.3 ps. With the case analysis of ``scan_en`` and
``test_mode`` lifted it read 97.5 and 94.3 ps, as OpenSTA does with it: the layout's timer stops
transitions at nets that case analysis holds constant. The ECO stage now counts and repairs slew
and load with that case analysis lifted, which found 64 pins over where it had counted 44. The run
was stopped at that point, and top-8's export was made again from the new ECO stage (0 slew
violations, setup +33.6, hold +6.7; clock check and flat timing pass again with the same figures).

The whole sign-off of top-8 runs in ``make signoff`` from a clean checkout (runs/top_signoff_3.rst).
