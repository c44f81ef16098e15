============================================
058: release 1.3 built and signed off, clean
============================================

``make signoff`` ran on a clean clone of commit b5096ec with an empty ``build/``. It built
the 1.0 layout and the 1.1, 1.2 and 1.3 ECOs from committed files, signed off the 1.0,
1.1, 1.2.1 and 1.3 configurations, compared the final DEFs of 1.0, 1.1 and 1.2 with those
released, proved the final 1.3 netlist equal to its RTL and ran the project's checks on the
final layout, in 2 h 14 min 17 s. The machine's used memory, read every 15 s, peaked at
28.2 GB during the sign-off runs and at 31.9 GB while ``make ci`` ran beside the build::

  PASS signoff-1.0 (1696 s): SIGNOFF PASS propus_bme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS signoff-1.1 (1489 s): SIGNOFF PASS propus_bme_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  PASS signoff-1.2.1 (1754 s): SIGNOFF PASS propus_bme_power: 31 passed; not applicable: antenna, rebuilt, levels
  PASS signoff-1.3 (1856 s): SIGNOFF PASS propus_bme_handshake: 31 passed; not applicable: antenna, rebuilt, levels
  PASS released-defs (1 s): build/power/layout/final.def: OK
  PASS eco-equivalence-1.3 (26 s): touch build/handshake/equivalence/passed
  PASS scan (6 s): all 12023 scan flops of the netlist are on the chains
  PASS reset (4 s)
  FAIL measurements (146 s): make[1]: *** [flow/handshake.mk:86: handshake-measure] Error 2
  PASS views (22 s): VIEWS PASS (tolerance 1 ps)
  9 passed, 1 failed

The lock check found no locked limits beside the clone when the 1.0 and 1.1 runs started,
so it was not applicable in those two. They were made available before the 1.2.1 run,
which compared them, as did the 1.3 run. ``signoff run --only lock`` of the 1.0 and 1.1
configurations on the same clone, each with its own output folder, then passed (3 of 3
and 2 of 2 items). Every other check of the four runs ran in full.

The 1.3 configuration passed every check, the record check included (30 of 30 figures
within 2% of run 057's rows). Its goals::

  cells_moved 0 (at most 0)     cells_resized 0 (at most 0)    cells_removed 0 (at most 0)
  cells_added 2 (at most 2)     nets_rerouted 5 (at most 50)   power_mw 106.31 (at most 108)
  bench_steady_start_ns 964.9 (963.99 to 965.81)   bench_steady_end_ns 2622.9 (2622 to 2623.8)
  die_area_um2 50192 (at most 50200)   bench_cycles_per_block 96   bench_latency_cycles 109

and its main figures::

  power 106.31 mW at the block rate, of it 60.16 mW SRAMs (estimate)
  drop/VDD 1.87 %, drop/VSS 2.43 %
  setup/func/SS 0.024256 ns, hold/func/FF 0.002806 ns
  synthesized cells 46,464, placed cells 54,606, cell area 8,983.4 um2

The final DEFs are byte for byte those released, and the 1.3 DEF is that of run 057::

  build/layout/final.def: OK             (1.0, md5 061e754b...)
  build/eco/layout/final.def: OK         (1.1, md5 56584eda...)
  build/power/layout/final.def: OK       (1.2, md5 61f31557...)
  build/handshake/layout/final.def       (1.3, md5 f8697d8d..., as in run 057)

The 1.0 and 1.1 configurations judge the whole run's average as released, 116.35 and
116.37 mW, and the 1.2.1 configuration the block rate, 106.31 mW. The measurements fail on
requirement 7 alone, as in every release::

  pass: starting utilization 48.00% (cells 7388.3 um2 and SRAMs 15561.0 um2 over 47812.0 um2 of core)
  pass: SLVT 4.2% of instances, limit 35.0%
  FAIL: capacitance within 10% on 63.8% of nets, below 90.0%, worst-end slack up to 30.7 ps from extraction, over 20.0 ps
  pass: every stage margin keeps the rule

The views' check read the 1.3 database in func and capture at every corner; its capture
lines end::

  capture tt: 479 pins, 477 Liberty ports, 944 of 944 port checks agree (largest difference -0.31 ps, refined_vector[10] core_clk setup), 0 mismatches
  capture ff: 479 pins, 477 Liberty ports, 944 of 944 port checks agree (largest difference -0.34 ps, scan_out[0] core_clk setup), 0 mismatches

``make ci`` ran through ``.ci/run`` with an empty HOME on another clean clone beside the
first 26 minutes of the build, on commit 16648b9, which changes only the interface's text
after b5096ec. It passed 15 of 15 checks in 26 min 8 s.
