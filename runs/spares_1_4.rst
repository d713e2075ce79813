Spare cells in the base layers (release 1.4)
============================================

Release 1.3 held no spare cell, so a logic fix after tape-out would have needed new base layers.
Release 1.4 lays both levels out again with clusters of spare cells (Bistort-TLSRX implementation
plan, Spare cells) and keeps release 1.3's function, floorplan and figures. The lane is lane-10 and
the top top-14. The same job holds the trunk-layer rule on nets into clock gates and the proofs of
the four mutants said to change no output.

The spare stage
---------------

``flow/common/spares.tcl`` runs in both levels' flows after the placement's repair (the flow's
resize step, ``POST_RESIZE_TCL``), before detailed placement. It reads the placed logic and the
SRAM pins, puts cluster centres on a hexagonal lattice for the radius less its margin, moves them
out of the keep-outs, adds clusters for cells left out of reach and drops those that no cell
needs. Each cluster's rows then take free spans of their placement rows and are fixed there. The
top adds the H-tree's last-link columns to the keep-outs and names the ground north of the arm for
``clk_fabric`` (``flow/top/post_resize.tcl``). The log line of each level:

.. code-block:: text

   [INFO FLW-0988] Placed 30 spare clusters (7 added beside cells that the lattice left out of reach, 5
   of them under soft blockages, 2 dropped as not needed and 0 added on clock corridors): 540 gates,
   60 flip-flops and 60 ties, clocks clk_core 30, for a radius of 22.0 um around 64957 logic cells
   (184 counted off the macros) and 1918 pins.                                   [lane-10, 3_4 log]
   [INFO FLW-0988] Placed 71 spare clusters (7 added beside cells that the lattice left out of reach, 0
   of them under soft blockages, 0 dropped as not needed and 0 added on clock corridors): 1278 gates,
   142 flip-flops and 142 ties, clocks clk_fabric 32 clk_core 39, for a radius of 33.0 um around 77772
   logic cells (686 counted off the macros) and 406 pins.                        [top-14, 3_4 log]

A cluster far from every register of its clock adds points on the way to the nearest one (a clock
corridor), so that the buffers of its own clock branch have spares in reach. The spare check counts
clock buffers whose every load is a spare flip-flop with the spares, not with the logic.

Trials
------

Each trial is a layout of both levels, or of one level on the other's views, taken to the end of
the ECO stage, judged by the spare check, the clock check and the cell mix. Trials S6 and S9 to S13
ran in copies of the working tree with their own build folders.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Trial
     - Change
     - Result
   * - S1
     - spares after global placement, before the placement's repair, legalized with the rest
     - lane: the sign-off's logic and timing checks pass (below), insertion 235.9 to 267.9 ps;
       top: 66 cells out of reach, 55 of them repair buffers that the resize step put on the west
       edge after the spares, and one spare moved 7.23 um from its cluster by the tree step
   * - S2
     - spares after the resize step, with ports and every macro pin as points to cover
     - lane: 37 clusters, insertion 257.7 to 289.0 ps, over the lane's 283 ps
   * - S3
     - BUFx16f in the lane's tree
     - lane 236.1 to 278.5 ps; top 80 clusters and 12,440.0 um2 of cells; ``clk_fabric`` tree
       buffers in the north edge channel up to 115.7 um from a cluster, on a 280 um branch to the
       spare flip-flops of a cluster at the north-east ports; arrival at the lane pins 307.1 ps
   * - S4
     - LVT clock gates in the lane
     - stopped: the search for a free place looped on a cell whose only place lay exactly at the
       radius (mended in the script)
   * - S5
     - SRAM pins alone as points to cover, lattice rows from the lowest logic, halo counted for
       cells over macros
     - lane 30 clusters, 246.3 to 275.4 ps, 60.04 mW (sign-off power check alone); top 77
       clusters, insertion 732.8 ps: the west register tap's tree came 200 ps late, balanced to a
       cluster on the north edge that took ``clk_core`` from registers across a lane; one spare
       legalized 23.67 um away; arrival 309.9 ps
   * - S6
     - lane tree aiming at 35 ps of slew
     - lane 233.0 to 267.0 ps
   * - S7
     - clusters fixed on free row spans before detailed placement
     - lane 240.7 to 271.6 ps, skew 30.9 ps, slew 44.9 ps: kept as lane-10
   * - S8
     - top: clusters north of the arm on ``clk_fabric``; margin 4 um
     - clock check passes (519.2 to 582.1 ps), spare check passes, but 12,557.0 um2 of cells, over
       the goal of 12,500 um2
   * - S9
     - top: margin 1 um (seven threads)
     - 12,347.2 um2, largest reach 34.57 um; one trunk net, ``clknet_5_2__f_clock_registers_west``,
       0.17 um on M4 and M5 (below); arrival 305.8 ps, from which the lane's share is set; the
       sign-off's logic and timing checks pass (below). S9b, the same with the layout tool's area price at 5,
       gave the same layout
   * - S10
     - top: margin 2 um, eight threads
     - 12,559.7 um2, insertion 590.1 ps at a dispatch register (limit 590)
   * - S11
     - S10 with the tree's non-default rule on its root level only
     - 12,597.4 um2, insertion 592.9 ps
   * - S12
     - S10 with 10 ps of setup margin and 35 ps of tap balance margin
     - 12,491.6 um2, clock check passes (578.6 ps)
   * - S13
     - S12 with a slew margin of a tenth
     - 12,412.9 um2, every project check passes: kept as top-14

