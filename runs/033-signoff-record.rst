=========================================================
033: whole sign-off of the final layout with ``--record``
=========================================================

Run 033 is a whole sign-off run with ``--record`` on the layout of run 032, in func, shift
and capture at SS, TT and FF. It ran from a scratch checkout of commit 59db3bc that shares
the build folder, and found no locked limits beside that checkout, so ``lock`` had nothing
to compare (``lock`` passes in the checks of ``make ci`` and in run 034). Every other check
passed::

  PASS  electrical   19 of 19 items passed, 226 s
  PASS  slack        57 of 57 items passed, 242 s
  PASS  crossings    11 of 11 items passed, 132 s
  PASS  exceptions   3 of 3 items passed, 729 s
        note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, ...
  PASS  drc          3 of 3 items passed, 715 s
        note: 84488 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 758 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS propus_bme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: ps unless stated
   :header-rows: 1

   * - Figure
     - Run 025 (two modes)
     - Run 033 (three modes)
   * - Setup slack, func, SS
     - +14.5
     - +24.1
   * - Setup slack, capture, SS
     -
     - +3,342.9
   * - Setup slack, shift, SS
     - +4,144.2
     - +4,135.8
   * - Hold slack, FF, every mode
     - +6.2
     - +7.3
   * - Clock skew, core_clk
     -
     - 23.8
   * - Power, workload (mW)
     - 116.5
     - 116.4
   * - SRAM share of it (mW)
     - 81.3
     - 81.3
   * - Static drop, VDD / VSS
     - 1.84% / 2.38%
     - 1.76% / 2.26%
   * - Placed cells
     - 53,749
     - 54,466
   * - Synthesized cells
     - 46,546
     - 46,583
   * - Wire length (um)
     - 609,951
     - 602,837
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 100% / 99.3%
   * - Mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The SRAM share is the 5 mW that the limits give each of the ten SRAMs, 50 mW, and 31.3 mW
that the SRAM's Liberty gives for its pins, nearly all of it the internal power of the
ungated clock pin (integration notes, Power). It is an estimate, as are the drop figures that rest
on it.

The capture setup slack is that of ``scan_en`` into the SE pins against its 5 ns budget.
In capture the register side's SE pins have their own setup and hold checks against
``reg_clk`` (``timing/capture/SS`` and ``FF`` of the run)::

  slack  max  setup  3.655795  u_config.held_threshold_low[5]$_DFFE_PP_/SE  scan_en
  slack  min  hold   0.022690  u_config.config_ack$_SDFF_PP0_/SE           scan_en

The worst setup end is ``u_adder_tree.g_column[14].pair_register[25]`` in func at SS
(+24.1 ps). The worst hold end is the SI pin of ``g_group[1].g_bank[1].u_bank.stack[65]``
at FF (+7.3 ps), the same shift path in every mode. The command notes the
four multicycle lines of the test modes as in need of the project's proof; the plan gives
it under Clocks, resets and test modes, and it rests on the tester rule stated there.
