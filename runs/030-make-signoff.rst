030 First make signoff from a clean checkout
============================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
9b62454 with an empty build folder. It laid out the pipe and the ECMP
partition (233 s, both at once), then the top (199 s) beside the two
partitions' sign-off runs, then the top's sign-off beside the scan, reset
and target checks, and flat timing last. It took 6,744 s in all.

::

   make signoff summary (9b62454)
     usid_pipe  SIGNOFF PASS usid_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_ecmp  SIGNOFF PASS usid_ecmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_top   SIGNOFF FAIL usid_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
     layout_partitions  PASS
     layout_top         PASS
     scan_sim           PASS
     xprop              PASS
     check_targets      PASS
     flat_timing        PASS
   make signoff: FAIL

The one miss
------------

Only the top's ``record`` check failed, on two figures that had moved
more than 2% from run 026's record::

   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 937.65, recorded as 977.92 (within 19.6)
           fail wire_length_um: 81345, recorded as 79396 (within 1.59e+03)

Both follow from run 029's change to the partitions. The pipe's header
paths now carry less hold padding and its result hops their own buffers,
so the abstracts and timing views that the top is built on changed. The
top then needed fewer hold buffers of its own (7,340 cells after routing
against 8,185), and its router took slightly longer paths. Every other
check of the top passed, with more slack than in run 026. This is a
project item, not a design one: the record is renewed by a run of its
own, which the release bars do not allow in the same run.

Fix
---

A recording run of the top's ``size``, ``placement`` and ``routing``
checks on this run's layout (``--only size,placement,routing --record``)
wrote the two figures to runs/signoff.csv, and ``make signoff`` ran again
from a clean checkout of that commit (run 031).

Figures that moved
------------------

.. list-table:: Runs 025 to 027 against this run
   :header-rows: 1

   * - Figure
     - Runs 025 to 027
     - Run 030
   * - pipe setup at SS, ps
     - +0.9
     - +8.5
   * - pipe hold at FF, ps
     - +5.0
     - +6.1
   * - pipe cells after routing
     - 16,323
     - 16,416
   * - ECMP setup and hold, ps
     - +21.4, +10.1
     - +21.4, +10.1
   * - top setup at SS and hold at FF, ps
     - +20.6, +9.5
     - +29.5, +10.6
   * - top cells after routing
     - 8,185
     - 7,340
   * - top wire length, um
     - 79,396
     - 81,345
   * - top drop, power
     - 1.18%, 274.4 mW
     - 1.18%, 274.2 mW
   * - flat setup at SS, ps
     - +30.5
     - +31.3
   * - flat hold at FF, ps
     - +5.0 (the scan hop from ``res_dst[94]``)
     - +2.8 (``hdr3_key[60]`` into ``u_pipe3``'s S1)

The flat hold is thinner than before on the header crossing. The pipe
alone reads +6.1 ps there, and the flat timing adds the top's own clock
tree and the partitions' placement in it, which takes 3.3 ps. Run 029
traded that hold margin for setup at SS by keeping 8 ps of hold at FF on
the flow's global routes. It passes, and it is listed as a known weakness.

The new checks of flat timing all passed: the port registers of every
level stay within 23.7 ps of the block's mean clock arrival at SS and
11.7 ps at FF, against a limit of 30 ps, and no level uses SLVT cells. The
23.7 ps is the top's own seven port registers at SS. The top's tree was
balanced at the end of its flow to a mean of 365.5 ps for the partitions'
registers, as the partitions' timing views give it, and the top's own
registers came out at 371.9 ps. Flat timing reads the partitions' port
registers at 342.5 to 349.0 ps on average, about 19 ps earlier. The views'
latency and the flat reading were not compared register by register, so
the cause of the gap is open; it is listed as a known weakness.