Cells by kind, in um2 (instance names as the flow gives them; rebuffer and load_slew are the
repairs' buffers, hold the hold repair's):

.. list-table::
   :header-rows: 1

   * - Kind
     - lane-9
     - lane-10
     - top-13
     - top-14
   * - logic
     - 7,943.0
     - 7,945.6
     - 6,950.1
     - 6,942.5
   * - ports
     - 135.5
     - 135.7
     - 100.8
     - 96.8
   * - setup repair (rebuffer)
     - 1,778.4
     - 1,797.0
     - 4,194.7
     - 4,237.3
   * - slew repair (load_slew and others)
     - 126.1
     - 129.1
     - 446.6
     - 453.4
   * - clock tree
     - 151.7
     - 161.5
     - 322.6
     - 352.0
   * - hold repair
     - 182.3
     - 198.6
     - 107.2
     - 119.7
   * - spares and ties
     - 0
     - 89.2
     - 0
     - 211.2
   * - total
     - 10,316.9
     - 10,456.7
     - 12,122.0
     - 12,412.9

The spare flip-flops add sinks to the trees: 60 a lane, 142 at the top. At the top, 104 clock cells
(18.5 um2) drive spare flip-flops alone, and the spare check counts them with the spares.

Spares by level
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-10
     - top-14
   * - Clusters
     - 30
     - 71
   * - Spares (gates and flip-flops)
     - 600 (540 and 60)
     - 1,420 (1,278 and 142)
   * - Ties
     - 60
     - 142
   * - Spare and tie area
     - 89.2 um2, 0.85% of 10,456.7
     - 211.2 um2, 1.70% of 12,412.9
   * - Largest distance from a logic cell to a cluster centre
     - 22.26 um (limit 25)
     - 32.86 um (limit 35)
   * - Largest distance from a spare to its cluster's centre
     - 2.05 um
     - 2.01 um
   * - Spare flip-flops by clock
     - ``clk_core`` 60
     - ``clk_core`` 78, ``clk_fabric`` 64

The four lanes and the top hold 191 clusters, 3,820 spares and 382 ties. The figures come from
``make check-spares-lane`` and ``make check-spares-top`` on lane-10 and top-14 in the clean clone
of the release (``runs/excerpts/own_checks_14.txt``).

Trial sign-off checks
---------------------

Before the clusters were committed to, the sign-off's logic and timing checks ran on trial S1's lane
and trial S9's top, each with ``--only structure,equiv,rtl,constrained,crossings,clocks,gatesim,lvs,slack,electrical``
and an output folder of its own (``runs/excerpts/trial_spares_1_4.txt``). Every check passed at both
levels, with no new listing: structure found no unread input, constant output or undriven net among
the spares, equiv and rtl matched every register of the synthesized netlist with the spares left
over, gatesim ran every bench run on the final netlists, lvs traced every spare pin, and the
clocks, constrained, slack and electrical checks passed with the spare flip-flops among the sinks.
The spares were then built as planned.

Clock budget
------------

The lane was laid out first. With its spares the lane's latest registers came at 289.0 ps
(trial S2), behind the input queue's clock gates and three tree levels under them, over the lane's
283 ps. The tree takes BUFx16f among its cells and aims at 35 ps of slew at the registers, and
the RTL's clock gates take their LVT twin (``flow/lane/config.mk``, ``flow/lane/pre_cts.tcl``):
lane-10 reads 240.7 to 271.6 ps. ``make lane-clock-arrival`` on trial S9, on lane-10's abstract,
read 305.8 ps (304.8, 295.0, 305.8 and 294.9 ps at ``u_lane0`` to ``u_lane3``), so the lane's
share is 590 - 305.8 - 7 = 277 ps (``CLOCK_LATENCY_MAX``), which lane-10 meets by 5.4 ps. On top-14
the arrival is 299.5 ps, and the block's latest register clock comes at 575.5 ps.

