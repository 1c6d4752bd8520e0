031 Release 1.0: make signoff with the release bars
===================================================

``make signoff SIGNOFF_ARGS=--release`` ran again from a clean checkout,
of commit 825ef3f, with an empty build folder. Since run 030 the commit
adds the two testbench steps that kill the top's mutants 96 and 99, the
interface specification's refusal rule, and the top's renewed record.
Nothing that the layout reads changed, and the flow repeats exactly, so
the layouts are those of run 030: the DEFs of all three levels are
identical to the byte. It took 4,570 s, on a machine that ran little
else.

::

   make signoff summary (825ef3f)
     usid_pipe  SIGNOFF PASS usid_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_ecmp  SIGNOFF PASS usid_ecmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_top   SIGNOFF PASS usid_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     layout_partitions  PASS
     layout_top         PASS
     scan_sim           PASS
     xprop              PASS
     check_targets      PASS
     flat_timing        PASS
   ...
   make signoff: FAIL

Every level passed with the release bars, and every own check passed, but
the summary's last line read FAIL. The script compared each level's whole
verdict line with the words ``SIGNOFF PASS``, so no level could pass. Run
030 failed for its own reason and hid this. The comparison now takes a
line that begins with ``SIGNOFF PASS`` (commit 88e43e9), and it was seen to
pass run 031's top, to fail run 030's top and to fail on a missing log.
Run 032 repeats the whole run on that commit.

Flat timing, the same as in run 030::

   flat SS func setup: worst 31.3 ps (u_pipe1/u_ranges.match[13]$_DFF_P_/QN to u_pipe1/u_access.ce[4]$_DFF_P_/D), total 0.0 ps, 0 endpoints failing
   flat FF func hold: worst 2.8 ps (hdr3_key[60] to u_pipe3/u_s1.q[60]$_DFF_P_/D), total 0.0 ps, 0 endpoints failing
   flat SS shift setup: worst 382.6 ps (u_ahb_slave.core_select[0]$_DFFE_PP_/QN to u_core_access.value[4]$_DFFE_PP_/D), total 0.0 ps, 0 endpoints failing
   flat FF func headers into the pipes: setup 152.1 ps hold 2.8 ps

The testbench figures of the new steps: every level kills 100% of its
first draw of mutants (control mutants: pipe and top 100%, ECMP 95%), and
the bench, coverage and gate-level runs pass.

Hand-off
--------

``make handoff HANDOFF_RUN=031`` gathered 60 files with their
manifest. ``make handoff-check`` timed each level's hand-off netlist,
SPEF, Liberty and constraints alone in a fresh session of the router's
timer and compared the worst slacks with sign-off's:

.. list-table:: Worst setup and hold, ps: sign-off, then the hand-off alone
   :header-rows: 1

   * - Level, mode, corner
     - Setup
     - Hold
     - Result
   * - pipe, func and shift, SS
     - 8.52, 8.43
     - 29.23, 29.23
     - PASS
   * - pipe, func and shift, FF
     - 71.98, 72.02
     - 6.12, 6.16
     - PASS
   * - ECMP, func and shift, SS
     - 21.37, 21.40
     - 29.66, 29.62
     - PASS
   * - ECMP, func and shift, FF
     - 66.42, 66.41
     - 10.07, 10.04
     - PASS
   * - top, func, SS
     - 29.47, 29.48
     - 34.51, 34.33
     - PASS
   * - top, func, FF
     - 150.26, 150.25
     - 10.57, 10.58
     - PASS
   * - top, shift, SS
     - 388.84, 382.58
     - 34.51, 34.33
     - FAIL (setup 6.26 ps apart)
   * - top, shift, FF
     - 649.45, 647.52
     - 10.57, 10.58
     - PASS

No session found an unconstrained endpoint. The top's seven reset
synchronizer ends are bounded by their ``set_max_delay``.

The one miss is the top in shift mode at SS, where the router's timer
reads the worst setup path (``u_ahb_slave.core_select[0]`` to
``u_core_access.value[4]``, a crossing held by ``set_max_delay``) 6.3 ps
worse than sign-off. The same files in OpenSTA (run 030's hand-off, made
from the identical layout) give 388.85 ps against
sign-off's 388.84 ps, so the constraints carry the budgets as sign-off
reads them, and the difference lies in how the router's timer treats that
crossing in shift mode. OpenSTA cannot stand in for all twelve cases: in
shift mode it passes no rising edge through a clock gate whose test enable
is held at 1, so it leaves the pipe's gated registers untimed and reads
the pipe's shift-mode hold 4.4 ps and setup 7.3 ps better than sign-off.
The item stays open in the release notes.
