=============================================
049: release 1.2 built and signed off, clean
=============================================

``make signoff`` ran on a clean clone of commit b784177 with an empty ``build/``. It
built the 1.0 layout, the 1.1 ECO and the 1.2 ECO from committed files, signed off all
three configurations, compared the final DEFs of 1.0 and 1.1 with those released, and ran
the project's checks on 1.2, in 6,748 s::

  PASS signoff-1.0 (1567 s): SIGNOFF PASS propus_bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS signoff-1.1 (1781 s): SIGNOFF PASS propus_bme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS signoff-1.2 (2536 s): SIGNOFF PASS propus_bme_power: 31 passed; not applicable: antenna, rebuilt, levels
  PASS released-defs (0 s): build/eco/layout/final.def: OK
  PASS scan (5 s): all 12023 scan flops of the netlist are on the chains
  PASS reset (4 s)
  FAIL measurements (160 s): make[1]: *** [flow/power.mk:135: power-measure] Error 2
  PASS views (23 s): VIEWS PASS (tolerance 1 ps)
  7 passed, 1 failed

The 1.2 configuration passed every check, the record check included, so every main figure
lies within 2% of the rows that run 047 wrote. Its goals::

  cells_moved 0 (at most 0)       cells_resized 0 (at most 0)      cells_added 40 (at most 40)
  cells_removed 10 (at most 10)   nets_rerouted 434 (at most 500)  power_mw 92.856 (at most 95)

and its main figures::

  setup/func/SS 0.024256 ns, u_pe_array.g_row[5].previous_row[112] to u_adder_tree.g_column[14].pair_register[25]
  hold/func/FF 0.002806 ns, u_config_core.weight[228] to u_config_core.weight[196]/SI (the same in shift and capture)
  setup/shift/SS 3.6867 ns, setup/capture/SS 3.3304 ns
  drop/VDD 1.6913 %, drop/VSS 2.199 %
  coverage 523 of 523 lines, 148 of 148 branches; mutants 30 of 30, 20 of 20; faults 4 of 4

The final DEFs of 1.0 and 1.1 are byte for byte those released (md5 061e754b... and
56584eda...), and the 1.2 final DEF is byte for byte that of the working tree (md5
61f31557...). The measurements fail on requirement 7 alone, as in releases 1.0 and 1.1::

  pass: starting utilization 48.00% (cells 7388.3 um2 and SRAMs 15561.0 um2 over 47812.0 um2 of core)
  pass: SLVT 4.2% of instances, limit 35.0%
  FAIL: capacitance within 10% on 63.8% of nets, below 90.0%, worst-end slack up to 30.7 ps from extraction, over 20.0 ps
  pass: every stage margin keeps the rule

A first clean build, of commit 160483f, stopped short of the 1.2 sign-off: a clean ``make``
did not build the 1.2 synthesized netlist, which sign-off reads as ``files.synth``, and a
release check started beside it failed on the missing file. Commit b784177 makes the final
1.2 layout depend on it, and this run is of that commit. ``make ci`` passed on a clean clone
of 160483f (13 passed, 0 failed, 1,200 s), whose difference from b784177 is that one
dependency.
