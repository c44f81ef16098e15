=====================================
039: synchronizer clears on extraction
=====================================

Run 039 checks slack and frozen on commit 871df4e, where the clears stage follows the
routing stage and reads its extraction. That read the core synchronizer's removal at
-26.4 ps at SS, where sign-off had read -26.2 ps, and put four delay cells ahead of each of
its clears and three ahead of each of the register side's. After routing them the stage
read +25.7 ps at the worst clear::

  PASS  frozen       7 of 7 items passed, 336 s
  PASS  slack        69 of 69 items passed, 624 s
  figures: period_ns=0.909 setup_slack_ns=0.024095 hold_slack_ns=0.003739

The frozen check counted 160 cells added, 58 removed, none moved or resized, and 328 nets
routed again, which set the first goals of the configuration.
