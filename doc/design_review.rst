Design review
=============

The plan was reviewed twice against the requirements, each time by reading
concrete cases through it; the plan of release 1.2's saturating-counter
ECO (rows E1 to E5) and the plan of release 1.3's spin with spare cells
(rows S1 to S4) were each read once the same way. Every fault that could be shown with a failing
case is listed here with its fix and the test or run that covers it. A row
stays open until that test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An eight-entry queue holds wptr 5 and rptr 2. A reset of one domain
       alone clears one pointer, so the core replays stale entries into
       every table copy.
     - high
     - The queue is reset as one unit by the AND of both resets,
       synchronized into each domain. The sequencer pops nothing while its
       half is held, and the core half is released first.
     - bench runs ``core_reset`` and ``ahb_reset``
   * - R2
     - A push completes with OKAY 3 ns after ``rst_core_n`` falls, before a
       slow synchronized status reaches the AHB side, and is lost.
     - medium
     - Pushes and core-domain accesses are refused from an AHB-domain copy
       of ``rst_core_n``, and the partitions enter reset only at the 15th
       core edge after it falls, once the slave refuses. The refusal ends
       only after the core logic is out of reset.
     - bench run ``core_reset``
   * - R3
     - A double-bit error in a pipe's action word is counted in the core
       domain, but nothing carries it to ``clk_ahb``, so ``irq`` never rises.
     - medium
     - A sticky uncorrectable flag in the core domain passes through
       ``usid_sync`` to the ``irq`` flop and is cleared through the
       handshake.
     - bench run ``errors``; signoff crossings check
   * - R4
     - With the product formed in S10 from the hop wires, header H's count
       meets the previous header's hash, so one flow scatters over members.
     - medium
     - S10 registers the range beside the held hash, and S11 forms
       ``hash * count + base * 2**32`` from registers.
     - bench run ``actions`` (back-to-back cross-connects with different
       keys in one pipe) and every cross-connect of ``workload``
   * - R5
     - A level ``bubble_req`` is seen high for three edges after its grant,
       so one update costs four header slots (3.0 lookups per cycle).
     - medium
     - ``bubble_req`` is a one-cycle pulse, one grant per request, at most
       one outstanding, and a grant before the pulse or with none
       outstanding is ignored.
     - bench runs ``updates`` (3.75 lookups per cycle with updates at the
       full rate, run 043) and ``slots``
   * - R6
     - Counting the full launch clock latency, the result path through the
       ECMP feedthrough needs about 460 ps against 422 ps.
     - high
     - Budgets count from the mean clock arrival, the top's registers are
       balanced to the partitions' insertion delay, and the result path is
       split 160, 10, 120 and 60 ps.
     - the partitions' sign-off runs with the result-path budgets (runs
       014, 015 and 025), the top's whole sign-off run (run 026) and the
       flat timing run (run 027)
   * - R7
     - Counting only cells over the area beside the macros, the ECMP
       outline reaches 24 to 33%, not 52%, and the floorplan check fails.
     - medium
     - Utilization is the area of all instances, macros and taps included,
       over the core area, and outlines are derived from it.
     - floorplan check in CI
   * - C1
     - A reset that asserts asynchronously reaches the synchronous flops of
       the five partitions at different edges, so one pipe writes a table
       copy that another drops, and copies differ for good.
     - high
     - Assertion and release are both synchronized, from one core-domain
       source registered once in each partition. The core logic enters
       reset after the AHB slave already refuses pushes.
     - bench runs ``core_reset`` and ``ahb_reset``; signoff crossings check
   * - C2
     - After a wide entry, a 16-bit shift leaves the function's second half
       (0007) as the next micro-SID.
     - medium
     - A wide entry shifts the container by 32 bits, a local one by 16.
     - bench run ``actions``
   * - C3
     - With the compares in front of S3, a range written in cycle 3 is seen
       by the header behind the slot in one stage and not the other.
     - high
     - The block match and range compare feed S4 and the selection feeds
       S5, and ranges and blocks are written at the end of cycle 3.
     - bench run ``slots``
   * - C4
     - Unwritten macro words hold random bits, about a quarter of which
       decode as clean or corrected, some with the valid bit set.
     - medium
     - Software must write every entry before it enables a range; the
       simulation models start random.
     - interface specification, AHB registers; bench macro models
   * - C5
     - Cleared blocks and ranges match destination ``::1`` after a core
       reset, so a stale entry is applied.
     - medium
     - Every block and range has a valid bit that the core reset clears.
     - bench run ``actions``
   * - C6
     - The pipes' and the ECMP's clock trees differ, so the no-logic hops
       can fail hold at the fast corner in flat timing although each
       partition closes alone.
     - medium
     - One insertion-delay target for both partitions, and minimum-delay
       budgets on every hop port.
     - the partitions' constraints carry the minimum delays, their routed
       means are 8.8 ps apart at SS (Partition floorplans, section Clock
       tree), and the flat timing runs pass hold at FF on both hops (runs
       023 and 027)
   * - E1
     - Each pipe makes one action-word lookup a cycle, so the four
       action-word counters need at least 65,536 cycles together, twice
       the bench's 30 us watchdog; ``CNT_PROTOCOL`` needs about 326,000
       cycles and a wrapping ``CNT_UPDATES`` differs from a saturating one
       only after 65,536 updates, about 1.3 million cycles.
     - high
     - Only the six SEC-DED counters saturate; ``CNT_PROTOCOL`` and
       ``CNT_UPDATES`` keep wrapping and their logic stays out of the
       change. The saturation run has a watchdog of its own (100 us), and
       the registers outside the six counters were shown unchanged by a
       register-by-register comparison of the netlists.
     - bench run ``saturate`` (67,702 cycles), its failing run on release
       1.1's RTL, and the ECO's plan (runs 035 and 036); still open: no
       run drives ``CNT_PROTOCOL`` or ``CNT_UPDATES`` past 65,536
   * - E2
     - An extra bench counts for coverage and mutants but not at a
       release, so a release verdict would include no saturation test.
     - medium
     - The saturation run is a run of the main bench, measured against the
       40 s that all runs get together.
     - the ECO configuration's bench check at release 1.2 (run 036); from
       release 1.3 the main design file's bench, ten runs
   * - E3
     - The RTL comparison reads the design file's Verilog, so with the
       top's design file it compares the ECO's netlist with release 1.1's
       counters and fails on 96 next-state points.
     - high
     - The ECO's configuration had a design file of its own listing the
       patched copy, and its synthesized netlist as ``files.synth``.
     - the ECO configuration's equiv and rtl checks (runs 035 and 036);
       from release 1.3 the RTL holds the change and the top's own
       configuration applies
   * - E4
     - With only the limits locked, an edit of rtl/usid_counters.sv passes
       the lock, make rebuilds a "release 1.1" that already saturates,
       and the ECO changes nothing.
     - medium
     - rtl/, constraints/ and tb/ of release 1.1 were locked, and the run
       record showed the rebuilt release 1.1 databases equal to run 034's.
     - the lock check in CI and every sign-off run; the checksums of runs
       035 and 036. Release 1.3's lock holds the folded files.
   * - E5
     - The router also moves neighbours and clock trunks, so a bound on
       rerouted nets taken from the cones alone fails a clean ECO.
     - medium
     - Goals on cells added and removed only; the rerouted nets were
       estimated with neighbours and clock nets counted, and recorded.
     - run 035: 283 removed, 332 added, 883 nets rerouted against about
       860 estimated
   * - S1
     - The top's chains hold 183 + 182 flops on ``clk_core`` and 282 +
       281 on ``clk_ahb``. With only ``clk_core`` spares, a fix that needs
       a register in the AHB logic makes an unsynchronized crossing, or
       moves a clock pin and changes the tree.
     - high
     - A spare flop takes the clock of the registers around it, one flop
       of each clock where both meet, and reach holds per clock.
     - the target check's ``spare_reach_flop`` and ``spare_flop_clocks``
       on the routed top (run 038), and its self-test
       ``ahb_flops_on_core``, which moves the ``clk_ahb`` spares to
       ``clk_core`` and fails
   * - S2
     - Spare flops kept out of the chains fail the scan simulation's
       "scan flops in no chain" and the scan coverage target, and a spare
       flop used later is a function flop that no chain reaches.
     - high
     - Spare flops are stitched into their level's chains, with only D on
       the tie cell; the chains stay under 600 flops.
     - the scan shift simulation and the target check's
       ``spare_flop_chains``, ``spare_flop_outputs`` and
       ``spare_chain_length`` on every routed level (run 038), and the
       self-test ``flop_bypassed``
   * - S3
     - CI's ECO step copies rtl/ and applies the ECO's patch, which fails
       on RTL that already holds it, so every landing after the fold
       fails CI.
     - high
     - The ECO left CI and ``make signoff`` with its configurations and
       targets; release 1.2 is rebuilt from its own commit.
     - CI on the fold's landing and on release 1.3
   * - S4
     - The check read placed DEFs, which carry no dont_touch, and repairs
       after placement shift the neighbours of grown cells, so reach
       measured on the placed DEF need not hold at sign-off.
     - medium
     - Spares and tie cells are LOCKED from creation through every repair,
       legalization and fill; the check reads the routed database and
       measures reach there.
     - the target check on each routed database (run 038) and its
       self-test on damaged copies, among them one group removed
       (``spare_reach_logic``) and a spare output loaded
       (``spare_outputs_open``)
