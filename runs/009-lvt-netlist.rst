===================================================
009: LVT netlist and the threshold bar at placement
===================================================

Run 006 placed a netlist in which synthesis had put 75% of the cells on RVT, because its
price on leakage made RVT the cheaper choice wherever its estimate showed slack. That
estimate called the clock met with 5 ps to spare, and the adder tree's column sums came out
as ripple chains of RVT full adders (``FAx1_ASAP7_75t_R``), 168 ps short after placement.

Synthesis now maps to LVT and SLVT only. RVT is still read, for the clock gate cells that the
RTL names, but its cells are barred. For run 009 it ran with a setup margin of 40 ps above the
specification's 30 ps of uncertainty, and it called the clock met with 0 ps to spare.

The first placement of this netlist read worse than run 006, at -182.3 ps. Timing-driven
global placement sizes cells on its own, and it had moved 36,579 of the 46,500 cells to RVT,
the adder tree among them::

  u_adder_tree.column_sum[70]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  823.96 1006.31 -182.35 (VIOLATED)
     1    1.61   87.17   60.44  800.48 ^ _056738_/CON (FAx1_ASAP7_75t_R)

The placement stage now bars every RVT cell, so that RVT is left to hold repair and to
leakage recovery after routing. Run 009 is that stage, with legalization and repair of slew
and load only, as in run 006.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - LVT netlist, no bar
     - Run 009
   * - SS setup WNS (ps)
     - -168.0
     - -182.3
     - -47.3
   * - SS setup TNS (ps)
     - -18,890
     - -21,272
     - -12,883
   * - FF hold WNS (ps)
     - -10.8
     - -10.7
     - -19.7
   * - Synthesized cells LVT / RVT / SLVT
     - 22.0 / 75.4 / 2.6%
     - 95.0 / 0.2 / 4.9%
     - 95.0 / 0.2 / 4.9%
   * - Placed cells LVT / RVT / SLVT
     - not counted
     - 22.4 / 67.1 / 10.5%
     - 90.3 / 0.1 / 9.5%
   * - Cells, taps and SRAMs (um2)
     - 24,495
     - 24,591
     - 24,381

The RVT cells that remain are the 76 clock gates of the RTL.

What still fails
================

Of the 511 failing ends, 483 are SE pins that ``scan_en`` reaches, through the tree that the
placer's own repair built: 15 buffers in a row over 414 um, 254 ps in buffers and 144 ps in
wire, against 372 ps left after the port's half period and the SE setup::

  g_group[1].g_bank[1].u_bank.stack[239]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  827.06  874.40  -47.34 (VIOLATED)

The other 28 are in the adder tree, down to -15.3 ps. The worst is now stage one, the
absolute difference and the first sum, rather than the column sums.

Synthesis margin
================

The worst adder tree path met synthesis' estimate with 0 ps at 70 ps of uncertainty, and
placed at -15.3 ps against 30 ps, so placement took 55 ps from it before any setup repair.
About 35 ps of that is later arrival, from wires and placement, and 12 ps is the
setup of the scan flop (29 ps, where the plain flop of synthesis needs 17 ps). The synthesis
margin is therefore 55 ps from here on, which the netlist of run 010 met with 3 ps to spare.
It made little difference to the netlist: 46,568 cells against 46,495, and the same area.

Not checked
===========

The placement without the bar was a probe in a scratch folder, and its database was not
kept. There is no clock tree, so hold is an ideal-clock figure, and the shift mode was not
timed.
