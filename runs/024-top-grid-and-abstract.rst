024 Top grid, bumps and partition abstracts
============================================

Run 022 left the top with two failing layout checks: 248 router markers
at the pipes' north pins, and a static drop of 3.10% on VDD and 5.28% on
VSS against 1.5%. This run records the trials that fixed both. Each trial
is the top's flow from its floorplan to its final stage (about two and a
half minutes) in a build folder of its own, judged by
``signoff run ... --only routing`` or ``--only ir`` with a configuration
that points at that folder. The drop trials ran on the partitions of run
016 and their recorded power; the routing trials on the abstracts written
from those layouts.

Router markers at the partitions' pins
--------------------------------------

The markers of run 022 were all ``Lef58EolKeepOut`` on M5, two at each of
31 north pins of every pipe, such as ``evt_protocol``. The pin is an M5
stub from y = 53.916 to 54.000 um. The pipe's own wire runs on from it to
53.893, where its via is, and the abstract, whose shapes are grown to
merge, covered that wire with an obstruction of the pin's width, flush with
the pin. The obstruction's corners then stood inside the end-of-line
keepout of the pin's inner end. At 32 other north pins a grown shape
swallowed the pin and its neighbours, which gave the 9 spacing markers that
the top's own final check had found.

.. list-table:: Top routing on three abstracts, sign-off's routing check
   :header-rows: 1

   * - Abstract
     - Size (pipe)
     - Markers
   * - grown shapes (run 022)
     - 686 kB
     - 248 end-of-line at pipe pins
   * - exact shapes within 2 um of the edges, pins over their own wire
     - 3.3 MB
     - 31 in the first of three tiles, on the top's own wires, when the
       check was stopped after 50 minutes
   * - grown shapes, exact ones in a 0.15 um window around each pin on
       its layer, pins over their own wire within 2 um of the edges
     - 733 kB
     - 0 on the layouts of run 016 (check took 3 minutes), 1 on those of
       run 025
   * - as above, pins over all of their own wire on their layer
     - 750 kB
     - 0 on the layouts of run 025

With every shape exact along the edges, the top's routes changed: the
router dropped vias into the open parts of the pipes' edge band, for
example net ``net1064`` down from M7 at 1.7 um inside pipe 0, and the check
found end-of-line and spacing markers on the top's own short M6 pieces, 31
in the first tile. The window form keeps the grown obstruction everywhere
except around each pin, so the router keeps out as before.

Each pin now takes in, on its own layer, every shape of the exact abstract
that touches it, and what touches those: touching metal is one net, so
this is the pin's own wire. All 835 signal pins of the pipe and 2,437 of
the ECMP partition's 2,449 were extended so (the other 12 have no wire of
their own at the edge). A first form stopped the pins at 2 um from the
edge. On the final ECMP layout, the pin ``res3_dst[42]`` then ended there
against the cut end of a neighbour's wire, 24 nm beside it, and the check
found one end-of-line marker::

   fail rules/Lef58EolKeepOut/M4: 1 ...: inst:u_ecmp and net3975 at 242.944 34.212 um

The pins now follow their wire to its real end, up to 21 um in.

Extended pins moved one more thing: the top lays each hop as one fixed M4
wire from pin to pin, and took its ends from the pin's length, which now
differs between the two sides. At 54 pins the wire then ended only 7 nm
inside the ECMP's pin. Its ends now count 0.042 um in from each partition's
edge, and the warning is gone.

Static drop in the top's grid
-----------------------------

Run 022 fed each net at 45 or 32 points of 1.6 um on the M9 straps, which
were 1.6 um wide at a pitch of 8.64 um. The trials replaced the points with
bumps: a square array, VDD and VSS alternating, whose pads land on the M9
straps, and whose strap pieces under each pad are the top's supply pins.
The mesh became 1.6 um straps at 5.2 um on M8 and M9.

.. list-table:: Worst static drop of the top's grid, % of 0.7 V (limit 1.5)
   :header-rows: 1

   * - Trial
     - VDD
     - VSS
     - Worst point
   * - run 022: 45 and 32 feed points, mesh at 8.64 um
     - 3.10
     - 5.28
     - pipe 0 and pipe 3
   * - bumps at 25 um, pads 12 um, mesh at 5.2 um
     - 1.70
     - 1.77
     - pipe 3
   * - as above, and an M7 pair of each pipe's own in a macro grid
     - 3.31
     - 2.89
     - pipe 3, pipe 0
   * - bumps at 25 um, M7 pair in the top's grid
     - 1.30
     - 1.25
     - pipe 3
   * - bumps at 40 um, pads 16 um, M7 pair in the top's grid
     - 1.50
     - 1.66
     - pipe 3
   * - bumps at 30 um, pads 14 um, M7 pair in the top's grid
     - 1.18
     - 1.10
     - pipe 3, pipe 0

With bumps the drop fell by two thirds, and the worst points stayed at the
pipes' middle: the ECMP partition read 0.66% there while all four pipes
read 1.6 to 1.8%. The check takes a partition's current at the middle of
each of its M6 supply pins. In the pipes, each such pin carried 1.2 mA each
way from that point to the nearest M7 strap of its net, 5.4 um off along a
strap of 0.288 um; the ECMP's middle lies 0.04 um from one.

The first try at a pair of M7 straps over the pipes' middle put it in a
macro grid of the pipes, which then joined only its own straps to the
pipes' M6 pins: 10 V6 cuts fed each pipe, against 160 before, and the drop
doubled. The pair now belongs to the top's own grid, like the regular
straps, and every strap that crosses a pipe is joined to it. The pair also
crosses the north strip, where no north pin may stand under it; the grid
script fails if one does.

The bumps went to 30 um with 14 um pads, the coarsest array tried that
meets the limit on both rails (specification, section Power grid and
bumps).

Not tried: a bump array aligned to the pipes' middle, and straps wider than
1.6 um on M8 and M9 (M8 allows 2.0 um). The drop of these trials was judged
on the partitions' power of run 016; the top's whole run on the final
partitions gives the figure that counts.
