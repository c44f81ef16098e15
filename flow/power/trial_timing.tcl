# Release 1.2 trial: clock arrival and slew at each SRAM and gate, slack at the SRAM pins and the
# gates, and every register's clock arrival, on one database at one corner in one mode
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
source flow/power/settings.tcl

set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set database $::env(TRIAL_DATABASE)
set parasitics $::env(TRIAL_PARASITICS)
set output $::env(TRIAL_OUTPUT)

read_physical_libraries
define_corners $corner
foreach vt $vt_classes {
  foreach file $liberty($vt,[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
read_liberty -corner $corner $sram_liberty
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc [file dirname $::env(LAYOUT_SDC)]/propus_bme.$mode.sdc
set sta_crpr_enabled 1
set block [ord::get_db_block]

proc value {pin property} {
  set found [get_property [get_pins $pin] $property]
  if {$found eq "" || $found eq "INF" || $found eq "-INF"} {
    return NA
  }
  return [format %.2f $found]
}

proc worst {pins property} {
  set worst NA
  set count 0
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "NA" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr count
    }
  }
  return [list [expr {$worst eq "NA" ? "NA" : [format %.2f $worst]}] $count]
}

set channel [open $output w]
puts $channel "kind,name,figure,value"

# Each SRAM, its clock, its inputs and its read data
foreach sram [find_instances_of $sram_master] {
  regexp {g_group\\\[(\d+)\\\]\.g_bank\\\[(\d+)\\\]} [$sram getName] -> group index
  set bank $group.$index
  set name [get_full_name_of_iterm [$sram findITerm clk]]
  puts $channel "sram,$bank,clock_arrival,[value $name arrival_max_rise]"
  puts $channel "sram,$bank,clock_arrival_min,[value $name arrival_min_rise]"
  puts $channel "sram,$bank,clock_slew,[value $name slew_max_rise]"
  set inputs {}
  set outputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [get_full_name_of_iterm $iterm]]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  foreach pin $inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      puts $channel "sram_input,[get_full_name $pin],hold,[format %.2f $slack]"
    }
  }
  lassign [worst $inputs slack_min] slack failing
  puts $channel "sram,$bank,input_hold,$slack"
  puts $channel "sram,$bank,input_hold_failing,$failing"
  puts $channel "sram,$bank,input_count,[llength $inputs]"
  lassign [worst $inputs slack_max] slack failing
  puts $channel "sram,$bank,input_setup,$slack"
  lassign [worst $outputs slack_max] slack failing
  puts $channel "sram,$bank,read_setup,$slack"
  lassign [worst $outputs slack_min] slack failing
  puts $channel "sram,$bank,read_hold,$slack"

  set gate [$block findInst [format $power_gate_name $group $index]]
  if {$gate ne "NULL"} {
    set gate_name [$gate getName]
    puts $channel "gate,$bank,clock_arrival,[value $gate_name/CLK arrival_max_rise]"
    puts $channel "gate,$bank,clock_slew,[value $gate_name/CLK slew_max_rise]"
    puts $channel "gate,$bank,enable_setup,[value $gate_name/ENA slack_max]"
    puts $channel "gate,$bank,enable_hold,[value $gate_name/ENA slack_min]"
    puts $channel "gate,$bank,test_enable_setup,[value $gate_name/SE slack_max]"
    puts $channel "gate,$bank,test_enable_hold,[value $gate_name/SE slack_min]"
  }
}

# Every register and clock gate, by clock arrival
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    puts $channel "clock_pin,[get_full_name $pin],clock_arrival,[format %.2f $arrival]"
  }
}
foreach inst [find_instances_of ICG*] {
  puts $channel "clock_pin,[$inst getName]/CLK,clock_arrival,[value [$inst getName]/CLK arrival_max_rise]"
}

puts $channel "design,all,setup,[format %.2f [worst_slack -max]]"
puts $channel "design,all,hold,[format %.2f [worst_slack -min]]"
close $channel
report_checks -path_delay min -through [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] \
  -group_path_count 3 > [file rootname $output].hold.rpt
