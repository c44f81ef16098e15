# Layout settings of propus_bme, by stage

# Inputs
set design propus_bme
set netlist $::env(LAYOUT_NETLIST)
set sdc_file $::env(LAYOUT_SDC)
set layout_dir $::env(LAYOUT_DIR)
set tech_dir $::env(TECH_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 4

# Technology set-up: views, cell lists, layers and tracks
source $tech_dir/libraries.tcl
source $tech_dir/cells.tcl
source $tech_dir/layers.tcl
# Stand-ins for the layout tool's own commands
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
} else {
  source tools/layout_hooks.tcl
}
set tracks_file $tech_dir/tracks.tcl
# Layer RC fitted to this block's extraction (run 021). Extraction keeps the platform's own values.
set layer_rc_file flow/tech/fitted/layer_rc.tcl
set cell_lefs [lmap vt $vt_classes {set cell_lef($vt)}]
set sram_master fakeram7_64x256

# The SRAM has a typical view only. The SDC derates it, and both corners read it.
set liberty_files {}
foreach corner {ss ff} {
  set files {}
  foreach vt $vt_classes {
    lappend files {*}$liberty($vt,[string toupper $corner])
  }
  dict set liberty_files $corner [concat $files [list $sram_liberty]]
}

# Floorplan
set site_name asap7sc7p5t
set core_utilization 0.48
set core_aspect 4.0
# The margin is a whole number of rows and sites, so the rows stay in step with the M2 tracks.
set core_space 2.16
set signal_layers $signal_layer_bottom-$signal_layer_top
set supply_pin_layer $supply_layer_top

# SRAM row along the north edge
set sram_count 10
set sram_channel 16.0
set sram_halo {1.0 1.08}
set previous_sram_pattern {g_group\W+0\W+g_bank\W+(\d+)\W}
set next_sram_pattern {g_group\W+1\W+g_bank\W+(\d+)\W}

# Pins
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set north_pin_span 80.0
set south_pin_span 60.0
set west_pins {config_* core_clk reg_clk core_rst_n reg_rst_n scan_en test_mode}

# Placement
set place_density 0.70
set port_buffer BUFx2_ASAP7_75t_L
# The tree of run 012 cost register paths 33 ps (median) to 43 ps (nine in ten), and its own
# repair won that back. A margin of 35 ps here, tried in run 010, stalled repair on the scan
# enable paths, which the tree leaves as they are.
set place_setup_margin 0

# Scan
set core_chains {0 1 2 3 4 5 6}
set register_chains {7}
set core_clock core_clk
set register_clock reg_clk
set scan_column_width 10.0

# Scan enable tree
# scan_en has half of the 10 ns test period, so the tree is sized for slew and fanout alone.
set enable_trunk_pitch 140.0
set enable_trunk_buffer BUFx6f_ASAP7_75t_L
set enable_tap_pitch 50.0
set enable_root_buffer BUFx4_ASAP7_75t_L
set enable_root_loads 16
set enable_branch_buffer BUFx4_ASAP7_75t_L
set enable_branch_loads 12
set enable_leaf_buffer BUFx3_ASAP7_75t_L
set enable_leaf_loads 24
set enable_leaf_span 12.0

# Clock trees
# Clock wires are estimated at M5, as the platform's value of 51 ohm/um is far above M5's 19.
set clock_wire_layer M5
set clock_trunk_layers M6-M7
# Skew is held to the 30 ps in which port registers must sit around the mean arrival.
set clock_max_skew 30
set sram_enable_pin ce_in
set port_register_ports {fill_* initial_* refined_* config_* scan_in* scan_out*}
set port_register_window 30.0

# Clock tree repair
# The setup margin stays at 0 until a routed run shows what routing takes. The hold margin of
# 5 ps covers clock nets that are estimated on M5 here and routed on M4 to M7 later.
set cts_setup_margin 0
set cts_hold_margin 5
set bus_hold_cell HB4xp67_ASAP7_75t_R
set bus_hold_step 40.0

# Hold cells on single ends, at input ports and in the ECO, with their least delay at FF (ps)
set hold_delay_cell BUFx2_ASAP7_75t_R
set hold_delay_step 10.0
