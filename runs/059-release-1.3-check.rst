===================================
059: release check of release 1.3
===================================

``signoff run signoff/propus_bme_handshake.toml --release`` ran alone on the build of run
058 (commit b5096ec), with its own output folder, in 33 min 57 s. The machine's used
memory, read every 15 s, peaked at 27.1 GB. The release bars hold open items as failures,
so this run passes only with nothing open::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 495 s
  PASS  bench        16 of 16 items passed, 399 s
  PASS  crossings    11 of 11 items passed, 330 s
  PASS  slack        69 of 69 items passed, 450 s
  PASS  power        4 of 4 items passed, 1242 s
  PASS  ir           2 of 2 items passed, 1521 s
  PASS  exceptions   3 of 3 items passed, 1680 s
  PASS  drc          3 of 3 items passed, 1726 s
  PASS  goals        13 of 13 items passed, 0 s
  PASS  faults       5 of 5 items passed, 298 s
  PASS  record       30 of 30 items passed, 0 s
  figures: ... power_mw=106.31 ... setup_slack_ns=0.024256 hold_slack_ns=0.002806 ...
  SIGNOFF PASS propus_bme_handshake: 31 passed; not applicable: antenna, rebuilt, levels

The excerpt shows twelve of the 31 checks; the other 19 passed as well, and its report
lists no check as not run. Its figures equal those of runs 057 and 058. The requirement 7
rows of ``signoff/pending`` are the project's own, so the release bars leave them to the
measurements, which still fail on them (run 058).
