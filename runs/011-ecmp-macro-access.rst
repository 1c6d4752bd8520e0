ECMP macros and feedthrough
===========================

The first detailed route of the ECMP partition (``make route-ecmp``)
stopped before it began. Its macros, turned on their side, had been placed
with ``-exact`` at row-grid places, so none of the 1,200 macro pins lay on
an M4 track and the router found no access point on any of them.

The pipe had the same fault with upright macros, and was cured by letting
the macro placement snap the pipe's macros onto the tracks (5.952 um where
5.94 was asked for). For the ECMP we put each turned macro's pin edge on
the M4 and M5 tracks by hand. The route then ran, and ended with 2,668
markers, 1,200 of them shorts, one at each macro pin. A typical one is
the M4 pad of net ``_02965_``, from x = 12.133 to 12.217 um at
y = 22.944 um, inside the obstruction of ``u_lane3.u_member1.u_macro``.

A turned macro has its M4 pins in a row along a horizontal edge, 0.048 um
apart, and M4 runs horizontally, so every pin must be reached by a via from
M5. VIA45's M4 pad is 0.046 um long, overlaps the next pin and the
macro's obstruction, and no route can avoid it. The macros now stand
upright in back-to-back pairs (R0 and MY), two pairs across each lane with
columns of about 11 um west, between and east of them. A first try left an
8 nm gap inside each pair, to put the mirrored macro's pins on M5 tracks as
well, and that gap gave 32 spacing markers between the two obstructions on
M1 to M4. The pairs now abut, and the route ends with no marker.

Upright macros cut each lane's rows into three columns, and the
feedthrough from ``ink_*`` to ``resk_*`` (120 ps) crosses both pairs. After
the tree it missed by 91 ps. Global placement had left some output buffers
75 um from their pins, because the east column was full; for example
``output1605``, which drives ``res3_dst[15]`` at y = 31.6 um, stood at
y = 107.5 um. The placement stage now moves every port buffer next to its
pin before repair.

.. list-table:: ECMP partition, SS, worst setup on the flow's timer
   :header-rows: 1

   * - Layout
     - Router markers
     - After the tree
     - Routed
     - Sign-off, routed
   * - turned macros, on tracks
     - 2,668 (1,200 shorts)
     - -6.1 ps
     -
     -
   * - upright pairs, 8 nm gap
     - 32
     - -76.4 ps
     - -55.2 ps
     -
   * - upright pairs abutting
     - 0
     - -76.4 ps
     - -44.9 ps
     - -26.5 ps (S11 index), -12.7 ps (feedthrough)
   * - and port buffers at the pins
     - 0
     - -54.3 ps
     - -15.5 ps
     - +15.9 ps

The flow's timer reads the feedthrough some 30 ps worse than sign-off,
because it takes no credit for the common clock path of the reference
register that both of its budgets count from. Every routed miss on the
flow's timer is on the feedthrough.

Not checked: the top's view of the new ECMP outline. The pin places are
unchanged, but the top has not yet routed to them.
