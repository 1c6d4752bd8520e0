036 Release 1.2
===============

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of
commit c4447f8, with an empty build folder, and took 6,195 s. It rebuilt
release 1.1 from the unchanged sources, made the ECO of run 035 on its
routed top, and signed off all four configurations with the release bars.

::

   make signoff summary (c4447f8)
     usid_pipe    SIGNOFF PASS usid_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     usid_ecmp    SIGNOFF PASS usid_ecmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     usid_top     SIGNOFF PASS usid_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
     usid_top_eco SIGNOFF PASS usid_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
     layout_partitions  PASS
     layout_top         PASS
     layout_eco         PASS
     scan_sim           PASS
     xprop              PASS
     check_targets      PASS
     eco_checks         PASS
     flat_timing        PASS
     eco_flat_timing    PASS
     checksums          PASS
   ...
   make signoff: PASS

The checkout lay outside the project's parent folder, so the lock check
had no locked files to compare and stood as not applicable. We ran it
again on the same commit from a checkout beside them (``signoff run
signoff/NAME.toml --only lock`` for each of the four configurations, and
``signoff lock``), and it passed for every one.

Release 1.1 rebuilt
-------------------

``make eco-checksums`` at the end of the run gives the same DEFs,
partition GDS, LEF and Liberty views as run 034 and as run 035's rebuild,
byte for byte. The top's GDS carries the date of its writing, and with the
dates zeroed it equals run 034's.

.. list-table::
   :header-rows: 1

   * - File
     - Run 034
     - Run 036
   * - ``usid_top/6_final.def``
     - 69de79cb705a4d2d
     - 69de79cb705a4d2d
   * - ``usid_pipe/route/route.def``
     - 883e2a582aec29f6
     - 883e2a582aec29f6
   * - ``usid_ecmp/route/route.def``
     - 6ecf0dc95452debb
     - 6ecf0dc95452debb
   * - ``usid_pipe/gds/usid_pipe.gds``
     - fcb7c9742e0bb4a9
     - fcb7c9742e0bb4a9
   * - ``usid_ecmp/gds/usid_ecmp.gds``
     - 67b9295cb6963384
     - 67b9295cb6963384
   * - ``usid_top/6_final.gds``, dates zeroed
     - 23bbb5e9698f7cd3
     - 23bbb5e9698f7cd3
   * - ECO's ``6_final.def``
     - 
     - 369d2aa879ffa8e5 (run 035's)

The ECO's plan, layout and figures equal run 035's: 283 cells removed, 332
added, none moved or resized, 883 nets rerouted.

.. list-table:: Release 1.2 against release 1.1, ps unless named
   :header-rows: 1

   * - Figure
     - Run 034 (1.1)
     - Run 036 (1.2)
   * - top setup, func SS
     - +32.2
     - +31.8
   * - top hold, func FF
     - +6.2
     - +6.4
   * - top setup, shift SS
     - +381.7
     - +377.8
   * - flat setup, SS
     - +31.3
     - +31.3
   * - flat hold, FF
     - +3.6
     - +3.5
   * - top's port registers against the block's mean, SS and FF
     - +6.5, -1.8
     - +6.7, -1.7
   * - widest port register from the block's mean
     - 10.1
     - 10.1
   * - top's cells after routing
     - 7,351
     - 7,400
   * - top's cell area, um2
     - 946.0
     - 950.5
   * - top's wire length, um
     - 81,206
     - 82,859
   * - top's clock slew at TT
     - 26.3
     - 26.3
   * - top grid's static drop
     - 1.18%
     - 1.18%
   * - block power at TT, mW
     - 274.4
     - 274.4

The partitions' figures are release 1.1's, since their layouts did not
change. The ECO's checks passed: scan shift simulation and the four-state
reset check on the ECO's top, and the patched testbench on release 1.1's
RTL, where only the ``saturate`` run fails::

   test=saturate: fail (BENCH FAIL saturate: 12 errors, after: ERROR cycle 16820 (14969.730 ns): counter 0x020: expected 65535 to 65535, seen 1; ...), expected fail
   expect_bench PASS

Hand-off
--------

``make eco-handoff-check-saturate HANDOFF_RUN=036`` ran afterwards in the
same checkout, at commit 6153a8c, whose hand-off targets take the top
from the ECO's build. It wrote the ECO's top's Liberty views and abstract,
gathered the hand-off and timed each level alone in the router's timer.
The eight partition cases read as in run 034:

::

   handoff: 60 files in build/eco/saturate/handoff.new, run 036
   PASS usid_top func SS: worst_setup 31.78 (sign-off 31.80), worst_hold 33.72 (sign-off 33.70), ...
   PASS usid_top func FF: worst_setup 158.06 (sign-off 158.07), worst_hold 6.45 (sign-off 6.43), ...
   FAIL usid_top shift SS: worst_setup 371.21 (sign-off 377.83), worst_hold 33.72 (sign-off 33.70), ...
   FAIL usid_top shift FF: worst_setup 640.69 (sign-off 643.82), worst_hold 6.45 (sign-off 6.43), ...
   standalone timing: 2 of 12 failed

As in release 1.1, the two misses are the top's shift-mode setup on the
crossings from ``u_ahb_slave.core_select`` into ``u_core_access.value``.
With the router timer's same-net switching model off they read 377.71 and
643.79 ps against sign-off's 377.83 and 643.82 ps (timed on a trial
hand-off of the same layout in the working checkout, with the check's
script preceded by that setting), so the misses are that timer's alone. The check keeps the timer's default and the
two cases stay listed.

Not run
-------

The partitions' second mutant draws were not repeated. The release 1.1
top's hand-off (``make handoff``) was not gathered again in this run.
