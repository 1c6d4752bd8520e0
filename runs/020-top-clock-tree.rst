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

   cts: SS partitions' registers mean 348.9 ps, top's 379 registers mean 341.7 ps
   route: u_ecmp registers 343.4 ps at SS on extracted wires, 1 delay buffers added
   route: top's registers 40.3 ps early at SS, +2 delay buffers of 24.0 ps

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
     - 143.2
     - 362.5
     - 89.7
     - 218.5
   * - ``u_pipe1/clk_core``
     - 138.4
     - 359.2
     - 84.9
     - 214.0
   * - ``u_pipe2/clk_core``
     - 133.4
     - 355.3
     - 81.4
     - 211.0
   * - ``u_pipe3/clk_core``
     - 144.0
     - 362.7
     - 90.3
     - 218.8
   * - ``u_ecmp/clk_core``
     - 157.8
     - 367.5
     - 95.8
     - 218.2
   * - partitions' mean
     -
     - 361.5
     -
     - 216.1
   * - top's 379 registers, mean
     -
     - 369.8
     -
     - 215.8

The partitions' registers lie within 12.2 ps of each other at SS and 7.8 ps
at FF, inside the 20 ps that the hop budgets allow. The top's registers are
8.3 ps late at SS, a third of a delay buffer, and 0.3 ps early at FF. In the
whole sign-off run (022) the clock check passed all 16 items, with 5.0 ps of
skew at the top's registers and 26.6 ps of clock slew at TT.

Not checked here: the skew between the partitions' registers inside the
partitions, which only flat timing sees (run 023).
