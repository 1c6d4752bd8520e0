022 Sign-off of the top
=======================

Run: ``signoff run signoff/usid_top.toml``, whole, on the routed top of run
021 with the partitions' routed views, GDS and their last whole runs.
A whole run took 31 minutes on 4 cores, and 71 when the deck shared the
machine with the partitions' runs.

The first whole run was spoiled from outside: the pipe's flow rewrote its
views and GDS while the run read them, and the deck checks stopped on a
missing file. The second showed a fault of our own in the GDS. LVS found
both partitions unlike their own GDS::

   fail gds/cells: 2 cells differ between the GDS and the database: usid_pipe is not drawn as in its library,
   usid_ecmp is not drawn as in its library

The merge script read each partition's GDS with its copies of the kit's
cells renamed, and then pointed their instances back at the first copy and
deleted the renamed one. That lost 157,828 of the pipe's 305,730
instances. The script now keeps the first copy of any cell that is already
in the layout.

.. list-table:: Partition cells in the merged GDS against their own GDS
   :header-rows: 1

   * - Merge
     - Pipe instances
     - ECMP instances
     - LVS
   * - copies renamed, then joined
     - 147,902 of 305,730
     - not counted
     - 2 cells differ
   * - first copy kept
     - 305,730
     - 425,341
     - 7 of 7 items pass

Result
------

.. list-table:: Whole sign-off run of the top
   :header-rows: 1

   * - Group
     - Passed
     - Failed
   * - function
     - bench, coverage, mutants, gatesim
     -
   * - logic
     - size, equiv, rtl, structure, crossings
     -
   * - layout
     - placement, macros, grid, power
     - routing, ir
   * - decks
     - drc, lvs
     -
   * - timing
     - corners, parasitics, clocks, electrical, sdc, constrained, exceptions
     - slack
   * - project
     - lock, goals
     - levels, record

Setup and hold pass in both modes at every corner, on the partitions'
Liberty views. The worst setup slack is +16.5 ps at SS, from
``hdr2_dst[55]`` into pipe 2, and the worst hold slack +15.0 ps at FF, from
``ahb_hwrite`` to ``u_ahb_slave.write_data0``. The deck found no marker
outside the rules that stock blocks break as well.

Failing items
-------------

Every failing item stands in the pending list with its figure and cause.

- ``routing``, 248 markers of ``Lef58EolKeepOut/M5``, two at each of 31
  north pins of every pipe. The pipe's abstract ends an M5 obstruction flush
  with the inner end of each such pin, on the pin's own metal, so the pin's
  line end fails its keepout whatever the top joins to it. The fix is in the
  pipe's abstract.
- ``ir``, 3.10% on VDD and 5.28% on VSS against 1.5%. The block draws
  274 mW on 0.061 mm2, fed at 45 and 32 points of 1.6 um on the M9 straps.
  Of the resistive loss on VSS, the M8 and M9 straps (1.6 um wide, pitch
  8.64 um) carry 62%, and the partitions' own M6 pins 29%, because the
  check injects each partition's current at one node in its middle. By our
  estimate a denser M8/M9 mesh would take off about a quarter, which is not
  enough, and feed points over the bumps' real area need the package
  drawing.
- ``slack``, ``min_period/func/SS`` at ``u_ecmp/clk_core``, 1.5 ps short.
  The ECMP's SS view gives a minimum period of 890.47 ps. Flat timing of
  the same layouts meets setup by +8.3 ps (run 023).
- ``levels``, since the ECMP's last whole run says FAIL (its own drop,
  0.504%) and the pipe's says OPEN (its record).
- ``record``, since no run is recorded yet.

Not checked here: timing across the partitions' edges on their real trees,
which run 023 does flat.
