=====================================
010: placed timing closed in the flow
=====================================

Run 010 is the placement stage as the make flow now runs it, on the netlist with the 55 ps
synthesis margin of run 009. It meets setup at SS with 24 ps to spare, with scan flops, clock
gates, 5% derates and 30 ps of uncertainty, where run 009 missed by 47 ps.

.. image:: 010-placed-timing.png

Two changes close it. The stage now repairs setup after legalization, which took the adder
tree's 28 failing ends of run 009 to +24 ps. And ``scan_en`` gets a tree of its own design in
place of the one that the placer's repair built.

Scan enable tree
================

The port has 454.5 ps of its period in both modes, and the SE pin of a scan flop needs 50
to 60 ps of setup, so the tree has about 370 ps to reach 12,101 pins up to 430 um from the
west edge. The placer's tree spent it on 15 buffers in a row. The new one is built on the
legal placement, after the placer's 2,894 buffers and inverters are taken out:

* A spine runs east from the pin at the pin's height, with a ``BUFx24`` every 140 um, on M6
  and M7 at double width and spacing. A stage costs 0.4 to 0.5 ps per um of spine, and the
  double width saved 37 ps over three stages.
* Each 50 um stretch of the band has a root on the spine, branches of up to 12 leaves, and
  leaves of up to 24 SE pins within 12 um. Cuts across the longer side share the pins out by
  the number of groups, so the leaves come out nearly full (148 leaves in the busiest
  stretch, against 256 when every cut halved).
* The 76 clock gates have leaves of up to 4 gates, a root for each stretch, and a spine of
  their own, because the tree clocks them well ahead of their registers (run 012). Their
  stubs on the first spine had slowed it by 30 to 50 ps a stage.
* Repairs may not change the tree at this stage. With ideal clocks, setup repair had taken
  the gate leaves down to delay cells, which the clock tree then left 240 ps short.

The worst SE pin is now at +54.6 ps, at the far end of the next-frame group::

     4   39.7   33.7   43.9  516.9 v scan_enable_spine_0/Y (BUFx24_ASAP7_75t_L)
     4   31.3   30.4   71.1  588.0 v scan_enable_spine_1/Y (BUFx24_ASAP7_75t_L)
     2   21.4   23.3   54.3  642.3 v scan_enable_spine_2/Y (BUFx24_ASAP7_75t_L)
     2    2.4    9.3   31.8  674.2 v scan_enable_root_7/Y (BUFx12f_ASAP7_75t_L)
    12   18.6   32.1   39.5  713.7 v scan_enable_branch_7_0_0/Y (BUFx8_ASAP7_75t_L)
    24   29.4   51.6   48.0  761.7 v scan_enable_leaf_7_0/Y (BUFx6f_ASAP7_75t_L)
                53.4    5.6  767.3 v g_group[1].g_bank[1].u_bank.line_select[6]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

Results
=======

Slack is in ps, on placement estimates with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - SS setup WNS
     - -47.3
     - +24.0
   * - SS setup TNS
     - -12,883
     - 0
   * - SS hold WNS
     - 1.2
     - 1.1
   * - FF setup WNS
     - 80.2
     - 198.5
   * - FF hold WNS / TNS
     - -19.7 / -1,314
     - -19.6 / -1,357
   * - Cells LVT / RVT / SLVT
     - 90.3 / 0.1 / 9.5%
     - 95.9 / 0.2 / 3.9%
   * - Cells, taps and SRAMs (um2)
     - 24,381
     - 24,241
   * - Utilization after placement
     - 51%
     - 51%
   * - Global route overflow
     - not measured
     - 0

The worst end is the adder tree's column sum, at +24.0 ps::

  u_adder_tree.column_sum[94]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  841.84  817.84   24.01 (MET)

Hold at FF fails only at SRAM inputs under ideal clocks, as before. The floorplan check
passes in full, and the early sign-off run on ``place.def`` passed lock, placement,
exceptions, constrained and sdc. The synthesized netlist was proved equal to the RTL.

Placement margin
================

The stage repairs to a setup margin of 0. A margin of 35 ps, which is what run 012's tree
costs near-critical register paths, was tried on the same netlist with an earlier form of the
tree. Repair then stalled about 40 ps short of the margin on SE pins at the east end, which
the fixed tree kept from moving, and left the design at +4.8 ps against +10.2 ps without a
margin. The clock tree stage wins the tree's loss back with its own repair (run 012).

Not checked
===========

The shift mode was not timed. The spine's layers and widths are settings for the router,
and the estimates take them as given. No route was made.
