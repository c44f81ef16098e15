# SRAM row and pin sides of propus_bme

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $micron}]
set core_ly [expr {double([$core yMin]) / $micron}]
set core_ux [expr {double([$core xMax]) / $micron}]
set core_uy [expr {double([$core yMax]) / $micron}]
set core_cx [expr {($core_lx + $core_ux) / 2}]

# Banks by group and index
set banks {}
foreach inst [find_instances_of $sram_master] {
  set name [$inst getName]
  if {[regexp -nocase $previous_sram_pattern $name -> index]} {
    set group previous
  } elseif {[regexp -nocase $next_sram_pattern $name -> index]} {
    set group next
  } else {
    error "SRAM $name belongs to neither frame group"
  }
  if {[dict exists $banks $group $index]} {
    error "SRAMs [[dict get $banks $group $index] getName] and $name both read as $group bank $index"
  }
  dict set banks $group $index $inst
}
set group_size [expr {$sram_count / 2}]
foreach group {previous next} {
  for {set index 0} {$index < $group_size} {incr index} {
    if {![dict exists $banks $group $index]} {
      error "no SRAM found for $group bank $index"
    }
  }
}

# Slots run from west to east: previous banks 0 to 4, then next banks 4 to 0, so
# bank 4 of each group faces its counterpart across the center channel. The west
# SRAM of each pair is mirrored so that both pin edges face the channel, and the
# read data stays at the bottom of every SRAM.
set master [[lindex [dict values [dict get $banks previous]] 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $micron}]
set sram_height [expr {double([$master getHeight]) / $micron}]
set row_width [expr {$sram_count * $sram_width + $sram_count / 2 * $sram_channel}]
if {$row_width > $core_ux - $core_lx} {
  error [format "SRAM row of %.2f um does not fit a core %.2f um wide" $row_width [expr {$core_ux - $core_lx}]]
}
set row_x [expr {round(($core_cx - $row_width / 2) * $micron) / double($micron)}]
set row_y [expr {$core_ly + floor(($core_uy - $sram_height - $core_ly) / $row_height) * $row_height}]
set halo_x [expr {round([lindex $sram_halo 0] * $micron)}]
set halo_y [expr {round([lindex $sram_halo 1] * $micron)}]

for {set slot 0} {$slot < $sram_count} {incr slot} {
  if {$slot < $group_size} {
    set inst [dict get $banks previous $slot]
  } else {
    set inst [dict get $banks next [expr {$sram_count - 1 - $slot}]]
  }
  set x [expr {$row_x + $slot * $sram_width + ($slot + 1) / 2 * $sram_channel}]
  set orientation [expr {$slot % 2 == 0 ? "MY" : "R0"}]

  # Without -exact the SRAM is moved onto the M4 track grid, so the pins of the
  # mirrored copies sit on tracks too.
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  set box [$inst getBBox]
  puts [format "%-40s slot %d %s at %.3f %.3f" [$inst getName] $slot [$inst getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}

# West pins stay beside the logic band, scan pins in chain order from the bottom
set band_top [expr {$row_y - [lindex $sram_halo 1]}]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $micron}]
set chain_count [expr {[llength $core_chains] + [llength $register_chains]}]
set chain_pitch [expr {($band_top - $core_ly) / $chain_count}]
set scan_layer [lindex $horizontal_pin_layers 0]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set y [expr {$core_ly + ($chain + 0.5) * $chain_pitch}]
  place_pin -pin_name scan_in\[$chain\] -layer $scan_layer -location [list $die_lx [expr {$y + 0.48}]] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $scan_layer -location [list $die_lx [expr {$y - 0.48}]] -force_to_die_boundary
}

# Fill and initial vectors enter over the center channel, refined vectors leave below the array
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set north [format "top:%.2f-%.2f" [expr {$core_cx - $north_pin_span / 2}] [expr {$core_cx + $north_pin_span / 2}]]
set south [format "bottom:%.2f-%.2f" [expr {$core_cx - $south_pin_span / 2}] [expr {$core_cx + $south_pin_span / 2}]]
set_io_pin_constraint -pin_names [port_names {fill_* initial_*}] -region $north
set_io_pin_constraint -pin_names [port_names {refined_*}] -region $south
set_io_pin_constraint -pin_names [port_names $west_pins] -region [format "left:%.2f-%.2f" $core_ly $band_top]
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers
