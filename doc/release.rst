Release 1.0
===========

Release 1.0 of Yellowwood-USID is the block as signed off by run 032, one
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
88e43e9. The release bars allow nothing open, and signoff/pending is empty.
The figures of the run stand in the README's table of targets and in the
records of runs 031 and 032, whose layouts are identical.

Hand-off contents
-----------------

``make handoff HANDOFF_RUN=031`` gathers the views under build/handoff,
with a MANIFEST that lists every file, its level, its corner or mode, its
checksum and the run that made it. A README beside it gives, for each
Liberty view, its corner and the clock latency that it carries.

.. list-table::
   :header-rows: 1

   * - View
     - ``usid_pipe``
     - ``usid_ecmp``
     - ``usid_top``
   * - GDS, with the kit's cell layouts merged
     - yes
     - yes
     - yes, with both partitions' GDS
   * - LEF abstract
     - yes
     - yes
     - yes
   * - Liberty at SS, TT and FF, one corner a session
     - yes
     - yes
     - yes
   * - routed netlist and DEF
     - yes
     - yes
     - yes
   * - SPEF of sign-off's extraction at SS, TT and FF
     - yes
     - yes
     - yes
   * - constraints for func and shift at SS, TT and FF, with the budgets'
       reference folded into plain clock-relative delays
     - yes
     - yes
     - yes
   * - pin order of every edge
     - yes
     - yes
     - yes
   * - flat timing reports, func and shift at SS and FF
     - 
     - 
     - yes

The port budgets of every level are in budgets.csv and in the Port budgets
table, and the pin orders are summarized in Pin orders. The integration
notes explain how the block is placed, powered, clocked and timed.

Known limits
------------

* The SRAMs are the kit's fakeram macros, whose timing views are abstract
  and typical only. Every path through them is an estimate, derated 10%
  either way, and their GDS cells are empty.
* The drop analysis assumes a checkerboard of bumps at 30 um with 14 um
  pads (the specification, section Power grid and bumps). Another bump
  array must be analysed again.
* The three extraction corners use the kit's one set of RC rules, so the
  SPEF files of a level are alike.
* Two ECMP mutants (the registered reset as the clear condition of the
  write line and of lane 0's hash valid bit) and four top mutants of the
  second draw survive every test, since no stimulus that the
  specification allows can tell them apart (the testbench notes, section
  Mutants that no test can kill).
* Header hold at FF is +6.1 ps in the pipe alone and +2.8 ps in flat
  timing, where the chip's minimum delay at the header pins is 0 (runs
  029 and 031). The chip keeps no hold margin of its own there.
* Flat timing reads the partitions' port registers about 19 ps earlier at
  SS than their timing views give, and the cause is not established (run
  030). Partition-edge paths were timed flat and pass.
* The hand-off views, read alone in a fresh session of the router's
  timer, give sign-off's worst setup and hold within 2 ps in eleven of
  twelve level, mode and corner cases. The top in shift mode at SS reads
  6.3 ps less setup on a crossing bounded by ``set_max_delay``, where
  OpenSTA on the same files agrees with sign-off within 0.01 ps, so the
  constraints are right and the router's timer differs. OpenSTA with the
  kit's Liberty leaves registers behind clock gates untimed in shift mode,
  so it cannot stand in for the pipe (run 031). No other timer has read
  the files, and their TT constraints were not compared.
* No ECO was asked for, so none is part of this release.
