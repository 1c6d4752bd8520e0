002 First placement of every level
==================================

Run: ``make place-pipe place-ecmp place-top`` on the designed floorplans,
with scan flops swapped in after the floorplan, chains stitched after
global placement, clock gates from the RTL, 5% derates, the setup
uncertainty and ideal clocks. Timing is at SS in function mode.

After global placement the pipe met the clock, and the ECMP partition
missed it by 164 ps on 328 endpoints::

   [INFO RSZ-0094] Found 328 endpoints with setup violations.
         0 | ... | -164.392 | -7458.4 |  328 | u_lane2.addr_s11\[5\]$_DFF_P_/D
        3b | ... |   11.064 |    -4.0 |    2 | res2_arg[2]

The misses were the member scale (the 32 x 11 product and the base add in
front of the S11 address register) and the result feedthrough, whose 120 ps
share leaves no room for the default sizes. Both are sizing problems, not
structure: the same logic met 800 ps in synthesis with a free period. We
added setup repair to the placement stage, which resized 6,359 cells and
swapped some to LVT, and both partitions then met the clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization, floorplan and placed
     - WNS (ps)
     - TNS
     - Hold WNS, ideal clocks (ps)
     - LVT share
   * - usid_pipe
     - 167.184 x 54.000
     - 53.9%, 56%
     - +13.8
     - 0
     - -6.2 (four scan hops)
     - 15%
   * - usid_ecmp
     - 66.528 x 233.280
     - 51.6%, 53%
     - +1.1
     - 0
     - -3.8 (one scan hop)
     - 35%
   * - usid_top
     - 247.968 x 247.590
     - 10% of the top's rows
     - +83.7
     - 0
     - +19.0
     - 

Standard cells after placement, taps left out: pipe 13,537, ECMP 15,778,
top about 5,600 with 2,145 port buffers, so about 75,500 for the block with
its 40 macros. The worst remaining paths are the pipe's S16 result register
to ``res_dst`` (+13.8 ps) and the ECMP feedthrough ``in1_arg[8]`` to
``res1_arg[8]`` (+1.1 ps). The feedthrough has the least margin of the
block and is the path to watch after routing.

The first run of the floorplan and scan target check on these layouts
found six top flip-flops in no chain. The top had kept the whole reset
block out of scan, where only the reset synchronizers belong. The
exclusion now names the synchronizers alone, and the chains are
46 and 47 (183 and 182 flops, ``clk_core``) and 48 and 49 (282 and 281,
``clk_ahb``). Every target now passes on all three levels.

Not checked: clock trees, hold repair, routing and parasitics. The top
was timed on the partitions' Liberty views written from placement, with
zero clock latency.
