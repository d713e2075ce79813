First synthesis
===============

Synthesis at SS (LVT first, SLVT allowed), func mode, ``DIGIT`` = 16, of the RTL as of the
commit that added the top level. The script is ``tools/synth.tcl``; the table is its
``cells_by_unit.txt`` for each level.

.. list-table:: tlsrx_lane
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``u_seg``
     - 11,931
     - 2,705
     - 1,830
   * - ``u_aes``
     - 8,168
     - 1,076
     - 1,094
   * - ``u_in_fifo``
     - 6,601
     - 4,493
     - 1,558
   * - ``u_ghash``
     - 5,348
     - 389
     - 693
   * - lane boundary registers
     - 4,559
     - 154
     - 436
   * - ``u_out_fifo``
     - 3,848
     - 1,854
     - 780
   * - ``u_frag``
     - 3,529
     - 704
     - 465
   * - ``u_tag``
     - 1,672
     - 387
     - 244
   * - total (6 macros, 42 clock gates)
     - 45,658
     - 11,762
     - 7,099

.. list-table:: tlsrx (lanes as black boxes)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``u_tracker``
     - 18,131
     - 3,506
     - 2,533
   * - ``u_combine``
     - 7,281
     - 823
     - 995
   * - top boundary registers
     - 3,629
     - 6
     - 244
   * - ``u_dispatch``
     - 2,443
     - 686
     - 385
   * - ``u_ahb``
     - 2,225
     - 771
     - 380
   * - ``u_egress``
     - 1,774
     - 422
     - 271
   * - ``u_resync``
     - 1,124
     - 376
     - 197
   * - ``u_config``
     - 767
     - 299
     - 138
   * - ``u_bridge`` and the reset synchronizers
     - 40
     - 15
     - 7
   * - total (2 macros)
     - 37,414
     - 6,904
     - 5,150

``DIGIT`` = 32 gave 48,860 cells in the lane and 41,048 at the top, so 16 is nearer both estimates
and stays.

Both levels are off the plan's estimates (25,000 and 16,000 cells). The input FIFO alone holds
4,493 flip-flops: 16 beats with their duplicate masks and 8 descriptors of about 290 bits, two of
which can start in one beat. The segment engine keeps the planned runs, the keystream queue and
the boundary words of the fragment being extended. At the top the tracker holds four walkers with
a full context copy each. None of this is padding, so the planned size was corrected instead
(doc/plan.rst, Sizes), and the lane outline follows from this area.

Three earlier netlists were synthesized while the RTL was being finished. The lane went from
74,029 cells (18:48) through 65,859 (19:21) to 45,729 (20:03), mostly by the tower-field S-box
(the AES unit fell from 16,848 to 7,992 cells) and by clock-gated FIFO rows in place of load
multiplexers.
