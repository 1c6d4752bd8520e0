021 Routing the top
===================

Run: ``make final-top``, routing on M2 to M7 over the partitions, then
fill, the grid checks, the router's checker and extraction.

The first routes did not close. Global routing had no overflow, but
detailed routing left 48 markers and later 11, nearly all at the
partitions' pins, and hold repair had filled the west column with header
hold buffers. Three things were at fault.

- The supply vias of the rows in the central channel. Every rail there is
  joined to the channel's M7 pair by a via stack, whose M4 landing blocks
  the hop tracks, so the router jogged the hops onto M3 and M5 right at the
  pins and shorted neighbours 96 nm apart.
- Vias on the pins themselves. A via dropped on an abstract's pin lands too
  close to the partition's obstruction, on M4 at the sides and on M5 at
  the north edges.
- Hold repair at global route, for the reason in run 020.

The floorplan now keeps rows in the central channel only in the four gaps
between the pin groups (47.97 to 64.33, 106.29 to 122.65, 164.61 to 180.97
and 222.93 um up), where the clock buffers stand. The 1,664 nets that run
straight from one partition to another are dont_touch from placement on,
and the route stage lays each as one fixed M4 wire from pin to pin. Every
other partition pin gets a fixed stub on its own layer, out into the halo,
so that the router meets the net there: M4 stubs of 0.30 or 0.45 um at the
sides and M5 stubs of 0.08 or 0.12 um at the north edges, by turns. The M5
stubs stop short of the supply vias on the first rail, which the first
longer stubs shorted. North pins of the top also keep 0.15 um clear of the
M7 strap pairs, whose vias reach down to the top row's rail on M5. After
detailed routing, and again after repair, every net with a marker within a
micron of a partition edge gets its stub back and is routed again.

.. list-table:: Markers of the router's checker at the end of the route
   :header-rows: 1

   * - Flow
     - Hold buffers at global route
     - Markers
   * - first route
     - 1,053
     - 48, shorts at partition pins and the north edge
   * - clock nets held, north pins clear of the straps
     - 2,062
     - 11, at the partitions' side pins
   * - channel rows in gaps, hops as wires, stubs, no hold repair before routing
     - 0
     - 1
   * - the same, with the partitions' final views
     - 0
     - 9

Global routing ends with no overflow; its first pass was 66 tracks short on
66 gcell edges. Setup and hold after routing, on extracted wires:

.. list-table:: Slack after routing, func mode, ps
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - +15.3
     - 0
     - +46.4
   * - FF
     - +140.1
     - 0
     - +14.8

The nine markers left all lie between a partition's own pin and that
partition's obstruction, so no wire of the top takes part in them. The
pipe's abstract has an M5 obstruction 24 nm from two of its north pins (the
same two in all four pipes), and the ECMP's one 24 nm from
``upd_data[2]``::

   violation type: Metal Spacing
           srcs: net:net1937 inst:u_ecmp
           bbox = (226.6800, 233.1960) - (226.7040, 233.2800) on Layer M5

The finishing stage counts these and fails, as it should, after it has
written the DEF, the netlist and the parasitics. Sign-off's checker leaves
these nine out but finds 248 others of the same origin (run 022). The fix
lies in the partitions' abstracts.

The whole flow from the floorplan takes about 2 minutes with no marker
left to mend and 4 to 7 minutes with the mending rounds. Global routing
ends with no overflow in every run since the channel change.
