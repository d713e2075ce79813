Release 1.1 rebuilt in one piece
================================

Release 1.1's figures came from two builds whose release 1.0 layouts are the same. To show that
its commit rebuilds it in one piece, ``make signoff`` was started at 20:47 on 26 December 2026 on
a fresh clone of commit 70d7e4b, the last of release 1.1, with ``build/`` a link to an empty
folder and no folder of locked files beside the clone, so that the commit's own limits stood and
the sign-off's lock check had nothing to compare (N/A). It ran with the commit's defaults: 8
layout threads and 12 sign-off jobs.

.. code-block:: text

   step               result seconds
   synth-lane         pass   10
   synth-top          pass   15
   layout-lane        pass   164
   layout-top         pass   474
   verdict-lane       pass   1763
   verdict-top        fail   3867
   checks             pass   531
   eco1-layout        pass   453
   eco1-lanes         pass   1
   eco1-equivalence   fail   1904
   eco1-record        not run
   eco1-verdict       not run
   eco1-checks        not run
   eco1-saturation    not run

The rebuilt lane passed the release bars with release 1.0's figures (SIGNOFF PASS, 28 checks;
lock not applicable). The rebuilt top is top-8 again: the project's checks gave the recorded
figures line for line (insertion delay 533.1 to 577.0 ps at SS, skew 43.9 and 38.6 ps, slew
45.1 ps; flat timing +17.4 ps setup and +7.2 ps hold).

The top's release-bar run was stopped by the kernel's out-of-memory killer after 3,867 s, while
it ran its DRC deck (``Killed``, ``signoff exit 137``). Beside it ran, on the same machine, a
second whole sign-off (the lane of release 1.2, started by a watcher script at the wrong moment)
and release 1.2's layout trials. By then 24 of its checks had passed, among them slack, clocks,
electrical, power, IR drop and LVS; DRC and routing had not ended. This failure is the machine's,
not the design's, but the step is failed and the run is not the one piece that was asked for.

The ECO stage rebuilt release 1.1's top from the rebuilt top-8, the lanes matched release 1.0's
checksums, and the equivalence checker's proof of the ECO netlist ended inconclusive as listed
(``Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... at 1900 s``). The run was then stopped at
23:20, before the ECO's record run, to free the machine for release 1.2's sign-off, so the ECO's
record and release-bar runs, its project checks and the saturation run were not made in this
piece.

The killed step, run again alone
--------------------------------

On 27 December 2026, on a replaced machine, release 1.0's part of the commit's ``make signoff``
ran again alone, in a fresh clone of 70d7e4b with ``build/`` a link to an empty folder and no
locked files beside it: ``make signoff SIGNOFF_STEPS="synth-lane synth-top layout-lane layout-top
verdict-lane verdict-top checks"`` (``runs/excerpts/top_release_1_1_rerun.txt``).

.. code-block:: text

   PASS synth-lane (8 s)
   PASS synth-top (12 s)
   PASS layout-lane (143 s)
   PASS layout-top (357 s)
   PASS verdict-lane (1399 s)
   PASS verdict-top (4318 s)
   PASS checks (191 s)
   wall time 6428 s
   SIGNOFF PASS tlsrx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release-bar run that the out-of-memory killer stopped now passes with the recorded
figures (setup +32.1 ps at SS, IR drop 1.053% and 1.051%, record bars 20 of 20), so that failure
was the machine's. The lane passed too, and the project's checks all passed on the rebuilt
top-8 (clock and cell mix at both levels, flat timing, scan through 16 and 80 chains, the
four-state reset runs and the scan enable).

What failed or went unchecked
-----------------------------

- The ECO's steps of the commit's ``make signoff`` (eco1-layout, eco1-lanes, eco1-equivalence,
  eco1-record, eco1-verdict, eco1-checks, eco1-saturation) were not run in the second piece;
  they were left out for time, since they take about three hours more alone on the machine.
- So release 1.1 is still not shown to rebuild in one piece. Every part that ran, in one or the
  other piece, agrees with the recorded figures; a whole ``make signoff`` of 70d7e4b, alone on the
  machine, is still to do.
