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
set tracks_file $tech_dir/tracks.tcl
set layer_rc_file $platform_dir/setRC.tcl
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

# Scan
set core_chains {0 1 2 3 4 5 6}
set register_chains {7}
set core_clock core_clk
set register_clock reg_clk
set scan_column_width 10.0
