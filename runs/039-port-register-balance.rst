039 Port register balance in the partitions
===========================================

Run 038 signed off every level of release 1.3's first layout, and flat
timing failed its port register balance at SS: the port registers of
``u_pipe1`` to ``u_pipe3`` reached 13.0 to 13.9 ps from the block's mean
against 12 ps. This record covers the cause, the route stage's new
balance and the flat timing of the layouts that it gives (commit 85e75cb,
with b35fb68). Run 040 is the release run of that commit.

Cause
-----

Timed alone on its own extraction, with the tree propagated, the pipe of
run 038 put its 826 port registers (those that flat timing counts: the
registers behind every input but ``clk_core`` and ``scan_en``, and ahead
of every output) between 216.3 and 237.6 ps at SS, mean 225.6 ps. Each
register's offset from that mean equals its offset in flat timing to
0.1 ps, so the pipe alone shows what the block sees. Two groups made the
span:

* eleven of S1's header registers at -9.1 ps, behind the clock gate copy
  ``u_s1.u_gate.u_icg_copy29``, which the tree gave a leaf buffer of its
  own (``clkbuf_leaf_4``, 2.2 fF, 30.6 ps against 45 to 50 ps for the
  loaded leaves);
* ``rst_q`` at +12.0 ps, on ``clkbuf_leaf_63``, a leaf buffer that hangs
  below another leaf buffer.

A first look, made before ``::clock_tree_built`` was set for the
partition alone, timed its clock as ideal and put these groups at -13.6
and +5.8 ps; the figures above are the propagated ones.

Measured on the global routes of run 038's tree (``estimate_parasitics
-global_routing``), the port registers' offsets lay within 1.5 ps (RMS)
of the extracted ones in the pipe, the two groups above within 0.7 ps,
and late groups up to 4.9 ps later than extracted. On the placement
estimate at the tree stage they lay within 2.0 ps (RMS), with errors up
to 4.8 ps. The balance therefore works on the global routes, before the
route stage's repair.

The balance
-----------

``flow/port_balance.tcl``, called by the route stage after the global
route and before repair:

* A unit is a clock gate copy that clocks port registers, a leaf buffer
  that clocks two or more, or a port register alone on a leaf buffer.
  Registers behind a clock gate never leave it.
* A unit over 6 ps from the mean of all port registers is tried: a leaf
  buffer in the other LVT sizes of the tree's buffers; a clock gate or a
  lone register on the four tree nets within 20 um whose drivers' output
  arrival is nearest the aim; the leaf buffer that drives the unit alone
  in the other sizes; a late clock gate in larger sizes of its own
  threshold voltage. Each trial is timed on the global routes and taken
  back; the best one stays if it brings the unit 2.5 ps nearer the mean
  and leaves every other port register within 6 ps or no more than 0.5
  ps further out than before. Two passes.
* A first version predicted each move from the drivers' output arrivals
  alone. Its predictions missed by up to 7.8 ps (the gate copy of S1,
  moved from its lone leaf buffer to a loaded one, landed at +8.0 ps
  where +0.2 was predicted), since a loaded leaf's slower edge also
  slows the gate. Every trial is now timed.
* Moving whole leaf buffers between their parent nets, tried in the ECMP
  partition, loaded the parents and moved every other leaf under them:
  the partition's latest port register went from +9.6 to +13.1 ps. Leaf
  buffers are now only sized.

Pipe, from the route stage's report (global routes):

::

   before: 826 port registers, mean 238.5 ps, from -9.6 to +13.9 ps
   changed: rst_q$_DFF_P_, 1 port registers from +12.7 to +8.0 ps, on clknet_leaf_62_clk_core (13.7 um)
   changed: u_s2.u_gate.u_icg_copy17, 10 port registers from +12.4 to +9.6 ps, as ICGx5_ASAP7_75t_L
   changed: u_s1.u_gate.u_icg_copy29, 11 port registers from -8.9 to -3.9 ps, with clkbuf_leaf_4_clk_core as BUFx4_ASAP7_75t_L
   ... 14 changes in all
   after: 826 port registers, mean 238.1 ps, from -5.3 to +10.3 ps, 14 changes

Extracted and timed alone, the pipe's port registers now lie between
220.2 and 232.5 ps, mean 225.3 ps: -5.1 to +7.2 ps from their mean (run
038: -9.3 to +12.0 ps). In the ECMP partition 17 leaf buffers and two
lone registers changed on the global routes (from -10.2/+9.6 to
-6.7/+9.4 ps there), but extracted its port registers lie -7.3 to +5.4 ps
from their mean, against -7.7 to +5.8 ps in run 038: its global routes
misjudge its leaves' arrivals, and the balance gained it nothing.

