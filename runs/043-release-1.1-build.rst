===========================================
043: release 1.1 build from a clean clone
===========================================

Run 043 is ``make signoff`` on a fresh clone of commit 619215e, which carries the README's
release 1.1 section, with an empty build folder. It built the 1.0 layout, applied the
patches, synthesized the patched RTL, ran the ECO stages and wrote the views, then ran both
whole sign-off runs and the project's checks on the ECO (72 minutes, of which a release
check that ran beside it for a while and was killed for memory cost some)::

  PASS signoff-1.0 (1604 s): SIGNOFF PASS propus_bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS signoff-1.1 (2111 s): SIGNOFF PASS propus_bme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS scan (5 s): all 12023 scan flops of the netlist are on the chains
  PASS reset (3 s)
  FAIL measurements (120 s): make[1]: *** [flow/eco.mk:109: eco-measure] Error 2
  PASS views (19 s): VIEWS PASS (tolerance 1 ps)
  5 passed, 1 failed

Both configurations passed every check, the record check of each included, so every main
figure lies within 2% of ``runs/signoff.csv``. The final DEF of 1.0 and the ECO's final DEF
are byte for byte those of the working tree (md5 061e754b... and 56584eda...), and the
ECO's figures equal run 042's. The measurements fail on requirement 7 alone, as in run 042::

  FAIL: capacitance within 10% on 63.5% of nets, below 90.0%, worst-end slack up to 31.4 ps from extraction, over 20.0 ps
  pass: every stage margin keeps the rule
