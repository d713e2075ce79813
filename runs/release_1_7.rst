Segment start, older copies and the bridge at power-up (release 1.7)
====================================================================

Simulation of release 1.6 at its ports showed three faults in the top's RTL: a first segment
after ``SET_KEY`` that started beyond the armed byte was passed as a retransmission, so a new
flow that lost its first bytes never resynchronized; in ``IDLE`` and ``ARMED`` an older copy
moved the expected sequence number back; and the bridge's request kept its power-up value through
both resets. Release 1.7 mends the three in the top's RTL, puts the bridge's new core-reset
flip-flops behind a synchronizer wrapper, removes the unused 256 x 64 memory, takes the top's
limits with the memories it has, and lays the top out again on lane-11's views. The lane's RTL did
not change.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Fault
     - Mend
     - Test
     - Release 1.6's RTL, then release 1.7's
   * - 1
     - ``ARMED`` takes the segment's start as the expected sequence number when the segment lies
       ahead of it or when no segment has arrived since ``SET_KEY`` (the context's ``seen`` bit
       clear), so the first segment after ``SET_KEY`` is searched from its start
       (``tlsrx_segment``); the reference model alike
     - ``resync``: ten flows armed at the first record header of a stream in the upper half of the
       sequence space and sent from its second byte on in segments of 1 to 400 bytes, eight new and
       two keyed again behind their earlier stream's end
     - the resync request of flow 48 (case line 5097) never comes and the run stalls; pass
   * - 2
     - ``IDLE`` and ``ARMED`` pass the part of a segment before the expected sequence number as a
       retransmission once a segment has arrived after ``SET_KEY``, so the number never moves back
       (``tlsrx_segment``); the reference model alike
     - ``rearm``: an older copy of 30 bytes in ``IDLE`` and in ``ARMED`` at a record far ahead,
       ``READ``, ``ARM`` at record 2, then a copy of records 1 to 3
     - ``CTX1`` of flow 104 reads 74d7db35, the copy's end, for 74d7dcb3 (case line 9846); pass
   * - 3
     - a second synchronizer of the core reset on the fabric clock, without a reset of its own
       (``tlsrx_sync_noreset``), tells the bridge whether the core side is in reset; a fabric
       reset that meets the core side in reset clears the request (``tlsrx_bridge``)
     - ``reset_both``: three rounds of a ``READ`` held on the core side behind a long pass-through
       segment when both resets fall, the core reset released first and the fabric reset 3.8 ns
       later, then a ``CORE_RESET`` read four fabric cycles after the release
     - two wait states in every round (3 misses); one wait state, pass. The four-state reset check
       of the synthesized netlists, which failed since release 1.5, passes

The runs used the simulator with seed 1 at 943 ps. On the new RTL every bench case passes
(``workload``, ``reorder``, ``rearm``, ``resync``, ``reset_both``, ``reset_core``,
``reset_fabric``, ``ahb``, ``tag_status``, ``short_segments``, ``tagfail`` and ``single_lane``) and
the model's tests pass (126). The other cases' expectations did not change.

The mend of fault 3 first stood as two flip-flops written in place in ``tlsrx_bridge``; before
the layout they went behind the wrapper ``tlsrx_sync_noreset``, with the same function (the sync
unit bench checks the wrapper, and ``reset_both`` and ``reset_fabric`` pass again on the final RTL).
No other synchronizer was written in place.

The removed memory: release 1.6's record number memory became a ``fakeram_256x128``, so no level
instantiates a ``fakeram_256x64`` any longer. Its model ``rtl/macros/fakeram_256x64.sv`` and
wrapper ``rtl/common/tlsrx_sram_256x64.sv`` are gone, and so is their mention in ``design.json``,
both sign-off configurations, the synthesis and equivalence steps and the SRAM unit bench (its
three memories, 2 of 2 checks pass). ``signoff/tlsrx.limits.toml`` is the specification's new copy,
which gives the top's stated memory power for the ``fakeram_256x128`` (4 mW) and none for a 256 x
64, so the top's power, IR drop and power goal can be measured again.

Layout
------

