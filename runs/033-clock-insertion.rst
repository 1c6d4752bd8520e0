033 Partition insertion delay, views against flat timing
========================================================

On the release 1.0 layout (run 032), the top's last stage put the
partitions' registers at 363.1 to 366.7 ps at SS, from each partition
pin's arrival and the latency that the partition's Liberty view gives at
that pin's slew, and balanced the top's own registers to them. Flat timing
of the same layout put the partitions' port registers at 342.5 to 349.0 ps,
about 19 ps earlier, and within 5 ps at FF. We compared the clock arrival of
every port register of every partition in four places at SS, TT and FF,
with the same input slew, derates and extraction in each, and found two
causes, one in the views and one in the top's wires.

Run: ``make clock-compare`` on the release 1.0 layout (commit 88e43e9
rebuilt, byte-identical DEFs), with sign-off's parasitics from timing-only
sign-off runs, and the views of that release regenerated from its scripts.
The comparison script (``flow/clock_compare.tcl`` with
``flow/clock_compare.py``) writes a table per port group and a list of
every register (4,315 per corner).

The four places
---------------

* Alone as sign-off times it: the partition's netlist, sign-off's SPEF and
  the partition's own constraints, whose driving cell (BUFx2) gives the
  clock pin a 15.5 ps slew at SS.
* Alone at the top's slew: the same, without the driving cell and with the
  slew that the top gives that instance's clock pin.
* The view: midway between the view's early and late clock tree paths at
  that slew, as the top's tree reads it, added to the pin's arrival in the
  top's session on the views.
* Flat: the block's three netlists with sign-off's SPEF of each level.

Flat timing equals the top's pin arrival plus the partition alone at the
same slew to within 0.2 ps on every register at every corner, so neither
the top's wires over the partitions nor the joining of the SPEF files
moves anything. The clock pin's load and slew are the same in both.

.. list-table:: Latency from the clock pin, ps, release 1.0 layout, one register of each port group of ``u_pipe0`` (pin slew 19.3 ps at SS)
   :header-rows: 1

   * - Group, register
     - Corner
     - Sign-off alone
     - Alone at the top's slew
     - Flat
     - View
   * - header, ``u_s1.q[24]``
     - SS
     - 216.0
     - 213.3
     - 213.1
     - 219.8
   * - 
     - TT
     - 161.3
     - 159.9
     - 159.8
     - 162.1
   * - 
     - FF
     - 130.6
     - 129.7
     - 129.6
     - 129.2
   * - hop out, ``u_s2.q[24]``
     - SS
     - 213.3
     - 210.6
     - 210.4
     - 219.8
   * - hop in, ``u_member.q[22]``
     - SS
     - 205.6
     - 202.9
     - 202.7
     - 219.8
   * - update, ``u_upd_port.q[36]``
     - SS
     - 216.6
     - 213.9
     - 213.7
     - 219.8
   * - result, ``res_dst[40]``
     - SS
     - 214.6
     - 211.9
     - 211.8
     - 219.8
   * - events, ``evt_protocol``
     - SS
     - 208.7
     - 206.0
     - 205.8
     - 219.8
   * - ECMP hop in, ``u_lane2.base_s10[0]``
     - SS
     - 216.1
     - 215.1
     - 215.1
     - 230.6
   * - ECMP hop out, ``u_lane2.member[0]``
     - SS
     - 213.1
     - 212.1
     - 212.0
     - 230.6
   * - ECMP update, ``upd_code_q[30]``
     - SS
     - 217.9
     - 216.9
     - 216.8
     - 230.6

Sign-off's own run of a partition reads its port registers 1 to 3 ps
later than flat timing, because the BUFx2 in its constraints drives the
clock pin's net more slowly than the top's branch does. That is a margin on
the safe side for the partition's budgets and is left as it is.

Where the 19 ps went
--------------------

