=============================================
038: synchronizer clears on placement estimates
=============================================

Run 038 is the second sign-off run of the 1.1 configuration, on commit 93c33c4. The ECO
now put delay cells ahead of the synchronizer clears until their removal in capture had
25 ps of margin on the placement estimate, ten cells in all. Frozen passed with the
removed cells listed. Removal at SS passed, but not at TT and FF::

  FAIL  slack        65 of 69 items passed, 860 s
        fail removal/shift/FF: -0.007316 ns (at least 0), core_rst_n to u_core_reset_sync.first_stage_n$_DFF_PN0_/RESETN; 2 of 6 endpoints miss
  ERROR routing      5 of 6 items passed, 831 s
        error rules: openroad exited with -9

The estimate had read the core synchronizer's removal at -14.7 ps where extraction gives
-26.4 ps, because it estimates the clock wires too. The clears stage therefore moved
after the routing stage, where it reads the route's extraction, and it counts the delay
cells by the route's hold step (run 039). The routing check was killed for memory while
the testbench's mutant runs shared the machine, and passed in run 040.
