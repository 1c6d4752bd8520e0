Releases
========

Release 1.4
-----------

Release 1.4 is a new layout of every level with three repairs to the RTL
of release 1.3, signed off by run 043, one ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of commit e4b55d2. The
flow, floorplans, budgets, pin orders and clock structure are release
1.3's. Every level signs off with the release bars, flat timing passes in
both modes at SS and FF with its port register balance, and the hand-off
is gathered from that run's build.

Changes from 1.3
~~~~~~~~~~~~~~~~

* Updates run at one entry per 16 cycles. The sequencer counts its gap
  from the request, so with every grant in the cycle after its request
  the next request comes 16 cycles after the last, and the lookup rate
  with updates at the full rate is 3.75 per cycle (1.3: a request every
  19 cycles, 3.79 per cycle). A request comes at least four cycles after
  the grant before it, so commands reach the partitions at least four
  cycles apart after any grant delay.
* A grant in the cycle before the ``bubble_req`` pulse is ignored, and the
  headers in its slot are looked up. A grant in the pulse cycle or later
  answers the request, as before.
* Each partition holds its macros' chip enables low from shift mode until
  the core reset after it has been released at the partition
  (``usid_macro_hold``, four flops outside the scan chains). In 1.3 the
  access registers, the update line and the reset registers, arbitrary
  after shifting, could write any macro in the edges after ``scan_en``
  fell. The chains keep their lengths.
* The testbench checks a request every 16 cycles wherever the full rate
  applies and a rate of exactly 3.75, grants before a request, and the
  shift step with writes in front of the macros as ``scan_en`` rises and
  falls, and reads every table word of every pipe and lane after both
  resets. Each of these fails on release 1.3's RTL (runs 042 and 043).
* The layout flow places again when its incremental placement stalls
  above its target, and lets the ECMP partition's global route use every
  M6 track, since over its macros M6 carries the east-west wires and
  has no pins.
* The ECMP partition's clock slew at TT is 34.5 ps (1.3: 51.1 ps against
  60).
* Sign-off's setup at SS is +14.5 ps in the pipe (1.3: +11.2 ps), +16.8
  ps in the ECMP partition (+14.4 ps) and +44.6 ps at the top (+23.9 ps);
  hold at FF is +8.4, +9.4 and +10.2 ps (+7.1, +8.1 and +5.6 ps). Flat
  timing gives +33.5 ps of setup at SS and +6.7 ps of hold at FF (+27.4
  and +5.6 ps). Run 042's record compares every level with release 1.3.
* The specification, the interface specification and the integration
  notes give the core reset's 15 edges and sixteen rules that
  verification needs.
* Release 1.2's ECO scripts (flow/eco) stay in the tree, outside the build
  and CI. They run in ``make signoff`` at commit c4447f8.

Known limits of 1.4
~~~~~~~~~~~~~~~~~~~

* Flat timing's port register balance passes with little room: the top's
  port registers sit 8.5 ps after the block's mean at SS against 10 ps
  (widest 9.8 ps against 12), for the reason given for 1.3.
* Updates cost exactly one slot in 16 only while every grant comes at
  most 12 cycles after its request. A later grant stretches the spacing
  to four cycles after it.
* The macros are usable after shift mode only once a core reset has
  followed it (the specification, section Scan). Where the top's own
  chains are stitched, the shift step cannot place writes in front of
  the macros as ``scan_en`` falls and asks for one grant in shift mode.
* Three mutants of the macro hold in the ECMP partition's first draw
  survive (``rst_low`` and ``rst_pin_n`` inverted). They differ from the
  design only when the partition's reset pin is low for a single sample,
  which a reset of the specified length never gives, or when the top's
  driver register is arbitrary after shifting, which the RTL never shows.
  The partitions' and the top's second draws were not rerun.
* The hand-off's standalone timing (``make handoff-check``, run 043)
  misses two of its twelve cases, the top's shift-mode setup at SS and FF
  on the crossing from ``u_ahb_slave.core_select`` into
  ``u_core_access.value``: the router's timer reads 6.4 and 2.9 ps less
  than sign-off, against 2 ps allowed. It is the pair of releases 1.1 to
  1.3, the timer's same-net switching model (tools/README.rst), and the
  check keeps the timer's default.
* One mutant of the pipe's first draw survives (``rst_q`` stuck at 1 in
  the result gate's enable); it was not analysed.
