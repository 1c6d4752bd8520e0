038 Release 1.3
===============

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of
commit 8abe9b5 beside the locked files, with an empty build folder, and
took 4,647 s. Its layouts equal those of the runs that recorded the moved
figures (run 037) byte for byte: ``usid_pipe/route/route.def``
a503ce5ca1e0bce2, ``usid_ecmp/route/route.def`` 6fad9c991c8ebe10,
``usid_top/6_final.def`` ffd761877f9d6863, and the partitions' GDS
(SHA-256, first 16 digits).

::

   make signoff summary (8abe9b5)
     usid_pipe    SIGNOFF PASS usid_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_ecmp    SIGNOFF PASS usid_ecmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_top     SIGNOFF PASS usid_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     layout_partitions  PASS
     layout_top         PASS
     scan_sim           PASS
     xprop              PASS
     check_targets      PASS
     flat_timing        FAIL (exit 2, log build/signoff_all/flat_timing.log)
   ...
   make signoff: FAIL

Every level signs off with the release bars, the lock check included.
Flat timing passes setup and hold in both modes at SS and FF, and fails
its port register balance at SS, so the run ends with ``make signoff:
FAIL``:

::

   flat SS func setup: worst 25.6 ps (hdr3_key[24] to u_pipe3/u_s1.q[24]$_DFF_P_/D), 0 endpoints failing
   flat FF func hold: worst 8.1 ps (hdr1_key[83] to u_pipe1/u_s1.q[83]$_DFF_P_/D), 0 endpoints failing
   flat SS arrival usid_top: 8 port registers, mean 376.1 ps (+7.1 from the block mean 369.0, limit 10), ... PASS
   flat SS arrival u_pipe0: ... from 359.2 to 380.5, worst 11.6 ps from the block mean, limit 12 PASS
   flat SS arrival u_pipe1: ... from 361.1 to 382.4, worst 13.4 ps from the block mean, limit 12 FAIL
   flat SS arrival u_pipe2: ... from 360.6 to 381.9, worst 13.0 ps from the block mean, limit 12 FAIL
   flat SS arrival u_pipe3: ... from 361.6 to 382.8, worst 13.9 ps from the block mean, limit 12 FAIL
   flat SS arrival u_ecmp: ... from 357.5 to 371.6, worst 11.5 ps from the block mean, limit 12 PASS
   flat FF PASS

Release 1.2 against release 1.3
-------------------------------

Release 1.2's partitions are release 1.1's (run 034), and its top is the
ECO's (run 036). Slacks are sign-off's worst over both modes; cells leave
out fill, taps and macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 036)
     - Release 1.3 (run 038)
   * - pipe setup, SS
     - +8.5
     - +9.2
   * - pipe hold, FF
     - +6.1
     - +6.1
   * - ECMP setup, SS
     - +21.4
     - +14.8
   * - ECMP hold, FF
     - +10.1
     - +7.1
   * - top setup, SS
     - +31.8
     - +25.4
   * - top hold, FF
     - +6.4
     - +8.3
   * - flat setup, SS
     - +31.3
     - +25.6
   * - flat hold, FF
     - +3.5
     - +8.1
   * - top's port registers from the block mean, SS and FF
     - +6.7, -1.7
     - +7.1, -0.8
   * - widest port register from the block mean, SS
     - 10.1
     - 13.9 (u_pipe3, over 12)
   * - pipe cells, function and spare
     - 16,416 and 0
     - 16,660 and 260
   * - ECMP cells, function and spare
     - 18,639 and 0
     - 18,544 and 325
   * - top cells, function and spare
     - 7,400 and 0
     - 7,999 and 91
   * - cell area pipe, ECMP, top, um2
     - 3,078.6, 2,871.8, 950.5
     - 3,150.9, 2,916.6, 987.4
   * - placed utilization pipe, ECMP
     - 55.5%, 53.5%
     - 56.3%, 53.7%
   * - wire pipe, ECMP, top, um
     - 149,670, 185,613, 82,859
     - 150,300, 175,948, 81,285
   * - clock slew at TT, pipe, ECMP, top
     - 43.0, 27.5, 26.3
     - 42.3, 27.0, 25.8
   * - power at TT, pipe, ECMP, block, mW
     - 43.2, 98.4, 274.4
     - 43.7, 98.1, 276.1
   * - static drop, pipe, ECMP, top grid
     - 0.47%, 0.36%, 1.18%
     - 0.47%, 0.37%, 1.19%
   * - chain lengths, pipe, ECMP, top core and AHB
     - 556 to 557, 494, 183 and 282
     - 560 to 561, 502 to 503, 187 and 284
   * - DRC and LVS
     - pass
     - pass

What was rerun and what was not
-------------------------------

Rerun here: every level's whole sign-off with the release bars (lock,
design, bench with all ten runs, coverage, mutants, gate-level
simulation, equivalence, RTL comparison, timing in both modes at SS, TT
and FF, power, drop, DRC and LVS), the scan shift simulation through all
50 chains, the four-state reset check on the RTL and on the routed top,
the floorplan, scan and spare target check on the routed databases with
its self-test (nine damaged copies, each caught by its item), and flat
timing. The hand-off (``make handoff HANDOFF_RUN=038``) stops at the flat
timing's failure, as it must, so the hand-off's standalone timing
(``make handoff-check``) did not run. ``make clock-compare`` on this build put
each partition's port registers side by side alone, on the views and flat:
the views give their mean latency within 0.19 ps of flat timing at SS, TT
and FF (release 1.1: 0.21 ps).

::

   corner instance     n  sign-off   alone    view    flat view-flat
   SS     u_pipe1    826     225.6   223.5   223.5   223.3      0.19
   SS     u_ecmp    1016     218.3   218.1   218.1   218.0      0.07
   FF     u_pipe3    826     134.2   132.6   132.6   132.5      0.08

Not rerun: the partitions' second mutant draws, and flat timing at TT.

After the run, ``signoff run signoff/NAME.toml --only slack,power --record``
on this build wrote the release's slacks and power to runs/signoff.csv
(pipe 43.71 mW, ECMP 98.13 mW, block 276.08 mW), since a release run may
not record.
