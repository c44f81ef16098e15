=====================================================
052: release 1.2.1 configuration signed off, recorded
=====================================================

``signoff run signoff/propus_bme_power.toml --record`` ran on the working build of commit
fbb5e30, whose 1.2 final DEF is byte for byte that of run 049, with power and drop read
over the workload run's steady part. It took 35 min 50 s and 12.3 GB at most, beside the
two half-window probes of run 051::

  PASS  bench        16 of 16 items passed, 550 s
  PASS  slack        69 of 69 items passed, 672 s
  PASS  power        4 of 4 items passed, 1698 s
    note: activity is counted from 964.903 to 2622.92 ns of the run's 2995.16
  PASS  ir           2 of 2 items passed, 1885 s
  PASS  goals        13 of 13 items passed, 0 s
  PASS  faults       4 of 4 items passed, 243 s
  N/A   record       28 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS propus_bme_power: 30 passed; not applicable: antenna, rebuilt, levels, record

Its goals::

  cells_moved 0 (at most 0)       cells_resized 0 (at most 0)      cells_added 40 (at most 40)
  cells_removed 10 (at most 10)   nets_rerouted 434 (at most 500)  power_mw 106.31 (at most 108)
  bench_steady_start_ns 964.9 (963.99 to 965.81)   bench_steady_end_ns 2622.9 (2622 to 2623.8)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 049, whole run
     - Run 052, block rate
   * - Power
     - 92.86 mW
     - 106.31 mW
   * - SRAMs' share
     - 58.07 mW
     - 60.16 mW
   * - Window
     - 2,995.2 ns
     - 1,658.0 ns
   * - Drop, VDD
     - 1.69% (11.8 mV)
     - 1.87% (13.1 mV)
   * - Drop, VSS
     - 2.20% (15.4 mV)
     - 2.43% (17.0 mV)
   * - Setup at SS, hold at FF
     - +24.3 ps, +2.8 ps
     - +24.3 ps, +2.8 ps

Only power and drop moved. Both rails stay under the specification's 3%, so nothing new
goes into ``signoff/pending``. The rows of ``runs/signoff.csv`` for ``propus_bme_power`` are
this run's, so the record check of a later run compares against the block rate.
