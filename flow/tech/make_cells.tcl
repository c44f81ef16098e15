# Writes cells.tcl, the cell lists of every stage: usage tclsh make_cells.tcl OUTPUT_DIR

source [file join [file dirname [info script]] kit.tcl]
lassign $argv output_dir

set settings [kit::make_settings]
set lib_dir [kit::path lib/NLDM]
set classes {LVT L RVT R SLVT SL}
set main_class LVT
set hold_class RVT
set fast_class SLVT

proc expand {value tag} {
    global lib_dir
    kit::expand $value [list {$(LIB_DIR)} $lib_dir {$(PLATFORM_DIR)} $kit::platform {$(PRIMARY_VT_TAG)} $tag PLACEHOLDER $tag]
}

proc drive {name} {
    if {![regexp {x([0-9]+)(?:p([0-9]+))?[a-zA-Z]*_ASAP7} $name -> whole fraction]} {
        return 0
    }
    return [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
}

# Views of every class
set cells [dict create]
set physical [dict create]
set incomplete {}
dict for {class tag} $classes {
    set slow [kit::liberty_cells [expand [dict get $settings WC_NLDM_LIB_FILES_T] $tag]]
    set typical [kit::liberty_names [expand [dict get $settings TC_NLDM_LIB_FILES_T] $tag]]
    set fast [kit::liberty_names [expand [dict get $settings BC_NLDM_LIB_FILES_T] $tag]]
    set macros [kit::macros [expand [dict get $settings SC_LEF] $tag]]
    dict for {name cell} $slow {
        if {$name ni $typical || $name ni $fast || ![dict exists $macros $name]} {
            lappend incomplete $name
            continue
        }
        dict set cell class $class
        dict set cells $name $cell
    }
    dict for {name macro} $macros {
        if {![dict exists $slow $name]} {
            dict set physical $name [dict merge $macro [dict create class $class]]
        }
    }
}
proc of_class {names class} {
    global cells physical
    set found {}
    foreach name $names {
        set view [expr {[dict exists $cells $name] ? [dict get $cells $name] : [dict get $physical $name]}]
        if {[dict get $view class] eq $class} {
            lappend found $name
        }
    }
    return $found
}
proc by_drive {names} {
    lsort -command {apply {{a b} { expr {[drive $a] < [drive $b] ? -1 : [drive $a] > [drive $b]} }}} $names
}
proc of_kind {kind} {
    global cells
    lsort [dict keys [dict filter $cells script {name cell} { expr {[dict get $cell kind] eq $kind} }]]
}

# Platform's bar
set platform_barred {}
foreach pattern [dict get $settings DONT_USE_CELLS] {
    lappend platform_barred {*}[lsearch -all -inline -glob [dict keys $cells] $pattern]
}
set platform_barred [lsort -unique $platform_barred]
set delay_cells [lsearch -all -inline -glob [dict keys $cells] HB*]

# Scan twins: same edge, outputs and drive
set scan_twins {}
set no_twin {}
foreach flop [of_kind flop] {
    if {[dict get $cells $flop async]} continue
    set twin ""
    foreach scan [of_kind scan_flop] {
        if {[dict get $cells $scan class] eq [dict get $cells $flop class]
                && [dict get $cells $scan edge] eq [dict get $cells $flop edge]
                && [dict get $cells $scan outputs] eq [dict get $cells $flop outputs]
                && [drive $scan] == [drive $flop]} {
            set twin $scan
        }
    }
    if {$twin eq ""} {
        lappend no_twin $flop
    } else {
        lappend scan_twins $flop $twin
    }
}

# Barred in every stage
# The platform bars scan flops, clock gates and the HB delay cells with the small cells. Scan and the RTL wrappers
# place the first two, and layout may resize them. The delay cells are freed for hold repair at the SRAM inputs.
set dont_use {}
foreach name $platform_barred {
    set kind [dict get $cells $name kind]
    if {$kind ni {scan_flop clock_gate} && $name ni $delay_cells} {
        lappend dont_use $name
    }
}
set dont_use [lsort -unique [concat $dont_use $no_twin $incomplete]]

# Barred in synthesis only
set synthesis_dont_use [lsort -unique [concat [of_kind scan_flop] [of_kind latch] $delay_cells]]
set usable [lsort [lmap name [dict keys $cells] { expr {$name in $dont_use ? [continue] : $name} }]]

# Clock tree
set strong_buffers [lmap name [lsearch -all -inline -glob $usable BUFx*] { expr {[drive $name] >= 4 ? $name : [continue]} }]
set clock_buffers [by_drive [of_class $strong_buffers $main_class]]
set clock_inverters [by_drive [of_class [lsearch -all -inline -glob $usable CKINV*] $main_class]]
set clock_root_buffer [lindex $clock_buffers end]

# Hold repair
set hold_buffer [lindex [by_drive [of_class [lsearch -all -inline -glob $usable BUFx*] $hold_class]] 0]
set hold_cells [concat [lsort [of_class $delay_cells $hold_class]] $hold_buffer]

# Ties, taps, fill
set main_tag [dict get $classes $main_class]
lassign [expand [dict get $settings TIEHI_CELL_AND_PORT] $main_tag] tie_high tie_high_pin
lassign [expand [dict get $settings TIELO_CELL_AND_PORT] $main_tag] tie_low tie_low_pin
set tap_cell [expand [dict get $settings TAP_CELL_NAME] $main_tag]
set channel [open [kit::path openRoad/tapcell.tcl] r]
if {![regexp {\-distance\s+([0-9.]+)} [read $channel] -> tap_distance]} {
    error "the platform's tapcell.tcl gives no distance"
}
close $channel
set fillers {}
set decaps {}
foreach prefix [dict get $settings FILL_CELLS_T] {
    dict for {class tag} $classes {
        set name $prefix$tag
        if {![dict exists $physical $name]} {
            error "$name has no LEF view"
        }
        if {[string match DECAP* $name]} {
            lappend decaps $name
        } else {
            lappend fillers $name
        }
    }
}
set by_width {apply {{a b} {
    global physical
    set left [lindex [dict get $physical $a size] 0]
    set right [lindex [dict get $physical $b size] 0]
    expr {$left > $right ? -1 : $left < $right}
}}}
set fillers [lsort -command $by_width $fillers]
set decaps [lsort -command $by_width $decaps]
foreach name [list $tie_high $tie_low $tap_cell {*}$hold_cells {*}$clock_buffers {*}$clock_inverters] {
    if {![dict exists $cells $name] && ![dict exists $physical $name]} {
        error "$name is not a complete cell of the kit"
    }
}

# Scan lockup
set low_latches [lmap name [of_kind latch] { expr {[dict get $cells $name edge] eq "fall" ? $name : [continue]} }]
set lockup [lindex [by_drive [of_class $low_latches $main_class]] 0]

# Output
proc block {name values} {
    set lines [list "set $name \{"]
    foreach value $values {
        lappend lines "    $value"
    }
    lappend lines "\}"
    return $lines
}
set lines [list \
    "# Generated by flow/tech/make_cells.tcl from the ASAP7 kit's Liberty, LEF and platform settings. Do not edit." \
    "" \
    "# Barred everywhere: the platform's DONT_USE_CELLS less scan flops, clock gates and HB delay cells," \
    "# flops with no scan twin of the same outputs, and cells that lack a view at SS, TT or FF." \
    "# The asynchronous set/clear flop stays usable for the reset synchronizers, which no chain passes."]
lappend lines {*}[block dont_use_cells $dont_use] ""
lappend lines "# Also barred in synthesis: scan flops and latches, which only scan adds, and delay cells, which only hold repair adds"
lappend lines {*}[block synthesis_dont_use_cells $synthesis_dont_use] ""
lappend lines "# Classes that synthesis maps to, main class first. $hold_class is left to hold repair and leakage recovery."
lappend lines "set synthesis_vt_classes {$main_class $fast_class}" ""
lappend lines "# Scan flop for each flop, as pairs"
set pairs {}
foreach {flop scan} $scan_twins {
    lappend pairs "$flop $scan"
}
lappend lines {*}[block scan_twins $pairs] "set lockup_latch $lockup" ""
lappend lines "# Clock tree, weakest first" {*}[block clock_buffers $clock_buffers] {*}[block clock_inverters $clock_inverters]
lappend lines "set clock_root_buffer $clock_root_buffer" ""
lappend lines "# Hold repair, in $hold_class" {*}[block hold_cells $hold_cells] "set hold_vt_class $hold_class" ""
lappend lines "# Ties" "set tie_high_cell {$tie_high $tie_high_pin}" "set tie_low_cell {$tie_low $tie_low_pin}" ""
lappend lines "# Taps and end caps, at the platform's spacing in um" "set tap_cell $tap_cell" "set endcap_cell $tap_cell" "set tap_distance $tap_distance" ""
lappend lines "# Fill, widest first" {*}[block filler_cells $fillers] {*}[block decap_cells $decaps]
kit::write_file [file join $output_dir cells.tcl] $lines
