===================================
050: release check of release 1.2
===================================

``signoff run signoff/propus_bme_power.toml --release -j 2`` ran on the build of run 049
(commit b784177), beside it, with its own output folder. The release bars hold open items
as failures, so this run passes only with nothing open::

  PASS  frozen       7 of 7 items passed, 261 s
  PASS  equiv        6 of 6 items passed, 655 s
  PASS  power        4 of 4 items passed, 2968 s
  PASS  slack        69 of 69 items passed, 5310 s
  PASS  exceptions   3 of 3 items passed, 8081 s
  PASS  clocks       24 of 24 items passed, 8082 s
  PASS  drc          3 of 3 items passed, 9651 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       4 of 4 items passed, 576 s
  PASS  record       28 of 28 items passed, 0 s
  figures: ... power_mw=92.856 period_ns=0.909 setup_slack_ns=0.024256 hold_slack_ns=0.002806 ...
  SIGNOFF PASS propus_bme_power: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal those of run 049. It took about 2 h 50 min on two cores, because it ran
beside the three sign-off runs of run 049, and a first start of it on the build of commit
160483f failed at once on the missing synthesized netlist (run 049). The requirement 7 rows
of ``signoff/pending`` are the project's own, so the release bars leave them to the
measurements, which still fail on them.
