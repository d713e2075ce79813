Integration of tlsrx
====================

``tlsrx`` is the inline TLS 1.3 receive engine of one 50GbE port, and the DPU places four of them.
Each engine is a hard macro of 565.38 by 565.38 um on ASAP7, clocked at 1.06 GHz. Inside it, four
hardened decrypt lanes (``tlsrx_lane``) stand 2x2 around a central cross, which holds the top's
own logic and its two context SRAMs. The ports, registers and commands are specified in the
interface note (Interface of tlsrx), and the floorplan, clocking and budgets are derived in the
plan (Bistort-TLSRX implementation plan).

Both levels of release 1.0 pass the sign-off with the release bars: the lane as lane-8 and the top
as top-8. Release 1.1 is a functional ECO on top-8 (ECO 1, below), with the same outline, pins,
lanes and placement. Release 1.2 has release 1.1's function and registers, with the top laid out
again from RTL as top-10: the same outline, pins, bumps and lanes, clock gates at the top and
7.4 mW less power (Release 1.2, below). It is not signed off at the top: its sign-off passes every
check but the goals check, on the area goal (13,868 against 12,500 um2), and the project's clock
check fails on two short trunk pieces off M6-M7. Release 1.3 keeps the function, ports and
registers and lays out both levels again as lane-9 and top-13, with the lanes' pins in one window
for each interface and the lanes turned so that every window faces the centre of the arm
(Release 1.3, below). Release 1.4 keeps all of that and lays both levels out again, as lane-10
and top-14, with clusters of spare cells in the base layers for a later fix in metal alone
(Release 1.4, below). Every figure here names the run that made it. The run table (Runs) gives
each run's RTL, flow and record, and "project checks" are the project's own clock, timing, cell
and scan checks on that run.

Release 1.4
-----------

Release 1.4 keeps release 1.3's function, ports, registers, outline, pins, bump pattern and
floorplan, so a chip that integrates release 1.3 takes it unchanged at the engine's boundary.
Both levels are laid out again with spare cells in their base layers (lane-10 and top-14), for a
later fix in metal and vias alone.

Spare cells
~~~~~~~~~~~

Each level holds clusters of 20 spares, each cluster with a tie-low and a tie-high of its own
(Bistort-TLSRX implementation plan, Spare cells):

.. list-table::
   :header-rows: 1

   * - Spares of one cluster
     - Count
   * - ``NAND2x1``, ``NAND2x2``, ``NOR2x1``, ``NOR2x2``, ``AOI22x1``, ``OAI22x1``, ``INVx2``,
       ``BUFx4``
     - 2 each
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
   * - ``SDFHx1`` (scan flip-flop with an inverted output ``QN``)
     - 2

All cells are the kit's LVT cells (``*_ASAP7_75t_L``). A cluster's instances are named
``spare_cNNN_<cell>_<k>`` (``spare_c012_nor2x2_2``), and its ties ``spare_cNNN_tielo`` and
``spare_cNNN_tiehi``. The tie-low drives the net ``spare_cNNN_low``, which holds every input of
the cluster's gates and the D, SI and SE pins of its flip-flops. No spare output is connected, and
the tie-high's output is free, for an ECO that needs a constant 1. Every cell of a logic level
(taps, fill and spares aside) stands within 25 um of a cluster's centre in a lane and 35 um at the
top, so that a fix's wire stays under about 50 um.

The spare flip-flops are clocked from the start, on the ungated clock of the registers around
them: ``clk_core`` in the lanes, ``clk_core`` in the top's arm and ``clk_fabric`` along the top's
north edge, where the host bus's ports stand. They are sinks of the built clock tree, so the
insertion delay, skew and clock slew figures below include them. They are on no scan chain: an
ECO that uses one rewires D and QN, and stitches it into the nearest chain in metal where it must
be scanned. A flip-flop's clock pin must not be moved to another net, since a metal fix cannot add
or size a clock buffer.

The spare map of each level, written from the routed database by ``scripts/spare_map.tcl``
(``make spare-map-lane``, ``make spare-map-top``), lists every spare and tie with its master, role
(spare or tie), cluster, place in um in the level's own coordinates and, for a flip-flop, its clock
net. ``make handoff`` puts it beside the level's views as ``spare_map.tsv``. An ECO names its
spares under ``[frozen]`` ``except`` with the instance names of the map. ``make check-spares-lane``
and ``make check-spares-top`` (``scripts/spare_check.tcl``) prove on a database that every spare
is still a spare: inputs on its cluster's tie-low, outputs unconnected, flip-flop clocks on an
ungated clock net, each cell within 5 um of its cluster's centre, and the coverage radius. A used
spare fails that check by design, so after an ECO the check's findings list exactly the spares
the ECO took.

Release 1.3
-----------

