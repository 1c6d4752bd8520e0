037 Release 1.3: the fold and spare cells at every level
========================================================

Release 1.3 is a new base spin. The saturating counters of release 1.2's
ECO went into rtl/, model/ and tb/ by the ECO's own patches, and every
level was laid out again with spare groups (specification, section Spare
cells). This record covers the development runs; run 038 is the release.

The fold
--------

``patch -p1`` applied eco/saturate's three patches as they stood, and
``signoff lock`` passed again (36 locked files). The ``saturate`` run joined
the main design file. On the folded RTL (``signoff run
signoff/usid_top.toml --only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, ten runs
     - all pass; 5.2 s of simulation in all (``saturate`` 2.95 s), of the
       40 s the bench is given
   * - coverage
     - lines 99.24%, branches 98.88%
   * - mutants, default draw
     - 30 of 30 and 20 of 20 caught; one drawn in ``usid_counters``
       (``count_ones``), caught by ``ahb_reset``
   * - mutants, ``--seed 2``
     - 28 of 30 and 18 of 20 caught; the survivors are #7, #20, #90 and
       #102, the same four as on release 1.1's RTL; the draw's one
       counter mutant (#8, ``events[0]`` stuck at 1) was caught

No drawn mutant fell on the saturation logic itself in either draw.

Spare groups
------------

The first groups were two rows 3.73 um wide. In the ECMP partition a
register at (0.45, 205.26), in the column between the west edge and a
macro pair, had no room for a group within 22 um: the column is 3.7 um wide
past the 3 um edge band. Three rows 2.43 um wide fit there, and every
level's groups are that shape now.

.. list-table:: Groups at global placement
   :header-rows: 1

   * - Level
     - Asked (1.75% of cells / 13)
     - Lattice pitch
     - On the lattice
     - Added for reach
   * - ``usid_pipe``
     - 18
     - 20.00 um (the limit)
     - 20
     - 0
   * - ``usid_ecmp``
     - 23
     - 20.00 um
     - 24
     - 1
   * - ``usid_top``
     - 7
     - 17.47 um
     - 7
     - 0

Closure
-------

The spares moved placement, and four things broke that release 1.1 had
passed. Each was fixed at its cause.

1. ``hdr_valid`` to S1's clock gate enables (pipe). The enable has 222 ps
   of budget from the mean clock arrival, less the gate's 40 ps lead on its
   registers and the OCV of the shared tree, which the input delay's
   reference cannot credit. After the tree, one S1 copy for a lone register
   84 um from the pin kept synthesis's ICGx1 in RVT (73 ps of setup) and
   ended 16.8 ps short after routing. Raising every leaf gate to ICGx2 LVT
   before the tree made the tree 36 ps slower (SS mean 266 ps against
   230), so only gates that still miss after repair and still have ICGx1
   or RVT are raised. Sign-off then failed at -12.2 ps on 33 S1 gates:
   repair had put them three BUFx12f from the pin, 77 ps, where release
   1.1 had two (65 ps). The route stage now puts every clock gate enable
   that comes from a port on the port's own buffer (35 moved): -3.9 ps in
   the router's timer, and -0.46 ps at sign-off on the farthest copy, 90 um
   east. The tree stage now moves a gate copy over 30 um from that buffer a
   third of the distance beyond toward it (20 copies): +5.2 ps in the
   router's timer and +9.2 ps at sign-off (release 1.1: +8.5 ps).
2. ``scan_out[0]`` of the ECMP partition failed sign-off's port_buffers
   item. Its chain ended on a spare flop, whose output drives the port
   alone. The place stage buffers such ports; a first version that
   buffered any port not driven by a buffer added 116 buffers to the
   feedthrough, whose inverters sign-off accepts, so inverters are left
   alone (pipe 6 port buffers, ECMP 3; release 1.1: 5 and 2).
3. The ECMP partition's VSS drop read 0.502% against 0.5%, at two BUFx12
   of the tree on one row end beside a macro halo (26.19, 137.7), next to
   a spare group. Tree buffers within 1.5 um of a halo now move 2 um into
   their rows (ECMP 11, pipe 4): 0.369% and 0.357%.
4. Flat timing's port register balance (below).

Two trials were taken back: a tree bound of 14 ps (``-max_skew``) brought
the ECMP partition's insertion from 218 to 194 ps, 30 ps below the pipe's,
without moving the pipe; and moving port registers that lie late on a leaf
buffer to a nearby leaf net, chosen on the global routes, spread the ECMP
partition's port registers from 14 to 24 ps once extracted.

Port register balance
---------------------

With the partitions above, flat timing on sign-off's parasitics failed the
balance at SS:

::

   flat SS arrival usid_top: 8 port registers, mean 381.7 ps (+12.4 from the block mean 369.3, limit 10), ... FAIL
   flat SS arrival u_pipe1: 826 port registers, mean 373.7 ps (+4.4 ...), from 364.4 to 385.7, worst 16.4 ps ..., limit 12 FAIL

The top's balance loop had ended at its fourth pass with the top's
registers 12.3 ps after the partitions' mean at SS; it now takes up to six
passes. Inside the pipe the port registers span 21.3 ps (release 1.1:
16.7 ps), from S1's header registers at -9.5 ps to the reset register
``rst_q`` at +11.9 ps from their mean, on a second-level leaf buffer.

With both in place, flat timing on the layout tool's own OpenRCX
extractions (SS and FF from one set of rules) gave:

::

   flat SS arrival usid_top: 8 port registers, mean 376.1 ps (+7.1 from the block mean 369.0, limit 10), ... PASS
   flat SS arrival u_pipe0: 826 port registers, mean 368.5 ps (-0.4 ...), from 359.2 to 380.5, worst 11.6 ps ..., limit 12 PASS
   flat SS arrival u_pipe1: 826 port registers, mean 370.4 ps (+1.5 ...), from 361.1 to 382.4, worst 13.4 ps ..., limit 12 FAIL
   flat SS arrival u_pipe2: ... worst 13.0 ps ..., limit 12 FAIL
   flat SS arrival u_pipe3: ... worst 13.9 ps ..., limit 12 FAIL
   flat SS arrival u_ecmp: 1016 port registers, mean 365.7 ps (-3.2 ...), worst 11.5 ps ..., limit 12 PASS
   flat FF PASS

A third trial wrote the partitions' views with the midpoint of the earliest
and latest port register in place of their mean, so that the top would
centre each partition's span. The top's branches then landed within 3 ps
of their aim, u_pipe3's port registers reached 15.0 ps from the block mean
and the top's setup at SS fell to +2.3 ps, so the views keep the mean.
After the release run a fourth trial, on a scratch copy of the top only,
aimed the ECMP branch 4 ps later and the pipes' 1 ps earlier at SS, so
that the block's mean, which the pipes' 3,304 port registers dominate,
would sit inside every pipe's window. The top's branch sizes could not
hold that: after the balance ``u_pipe3`` lay 3.4 ps after the block's mean
and the ECMP partition 1.8 ps before it, and ``u_pipe0`` and ``u_pipe3``
failed at 12.2 and 15.3 ps. The pipe's span of 21.3 ps leaves under 3 ps
for the top's branch error, which the branches do not meet, so the fix
belongs in the pipe's tree: its port registers within about 9 ps of their
mean. It stays open for the next spin (run 038, release notes).

Figures for the record
----------------------

A release run may not write runs/signoff.csv, so the figures that moved
were recorded from runs of their own on commit 2261d4a's layouts, which
the release rebuilds byte for byte at fixed threads: ``--only size``,
``routing`` and ``placement`` on every level, and ``power`` on the pipe.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 and 1.2
     - Release 1.3
   * - pipe cell area, um2
     - 3,078.6
     - 3,150.9
   * - pipe wire, um
     - 149,670
     - 150,300
   * - pipe power at TT, mW
     - 43.26
     - 43.71
   * - ECMP cell area, um2
     - 2,871.8
     - 2,916.6
   * - ECMP wire, um
     - 185,613
     - 175,948
   * - top synthesized cells
     - 3,494
     - 3,469
   * - top cell area, um2
     - 946.0
     - 987.4
   * - top wire, um
     - 81,206
     - 81,285

The top's power run alone read 3.1 mW, since the top counts each
partition's power from the partition's own run and none had run. That
figure was not kept, and ``make signoff`` no longer starts the top's
sign-off beside the partitions'.
