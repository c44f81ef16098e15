=================================
012: clock tree stage of the flow
=================================

Run 012 is the clock tree stage as the make flow now runs it, on run 010's placement. It
writes ``cts.odb`` and ``cts.def``, which routing starts from.

.. image:: 012-clock-tree.png

Both trees start at their pins on the west edge. The SRAM clock pins stay on ``core_clk``,
and each SRAM is clocked within 13 ps of the register that drives its enable (run 011 shows
what tapping them apart did). Clock nets that drive no register are the trunk, 197 nets on
M6 and M7 at double width and spacing, and the estimates price all clock wire at M5. The
tree's skew is held to 30 ps, the window in which port registers must sit around the mean
arrival. After the tree the stage:

* reorders each scan chain by clock leaf, keeping its flops, its two ends and every pair in
  which a flop takes its data from the one before it,
* builds the scan enable leaves of the clock gates again, since the tree had moved the gates
  by up to 130 um from the leaves of run 010 (the gate path of ``u_fill``'s bus gate had
  missed by 18.6 ps through about 100 um of leaf wire),
* reads the constraints again with the tree built, so port delays count from the mean
  arrival,
* gives each write bus bit its hold delay once, ahead of the driver of its five SRAM pins,
* repairs setup, with the scan enable buffers free to be sized, then hold at both corners.

Results
=======

Slack is in ps, on placement estimates with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (placed)
     - Tree, before repair
     - Run 012
   * - SS setup WNS / TNS
     - 24.0 / 0
     - -170.6 / -38,421
     - -70.0 / -16,520
   * - SS hold WNS
     - 1.1
     - -51.1
     - 16.7
   * - FF setup WNS
     - 198.5
     - 97.2
     - 145.7
   * - FF hold WNS / TNS
     - -19.6 / -1,357
     - -40.6 / -12,552
     - 6.0 / 0
   * - Hold cells (ahead of write bus drivers)
     -
     -
     - 2,032 (168)
   * - Cells LVT / RVT / SLVT
     - 95.9 / 0.2 / 3.9%
     -
     - 89.1 / 6.8 / 4.1%
   * - Cells, taps and SRAMs (um2)
     - 24,241
     -
     - 24,592
   * - Global route overflow
     - 0
     -
     - 0, by the placement's routing probe

.. list-table::
   :header-rows: 1

   * - Clock figure
     - SS
     - FF
   * - core_clk insertion, as built
     - 311.8 to 332.0 ps
     -
   * - core_clk skew, as built
     - 20.3 ps
     -
   * - core_clk arrivals with derates (early to late)
     - 273.0 to 340.0 ps
     - 160.2 to 201.4 ps
   * - reg_clk insertion and skew, as built
     - 106.0 to 107.8 ps, 1.9 ps
     -
   * - Port registers from the mean arrival (core_clk, reg_clk)
     - -8.3, -2.5 ps
     - +7.5, +1.7 ps
   * - SRAM clock against its enable register
     - within 12.6 ps
     - within 3.6 ps

The clock gates are clocked up to 141 ps ahead of their last registers, which is why their
scan enable pins have a tree of their own. The largest register clock slew is 33 ps.

What fails
==========

All ends that fail at SS are in the two groups that run 011 traced to the constraints, but
four::

  u_config.held_weight[231]$_DFFE_PP_/SE (SDFHx2_ASAP7_75t_L)  864.52  934.55  -70.03 (VIOLATED)
                        454.50  803.74 v input external delay
                        909.00  909.00   max_delay

The 305 SE pins on ``reg_clk`` miss by 62 to 70 ps, and ``fill_ready`` and ``initial_ready``
by 7 ps through ``core_rst_n``. Repair works on the worst end first, so it stopped on these,
and four adder tree ends were left between -10.0 and -0.1 ps::

  u_adder_tree.g_column[6].pair_register[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1153.59 1163.62  -10.03 (VIOLATED)

To see the stage without them, it was run on the same placement with a scratch copy of the
constraints that gives ``core_rst_n`` and ``reg_rst_n`` their input delay on the bare clock
(``-clock core_clk``, no reference register) and leaves out ``scan_en`` into ``reg_clk``. It
then met everything: SS setup +18.9 ps with no failing end, hold +16.7 (SS) and +5.9 ps (FF),
2,060 hold cells, 24,564 um2. That copy was not committed.

Scan chains and hold
====================

Consecutive flops on different clock leaves need hold delay at FF on nearly every link,
since an SI pin sees the previous flop's output with no logic between. The reorder took the
leaf changes along the chains from 7,389 to 1,453, with 33,042 um of chain wire against
33,537 um, and the hold cells from 5,043 to 2,052 in a pair of runs on run 010's placement
with the scratch constraints. Every chain still begins and ends at the west edge, and the
floorplan check passes on ``cts.def``.

The netlist of ``cts.odb``, less its taps, was proved equal to the RTL with ``scan_en`` held
low, as the synthesis netlist is.

The hold cells are RVT delay cells, freed for hold alone. The centre channel, which holds
the fill unit and both bank 4s, now has 882 of them and cells over 69% of its area, halos
included; the other channels are at 21 to 59%.

Margins
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Reason
   * - Synthesis
     - 55 ps
     - what placement took from the synthesis estimate before repair (run 009)
   * - Placement
     - 0 ps
     - the tree costs register paths under 50 ps of placed slack 33 ps (median) and 43 ps
       (nine in ten), and this stage's repair wins it back; 35 ps stalled placement
       repair (run 010)
   * - Clock tree
     - 0 ps
     - no routed run yet to measure what routing takes

The clock tree stage repairs hold to a margin of 5 ps at both corners, over the 10 ps of hold
uncertainty, for clock nets that are estimated on M5 and routed on M4 to M7.

Not checked
===========

* No route was made, so the margins for routing and the hold margin are not yet held to a
  routed, extracted run. The tree's own figure for what routing may add to its skew is 23 ps,
  which would take it past the 30 ps bound.
* The shift mode was not timed.
* The constraint change that would clear the 307 ends is for the constraints' owner; the
  committed constraints were left as they are.
