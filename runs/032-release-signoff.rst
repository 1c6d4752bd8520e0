032 Release 1.0 on the fixed summary
====================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of
commit 88e43e9, which differs from run 031's commit in the summary's
comparison of the verdict lines and in recorded figures only. It took
5,301 s. The DEFs of all three levels equal those of runs 030 and 031, so
every figure of run 031's record holds, and the hand-off of run 031
stands for this layout.

::

   make signoff summary (88e43e9)
     usid_pipe  SIGNOFF PASS usid_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_ecmp  SIGNOFF PASS usid_ecmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     usid_top   SIGNOFF PASS usid_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     layout_partitions  PASS
     layout_top         PASS
     scan_sim           PASS
     xprop              PASS
     check_targets      PASS
     flat_timing        PASS
       flat SS arrival usid_top: 7 port registers, mean 367.5 ps, from 366.7 to 370.1, worst 23.7 ps from the block mean 346.4, limit 30 PASS
   ...
   make signoff: PASS