At the top, a cluster on the north edge that took ``clk_core`` by distance alone pulled the west
register tap's tree 200 ps late (trial S5): the tree builder balanced the tap's 5,400 registers to
the detour round a lane. Clusters north of the arm now take ``clk_fabric``, whose tree starts at the
north edge, and the taps came back to 522 to 554 ps at the tree step (trial S8). The tap balance
keeps the latest register 35 ps inside the limit, since trial S10's latest came 0.1 ps over it with
25 ps.

Area goal
---------

The spares take 211.2 um2 at the top, against 378 um2 under the goal on top-13, and the spare
flip-flops add clock and hold cells. Trials S8 and S10, with the flow's margins of release 1.3,
ended at 12,557.0 and 12,559.7 um2, and trial S9 at 12,347.2, so the layout's own spread between
placements is about 200 um2. The repairs before routing now keep 10 ps of setup and a tenth of the
slew limit in hand, in place of 20 ps and a fifth, and the ECO stage repairs setup and slew on the
extracted wires: top-14 holds 12,412.9 um2 of cells, 87.1 um2 under the goal.

Trunk layers
------------

On trial T10c of release 1.3 two nets of the register trees into clock gates hopped between
neighbouring gates' pins on M4 and M5. Like the trunk's runs, these nets need two free tracks of the
other trunk layer to change track, and the registers' signals crowd both layers over the gates. The
trunk-layer script (``flow/common/trunk_layers.tcl``) now keeps half of both trunk layers free
within 2 um of every clock gate's clock pin on a trunk net, in both levels' flows:

.. code-block:: text

   [INFO FLW-0989] Half of M5 and M6 kept free around 42 clock gate pins on trunk nets.   [lane-10]
   [INFO FLW-0989] Half of M6 and M7 kept free around 605 clock gate pins on trunk nets.  [top-14]

The clock check (``make check-clock-lane``, ``make check-clock-top``) ran on every routed candidate
of release 1.4. Lane S7 (lane-10) passes with 41.0 um of pin access pieces. The other lane trials
were held to the flow's own clock report alone, which allows 1.5 um of trunk wire off the clock
layers a pin: S1, S3, S5 and S6 pass it, S2 failed it on insertion delay alone, and S4 was not
routed. Tops S3,
S5, S8, S10, S11, S12 and S13 (top-14) have no trunk wire off M6-M7 but pin access pieces (S3 and
S5 failed the check on insertion delay, S10 and S11 on 0.1 and 2.9 ps of it). Top S9 does not
pass: ``clknet_5_2__f_clock_registers_west``, a tree net into leaf buffers, not into clock gates,
leaves M6-M7 for 0.17 um on M4 and M5 at x = 138.5 um, y = 281.5 um, 5 um from the nearest pin,
under the crossing of an M8 and an M9 supply strap and 1 um from an M6 strap. Routed again alone it
made the same jog. The rule now covers nets into clock gates and the trunk's own runs; that fifth
kind, a tree net among the registers beside the supply grid's via stacks, is reached by no rule and
stays open.

.. code-block:: text

   Clock wire by layer in the top, um (trunk layers M6-M7)       [top-14, build/checks/clock_top.log]
   layer       trunk       leaf
   M5          105.6      722.7
   M6         7769.1      414.4
   M7         8161.7      351.4
   426 trunk nets, 1037 leaf nets
   Trunk wire off M6-M7 in pin access stubs: 191.0 um

Before and after
----------------

Release 1.3 is lane-9 and top-13, release 1.4 lane-10 and top-14. Sign-off figures come from the
record runs (``runs/excerpts/lane_record_1_4.txt``, ``runs/excerpts/top_record_1_4.txt``) and
release 1.3's, clock and cell figures from the project checks (``runs/excerpts/own_checks_13.txt``,
``runs/excerpts/own_checks_14.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-9
     - lane-10
     - top-13
     - top-14
   * - Cell area, um2
     - 10,316.9
     - 10,456.7 (89.2 of spares and ties)
     - 12,122.0
     - 12,412.9 (211.2 of spares and ties)
   * - Utilization
     - 52.1%
     - 52.5%
     - 49.5%
     - 49.6%
   * - Wire, um
     - 638,979
     - 641,681
     - 1,603,783
     - 1,613,530
   * - Setup slack, func SS and shift SS, ps
     - +49.8, -
     - +68.9, +5,407.7
     - +42.6, -
     - +20.1, +1,184.5
   * - Hold slack, worst corner of func and of shift, ps
     - +6.4
     - +6.8, +6.8 (FF)
     - +7.8
     - +7.1 (FF), +0.03 (SS)
   * - Power on the workload, mW
     - 59.69
     - 60.11
     - 271.21 (goal 275.0)
     - 273.78
   * - Static IR drop
     - 0.47%
     - 0.47%
     - 1.06%
     - 1.06%
   * - Insertion delay at SS, ps
     - 242.0 to 270.3 (share 283)
     - 240.7 to 271.6 (share 277)
     - 524.6 to 574.6
     - 501.3 to 575.5
   * - Skew, block and lane, ps
     - 28.3
     - 30.9
     - 49.9, 28.3
     - 74.2, 30.9
   * - Clock slew, worst corner, ps
     - 44.0
     - 44.9
     - 46.6, fabric 33.5
     - 46.6, fabric 32.5
   * - Trunk wire on its layers, and pin access pieces, um
     - 8,730, 36.9
     - 9,427, 41.0
     - 10,243, 169.4
     - 15,931, 191.0
   * - SLVT share
     - 1.3%
     - 1.4%
     - 14.4%
     - 16.6%
   * - Flat timing, setup and hold, ps
     - -
     - -
     - +28.2, +6.7
     - +22.6, +6.9

