042 and 043 Release 1.4
=======================

Release 1.3's RTL had three faults, each seen at the block's ports. This
record covers their causes, the repair (commit c0b746a), the new layout of
every level that it needed (run 042, commit a65b782), the tests that show
each fault on release 1.3's RTL (commits 1f4156b and e4b55d2), and the
release run of 1.4 (run 043, commit e4b55d2).

The faults
----------

* Update rate. The sequencer loaded its 15-cycle gap on ``accept``, one
  cycle after the grant register, and popped the next entry only after
  that. With the parser answering every ``bubble_req`` pulse in the next
  cycle, the next pulse came 19 cycles after the last (the grant delay
  plus 18), and updates at the full rate left 3.79 lookups per cycle
  against the specification's 3.75. The 3.80 that the README, the
  integration notes and the design review quoted was this fault measured.
* Early grant. ``accept`` was ``pending && grant``, where ``grant`` is
  ``bubble_gnt`` registered once and ``pending`` rises with
  ``bubble_req``. A grant sampled in the cycle before the pulse therefore
  met the pulse cycle in the grant register and was taken as the answer:
  its headers were dropped and counted in ``CNT_PROTOCOL``, the update was
  written in that slot, and the parser's real answer two cycles later was
  ignored.
* Shift-mode exit. The macro wrappers gated the chip enable with
  ``scan_en`` alone. The last shift edge leaves arbitrary values in the
  access registers (``ce``, ``we``, ``addr``, ``wdata`` in the pipe;
  ``ce_s11`` and its neighbours in each ECMP lane), the update line and the
  reset registers in front of them, so the first ``clk_core`` edges after
  ``scan_en`` falls could write any of the 40 macros until the core reset
  reached those flops. In the RTL, where the chains are not stitched, a
  write granted in shift mode and sitting in the S5 or S11 register as
  ``scan_en`` fell was written. The testbench's shift step had stopped
  granting 30 cycles before the fall and probed five words, so it could
  not see this.

The repair
----------

* The gap now counts from the request. A request still comes at least
  four cycles after the grant before it, because the sequencer pops the
  next entry only after that grant, so two commands reach the partitions
  at least four cycles apart and the pipe's update port register holds
  each until the S5 register has taken it (cycle 4).
* ``accept`` also needs ``bubble_req`` low, so a grant in the pulse cycle
  or later answers and one before it is ignored.
