Whole top sign-off
==================

``signoff run signoff/tlsrx.toml -j 3`` on top-6: the frozen RTL with the lane-6 views, the flow
at fd68676, run from a checkout of that commit. An earlier attempt on top-2 was stopped by the
machine's out-of-memory killer after 5 minutes, with four sign-off and layout jobs side by side;
its first checks could not read the final netlist, where a trunk buffer and its net shared a name
(mended in 14674fd). The report's lines of top-6's run as far as it had come when this record was
written are in ``runs/excerpts/top_signoff_1.txt``; the run's verdict is in ``runs/runs.rst`` only
if it finished before the landing.

Passed after 52 minutes: lock, size, design, placement, equivalence, rtl, grid, bench,
parasitics, slack (48 of 48: setup and hold in both modes at SS, TT and FF, lanes by their Liberty
views), corners, coverage, power, macros, clocks, constrained, exceptions, sdc, gate simulation
(22 of 22) and LVS. Routing, DRC, mutants and levels had not reported when this record was
written, so the run has no verdict here; the top's mutants pass in CI (27 of 30 and 18 of 20).

Failed:

- structure: 21 ``rsync_data`` bits that the interface fixes at 0 were unlisted as constant
  outputs. Listed after the run.
- crossings: 448 crossings from ``scan_in`` (asynchronous in func) and from the IV staging words
  into the lanes were unlisted; both are now listed. The reset check failed because the test-mode
  multiplexer of ``tlsrx_reset_sync`` was built by synthesis with a consensus term, which gives
  ``rst_core_n`` a structural path past the synchronizer's first stage to 1,768 flip-flops. The
  wrapper needs a kept multiplexer cell; that is an RTL change after the freeze and is not made.
- ir: static drop on VDD 2.72% against the top's 2% share (19.1 mV at ``u_tracker.u_recnum_ram``,
  at the west of the arm), fed at 165 points under the 50 um bump pattern. VSS passes. The context
  SRAMs sit between bump columns; a denser M8 and M9 mesh over the west of the arm, or feed
  points along the whole strap under each pad, are the candidates.
- electrical: 307 pins over the 80 ps slew limit at SS, the worst 125 ps, on long data nets in the
  arm after routing. The flow's own report counted 400 slew violations at that stage.

The project's own checks on top-6 (``runs/excerpts/own_checks_6.txt``): insertion delay 509.5 to
575.1 ps at SS over 53,500 sinks, lanes included, skew 65.6 ps over the block and 37.6 ps in a
lane, clock slew 51.0 ps at one buffer (limit 50), trunk 2,130.5 um on M6 and 2,931.0 um on M7 with
nine nets partly on M2 to M5, SLVT share 23.5%, channels 10.15 to 10.91 um, all 80 scan chains
shift, no control output unknown after reset. Flat timing across the hierarchy failed setup at SS
by 60.1 ps (TNS -1.61 ns, 76 endpoints), from the fabric staging registers into the lanes' key and
H/IV SRAM data, a crossing bounded at one core period, and from the resync output registers to
their ports. Hold is met by 7.2 ps.
