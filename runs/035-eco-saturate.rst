035 ECO: saturating error counters on the released top
=======================================================

The six SEC-DED error counters of release 1.1 wrap at 65,536, and with
four events a cycle a burst wraps one in under 15 us. We made them saturate
at 65,535 as a functional ECO on release 1.1's routed top (commit 0d59da4,
run 034), with the partitions untouched. The RTL, model and testbench
changes are the patches in eco/saturate, applied to a copy under
build/eco/saturate/src. The released rtl/, model/ and tb/ stay as they are.

Release 1.1 rebuilt
-------------------

``make`` in this checkout rebuilt the partitions and the top from the
committed files. Each DEF and each partition view equals run 034's byte
for byte (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Run 034
     - Rebuilt
   * - ``usid_top/6_final.def``
     - 69de79cb705a4d2d
     - 69de79cb705a4d2d
   * - ``usid_top/6_final.odb``
     - 1d8af3858edf287e
     - 1d8af3858edf287e
   * - ``usid_pipe/route/route.def``
     - 883e2a582aec29f6
     - 883e2a582aec29f6
   * - ``usid_ecmp/route/route.def``
     - 6ecf0dc95452debb
     - 6ecf0dc95452debb
   * - ``usid_pipe/gds/usid_pipe.gds``
     - fcb7c9742e0bb4a9
     - fcb7c9742e0bb4a9
   * - ``usid_ecmp/gds/usid_ecmp.gds``
     - 67b9295cb6963384
     - 67b9295cb6963384
   * - ``usid_top/6_final.gds``
     - 2f5fd1652f8e63ab
     - 26a0a873868a84a7
   * - ``usid_top/6_final.gds``, dates zeroed
     - 23bbb5e9698f7cd3
     - 23bbb5e9698f7cd3

The top's GDS writer stamps the date into the library and every structure,
so its file differs from run to run. With the twelve date words of each
BGNLIB and BGNSTR record zeroed (``flow/gds_checksum.py``) the two are
equal. The partitions' writer leaves the dates out. The partition LEF and
Liberty views also match (``make eco-checksums`` lists them).

The plan
--------

Synthesis of the patched RTL, with the release's script and constraints,
took 4 s and gave 3,474 cells against the release's 3,499. ``make
eco-plan-saturate`` then compared the two netlists register by register:

::

   registers compared 948, next state changed 96
   synthesized cones: release 348 cells, patched 332 cells
   routed cones: 381 cells, 283 to remove, 98 kept because they also feed other logic
   cells to add 332
   nets: 350 new, 301 removed with their drivers, 614 whose pins change
   changed u_counters.counts: 96 bits, 0-95
   cones PASS

Each register's D cone is simulated on 4,096 patterns. Uniform random
patterns found no change at all, since a counter reaches its top once in
16,384 draws, so the patterns come in five bands with ones at 1/2, 1/8,
7/8, 1/32 and 31/32. The 96 changed registers are exactly the six
counters' bits. The other 852 registers, the protocol and update counters
among them, have the same next state although synthesis rebuilt some of
their logic. The routed cones were simulated against the release's
synthesized ones, and the copied cones, wired to the routed nets of the
same registers' outputs, against the patched ones.

Estimate, written before the recorded run
-----------------------------------------

* Cells removed: 283, the routed cones' cells that feed nothing else.
  Goal at most 283.
* Cells added: 332, with up to 5% more for repair buffers. Goal at most
  349.
* Nets rerouted: the 614 nets whose pins change, the new nets among them,
  and about 40% more for neighbours and clock nets that the router moves
  while it clears its markers, so about 860. Two trial layouts of this ECO
  (below) showed 885 and 883, which set the 40%.
* Setup at SS at least +30.2 ps and hold at FF at least +4.2 ps, release
  1.1's +32.2 and +6.2 ps less 2 ps.

The goals are in signoff/usid_top_eco.toml.

The layout change
-----------------

``make eco-layout-saturate`` (``flow/eco/eco.tcl``, 75 s) reads the routed
release, takes out the fill, deletes the 283 cells and the 205 nets left
without pins, and adds the 332 cells. Each new cell starts at the mean
place of its neighbours and is legalized with every other cell locked. The
new cells land in the holes that the old cones left, up to 4.4 um from
their start. Repair then sizes only the new cells, with the release's
cells and nets held. The wires of the nets that lost or gained pins are
removed, and those 663 nets are routed by incremental global routing and
detailed routing. Fill, the router's checker and extraction follow.

::

   eco: 283 cells and 205 nets removed
   eco: 332 cells added
   eco: wires of 253 nets removed, 663 nets to route
   eco: SS at global route, setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 36.8 ps
   eco: FF at global route, setup WNS 150.6 ps, TNS 0.0 ps, hold WNS 5.4 ps
   eco: router markers 0
   eco: SS setup WNS 33.6 ps, TNS 0.0 ps, hold WNS 29.1 ps, TNS 0.0 ps
   eco: FF setup WNS 156.3 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps

.. figure:: ../doc/pictures/usid_top_eco_cells.png

   The 332 new cells (green) in the top's north strip, where the old cones
   stood, drawn without wires from the ECO's DEF (this run).

Two trial layouts came first. In trial a, repair aimed 10 ps past the
clock, and the counters' paths ended at +21.9 ps after routing. The new
cones came from synthesis as a ripple of nine OR gates from the events
register to the counter's D pin, and repair stops at its margin, so the
margin became 40 ps. The counters now have +44.1 ps. In trial b,
[frozen] placement failed on one cell: the resizer shifted ``_07123_``, a
kept cone cell, by one site while it grew a new neighbour, although the
cell was dont_touch. The release's cells now stay locked through repair as
well as legalization. Trial b also showed that sign-off's database reader
cannot read the router's database (schema 0.139 against 0.129), so the
[frozen] start is the release's DEF.

Sign-off
--------

``signoff run signoff/usid_top_eco.toml -j 8 --record`` on this layout,
with the partitions' runs of run 034 in build/signoff (their GDS and RTL
are the ones built here):

