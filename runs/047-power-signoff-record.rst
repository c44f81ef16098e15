=========================================================
047: whole sign-off of the release 1.2 ECO, with --record
=========================================================

The first ECO layout of release 1.2 at commit 6fdea01 (ten gates, 23 delay cells, ten leaf
buffers removed) was signed off with ``signoff run signoff/propus_bme_power.toml --record``.
Every check passed, and the run wrote the configuration's rows into ``runs/signoff.csv``::

  PASS  equiv        6 of 6 items passed, 466 s
  PASS  slack        69 of 69 items passed, 565 s
  PASS  frozen       7 of 7 items passed, 669 s
        note: placement: frozen.except allows 10 changes
        note: clock_tree: frozen.except allows 30 changes
  PASS  power        4 of 4 items passed, 1265 s
  PASS  gatesim      24 of 24 items passed, 1376 s
  PASS  rtl          7 of 7 items passed, 1468 s
  PASS  clocks       24 of 24 items passed, 2131 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       2 of 2 items passed, 282 s
  figures: ... power_mw=92.853 period_ns=0.909 setup_slack_ns=0.024129 hold_slack_ns=0.00239 ...
  SIGNOFF PASS propus_bme_power: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals, each set before the run::

  cells_moved pass 0 (at most 0)          cells_resized pass 0 (at most 0)
  cells_added pass 33 (at most 40)        cells_removed pass 10 (at most 10)
  nets_rerouted pass 402 (at most 500)    power_mw pass 92.853 (at most 95)

The workload draws 92.85 mW against 116.37 mW on 1.1 (runs 042 and 045), 23.5 mW less, as
``flow/power/breakdown.py`` reads this run::

  group                        cells  internal switching   leakage     fixed     total   share
  SRAM fixed share                10     0.000     0.000     0.000    50.000    50.000   53.8%
  SRAM clock pins                 10     6.533     0.000     0.000     0.000     6.533    7.0%
  SRAM other pins, leakage        10     0.070     0.175     1.289     0.000     1.535    1.7%
  clock tree                     678     1.631     2.931     0.002     0.000     4.564    4.9%
  clock gates                     86     0.298     0.405     0.005     0.000     0.708    0.8%
  registers                    12030    12.285     2.288     0.035     0.000    14.607   15.7%
  combinational logic          41803     4.485    10.386     0.035     0.000    14.907   16.1%
  total                       167778    25.302    16.185     1.366    50.000    92.853  100.0%

Each SRAM clock pin now toggles in 0.215 to 0.228 of the cycles, exactly its chip enable's
duty, so the clock pins take 6.53 mW rather than 29.59 mW. The ten gates add 0.05 mW, the
leaf buffers that they replace took 0.18 mW, and the read-data nets no longer switch in
cycles without an access. The drop is 1.69% on VDD and 2.20% on VSS.

One figure got worse. Sign-off reads the worst hold at FF on an SRAM write-data pin of bank
0.4, 2.39 ps, which the trial had kept at 5.6 ps on the project's extraction, and the 1.1
block's worst was 2.81 ps. Seven SRAM inputs read under 5 ps::

  2.390 g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[3]
  2.617 g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[151]
  3.615 g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[19]
  3.773 g_group[1].g_bank[4].u_bank.u_sram.u_macro/wd_in[194]
  3.776 g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[94]
  4.641 g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[229]
  4.872 g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[194]

These pins take a delay cell each in the final ECO (run 048). The clock check's slew item
reads the register clock pins only (12,030 pins, worst 53.9 ps at TT), so the SRAM clock
pins' slews come from the project's own timing of the ECO database (run 048).
