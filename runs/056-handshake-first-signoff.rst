==================================================
056: release 1.3, first whole sign-off, one fail
==================================================

``signoff run signoff/propus_bme_handshake.toml --record`` ran on the working build of
commit b6cdebd, whose final 1.3 database is the ECO of ``flow/handshake/eco.tcl`` on a
1.2 final database whose DEF is byte for byte the released one (md5 61f31557). It took 30 min 38 s and 10.5 GB at
most::

  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  crossings    11 of 11 items passed
  PASS  frozen       6 of 6 items passed
  PASS  slack        69 of 69 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  FAIL  exceptions   2 of 3 items passed
    fail paths: 1 of 15 exceptions match no path in any mode: set_max_delay at
    build/handshake/src/constraints/propus_bme.common.sdc:147
  PASS  goals        13 of 13 items passed
  PASS  faults       5 of 5 items passed
  SIGNOFF FAIL propus_bme_handshake (not signed off): 29 passed; failed: exceptions

The failing exception is the bound that the first design patch added, one ``core_clk``
period from ``reg_rst_n`` to the request synchronizer's first stage. The pin reaches the
gate only through the register reset stage's clear and QN, and the timer follows no clear
arc, so no timed path matches it. A scratch session on the same layout showed it: with
clear arcs left out, ``report_checks -from reg_rst_n -through eco_request_open/Y`` finds no
path, and with ``sta_preset_clear_arcs_enabled`` set it finds the path with 347 ps of
arrival from the pin at SS (input buffer, a slew buffer and a 1.1 delay cell ahead of the
clear, the clear to QN in 156 ps, the inverter and the gate). The bound is dropped, and the
plan gives the margin in its place (Propus-BME plan, Configuration handshake). The records
of this run's figures were discarded.

Everything else passed. The timing, power and drop figures equal those of the 1.2.1
sign-off (run 052) to the reported digits: setup +24.3 ps at SS, hold +2.8 ps at FF,
106.31 mW at the block rate and a drop of 2.43% (17.0 mV) on VSS. Sign-off counted 54,606
placed cells. The goals read 0 cells moved,
resized or removed, 2 added and 5 nets routed again, the ECO's own count. Synthesis of
the 1.3 RTL gave 46,464 cells, against 46,601 for 1.2, since the RTL changed and the whole
design was mapped again. The final netlist is the 1.2 netlist with two cells, and sign-off's
equiv and rtl checks prove it equal to the 1.3 synthesis and RTL.

The new reset crossing entry passed in a ``--only crossings`` run before this one. Without
it the same check had failed on one unlisted crossing, ``u_reg_reset_sync.second_stage_n``
(reg_clk) to ``u_request_sync.first_stage`` (core_clk), which the gate brings.