Release 1.3 keeps the engine's function, ports, registers, outline, pins and bump pattern, so a
chip that integrates release 1.2 takes it unchanged at the engine's boundary. Inside the engine,
both levels are laid out again from a new floorplan (Bistort-TLSRX implementation plan,
Floorplan):

- The lanes ``u_lane0`` to ``u_lane3`` stand R0, MY, MX and R180, where release 1.2 had R0 for
  the north lanes and MX for the south lanes (Outline and pins, below).
- The lane's pins stand in one window for each interface on its south edge, packed toward the
  master's east end, which faces the vertical arm in every lane. The lane's ports are unchanged,
  and its LEF and timing views follow the new pin places.
- The lane's own insertion delay budget is 283 ps, in place of 300 ps. It is the 590 ps of the
  engine less the top's measured arrival at the lane clock pins and 7 ps of margin (Clocks,
  below).
- The top's clock trunk stays on M6 and M7, but for the pin access pieces (Clock-trunk layers,
  below).

The combine unit holds a copy of its result register and the tracker's assertion has a guard,
both proved equal to release 1.2 (Verification of tlsrx, Changes since release 1.2). The hand-off
views of release 1.3 come from lane-9 and top-13. Its sign-off figures are given in
``runs/floorplan_1_3.rst``.

Release 1.2
-----------

Release 1.2 keeps the engine's ports, registers, outline, pins, bump pattern and lane block, so
a chip that integrates release 1.1 takes it unchanged. Inside the top, synthesis turns the enables
of register groups into clock gates, which the layout ties to ``scan_en`` and copies beside their
registers, so 5,201 of the top's 10,002 register bits see the clock only when they load. The
registers behind a gate come one gate's delay after their neighbours; the clock figures below
include them. The hand-off views of release 1.2 come from top-10.

Release 1.1
-----------

Release 1.1 adds three register fields on the core side of the host bus, for tag failures:

.. list-table::
   :header-rows: 1

   * - Register or bit
     - Offset
     - Access
     - Content
   * - ``STATUS[2]``
     - 0x004
     - RO
     - A status beat with code 2 (decrypted, tag wrong) has left on the egress since the last clear.
       Sticky.
   * - ``STATUS_CLEAR[2]``
     - 0x008
     - W1C
     - Writing 1 clears ``STATUS[2]``.
   * - ``TAG_FAILURES``
     - 0x014
     - RO
     - Status beats with code 2 since the core reset, 16 bits, saturating at 0xFFFF.

In release 1.0, 0x014 is unmapped and an access gets ERROR. A core reset clears the new bit and the
count, and a fabric reset leaves them. Where a failure meets a read or a clear in one core cycle, and
what the first cycles after each reset give, the interface note states (Interface of tlsrx, Tag
failures and Resets). Nothing else changes at the ports: the outline, pins, lanes, supply grid and
clock pins are release 1.0's, and so are the lanes' GDS, LEF and Liberty. The figures below that
change with the ECO are given for both releases.

Outline and pins
----------------

The engine is drawn in R0 with its core one site row (1.08 um) inside the die. It takes
319,655 um2 against the specification's 320,000 um2. Ingress comes in on the west edge, egress
leaves on the east edge, and the clocks, resets, host bus, resync port and test pins are on the
north edge. The south edge has no pins.

