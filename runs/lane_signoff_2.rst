Second lane sign-off, stopped early
===================================

``signoff run signoff/tlsrx_lane.toml -j 6`` on the lane-r4 layout, which was built from the RTL
with 16 scan chains and the renamed SRAM clock nets. The run was stopped after 10 minutes, once
the remaining failure was clear, so that the next layout could be exported; the report's lines up
to then are in ``runs/excerpts/lane_signoff_2.txt``.

Passed before the stop: lock, placement, size, grid, design, crossings, equivalence of the final
netlist with synthesis (6 of 6), LVS, parasitics, slack (36 of 36) and corners. The naming fault
of the first run is gone.

Failed:

- structure: ``test_mode`` is an input that the lane never reads, because its reset comes
  synchronized from the top. It is now listed under ``[[allow]]`` with that reason.
- electrical: 84 pins over the 80 ps slew limit at SS, the worst 207 ps, all on the scan-enable
  tree (``rebuffer2328`` and its neighbours). Case analysis holds ``scan_en`` constant in both
  modes, so the flow's repair skipped those nets, while sign-off holds their slew to the limit too.
  The clock-tree hook now repairs them once with the constants lifted.

Not reached before the stop: bench, coverage, mutants, gate simulation, power, IR drop, RTL
equivalence, macros, routing and DRC. The first run had passed macros, routing and DRC on the
earlier layout.
