=============================
004: first placement baseline
=============================

Run 004 took the full netlist through the floorplan and placement stages with the
functional constraints, and was the baseline until run 006. The netlist came
from the synthesis script on the working tree of the day, before any commit: 48,984
cells, 11,801 registers and 7,578 um2 of standard cells by their LEF outlines. Three
runs of the same inputs gave the same figures.

.. image:: 004-first-placement.png

Floorplan
=========

The outline follows from the netlist. Cells and SRAMs (7,578 + 15,561 um2) at 48% give
48,208 um2 of core, which at 4:1 is 407 rows of 8,124 sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 438.70 x 109.89 um, 3.99:1, 48.0% at the start
   * - Die
     - 443.02 x 114.21 um (2.16 um margin)
   * - SRAM row
     - y = 65.088 um, x from 15.258 um, 412.5 um long
   * - Channels
     - five of 16.0 um, the center one centered on the core (221.51 um)
   * - Logic band
     - 61.85 um of rows under the SRAM halos
   * - Taps
     - 1,963 taps and 2,950 end caps
   * - After placement
     - 24,692 um2 of cells, taps and SRAMs, 51% of the core

Timing
======

Slack is in ps, on placement estimates with ideal clocks, 5% derates and the SRAM's 10%.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS
     - -153.3
     - -32,419
     - 5.0
     - 0
   * - FF
     - 78.6
     - 0
     - -9.0
     - -377

Of the 1,205 setup ends that fail at SS, two kinds make up nearly all.

The adder tree's column sums are the worst, at -153 ps and about 360 ends. Each is a
ripple of 16 full adders (FAx1, mostly RVT) between two registers, and its wires are
short. This is logic depth, which synthesis or the RTL has to shorten::

  u_adder_tree.column_sum[130]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  824.24  977.52 -153.28 (VIOLATED)
  u_adder_tree.column_sum[106]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  825.86  977.99 -152.13 (VIOLATED)

Paths from ``scan_en`` to the SE pins of scan flops fail at 822 ends, down to -61 ps at
the tile stack of next-frame bank 0, the one farthest from the west edge. Of these, 520
are in the next-frame banks and 235 in the fill unit's write queues. The port has
half the period (454.5 ps) in the functional mode too, and SE needs 75 to 86 ps of setup,
so about 340 ps remain to reach 11,800 SE pins up to 430 um away. The tree that the
placer's repair built for it has 3,937 buffers and inverters in up to 21 levels.

Hold at FF fails only at SRAM inputs (address, enables and write data), which need
65 ps with ideal clocks. That is the hold repair planned after the clock tree.

Congestion
==========

A global route of the placed design ends with no overflow. The probe reports usage by
region::

  layer               logic           channels         over SRAMs
  M2         20.7%        0     27.5%        0            blocked
  M3         14.3%        0     21.7%        0            blocked
  M4         21.7%        0     22.9%        0            blocked
  M5         13.5%        0     22.1%        0     10.4%        0
  M6         25.8%        0     21.5%        0     40.4%        0
  M7         12.7%        0     23.9%        0     10.4%        0
  overflow 0 tracks

The channels run at 21 to 28% of their tracks. M6 over the SRAMs carries the write
buses, at 40% on average and about 60 to 70% in the band of the write-data pins.

Placement
=========

The tile stacks and bank registers sit in their channels or just under them, at the
read-data end. The fill unit takes the center channel, next to the fill pins, so the
registers of bank 4 of each group sit in the band under the channel's mouth, within
about 10 um of the read-data pins. The PE array and the adder tree gather in the middle
of the band (x = 180 to 320 um), the compare unit west of them at about x = 170 um, and
the configuration unit by the register port at the west edge. The read path from each
SRAM to its tile stack has over 590 ps of slack.

What failed or went unchecked
=============================

* There is no clock tree yet, so hold and the port budgets are ideal-clock figures.
* The floorplan check first failed on run 004 itself. Its chain trace stopped at a
  delay buffer that repair had put before an SI pin, since it followed only BUF cells.
  It now follows every single-input cell, and all eight chains pass.
* Run 003 had the same layout settings and read -212.6 ps. Between runs 003 and 004
  the shared constraints file changed (``scan_en`` is now timed on core_clk alone),
  and the placement stage's stamp missed it, since it hashed only the functional SDC
  and not the file that it sources. A repeat with the earlier text of that file gave
  run 003's figures again. The stamps now cover every SDC file of the constraints
  folder.
* The early sign-off run on this layout passed lock, taps, exceptions, constrained
  and sdc. Its verdict is partial by design.
