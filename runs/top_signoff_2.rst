Whole top sign-off on top-7
===========================

``signoff run signoff/tlsrx.toml -j 12`` on top-7 as exported by the flow at commit 3912880 (ECO
stage with the delay cells turned into buffers), with the lane-6 views and the lane's second
whole run (runs/lane_signoff_5.rst) under ``build/signoff/tlsrx_lane``. It ran alone from a
checkout of that commit and took 87 minutes, about 60 of them in DRC (650 windows of 10 um). The report's lines are in
``runs/excerpts/top_signoff_2.txt``.

Verdict: SIGNOFF OPEN, 28 checks passed; open: ir and record, both listed in ``signoff/pending``.
No check failed outside that list.

.. list-table::
   :header-rows: 1

   * - Check
     - top-6 (runs/top_signoff_1.rst)
     - top-7
   * - crossings
     - reset/rst_core_n open
     - 7 of 7
   * - electrical
     - 307 pins over 80 ps at SS, worst 125 ps
     - 13 of 13
   * - slack
     - 48 of 48, setup +18.7 ps, hold +7.1 ps
     - 48 of 48, setup +4.2 ps, hold +7.0 ps
   * - ir, VDD and VSS
     - 9.91% and 6.38%
     - 3.58% and 3.55% (open)
   * - mutants, full and control draws
     - 27 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - drc
     - 3 of 3
     - 3 of 3 (650 windows, no marker outside the stock rules)
   * - synthesized cells
     - 37,591
     - 47,199

The three survivors of the full draw change no output (doc/verification.rst, Mutants). The IR drop
is the one failure, listed in ``signoff/pending``: the worst points are the lane instances, where
each lane's 59.55 mW is counted, and their drop follows the distance from the lane's centre to the
nearest strap of the rail (runs/top_closure_2.rst). Every other point of the top is under 1.5%.
The record check stays open until a whole top run passes.
