======================================
001: scan chains ending inside the die
======================================

Run 001 was the first placement of the full netlist. The netlist came from the
synthesis script on the working tree of the day, before any commit (48,984 cells,
11,801 registers). The stitcher gave each chain an equal share of a horizontal strip
of scan flops and ran it east through the upper half of the strip and back west
through the lower half.

The floorplan check failed on chain 1, which began at the west end of its strip and
ended 114 um east of it::

  FAIL  chain 1                1642 flops on core_clk, 0 on another clock, ends away from the west end, last flop does not capture another domain

The cause is the split into halves. In strip 1 the westmost flops (the core copy of
the configuration, near x = 52 um) all fell in the upper half, so the lower half, which
ends the chain, had nothing west of the compare unit at x = 167 um. The scan chain
report of run 001, repeated once the report gave chain lengths, shows it::

  chain flops length_um first last
  1 1642 3940 u_config_core.weight\[77\]$_DFFE_PP_ (52.2 30.3) u_compare.best_index\[1\]$_DFFE_PP_ (166.6 22.4)

The stitcher now cuts each strip into columns 10 um wide and splits every column at
its own median height. The chain runs east through the upper half of each column and
back west through the lower half, so both ends lie in the westmost column. Run 002
took the same floorplan and placement settings with this order.

.. list-table::
   :header-rows: 1

   * - Chain
     - Run 001 first / last flop x (um)
     - Run 001 length (um)
     - Run 002 first / last flop x (um)
     - Run 002 length (um)
   * - 0
     - 168.4 / 170.6
     - 4,191
     - 168.4 / 168.6
     - 4,184
   * - 1
     - 52.2 / 166.6
     - 3,940
     - 52.2 / 54.5
     - 4,057
   * - 2
     - 50.8 / 55.6
     - 3,636
     - 50.8 / 55.6
     - 3,761
   * - 3
     - 51.7 / 63.2
     - 3,415
     - 52.8 / 55.3
     - 3,437
   * - all eight
     -
     - 31,172
     -
     - 31,746

The lengths are the sums of the Manhattan distances between consecutive flops. The
column order costs 1.8% more scan wire and brings every chain end back to the west end.
The worst setup slack did not change, and the total moved by 17 ps (table of runs).
Chain 0 starts at x = 168 um because its strip, the bottom one, holds no flops further
west.
