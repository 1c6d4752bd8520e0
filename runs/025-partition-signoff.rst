025 Partition sign-off with recorded figures
=============================================

Three changes went into both partitions ahead of their recorded runs: the
repair closes every end it can still reach, the ECMP partition's macros
get M5 straps of their own, and the abstract of each partition is written
anew (run 024). Both partitions were laid out again from synthesis; the
flow repeats exactly at 4 threads, so a second build in another folder gave
identical DEFs.

Timing view of the ECMP partition
---------------------------------

The top's run 022 failed ``min_period/func/SS`` by 1.5 ps at
``u_ecmp/clk_core``. The ECMP's SS view gave a minimum period of
890.47 ps. The view is written on the flow's own extraction, which reads
the ECMP's worst register path, ``u_lane0.count_s10[1]`` to
``u_lane0.ce_s11[0]`` (the member scale and macro select), at -1.47 ps,
where sign-off read +8.9 ps. Setup repair had stopped on the feed-through
ports, the worst ends, and left the register paths as they were::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-9945] The repair goes by the worst end, so some of the 752 ends that miss may be within reach.

The repair now goes on to every end it can still close (tools/README.rst,
section Layout hooks).

.. list-table:: Minimum period of the SS timing views, ps (period 888.9)
   :header-rows: 1

   * - Layout
     - Pipe
     - ECMP
   * - run 016
     - 857.8
     - 890.5
   * - this run
     - 858.3
     - 859.8

Drop in the ECMP partition
--------------------------

The R0 macro of each ECMP pair had one core M5 strap of each net over it,
and the far ends of its M4 bars set the worst drop, 0.504% on VSS (run
016). A first grid gave the R0 macros two straps of their own, half a pitch
from the core's. The whole run then read::

   fail drop/VDD: 0.59129 % (at most 0.5), 4.14 mV at u_lane2.u_member1.u_macro (20.364, 87.648)
   fail drop/VSS: 0.673 % (at most 0.5), 4.71 mV at clkbuf_leaf_66_clk_core (12.258, 7.02)

A macro grid with straps of its own ends the core's straps at the macro's
halo. That cut the core strap at 16.5 um, which lay in the R0 macro's halo
and fed the west half of the MY macro beside it, and it cut every core
strap over an R0 macro 1.08 um short of the rows above and below. Both
upright orientations now have straps of their own at 2.7 um, half the
core's pitch, on the core's lines and halfway between them, and the grids
have no halo north and south, so the rows there keep the core's straps.
The run was stopped after its drop check and the ECMP laid out again.

Results
-------

.. list-table:: Whole sign-off runs, recorded in runs/signoff.csv
   :header-rows: 1

   * - Figure
     - Pipe
     - ECMP
   * - verdict
     - PASS
     - PASS
   * - setup slack, SS
     - +0.9 ps (``hdr_key[147]`` to ``u_s1.q[147]``)
     - +21.4 ps
   * - hold slack, FF
     - +5.0 ps
     - +10.1 ps (``hop2_key[15]`` to ``u_lane2.key_s3[15]``)
   * - static drop
     - 0.472%
     - 0.360% (VDD), 0.315% (VSS)
   * - power at TT
     - 43.3 mW
     - 98.4 mW
   * - cells after synthesis, after routing
     - 11,691, 16,323
     - 13,199, 18,639
   * - router markers, deck markers
     - 0, 0
     - 0, 0
   * - mutants killed (all, control logic)
     - 93.3%, 95.0%
     - 86.7%, 70.0%

The ECMP's worst drop is now at a clock buffer on its west edge
(``clkbuf_leaf_24_clk_core``), 2.5 mV, and no longer at a macro.

The pipe's setup margin is thin: its worst path is a header input to the
S1 register, whose budget leaves the pipe 222 ps of the period (the
specification, section Port budgets).

The pipe's mutant draw left three survivors in this run: the range 12
entry's clock gate with its clock inverted, bit 5 of the action macro
address stuck at 1, and the range select's write term stuck at 1. The
ECMP's left ten: the macro wrappers' ``ce & ~scan_en`` gating (six), a
constant bit of lane 1's CRC rows, bit 160 of lane 3's hash register, and
the ECMP's registered core reset stuck at 1 (two). The testbench notes
list each survivor with the test that now kills it, or the reason that no
test can.