* Each partition has ``usid_macro_hold``: four plain flops, forced by
  ``scan_en`` (hold set), that clear the hold once the partition's
  ``rst_n`` pin has been sampled low at two edges in a row and then high.
  One low sample does not count, because the top's reset driver register
  is arbitrary for the first edge after shift mode. The wrappers gate the
  chip enable with ``scan_en`` and the hold. The flops stay out of the
  chains (the scan swap's exclusion list), and the target check has a new
  item, ``scan_macro_hold``, with a damage in its self-test that puts the
  hold flop in a chain.

The new layout (run 042)
------------------------

The repair changes every level's netlist, so every level was laid out
again with release 1.3's flow. The pipe and the top closed at once. The
ECMP partition stopped at global route, one M6 track over on a gcell edge
at the west end of lane 0's feed-through band:

::

   violation type: Horizontal congestion
     srcs: net:_11472_ net:_12067_ net:net1034 net:net1059 net:net1069 ...
     comment: capacity:7 usage:8 congestion:1
     bbox = (7.4100, 221.1600) - (7.9800, 221.7300)
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Two causes stood behind it. The second global placement, after the spares
and the chains, had stalled at an overflow of 0.19 against its target of
0.10 and left the placement crowded; a further incremental run from there
reached 0.0996, so the flow now places again when that run stalls (the
layout hook). Placed properly, the band still needed one or two tracks
over the twentieth that the route stage holds back on every layer. Over
the ECMP's macros M6 is the only layer for east-west wires, and it has no
pins to reach, so the route stage now lets the ECMP partition use every M6
track. The detailed route ended with no marker, and sign-off's DRC passes.

``make signoff SIGNOFF_ARGS=--record`` then ran on these layouts at commit
a65b782 (the RTL of c0b746a, release 1.3's testbench), in a checkout whose
build held the layouts just made:

::

   usid_pipe    SIGNOFF PASS usid_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   usid_ecmp    SIGNOFF PASS usid_ecmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   usid_top     SIGNOFF FAIL usid_top (not signed off): 27 passed; failed: mutants; ...
   layout_partitions, layout_top, scan_sim, xprop, check_targets, flat_timing  PASS

   error run: with no mutant on, run test=updates of usid_tb does not pass on the RTL as Yosys reads it:
     ERROR cycle 1887 (1679.530 ns): updates cost more than one slot in 16

Release 1.3's testbench measured its update window from grant to grant
and held it to one grant in 16 cycles. With requests now 16 cycles apart,
a window that opened on a late grant held one update too many for its
length, which the mutant check's build (random initial values, its own
seed) met. The new testbench grants every request in the window in the
next cycle and holds the rate to exactly 3.75. The run wrote every level's
figures to runs/signoff.csv, and its pictures and spare tables are in
doc/pictures and doc/spares.

Tests against release 1.3's RTL
-------------------------------

Each new check was run on release 1.3's RTL (commit bc303bf) with the new
testbench, and fails there on its rule:

::

   updates:
   ERROR cycle 273 (243.070 ns): bubble_req 19 cycles after the previous one, expected 16 at the full update rate (previous request in cycle 254 granted in cycle 255, entry queued since cycle 233)
   FIGURE update_lookups_per_cycle 3.789
   ERROR cycle 2273 (2023.070 ns): lookup rate 3.7895 per cycle with updates at the full rate, expected 3.75 (33 updates in 627 cycles)

   slots:
   ERROR cycle 329 (292.910 ns): pipe 0 result of header cycle 313 (slot of a grant with no request outstanding, which is ignored)
     expected valid 1 kind 0 ...
     seen     valid 0 kind 0 ...
   ERROR cycle 507 (451.730 ns): counter 0x038: expected 0 to 0, seen 4

   core_reset:
   ERROR cycle 57741 (52883.630 ns): pipe 2 result of header cycle 57725 (word written before shift mode, which the macros keep through it and both resets)
     expected valid 1 kind 3 ... arg 2f171fb err 00
     seen     valid 1 kind 2 ... arg 000cafe err 00

The spacing rule fails the other runs first on release 1.3 as well. On
release 1.3 the member write of the shift step passed S11 before the fall,
because its next request came too late. With the mended sequencer on
release 1.3's wrappers, both shift passes fail on the member word in
every lane and the action word in every pipe. A hold that ended one edge
after the fall passed the first shift pass and failed the second, and a
wrapper gated by the hold alone (``ce & ~ce_hold``, the mutant that
survived the first ECMP mutant run) fails the write placed in front of the
macros as ``scan_en`` rises. These variants were made in scratch copies
and are not in the tree.

Release 1.3 against release 1.4
-------------------------------

Slacks are sign-off's worst over both modes in ps; cells leave out fill,
taps and macros. The figures of 1.4 are run 042's, whose layouts run 043
rebuilds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 040)
     - Release 1.4 (run 042)
   * - pipe setup, SS
     - +11.2
     - +14.5
   * - pipe hold, FF
     - +7.1
     - +8.4
   * - ECMP setup, SS
     - +14.4
     - +16.8
   * - ECMP hold, FF
     - +8.1
     - +9.4
   * - top setup, SS
     - +23.9
     - +44.6
   * - top hold, FF
     - +5.6
     - +10.2
   * - flat setup, SS
     - +27.4
     - +33.5
   * - flat hold, FF
     - +5.6
     - +6.7
   * - top's port registers from the block mean, SS and FF
     - +8.8, -1.4
     - +8.5, +1.0
   * - widest port register from the block mean, SS
     - 10.9 (top); pipes 9.8, ECMP 9.9
     - 9.8 (top); pipes 6.4, ECMP 9.6
   * - pipe cells, function and spare
     - 16,646 and 260
     - 16,836 and 260
   * - ECMP cells, function and spare
     - 18,543 and 325
     - 18,945 and 325
   * - top cells, function and spare
     - 7,233 and 91
     - 7,291 and 91
   * - cell area pipe, ECMP, top, um2
     - 3,152.1, 2,900.3, 941.9
     - 3,180.2, 2,916.2, 944.7
   * - wire pipe, ECMP, top, um
     - 150,448, 175,953, 82,427
     - 149,192, 188,299, 81,936
   * - clock slew at TT, pipe, ECMP, top
     - 40.9, 51.1, 26.2
     - 34.8, 34.5, 25.6
   * - power at TT, pipe, ECMP, block, mW
     - 43.7, 98.0, 275.8
     - 44.2, 98.8, 278.3
   * - static drop, pipe, ECMP, top grid
     - 0.47%, 0.36%, 1.19%
     - 0.47%, 0.35%, 1.20%
   * - chain lengths, pipe, ECMP, top core and AHB
     - 560 to 561, 502 to 503, 187 and 284
     - 560 to 561, 502 to 503, 187 and 284
   * - spare share, pipe, ECMP, top
     - 1.56%, 1.75%, 1.26%
     - 1.54%, 1.72%, 1.25%
   * - DRC and LVS
     - pass
     - pass

