Static drop in the partitions
=============================

Once the top's testbench passed, sign-off ran the workload on both
partitions and judged the static drop against the specification's 0.5%.
Both partitions failed it at first, and in both the worst points were rows
far from an M5 strap. The core's straps stop at the macros' halo, and a row
more than a few um from a strap draws its current along the M2 rails.

The ECMP partition's first full run (upright pairs at 11.04 and 38.784 um)
read::

   fail drop/VDD: 0.65457 % (at most 0.5), 4.58 mV at _23770_ (37.125, 109.35)
   fail drop/VSS: 0.70171 % (at most 0.5), 4.91 mV at u_lane0.u_member2.u_macro_clock8341 (37.152, 224.64)

Both points are at the east end of the column between the pairs, 4.4 um
from the nearest strap. The pairs now start 1 um plus the halo past the
second and the eighth strap, which puts a strap within 2 um of each end of
every column.

The pipe's first reading, with its straps starting 0.3 um from the west
edge, was worst at its east edge, where the last strap stood 4.9 um short
and the port buffers of the result and hop outputs sit::

   fail drop/VDD: 1.0111 % (at most 0.5), 7.08 mV at output667 (166.806, 39.69)

We centred the pipe's straps on its width (first strap at 2.412 um), and
the worst point moved to the macro clock buffers at the ends of the macro
row, BUFx12 cells in rows 4 um from a strap. Those buffers are now BUFx4,
which still drive one macro pin each, and the pipe's macro pairs start
past a strap like the ECMP's.

.. list-table:: Worst static drop, % of 0.7 V (limit 0.5)
   :header-rows: 1

   * - Layout
     - Pipe VDD
     - Pipe VSS
     - ECMP VDD
     - ECMP VSS
   * - straps from 0.3 um, pairs centred
     - 1.011
     - 0.895
     - 0.655
     - 0.702
   * - pipe straps centred, ECMP pairs past a strap
     - 0.710
     - 0.694
     - 0.483
     - 0.504
   * - macro clock buffers BUFx4
     - 0.477
     - 0.516
     -
     -
   * - pipe pairs past a strap
     - 0.485
     - 0.455
     -
     -
   * - final layouts, after later changes to the tree
     - 0.472
     - 0.449
     - 0.483
     - 0.504

The ECMP partition still misses on VSS by 0.004 points, at the centre of
an R0 macro, and stands in the pending list. Each upright R0 macro has
only one M5 strap of each net over it, where the mirrored ones have two,
and with pairs 16.72 um wide on a 5.4 um pitch no placement gives every
macro two while keeping a strap near each column's ends. We tried M5
straps of 0.216 um instead of 0.12, but global routing then overflowed by
2 tracks over the macros, and we took them back. A finer M5 pitch in the
ECMP partition is the next thing to try.

The drop is static, fed at every M6 pin shape as an ideal source, with the
workload's activity from a run without cell delays and the fakeram macros
counted by their Liberty and the 2.0 mW each that the limits add. The drop
through the top's grid down to the M6 pins is not included.
