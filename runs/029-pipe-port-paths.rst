029 Header inputs and scan hops of the pipe
===========================================

Run 025 signed the pipe off with +0.9 ps of setup at SS, on
``hdr_key[147]`` to ``u_s1.q[147]``, and +5.0 ps of hold at FF, on the
scan hop from ``res_dst[94]`` to ``g_return_stage[15].u_stage.q[147]``.
Both are budget paths with no logic, so we read them and fixed the
layout scripts rather than the budgets or the RTL. The runs below start
from the clock-tree checkpoint of run 025 and are judged by sign-off's
timing check alone (``--only timing``); the whole run follows in
``make signoff``.

Where the header budget goes
----------------------------

The pipe's share of a header path is 222 ps (the specification, section
Port budgets). On run 025's worst header path, at SS:

.. list-table:: ``hdr_key[147]`` to ``u_s1.q[147]``, SS, run 025
   :header-rows: 1

   * - Item
     - ps
   * - reference register late against S1's copy 29 early (5% OCV on
       both clock paths, and S1 about 8 ps ahead of the mean)
     - 33
   * - setup uncertainty
     - 27
   * - setup time of ``SDFHx1``
     - 16
   * - pin and wire
     - 12
   * - two inverters from placement repair (``rebuffer843``, ``rebuffer844``)
     - 24
   * - three hold buffers (``hold3638`` to ``hold3640``, BUFx2 and two BUFx4)
     - 108
   * - slack
     - 1

The hold buffers are the cause. At FF the input counts from the
reference register's early arrival (115.4 ps) with no minimum delay, and
S1's copy 29 clocks late (138.5 ps), so hold needs 154.2 ps at D: 8 ps
of uncertainty, 7.7 ps of hold time and 23 ps of clock between the two
registers, against about 121 ps at the pin. That is 34 ps of delay at
FF, which costs about 2.5 times as much at SS once both derates are
applied. The tree stage pads in whole buffers (11 to 16 ps at FF), and
this path ended with three, +19.7 ps at FF, where its setup had +0.9 ps.
The same three buffers stand on most header paths. The flow session with
both corners loaded reads the same arrivals as sign-off (20.1 ps of hold
at FF on this path), so nothing mixes corners here.

Lowering the tree stage's hold margin to 0 or to -5 ps only moved the
padding to the routing stage (runs 029a and 029b, worst setup +2.5 and
+3.9 ps). S1's clock could not move far: sign-off holds port registers
within 30 ps of the mean at every corner, and S1 sits 8 ps early at SS.

The thinnest hold
-----------------

The scan hop from ``res_dst[94]`` runs from the register's QN straight
to the next SI: 28.5 ps of clock-to-output against 8 ps of uncertainty,
9 ps of hold time and 16.4 ps between the late capture and the early
launch clock, less 9.8 ps of common path credit. The flow's hold repair
reported these ends as out of reach (RSZ-0064) and left them at 5 to 6
ps, since the same QN drives the inverter and buffer ahead of the
``res_dst`` output, whose 160 ps budget has no room for a load.

Fix
---

The routing stage (flow/route.tcl) now does two things on the global
routes, ahead of its repair:

* every SI pin fed from an output port register whose hold at FF is under
  the hold margin gets a BUFx2 of its own, so the hop gets about 11 ps at
  FF and the port's path keeps its load (33 hops in the pipe)
* after hold repair, each port input path that is short of the setup
  margin at SS takes one step a round off its hold padding (a buffer out,
  a BUFx4 down to BUFx2, RVT to LVT), wherever hold at FF keeps 8 ps, the
  hold uncertainty once more (414 steps in four rounds)

.. list-table:: Sign-off timing of the pipe, ps
   :header-rows: 1

   * - Run
     - Worst setup, SS
     - Header paths, median setup at SS
     - ``hdr_key[147]`` setup SS / hold FF
     - Worst hold, FF
     - Scan hop from ``res_dst[94]``, hold FF
   * - 025
     - +0.9 (``hdr_key[147]``)
     - +12.3
     - +0.9 / +19.7
     - +5.0 (the hop)
     - +5.0
   * - 029e, this fix
     - +8.5 (``hdr_valid`` to S1's gate enable)
     - +24.1
     - +18.4 / +13.2
     - +6.1 (``hdr_key[60]``)
     - +24.5

The worst setup is now the gating check of S1's clock gates, whose
enable comes from ``hdr_valid`` through two buffers to 34 gate copies;
it read +4.1 ps in run 025, behind the header data paths. Cell area did not change
(5,378 um2, 60%), and the router left no marker.

Not checked here
----------------

These runs checked timing only. The routing, antenna, drop, DRC and LVS
checks of the changed layout, and the ECMP partition, which runs the
same routing stage, are judged in the next whole sign-off run.
