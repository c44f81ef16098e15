=========================
024: layout sign-off run
=========================

Run 024 is the layout part of sign-off on the layout that ``make views`` built with every
change of runs 020 to 023 and the fitted layer table: placement, macros, grid, routing,
slack, electrical, clocks and parasitics, with ``-j 8``, and power and IR drop in a run of
their own. The layout checks ran twice on the same DEF with the same figures, and the log
below is the second run's. Every item that judges the layout passes. The three checks that
read FAIL do so only on rows of ``signoff/pending`` that have nothing left to fail under::

  PASS  placement    4 of 4 items passed, 18 s
  PASS  grid         7 of 7 items passed, 42 s
  PASS  parasitics   3 of 3 items passed, 136 s
  FAIL  electrical   13 of 14 items passed, 136 s
        fail pending/port_buffers: nothing fails under the pending row propus_bme:electrical:port_buffers: remove the row
  FAIL  slack        42 of 44 items passed, 141 s
        fail pending/hold/func/FF: nothing fails under the pending row propus_bme:slack:hold/func/FF: remove the row
        fail pending/hold/shift/FF: nothing fails under the pending row propus_bme:slack:hold/shift/FF: remove the row
  PASS  macros       7 of 7 items passed, 147 s
  PASS  routing      6 of 6 items passed, 325 s
  PASS  clocks       16 of 16 items passed, 504 s
  FAIL  ir           2 of 4 items passed, 448 s
        fail pending/drop/VDD: nothing fails under the pending row propus_bme:ir:drop/VDD: remove the row
        fail pending/drop/VSS: nothing fails under the pending row propus_bme:ir:drop/VSS: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 024
   * - Setup, func SS / TT / FF (ps)
     - 11.4 / 94.3 / 135.2
     - 14.5 / 102.3 / 148.4
   * - Hold, func SS / TT / FF (ps)
     - 6.3 / 1.2 / -6.4
     - 21.0 / 12.7 / 6.2
   * - Setup, shift SS (ps)
     - 4,024
     - 4,144
   * - Ports with no buffer
     - 70
     - 0
   * - Static drop, VDD / VSS
     - 4.20% / 4.86%
     - 1.84% / 2.38%
   * - Power (mW)
     - 116.0
     - 116.5
   * - Placed cells, cell area, utilization
     - 53,218, 8,921 um2, 51.5%
     - 53,749, 8,999 um2, 51.7%
   * - Wire length, vias
     - 595,076 um, 632,028
     - 609,951 um, 645,804
   * - Router violations
     - 0
     - 0
   * - Clock skew, port skew, clock slew
     - 27.5 ps, 15.0 ps, 28.1 ps
     - 35.1 ps, 22.6 ps, 29.5 ps

The worst setup end is still ``scan_en`` into an ``SE`` pin of ``g_group[1].g_bank[1]``, and
the worst FF hold end an SRAM write data pin. ``make check-floorplan`` passes on the placed
design, and the routing stage's own check found no violation.

``make measure`` on the same databases gives a starting utilization of 48.00%, 5.7% of the
instances on SLVT, and port registers within -8.7 to +10.1 ps of the mean arrival after
routing. The stage margins keep the specification's rule (no endpoint that meets its stage
margin fails routed timing by more than 20 ps), while the layer RC check fails as run 021
describes.

Not run
=======

DRC and LVS, the function, equivalence and the other sign-off checks were not run on this
layout, nor was a whole sign-off run. The layer RC targets of the specification are still
missed (run 021). Power and drop rest on the SRAMs' estimated 5 mW each.
