028 Hand-off constraints and standalone timing
==============================================

Run: the scripts behind ``make handoff`` and ``make handoff-check``, on the
routed partitions and top of runs 025 and 026, their sign-off parasitics
and the flat timing reports of run 027. The layout scripts were being
changed at the time, so the scripts were run directly instead of through
make, which would have rebuilt the layouts.

The committed constraints count every port budget from the mean clock
arrival at the level's registers. They source sign-off's arrival
procedures, which name the register whose clock pin is nearest the mean as
a ``-reference_pin`` of each port delay. A timer at chip integration has
neither, so the hand-off carries constraints of its own for each level,
mode and corner, written from the routed layout with sign-off's parasitics
of that corner.

Sign-off's timer (OpenROAD) times a port delay with a reference pin as the
delay plus the reference register's clock arrival, the late arrival for
``-max`` and the early one for ``-min``, on inputs and outputs alike, and
with no reconvergence credit (0.00 ps in its report of ``res_dst[3]`` at
SS). A constant folded into each delay therefore times the same, and that
is the form we hand off: late arrival added to every ``-max`` input delay
and taken from every ``-max`` output delay, early arrival likewise for
``-min``. Each file names its reference register and both arrivals in its
header. For the pipe at SS the reference is ``u_s9.q[52]$_DFF_P_/CLK``,
190.756 ps early and 228.719 ps late (mean 209.7 ps), so the header
inputs' 667 ps become 895.719 ps. A ``set_clock_latency`` on ``clk_core``
would not serve, since it moves the registers' clock along with the ports'.

The constraints are written in OpenROAD, not in the router, for two
reasons. The router's timer picks another register near the mean
(``u_s10.q[0]$_DFF_P_/CLK`` for the pipe at SS), and it times an output's
reference pin with the early arrival plus a reconvergence credit (17.4 ps
on ``res_dst[3]``), so its output slacks came out up to 19 ps away from
sign-off's. In shift mode, with ``scan_en`` held at 1, OpenROAD drops the
rising clock edge behind the kit's clock gates, whose falling arc carries a
condition on the enables; sign-off reads those cells with the condition
removed. The reference arrivals are therefore read as soon as the budgets
name the register, ahead of the case analysis. The tree is the same in
both modes, and every reference register matched the one in sign-off's own
constraints, at every level, mode and corner.

The standalone check reads each level's hand-off netlist, parasitics and
constraints with the kit's cell and SRAM Liberty (and, for the top, the
partitions' hand-off views) in a fresh session of the router's timer, with
recovery, removal and gated clock checks on as at sign-off. No endpoint is
unconstrained. ``check_setup`` lists the two reset inputs and the first
stage of each of the top's five reset synchronizers, and every one of them
has its path bounded by the ``set_max_delay`` on the resets.

.. list-table:: Worst slack, sign-off against the hand-off files alone, ps
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, sign-off
     - Setup, hand-off
     - Hold, sign-off
     - Hold, hand-off
   * - ``usid_pipe``
     - func
     - SS
     - +0.89
     - +0.81
     - +17.74
     - +17.72
   * - ``usid_pipe``
     - func
     - FF
     - +71.52
     - +71.56
     - +4.97
     - +4.98
   * - ``usid_pipe``
     - shift
     - SS
     - +0.89
     - +0.81
     - +17.74
     - +17.72
   * - ``usid_pipe``
     - shift
     - FF
     - +71.52
     - +71.56
     - +4.97
     - +4.98
   * - ``usid_ecmp``
     - func
     - SS
     - +21.37
     - +21.40
     - +29.66
     - +29.62
   * - ``usid_ecmp``
     - func
     - FF
     - +66.42
     - +66.41
     - +10.07
     - +10.04
   * - ``usid_ecmp``
     - shift
     - SS
     - +21.37
     - +21.40
     - +29.66
     - +29.62
   * - ``usid_ecmp``
     - shift
     - FF
     - +66.42
     - +66.41
     - +10.07
     - +10.04
   * - ``usid_top``
     - func
     - SS
     - +20.56
     - +20.50
     - +38.88
     - +38.88
   * - ``usid_top``
     - func
     - FF
     - +148.67
     - +148.65
     - +9.48
     - +9.50
   * - ``usid_top``
     - shift
     - SS
     - +407.25
     - +406.94
     - +38.88
     - +38.88
   * - ``usid_top``
     - shift
     - FF
     - +657.21
     - +656.98
     - +9.48
     - +9.50

The largest gap is 0.31 ps, against the 2 ps that the check allows. The
worst slack at the output ports and at the other ends, which the check
compares with sign-off's items too, is as close (0.30 ps at most). OpenSTA
on the top's func SS files gives sign-off's four figures exactly, so the
gaps come from the router's timer, not from the constraints.

The check fails on a damaged copy of the pipe's hand-off, with the ``-max``
input delay of ``hdr_*`` taken out of the func SS constraints and 5 ps
added to the ``res_*`` output delay of the shift FF ones::

  FAIL usid_pipe func SS: worst_setup 21.72 (sign-off 0.89), ... unconstrained 333, ...;
       333 unconstrained endpoints; worst_setup +20.84 ps from sign-off; setup +36.15 ps from sign-off
  FAIL usid_pipe shift FF: worst_setup 66.56 (sign-off 71.52), ...;
       worst_setup -4.96 ps from sign-off; output_setup -4.96 ps from sign-off
  standalone timing: 2 of 4 failed

The budget table fails likewise on constraints whose hop-out share of the
ECMP was raised to 530 ps with its comments::

  budgets FAIL pipe S2, S9 to ECMP S3, S10 (hop out): 300 + 60 + 530 = 890 of 862 ps, margin -28 ps

and on a share that its comment does not give (``the comment gives ECMP
502 but the constraint leaves 520``).

Not checked. The TT constraints are written and handed off but not timed
against sign-off's TT figures. The check compares only the worst slack of
each kind of end, so a budget changed on a port group with slack to spare
would pass it; the constraints are generated, so it guards the generator
rather than hand edits. No timer but the router's and OpenSTA has read the
hand-off constraints. The flat timing reports are those of run 027, copied
as they stand.
