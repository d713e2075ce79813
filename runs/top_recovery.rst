Power and area recovery at the top (release 1.2)
================================================

Release 1.1's top draws 278.0 mW with its lanes on the workload and has 14,723 um2 of cells for
47,966 synthesized cells. The goals of release 1.2 are 275.0 mW and 12,500 um2, with every
target of release 1.0 kept. This record covers the diagnosis of release 1.1's top, the layout
trials at global route, and the candidate that followed.

Diagnosis of release 1.1
------------------------

The figures come from release 1.1's routed top (run eco1) and from the stage databases of
release 1.0's flow (run top-8), read with ``scripts/recovery_cells.tcl``,
``scripts/recovery_buffers.tcl``, ``scripts/recovery_hold.tcl``, ``scripts/recovery_arm.tcl``
and ``scripts/recovery_power.py``, which read the sign-off's instance power table of the eco1
record run. The layout picture ``runs/pictures/recovery_buffers_1_1.png`` (made by
``scripts/recovery_picture.tcl``) shows the repair buffers by the stage that added them; those
of the timing-driven placement cover the whole arm.

.. list-table:: Cells of release 1.1's top by kind
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Registers
     - 10,002
     - 3,649.3
   * - Logic from synthesis and repair
     - 37,517
     - 3,687.1
   * - Repair buffers
     - 51,218
     - 6,997.4
   * - Hold cells
     - 2,080
     - 146.8
   * - Clock tree
     - 670
     - 149.6
   * - Port buffers
     - 850
     - 92.8
   * - All
     - 102,337
     - 14,722.9

Of the repair buffers, 41,559 (5,866 um2) come from the timing-driven global placement, which
keeps the buffers of its internal repair (GPL-0107: 5,345.9 and 726.1 um2), 3,016 from the
repair after placement, 1,815 from the repair after the tree, 4,407 from the repair at global
route and 421 from the two repair rounds on the routed database. Removing the placement's
buffers at the end of placement again and repairing the root nets shows what they were for:
39,063 serve nets that break the slew limit (12,088 of them the load limit as well), 1,164 nets
that break only the slew limit less the 20% margin, and 1,332 neither; this split is inferred,
since the buffers went in at an earlier placement. The SDC sets no fanout limit. By the unit
that drives them, u_ahb heads the list (10,010 buffers, 1,705 um2: the four lanes' key, H and
IV staging registers and their write data), then u_dispatch (8,176), u_combine (6,207, of which
3,353 on the ``power`` word that feeds its multiplier), u_tracker (5,801) and the lanes' own
outputs (14,185, mostly ``lout_data`` and the combine requests).

.. list-table:: Power of release 1.1's top on the workload, TT (mW, eco1 record run)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - Registers
     - 11.583
     - 0.153
     - 0.028
     - 11.764
   * - Clock tree
     - 2.765
     - 4.124
     - 0.002
     - 6.891
   * - Repair buffers
     - 2.652
     - 3.564
     - 0.553
     - 6.769
   * - Logic
     - 0.526
     - 0.534
     - 0.097
     - 1.156
   * - Port buffers and hold cells
     - 0.092
     - 0.110
     - 0.005
     - 0.207
   * - Top standard cells
     - 17.618
     - 8.485
     - 0.685
     - 26.788

The repair and hold buffers take away 3.71 mW when they go: 2.68 mW of internal power,
0.55 mW of leakage and 0.48 mW for their own input pins. Their output wires stay. Removing
every one of them would just reach the goal, so buffers alone cannot carry it. The registers
draw 44% of the top's own power, nearly all of it internal power at the clock pin: the top has
no clock gate, and its 10,002 registers see every edge.

Hold repair pads ends that already meet hold. Timed without its hold cells at the fast corner,
765 of the 1,410 ends that release 1.0's cells serve after the tree met hold by 5 ps or more
(2,080 of 2,730 in release 1.1). Only 15.6 and 42.7 um2 of cells serve nothing but such ends,
so hold repair is not where the area lies.

Placement without timing (trial B below) routed 1,189 nets through the vertical arm between
the north lanes, against 1,238 in release 1.0. The worst gcell row there asks for 303 runs on
M3's 282 tracks (261 in release 1.0), with 205 of 211 on M5 and 122 of 159 on M7. They are
resync data (173), AHB write and read data (209), scan chains of the north lanes (about 220)
and the combine requests of lanes 0 and 1 (170).

Trials at global route
----------------------