The top's trunk holds more wire because its trees reach 142 spare flip-flops as well, 64 of them
on ``clk_fabric`` along the north edge, far from the host bus's registers. The top's worst hold is the shift-mode
removal check of ``u_resync_reset.first`` from ``rst_core_n`` at SS: the ECO stage pads the reset
and scan inputs in shift with no margin, and here the pad landed at +0.03 ps, where top-13's had
+7.9 ps. In func the worst hold is +7.1 ps at FF.

Sign-off
--------

``make signoff`` of commit 738f7cc ran in a clean clone with an empty build folder, beside the
mutant proof of ``desc_room`` from reset and, at its end, a CI run. Every level was built again from
its sources, and all nine steps passed in 11,285 s (``runs/excerpts/lane_release_1_4.txt``,
``runs/excerpts/top_release_1_4.txt``):

.. code-block:: text

   step               result seconds
   synth-lane         pass   15
   synth-top          pass   21
   release-equivalence pass   29
   layout-lane        pass   280
   layout-top         pass   530
   verdict-lane       pass   2775
   verdict-top        pass   7294
   checks             pass   284
   saturation         pass   57
   SIGNOFF PASS tlsrx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tlsrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars' record check passed 19 of 19 items in the lane and 20 of 20 at the top, and the
figures equal the record runs' (cell area 10,457 and 12,413 um2, power 60.11 and 273.78 mW, setup
+68.9 and +20.1 ps, hold +6.8 and +0.03 ps). The top's goals check passed 5 of 5, and its mutants
and coverage checks read 27 of 30 and 20 of 20 mutants and 99.6% of lines and 98.5% of branches,
as in release 1.3. The checks step ran the spare check on both routed levels:

.. code-block:: text

   PASS spare check: 30 clusters, 600 spares, 60 ties, 68999 logic cells, largest reach 22.26 um at
   rebuffer10959 (limit 25), spare area 86.6 um2, 0.83% of 10456.7 um2
   PASS spare check: 71 clusters, 1420 spares, 142 ties, 82611 logic cells, largest reach 32.86 um
   at rebuffer13080 (limit 35), spare area 205.0 um2, 1.65% of 12412.9 um2

The spare check's area counts the spares alone, and the cell mix counts them with their ties
(89.2 and 211.2 um2). ``make handoff`` in the same clone collected both levels' views with the
spare maps (``runs/excerpts/handoff_manifest_1_4.txt``). A CI run of commit 90db41f, whose sources
differ from this record's commit only in ``runs/``, ``doc/`` and ``README.rst``, passed 11 of 11
steps in 873 s in a clean clone with an empty home folder, while ``make handoff`` ran beside it.

What failed or went unchecked
-----------------------------

- The trunk-layer rule on a tree net among the registers, beside the supply grid's via stacks, is
  reached by no rule (trial S9, above). Top-14 passes.
- Trials S9 to S13 ran on a copy of lane-10, and S9 with seven threads. The record runs ran in the
  copy of trial S13. A first clean clone, of commit 81d5c6b, built layouts byte-identical with
  S13's, and its lane verdict passed, but the machine was replaced during its top verdict. The
  release run above, on the new machine, rebuilt both levels, and its figures equal the record's,
  but no checksum compares its layouts with S13's.
- The top's record run covered only the checks whose figures moved (placement, routing, power, ir,
  slack, constrained, exceptions, goals, levels). Its goals check erred on the two bench figures,
  which only the bench check measures. The release run's whole sign-off measured them and passed.
- The power figures of trials S1 to S13 were not measured, but for S5's lane.
- The top's area goal is met by 87.1 um2, within the spread of about 200 um2 seen between
  placements (trials S8 to S13), so a later change to the top's placement may miss it.
