Pipe sign-off
=============

We ran the sign-off on the routed pipe nine times (``make signoff-pipe``),
each time with the routed DEF, the synthesized netlist and the GDS from
``make gds-pipe``. A whole run took 13 to 16 minutes.

The first run failed the clock slew at TT on nine registers of one gate
group, ``g_match_stage[3]``, whose gate had stayed where placement left it
while its copies moved among their groups::

   fail slew/func/TT: 69.259 ps (at most 60), g_match_stage[3].u_stage.q[98]$_DFF_P_/CLK; 9 of 5569 pins over

The gate is now placed among its group too. The second run passed every
layout, timing and logic item, and failed only the function group: the
top's testbench then stopped every test at its first AHB write::

   fail run/test=workload: BENCH FAIL workload: 12 errors, after: ERROR cycle 92 (81.730 ns):
   AHB write 0x010: 1 wait states on an AHB-domain register

By the third run (timing, layout, decks and logic alone) the testbench
passed, and the workload showed the static drop, 1.01% on VDD at the east
edge. Runs four to six moved the M5 straps, the macro clock buffers and the
macro pairs (Static drop in the partitions). Run five also caught a
register at 66.4 ps of clock slew at TT behind a gate copy of 16 registers;
copies now take at most 12. Run six passed all but one item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

Chain 7 ended on ``evt_protocol``, whose output also feeds logic, and the
stitch had joined ``scan_out[7]`` to that net after the ports were
buffered. The placement stage now gives such an output a buffer of its
own. Run seven stopped at once, because the new buffer and its net shared a
name, which the netlist reader refused; they are now named apart.

.. list-table:: Pipe sign-off runs
   :header-rows: 1

   * - Run
     - Setup, SS
     - Hold, FF
     - Clock slew, TT
     - Drop
     - Failed
   * - 1
     - +0.9 ps
     - +9.9 ps
     - 69.3 ps
     - not run
     - clocks, function group
   * - 2
     - +6.9 ps
     - +8.8 ps
     - 42.4 ps
     - not run
     - function group
   * - 4
     - +6.2 ps
     - +4.9 ps
     - 59.5 ps
     - 0.710%
     - ir
   * - 5
     - +5.3 ps
     - +9.1 ps
     - 66.4 ps
     - 0.516%
     - clocks, ir
   * - 6
     - +2.7 ps
     - +6.0 ps
     - 59.9 ps
     - 0.485%
     - electrical
   * - 8
     - not kept
     - not kept
     - 66.5 ps
     - passed
     - clocks
   * - 9 (final)
     - +2.4 ps
     - +5.1 ps
     - 42.0 ps
     - 0.472%
     - none

Run eight failed the clock slew again, 66.5 ps on three registers of one
copy of S1's gate, whose twelve registers lay over 70 um apart: halving by
count alone does not bound a group's spread when a gate's registers are
scattered. Groups now also span at most 40 um. The ninth run passed every
check, and the verdict is OPEN only because ``record`` has no recorded
figures yet, which the pending list says. It reads 43.3 mW on the workload,
a mean insertion of 209.0, 155.1 and 124.7 ps at SS, TT and FF, 24.6 ps of
clock skew and 59.6% utilization.

The DRC deck ran on 36 of the die's 102 windows, as it does for ASAP7, and
left out the markers of rules that stock blocks break too. LVS traced the
metal to every cell pin but extracted no device, and the macros are black
boxes taken as their LEF pins, since the platform ships no layout for
them. No flat timing with the top was run.
