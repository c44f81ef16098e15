=====================================
054: release check of release 1.2.1
=====================================

``signoff run signoff/propus_bme_power.toml --release`` ran alone on the build of run 053
(commit bb24342), with its own output folder, in 27 min 58 s at up to 10.4 GB. The release
bars hold open items as failures, so this run passes only with nothing open::

  PASS  frozen       7 of 7 items passed, 426 s
  PASS  power        4 of 4 items passed, 995 s
  PASS  ir           2 of 2 items passed, 1300 s
  PASS  slack        69 of 69 items passed, 393 s
  PASS  drc          3 of 3 items passed, 1431 s
  PASS  goals        13 of 13 items passed, 0 s
  PASS  faults       4 of 4 items passed, 233 s
  PASS  record       30 of 30 items passed, 0 s
  figures: ... power_mw=106.31 ... setup_slack_ns=0.024256 hold_slack_ns=0.002806 ...
  SIGNOFF PASS propus_bme_power: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal those of runs 052 and 053. The requirement 7 rows of ``signoff/pending``
are the project's own, so the release bars leave them to the measurements, which still fail
on them (run 053).
