026 Sign-off of the top on the final partitions
================================================

Run: ``signoff run signoff/usid_top.toml --record``, whole, twice, on the top
built from the partitions of run 025 with the abstracts of run 024, the
30 um bump array and the M7 pair over the pipes. The partitions' own whole
runs had passed, so the pending list was empty.

A first whole run on the abstract with pins cut at 2 um from the edge
failed routing on one marker at ``res3_dst[42]`` (run 024); everything else
passed. The top was built again on the final abstract, and its routing
check found no marker.

Result
------

.. list-table:: Whole sign-off run of the top
   :header-rows: 1

   * - Figure
     - Run 022
     - This run
   * - router markers
     - 248
     - 0
   * - static drop, VDD and VSS
     - 3.10%, 5.28%
     - 1.18%, 1.10%
   * - ``min_period/func/SS`` at ``u_ecmp/clk_core``
     - -1.5 ps
     - +29.2 ps
   * - setup slack, SS
     - +16.5 ps
     - +20.6 ps (``hdr0_key[112]`` into pipe 0)
   * - hold slack, FF
     - +15.0 ps
     - +9.5 ps (``hdr0_key[129]`` into pipe 0)
   * - power at TT
     - 274.2 mW
     - 274.4 mW
   * - mutants killed (all, control logic)
     - 96.7%, 100%
     - 100%, 100%
   * - cells, own logic after routing
     - 8,337
     - 8,185

Clock skew at the port registers is at most 2.2 ps on ``clk_core`` and
1.4 ps on ``clk_ahb``, and the clock slew at TT at most 25.8 ps.

The run failed one check, gatesim, in the core_reset run of the testbench::

   fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL core_reset: 12 errors
   ERROR cycle 4701 (4183.990 ns): bubble_req while the request of cycle 4606 is still outstanding
   ERROR cycle 4702 (4184.730 ns): idle AHB bus: hreadyout 0 hresp 0

The testbench's new shift step raised ``scan_en`` in mid-traffic and
followed it with a core reset only. On the RTL the chains are not
stitched and the flops run on; in the routed netlist they shift, so the
AHB domain and the sequencer held arbitrary state and the bench's
handshake checks fired. The specification now says that both resets must
follow shift mode and that the outputs mean nothing during it (section
Scan), and the step applies both resets and checks nothing until they
have been released.

The second whole run, on the same layout with the changed testbench and an
empty pending list, passed every check::

   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       2 of 2 items passed
   SIGNOFF PASS usid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of the table above, and runs/signoff.csv holds them.
The partitions' whole runs (run 025) ran on the testbench before its new
steps; on the final testbench their bench, coverage, mutants and gatesim
checks were run again on their own and pass, with one mutant of the ECMP
draw left that no legal reset can show (testbench notes).