Each trial was laid out to global route from the merged RTL and judged there, with the power
estimate of ``scripts/power_estimate.tcl`` (TT, placement and global-route parasitics,
register and port activities of the eco1 record run, propagated through the logic; it reads
release 1.0's top at global route as 25.12 mW and release 1.1's routed top as 24.92 mW, against
the sign-off's 26.79 mW, since it finds less activity on the repair buffers than the gate-level
run) and the project's clock report at that stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells (um2)
     - Estimate (mW)
     - Setup WNS (ps)
     - Result
   * - top-8 at global route
     - release 1.0
     - 14,645
     - 25.12
     - +23.8
     - reference
   * - A
     - placement keeps no buffers of its timing passes (weights only)
     - 14,927
     - 25.52
     - +22.9
     - the repair after placement put in 34,079 buffers in 10,075 nets instead (11,392 slew
       faults), and setup repair 17,337 more from -370.6 ps
   * - B
     - placement without timing
     - 14,778
     - 25.13
     - -113.6
     - overflow of 824 tracks on 677 gcell edges; 33,146 and 17,961 buffers as in A
   * - G
     - clock gates from synthesis, 334 of 16 bits or more, trees behind them in the same call
     - 13,346
     - 20.14
     - -46.8
     - registers 11.44 to 6.58 mW, but the gated trees came 40 to 90 ps after their gates'
       neighbours: insertion 851 ps, skew 530 ps
   * - G2 to G6
     - gated trees first, larger or smaller gates
     - 13,011 to 14,396
     - 20.8 to 22.6
     - -144 to -36
     - the register taps' trees balanced every register to the deepest gated tree: mean
       insertion 620 to 656 ps
   * - G7, G8, G9
     - gates drive 16 bits or fewer directly, moved or copied beside their registers
     - 13,491 to 13,843
     - 18.5 to 19.9
     - -121 to +12.7
     - a gate's registers can stand beside different lanes (up to 540 um apart); copies fixed
       the slew, but copies stayed on their first gate's tap: insertion up to 614 ps
   * - G10
     - copies made before the trunk, so each joins the tap of its own place
     - 13,879
     - 19.80
     - +32.4
     - insertion 501.7 to 581.8 ps, skew 80.1 ps, 2,301 hold cells; the candidate
   * - C, G3
     - the area price of repair (20, or the default), and the layout tool's high effort
     - as A, as G2
     - as A, as G2
     - as A, as G2
     - byte-identical databases: neither setting changes these stages
   * - G11
     - placement keeps only the buffers of its second timing pass
     - 13,712
     - 19.99
     - -55.2
     - a reset synchronizer's recovery check missed; overflow 580 tracks
   * - G12
     - units placed at 70% density, against 50%
     - 13,819
     - 19.59
     - +22.9
     - skew 56.0 ps, against 80.1 ps
   * - T11
     - G12 with the review's fixes: gates copied before the chains are stitched and named by
       place, groups under four registers joined to a neighbour
     - 13,859
     - 18.67
     - +28.4
     - 337 gates and 199 copies, insertion 525.1 to 581.8 ps, skew 56.7 ps, 2,286 hold cells

Cause and fix
-------------

Buffers cannot carry the power goal alone, and a placement that keeps fewer of them at first
gets them back from the repairs after it (trials A and B). The registers can: their clock pins
take 11.6 mW of the top's 26.8 mW while most of them hold their value. Synthesis now turns the
enables of register groups of 8 to 16 bits into clock gates of the kit (337 gates for 5,201 of
the 10,002 register bits; 250 bits with late or untimed enables keep their multiplexers), and
drops the enable multiplexers with them (41,696 synthesized cells against 47,966). The first
trials built trees behind the gates, which made the registers behind them late, or balanced the
taps' trees to the deepest gate, which made all registers late. Each gate now drives its 16
registers or fewer directly: a gate whose registers stand apart is copied beside each group,
right after global placement, so that the chains see the copies and every copy joins the
register tap of its own place. The registers behind a gate then come one gate's delay after
their neighbours on the tap. The layout ties every gate's test enable to ``scan_en``, which
synthesis leaves low. The design review of the change found the scan order and the trunk rule
faults that the candidate fixes (``doc/design_review.rst``).

