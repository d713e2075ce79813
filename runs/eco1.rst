ECO 1: tag-failure status and count (release 1.1)
=================================================

Release 1.1 adds ``STATUS[2]``, ``STATUS_CLEAR[2]`` and ``TAG_FAILURES`` at the top (Interface of
tlsrx, Registers and Tag failures), as a functional ECO on release 1.0's routed top. The lanes are
not touched. Release 1.0's RTL, bench and scripts stay as they were, and ``make`` still rebuilds it;
the RTL, model, case and bench changes are ``eco/tlsrx_eco1.patch``, which make applies to a copy of
the checkout in ``build/eco1/tree``.

RTL change
----------

The AHB-Lite slave decodes 0x014 as a fifth core-side register, so the register field that crosses
the bridge grows from two bits to three (``access_register[2]``, a new fabric flop). The core side
registers a tag failure from the egress port (``tag_failed``) and, a cycle later, sets
``STATUS[2]`` and counts it in a 16-bit saturating ``TAG_FAILURES``. The command decode keeps
reading only the low two bits, since the fifth register is the only one with bit 2 set. Synthesis of
the patched RTL with release 1.0's script gives 47,966 cells (47,199 for 1.0) and 10,002 registers
(9,983); the other units move by a few cells because synthesis does not repeat itself across a
changed unit.

Changed cones
-------------

``scripts/eco_cones.py`` compares release 1.0's synthesized top with the patched one, endpoint by
endpoint (register and macro input pins, output ports), with leaves matched by register, macro pin
and port names. An endpoint is changed if only the new netlist has it, if its cone reads a new
register, if the two netlists differ on random leaf values (64 batches of 65,536, some with leaves
mostly low or mostly high), or if the equivalence checker's register-by-register comparison of the
two netlists names it. The checker cannot end in a proof there, because the new registers have no
partner, so only its list of differing points is used.

.. code-block:: text

   eco_cones: 25344 endpoints compared, 170 changed, 38 added, 652 gates and 19 registers in their cones

===========================================  =====  ================================
Endpoints                                    Count  Why
===========================================  =====  ================================
``u_ahb.context_words`` D                      128  reads ``access_register[2]``
``u_config.response_data`` D                    16  read mux gains ``TAG_FAILURES``
``u_ahb.access_data`` D (the bits read)         13  0x014 is now core-side
``u_config.cfg_valid``, ``command_valid``,       7  reads ``access_register[2]``
``status[1:0]`` D
``u_ahb.access_register[1:0]``,                  6  0x014 decode
``access_valid``, ``access_write``, ``hresp``,
``phase[1]`` D
New registers, D and CLK                        38  ``tag_failures[15:0]``, ``status[2]``,
                                                    ``tag_failed``, ``access_register[2]``
===========================================  =====  ================================

Random leaf values alone were not enough: two trials with different batches each missed a
different decode (``phase[1]``, ``hresp`` and ``access_valid`` once, ``cfg_valid[1]`` once). The
new-register rule and the checker's list now give all of them in every run, and the routed netlist
is proved equal to the patched RTL afterwards, which is what shows the list complete.

Stage
-----

``flow/eco1/edit.tcl`` runs on release 1.0's routed top (``build/pnr/top/.../eco/6_final.odb``):

- creates the 652 gates as synthesis mapped them and the 19 registers as their scan twins
  (``SDFHx1``), and moves each changed endpoint onto its new cone;
- sweeps 241 gates that then drive nothing (``eco1_removed.txt`` in the stage's reports, and
  ``signoff/tlsrx_eco1.frozen.toml``);
- places each new cell at the mean place of the start cells on its nets, and legalizes with every
  start cell locked (48 new cells went up to 62 um, where rows were full);
- clocks the 18 new core registers from a copy of the leaf buffer that drives their nearest start
  registers, and the fabric register from its neighbour's leaf; gives them the scan enable net of
  their nearest start register, and stitches them into the chains ahead of
  ``u_config.cfg_entry[5]`` and ``u_ahb.hrdata[1]``;
- repairs with every start cell held and locked: 294 slew and 41 setup buffers in the first round
  (``tag_failed`` missed by 237 ps behind the ``out_ready`` port), then 38 and 8 slew buffers after
  the first routes;
