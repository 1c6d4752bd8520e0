Design review
=============

The plan was reviewed twice against the requirements, each time by reading
concrete cases through it. Every fault that could be shown with a failing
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
       of ``rst_core_n``, and the core logic enters reset only 12 core
       edges later, once the slave refuses. The refusal ends only after
       the core logic is out of reset.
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
       one outstanding, and a grant with none outstanding is ignored.
     - bench runs ``updates`` (3.80 lookups per cycle with updates at the
       full rate) and ``slots``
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
