001 First synthesis and the number of ranges
============================================

Run: synthesis of each level alone at SS (RVT and LVT, fakeram views last),
889 ps on ``clk_core``, from the first complete RTL. The pipe was
synthesized three times, with ``NUM_RANGES`` at 16, 32 and 48, in scratch
copies of the package.

.. list-table::
   :header-rows: 1

   * - Level
     - NUM_RANGES
     - Cells
     - Registers
     - Area (um2)
     - Estimate
   * - usid_pipe
     - 16
     - 8,817
     - 4,129
     - 3,691
     - 20,000
   * - usid_pipe
     - 32
     - 10,459
     - 4,849
     - 3,982
     - 20,000
   * - usid_pipe
     - 48
     - 12,121
     - 5,569
     - 4,277
     - 20,000
   * - usid_ecmp
     - 
     - 12,413
     - 2,865
     - 7,500
     - 22,000
   * - usid_top (partitions as black boxes)
     - 
     - 3,349
     - 944
     - 494
     - 10,000

Each range costs about 100 cells and 45 flip-flops, so even the largest
accepted value leaves the pipe 40% under its estimate. We set
``NUM_RANGES`` to 48, the value nearest to 20,000 cells, and padded
nothing. With the registers kept as written (the synthesis setting that
lets the equivalence check pair them), the flow's synthesis gives 11,697
cells for the pipe, 13,215 for the ECMP partition and 3,499 for the top,
about 63,500 in all against the estimate of 112,000. The ASAP7 flops
without a Q output add an inverter to many registers, which is already
counted here.

Synthesis with a free period reached 564 ps for the pipe at 48 ranges, so
the range compare and selection leave margin at 889 ps. The worst paths at
889 ps were the lowest-match select into the S5 macro address (+0.4 ps by
the synthesis estimate) and, in the ECMP partition, the member scale into
the S11 address (+1.2 ps).

Not checked here: placement timing, which run 002 covers.
