Runs
====

One row per run that reached a stage of the flow. WNS, TNS and hold are at
SS in function mode for ``clk_core``, in ps; area is the standard-cell
area without taps and macros, in um2. Each run that decided something has
a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - pipe 4,351, ECMP 7,591 with macros, top 504
     - 001-first-synthesis
   * - 002
     - usid_pipe
     - placement
     - +13.8
     - 0
     - -6.2 (ideal clock)
     - 
     - 
     - 2,713
     - 002-first-placement
   * - 002
     - usid_ecmp
     - placement
     - +1.1
     - 0
     - -3.8 (ideal clock)
     - 
     - 
     - 2,534
     - 002-first-placement
   * - 002
     - usid_top
     - placement
     - +83.7
     - 0
     - +19.0 (ideal clock)
     - 
     - 
     - 896
     - 002-first-placement
   * - 010
     - usid_pipe
     - clock tree
     - see record
     - 0
     - see record
     - 
     - 
     - 
     - 010-pipe-clock-tree
   * - 011
     - usid_ecmp
     - detailed route
     - 
     - 
     - 
     - 
     - 1,200 pins without access, then 0
     - 
     - 011-ecmp-macro-access
   * - 012
     - usid_pipe
     - global route
     - 
     - 
     - 
     - 387 tracks, then 0
     - 
     - 
     - 012-global-route-overflow
   * - 013
     - usid_pipe
     - abstract in a trial top
     - 
     - 
     - 
     - 
     - 646 shorts, then 0
     - 
     - 013-abstract-pin-access
   * - 014
     - usid_pipe
     - sign-off
     - +6.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 
     - 014-pipe-signoff
   * - 015
     - usid_ecmp
     - sign-off
     - +21.8
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 
     - 015-ecmp-signoff
   * - 016
     - both partitions
     - sign-off, drop
     - 
     - 
     - 
     - 
     - 
     - 
     - 016-partition-drop
   * - 020
     - usid_top
     - clock tree
     - see record
     - 
     - see record
     - 
     - 
     - 
     - 020-top-clock-tree
   * - 021
     - usid_top
     - detailed route
     - +19.5
     - 0
     - +14.6 (FF)
     - 0
     - 48, then 1 to 12
     - 
     - 021-top-route
   * - 022
     - usid_top
     - sign-off
     - +16.5
     - 0
     - +15.0 (FF)
     - 0
     - 248 router markers at pipe pins
     - 
     - 022-top-signoff
   * - 023
     - all, flat
     - flat timing
     - +8.3
     - 0
     - +5.1 (FF)
     - 
     - 
     - 
     - 023-flat-timing
   * - 024
     - usid_top
     - grid and abstract trials
     - 
     - 
     - 
     - 0
     - 248, then 0
     - 
     - 024-top-grid-and-abstract
   * - 025
     - both partitions
     - sign-off, recorded
     - pipe +0.9, ECMP +21.4
     - 0
     - pipe +5.0, ECMP +10.1 (FF)
     - 0
     - 0
     - 
     - 025-partition-signoff
   * - 026
     - usid_top
     - sign-off, recorded
     - +20.6
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 
     - 026-top-signoff
   * - 027
     - all, flat
     - flat timing
     - +30.5
     - 0
     - +5.0 (FF)
     - 
     - 
     - 
     - 027-flat-timing
   * - 028
     - all
     - hand-off constraints, standalone timing against runs 025 and 026
     - pipe +0.8, ECMP +21.4, top +20.5
     - 
     - pipe +5.0, ECMP +10.0, top +9.5 (FF)
     - 
     - 
     - 
     - 028-handoff-constraints
   * - 029
     - usid_pipe
     - routing and sign-off timing (029a, 029b with the tree stage's hold
       margin at 0 and -5 ps; 029e with the routing stage's fix)
     - 029a +2.5, 029b +3.9, 029e +8.5
     - 0
     - 029e +6.1 (FF)
     - 0
     - 0
     - 5,378
     - 029-pipe-port-paths
   * - 030
     - all, from a clean checkout
     - make signoff (pipe and ECMP pass, top fails its record check only)
     - pipe +8.5, ECMP +21.4, top +29.5, flat +31.3
     - 0
     - pipe +6.1, ECMP +10.1, top +10.6, flat +2.8 (FF)
     - 0
     - 0
     - pipe 3,079, ECMP 2,872, top 938
     - 030-make-signoff
   * - 031
     - all, from a clean checkout, release bars
     - make signoff: every level passes, every own check passes (the
       summary line misread, fixed in 88e43e9); hand-off
     - pipe +8.5, ECMP +21.4, top +29.5, flat +31.3
     - 0
     - pipe +6.1, ECMP +10.1, top +10.6, flat +2.8 (FF)
     - 0
     - 0
     - pipe 3,079, ECMP 2,872, top 938
     - 031-release-signoff
   * - 032
     - all, from a clean checkout, release bars
     - make signoff: PASS (release 1.0)
     - pipe +8.5, ECMP +21.4, top +29.5, flat +31.3
     - 0
     - pipe +6.1, ECMP +10.1, top +10.6, flat +2.8 (FF)
     - 0
     - 0
     - pipe 3,079, ECMP 2,872, top 938
     - 032-release-signoff
   * - 033
     - top on new partition views, from the tree stage (033a to 033d)
     - clock balance on OpenRCX's extraction; 033d is release 1.1's layout
     - top +32.2, flat +31.3 (033d)
     - 0
     - top +6.2, flat +3.6 (FF, 033d)
     - 0
     - 0
     - top 946
     - 033-clock-insertion
   * - 034
     - all, from a clean checkout, release bars
     - make signoff: PASS (release 1.1); hand-off, 10 of 12 standalone
       cases in the router's timer
     - pipe +8.5, ECMP +21.4, top +32.2, flat +31.3
     - 0
     - pipe +6.1, ECMP +10.1, top +6.2, flat +3.6 (FF)
     - 0
     - 0
     - pipe 3,079, ECMP 2,872, top 946
     - 034-release-signoff
   * - 035
     - top ECO on release 1.1's routed top (trials a and b, then the
       recorded run)
     - saturating error counters: 283 cells out, 332 in, 883 nets
       rerouted; usid_top_eco SIGNOFF PASS
     - top +31.8, counters +44.1, flat +31.3
     - 0
     - top +6.4, flat +3.5 (FF)
     - 0
     - 0
     - top 951
     - 035-eco-saturate
   * - 036
     - all, from a clean checkout, release bars
     - make signoff: PASS (release 1.2), with release 1.1 rebuilt byte for
       byte and the ECO's top signed off; hand-off of the ECO's top, 10 of
       12 standalone cases in the router's timer
     - pipe +8.5, ECMP +21.4, top +32.2, ECO's top +31.8, flat +31.3
     - 0
     - pipe +6.1, ECMP +10.1, top +6.2, ECO's top +6.4, flat +3.5 (FF)
     - 0
     - 0
     - pipe 3,079, ECMP 2,872, top 946, ECO's top 951
     - 036-release-signoff
   * - 037
     - all
     - fold, spare cells, closure trials
     - pipe +9.2, ECMP +14.8 (sign-off, --only)
     - 0
     - pipe +6.1
     - 0
     - 0
     - pipe 3,151, ECMP 2,917, top 987
     - 037-spare-cells
   * - 038
     - all, from a clean checkout, release bars
     - SIGNOFF PASS at every level (release 1.3); flat timing's port
       register balance fails at SS (13.9 ps against 12), so make
       signoff: FAIL and no hand-off
     - pipe +9.2, ECMP +14.8, top +25.4, flat +25.6
     - 0
     - pipe +6.1, ECMP +7.1, top +8.3, flat +8.1 (FF)
     - 0
     - 0
     - pipe 3,151, ECMP 2,917, top 987
     - 038-release-signoff
   * - 039
     - pipe, ECMP, top
     - route with the port register balance; flat timing on OpenRCX's
       extraction of every level
     - router's timer: pipe 0.0, ECMP -18.4 (feed-through)
     - ECMP -40.9
     - pipe +30.0, ECMP +6.4
     - 0
     - 0
     - pipe 3,152, ECMP 2,900
     - 039-port-register-balance
   * - 040
     - all, from a clean checkout of b35fb68, release bars
     - SIGNOFF PASS for both partitions; the top fails its record item
       alone (cell area 4.6% under the record); flat timing passes with
       its port register balance
     - pipe +11.2, ECMP +14.4, top +23.9, flat +27.4
     - 0
     - pipe +7.1, ECMP +8.1, top +5.6, flat +5.6 (FF)
     - 0
     - 0
     - pipe 3,152, ECMP 2,900, top 942
     - 040-release-signoff
   * - 041
     - all, from a clean checkout of e65193e, release bars (release 1.3)
     - SIGNOFF PASS at every level; flat timing, scan shift, four-state
       reset and target checks pass; hand-off gathered; standalone timing
       misses the top's two shift-mode setup cases (router's timer)
     - pipe +11.2, ECMP +14.4, top +23.9, flat +27.4
     - 0
     - pipe +7.1, ECMP +8.1, top +5.6, flat +5.6 (FF)
     - 0
     - 0
     - pipe 3,152, ECMP 2,900, top 942
     - 040-release-signoff
   * - 042
     - all, new layouts of the repaired RTL (c0b746a) at a65b782, figures
       recorded
     - SIGNOFF PASS for both partitions; the top fails its mutant check
       alone (release 1.3's update window); flat timing, scan shift,
       four-state reset and target checks pass
     - pipe +14.5, ECMP +16.8, top +44.6, flat +33.5
     - 0
     - pipe +8.4, ECMP +9.4, top +10.2, flat +6.7 (FF)
     - 0
     - 0
     - pipe 3,180, ECMP 2,916, top 945
     - 042-release-1.4
   * - 043
     - all, from a clean checkout of e4b55d2, release bars (release 1.4)
     - SIGNOFF PASS at every level; flat timing, scan shift, four-state
       reset and target checks pass; hand-off gathered; standalone timing
       misses the top's two shift-mode setup cases (router's timer)
     - pipe +14.5, ECMP +16.8, top +44.6, flat +33.5
     - 0
     - pipe +8.4, ECMP +9.4, top +10.2, flat +6.7 (FF)
     - 0
     - 0
     - pipe 3,180, ECMP 2,916, top 945
     - 042-release-1.4
