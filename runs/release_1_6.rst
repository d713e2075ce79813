The abandoned record's number at an ARM (release 1.6)
=====================================================

Release 1.5 mended seven of nine faults that simulation of ``tlsrx`` showed at its ports, one in
part, and left one open (``release_1_5.rst``). Release 1.6 mends the last two in the top's RTL,
lays the top out again on lane-11's views and clears the two project checks that release 1.5's
``make signoff`` failed. The lane's RTL did not change.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Fault
     - Mend
     - Test
     - Release 1.5's RTL, then release 1.6's
   * - 7
     - The record number memory is a 256 x 128 macro, as the context memory is. Its high half
       takes the abandoned record's number when an ``ARM`` meets a record in progress (or a
       pending abandon), every later command and notice carries it, and the flow's next segment
       puts it into the abandon descriptor. The expected sequence number is left alone
     - ``rearm``: ``ARM`` inside a record numbered 0x12_0000_xxxx for one numbered
       0x7789_0000_yyyy, alone, followed by ``PASS`` and ``ARM``, and followed by a second ``ARM``,
       with a ``READ`` after each command, on four flows
     - read of ``CTX1`` gives 00009784 for 0b24d567; the same scenario without the reads: a code-3
       beat with record 0000778900009784 for 0000001200009784; pass
   * - 8
     - ``ARMED`` compares the expected with the armed sequence number also where ``ARM`` met a
       record in progress
     - ``rearm``: the issue's input, ``ARM`` 2 bytes into record 5's ciphertext in ``OFFLOAD``,
       with a copy that starts before and one beyond the armed byte
     - data beat 40 of flow 94 differs (offloaded inside the copy); pass

The runs used the simulator with seed 1 at 943 ps, on the whole ``rearm`` run and on the fault-7
scenario alone. The reference model now checks ``CTX1`` in ``IDLE`` and ``ARMED`` once a segment
arrived after ``SET_KEY``, which the ``ahb`` and ``reorder`` runs read too; both pass. The top's
function checks on the new RTL (sign-off lock, design, bench, coverage and mutants): 16 of 16 bench
items, coverage 99.9% of lines and 98.8% of branches, mutants 27 of 30 and 20 of 20 control, as in
release 1.5.

The memory's cost: 26 macros as before, but one ``fakeram_256x64`` became a ``fakeram_256x128``,
which the specification counts at 4 mW of stated power instead of 3 mW (the sign-off then could not measure the top's power, below); the stack of the two at the
west end of the arm is 169 um tall in the 277 um arm. The 128 flip-flops that hold the word in the
segment and commit stages and the port clusters below took the top's cells from 12,216.0 to
12,414.4 um2 against the goal of 12,500 um2.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - top-21
     - release 1.6's RTL; spare clusters count the signal ports as cells to cover
       (``flow/top/post_resize.tcl``, ``flow/common/spares.tcl``)
     - spare check passes (76 clusters, largest reach 34.78 um); the trunk-layer rule passes; flow
       setup +36.9 ps, hold +6.5 ps, but one slew violation that the ECO stage left:
       ``clkbuf_0_clk_fabric/A`` at 50.5 ps, since the tree builder put the root 46 um down the
       vertical arm from the ``clk_fabric`` port (in top-20 it stood at the port)
   * - top-22
     - the root buffer moved to the ``clk_fabric`` port after the tree is built
       (``flow/top/post_cts.tcl``)
     - no slew violation; clock check passes (``clk_core`` 525.9 to 584.1 ps at SS, skew 58.2 ps,
       slew 47.5 ps; ``clk_fabric`` 506.2 to 555.9 ps, slew 43.3 ps), spare check passes (largest
       reach 34.78 um), flat timing +14.6 ps setup and +7.9 ps hold; flow setup +14.1 ps
       (``u_egress.lout_ready[3]`` into lane 3 through hold padding), hold +5.7 ps in shift

Lane-11 was laid out again because the spare script changed, and its routed DEF and netlist came
out byte for byte as before. The top's setup fell from +36.9 to +14.1 ps between top-21 and
top-22, which differ only in the fabric root's place: the repairs after the tree then took
another course on the egress-to-lane paths. Sign-off slack on top-22 (record run of the size and
slack checks): setup +18.9 ps, hold +7.8 ps; ``runs/signoff.csv`` holds those figures.

Sign-off
--------

``make signoff`` of commit a349601 ran in a clean clone with ``build/`` a link to an empty folder
on 28 December 2026: 12,540 s, 8 of 10 steps passed (``runs/excerpts/release_1_6.txt``). Both
levels were rebuilt from the commit, and every figure that lane-11 and top-22 had given came out
again (top: setup +18.9 ps, hold +7.8 ps, 39,860 cells at synthesis, 12,414.4 um2).

- Lane: SIGNOFF PASS with the release bars, 29 checks; 60.10 mW, IR drop 0.47%, setup +33.2 ps,
  hold +7.8 ps, mutants 29 of 30 and 18 of 20, coverage 100% of lines and 99.4% of branches.
- Top: SIGNOFF FAIL, 26 checks passed (slack 48 of 48, electrical 13 of 13, DRC, LVS, routing,
  bench 16 of 16, mutants 27 of 30 and 20 of 20, coverage 99.9% and 98.8%). The power and IR checks
  stop before they run: the specification's limits give the stated power of a ``fakeram_256x64``
  at the top, and the sign-off requires each memory named there to be a macro of the layout with
  a power above zero. Release 1.6's record number memory is a ``fakeram_256x128``, so the top has
  none. With no power figure, the goals check fails on the power goal (the other four goals
  pass, 12,414.4 um2 among them), and the record check fails on the unmeasured power and on
  ``timed_endpoints``, 52,866 against the 51,618 that the record run of the size and slack checks
  alone wrote. The top's power on the workload and its IR drop are therefore not measured for
  release 1.6.
- Project checks: the clock checks of both levels pass (the top's trunk-layer rule among them),
  the cell mix, flat timing (+14.6 ps setup, +7.9 ps hold), both spare checks (top reach 34.78 um
  against 35), the register copies and the scan-enable checks pass; the four-state reset check of
  the synthesized netlists fails: ``in_ready`` and ``in_lane_ready`` are unknown at 180 core edges
  after both resets, while the RTL run passes. The same check on release 1.5's synthesized
  netlists (commit 2a1e9c8, synthesized again here) fails alike, so it has failed since release
  1.5; that release's excerpt shows only the trunk-layer and spare lines. Probes of the netlist
  simulation show the cause: the bridge's ``request_fabric`` keeps its value through a fabric
  reset when it is up (the mend of release 1.5's faults 2 and 3), so from power-up it stays
  unknown in four-state simulation, the core side's request and command state follow, and the
  tracker's queue count and ``in_ready`` become unknown once ``running`` rises. In two-state
  simulation from random starts (``make random-start``) the run passes.
- Saturation and random-start runs pass.

Release 1.6 is not signed off. Two items stay open: the memory named by the specification's limits
(keeping a ``fakeram_256x64`` at the top would need fault 7 mended without a wider memory, for
instance by a code-3 beat sent when the ``ARM`` is performed), and the reset of ``request_fabric``
at power-up.