The area goal stays missed. The gates take about 850 um2 away, but about 6,500 um2 of repair
buffers remain on the long wires between the units in the arm and the lanes (the AHB staging
registers to the lanes' key, H and IV pins, the dispatch and the combine unit to the lanes, the
lanes' outputs to the egress merge). Shorter wires need the lanes' pin order or the units'
places changed, which moves pins at both levels and was left for later work.

Candidate top-10
----------------

``make pnr-top-final pnr-top-export`` from commit 9ab298b laid out the top with the lane of
release 1.0 (its layout is unchanged; its sign-off on the merged sources passed with the release
bars, 29 checks). The project's checks ran on the routed database (``make checks-top
check-scan-enable``), and the sign-off's power check alone (``signoff run signoff/tlsrx.toml
--only power``, 567 s): 270.64 mW with the lanes, against 278.00 mW for release 1.1. The whole
sign-off of the top was not run on it in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco1)
     - top-10
   * - Placed cells
     - 102,337
     - 96,507
   * - Cell area (um2)
     - 14,722.9
     - 13,868.0
   * - Repair buffers (um2)
     - 6,997.4
     - 6,543.7
   * - Clock gates and copies
     - 0
     - 536 (164.1 um2)
   * - Hold cells
     - 2,080
     - 2,330
   * - Wire (m)
     - 2.2495
     - 2.1833
   * - Setup, flow / flat (ps)
     - +26.8 / +9.9
     - +34.8 / +32.0
   * - Hold, flow / flat (ps)
     - +7.0 / +7.2
     - +7.0 / +7.7
   * - Sign-off setup at SS, func and shift (ps)
     - +26.8, the worse of the two (eco1 record run)
     - +40.9 and +4,532.7 (record run of 27 December)
   * - Sign-off hold at FF, func and shift (ps)
     - +7.0, the worse of the two (eco1 record run)
     - +7.7 and +7.7 (record run)
   * - Static IR drop, VDD and VSS
     - 1.053% and 1.051% (eco1 record run)
     - 1.053% and 1.051% (record run)
   * - Timed endpoints (sign-off)
     - 50,420
     - 50,968
   * - Insertion delay at SS (ps)
     - 533.7 to 582.0
     - 536.5 to 584.6
   * - Skew, block and lane (ps)
     - 48.3, 38.6
     - 48.2, 38.6
   * - Clock slew, worst corner (ps)
     - 47.3
     - 49.6
   * - SLVT share
     - 20.5%
     - 16.0%
   * - Power on the workload, with the lanes (mW, sign-off power check)
     - 278.00
     - 270.64
   * - Top's own cells (mW)
     - 26.79
     - 19.43
   * - Registers / clock tree / clock gates (mW)
     - 11.76 / 6.89 / 0
     - 6.80 / 5.80 / 0.93
   * - Repair buffers / logic / hold and port cells (mW)
     - 6.77 / 1.16 / 0.21
     - 4.80 / 0.97 / 0.12
   * - Estimate of the top's cells (mW, ``scripts/power_estimate.tcl``)
     - 24.92
     - 18.44

The flow's report lines of top-10:

.. code-block:: text

   [INFO FLW-0954] Placed 337 clock gates and 199 copies beside their registers.
   [INFO FLW-0970] After func round 1: setup 34.8 ps (TNS 0 ps), hold 7.0 ps, 0 slew and 0 load violations.
   func   SS     clk_core      55136       536.5       584.6      48.2         38.6      49.6
   func   SS     setup      4       32.0          0.0  u_resync.count[3]$_SDFF_PP0_/D
   func   FF     hold       4        7.7          0.0  u_lane1/u_seg.u_plan.walk_end[14]$_DFFE_PP_/SI
   SLVT share                          16.0%
   80 passed, 0 failed

Record run of top-10
--------------------