.. list-table:: Top's figure for ``u_pipe0`` against flat timing, SS, release 1.0
   :header-rows: 1

   * - Item
     - ps
   * - pin arrival in the router's extraction, 146.3, against 141.6 in
       sign-off's
     - +4.7
   * - view's midpoint read at the router's slew (20.0 ps, against 19.3)
     - +0.2
   * - the view written on the router's extraction of the partition,
       against OpenRCX's (219.8 against 222.4)
     - -2.6
   * - the view's midpoint against the mean of the port registers (222.4
       against 207.4)
     - +15.0
   * - flat against the partition alone at the same slew
     - +0.1
   * - top's figure (366.3) less flat timing's port registers (348.9)
     - 17.4

The main cause is in the views. write_timing_model gives the clock pin the
earliest register's early arrival and the latest clock pin's late arrival,
and the latest pins are the SRAMs' (256.6 to 268.4 ps late at SS, against
236.5 for the latest flop), so the midpoint that the top balances to lies
15.0 ps above the pipe's port registers at SS, 9.7 at TT and 6.0 at FF,
and 12.8, 8.2 and 5.3 ps above the ECMP partition's. The second cause is
the router's own extraction, which reads the top's clock branches 3.7 to
8.3 ps later than OpenRCX at SS, unevenly (``u_pipe2``'s long branch most),
and wrote the partitions' views 2.5 ps off either way (the pipe's earlier,
the ECMP partition's later). OpenRCX with the kit's via
resistances gives sign-off's SPEF byte for byte apart from its header.

The fix
-------

* The routed views are written on OpenRCX's extraction, and their clock
  tree paths are rewritten to the port registers' mean latency, early and
  late, at each slew of the table (``flow/views.tcl``). The data arcs are
  as write_timing_model gives them.
* The top's route stage balances on OpenRCX's extraction. Each partition
  branch's two buffers are sized to bring its registers to the partitions'
  mean at SS and FF together, and the top's delay chain gets the length
  and sizes that bring its registers closest to 4 ps past that mean at
  both corners. Each pass ends with an incremental route and a new
  extraction.
* The tree stage grows the top's chain 30 ps past the partitions on its
  estimates, because on routed wires the top came out 30 ps earlier against
  the partitions than the estimates give (31 ps on the release 1.0 layout,
  29.6 ps here), and rounds the chain up to a whole buffer. Without the
  allowance the route stage began with the top 39 ps early, and placement
  repair buffered 1,110 nets into the partitions where release 1.0 took
  166.
* The partitions' branch buffers are RVT. The top's registers hang
  behind a chain of seven LVT delay buffers, whose delay grows more from
  FF to SS than that of the partitions' long branch wires and trees. With
  LVT branches the best chain left the top's registers 7.1 ps late at SS
  and 5.8 ps early at FF (run 033a). The header inputs, which count from
  the top's registers in the top's own timing, then kept 1.1 ps of hold at
  FF in sign-off. Hence also the aim of 4 ps past the mean.
* Every header input with less than 6 ps of hold at FF on OpenRCX's
  extraction gets a BUFx2 before the pipe's pin (119 of 1,332). The
  router's hold repair leaves alone the nets that carry the fixed stubs at
  the partitions' pins, so it could not pad them.

Layout runs on the way
----------------------

Each of these rebuilt the top from its tree stage on the new views and was
judged by flat timing on OpenRCX's extraction, which equals sign-off's.

.. list-table:: Top layouts, flat timing, ps
   :header-rows: 1

   * - Run
     - Change
     - Top's registers against the block, SS and FF
     - Widest port register, SS
     - Header hold, FF
   * - 033a
     - LVT branches, sized to the partitions' mean
     - +7.0, -5.4
     - 10.2
     - +2.3
   * - 033b
     - RVT branches, chain sized for both corners together
     - +2.7, -3.3
     - 10.2
     - +6.2
   * - 033c
     - as 033b, the tree stage's chain rounded up, the top aimed 4 ps late
     - +6.5, -1.8
     - 10.1
     - +1.0
   * - 033d
     - as 033c, headers under 6 ps of hold padded
     - +6.5, -1.8
     - 10.1
     - +3.6

In 033b the top reached the route stage 8 ps early, and placement repair
there buffered 1,103 nets into the partitions (129 in 033a, 166 in release
1.0). Those buffers also padded the header inputs, which is why 033b's
header hold was high. Rounding the tree stage's chain
up (033c) brought the top to the route stage 19 ps late and the count back
to 123, and the header hold down to +1.0 ps flat and +2.7 ps in the top's
own timing. 033d pads the 119 header inputs under 6 ps at FF with a BUFx2
each and is the layout of release 1.1.

Results
-------

On the layout of 033d, the views give every partition's port registers to
within 0.21 ps of flat timing at SS, TT and FF, against 12.5 to 15.4 ps at
SS on release 1.0 (mean over all port registers of each instance):

.. list-table:: View against flat timing, mean over the port registers, ps
   :header-rows: 1

   * - Instance
     - SS, release 1.0
     - SS, release 1.1
     - TT, release 1.1
     - FF, release 1.1
   * - ``u_pipe0``
     - 219.8 against 207.3
     - 207.8 against 207.7
     - 155.1 against 155.0
     - 125.4 against 125.3
   * - ``u_pipe2``
     - 222.5 against 209.9
     - 211.2 against 211.0
     - 156.9 against 156.8
     - 126.3 against 126.3
   * - ``u_ecmp``
     - 230.6 against 215.2
     - 216.1 against 216.0
     - 161.1 against 161.1
     - 129.5 against 129.5

.. list-table:: Port registers against the block's mean, flat timing, ps
   :header-rows: 1

   * - 
     - Release 1.0, SS
     - Release 1.0, FF
     - Release 1.1, SS
     - Release 1.1, FF
   * - top's port registers, mean
     - +21.1
     - +1.2
     - +6.5
     - -1.8
   * - partitions, means
     - -4.0 to +2.6
     - -4.1 to +3.4
     - -1.3 to +1.7
     - -1.3 to +1.6
   * - widest port register
     - 23.7
     - 11.7
     - 10.1 (``u_pipe0``)
     - 8.9
   * - header hold
     - 
     - +2.8
     - 
     - +3.6
   * - worst setup, flat
     - +31.3
     - 
     - +31.3
     - 

The aim of 10 ps for every port register is missed by 0.1 ps at SS, in
``u_pipe0``, whose port registers span 16.7 ps at SS by themselves. Its
branch sits 1.3 ps below the partitions' mean, and the balance leaves a
branch within 2 ps alone, since rerouting its nets moves it by about as
much. The top's own registers end 6.5 ps late at SS and 1.8 ps early at
FF, the split that the LVT delay chain leaves against RVT branches.

The flat-timing check now holds each level's mean within 10 ps of the
block's and every port register within 12 ps, which release 1.1 meets. On
the release 1.0 layout it fails, with the same partitions' netlists and
sign-off's parasitics::

   flat SS arrival usid_top: 7 port registers, mean 367.5 ps (+21.1 from the block mean 346.4, limit 10), from 366.7 to 370.1, worst 23.7 ps from the block mean, limit 12 FAIL
   flat SS arrival u_pipe2: 825 port registers, mean 342.5 ps (-4.0 from the block mean 346.4, limit 10), from 333.7 to 350.3, worst 12.8 ps from the block mean, limit 12 FAIL
   flat SS FAIL: 2 port skew or SLVT items over their limits

The header hold at FF rose from +2.8 to +3.6 ps flat. In the top's own
sign-off it fell from +10.6 to +6.2 ps, because the top's registers, from
which the header inputs count there, moved from 1.2 ps late at FF to 1.8
ps early. The top's setup at SS is +32.2 ps (release 1.0: +29.5).

The register lists behind these tables are written by ``make
clock-compare`` into build/usid_top/compare. The group tables of both
layouts are in 033-compare-release-1.0.txt and 033-compare-release-1.1.txt
beside this record.

Not checked
-----------

TT was compared for the views but not run in flat timing, whose check runs
at SS and FF. The comparison covers ``clk_core`` only. The partitions'
layouts are those of release 1.0, so their own sign-off was not repeated
for this record. The top's figures above are from timing-only sign-off runs
of the final layout, and the whole sign-off is run 034.
