=======================================
025: whole sign-off on the final layout
=======================================

Run 025 is a whole sign-off run, both modes at SS, TT and FF, with ``--record``, on the
layout of run 024 (the flow of commit bba4e8d). It took
15 minutes with ``-j 8``. Every check passed except ``record``, which failed only because
its own pending row no longer covered anything::

  PASS  slack        42 of 42 items passed, 169 s
  PASS  ir           2 of 2 items passed, 786 s
        note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9
  PASS  drc          3 of 3 items passed, 875 s
        note: 84789 markers lie in 13 rules that stock blocks break too, and are not judged
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row propus_bme:record: remove the row
        note: 15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL propus_bme (not signed off): 28 passed; failed: record

The picture of this layout was replaced by that of the final layout of run 032.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 025
   * - Setup slack, func, SS
     - 11.4 ps
     - 14.5 ps
   * - Hold slack, func and shift, FF
     - -6.4 ps
     - 6.2 ps
   * - Static drop, worst rail
     - 4.86%
     - 2.38% (16.7 mV)
   * - Ports without a buffer
     - 70
     - 0
   * - Placed cells, cell area, utilization
     - 53,218, 8,921 um2, 51.5%
     - 53,749, 8,999 um2, 51.7%
   * - Clock skew, port register skew, clock slew
     - not read
     - 35.1 ps, 22.6 ps, 29.5 ps
   * - Power, workload run
     - 116.0 mW
     - 116.5 mW
   * - Wire length
     - 595,076 um
     - 609,951 um

Power and drop rest on the SRAMs' estimated 5 mW each, and paths through the SRAMs on
their typical-only timing view derated by 10%. The layer RC correlation of requirement 7
is the project's own script and stays missed (run 021).
