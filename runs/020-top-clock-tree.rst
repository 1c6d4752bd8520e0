020 Clock tree of the top
=========================

Run: ``make final-top`` on the routed partition views, from the floorplan
through the finishing stage, with the clock tree described below.

The tree follows the specification. ``clk_core`` enters on the north edge
above the central channel, a root buffer sits under the port, and the
trunk runs down the channel on M7 to the midpoint of the partitions' clock
pins (117.54 um). Each partition gets a branch of two buffers from there.
For pipes 0 and 3, whose pins are 87 um away, the second buffer stands in
the row window nearest the middle of the branch, and for the others it
stands at the hub. The trunk has one repeater at 172.8 um. The top's 379
``clk_core`` registers hang on a branch of their own from the root, with a
delay chain ahead of their tree, so that their mean arrival matches that of
the partitions' registers. A partition's registers are taken to arrive at
its pin arrival plus the midpoint of the early and late clock tree paths of
its Liberty view. ``clk_ahb`` gets an ordinary tree in the north strip.

The specification asks for a double-width, double-spacing rule on the
trunk. Double width (64 nm) is illegal on M7, because the kit's deck rule
M7.W.3 bars every even multiple of 32 nm and the LEF's width table allows
0.032, 0.16, 0.288 um and up. The rule therefore uses 0.16 um, the next
legal width, with 0.144 um spacing, which is twice the 0.072 um that the
LEF asks beside wires that wide.

Estimates and routed wires
--------------------------

The first balance was set on placement estimates, and it did not hold
after routing. The estimates price long clock wires high, and the top's own
tree, which reaches 100 um west of the root, most of all::

   cts: SS partitions' registers mean 348.4 ps, top's 379 registers mean 354.8 ps
   route: u_ecmp registers 340.6 ps at SS on extracted wires, 1 delay buffers added
   route: top's registers 26.8 ps early at SS, +1 delay buffers of 24.0 ps

The route stage now settles the balance on extracted wires. It adds delay
buffers in front of an early partition's pin and at the head of the top's
branch, routes only the nets of those cells again, and extracts once more.

Two earlier faults are worth knowing about. The hand-placed buffers first
drove nets of type SIGNAL, and design repair chopped the trunk into a chain
of slew buffers. Those nets are now CLOCK nets, and the buffers and nets
are dont_touch. Hold repair at global route also padded over a thousand
header inputs (2,062 buffers in one run), because the estimates put the
partitions' clock pins 15 to 40 ps later than the routed trunk brings them.
Hold is now repaired only on extracted wires.

Result
------

.. list-table:: Clock arrival after routing, extracted, ps
   :header-rows: 1

   * - Pin
     - SS pin
     - SS registers
     - FF pin
     - FF registers
   * - ``u_pipe0/clk_core``
     - 140.7
     - 359.4
     - 84.4
     - 212.6
   * - ``u_pipe1/clk_core``
     - 135.3
     - 355.4
     - 79.4
     - 207.9
   * - ``u_pipe2/clk_core``
     - 134.4
     - 358.4
     - 77.4
     - 207.0
   * - ``u_pipe3/clk_core``
     - 141.3
     - 359.4
     - 85.0
     - 212.8
   * - ``u_ecmp/clk_core``
     - 155.0
     - 364.8
     - 90.3
     - 212.8
   * - partitions' mean
     -
     - 359.5
     -
     - 210.6
   * - top's 379 registers, mean
     -
     - 357.1
     -
     - 207.3

The partitions' registers lie within 9.4 ps of each other at SS and 5.8 ps
at FF, inside the 20 ps that the hop budgets allow. The top's registers are
2.4 ps early at SS and 3.3 ps early at FF. Sign-off's
clock check passed all 16 items in a run on the previous views, with
4.3 ps of skew and 25.9 ps of clock slew.

Not checked here: the skew between the partitions' registers inside the
partitions, which only flat timing sees (run 023).