- routes incrementally (1,626 nets, then 94 and 16), extracts, fills, and writes the fill stage of
  the ``eco1`` variant, whose final report and stream the flow then makes.

.. code-block:: text

   [INFO FLW-0981] Before the edit: setup 33.6 ps (TNS 0 ps), hold 6.7 ps.
   [INFO FLW-0985] Swept 241 dead gates.
   [INFO FLW-0991] 18 new registers on a copy of clkbuf_leaf_29_clock_registers, which drives clknet_leaf_29_clock_registers.
   [INFO FLW-0981] After the edit: setup -406.8 ps (TNS -10206 ps), hold 6.7 ps.
   [INFO FLW-0981] After repair: setup 25.0 ps (TNS 0 ps), hold 6.7 ps.
   [INFO FLW-0992] func: setup 28.6 ps, hold 6.7 ps, 0 slew and 0 load violations.
   [INFO FLW-0992] shift: setup 265.8 ps, hold 1.9 ps, 0 slew and 0 load violations.

The whole stage, with the final report and stream, takes about five minutes on 6 threads.

Trials that decided the stage
-----------------------------

- All 18 new core registers on their nearest leaf (``clknet_leaf_29_clock_registers``) delayed
  that leaf, and hold on a chain link of a start register there failed by 53.7 ps
  (``u_config.cfg_entry[1]/SI``). A copy of the leaf buffer now clocks them.
- The router's hold repair pads every end that meets hold narrowly, all over the design, unless
  its margin is just under zero: with the flow's margin it put 587 buffers on start cells' paths
  with no hold violation at all. Hold repair now runs only on a violation, with a margin of
  -0.1 ps.
- The repairs shift neighbours while they legalize their buffers, even with the neighbours marked
  dont-touch: 18, then 21 start cells moved by up to 0.2 um, which the frozen check failed. Start
  cells are now locked during the repairs as well, and no start cell moves.
- Release 1.0's own repair round (``flow/common/eco.tcl``) after the edit moved start cells the
  same way, so the ECO does its repair rounds itself.

Sign-off
--------

``signoff/tlsrx_eco1.toml`` includes the specification's limits for the ECO
(``signoff/tlsrx_eco1.limits.toml``) and the frozen table (``signoff/tlsrx_eco1.frozen.toml``), whose
start is release 1.0's routed top (``build/tlsrx/final.def``) and which keeps ports, pins, pin
order, outline and placement, with the 241 swept gates under ``except``. Its goals add no start cell
moved and at most 1,342 cells added, twice the 671 cells (652 gates, 19 registers) that the
patched synthesis gives the changed cones. The lanes are read from release 1.0's build: ``make
eco1-lanes`` checks that the lane's stream is the one its release-bar run judged and that its LEF
and Liberty have release 1.0's checksums (``eco/lane_release_1.0.sha256``).

The record run (``make record-eco1``, 12 jobs, about 85 min) gave SIGNOFF PASS with 30 checks passed
(runs/excerpts/eco1_record.txt):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 522 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  rtl          6 of 6 items passed, 368 s
   PASS  goals        5 of 5 items passed, 0 s
     frozen: 0 changes (placement; frozen.except allows 241 changes)
     goals: 0 (at most 0) | 1053 (at most 1342)
     rtl: 10002 of 10002 registers' next states proved equal to the RTL
   SIGNOFF PASS tlsrx_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The run with the release bars (``make signoff-eco1-verdict``, 14 jobs, 83 min) compared every
figure with that record and gave SIGNOFF PASS with 31 checks passed (runs/excerpts/eco1_release.txt):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tlsrx_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Before and after
----------------

Release 1.0 from its release run in the clean clone of 625643e, release 1.1 from the ECO's record
run.

==============================  ===================  ===================
Figure                          Release 1.0 (top-8)  Release 1.1 (eco1)
==============================  ===================  ===================
Cells synthesized               47,199               47,966
Placed cells                    101,525              102,337
Cells added, removed, moved     -                    1,053, 241, 0
Nets rerouted                   -                    2,071
Cell area                       14,652 um2           14,723 um2
Wire                            2.2246 m             2.2495 m
Setup slack at SS               +32.1 ps             +26.8 ps
Hold slack at FF                +7.0 ps              +7.0 ps
Power on the workload           277.95 mW            278.00 mW
Static IR drop, VDD and VSS     1.053% and 1.051%    1.053% and 1.051%
Timed endpoints                 50,344               50,420
==============================  ===================  ===================

