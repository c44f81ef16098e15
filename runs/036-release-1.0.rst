=====================================
036: release 1.0 build and its check
=====================================

Run 036 repeats runs 034 and 035 on commit 0939838, which carries the README's release
section (release 1.0, named by this hash; the tag ``v1.0`` made then does not travel with
the branch). A fresh clone was built and checked by ``make signoff``
(15 minutes 55 seconds), and ``signoff run signoff/propus_bme.toml --release`` ran on the
same build (13 minutes 10 seconds)::

  PASS signoff (714 s): SIGNOFF PASS propus_bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS scan (3 s): all 12026 scan flops of the netlist are on the chains
  PASS reset (2 s)
  FAIL measurements (62 s): make[1]: *** [flow/measure.mk:92: correlation] Error 1
  PASS views (14 s): VIEWS PASS (tolerance 1 ps)
  4 passed, 1 failed

  figures: bench_cycles_per_block=96 bench_latency_cycles=109 synth_cells=46583 die_area_um2=50192 core_area_um2=47812 cell_area_um2=8968.3 wire_length_um=6.0284e+05 power_mw=116.35 period_ns=0.909 setup_slack_ns=0.024104 hold_slack_ns=0.007346 timed_endpoints=92758 exceptions=19 excepted_endpoints=26904 max_delays_ns=10.909 multicycles=3
  SIGNOFF PASS propus_bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release check listed nothing as open. The final DEF is byte for byte that of runs 032
and 034, and every figure equals the README's (the table of run 034 holds for this run
too). The measurements fail on requirement 7 alone, with the same figures::

  FAIL: capacitance within 10% on 64.0% of nets, below 90.0%, worst-end slack up to 31.0 ps from extraction, over 20.0 ps
  pass: every stage margin keeps the rule

Version 1.0 is therefore released from this commit without being signed off.
