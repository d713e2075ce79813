Release 1.1's functional ECO
============================

Release 1.1 added tag-failure reporting by a functional ECO on release 1.0's routed top
(``runs/eco1.rst``). Release 1.2 merged the ECO's RTL patch into the sources, and every later
release is laid out from its RTL, so no layout since needs these files. They are kept here as they
stood at commit 70d7e4b, outside the build and CI, which neither reads them:

- ``tlsrx_eco1.patch``: the RTL patch against release 1.0 (``eco/`` at that commit);
- ``lane_release_1.0.sha256``: checksums of the lane views the ECO was made on;
- ``flow/eco1/edit.tcl``: the netlist edit on the routed database;
- ``scripts/eco_cones.py``, ``eco_design.py``, ``eco_frozen.py`` and ``eco_picture.tcl``: the cone
  search, the design file and frozen table they write, and the picture of the added cells;
- ``signoff/tlsrx_eco1.*.toml``: the ECO's sign-off configuration, its limits and frozen table;
- the make rules that ran them are ``tools/eco_release_1_1.mk``, which the Makefile does not
  include.

They run at commit 70d7e4b, where each stands at the path named above: ``git checkout 70d7e4b``,
then ``make signoff`` or the ECO targets that ``runs/eco1.rst`` names (``make record-eco1``,
``make signoff-eco1-verdict``).
