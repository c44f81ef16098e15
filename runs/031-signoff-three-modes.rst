========================================
031: first whole sign-off in three modes
========================================

Run 031 is a whole sign-off run on the layout of run 030, in func, shift and capture at
SS, TT and FF. Slack passed in every mode and corner (57 items), with setup +24.0 ps at SS
in func and hold +3.8 ps at FF in all three modes. Three checks failed::

  FAIL  electrical   1 of 19 items passed, 176 s
        fail slew/func/SS: 2 pins over; worst hold9470/Y 0.7743 ns (at most 0.32), hold9469/Y 0.7224 ns (at most 0.32)
        fail capacitance/func/SS: 2 pins over; worst hold9470/Y 33.16 fF (at most 23.04), hold9469/Y 30.98 fF (at most 23.04)
  PASS  slack        57 of 57 items passed, 187 s
  FAIL  crossings    8 of 9 items passed, 233 s
        fail unlisted/capture: 4 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
        u_core_reset_sync.second_stage_n (core_clk), reg_rst_n (asynchronous) to u_reg_reset_sync.second_stage_n (reg_clk)
  FAIL  record       13 of 17 items passed, 0 s
  SIGNOFF FAIL propus_bme (not signed off): 26 passed; failed: crossings, electrical, record

Causes and fixes
================

* electrical: both pins are ``HB1xp67`` hold cells that the routing stage's hold repair put
  beside their driver at x = 141 to 143 um, on the address nets ``addr_in[1]`` and
  ``addr_in[2]`` of the SRAM ``g_group[1].g_bank[3]``, which lies far to the east. The old
  tree's don't-touch had kept the repair elsewhere, and nothing mended slew and
  capacitance after it. The routing stage now runs the design repair after hold repair,
  and a second hold pass after that (run 032).
* crossings: the test modes cut the recovery and removal checks of the synchronizer
  clears, so the command takes each reset pin as asynchronous there, into the clears. Each
  pin gets a ``reset`` entry for shift and capture, with that reason.
* record: new figures (three modes, the multicycle count), written by run 033.

The multicycle paths of the test modes are noted by the command as in need of the
project's proof (plan, Clocks, resets and test modes).

Other figures: power 116.3 mW (81.3 mW of it in the SRAMs), static drop 2.28%, DRC clean
in the rules that the command judges, LVS pass, 54,283 placed cells.