::

   PASS  frozen       7 of 7 items passed, 118 s
           note: placement: frozen.except allows 283 changes
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  rtl          6 of 6 items passed, 525 s
   PASS  bench        14 of 14 items passed, 1219 s
   PASS  mutants      2 of 2 items passed, 2235 s
   PASS  drc          3 of 3 items passed, 2259 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS usid_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: ECO's top against release 1.1's top (run 034)
   :header-rows: 1

   * - Figure
     - Estimate or goal
     - Release 1.1
     - ECO
   * - cells removed
     - 283, at most 283
     - 
     - 283
   * - cells added
     - 332, at most 349
     - 
     - 332
   * - cells moved or resized
     - 0
     - 
     - 0 and 0
   * - nets rerouted
     - about 860
     - 
     - 883
   * - setup, func SS, ps
     - at least +30.2
     - +32.2
     - +31.8
   * - hold, func FF, ps
     - at least +4.2
     - +6.2
     - +6.4
   * - setup, shift SS, ps
     - 
     - +381.7
     - +377.8
   * - placed cells
     - 
     - 7,351
     - 7,400
   * - cell area, um2
     - 
     - 946.0
     - 950.5
   * - wire length, um
     - 
     - 81,206
     - 82,859
   * - power at TT, mW
     - 
     - 274.4
     - 274.4
   * - counters' worst setup, SS, ps
     - 
     - 
     - +44.1 (the stage's own extraction)

The worst setup is still a header input into ``u_pipe0``, 0.4 ps below
release 1.1's. The shift-mode setup at SS fell 3.8 ps, on the AHB slave's
``core_select`` paths into ``u_core_access.value``, whose wires the router
moved while it cleared its markers around the new cells. The nets rerouted
came out 883 against the estimate of about 860. The router moved about
220 nets that the ECO did not touch, as in both trials.

Checks around it
----------------

* ``make eco-frozen-saturate``: the committed [frozen] table equals the
  one that the plan writes.
* ``make eco-scan-sim-saturate``: every chain of the block with the ECO's
  top shifts (621 cycles, PASS), since the ECO touches no flop's scan pins.
* ``make eco-xprop-saturate``: the four-state reset check passes on the
  patched RTL and on the ECO's netlist.
* ``make eco-flat-timing-saturate``: flat timing with the ECO's top passes
  at SS and FF. The header hold at FF is +3.5 ps (run 034: +3.6 ps) and the
  port registers' clock arrival is that of release 1.1, since the clock
  tree did not change.
* ``make eco-bench-released-saturate``: the patched testbench on release
  1.1's RTL. Every run but ``saturate`` passes, and ``saturate`` fails at
  the first crossing::

     ERROR cycle 16820 (14969.730 ns): counter 0x020: expected 65535 to 65535, seen 1
     BENCH FAIL saturate: 12 errors

  ``flow/eco/expect_bench.py`` passes only if exactly the named runs
  fail. It fails on a report where ``saturate`` did not run, and on one
  where another run passed that it expected to fail.

The testbench
-------------

The saturate run (67,702 core cycles, 60 us, its own 100 us watchdog)
drives all four pipes in step, one errored action word each, for 16,383
cycles at a time. It crosses the limit as 65,533 + 4 (``CNT_LOCAL_CORR``
and ``CNT_MEMBER_CORR``), 65,534 + 2 (``CNT_WIDE_CORR`` and
``CNT_MEMBER_UNCORR``), 65,535 + 1 (``CNT_LOCAL_UNCORR``) and 65,532 + 4
(``CNT_WIDE_UNCORR``), and reads each counter short of the limit, right
after the crossing and at saturation. The six then hold at 65,535 through
200 cycles of mixed events, and a core reset clears them. All ten runs
take 6.1 s of simulation (saturate 3.5 s), against the 40 s that the bench
is given, so the run is part of the main bench and counts at a release.
Coverage of the patched RTL is 99.2% of lines and 98.9% of branches. The
default mutant draw is caught 30 of 30 and 20 of 20, and the seed-2 draw
leaves the four survivors that the testbench notes already explain. No
drawn mutant fell on the new saturation logic, so five were made by hand
in a scratch copy (carry stuck at 0, condition stuck at 1, carry inverted,
65,535 written as 32,767 and as 65,534), and the saturate run caught all
five. These are not part of any check.

Not checked
-----------

* No run drives ``CNT_PROTOCOL`` or ``CNT_UPDATES`` past 65,536, which
  takes about 262,000 cycles. Their wrap rests on the register-by-register
  comparison above and on sign-off's equivalence and RTL checks.
* The hand-off of the block with the ECO's top is in run 036.
