Pipe sign-off
=============

We ran the whole sign-off on the routed pipe twice (``make signoff-pipe``),
with the routed DEF, the synthesized netlist and the GDS from
``make gds-pipe``. Each run took about 13 to 16 minutes.

The first run failed one layout item, the clock slew at TT::

   FAIL  clocks       8 of 10 items passed, 529 s
           fail slew/func/TT: 69.259 ps (at most 60), g_match_stage[3].u_stage.q[98]$_DFF_P_/CLK; 9 of 5569 pins over

All nine pins hung on one clock gate, ``g_match_stage[3].u_stage.u_gate.u_icg``.
The tree stage splits each gate into copies of at most 16 registers and
places each copy among its group, but the gate itself kept its first group
and stayed where placement had left it, far from those registers. The gate
is now placed among its group like its copies, and the worst clock slew at
TT fell to 42.4 ps.

The second run passed every layout, timing and logic item. What fails is
the function group, because the top's testbench stops every test at its
first AHB write, before a header reaches the pipe::

   fail run/test=workload: BENCH FAIL workload: 12 errors, after: ERROR cycle 92 (81.730 ns):
   AHB write 0x010: 1 wait states on an AHB-domain register

Coverage, mutants, gate-level simulation, power and drop all run that
bench, and ``record`` has no recorded figures yet. These seven stand in the
pending list with their cause.

.. list-table:: Pipe sign-off, worst figures over func and shift
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack (SS)
     - +0.9 ps
     - +6.9 ps
   * - hold slack (FF)
     - +9.9 ps
     - +8.8 ps
   * - hold slack (SS)
     - +27.4 ps
     - +28.2 ps
   * - clock slew at a register (TT)
     - 69.3 ps (fail)
     - 42.4 ps
   * - clock skew
     - 29.2 ps
     - 25.3 ps
   * - mean insertion, SS / TT / FF
     - 224.3 / 166.0 / 132.8 ps
     - 226.2 / 167.3 / 133.9 ps
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - utilization
     - 60.0%
     - 59.9%
   * - verdict
     - FAIL, 20 passed
     - FAIL, 21 passed

The DRC deck ran on 36 of the die's 102 windows, as it does for ASAP7, and
left out 14,985 markers of rules that stock blocks break too. LVS traced
the metal to every cell pin but extracted no device, and the macros are
black boxes taken as their LEF pins, since the platform ships no layout for
them. Nothing was judged of the function with the layout, and no flat
timing with the top was run.
