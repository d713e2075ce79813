Sign-off of lane-8 and top-8 from a clean checkout
==================================================

``make signoff`` rebuilds both levels from a clean checkout, runs the sign-off command on each with
the release bars and runs the project's own checks. We ran it on a fresh clone of commit 625643e,
with ``build/`` an empty folder, as ``make signoff THREADS=8 SIGNOFF_WHOLE_JOBS=12
SIGNOFF_OPTIONS=--record`` (that commit's Makefile passed ``SIGNOFF_OPTIONS`` to both verdict steps).

Rebuild
-------

.. code-block:: text

   step               result seconds
   synth-lane         pass   10
   synth-top          pass   12
   layout-lane        pass   211
   layout-top         pass   508
   verdict-lane       fail   1
   verdict-top        fail   0
   checks             pass   149
   wall time 891 s

The rebuilt layouts are those of lane-8 and top-8: the lane's final netlist, LEF and slow Liberty
have the same checksums as lane-8's, and the top's clock and flat timing reports are line for line
top-8's. The project's checks all pass on them (runs/excerpts/own_checks_8.txt holds the same
figures).

Both verdict steps stopped at once. That first call passed ``--record`` with the release bars,
which the sign-off refuses:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the record is written in a run of its own (``make record-top``, commit bbc1b88), and the release
runs compare with it.

Lane
----

``signoff run signoff/tlsrx_lane.toml --release -j 14`` on the rebuilt lane gave SIGNOFF PASS with
29 checks passed and the figures of lane-8's own run (runs/excerpts/lane_release_8.txt):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=59.563 period_ns=0.943 setup_slack_ns=0.055245 hold_slack_ns=0.007546 ...
   SIGNOFF PASS tlsrx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top counts each lane at the power of the lane's own report, but only while the files that
report names are unchanged. The first record run in the clean clone started without a lane report,
and a second one with a copy of lane-8's report from another build, whose GDS had been streamed
again with a new timestamp. Both counted the lanes at 0 mW, with only a note, and their IR drop
(0.72% at the context SRAM) and power passed. We stopped them. The export now streams the GDS
without timestamps (5a435c6), and ``make signoff`` and ``make record-top`` refuse a lane report that
is missing, failed or out of date (870f686, 5a435c6). The record run that counts was made after the
lane's release run above, as ``signoff run signoff/tlsrx.toml -j 14 --record``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 833 s
         note: each tlsrx_lane counts with the 59.56 mW of its own run
   PASS  ir           2 of 2 items passed, 2247 s
   PASS  slack        48 of 48 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=277.95 period_ns=0.943 setup_slack_ns=0.032065 hold_slack_ns=0.006995 ...
   SIGNOFF PASS tlsrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The verdict lines are in runs/excerpts/top_signoff_3.txt. Static IR drop is 1.05% on VDD (7.37 mV)
and on VSS (7.36 mV), at the lanes' centres, against the top's 2.25%; setup +32.1 ps and hold
+7.0 ps over 48 slack items; electrical 13 of 13; DRC and LVS pass. The run took 65 minutes at
``-j 14``.

Release
-------

``make handoff`` in the same clone collected both levels' views in 4 minutes
(runs/excerpts/handoff_manifest_8.txt); the top's LEF and Liberty were written there for the first
time. The lane's run above used the release bars and passed. The top's release run, which compares
with the record just written, was not made: the record run had to come first, and the two whole
runs of the top did not both fit in the session.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make signoff``, rebuild and project checks
     - pass (verdict steps stopped, above)
     - 891 s
   * - lane, ``--release``
     - SIGNOFF PASS, 29 passed
     - 25 min
   * - top, ``--record``
     - SIGNOFF PASS, 29 passed
     - 65 min
   * - ``make handoff``
     - 18 views and the manifest
     - 4 min