The worst setup path is now ``out_ready`` to ``u_egress.head[200]/D`` (+26.8 ps), which the setup
repair of ``tag_failed`` shares at the port. The wire grew 1.1%, most of it in the ``context_words``
cones, whose new muxes sit amid their 128 registers. Power and IR drop are estimates: the SRAMs count
with their typical-only Liberty power plus the stated power, 251.2 mW of the 278 mW in both
releases.

Project checks on the ECO layout
--------------------------------

``make eco1-checks`` and ``make eco1-saturation`` (runs/excerpts/own_checks_eco1.txt):

=====================================  ==========================  ==========================
Check                                  Release 1.0 (top-8)         Release 1.1 (eco1)
=====================================  ==========================  ==========================
Insertion delay at SS, clk_core        533.1 to 577.1 ps           533.7 to 582.0 ps
Skew, block and lane                   43.9 ps, 38.6 ps            48.3 ps, 38.6 ps
Clock slew, clk_core and clk_fabric    45.1 ps, 43.8 ps            47.3 ps, 43.8 ps
Trunk off M6-M7 in pin access stubs    77.4 um                     77.5 um
Flat timing with the lanes, func       +17.4 ps setup, +7.2 ps     +9.9 ps setup, +7.2 ps
SLVT share, utilization                20.5%, 50.4%                20.5%, 50.4%
Scan chains traced and shifted         80 of 80                    80 of 80, 57,318 flops
Four-state reset runs, scan enable     pass                        pass
Saturation run                         -                           pass, 528,070 cycles
=====================================  ==========================  ==========================

The copied leaf buffer drives the new core registers about 5 ps later than the latest start
register, which sets the insertion delay and the block skew. Flat timing lost 7.5 ps at
``u_egress.head[200]/D``, whose path the setup repair of ``tag_failed`` shares at the ``out_ready``
port.

What failed or went unchecked
-----------------------------

- The equivalence checker did not prove the ECO's routed netlist equal to the patched RTL. With the
  job of the lane's proof (registers free, the patched synthesis's stages as hints) it used up its
  900 s budget; with both resets named it used up 1,700 s; with registers that no reset sets taken
  as chosen after the reset, 1,900 s of 2,400, each ending INCONCLUSIVE (exit 2) with 429 of the
  reference's registers unrelated. Paired by name it refused, because 7,775 of the reference's
  registers carry synthesis names of their own. In mode settled it ended the same way after 700 s. The unchanged 99% of the netlist is
  release 1.0's synthesis, whose gates the stages of the patched synthesis do not describe. The
  sign-off's own comparisons stand in: ``equiv`` (the routed netlist against the patched synthesis)
  and ``rtl`` (against the patched RTL) both pass in the ECO's runs. The item stays open.
- ``make signoff`` was not run as one piece from a clean checkout. Release 1.0's parts ran in a
  clean clone of its commit (the top's release run there: runs/excerpts/top_release_1_0.txt). The
  ECO ran in a build of 1f08b75 whose top-8 DEF has the same checksum as that clone's and whose
  lane-8 passed the release bars again after its stream was written without timestamps.
- In the clean clone, a make call after the checkout moved to 1f08b75 wrote the lane's stream
  again (its ``-o`` named the file relative to the checkout, while the rule names it by full path)
  and started the top's final stage again. It was stopped within a minute. That build's lane
  report no longer matches its stream, so the ECO ran in the other build. The release run of 1.0
  had finished before.
- The first release-bar run of the ECO (14 jobs) stopped on a full disk after 23 minutes, with
  drc, sdc, exceptions, clocks and constrained unable to write their results ("No space left on
  device"), as did a CI trial's early top check at the same time. Old build folders were removed
  and both were run again; the CI check then passed.
- The changed-cone search has no proof of its own that it found every changed endpoint. Random
  values alone missed some in trials; the equivalence checks above are what close it.
- The design's bench runs do not reach the saturated count; ``tag_saturate`` does, outside the
  sign-off.
- In the simulator the reset runs exit 1 on the tracker's assertion, in both releases
  (doc/verification.rst, Four-state runs of the reset tests).
