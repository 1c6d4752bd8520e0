023 Flat timing of the block
============================

Run: ``make flat-timing``, one timing session per corner, each timing both
modes. The session reads the top's final netlist and the routed netlists
of both partitions, links them into one hierarchy, and reads the top's
parasitics and each partition copy's with ``read_spef -path``. The
constraints are the top's own, with their locked uncertainties and 5%
derates, and the fakeram cells take 10% since their views are typical
only. The session fails on a missing file, on more than 0.1% of the
driving pins without parasitics (outputs that drive nothing aside), and on
any failing endpoint.

The parasitics are those of each level's last whole sign-off run (pipe
and ECMP before 19:30, top in run 022), all three on the layouts that the
top was built with. Each session took about 25 seconds. An earlier try with the ECMP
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
     - +342.2
     - +18.3
   * - FF
     - func
     - +144.5
     - +5.1
   * - FF
     - shift
     - +626.6
     - +5.1

The worst setup path at SS lies inside the ECMP partition, from
``u_lane0.count_s10[1]`` to ``u_lane0.ce_s11[0]``, and the worst hold path
at FF inside pipe 0, a scan hop from ``res_dst[94]`` to a return-stage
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
     - +437.7
     - +147.6
     - +639.7
     - +62.0
   * - hop back, ECMP to pipe
     - +461.1
     - +166.2
     - +665.4
     - +70.0
   * - result, pipe to ECMP feedthrough
     - +124.7
     - +123.5
     - +255.6
     - +59.6
   * - headers into the pipes
     - +35.4
     - +44.4
     - +144.5
     - +7.3
   * - top to partitions
     - +180.0
     - +207.9
     - +533.3
     - +80.2
   * - partitions to the top
     - +436.9
     - +107.5
     - +635.1
     - +54.0

No path that passes on the partitions' budgets fails flat, so no budget
needs to move. The tightest crossing is hold on the header inputs at FF,
7.3 ps, where the partitions' tree and the top's registers that set the
input delays share only the root buffer.
