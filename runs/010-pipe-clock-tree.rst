Pipe clock tree
===============

We built the pipe's clock tree from the placed database (``make cts-pipe``)
and repaired setup and hold at SS and FF together, with the constraints read
again after the tree so that the port budgets count from its mean arrival.
Four tries decided the shape of the tree stage.

The first tree was RVT BUFx12 with skew bounded at 20 ps. Its mean insertion
was 352 ps at SS, the tree reached one clock gate 158 ps before its last
register, and setup missed by 70.8 ps from ``hdr_valid`` to the enable of
S1's gate (``u_s1.u_gate.u_icg/ENA``).

S1's gate is enabled straight from ``hdr_valid``, which has 222 ps of the
period. The gate drives 332 registers through two levels of buffers, so
its own clock arrives some 130 ps before the mean, and the enable has
nothing left for the gate's setup of 50 to 68 ps. LVT buffers brought the
insertion to 264 ps. The tree builder's own gate copies did not help (still
-76 ps), because each copy still sat above a buffer level, and the copies of
``g_match_stage[3]`` came out 60 ps late on the timer.

We then split every clock gate ourselves into copies of at most 16
registers each, grouped by halving across the longer side, and marked the
copies as leaves of the tree. The macros' clock pins came off the clock
before the tree and went back on the net above the nearest register's leaf
buffer. That put ``hdr_valid`` within 12 ps, but the register arrivals
spread from 235 to 309 ps: each macro pin with its wire slowed the leaves on
its net by up to 60 ps. Each macro now sits behind a BUFx12 of its own on
that net, and the spread fell to 246.7 to 263.8 ps (98% of the registers).

A first sign-off run then failed the clock slew limit at TT (69.3 ps
against 60) on nine registers of one group, ``g_match_stage[3]``, whose
gate had stayed where placement had left it while its copies were moved
among their groups. Every copy, the gate itself too, is now placed at its
group's centre, and the worst clock slew at TT is 41 ps.

.. list-table:: Pipe at the tree stage, SS, estimated wires
   :header-rows: 1

   * - Tree
     - Mean insertion
     - Register spread
     - Worst setup
     - Where
   * - RVT BUFx12
     - 352 ps
     - 345 to 368 ps (builder's estimate)
     - -70.8 ps
     - ``hdr_valid`` to S1 gate
   * - LVT BUFx12, builder's gate copies
     - 264 ps
     - 244 to 340 ps
     - -76.1 ps
     - ``hdr_valid`` to S1 gate
   * - own gate copies, macros on branch nets
     - 256 ps
     - 235 to 309 ps
     - -12.0 ps
     - ``hdr_valid`` to S1 gate
   * - macros behind own buffers
     - 254 ps
     - 245 to 273 ps
     - -8.6 ps
     - ``hdr_valid`` to S1 gate
   * - gate placed among its group, root buffer
     - 248 ps
     - 239 to 263 ps
     - 0.0 ps
     -
   * - no root buffer
     - 227 ps
     - 217 to 241 ps
     - +0.2 ps
     -
   * - final: groups of 12 within 40 um, macro BUFx4, pairs moved
     - 231 ps
     - 220 to 246 ps
     - -10.8 ps
     - result outputs

The last changes came from sign-off (Pipe sign-off; Static drop in the
partitions). The shared insertion target fell from 255 to 220 ps, so that
the pipe needs no buffer at its root and its tree is 21 ps shorter. The
gates are now split into groups of at most 12 registers within 40 um,
after a group of 12 spread over 70 um left registers at 66 ps of clock
slew at TT; a bound of 10 um made 720 copies and added 47 ps of insertion,
and 25 um added 28 ps. The macro clock buffers are BUFx4. The final pipe,
on the flow's extraction after routing, misses setup by 8.1 ps on the
result outputs, which sign-off reads at +2.4 ps, and meets hold by 4.9 ps
at FF. Its mean insertion is 206.9 ps at SS and 122.3 ps at FF.

Not checked: the equivalence of the split gates with the RTL by our own
equivalence job, which still stops at global placement. Sign-off's
equivalence and RTL checks passed on the routed netlist.
