Whole lane sign-off on the frozen RTL
=====================================

``signoff run signoff/tlsrx_lane.toml -j 6`` on lane-5 (the RTL at commit a8e6748, the flow at
1ef6328), run from a checkout of that commit. It took 34 minutes under a loaded machine. The
verdict was SIGNOFF FAIL with 26 checks passed and two failed; the report's lines are in
``runs/excerpts/lane_signoff_3.txt``.

Passed: lock, placement, size, structure, grid, design, LVS, equivalence, crossings, parasitics,
corners, slack (36 of 36: setup and hold in both modes at SS, TT and FF), rtl, macros, bench,
coverage, routing, power, gate simulation (22 of 22), exceptions, clocks, constrained, sdc, DRC,
IR drop and mutants. Power and IR drop rest on the SRAMs' stated power (4 and 2 mW), so they are
estimates.

Failed:

- electrical: 152 pins over the 80 ps slew limit at SS, the worst 242 ps at ``load_slew28095/A``
  and ``u_aes.result[67]/SE``, all on the scan-enable tree. The clock-tree hook had repaired the
  tree with the case-analysis constants lifted, but the sizing for area before detailed routing
  sees no timing on those constant nets and shrank the tree's buffers again. The hook now keeps
  the repaired tree (``set_dont_touch`` on its buffers) with a 25% slew margin.
- record: ``runs/signoff.csv`` has no row yet. A whole run with ``--record`` writes it, which is
  kept for the first run that passes.

The project's own checks on lane-5 (``make checks``): insertion delay 234.2 to 274.5 ps at SS
(300 ps budget in the lane), skew 40.3 ps, clock slew 45.2 ps at SS, 32.7 ps at FF; SLVT share
1.5%; utilization 52.0%; all 16 scan chains shift. The trunk check failed on six nets with 0.01 to
7.36 um outside M5 and M6 beyond the pin-access allowance, against 9,884 um on M5 and M6.
