First whole sign-off of the lane
================================

``signoff run signoff/tlsrx_lane.toml -j 4`` on the exported lane-4 layout (the 20:03 netlist),
after the lane RTL had moved on. It took 32 minutes. The verdict was SIGNOFF FAIL with 15 checks
passed; the report's lines are in ``runs/excerpts/lane_signoff_1.txt``.

Passed: lock, size, placement, design, grid, lvs, slack (36 of 36, every mode and corner), corners,
macros, routing, exceptions, constrained, clocks, sdc and drc. Setup slack was +14.7 ps and hold
+7.2 ps in sign-off's own extraction, against +24.8 and +7.4 ps in the flow.

Failed, by cause:

- The final netlist named a net and a cell ``sram_clock_0_0``, because the SRAM clock links gave
  each new net its buffer's name. Yosys would not read it, so rtl, structure, crossings, equiv,
  gatesim, power and ir did not run, and 28 such nets had no parasitics. The nets now take the
  buffer's name with ``_net`` after it.
- The top's bench, which tests the lane where it stands, needs the tracker's ``fakeram_256x64``
  model, so bench, coverage and mutants did not build. The lane configuration now names it.
- Slew on 190 scan-enable pins, up to 225 ps at SS: ``scan_en`` reached the swapped flip-flops
  without a buffer tree. The layout flow must buffer it after the scan swap.
- record: no row in ``runs/signoff.csv`` yet, which a run with ``--record`` writes.

Not yet judged, because the runs above stopped them: power, IR drop, equivalence and the
crossings of the final netlist.
