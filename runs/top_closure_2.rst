Top closure after the first whole sign-off
==========================================

Top-6's whole sign-off (runs/top_signoff_1.rst) failed on IR drop and left data slew and one reset
crossing open. The top was laid out again as top-7, first in three trials, each judged by the flow's
final report at SS with aging and by the ECO stage's report on extracted wires. Figures in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - Slew violations
     - After the ECO
   * - top-6
     - frozen RTL
     - +8.4
     - 400 (worst 133)
     - not run
   * - top-7a
     - kept cells for the reset bypass, one copy of the key, H and IV staging a lane
     - +30.9
     - 179
     - 56 slew; -38.7 setup, which came from reading the constraints before the extraction
   * - top-7b
     - one copy of the dispatch's lane input registers a lane
     - +6.4
     - 13
     - -1.4 on ``rsync_valid``; 3 clock pins at 53 ps at the foot of the vertical trunk
   * - top-7c
     - three port reset synchronizers, trunk links of 90 um
     - -47.0
     - 20
     - -19.2 on ``lout_ready[0]``, repair stopped by the price of area (RSZ-9933)
   * - top-7
     - area priced low in the top's repairs, M8 and M9 grid with both nets in every bump column
     - +5.3
     - 6 (worst 82.4)
     - +5.3, no slew violation after two rounds

The staging and lane input copies did most of the work. On top-6, 258 of the flow's 400 slew
violations were on the staging nets and most of the rest on the dispatch's, all of them bits that
one register sent to all four lanes along both lane edges of the arm, where the router detoured
them by up to twice their length. With a copy a lane, each copy stands near its lane, and the
repairs at global routing fell from 5,042 slew violations to 534.

The top-7b and top-7c netlists had a fault: the dispatch's descriptor credit still read the
descriptor counts of all four lanes where it needed its own lane's. The bench failed all 11 runs
with a stall on that RTL, so both trials' timing counts only as a trial. The fault is mended in
top-7's RTL, on which the bench passes 15 of 15.

The -47.0 ps of top-7c was a path from the egress's ready register for lane 0, at the east of the
arm, to lane 0 at the north-west. In the ECO round, ``repair_timing`` stopped at -19.2 ps and
reported that further steps gained less than they cost (RSZ-9933), with ten times the cells' area
free. The top's repairs now price area low (tools/README.rst, Layout), and top-7 meets setup by
5.3 ps in the flow's report without any ECO gain.

The ECO stage reads the constraints after the extraction, because the port delays count from the
register nearest the mean clock arrival, which the constraints pick when they are read. Read
before, they took a register 95 ps early. The stage runs in rounds that each end on the filled
database.

A sign-off run of slack, electrical, crossings, size and structure on top-7 (``--only``, report in
``runs/excerpts/top7_quick.txt``) passed slack 48 of 48 (setup +4.7 ps, hold +7.0 ps), size (47,199
cells) and structure, and the reset crossing of ``rst_core_n``; crossings failed only on the stale
pending row of that crossing. Electrical failed on two pins, 223 ps at the input of
``load_slew74000`` and at the output of ``load_slew73458``, which the flow's hold repair had made an
``HB1xp67`` on a 62 um net. The layout tool's timer gives an HB delay cell no output slew (it read
24.9 ps at the far end where sign-off reads 224), so neither the flow nor the ECO saw the miss. The
ECO stage now turns each HB cell that drives more than 10 um of wire into a BUFx2 and repairs hold
without HB cells: 155 cells on top-7, with hold still met by 5.7 ps in the ECO's report.

The IR drop over the lanes was judged with ``--only power,ir`` on two grids
(``runs/excerpts/top7_ir.txt``): 4.06% on VDD with one bump of each rail per 5,000 um2, and 3.58% on
VDD and 3.55% on VSS with one per 2,500 um2, against the top's 2%. The worst points are the lane
instances, where each lane's 59.55 mW is counted, and a lane's drop follows the distance from its
centre to the nearest strap of the rail: with the interleaved grids the VDD columns pass about 1 um
from the east lanes' centres (13.8 and 14.7 mV) and 24 um from the west lanes' (24.4 and 25.1 mV),
and the VSS columns the other way round. Every other point of the top stays under 10.4 mV (1.5%).
