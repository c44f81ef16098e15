=================================================
041: the 1.0 configuration on the rebuilt database
=================================================

Run 041 is a whole sign-off run of release 1.0's configuration, ``signoff/propus_bme.toml``,
on a 1.0 database that ``make`` rebuilt on a new machine from the committed flow, whose 1.0
RTL, testbench, model, constraints and scripts the 1.1 work left as they were. It passed
every check, and every recorded figure equals that of run 033::

  PASS  record       18 of 18 items passed, 0 s
  figures: bench_cycles_per_block=96 bench_latency_cycles=109 synth_cells=46583 die_area_um2=50192 ...
           power_mw=116.35 period_ns=0.909 setup_slack_ns=0.024104 hold_slack_ns=0.007346 ... multicycles=3
  SIGNOFF PASS propus_bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figure ``multicycles=3`` is the three two-cycle path groups of the test modes that
release 1.1 removes.
