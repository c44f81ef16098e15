==========================================
051: steady part of the workload run
==========================================

The 1.2.1 bench patch has the workload run print the edges that take its fifth and its
last vector. ``make power-bench`` and ``make power-bench-verilator`` on a copy of the
patched sources (commit 456bf65) printed the same times in both simulators::

  FIGURE cycles_per_block 96
  FIGURE latency_cycles 109
  FIGURE steady_start_ns 964.903
  FIGURE steady_end_ns 2622.919

That is 1,824 cycles, 19 blocks at 96 cycles each. Run 048 had taken 965.4 to 2,623.4 ns,
the fifth and last acceptances counted as cycle number times the period, half a cycle
later than the edges themselves. The bank duty figures differ between the two simulators
(762 and 760 enabled cycles on bank 0.0), because their random vectors differ, but the
times do not.

``signoff run signoff/propus_bme_power.toml --only bench,power,ir,goals`` on the working
build, with the window configured, read the block rate::

  pass total: 106.3 mW on the run test=workload, mode func, corner TT
  note: activity is counted from 964.903 to 2622.92 ns of the run's 2995.16
  pass power_mw: 106.31 (at most 108)
  pass bench_steady_start_ns/min: 964.9 (at least 963.99)
  pass bench_steady_end_ns/max: 2622.9 (at most 2623.8)
  figures: ... workload_ns=1658 workload_energy_nj=176.26 ir_drop_pct=2.4307 ir_drop_mv=17.015

The drop was 1.87% (13.1 mV) on VDD and 2.43% (17.0 mV) on VSS, worst at x = 224.6 and
223.6 um in the top row of the center channel, the places of the whole-run figures.
Goals on layout figures reported no figure, since the run left their checks out.

Two copies of the configuration read the window's first nine blocks (964.903 to
1,750.279 ns) and its last ten (1,750.279 to 2,622.919 ns) with ``--only power``:

.. list-table::
   :header-rows: 1

   * - Window
     - Power
   * - Blocks 5 to 24 (the configured window)
     - 106.31 mW
   * - Blocks 5 to 14
     - 106.1 mW
   * - Blocks 14 to 24
     - 106.5 mW

The halves lie within 0.2% of the whole, so the window is long enough and the workload
was not lengthened.

A copy of the configuration with ``from_ns`` moved 1 ns later, to 965.903, and its goal
moved with it, failed the goal on the bench's figure (``--only bench,frozen,power,goals``);
every other goal that the run measured passed::

  fail bench_steady_start_ns/min: 964.9 (at least 964.99)
  pass bench_steady_start_ns/max: 964.9 (at most 966.81)
  SIGNOFF FAIL moved_start (not signed off): 3 passed; failed: goals

The bench's new check, that every block in the window comes exactly 96 cycles after the one
before, was tried on a scratch copy of the bench that holds the eleventh vector until 100
cycles after the tenth was taken, in Verilator. The older rule of the run allows up to 106
cycles, and only the new check failed (blocks count from 0)::

  ERROR at 2999.700 ns: block 10 of the steady part taken 101 cycles after the one before, not 96
  FIGURE steady_start_ns 964.903
  FIGURE steady_end_ns 2627.464
  BENCH FAIL (1 errors)

A first try with the window starting at the first vector did not make the check fail,
because the port takes a vector every 96 cycles from the first one on. The first blocks are
left out for the pipeline's sake (Propus-BME plan, Release 1.2.1 power at the block rate),
not because their spacing differs, so the check does not guard the start of the window.
A second try held the eleventh vector for 5 cycles, which the bench's early offer absorbs,
so it passed as well.
