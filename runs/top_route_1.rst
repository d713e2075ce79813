First routed top
================

Run top-1 placed and routed the top with the lane-4 views, on a 565.38 um square die: vertical arm
10.15 um, edge channels 10.80 and 10.91 um, horizontal arm 277 um. The hand-built trunk of
BUFx16f buffers, at most 120 um apart on M6 and M7, reaches an H-tree at the centre of the arm.

Clock at SS: 524 to 583 ps of insertion to every flip-flop and SRAM (590 ps allowed), 58 ps of
skew, 43.6 ps of slew. The pin to a lane clock pin took 302 ps against the plan's 250 ps, because
the trunk grew with the lanes; the total still fit, with 7 ps of the 40 ps margin left.

Setup failed by 155 ps (TNS -17.9 ns, 465 endpoints). Hold was met and the router left no
violations. The failing paths:

- ``rsync_ready`` into ``u_resync``: 268 endpoints behind 8 levels of logic after the input
  buffer, which breaks the rule that every input drives a register within one level. Fixed in the
  RTL with a registered output stage.
- ``u_dispatch`` to lanes 1 and 3: the placer pulls the dispatch west, towards the tracker, and
  the east lanes' input pins end up about 280 um away.
- ``u_tracker`` internal paths, 64 endpoints, in the walker's per-beat recurrence.
- Scan ports in func mode, through the lanes.

Placement regions for the dispatch, egress and resync queue were tried and made global routing
fail (GRT-0116) at the foot of the vertical arm, so they were taken out again.
