Lane sign-off again: PASS
=========================

The top's RTL changed after the freeze (doc/plan.rst, RTL freeze), and the bench gained two
scenarios. The lane's own RTL did not change, but its sign-off reads every file of its design,
the top's RTL and the bench among them, since the lane is tested where it stands. So the lane-6
layout was signed off again: ``signoff run signoff/tlsrx_lane.toml -j 10 --record`` from a checkout
of commit 22aa58c, in 30 minutes. The verdict is SIGNOFF PASS with 27 checks passed, the same
figures as runs/lane_signoff_4.rst (setup +55.5 ps, hold +7.6 ps, 59.5 mW) and the new bench figure
``notified_bits_per_cycle`` of 18.74. The report's lines are in ``runs/excerpts/lane_signoff_5.txt``.

Seven mutants of the lane's draw survive, three of 30 in the full draw and four of 20 in the control
draw, within the specification's bars: the full ``valid[31]`` flag of the fragment table stuck at
0, the tag check's ``key256`` inverted, bit 1 of the plan's run record in the pair compare, the
keystream FIFO's ``store_empty`` in its bypass, one fragment entry's write select inverted, the
plan's ``key_capture`` in its cache valid, and the input FIFO's ``desc_room``. doc/verification.rst
(Mutants) says which of them a test now catches.
