# Procedures shared by the measurement scripts

set measure_dir $::env(MEASURE_DIR)
file mkdir $measure_dir

proc open_report {name} {
  return [open [file join $::measure_dir $name] w]
}

# Setup and hold slack of every timing endpoint, in ps. A check that does not apply reads INF and
# is left empty, and an end with neither is left out.
proc endpoint_slacks {} {
  set slacks {}
  foreach pin [sta::endpoints] {
    set pair {}
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      lappend pair [expr {[string is double -strict $slack] && abs($slack) < 1e9 ? $slack : ""}]
    }
    if {$pair ne {{} {}}} {
      dict set slacks [get_full_name $pin] $pair
    }
  }
  if {![dict size $slacks]} {
    error "no constrained timing endpoint"
  }
  return $slacks
}

# Wire capacitance (fF) and the sum of all resistors (ohm) of each net in a SPEF file. Names lose their
# escapes, so that they match the database's.
proc spef_totals {file} {
  set names {}
  set totals {}
  set net ""
  set section ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      {\*C_UNIT *} - {\*R_UNIT *} {
        if {$line ni {"*C_UNIT 1 PF" "*R_UNIT 1 OHM"}} {
          error "$file: $line, where 1 PF and 1 OHM are read"
        }
      }
      {\*D_NET *} {
        lassign [split $line] - id capacitance
        set net [expr {[dict exists $names $id] ? [dict get $names $id] : [string map {\\ {}} $id]}]
        set resistance 0.0
        set section ""
      }
      {\*RES*} {
        set section resistors
      }
      {\*CAP*} - {\*CONN*} {
        set section ""
      }
      {\*END*} {
        dict set totals $net [list [expr {1000.0 * $capacitance}] $resistance]
        set net ""
        set section ""
      }
      default {
        if {$section eq "resistors"} {
          set resistance [expr {$resistance + [lindex [split $line] 3]}]
        } elseif {$net eq "" && [regexp {^(\*\d+) (\S+)$} $line -> id name]} {
          dict set names $id [string map {\\ {}} $name]
        }
      }
    }
  }
  close $channel
  if {![dict size $totals]} {
    error "$file holds no net"
  }
  return $totals
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

# Extraction of the routed layout, read back as sign-off reads it. The extraction takes its via
# resistance from set_layer_rc, so the platform's values are set first, whatever table the stage used.
proc read_extracted_parasitics {spef} {
  source $::platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