The machine was replaced before the record run, so both levels were laid out again from the
committed files (commit b08a93d) into an empty build folder: the top's clock check gave top-10's
figures line for line, and a second build in a clean clone gave the same lane and top netlists
and top parasitics, byte for byte. ``make record-top`` (``signoff run signoff/tlsrx.toml --record
-j 12``, 58 minutes, alone on the machine but for the clone's layout) wrote the top's rows of
``runs/signoff.csv``. Its verdict is SIGNOFF OPEN: 28 checks passed, and only the goals check is
open, on the pending area goal (``runs/excerpts/top_record_1_2.txt``):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 655 s
   PASS  power        4 of 4 items passed, 1511 s
   PASS  ir           2 of 2 items passed, 2439 s
   PASS  clocks       16 of 16 items passed, 2551 s
   PASS  drc          3 of 3 items passed, 3498 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 13868 (at most 12500) [open: ...]
   SIGNOFF OPEN tlsrx (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
      pass  setup/func/SS: 0.040864 ns (at least 0), u_tracker.ingress_len[0]$_DFF_P_/QN to u_tracker.lookup_end[15]$_DFF_P_/D
      pass  hold/func/FF: 0.007711 ns (at least 0), u_tracker.ingress_flow[4]$_DFF_P_/QN to u_tracker.ingress_seq[16]$_DFF_P_/SI
      pass  drop/VDD: 1.0529 % (at most 2.25), 7.37 mV at u_lane0 (144.18, 487.977)
      pass  drop/VSS: 1.0509 % (at most 2.25), 7.36 mV at u_lane3 (421.092, 77.787)
      pass  power_mw: 270.64 (at most 275)

The sign-off's setup slack at SS is +40.9 ps (release 1.0: +32.1 ps), hold at FF +7.7 ps
(+7.0 ps), and the static IR drop 1.05% on VDD and VSS, as in release 1.1. The sign-off's own
clock check passes; the project's stricter trunk-layer check still fails on the two nets below.

Release-bar runs from a clean clone
-----------------------------------

With the record committed (commit 40c806c), ``make signoff`` ran in a fresh clone of that commit,
with ``build/`` a link to an empty folder and the locked files beside the clone. Its layouts had
been built there from the empty folder during the record run, and were byte for byte those of
the main build; ``make signoff`` found them up to date and ran the rest in 4,822 s, alone on the
machine (``runs/excerpts/top_release_1_2.txt``):

.. code-block:: text

   verdict-lane       pass   1211
   verdict-top        fail   3538
   checks             fail   57
   saturation         pass   16
   SIGNOFF PASS tlsrx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  goals        4 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL tlsrx (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The lane passes the release bars. The top passes 29 checks and the record bars (its figures
equal the record run's), and fails only the goals check, since the release bars take no pending
row: the area goal. The checks step stopped at the project's first failing check, the top's
trunk-layer item; ``make -k checks check-scan-enable`` in the same clone then ran the rest, and
all passed: the lane's clock and cell-mix checks, the top's flat timing and cell mix, scan
through 16 and 80 chains, the four-state reset runs on RTL and netlist, and the scan enable at
both levels. The sign-off step of the checks now runs with ``-k``, so that one failure no longer
hides the others.

A third attempt at the trunk nets
---------------------------------

The stray piece of ``clock_west_south_1`` lay in the 2 um that the M5 obstruction along each
last H-tree link leaves open past the link's buffer: the router ran M6 west from the buffer's
output pin, dropped to M5 for 1.37 um at x = 144.2 um, 3.5 um from the pin, and climbed to M7
at the obstruction's edge. Trial T12 closed M5 in that gap as well, from the buffer's row to
the obstruction, but for 0.5 um round the buffer's output pin (``flow/top/clock_trunk.tcl``,
not kept). Its layout was routed in full and read with the project's clock check:

- both strays of top-10 were gone, but a new one stood on ``clknet_6_7__f_clock_registers``
  (0.16 um of M5 between two M7 tracks), so the router's short jogs moved rather than went;
- the changed routing of the register tree's leaf nets raised the clock slew at SS to 50.8 ps at
  ``u_combine.addend[68]$_DFFE_PP_/CLK``, over the 50 ps limit (top-10: 49.6 ps);
- the ECO stage's detailed routing took 12 minutes instead of 2 and left 16 slew faults, where
  top-10's left none.

The other jog, on ``clknet_2_1_0_clock_registers``, lies in the vertical arm at (278.6, 416.0) um,
where top-10's database has wires on 132 of the 203 M6 tracks across a window 0.4 um wide and
13 um tall, and on 26 of the 36 within about a micron of the jog; the net also carries the
tree's double-spacing rule. Moving from one
M7 track to the next there needs two M6 tracks, so that its two M6-M7 vias keep their spacing,
and the router reached the second through 0.13 um of M5. No wire was drawn by hand for it.

T12 was dropped and top-10 stands. Three attempts (the obstruction along the link in top-8,
routing the two nets again with their pieces closed, and T12) each moved the short M5 jogs to
other trunk nets rather than removing them; the item stays in ``signoff/pending``.

What failed or went unchecked
-----------------------------

- The clock check fails on two trunk nets of top-10: ``clock_west_south_1``, the last H-tree
  link before lane 2, has 1.34 um of M5 under its buffer, and ``clknet_2_1_0_clock_registers``
  0.13 um of M5 in mid-route at the foot of the vertical arm. Routing them again with those
  pieces closed put them elsewhere off M6 and M7. Top-9 had five such nets.
- The flow's ECO stage reads shift-mode hold at -5.0 ps with the slow corner's derates on both
  corners; timed at FF alone, as the sign-off does, shift hold is +7.8 ps.
- The area goal: 13,868 against 12,500 um2.
- The area goal keeps the top's record run at SIGNOFF OPEN and its release-bar run at SIGNOFF
  FAIL (goals only); release 1.2 is not signed off.