Lane-11 was laid out again from its netlist, which came out byte for byte as release 1.6's, and
its routed database, DEF and GDS came out byte for byte as before after every flow change below,
so the lane's figures are release 1.6's. The top was laid out on lane-11's views six times
(``runs.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - top-23
     - release 1.7's mends, with the bridge's two core-reset flip-flops written in place
     - flow setup +45.3 ps, hold +5.9 ps; superseded by the synchronizer wrapper before the project
       checks ran
   * - top-24
     - the flip-flops behind ``tlsrx_sync_noreset``; 39,704 cells at synthesis
     - flow setup +17.9 ps, hold +5.5 ps; clock check fails on the trunk-layer rule (0.19 um of M5
       on ``clknet_4_4_0_clock_registers_west``, a jog between two M6 tracks 1.35 um from the pins
       of ``sram_clock_0_0`` and a tree buffer stacked in the next row); spare check fails on two
       ``clk_fabric`` tree buffers, 51.39 and 36.72 um from the nearest cluster centre (limit 35),
       on the branch that runs 2 to 4 um below the north lanes' edge to the clusters on the east
       edge, where the arm holds no logic; flat timing passes (+15.2 ps, +6.7 ps); 12,439.1 um2
   * - top-25
     - spare corridors along both L-shaped ways from a far cluster to its clock's nearest register
     - 80 clusters, spare reach met, but ``clk_fabric`` insertion 617.8 ps over 590 (the tree grew
       branches to the new clusters' flip-flops) and 12,573.5 um2 of cells, over the goal; dropped
   * - top-26
     - one L-shaped corridor; the repair stage routes a trunk net off its layers again
     - the same 74 clusters as top-24, since the branch does not run towards the nearest register;
       the trunk net routed again took the same jog; stopped in the repair stage
   * - top-27
     - top-24's placement; the repair stage then moves the trunk net's nearest load 2 um
     - ``sram_clock_0_0`` moved 2 um, no trunk net off M6-M7, clock check passes; spare check
       fails as on top-24
   * - top-28
     - points every half radius along the lane edges facing the arm count as logic for the spares
       (``flow/top/post_resize.tcl``), with top-27's repair stage
     - 76 clusters (3 on clock corridors); flow setup +40.2 ps, hold +6.7 ps; no trunk net off its
       layers, so the repair stage moved nothing; every project check passes (below)

Both levels were then built again from the commit's sources in an empty build folder on another
machine (30 December 2026: synthesis, ``pnr-lane-final`` to ``pnr-lane-export``, ``pnr-top-final``
and ``pnr-top-export`` with 8 threads, 12 minutes). The lane's GDS and routed database came out
byte for byte as lane-11's again, and the top gave top-28's figures (flow setup +40.2 ps, hold
+6.7 ps, 76 clusters) and a picture equal byte for byte to the first one, which stands as
``doc/layout_top.png``.

Project checks on top-28 (``make checks`` and ``make check-scan-enable`` in that build, 30 December
2026, which gave the same figures as the first run on 29 December): the clock checks of both levels
pass (top ``clk_core`` 518.5 to 577.6 ps at SS, skew 59.1 ps, lane skew 46.9 ps, slew 49.6 ps;
``clk_fabric`` 525.6 to 569.5 ps, slew 40.4 ps; trunk 6,647.2 um on M6 and 7,944.3 um on M7 with
185.4 um of pin access off them), the cell mix (12,451.2 um2, SLVT 16.5%), flat timing (+26.3 ps
setup at SS, +7.5 ps hold at FF), both spare checks (top: 76 clusters, largest reach 32.98 um
against 35, spares 219.4 um2), the four-state reset checks of the RTL and of the synthesized
netlists (no output unknown after reset), the register copies and the scan-enable checks.

Sign-off
--------

In the layout's build of 30 December 2026, with the sign-off command 1.6d:

- Lane, the release bars (``signoff run signoff/tlsrx_lane.toml --release -j 6``): SIGNOFF PASS,
  29 checks, the record bars among them (19 of 19 figures within 2% of release 1.6's record:
  setup +33.2 ps, hold +7.8 ps, 60.10 mW, IR drop 0.47%, 50,664 timed endpoints against 50,632),
  and mutants 29 of 30 and 18 of 20, coverage 100% of lines and 99.4% of branches.
- Top, two record runs of the figures that moved (``--record --only``, each with ``-j 6``, the
  first beside the lane's run). The first, of placement, routing, slack, constrained, exceptions,
  bench, design and size, passed all 8 and wrote 17 figures: setup +37.3 ps, hold +7.4 ps (48 of 48
  slack items), 52,784 timed endpoints, 9,068 excepted, 39,704 cells at synthesis, 12,451.2 um2 of
  cells, 1.612 m of wire. The second, of power, IR drop, goals and levels with bench, placement,
  design and size, passed all 8, counted each lane at the 60.1 mW of its own run and wrote 10
  figures: 273.21 mW on the workload, against the goal of 275.0 mW; IR drop 1.06% on VDD (7.44 mV,
  in ``u_lane0``) and on VSS (7.42 mV, in ``u_lane3``), against 2.25%; all 5 goals met. Both end
  SIGNOFF PARTIAL, as ``--only`` runs do; the other checks of the top run whole in ``make
  signoff`` below. The renewed top rows of ``runs/signoff.csv`` are these figures; the lane's rows
  did not change.

``make signoff`` of commit edd9b2f, which holds the renewed ``runs/signoff.csv``, in a clean clone
with an empty build folder and the locked limits beside it (30 December 2026): 10 of 10 steps pass
in 6,779 s. Synthesis and the layout of both levels took 12 minutes, and both levels' GDS came out
byte for byte as in the layout's own build above.

- Lane, the release bars: SIGNOFF PASS, 29 checks, in 1,658 s; record 19 of 19; setup +33.2 ps,
  hold +7.8 ps, data slew at most 69.5 ps against 80, IR drop 0.47% against 0.75%, 60.10 mW;
  mutants 29 of 30 and 18 of 20 (survivors ``u_tag.key256``, ``key_capture``, ``desc_room``);
  coverage 100% of lines and 99.4% of branches.
- Top, the release bars: SIGNOFF PASS, 30 checks, in 4,135 s; record 20 of 20 within 2% of the
  renewed figures; 48 of 48 slack items, setup +37.3 ps, hold +7.4 ps; data slew at most 73.1 ps
  against 80; IR drop 1.06% on VDD and VSS against 2.25%; 273.21 mW against the goal of 275.0 mW
  and 12,451 um2 of cells against 12,500, all 5 goals met; mutants 27 of 30 and 20 of 20
  (survivors: the walker's ``ARMED`` compare bit 2, the AES slot's phase compare and the resync
  queue's count bit 2); coverage 99.87% of lines and 98.75% of branches; DRC on 650 of the die's
  3,249 windows, as the sign-off draws them; LVS with the SRAMs taken as their LEF pins.
- Project checks: every check passes with the figures of top-28 above, the four-state reset check
  of the RTL and of the synthesized netlists among them (no output unknown after reset).
- Saturation run and ``make random-start``: pass.