* No run drives ``CNT_PROTOCOL`` or ``CNT_UPDATES`` past 65,536.
* The spare cells are as planned by the target check, but no fix has yet
  been made with them. The port registers' rows are kept clear by the
  layout script and are not checked again.
* A sign-off run of the top counts each partition's power from the
  partition's own run, as in 1.3.
* The limits of release 1.1 on the SRAM views, the extraction corners
  and the bump array stand.

Release 1.3
-----------

Release 1.3 is the next base spin, signed off by run 041, one ``make
signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
e65193e. It holds release 1.2's saturating counters in the RTL and spare
cells at every level, with the floorplan, budgets and clock structure of
release 1.1, and the partitions' port registers balanced on the global
routes. Every level signs off with the release bars, flat timing passes
in both modes at SS and FF with its port register balance, and the
hand-off is gathered from that run's build.

A first layout of 1.3, commit 8abe9b5 (run 038), signed off every level
but failed flat timing's port register balance at SS, and was not
released. The run after the fix, commit b35fb68 (run 040), built the
same layouts as run 041 and failed only the top's record item, since the
top's cell area had moved 4.6% from the recorded figure; the figure was
recorded in a run of its own (commit e65193e) before run 041.

Changes from 1.2
~~~~~~~~~~~~~~~~

