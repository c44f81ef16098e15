=====================================
034: release build from a clean clone
=====================================

Run 034 is ``make signoff`` in a fresh clone of commit 74a4373, with an empty build
folder. It synthesized, laid out and finished the block, wrote every view, and then ran
the whole sign-off and the project's own scripts. It took 14 minutes 51 seconds with four
threads a stage. The synthesized netlist and the final DEF are byte for byte those of
run 032, and every sign-off figure equals run 033's, so ``record`` passed::

  PASS signoff (648 s): SIGNOFF PASS propus_bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS scan (2 s): all 12026 scan flops of the netlist are on the chains
  PASS reset (1 s)
  FAIL measurements (57 s): make[1]: *** [flow/measure.mk:92: correlation] Error 1
  PASS views (8 s): VIEWS PASS (tolerance 1 ps)
  failed: measurements
  4 passed, 1 failed

The sign-off run passed all 29 checks that apply, ``lock`` and ``record`` among them.
The measurements failed on requirement 7 alone, as on the layout of run 032::

  pass: starting utilization 48.00% (cells 7388.3 um2 and SRAMs 15561.0 um2 over 47812.0 um2 of core)
  pass: SLVT 4.2% of instances, limit 35.0%
  FAIL: capacitance within 10% on 64.0% of nets, below 90.0%, worst-end slack up to 31.0 ps from extraction, over 20.0 ps
  pass: every stage margin keeps the rule

.. list-table:: The README's figures against this run
   :header-rows: 1

   * - Figure
     - README (runs 032 and 033)
     - Run 034
   * - Setup slack, func, SS
     - +24.1 ps
     - +24.1 ps
   * - Hold slack, FF, every mode
     - +7.3 ps
     - +7.3 ps
   * - Power, workload
     - 116.4 mW
     - 116.35 mW
   * - Cells, synthesized
     - 46,583
     - 46,583
   * - Die area
     - 50,191.9 um2
     - 50,192 um2
   * - Throughput, latency
     - 96, 109 cycles
     - 96, 109 cycles
   * - Nets within 10%, worst 500 ends over 20 ps
     - 64.0%, 10 (worst 31.0 ps)
     - 64.0%, 10 (worst 31.0 ps)
   * - Stage margins
     - hold
     - hold
   * - Views' read-back check
     - pass
     - pass

The scan shift simulation checked every chain (chain 7: 306 flops, 13,524 shifts, no
mismatch). The block is therefore not signed off: the sign-off command passes, and one of
the project's own scripts fails on the open requirement 7.
