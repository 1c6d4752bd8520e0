023 Flat timing of the block
============================

Run: ``make flat-timing``, one laypnr session per corner, each timing both
modes. The session reads the top's final netlist and the routed netlists
of both partitions, links them into one hierarchy, and reads the top's
parasitics and each partition copy's with ``read_spef -path``. The
constraints are the top's own, with their locked uncertainties and 5%
derates, and the fakeram cells take 10% since their views are typical
only. The session fails on a missing file, on more than 0.1% of the
driving pins without parasitics (outputs that drive nothing aside), and on
any failing endpoint.

The partitions' parasitics are those of their last whole sign-off runs
(pipe at 19:06 on its 18:52 route, ECMP at 18:45 on its 18:28 route), and
the top's those of its own sign-off run 022. An earlier try with the ECMP
parasitics of 16:48 against its newer netlist stopped as it should::

   flat SS parasitics: 3899 of 98139 drivers without full parasitics (3.973%)
   flat SS FAIL: 3.973% of the drivers lack parasitics, over 0.1%

Result
------

.. list-table:: Worst slack, flat, ps
   :header-rows: 1

   * - Corner
     - Mode
     - Setup
     - Hold
   * - SS
     - func
     - +8.3
     - +18.3
   * - SS
     - shift
     - +334.4
     - +18.3
   * - FF
     - func
     - +144.5
     - +5.1
   * - FF
     - shift
     - +623.5
     - +5.1

The worst setup path at SS lies inside the ECMP partition, from
``u_lane0.count_s10[1]`` to ``u_lane0.ce_s11[0]``, and the worst hold path
at FF inside pipe 1, a scan hop from ``res_dst[94]`` to a return-stage
flop. Hold is the same in both modes because the scan flops' hold checks
on SI and D carry no condition on SE, so both are timed in each mode.

.. list-table:: Paths across partition edges, func mode, ps
   :header-rows: 1

   * - Crossing
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - hop out, pipe to ECMP
     - +437.1
     - +148.8
     - +639.3
     - +62.6
   * - hop back, ECMP to pipe
     - +462.4
     - +165.2
     - +665.7
     - +69.2
   * - result, pipe to ECMP feedthrough
     - +124.0
     - +122.9
     - +255.1
     - +59.0
   * - headers into the pipes
     - +35.2
     - +43.7
     - +144.5
     - +7.1
   * - top to partitions
     - +175.7
     - +212.2
     - +530.9
     - +83.3
   * - partitions to the top
     - +441.0
     - +108.0
     - +639.8
     - +52.9

No path that passes on the partitions' budgets fails flat, so no budget
needs to move. The tightest crossing is hold on the header inputs at FF,
7.1 ps, where the partitions' tree and the top's registers that set the
input delays share only the root buffer.
