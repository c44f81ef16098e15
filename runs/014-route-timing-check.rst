==============================================
014: routing stopped by the global route check
==============================================

Run 014 was the first run of the routing stage on a database of the clock tree stage,
run 012's, with the constraints of that day. The global route had no overflow, but setup
at SS missed by 78.8 ps after repair, beyond the stage's floor of 45 ps, so the stage
stopped before detailed routing as it should::

  repaired: 0 gcells over their tracks, 0 over the adjusted capacity
  repaired ss: setup -78.8 ps (total -20736.0), hold 19.8 ps (total 0.0)
  repaired ff: setup 142.7 ps (total 0.0), hold 9.0 ps (total 0.0)

Of the 356 ends that failed on global routes, 301 were SE pins of register-port flops on
reg_clk that ``scan_en`` reaches, and the worst of them set the figure. The bound on
crossings from core_clk into reg_clk was one core_clk period, counted from the port's input
delay of half a period after the mean arrival of core_clk (357.6 ps), which left about
100 ps for the four levels of the scan enable tree::

  454.50  812.10 v input external delay
    0.00  812.10 v scan_en (in)
   31.09  843.20 v scan_enable_spine_0/Y (BUFx12f_ASAP7_75t_SL)
   34.81  878.01 v scan_enable_root_1/Y (BUFx12f_ASAP7_75t_SL)
   26.57  904.58 v scan_enable_branch_1_0_2/Y (BUFx12f_ASAP7_75t_SL)
   36.61  941.19 v scan_enable_leaf_1_21/Y (BUFx10_ASAP7_75t_SL)
    1.63  942.82 v u_config.held_weight[231]$_DFFE_PP_/SE (SDFHx2_ASAP7_75t_L)
  909.00  909.00   max_delay
 -44.34  864.66   library setup time
                 -78.16   slack (VIOLATED)

The other 55 were 46 column-sum registers of the adder tree, down to -13.5 ps, and a few
clock gate enables and synchronizers. The fault lay in the constraints, which now bound
crossings into reg_clk by one reg_clk period. Run 016 routes run 013's database, made with
them.

Run 015 took this same database through detailed routing with the floor lowered, for the
layout checks alone.
