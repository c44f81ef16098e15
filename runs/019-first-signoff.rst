================================
019: first whole sign-off run
================================

Run 019 is the first whole sign-off run, in both modes and at the SS, TT and FF corners,
on the layout that ``make views`` built at commit be69a54 (run 016's flow on the clock
tree of the renamed nets). It took 18 minutes with ``-j 8``. The verdict was FAIL, with
23 checks passing and six failing::

  PASS  drc          3 of 3 items passed, 1099 s
        note: 55342 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 223 s
  PASS  gatesim      24 of 24 items passed, 904 s
  PASS  mutants      2 of 2 items passed, 1084 s
  FAIL  slack        40 of 42 items passed, 337 s
        fail hold/func/FF: -0.006415 ns (at least 0), scan_in[1] to u_compare.cost[7]$_DFF_P_/SI; 3 of 38561 endpoints miss
  FAIL  ir           0 of 2 items passed, 678 s
        fail drop/VDD: 4.2034 % (at most 3), 29.4 mV at g_group[1].g_bank[4].u_bank.u_sram.u_macro
        fail drop/VSS: 4.8601 % (at most 3), 34 mV at g_group[1].g_bank[2].u_bank.u_sram.u_macro
  FAIL  electrical   12 of 13 items passed, 334 s
        fail port_buffers: 70 ports meet logic with no buffer or pad between: config_ack, config_addr[0], ...

``structure`` failed on the four write-data bits that no register holds, and ``crossings``
on 671 crossings with no entry. Both were configuration, and both pass after it (a run of
those two checks alone on the same layout). ``record`` failed because no run had been
recorded yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - 11.4 / 94.3 / 135.2 ps
   * - Hold slack, func, SS / TT / FF
     - 6.3 / 1.2 / -6.4 ps
   * - Setup slack, shift, SS
     - 4,024 ps
   * - Power, workload run (SRAMs 5 mW each)
     - 116.0 mW, of which 81.3 mW in the SRAMs
   * - Static drop, worst rail
     - 4.86% (34.0 mV)
   * - Die / core
     - 441.6 x 113.7 um / 437.2 x 109.4 um
   * - Placed cells, cell area, utilization
     - 53,218, 8,921 um2, 51.5%
   * - Wire length, vias
     - 595,076 um, 632,028
   * - Router violations, DRC violations
     - 0, 0
   * - Lines, branches covered
     - 100%, 99.3%
   * - Mutants caught, all / control
     - 100% / 100%

The hold miss sits on the heads of the scan chains, where the flow's own reading loads
both corners and is about 7 ps kinder than sign-off (run 016). The drop is highest under
the next-frame SRAMs, which the ten M9 pin shapes feed from far away. The port buffers
were never inserted by the flow. These three go to the layout stages next. Power and drop
rest on the SRAMs' estimated 5 mW each, since their models carry no power.
