=====================================
035: the release check of the command
=====================================

Run 035 is ``signoff run signoff/propus_bme.toml --release`` on the build of run 034, in
the same clone of commit 74a4373. It took 12 minutes 49 seconds. As printed::

  PASS  record       18 of 18 items passed, 0 s
  figures: bench_cycles_per_block=96 bench_latency_cycles=109 synth_cells=46583 die_area_um2=50192 core_area_um2=47812 cell_area_um2=8968.3 wire_length_um=6.0284e+05 power_mw=116.35 period_ns=0.909 setup_slack_ns=0.024104 hold_slack_ns=0.007346 timed_endpoints=92758 exceptions=19 excepted_endpoints=26904 max_delays_ns=10.909 multicycles=3
  SIGNOFF PASS propus_bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command lists nothing as open. Its report gives the verdict PASS with the release
bars applied and no check left out. The two rows of ``signoff/pending`` carry the
project's own keys for requirement 7, which the command does not judge, so the release
check passes while the project's measurements still fail on them (run 034). The block is
therefore released as version 1.0 without being signed off.

The command again notes the four multicycle lines of the test modes as in need of the
project's proof. The plan gives it under Clocks, resets and test modes, and it rests on
the tester rule stated there.
