=========================================
011: first clock tree, SRAMs tapped apart
=========================================

Run 011 was the first clock tree stage on run 010's placement. The stage took the ten SRAM
clock pins off ``core_clk`` before the tree was built, since a tree builder may give macros a
tree of their own, balanced apart from the registers. After the tree, each SRAM got a tap
buffer beside its clock pin, fed by the net ahead of the leaf that clocks the SRAM's enable
register. The chains were not yet reordered, and the gates' scan enable leaves not rebuilt.
The rest was as in run 012: trunk nets on M6 and M7 at double width and spacing, skew held to
30 ps, the constraints read again with the tree built, the write bus given its hold delay at
its drivers, then setup repair and hold repair at both corners.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Tree, before repair
     - After repair
   * - SS setup WNS / TNS
     - -161.9 / -35,264
     - -65.7 / -16,775
   * - SS hold WNS
     - -90.4
     - 18.3
   * - FF setup WNS
     - 100.8
     - 143.6
   * - FF hold WNS / TNS
     - -96.2 / -51,788
     - 5.8 / 0
   * - Hold cells (ahead of write bus drivers)
     -
     - 5,105 (856)
   * - Cells, taps and SRAMs (um2)
     - 24,241
     - 24,752

SRAM clocks
===========

The taps put the SRAMs far behind their registers, 446.5 ps against 268 to 340 ps at SS for
the registers. The feed net already drove 15 loads, and the tap sat by the SRAM's clock pin
at the top of the macro, at the end of a long stub::

    15   59.5  133.7   52.7  304.8 ^ clkbuf_6_4__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
               224.3   64.4  369.2 ^ g_group__1___g_bank__0___u_bank_u_sram_u_macro_clock_tap/A (BUFx4f_ASAP7_75t_L)
     1   25.3   84.6   75.3  444.6 ^ g_group__1___g_bank__0___u_bank_u_sram_u_macro_clock_tap/Y (BUFx4f_ASAP7_75t_L)

A late SRAM clock makes hold at its inputs harder, so the write buses needed 856 delay cells
ahead of their drivers, and their delay at SS then cost the write path setup (down to -11 ps
at ``wd_in[84]``).

Two other forms were tried on the same placement, outside the flow. Hanging each SRAM pin on
the leaf net of its enable register and evening out the tree afterwards left two leaf nets
with edges of 1.9 ns. Leaving the pins on ``core_clk`` worked: the tree builder clocks each
SRAM within 5 ps of its enable register at SS, and the tree before repair held hold to
-51.1 ps (SS) and -40.6 ps (FF), against -90.4 and -96.2 here. The write buses then took 173
cells ahead of their drivers. Run 012 keeps the pins on the tree.

Constraints after the tree
==========================

Once the tree stands, every port delay counts from the clock arrival at the register nearest
the mean (about 330 ps at SS), through ``at_mean_arrival``. Two kinds of path are bounded by
``set_max_delay -ignore_clock_latency`` instead of by a clock, and the timer starts them at
that arrival while it ends them at the bare edge, so they lose the whole insertion delay:

* ``scan_en`` into the 305 scan flops on ``reg_clk``, covered by the bound of one core_clk
  period on crossings from core_clk to reg_clk. The tree has some 120 ps left for them, which
  four buffers and the SE setup already exceed.
* ``core_rst_n`` into ``fill_ready``, ``initial_ready`` and ``refined_valid``. The
  synchronized reset gates these outputs, so the reset's bound of one period covers a path
  from the pin to each of them.

These are the failing ends after repair, by kind, as a separate report session read them
(-60.7 ps at worst, where the stage's own estimate read -65.7 ps)::

  ('SE', 'scan_en', 'u_config') 301 -60.7
  ('SE', 'scan_en', 'u_configured_sync') 2 -51.9
  ('SE', 'scan_en', 'u_acknowledge_sync') 2 -51.8
  ('wd_in[84]', 'u_fill', 'g_group[1]') 2 -11.1
  ('SE', 'scan_en', 'u_adder_tree') 1 -11.1
  ('SE', 'scan_en', 'u_fill') 1 -5.8

OpenROAD's own timer, reading an earlier clock tree's DEF with the same constraints, starts
the reset path at the same place (input external delay from 338.4 ps) and misses by 27.4 ps,
so sign-off will see these as well. The layout cannot close them. They need a change of the
constraints, which run 012 describes.

Not checked
===========

No route was made, and the shift mode was not timed. The database of this run was not kept.