.. list-table:: Lanes inside the engine (origin at the engine's lower left)
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower left (um)
   * - ``u_lane0``
     - north-west
     - R0
     - 10.80, 421.20
   * - ``u_lane1``
     - north-east
     - MY
     - 287.71, 421.20
   * - ``u_lane2``
     - south-west
     - MX
     - 10.80, 10.80
   * - ``u_lane3``
     - south-east
     - R180
     - 287.71, 10.80

Each lane is 266.76 by 133.38 um. The lanes' pins all face the horizontal arm between them
(y = 144.18 to 421.20 um), where the top's logic stands, and the west and east pins of the engine
stay within that arm's height. Each lane's pin windows lie at the end of its edge that faces the
vertical arm, which is the master's east end in every orientation above. The vertical arm is
10.15 um wide and the edge channels are 10.80 and 10.91 um.

Signals use M1 to M7, with routing from M2. M8 and M9 carry only power, and the supply pins are on
M9. The lanes use M1 to M6 for signals and power, so the top's nets from the north edge reach the
arm on M7 over the north lanes.

The positions below follow from ``flow/top/pins.tcl``. The clock pin is placed by hand. The other
pins are spread by the pin placer within their group's range and fixed there before placement, so
their exact places are those in the abstract LEF that is handed off. Pins on the west and east edges
are on the horizontal layers (M4, M6) and pins on the north edge on the vertical layer M7.

.. list-table:: Pins of tlsrx in R0
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Edge
     - Position (um)
     - Layer
   * - Core clock
     - ``clk_core``
     - 1
     - north
     - x = 282.69, the middle of the edge, alone in x = 279.69 to 285.69
     - M7
   * - Ingress
     - ``in_*``, with ``in_ready`` and ``in_lane_ready``
     - 196
     - west
     - y = 146.18 to 419.20
     - M4, M6
   * - Egress
     - ``out_*``, with ``out_ready``
     - 209
     - east
     - y = 146.18 to 419.20
     - M4, M6
   * - Host bus (AHB-Lite)
     - ``h*``
     - 113
     - north
     - x = 0 to 565.38, outside the clock pin's 6 um
     - M7
   * - Resync requests
     - ``rsync_*``
     - 66
     - north
     - as the host bus
     - M7
   * - Fabric clock and resets
     - ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``
     - 3
     - north
     - as the host bus
     - M7
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[79:0]``, ``scan_out[79:0]``
     - 162
     - north
     - as the host bus
     - M7
   * - Supply
     - ``VDD``, ``VSS``
     - straps
     - face
     - M9 straps under the bump columns (Supply, below)
     - M9

The engine can be flipped or rotated like any macro, and its pins move with it. Its bumps do too,
which the chip's bump map must follow (Supply, below).

Supply
------

The engine takes its supply through bumps over its own area. The chip's bump map for an engine is
the set of feed points in ``signoff/tlsrx.power.toml``, which ``make power-sources`` writes from the
floorplan's bump pattern (``flow/top/bumps.tcl``, ``flow/top/power_sources.tcl``). The drop
figures below hold only with the chip's bumps on those sites.

The bumps are 16 um pads in 11 columns, 46.152 um apart, at x = 51.876 + 46.152k um (k = 0 to
10), so that the columns at 144.18 and 421.09 um stand over the lanes' centres. Each column has 22
bumps, at y = 20.19 + 25j um (j = 0 to 21), and the rails alternate along it: VDD where j + k is
even and VSS where it is odd. Under each column run four M9 straps of 2 um, 1.2 um apart, which are
the engine's supply pins: VDD at x - 4.8 and x + 1.6, VSS at x - 1.6 and x + 4.8. M8 straps of
2 um, one of each rail every 10 um, cross them, and M7 straps of 0.544 um, a VDD and a VSS strap
side by side in pairs every 10.65 um, cross the whole die and land on the lanes' M6 supply pins.

.. list-table:: Bumps of one engine in R0 (top-8)
   :header-rows: 1

   * - Rail
     - Bumps
     - Sites
     - Straps under a bump (um)
   * - VDD
     - 121
     - column k, row j with j + k even
     - bump x - 4.8 and x + 1.6
   * - VSS
     - 121
     - column k, row j with j + k odd
     - bump x - 1.6 and x + 4.8

Sign-off feeds each bump at six points on M9, three on each of the two straps of its rail under the
pad, at the bump's y and 7 um either side. That gives 726 points a rail, with VDD at 0.63 V.

The pattern moves with the engine. Under R180 or MY the lane columns map onto themselves, but a
VDD site falls where a VSS site was wherever the column or row count is even, so the chip's bump
map must be transformed with each engine's orientation.

Power
~~~~~

.. list-table:: Power on the testbench's workload
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - One engine
     - 277.95 mW (release 1.0), 278.00 mW (release 1.1), 270.64 mW (release 1.2)
     - top-8 and eco1, sign-off; top-10, record run
   * - Each lane within it
     - 59.56 mW, counted as in the lane's own run
     - lane-8, sign-off
   * - Four engines
     - about 1.11 W (release 1.0), 1.08 W (release 1.2)
     - four times the above
   * - Lanes' density under the top's grid
     - about 1.7 W/mm2
     - lane-8

The workload is the testbench's ``workload`` run, 16 AES-128 flows and then 16 AES-256 flows of one
16 KB record each (Verification of tlsrx, section Runs). These figures are estimates. The activity
comes from a simulation without cell delays, so glitch power is left out. Each SRAM counts with the
power that its typical-only Liberty gives on the workload plus a stated power on top, which is
4 mW for ``fakeram_256x128`` and ``fakeram7_64x256`` and 2 mW for ``fakeram7_256x32``. In the lane the SRAMs count 39.89 mW of its 59.56 mW, 17.89 mW from their
Liberty and 22.0 mW stated (lane-8's sign-off report), so about 6.6 mW per SRAM. The lane's power,
the engine's and the static IR drop below rest on those figures, which no SRAM model of the kit
confirms.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% of static IR drop. Because the drops add, it is split as 0.75% inside
the lane and 2.25% in the top's grid (``signoff/tlsrx_lane.limits.toml``,
``signoff/tlsrx.limits.toml``). Sign-off takes the supplies as ideal at the feed points above, so
both shares lie below the bumps and the 3% leaves nothing for the chip's grid, bumps or package.
Until the specification gives the chip a share of its own, the chip must hold VDD and VSS at the
engine's bumps, and its own drop to the bumps comes on top of the 3%.

.. list-table::
   :header-rows: 1

   * - Where
     - Limit
     - Measured
     - Run
   * - Lane cells, from the lane's M6 pins
     - 0.75%
     - 0.38% on both rails
     - lane-8, sign-off
   * - Top, worst point (at the lane instances)
     - 2.25%
     - VDD 1.05% (7.4 mV), VSS 1.05% (7.4 mV), in all three releases
     - top-8 and eco1, sign-off; top-10, record run

The drop analysis feeds each lane's current into the lane's M6 pins at its centre column, so the
top's grid stands on those columns (Bistort-TLSRX implementation plan, Power). On top-7, whose
straps passed up to 6 um from the columns, the lanes read up to 25.1 mV (3.58%).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Use
   * - ``clk_core``
     - north, x = 282.69 um, M7
     - 1.06 GHz (943 ps), 100 MHz in shift
     - Everything but the AHB-Lite slave.
   * - ``clk_fabric``
     - north, placed with the host bus, M7
     - 400 MHz (2,500 ps), 100 MHz in shift
     - The AHB-Lite slave and its registers. Asynchronous to ``clk_core``.

``clk_core`` runs from its pin down the vertical arm to the centre of the horizontal arm, then as an
H-tree to the four lane clock pins and to three taps for the top's own registers. Delay buffers
bring the top's registers to the lanes' mean arrival, so the engine's registers see one insertion
delay, lanes included. The specification allows 590 ps of insertion delay at SS with the aging
derate, from ``clk_core`` to any flip-flop or SRAM clock pin. The lane's share is 277 ps, which is
590 ps less the latest arrival at the lane clock pins measured on trial S9 of release 1.4 (305.8 ps)
and 7 ps of margin; release 1.3's was 283 ps, from trial T9 (299.9 ps). On top-14 that arrival is
299.5 ps, and on top-13 it was 305.7 ps (``make lane-clock-arrival``).

The chip balances its ``clk_core`` tree to that insertion delay. Each engine's clock pin is a sink
whose registers lie up to 590 ps behind it at SS. The chip drives the four engines' pins with equal
latency, so that their registers line up, and clocks its own registers at an engine's ports at that
engine's mean arrival, because the port budgets count from there (Port budgets, below).

Release 1.4 (top-14 with lane-10, project checks in the release's clean clone) takes 501.3 to
575.5 ps of ``clk_core`` insertion at SS, with 74.2 ps of block skew, 30.9 ps of lane skew and
46.6 ps of clock slew at the worst corner, over 55,582 sinks, the spare flip-flops among them. Its
``clk_fabric`` takes 496.7 to 530.3 ps with 33.6 ps of skew and 32.5 ps of slew, over 2,288 sinks, 64
of them spare flip-flops along the north edge.

Release 1.3 (top-13 with lane-9, project checks) takes 524.6 to 574.6 ps of ``clk_core``
insertion at SS, with 49.9 ps of block skew, 28.3 ps of lane skew and 46.6 ps of clock slew at the
worst corner. Its ``clk_fabric`` takes 480.2 to 495.0 ps with 14.9 ps of skew and 33.5 ps of
slew. Release 1.2 (top-10 with lane-8, project checks) takes 536.5 to 584.6 ps of ``clk_core``
insertion at SS, with 48.2 ps of block skew and 49.6 ps of clock slew at the worst corner;
``clk_fabric`` takes 467.7 to 501.9 ps with 34.2 ps of skew and 45.5 ps of slew. The table gives
release 1.0's figures.

.. list-table:: Clock figures, func and shift alike (top-8 with lane-8, project checks)
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion (ps)
     - Skew, block and lane (ps)
     - ``clk_fabric`` insertion (ps)
     - ``clk_fabric`` skew (ps)
     - Clock slew, core and fabric (ps)
   * - SS, aged
     - 533.1 to 577.1
     - 43.9, 38.6
     - 469.9 to 488.6
     - 18.7
     - 45.1, 43.8
   * - TT
     - 389.2 to 420.0
     - 30.7, 21.0
     - 341.0 to 350.6
     - 9.6
     - 34.5, 40.3
   * - FF
     - 321.0 to 347.5
     - 26.5, 17.7
     - 277.4 to 287.0
     - 9.6
     - 33.1, 38.7
   * - Limit
     - 590 at SS
     - 100, 80
     - 590 at SS
     - 100
     - 50 at every corner

The lane alone takes 240.7 to 271.6 ps at SS against its 277 ps (lane-10, project checks), where
lane-9 took 242.0 to 270.3 ps against 283 ps and lane-8 236.7 to 275.3 ps against 300 ps. In the
lane's layout, the RTL's clock gates take their LVT twin (ICGx1), since they head the branches of the
latest registers. The engine's constraints drive every input, the
clock pins included, from a BUFx4 (RVT), and hold every clock path to 50 ps of transition, so both
clocks must reach the pins within 50 ps. They reserve 30 ps of setup and 10 ps of hold uncertainty
on each clock.

``clk_fabric`` needs no phase to ``clk_core``. Between the two clocks run only the bridge's request
and acknowledge and the synchronized core reset, each into a two-flop synchronizer, and access and
response words that the handshake holds still. A request that is up at a fabric reset stays up until
its acknowledge, so the access fields and staging words also hold still through that reset. Only a
fabric reset that meets the core side in reset clears the request, which a second synchronizer of
the core reset, one without a reset of its own, tells the fabric side. The constraints bound each crossing wire to one core period and check
no hold on it.

Port budgets
------------

Each group of ports has a budget in ``constraints/tlsrx.sdc``, given as an input delay and an output
delay of the same size, with 0 ps as the minimum. The budget is the chip's share of the cycle. The
chip must deliver an input within it after the clock edge, and an output leaves the engine early
enough to give the chip that much before the next edge.

The budgets count from the clock's arrival at the engine's registers, not at the clock pin. For
each clock the constraints take as reference the register clock pin whose arrival lies nearest the
mean arrival of that clock's registers over the corners. That is why the chip's registers at the
ports are balanced to the engine's mean arrival.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - func (ps)
     - shift (ps)
   * - Ingress
     - ``in_*``
     - ``clk_core``
     - 425 of 943
     - 4,000 of 10,000
   * - Egress
     - ``out_*``
     - ``clk_core``
     - 380 of 943
     - 4,000 of 10,000
   * - Resync requests
     - ``rsync_*``
     - ``clk_core``
     - 470 of 943
     - 4,000 of 10,000
   * - Host bus
     - ``h*``
     - ``clk_fabric``
     - 1,100 of 2,500
     - 4,000 of 10,000
   * - Scan
     - ``scan_in*``, ``scan_out*``
     - the chain's own
     - half the period, hold only (below)
     - 4,000 of 10,000
   * - Resets
     - ``rst_core_n``, ``rst_fabric_n``
     - none in func
     - 471.5 (core) and 1,250 (fabric) from the pin to the synchronizers, no hold
     - 4,000 of 10,000

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF. In func ``scan_en``
is 0, so no flip-flop takes its scan input. The setup from ``scan_in`` and to ``scan_out`` is
therefore not checked in func, while their hold is. ``scripts/scan_enable_check.py`` proves on the
final netlists that every scan flip-flop and every lane follows ``scan_en`` through buffers only.

Sign-off met every budget on top-8, with the lanes timed by their Liberty views (setup +32.1 ps,
hold +7.0 ps). The flat timing of top-8 with lane-8, which times the lanes' netlists in place, meets
setup at SS by 17.4 ps, the worst endpoint being the resync output registers' inputs, and hold at
FF by 7.2 ps (project checks).

Resets
------

Both resets are active low, asserted asynchronously and released through two-flop synchronizers,
one for each clock domain and one beside each group of core ports. The functional flip-flops are
reset synchronously, so both clocks must run during a reset. Either reset lasts at least 20 ns,
which is eight fabric cycles.

At power-up we assert both resets with both clocks running, hold them for at least 20 ns and
release them in either order. ``in_ready``, ``in_lane_ready``, ``out_valid`` and ``rsync_valid``
stay low until 16 core cycles after the core reset is released. The host then reads
``CORE_RESET`` until the core side is out of reset before it accesses a core-side register,
because such an access gets the ERROR response while the core side is in reset.

Each reset may also be asserted alone. A core reset alone makes every flow context invalid and
frees every fragment, so the host must program every flow again. A fabric reset alone clears only
the AHB-Lite slave and its staging registers, and traffic goes on. The interface note gives the
full effect of each (Interface of tlsrx, section Resets).

Scan and test
-------------

Every functional flip-flop is a scan flip-flop. Only the asynchronous-reset flip-flops of the
synchronizers stay off the chains. The engine has 80 chains with their ports on the north edge:
``scan_in[15:0]`` and ``scan_out[15:0]`` belong to the top's own chains, and
``scan_in[16i+31:16i+16]`` and ``scan_out[16i+31:16i+16]`` to lane ``i``. Each chain lies in one
clock domain, holds at most 800 flip-flops and is stitched by place, with the flip-flops behind one
clock gate kept together. The scan flip-flops have only an inverted output, so a chain of an odd
length inverts.

On top-8 with lane-8, every scan flip-flop is on a chain, the lane chains hold 739 or 740 each,
and all 80 chains shift in simulation (project checks). ``make check-scan-top`` traces the
chains from the netlist and writes their lengths and inversions as an include for the testbench.

.. list-table::
   :header-rows: 1

   * - Signal
     - func
     - shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``clk_core``, ``clk_fabric``
     - 943 ps, 2,500 ps
     - 10 ns each (100 MHz)

``scan_en`` is also the test enable of every clock gate, so the gated branches shift. In test mode
each reset synchronizer's output follows its reset pin, so the tester drives the resets directly.
The constraints have the two modes above. Shift runs at 100 MHz on both clocks with 40% of the
period (4 ns) for every port, and met setup by 275.3 ps and hold by 7.2 ps in the flat timing of
top-8 with lane-8 (project checks). No capture mode is constrained.

Long-life constraints and clock scripts
---------------------------------------

Long-life rules
~~~~~~~~~~~~~~~

The long-life rules stand in ``constraints/long_life.sdc``, which both levels' constraints source
once their clocks are made. It holds the rules that lane-8 and top-8 were timed with. The corner's
role is taken from the Tcl variable ``sdc_role``, else from the environment variable
``SIGNOFF_ROLE``, else it is slow. Any role but slow, typical and fast stops the file with an error.

.. list-table::
   :header-rows: 1

   * - Rule
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - Late cell derate
     - 1.113 (5% OCV and 6% aging)
     - 1.05
     - 1.05
   * - Late net derate
     - 1.05
     - 1.05
     - 1.05
   * - Early derate, cells and nets
     - 0.95
     - 0.95
     - 0.95
   * - SRAM cells (``fakeram*``), late and early
     - 1.2243 and 0.855
     - 1.155 and 0.855
     - 1.155 and 0.855
   * - Maximum transition
     - 80 ps data, 50 ps clock paths
     - the same
     - the same

Setup is timed at SS (0.63 V, 100 C) with aging, and hold at FF without it. The SRAMs have only a
typical model, so their arcs take another 10% each way.

The chip can source the same file in its own constraints, to time its logic and the four engines
by the same rules. It sets the role first and creates its clocks before, because the clock-path
limit applies to the clocks that exist when the file is read:

.. code-block:: tcl

   # CLOCKS
   create_clock -name clk_core -period 943 [get_ports <core clock port>]
   create_clock -name clk_fabric -period 2500 [get_ports <fabric clock port>]

   # LONG-LIFE RULES
   set sdc_role slow
   source <path>/long_life.sdc

Note these points at the chip's level:

- Only the environment variable ``SIGNOFF_ROLE`` is read, not a Tcl variable of that name, so a
  session that sets the role in Tcl must use ``sdc_role``.
- Times are in ps, the unit of the kit's libraries.
- The derates apply to every cell and net of the current design. The SRAM derate matches only
  library cells named ``fakeram*``, and an SRAM of another name gets none.
- The file sets the Tcl variables ``long_life_role`` and ``aging`` in the scope that sources it.
- The file sits beside each level's constraints, which source it from their own folder, and the
  layout flow copies it beside its copy of them.

Clock-trunk layers
~~~~~~~~~~~~~~~~~~

Clock nets above the last buffer level are routed on M5 and M6 in the lane and on M6 and M7 at the
top. Such a net reaches no register clock pin and feeds buffers, inverters, clock gates or a
hardened block. ``flow/common/trunk_layers.tcl`` gives each of them the layer range from the level's
``MIN_CLK_ROUTING_LAYER`` to its ``MAX_ROUTING_LAYER``. It runs before global routing (the lane's
pre-route hook, and ``flow/top/global_route.tcl`` at the top) and again in the ECO stage. The
router's own clock layer range leaves out nets into clock gates, whose clock pin it counts as a
register's, and this script covers them. Ways into the pins may still leave the range. The nets into
the lanes' clock pins keep the router's own choice. The top's clock script closes M5 along the
last link to each lane pin, from the edge of the link's buffer, and keeps every cell out from
under the link. The top's global routing keeps half of M6 free at both feet of the vertical arm,
where trunk nets change M7 tracks (Bistort-TLSRX implementation plan, Clock tree). The chip can run
the same trunk-layer script before its own global routing, with the two variables set to its trunk
layers.

On lane-8 and top-8 no trunk net leaves its layers beyond the pin access pieces, which come to
37.0 um in the lane and 77.4 um at the top (lane-8 and top-8, project checks, whose log excerpts
in the runs folder hold the trunk-layer and insertion delay reports of both levels). On top-10
two nets left M6-M7 by 1.34 and 0.13 um of M5. On lane-9 and top-13 none does, and the pin access
pieces come to 36.9 um in the lane and 169.4 um at the top (project checks). On trial T10c, a
placement that was not released, two nets of the register trees into clock gates still left M6-M7
by 0.13 and 0.22 um (runs/floorplan_1_3.rst).

Clock reports
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Script
     - Reports
     - Make targets
     - Limits
   * - ``scripts/clock_check.tcl``
     - Trunk wire by layer in the level's routed database, excepting pieces of up to 2 um within
       0.5 um of one of the net's pins. Insertion delay, skew and slew of every clock on the flat
       design, in func and shift at SS, TT and FF.
     - ``make check-clock-lane``, ``make check-clock-top`` (both in ``make checks``), and
       ``make check-clock-bad`` on its bad case (in ``make checks-bad``), from ``tools/checks.mk``
     - 590 ps at SS, skew 100 ps in the block and 80 ps in a lane, slew 50 ps, trunk on M5 and M6
       (lane) or M6 and M7 (top)
   * - ``flow/common/clock_report.tcl``
     - Clock wire by layer with a trunk check that allows 1.5 um a pin, and insertion delay with its
       mean, skew and slew on the level's final database, one corner a session.
     - ``make pnr-lane-clock``, ``make pnr-top-clock``, from ``tools/pnr.mk``, writing
       ``clock_slow.log`` and ``clock_fast.log`` in the level's layout folder
     - the level's ``CLOCK_LATENCY_MAX``, ``CLOCK_SKEW_MAX`` and ``CLOCK_SLEW_MAX``, which are
       283, 80 and 50 ps in the lane and 590, 100 and 50 ps at the top
   * - ``scripts/lane_clock_arrival.tcl``
     - Arrival of ``clk_core`` at each lane clock pin, and the latest of the four, on the flat
       top at SS in func. A missing pin or arrival stops it with an error.
     - ``make lane-clock-arrival``, from ``tools/checks.mk``, writing
       ``build/checks/lane_clock_arrival.log``
     - none of its own. The lane's ``CLOCK_LATENCY_MAX`` is 590 ps less the latest arrival and
       7 ps of margin

The lane's ``clock_slow.log`` gives the top the lanes' mean insertion delay, to which the top's
registers are balanced, and their range, which the top's own report adds behind each lane clock
pin.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/``, with a manifest of the
files. They come from each level's exported layout and from the layout's view stage. For release
1.1 the top's views come from the ECO's database and the lane's are release 1.0's;
``make handoff HANDOFF_RELEASE=1.0`` collects release 1.0's.

.. list-table::
   :header-rows: 1

   * - View
     - Lane
     - Top
     - Corner or mode
     - Notes
   * - GDS
     - ``tlsrx_lane`` stream
     - ``tlsrx`` stream, with the lane cells
     - none
     - Pin shapes are copied onto their metal. The SRAMs are abstracts with no layout.
   * - Abstract LEF
     - ``tlsrx_lane.lef``
     - ``tlsrx.lef``
     - written in the slow session
     - Each layer that the level uses is covered across the outline, so the chip routes nothing
       over it. The top's supply pins are its M9 straps.
   * - Liberty
     - ``tlsrx_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``tlsrx_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - slow (SS with the aging derate), typical (TT), fast (FF)
     - Estimates (below).
   * - Netlist
     - ``tlsrx_lane.v``
     - ``tlsrx.v``
     - none
     - The routed netlist with its scan chains, the top's from its ECO stage.
   * - SPEF
     - ``tlsrx_lane.spef``
     - ``tlsrx.spef``
     - one extraction corner
     - One set of RC rules serves the slow and the fast corner, so each level has one SPEF.
   * - SDC
     - ``tlsrx_lane_func.sdc``, ``_shift.sdc``
     - ``tlsrx_func.sdc``, ``_shift.sdc``
     - func, shift
     - Written at SS with the slow role (below).
   * - Spare map
     - ``spare_map.tsv``
     - ``spare_map.tsv``
     - none
     - Every spare and tie with its cluster, place and clock net (Release 1.4, above).

The Liberty views are timing models of the routed level, written with its propagated clocks and
extracted wires, a source latency of 0 and no driving cell on the inputs. Only the slow view
carries the aging derate, and only in its setup and hold checks: the view writer leaves derates
out of the output and clock arcs, so the level above applies ``constraints/long_life.sdc`` to the
block, as the top does to its lanes. A view is an estimate wherever its arcs reach an SRAM, because the SRAMs
have only a typical model and the constraints stand in for the other corners with 10% each way.
The lane's ``cfg_key``, ``cfg_hash`` and ``cfg_iv`` inputs end at the data pins of its key and
H/IV SRAMs, so the lane's views are estimates at all three corners, and the top's views rest on
them.

The SDCs are written by the timer from the routed level in each mode, with the reference register
of each clock resolved, so they need neither the long-life file nor the sign-off's procedures.
They carry the slow corner's derates and the BUFx4 driver and 10 fF load of the ports. For typical
or fast timing the chip reads them and then sources ``constraints/long_life.sdc`` with the role
set, which sets the derates again for that role.

.. list-table:: Limits of each level
   :header-rows: 1

   * - Limit
     - Lane
     - Top
   * - Clock period, func
     - 943 ps
     - 943 ps (``clk_core``), 2,500 ps (``clk_fabric``)
   * - Maximum transition
     - 80 ps data, 50 ps clock
     - 80 ps data, 50 ps clock
   * - Insertion delay at SS
     - 277 ps, the lane's share (283 ps in release 1.3)
     - 590 ps, lanes included
   * - Skew
     - 80 ps
     - 100 ps
   * - Static IR drop
     - 0.75%
     - 2.25%
   * - Highest signal and supply layers
     - M6, M6
     - M7, M9
   * - Die area
     - 35,600 um2 (35,580 drawn)
     - 320,000 um2 (319,655 drawn)

``make handoff`` collected release 1.0's views from the clean rebuild of lane-8 and top-8 that was
signed off, and release 1.2's from the clean clone of commit 40c806c after its ``make signoff``
(lane-8 and top-10, ``runs/excerpts/handoff_manifest_1_2.txt``), and release 1.3's from the clean
clone of commit 2ae2e36 during its ``make signoff`` (lane-9 and top-13,
``runs/excerpts/handoff_manifest_1_3.txt``), and release 1.4's from the clean clone of commit 738f7cc
after its ``make signoff`` (lane-10 and top-14, ``runs/excerpts/handoff_manifest_1_4.txt``); each
manifest names the commit and the databases. Lane-8's LEF and Liberty at all three corners fed
top-8, top-10 and their sign-off runs, lane-9's feed top-13, and lane-10's top-14.

What the host must do
---------------------

The host programs each engine through its AHB-Lite slave. The ports, registers, commands and flow
states are given in the interface note (Interface of tlsrx), whose sections are named below.

- Keys. For each flow the host stages the AES key, the GHASH key H = E(K, 0^128), which it computes
  itself, and the 12-byte static IV. It then writes ``SET_KEY`` for the flow and key size, and
  ``ARM`` with the sequence number and record number at which offload starts (Registers,
  Commands). A command waits on the bus for as long as a segment of its flow's lane stays open.
- Resync answers. A flow that loses its framing sends a request on ``rsync_*`` with a candidate
  record header. The host answers with ``CONFIRM``, naming the candidate's sequence number and its
  record number from the host's own TLS state (Resync requests, Flow states and framing). An
  answer that does not match the flow's candidate is ignored and sets ``STATUS[1]``. The host keeps
  ``rsync_ready`` high, since requests beyond a queue of 8 are deferred, which ``STATUS[0]`` and
  ``RESYNC_DEFERRED`` show (Resync queue).
- TLS KeyUpdate. The host sends ``PASS``, then ``SET_KEY`` and ``ARM`` at a later record boundary.
  Records between the KeyUpdate and the new ``ARM`` fail their tag check and are left to the host
  (Commands).
- Egress. The receiver discards bytes marked in ``out_dup``. Records with status code 2 or 3, or
  without a status beat, are the host's to handle (Egress, Status word).
- After a core reset the host sends ``SET_KEY`` and ``ARM`` again for every flow (Resets).

Open items
----------

For release 1.0, every item that top-7 left open (static IR drop, flat timing, the trunk layers at
both levels and the top's record) is closed on lane-8 and top-8, and both levels pass the
release bars. For release 1.2, ``signoff/pending`` lists two items on top-10: the area goal
(13,868 against 12,500 um2), on which alone the top's release-bar run fails, and two trunk nets
that leave M6-M7 by 1.34 and 0.13 um in the project's clock check. Neither changes a pin, a
timing view or the power that the chip sees.

For release 1.3, top-13 passes the project's clock check with its trunk on M6-M7, and its
standard cells take 12,122.0 um2 (cell mix check), under the goal of 12,500 um2. The sign-off's
figures are recorded in ``runs/floorplan_1_3.rst``.

Beyond that, the following are open for integration:

- The specification gives the chip's grid no share of the 3% IR drop (Static IR drop, above).
- Power, IR drop and every timing path that touches an SRAM are estimates, because the SRAMs have
  a typical model only, and their power is that model's plus a stated figure (Power, above).
- The timing views carry the aging derate in their checks only (Hand-off views, above), so the
  chip applies ``constraints/long_life.sdc`` to the engines as the top does to its lanes.