* The RTL, reference model and testbench hold release 1.2's change:
  rtl/usid_counters.sv, model/usid_model.sv and tb/usid_tb.sv are release
  1.1's with the ECO's three patches applied as they stood, and nothing
  else in rtl/, constraints/ or tb/*.sv changed. The ``saturate`` run is
  a run of the main bench; all ten runs take 5.2 s of the 40 s.
* Every level carries spare groups of ten gates and two scan flops on a
  tie-low cell: 20 in each pipe, 25 in the ECMP partition and 7 in the
  top, 1.26% to 1.75% of each level's function cells. Every register has
  a group, and a spare flop of its own clock, within 25 um (the
  integration notes, section Spare cells). The spare flops are in the
  chains, so the chains are 560 or 561 flops in the pipe, 502 or 503 in
  the ECMP partition, 187 on ``clk_core`` and 284 on ``clk_ahb`` in the
  top.
* The route stage balances each partition's port registers on the global
  routes before repair (runs 039 and 040): clock gate copies, leaf
  buffers and lone port registers over 6 ps from the port registers' mean
  are tried on nearby tree nets and in other sizes, and the delay at a
  partition's root is sized toward a common port register mean. The
  pipe's port registers now lie -5.1 to +7.2 ps around their mean (first
  layout: -9.3 to +12.0 ps), and the ECMP partition's insertion at SS
  rose from 219.5 to 224.1 ps, toward the pipe's 226.4 ps.
* Release 1.2's ECO left the build with its patches, configurations and
  targets, since its patches no longer apply. Release 1.2 is rebuilt and
  its ECO made by ``make signoff`` at commit c4447f8.
* The pipe's S1 clock gates take their enable from ``hdr_valid``'s port
  buffer, and their far copies lie nearer it; a tree buffer no longer sits
  at a row end beside a macro halo; a chain that ends on a spare flop gets
  a port buffer; and the top's clock balance takes up to six passes (run
  037).
* The outlines, pin orders, port budgets and die areas are release 1.1's.
* Sign-off's setup at SS is +11.2 ps in the pipe (1.2: +8.5 ps), +14.4 ps
  in the ECMP partition (+21.4 ps) and +23.9 ps at the top (+31.8 ps);
  hold at FF is +7.1, +8.1 and +5.6 ps (+6.1, +10.1 and +6.4 ps). Flat
  timing gives +27.4 ps of setup at SS and +5.6 ps of hold at FF (+31.3
  and +3.5 ps). Runs 040 and 041 compare every level's figures with
  release 1.2's.

Known limits of 1.3
~~~~~~~~~~~~~~~~~~~

* Flat timing's port register balance passes with little room: the
  top's port registers sit 8.8 ps after the block's mean at SS against
  10 ps, and the widest port register is 10.9 ps from it against 12 (the
  pipes' 9.8 ps, the ECMP partition's 9.9 ps). The top's LVT delay chain
  grows more from FF to SS than the partitions' trees do, so the top
  stays late at SS and early at FF (+8.6 and -2.0 ps from the
  partitions' mean after its balance). SLVT buffers, whose delay grows
  from FF to SS about as the partitions' trees do (1.6 to 1.7 times,
  against 1.7 to 1.8 for LVT), would serve the chain better; the top has
  no SLVT today.
* The balance gained the ECMP partition nothing once extracted (its port
  registers lie -7.3 to +5.4 ps around their mean, against -7.7 to +5.8
  ps before): its global routes misjudge its leaves' arrivals. It sized 11
  of its leaf buffers down, and its clock slew at TT rose from 27.0 to
  51.1 ps against 60. The next spin should bound the balance's sizes by
  the slew they give, or leave the ECMP partition's leaves alone.
* The hand-off's standalone timing (``make handoff-check``, run 041)
  misses two of its twelve cases, the top's shift-mode setup at SS and FF
  on the crossing from ``u_ahb_slave.core_select`` into
  ``u_core_access.value``: the router's timer reads 6.6 and 3.0 ps less
  than sign-off, against 2 ps allowed. With that timer's same-net
  switching model off the cases read within 0.1 ps of sign-off, as in
  releases 1.1 and 1.2 (tools/README.rst); the check keeps the timer's
  default and lists the two misses.
* No run drives ``CNT_PROTOCOL`` or ``CNT_UPDATES`` past 65,536.
* On the folded RTL the second mutant draw of the top leaves the same
  four survivors as before (#7, #20, #90, #102), and no drawn mutant fell
  on the saturation logic. The partitions' second draws were not rerun.
* The spare cells are as planned by the target check, but no fix has yet
  been made with them; the next ECO is the first to use them. The check
  reads the lock status, dont_touch, ties, outputs and chains from the
  databases, and the keep-outs by macro halos, blockages and the edge band;
  the port registers' rows are kept clear by the layout script and are not
  checked again.
* A sign-off run of the top counts each partition's power from the
  partition's own run, so the top's power is recorded from runs on the
  release's build after its partitions' runs.
* The limits of release 1.1 on the SRAM views, the extraction corners
  and the bump array stand.

Release 1.2
-----------

Release 1.2 is the block as signed off by run 036, one ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of commit c4447f8. Its top
is release 1.1's routed top with one functional ECO (run 035), and its
partitions are release 1.1's, byte for byte. The same run rebuilds release
1.1's databases from the unchanged sources and signs them off as well.

Changes from 1.1
~~~~~~~~~~~~~~~~

* The six SEC-DED error counters saturate at 65,535 and hold there until
  a core reset. ``CNT_PROTOCOL`` and ``CNT_UPDATES`` still wrap at 65,536
  (the interface specification, section Registers).
* The change was made on the routed top: 283 cells of the old counter
  cones out, 332 new cells placed among locked cells, 883 nets routed
  again, and nothing else moved. The partitions' GDS, LEF and Liberty
  views are those of release 1.1.
* The top's setup at SS is +31.8 ps (1.1: +32.2 ps) and its hold at FF
  +6.4 ps (1.1: +6.2 ps). The shift-mode setup at SS fell from +381.7 to
  +377.8 ps on AHB paths whose wires the router moved.
* The testbench has a tenth run, ``saturate``, which fails on release
  1.1's RTL. It counts at this release, since all ten runs take 6.1 s of
  the 40 s that the bench is given.

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

* The hand-off of release 1.2 is gathered by ``make
  eco-handoff-saturate``, which takes the top's files from the ECO's build
  and the partitions' as released (run 036, at commit 6153a8c, whose
  hand-off targets came after the release commit). ``make handoff`` still
  gathers release 1.1's top. The hand-off's contents are as listed for
  release 1.0 below.
* The hand-off views, timed alone in the router's timer, give sign-off's
  worst setup and hold within 2 ps in ten of twelve cases, as in 1.1. The
  two misses are again the top in shift mode, 371.21 ps of setup against
  sign-off's 377.83 ps at SS and 640.69 against 643.82 ps at FF, and
  377.71 and 643.79 ps with the timer's same-net switching model off.
* With flat timing failing, ``make handoff`` stops before it writes the
  manifest, so release 1.3 has no hand-off and its standalone timing
  (``make handoff-check``) was not run.
* No run drives ``CNT_PROTOCOL`` or ``CNT_UPDATES`` past 65,536.
* The release run's checkout lay outside the project's parent folder, so
  its lock check had nothing to compare and stood as not applicable. Run
  again on the same commit beside the locked files, it passed for all four
  configurations (run 036).
* The limits of release 1.1 stand, with the top's figures above.

Release 1.1
-----------

Release 1.1 is the block as signed off by run 034, one ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of commit 0d59da4. The RTL,
the partitions' layouts and the hand-off's contents are those of release
1.0. What changed is how the partitions' timing views give their clock
latency and how the top balances its clock tree to it (run 033). ``make
handoff HANDOFF_RUN=034`` gathers the same contents as in 1.0 (section
Hand-off contents below) from this release's layout.

Changes from 1.0
~~~~~~~~~~~~~~~~

* The partitions' Liberty views are written on OpenRCX's extraction, as
  sign-off extracts, and their clock tree paths give the mean latency of
  the partition's port registers, early and late. The views of 1.0 spanned
  the earliest register to the latest SRAM clock pin, 12.5 to 15.4 ps above
  the port registers at SS. The views now agree with flat timing to within
  0.21 ps at SS, TT and FF.
* The top balances its tree on OpenRCX's extraction, with RVT buffers in
  the partitions' branches, and pads the header inputs with less than 6 ps
  of hold at FF (119 BUFx2). In flat timing each level's port registers now
  have a mean within 6.5 ps of the block's at SS and FF (1.0: 21.1 ps), and
  the widest port register is 10.1 ps off (1.0: 23.7 ps).
* Flat timing holds each level's mean within 10 ps and every port register
  within 12 ps of the block's mean, where 1.0 allowed 30 ps. The release
  1.0 layout fails the new check.
* The header hold at FF is +3.6 ps flat (1.0: +2.8 ps) and +6.2 ps in the
  top's sign-off (1.0: +10.6 ps), and the top's setup at SS is +32.2 ps
  (1.0: +29.5 ps).
* The testbench applies both resets at the shift period with the core
  clock behind the AHB clock and pushes in the first AHB cycle, which the
  block refuses as the specification says. The surviving top mutant on the
  queue's release synchronizer keeps its place, with a reason read from
  that run (the testbench notes, section Mutants that no test can kill).

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

* The aim of 10 ps for every port register in flat timing is missed by
  0.1 ps at SS in ``u_pipe0``, whose own port registers span 16.7 ps. The
  top's registers sit 6.5 ps late at SS and 1.8 ps early at FF, because its
  LVT delay chain grows more from FF to SS than the partitions' branches
  and trees do.
* The hand-off views, read alone in a fresh session of the router's
  timer, give sign-off's worst setup and hold within 2 ps in ten of twelve
  level, mode and corner cases (run 034). The two misses are the top in
  shift mode, on the crossings from ``u_ahb_slave.core_select`` into
  ``u_core_access.value``: 378.08 ps of setup against sign-off's 381.66 ps
  at SS, and 643.83 against 646.54 ps at FF. The cause is the router's
  timer alone. It takes two inputs of a gate on one net as switching
  together, and the AO332x1 on these paths has A2 and A3 on one net, which
  on the release 1.0 layout added 5.7 ps to the arc and 0.1 ps to the setup
  time. Sign-off's timer has no such model, and the constraints read the
  same in both (OpenSTA on release 1.0's files gave 388.85 ps against
  sign-off's 388.84 ps). With that model turned off, the router's timer
  reads 381.57 and 646.57 ps on release 1.1's files, within 0.1 ps of
  sign-off. The check keeps the timer's default, so both cases stay
  listed as misses of that timer (tools/README.rst gives the setting).
* The SRAMs are the kit's fakeram macros, whose timing views are abstract
  and typical only, and the three extraction corners use one set of RC
  rules, as in 1.0.
* The bump array, the surviving mutants and the absence of any ECO are as
  in 1.0.

Release 1.0
-----------

Release 1.0 of Yellowwood-USID
Release 1.0 of Yellowwood-USID is the block as signed off by run 032, one
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
88e43e9. The release bars allow nothing open, and signoff/pending is empty.
The figures of the run stand in the README's table of targets and in the
records of runs 031 and 032, whose layouts are identical.

Hand-off contents
~~~~~~~~~~~~~~~~~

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

Known limits of 1.0
~~~~~~~~~~~~~~~~~~~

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
