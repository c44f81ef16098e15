===============================================
053: release 1.2.1 built and signed off, clean
===============================================

``make signoff`` ran on a clean clone of commit bb24342 with an empty ``build/``. It built
the 1.0 layout, the 1.1 ECO and the 1.2 ECO from committed files, signed off the 1.0, 1.1
and 1.2.1 configurations, compared the final DEFs of 1.0, 1.1 and 1.2 with those released,
and ran the project's checks on the final layout, in 1 h 35 min 45 s at up to 11.7 GB.
``make ci`` ran on another clean clone of the same commit beside it for the first 16 min::

  PASS signoff-1.0 (1578 s): SIGNOFF PASS propus_bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS signoff-1.1 (1566 s): SIGNOFF PASS propus_bme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS signoff-1.2.1 (1810 s): SIGNOFF PASS propus_bme_power: 31 passed; not applicable: antenna, rebuilt, levels
  PASS released-defs (1 s): build/power/layout/final.def: OK
  PASS scan (5 s): all 12023 scan flops of the netlist are on the chains
  PASS reset (4 s)
  FAIL measurements (152 s): make[1]: *** [flow/power.mk:136: power-measure] Error 2
  PASS views (20 s): VIEWS PASS (tolerance 1 ps)
  7 passed, 1 failed

The 1.2.1 configuration passed every check, the record check included (30 of 30 figures
within 2% of run 052's rows). Its goals::

  cells_moved 0 (at most 0)       cells_resized 0 (at most 0)      cells_added 40 (at most 40)
  cells_removed 10 (at most 10)   nets_rerouted 434 (at most 500)  power_mw 106.31 (at most 108)
  bench_steady_start_ns 964.9 (963.99 to 965.81)   bench_steady_end_ns 2622.9 (2622 to 2623.8)
  die_area_um2 50192 (at most 50200)   bench_cycles_per_block 96   bench_latency_cycles 109

and its main figures::

  power 106.31 mW over 964.903 to 2622.92 ns, of it 60.16 mW SRAMs (estimate)
  drop/VDD 1.87 %, drop/VSS 2.43 %
  setup/func/SS 0.024256 ns, hold/func/FF 0.002806 ns

The final DEFs are byte for byte those released::

  build/layout/final.def: OK         (1.0, md5 061e754b...)
  build/eco/layout/final.def: OK     (1.1, md5 56584eda...)
  build/power/layout/final.def: OK   (1.2, md5 61f31557...)

The 1.0 and 1.1 configurations judge the whole run's average as released, 116.35 and
116.37 mW. The measurements fail on requirement 7 alone, as in every release::

  pass: starting utilization 48.00% (cells 7388.3 um2 and SRAMs 15561.0 um2 over 47812.0 um2 of core)
  pass: SLVT 4.2% of instances, limit 35.0%
  FAIL: capacitance within 10% on 63.8% of nets, below 90.0%, worst-end slack up to 30.7 ps from extraction, over 20.0 ps
  pass: every stage margin keeps the rule

``make ci`` on the clean clone of bb24342, with an empty HOME through ``.ci/run``, passed
13 of 13 checks in 16 min 23 s.
