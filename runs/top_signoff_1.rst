Whole top sign-off on top-6
===========================

``signoff run signoff/tlsrx.toml -j 12`` on top-6: the frozen RTL with the lane-6 views, the flow
at fd68676 and the configuration at 2b3b2b3, run alone from a checkout of that commit. It took
71 minutes, most of them in DRC (650 windows of 10 um). An earlier attempt on top-2 was stopped by
the machine's out-of-memory killer, with four sign-off and layout jobs side by side, and a second
on top-6 with ``-j 3`` had not reached routing, DRC and mutants when the session ended. The
report's lines are in ``runs/excerpts/top_signoff_1.txt``.

Verdict: SIGNOFF FAIL, 26 checks passed. Passed among them: slack (48 of 48, setup and hold in both
modes at SS, TT and FF, lanes by their Liberty views), routing, DRC, LVS, grid, power, bench,
coverage, mutants, gate simulation, equivalence, rtl, structure, clocks, constraints and levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - ir
     - FAIL: VDD 9.91% (69.4 mV in ``u_lane2``), VSS 6.38% (44.6 mV in ``u_lane3``), against 2%
     - This run counted each lane with the 59.55 mW of its own sign-off (272 mW in all). The earlier
       attempt, which did not, read 2.72% at the tracker's SRAM. The grid over the lanes, single M9
       straps of 1.6 um with one net to a bump column 100 um from the next of that net and M8 of
       1.6 um at 25 um, is too thin for about 1.7 W/mm2.
   * - crossings
     - OPEN: reset/rst_core_n
     - The test-mode mux of ``tlsrx_reset_sync``, merged with the resets behind it, kept a
       consensus term that gave the pin a path past the first synchronizer stage.
   * - electrical
     - OPEN: 307 pins over the 80 ps slew limit at SS, worst 125 ps
     - 258 of the flow's 400 violations were on the key, H and IV staging nets, which reach all four
       lanes, and most of the rest on the dispatch's shared lane input nets. They ran along both
       lane edges of the arm, where the router detoured them.
   * - record
     - OPEN
     - Written by the first whole top run that passes.

Two survivors of the control draw (tag record load, notice walk stop) had no test that caught them;
both are caught now (doc/verification.rst, Mutants). Each other failure led to a change for the
next layout, top-7 (runs/runs.rst): kept cells for the bypass, a copy of the staging and lane input
registers for each lane, and a denser M8 and M9 grid with both nets in every bump column.
