======================================================
006: placement of the netlist from the synthesis stage
======================================================

Run 006 is the first placement of the netlist that the make flow's synthesis stage
wrote (46,702 cells, 12,029 registers), from the working tree of the day before any
commit. Its floorplan comes out at the planned size. The figures replace those of
run 004, whose netlist was synthesized earlier from an older working tree.

.. image:: 006-synthesized-netlist.png

Floorplan
=========

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 437.29 x 109.35 um (405 rows of 8,098 sites), 4.00:1, 48.0% at the start
   * - Die
     - 441.61 x 113.67 um
   * - SRAM row
     - y = 64.560 um, x from 14.556 um, channels of 16.0 um, center channel at 220.81 um
   * - Logic band
     - 61.32 um of rows under the SRAM halos
   * - Taps
     - 1,946 taps and 2,946 end caps
   * - After placement
     - 24,495 um2 of cells, taps and SRAMs, 51% of the core

The floorplan check passes in full, and the early sign-off run on this layout passed
lock, taps, exceptions, constrained and sdc. The check was also run on two spoiled
copies of this DEF, and failed on both as it should::

  next-frame bank 2 moved 5 um east
  FAIL  gap 7                  21.000 um, 16.000 um planned
  FAIL  gap 8                  -5.000 um, 0.000 um planned

  config_addr[3] moved to the east edge
  FAIL  pin_sides              config_addr[3] on the east edge at x 441.6

Timing
======

Slack is in ps, on placement estimates with ideal clocks, 5% derates and the SRAM's 10%.
Run 007 is the same database after one setup repair, which the flow does not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - SS setup WNS
     - -168.0
     - -21.2
   * - SS setup TNS
     - -18,890
     - -162
   * - SS hold WNS
     - 4.9
     - 4.9
   * - FF setup WNS
     - 107.1
     - 140.6
   * - FF hold WNS
     - -10.8
     - -11.3
   * - FF hold TNS
     - -470
     - -425
   * - Failing setup ends at SS
     - 990
     - 22
   * - ``scan_en`` tree (buffers and inverters)
     - 4,178
     - 557
   * - Cells, taps and SRAMs (um2)
     - 24,495
     - 24,408

The worst paths are the adder tree's column sums, a ripple of 16 full adders between
two registers, down to -168 ps at 310 ends::

  u_adder_tree.column_sum[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  823.49  991.44 -167.95 (VIOLATED)

The other 680 failing ends are SE pins that ``scan_en`` reaches, down to -42 ps, 395 in
the next-frame banks at the east end and 285 in the fill unit's write queues. Setup
repair closes all of them and shrinks the tree that the placer built for the port from
4,178 cells to 557. What remains after it is 22 ends in the adder tree, at -21 ps, so
the placed design is within 5% of the period (45 ps). Hold at FF fails only at SRAM
inputs (address, enables and write data) under ideal clocks, as in run 004.

Congestion
==========

A global route of the placed design ends with no overflow::

  layer               logic           channels         over SRAMs
  M2         20.6%        0     28.4%        0            blocked
  M3         14.3%        0     22.8%        0            blocked
  M4         21.3%        0     23.3%        0            blocked
  M5         13.8%        0     23.1%        0     10.4%        0
  M6         25.0%        0     20.5%        0     40.2%        0
  M7         12.6%        0     25.4%        0     10.4%        0
  overflow 0 tracks

The channels use 20 to 28% of their tracks, and the write buses take M6 over the SRAMs
to 40%.

Placement
=========

As in run 004, the bank registers sit in their channels or just under them, bank 4 of
each group under the center channel, which holds the fill unit. The PE array and the
adder tree take the middle of the band (x = 160 to 290 um). The compare unit sits west
of them (x = 87 to 158 um), about 100 um west of the refined-vector pins, and the
configuration unit between it and the west edge. The eight chains hold 1,674 or 1,675
core flops each and 305 register flops, and each starts and ends at its west end.

Not checked
===========

There is no clock tree, so hold and the port budgets are ideal-clock figures, and the
shift mode was not timed.