The ECMP partition's wire grew by 7% with its new placement, and its
clock slew at TT fell back to 34.5 ps. Its port registers came out within
9.6 ps of the block's mean without further work. The top's setup margin
grew by 20.7 ps; its worst path is a new one, and this was not analysed
further.

Run 043
-------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
e4b55d2, the release of 1.4, beside the locked files and from an empty
build folder: 2,570 s.

::

   make signoff summary (e4b55d2)
     usid_pipe    SIGNOFF PASS usid_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_ecmp    SIGNOFF PASS usid_ecmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_top     SIGNOFF PASS usid_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     layout_partitions, layout_top, scan_sim, xprop, check_targets, flat_timing  PASS
     flat SS func setup: worst 33.5 ps (u_ecmp/u_lane0.count_s10[1]$_DFF_P_/QN to u_ecmp/u_lane0.ce_s11[0]$_DFF_P_/D), 0 endpoints failing
     flat FF func hold: worst 6.7 ps (hdr0_key[89] to u_pipe0/u_s1.q[89]$_DFF_P_/D), 0 endpoints failing
     flat SS arrival usid_top: 8 port registers, mean 376.1 ps (+8.5 from the block mean 367.6, limit 10), ... worst 9.8 ps ..., limit 12 PASS
   make signoff: PASS

The layouts are run 042's: the routed DEFs of the pipe, the ECMP
partition and the top hash to the same values (SHA-256 bc917ce7...,
21730115... and 28718a0a...), and every sign-off figure reads as in run
042. The mutant checks of the first draw:

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Survivors
   * - ``usid_pipe``
     - 96.7% (29 of 30)
     - 100%
     - one of all (``rst_q`` stuck at 1 in the result gate's enable)
   * - ``usid_ecmp``
     - 100%
     - 80% (16 of 20)
     - ``write_valid``'s reset stuck at 1, and three of the macro hold
   * - ``usid_top``
     - 100%
     - 100%
     - none

The testbench's section on mutants that no test can kill gives the reason
for the ECMP partition's four. The pipe's survivor was not analysed
further. The second draws were not rerun.

In the same checkout afterwards, ``make handoff HANDOFF_RUN=043``
gathered 60 files with their manifest, and ``make clock-compare`` passed.
``make handoff-check`` timed each level alone in the router's timer:

::

   PASS usid_pipe, usid_ecmp: func and shift at SS and FF (8 cases, within 0.4 ps of sign-off)
   PASS usid_top func SS: worst_setup 44.56 (sign-off 44.62), worst_hold 36.41 (sign-off 36.61), ...
   PASS usid_top func FF: worst_setup 154.63 (sign-off 154.65), worst_hold 10.24 (sign-off 10.23), ...
   FAIL usid_top shift SS: worst_setup 259.31 (sign-off 265.74), ...; worst_setup -6.43 ps from sign-off
   FAIL usid_top shift FF: worst_setup 590.95 (sign-off 593.89), ...; worst_setup -2.94 ps from sign-off
   standalone timing: 2 of 12 failed

The two misses are the top's shift-mode setup on the crossing from
``u_ahb_slave.core_select`` into ``u_core_access.value``, the same pair as
in releases 1.1 to 1.3 and the router timer's same-net switching model
(run 041). They stay listed as the check's misses; the timer was not run
again with that model off for this release.

CI (.ci/run on a clean clone of commit 3749ff1, which differs from
e4b55d2 in a comment of the scan swap, with an empty HOME) passed in
354 s while this run was going.
