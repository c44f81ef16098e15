==============================================
042: sign-off of the 1.1 ECO, with its record
==============================================

Run 042 is a whole sign-off run of the release 1.1 configuration,
``signoff/propus_bme_eco.toml``, with ``--record``, on commit a29f9fd and the layout that
``make`` builds there: the 1.0 layout of run 041 changed by the ECO stages, with the
testbench patch of 1.1 applied. Every check passed, and the run wrote the configuration's
first rows to ``runs/signoff.csv``::

  PASS  bench        16 of 16 items passed, 263 s
  PASS  equiv        6 of 6 items passed, 301 s
  PASS  slack        69 of 69 items passed, 342 s
  PASS  frozen       7 of 7 items passed, 371 s
  PASS  coverage     3 of 3 items passed, 374 s
  PASS  gatesim      24 of 24 items passed, 885 s
  PASS  rtl          7 of 7 items passed, 958 s
  PASS  mutants      2 of 2 items passed, 1366 s
  PASS  exceptions   3 of 3 items passed, 1386 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS propus_bme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 041)
     - Release 1.1 (run 042)
   * - Setup, func at SS
     - +24.1 ps
     - +24.1 ps
   * - Hold, FF, every mode
     - +7.3 ps
     - +2.8 ps
   * - Setup in shift and capture at SS
     - +4,135.8 ps and +3,342.9 ps
     - +3,686.7 ps and +3,330.4 ps
   * - Static drop, VDD and VSS
     - 1.76% and 2.26%
     - 1.76% and 2.26%
   * - Power, workload run
     - 116.35 mW
     - 116.37 mW
   * - Synthesized cells, placed cells
     - 46,583, 54,466
     - 46,575, 54,574
   * - Exceptions, multicycle path groups
     - 19, 3
     - 14, 0

The exceptions check notes no multicycle path. The frozen check counted 350 cells added,
242 removed, none moved or resized and 966 nets routed again, within the goals. The hold
margin fell from 7.3 ps to 2.8 ps at FF, on a path of the ECO's own logic, and meets the
limit. Coverage is 100% of 523 lines and 148 branches, and all 30 mutants and 20 control
mutants are caught.

The project's checks on the same database: the scan shift passes through all 12,023 scan
flops of the eight chains (three fewer than 1.0, for the registers that 1.1 drops), the
four-state reset test passes on the patched RTL and the ECO netlist, and the views' check
passes within 1 ps, the reset pins included in capture (944 of 944 port checks at each
corner). The measurements of requirement 7 on the ECO database miss as on 1.0: 63.5% of
the nets over 20 um within 10%, and 10 of the 500 worst setup ends more than 20 ps off,
the worst 31.4 ps. Every stage margin of requirement 8 keeps its rule. The correlation
data of ``runs/correlation`` now come from this run.
