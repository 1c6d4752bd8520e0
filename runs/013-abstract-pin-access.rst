Abstract pin access
===================

The top's trial route had found 646 shorts at the partitions' north pins
with the abstract written by ``write_abstract_lef -bloat_occupied_layers``,
which closes every layer up to M6 over the whole die, pins included. We
wrote three abstracts of the routed pipe and routed each in a trial top of
our own: the pipe placed 10 um in from every edge of a larger die, and each
of its 835 signal pins wired to a port of that die, placed by
``place_pins``, on M2 to M6.

The first trial put the pipe at an origin of 5.004 um, off the 0.048 um
grid of the M5 tracks, and eight north pins had no access point. Every
trial then used 9.984 um, a multiple of the track pitch, as the top must
too.

.. list-table:: Trial top route, 835 pins of the pipe
   :header-rows: 1

   * - Abstract
     - Size
     - Markers
   * - every layer closed over the die
     - 163 kB
     - 8 shorts, all at north pins
   * - shapes within 2 um of the edges kept, the rest closed
     - 303 kB
     - 0
   * - every shape grown to merge (OpenROAD's default)
     - 698 kB
     - 0

The route stage writes the last, which needs nothing beyond OpenROAD's
command and lets the top route over the open parts of the pipe on M5 and
M6. The second needs an option of the layout tool's own.

Not checked: the ECMP abstract in a trial top, the supply pins on M6
against the top's M7 grid, and the top's own route with the new abstracts,
which is the top's next run.
