027 Flat timing of the final layouts
====================================

Run: ``make flat-timing``, as in run 023, on the final netlists of all
three levels (runs 025 and 026) and the parasitics that their whole
sign-off runs extracted. Every driver had its parasitics. Each corner took
about 30 seconds.

.. list-table:: Worst slack, flat, ps
   :header-rows: 1

   * - Corner
     - Mode
     - Setup
     - Hold
   * - SS
     - func
     - +30.5
     - +17.7
   * - SS
     - shift
     - +406.9
     - +17.7
   * - FF
     - func
     - +144.6
     - +5.0
   * - FF
     - shift
     - +657.0
     - +5.0

The worst setup path at SS is a header input into pipe 0's S1 register
(``hdr0_key[112]``), where the pipe alone, on its port budget, reads
+0.9 ps. The worst hold path at FF is the scan hop inside pipe 0 that run
023 found too, ``res_dst[94]`` to a return-stage flop, at +5.0 ps as in
the pipe's own run.

.. list-table:: Paths across partition edges, func mode, ps
   :header-rows: 1

   * - Crossing
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - hop out, pipe to ECMP
     - +428.9
     - +137.1
     - +632.2
     - +53.9
   * - hop back, ECMP to pipe
     - +471.9
     - +151.1
     - +669.6
     - +60.0
   * - result, pipe to ECMP feedthrough
     - +122.3
     - +123.5
     - +254.7
     - +58.3
   * - headers into the pipes
     - +30.5
     - +47.5
     - +144.6
     - +5.4
   * - top to partitions
     - +121.6
     - +192.4
     - +500.6
     - +72.9
   * - partitions to the top
     - +429.1
     - +67.3
     - +627.4
     - +38.3

No path that passes on the budgets fails flat, so the partitions'
constraints keep their budgets. Hold on the header inputs at FF, +5.4 ps
flat, is the tightest crossing: it rests on the parser's minimum delay in
the top's constraints.
