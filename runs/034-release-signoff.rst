034 Release 1.1
===============

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of
commit 0d59da4, with an empty build folder, and took 5,500 s. The
partitions' DEFs equal those of release 1.0 (run 032). The top's DEF equals
that of run 033d, on which the top's figures in runs/signoff.csv were
renewed before this run (cell area 937.7 to 946.0 um2, wire length
81,346 to 81,206 um, setup +29.5 to +32.2 ps, hold +10.6 to +6.2 ps).

::

   make signoff summary (0d59da4)
     usid_pipe  SIGNOFF PASS usid_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_ecmp  SIGNOFF PASS usid_ecmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_top   SIGNOFF PASS usid_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     layout_partitions  PASS
     layout_top         PASS
     scan_sim           PASS
     xprop              PASS
     check_targets      PASS
     flat_timing        PASS
       flat SS arrival usid_top: 7 port registers, mean 369.3 ps (+6.5 from the block mean 362.8, limit 10), from 368.3 to 370.6, worst 7.8 ps from the block mean, limit 12 PASS
       flat SS arrival u_pipe0: 825 port registers, mean 361.5 ps (-1.3 from the block mean 362.8, limit 10), from 352.7 to 369.4, worst 10.1 ps from the block mean, limit 12 PASS
   ...
       flat FF arrival usid_top: 7 port registers, mean 216.8 ps (-1.8 from the block mean 218.6, limit 10), from 215.8 to 218.3, worst 2.8 ps from the block mean, limit 12 PASS
   ...
   make signoff: PASS

.. list-table:: Figures that moved from release 1.0, ps unless named
   :header-rows: 1

   * - Figure
     - Run 032 (1.0)
     - Run 034 (1.1)
   * - top setup, SS
     - +29.5
     - +32.2
   * - top hold, FF (header inputs)
     - +10.6
     - +6.2
   * - flat setup, SS
     - +31.3
     - +31.3
   * - flat hold, FF (header inputs)
     - +2.8
     - +3.6
   * - flat headers into the pipes, setup at SS
     - +48.3
     - +34.5
   * - top's port registers against the block's mean, SS and FF
     - +21.1, +1.2
     - +6.5, -1.8
   * - widest port register from the block's mean
     - 23.7
     - 10.1
   * - top's cells after routing
     - 7,340
     - 7,351
   * - top's clock slew at TT
     - 25.8
     - 26.3
   * - top grid's static drop
     - 1.18%
     - 1.18%
   * - block power at TT, mW
     - 274.2
     - 274.4

The header inputs lost setup at SS to the 119 BUFx2 that pad their hold
at FF (run 033). Every partition figure is that of release 1.0, since the
partitions' layouts did not change.

Hand-off
--------

``make handoff HANDOFF_RUN=034`` gathered 60 files with their manifest in
the same checkout after the sign-off, and ``make handoff-check
HANDOFF_RUN=034`` timed each level alone in the router's timer:

::

   PASS usid_top func SS: worst_setup 32.22 (sign-off 32.24), worst_hold 33.33 (sign-off 33.31), ...
   PASS usid_top func FF: worst_setup 158.27 (sign-off 158.28), worst_hold 6.23 (sign-off 6.21), ...
   FAIL usid_top shift SS: worst_setup 378.08 (sign-off 381.66), worst_hold 33.33 (sign-off 33.31), ...
   FAIL usid_top shift FF: worst_setup 643.83 (sign-off 646.54), worst_hold 6.23 (sign-off 6.21), ...
   standalone timing: 2 of 12 failed

The eight partition cases read as in run 031, within 0.25 ps. The two
misses are the top's shift-mode setup on the crossings from
``u_ahb_slave.core_select`` into ``u_core_access.value``, 3.6 ps at SS and
2.7 ps at FF. At FF the same path missed by 1.9 ps in release 1.0, just
inside the 2 ps that the check allows. Timed again with the router's
same-net switching model turned off (the setting that tools/README.rst
names, ahead of the check's own script, a diagnosis outside the project's
targets), the two
cases read 381.57 and 646.57 ps, within 0.1 ps of sign-off. So the misses
are the router's timer alone, as run 031's path was (the release notes and
tools/README.rst give the arc). The check keeps that timer's default and
the two cases stay listed as its misses.

Not run
-------

The mutants' second draws were not repeated for the partitions; the top's
were run again with the new testbench step (the testbench notes).