Delay at the root
-----------------

With the pipe balanced, the top's branch to the ECMP partition stayed at
its slowest sizes within the 40 ps slew limit (BUFx4 then BUFx4) and 4.0
ps short of the partitions' mean at SS after six passes: the ECMP
partition's tree is the faster (219.5 ps mean insertion at SS against the
pipe's 226.4) and its branch the shorter. The route stage now sizes the
delay buffers at a partition's root toward a port register mean of 235
ps on the global routes at SS (the ECMP partition's 231 ps and the 4 ps
that its branch lacked), adding one BUFx4 where sizes alone leave it over
3 ps short. The pipe has no delay at its root and is left alone. A first
aim of 238 ps, the pipe's own, held the ECMP branch at its slowest sizes
still; the top slowed the pipes' branches to meet it, and the block's
insertion grew by 9 ps at SS and 7 ps at FF.

ECMP partition, aim 235 ps:

::

   root: 2 delay buffers, port registers' mean 230.8 ps, aim 235.0 ps
   root: one more delay buffer, port registers' mean 253.5 ps
   root: clock_delay11376 from BUFx4_ASAP7_75t_L to BUFx3_ASAP7_75t_L, port registers' mean 246.0 ps
   root: clock_delay7541 from BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, port registers' mean 236.2 ps
   root: clock_delay7543 from BUFx12_ASAP7_75t_L to BUFx5_ASAP7_75t_L, port registers' mean 234.2 ps

Its mean insertion at SS, extracted, went from 219.5 to 224.1 ps. The
top's balance still ended with the ECMP branch at BUFx4 then BUFx4, now
2.8 ps from the partitions' mean:

::

   route: SS after the balance, partitions' registers 375.4 376.1 377.8 374.7 372.5 ps, mean 375.3, top's 383.9
   route: FF after the balance, partitions' registers 227.0 224.7 225.7 226.9 223.5 ps, mean 225.6, top's 223.6

Flat timing
-----------

Flat timing of the three layouts (``make flat-timing`` with each level's
parasitics from OpenRCX: the partitions' ``route/rcx.spef`` and the
top's ``balance_final.spef``, which the top's finish stage extracts as
sign-off does):

::

   flat SS func setup: worst 27.4 ps (hdr3_key[97] to u_pipe3/u_s1.q[97]$_DFF_P_/D), 0 endpoints failing
   flat SS arrival usid_top: 7 port registers, mean 383.8 ps (+8.8 from the block mean 375.0, limit 10), from 382.9 to 385.9, worst 10.9 ps from the block mean, limit 12 PASS
   flat SS arrival u_pipe0: 826 port registers, mean 375.2 ps (+0.2 ...), from 370.1 to 382.4, worst 7.3 ps ..., limit 12 PASS
   flat SS arrival u_pipe1: ... worst 8.0 ps ..., limit 12 PASS
   flat SS arrival u_pipe2: ... worst 9.8 ps ..., limit 12 PASS
   flat SS arrival u_pipe3: ... worst 6.6 ps ..., limit 12 PASS
   flat SS arrival u_ecmp: 1016 port registers, mean 372.5 ps (-2.6 ...), from 365.1 to 377.8, worst 9.9 ps ..., limit 12 PASS
   flat SS PASS
   flat FF func hold: worst 5.6 ps (hdr0_key[84] to u_pipe0/u_s1.q[84]$_DFF_P_/D), 0 endpoints failing
   flat FF arrival usid_top: 7 port registers, mean 223.9 ps (-1.4 ...), worst 2.6 ps ... PASS
   flat FF PASS

The widest port register is now 10.9 ps from the block's mean (the
top's), the pipes' 9.8 ps and the ECMP partition's 9.9 ps, against 12; the
top's mean is 8.8 ps after the block's against 10. These margins are
thin, and the top's is the thinnest: its LVT delay chain grows more from
FF to SS than the partitions' trees do (its registers sit 8.6 ps after
the partitions' mean at SS and 2.0 ps before it at FF), which the
integration notes describe for release 1.1 as well.

A mistake in reading: the first flat checks of these trials read the
top's ``6_final.spef``, which the layout tool's own extractor writes, and
put the top's port registers 3 to 6 ps later than OpenRCX's extraction
does (for the layouts above, +11.9 ps against +8.8). Flat checks of a
trial must read ``balance_final.spef``, as run 037's did.

The router's own timer, as before, reads both partitions' worst setup
paths below sign-off's: the pipe's at 0.0 ps (run 038: +5.2 ps, sign-off
+9.2 ps) and the ECMP partition's feed-through at -18.4 ps (run 038:
-17.4 ps, sign-off +14.8 ps). Sign-off's figures are in run 040.
