Global route overflow
=====================

The route stage judges the global route before it spends time on the
detailed one. With the platform's setting, a quarter of every layer held
back, the pipe's global route ended 387 tracks over capacity on 375 gcell
edges, 5 of them at most on one horizontal edge, and the tightest area,
(42.2, 16.0) to (44.5, 18.2) um, was filled to 110% of what detailed
routing can use.

The congestion report puts the overflow on horizontal gcell edges in two
places. Most is in the strips south and north of the macro row, for example
at (48.45, 0.0) to (49.02, 0.57) um with 14 wires on 11 tracks. Those strips
are about 5 um high and carry every east-west wire that does not cross the
macros on M6. The rest is over the west macro, by its pin edge, where only
M5 and M6 are open. The overflow is against the reduced capacity only, and
every edge still had free tracks.

We tried the reserve on two of the pipe's tree databases, the first tree
and the final one, whose repairs differ:

.. list-table:: Pipe global route, overflow in tracks
   :header-rows: 1

   * - Reserve
     - First tree
     - Final tree
   * - 0.25 on M2 to M6 (platform)
     - 324
     -
   * - 0.15 on M2 to M6
     - 15
     -
   * - 0.10 on M2 to M6
     - 0
     - 1
   * - 0.25 on M2 and M3, 0.10 on M4 to M6
     - 1
     -
   * - 0.10 on M2 to M5, 0.05 on M6
     - 0
     - 4
   * - 0.05 on M2 to M6
     -
     - 0

A reserve of 0.10 passed on the first tree and failed by one and then
four tracks as the tree and the repairs changed, so the stage now holds
back a twentieth on every layer. Both partitions then route globally with
no overflow, and detailed routing ends with no marker in either. Any
overflow stops the stage.

Not checked: whether a lower macro row, which would widen one strip at the
cost of the other, would route with the platform's reserve.
