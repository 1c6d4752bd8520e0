ECMP sign-off
=============

We ran the whole sign-off on the routed ECMP partition four times
(``make signoff-ecmp``), in 17 to 25 minutes each, and twice the slack
check alone while the layout changed.

The first run failed three items that are the layout's or the
configuration's to mend, besides the function checks that then waited for
the top's testbench::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input":
           upd_data[32], upd_data[33], upd_data[34], upd_data[35], upd_data[36] and 7 more
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.65457 % (at most 0.5), 4.58 mV at _23770_ (37.125, 109.35)
           fail drop/VSS: 0.70171 % (at most 0.5), 4.91 mV at u_lane0.u_member2.u_macro_clock8341 (37.152, 224.64)

The update bus is 44 bits wide because the pipes' range entries need
them, and the member table takes only the low 32, so the twelve upper bits
are now listed under ``[[allow]]`` with that reason. The drop was worst in
the rows at the ends of the columns beside the macros: the core's M5 straps
stop at the macros' halo, and those rows lay up to 5 um from a strap, fed
along the M2 rails. The macro pairs now start 1 um plus the halo past an
M5 strap, so that each column has a strap within 2 um of each end
(Partition floorplans, section Macros).

In the second run the top's testbench passed, and with it bench, coverage,
mutants, gate-level simulation and power. One item still fails by a hair::

   FAIL  ir           1 of 2 items passed, 1485 s
           fail drop/VSS: 0.50429 % (at most 0.5), 3.53 mV at u_lane2.u_member0.u_macro (12.004, 87.264)

The worst nodes are now the R0 macros of each pair, which have only one M5
strap of each net over them, where the mirrored macros have two. Straps of
0.216 um instead of 0.12 um would widen that path, but global routing then
overflowed by 2 tracks over the macros, and we took them back. The third
run was stopped at once for a fault of the pipe's placement stage, and the
fourth, on the final layout (BUFx4 macro clock buffers, a buffer of its own
for each output that shared its net with logic), read the same 0.504%.
That item stands in the pending list, and ``record`` waits for a recorded
run.

.. list-table:: ECMP sign-off
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Fourth run (final)
   * - setup slack (SS)
     - +16.6 ps
     - +21.8 ps
     - +8.9 ps
   * - hold slack (FF)
     - +12.3 ps
     - +12.7 ps
     - +11.2 ps
   * - static drop, VDD / VSS
     - 0.655% / 0.702%
     - 0.483% / 0.504%
     - 0.483% / 0.504%
   * - power (TT, workload)
     - 98.1 mW
     - 98.2 mW
     - 98.2 mW
   * - mean insertion, SS / TT / FF
     -
     - 194.7 / 144.5 / 116.0 ps
     - 197.6 / 146.7 / 117.8 ps
   * - bench: lookups a cycle, latency
     - not run
     - 4, 16 cycles
     - 4, 16 cycles
   * - verdict
     - FAIL, 21 passed
     - FAIL, 26 passed
     - FAIL, 26 passed, ir only

The power and drop count the fakeram macros by their Liberty and the
2.0 mW each that the limits add, and the drop is static, fed at every M6
pin shape as an ideal source. DRC ran on 36 of the die's 168 windows.
