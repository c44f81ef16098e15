# Readers for the installed ASAP7 kit, shared by the make_*.tcl generators

namespace eval kit {
    variable platform [file join $::env(FLOW_HOME) platforms asap7]
}

# Path inside the platform, written so that generated files stay portable
proc kit::path {relative} {
    return [file join $kit::platform $relative]
}

proc kit::portable {path} {
    set prefix "$kit::platform/"
    if {[string first $prefix $path] != 0} {
        error "$path lies outside the kit"
    }
    return "\$::env(FLOW_HOME)/platforms/asap7/[string range $path [string length $prefix] end]"
}

proc kit::open_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    return $channel
}

# The platform's make settings, with continuation lines joined and += appended.
# Values keep their make references; expand them with kit::expand.
proc kit::make_settings {} {
    set channel [kit::open_text [kit::path config.mk]]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set settings [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*([+?]?=)\s*(.*?)\s*$} $line -> name operator value]} {
            continue
        }
        set value [regsub -all {\s+} $value " "]
        if {$operator eq "+=" && [dict exists $settings $name]} {
            dict append settings $name " $value"
        } elseif {$operator ne "?=" || ![dict exists $settings $name]} {
            dict set settings $name $value
        }
    }
    return $settings
}

proc kit::expand {value substitutions} {
    set result [string map $substitutions $value]
    if {[regexp {\$[(\{]} $result]} {
        error "unexpanded make reference in '$result'"
    }
    return $result
}

# Routing layers of the technology LEF, bottom first
proc kit::routing_layers {lef} {
    set channel [kit::open_text $lef]
    set layers {}
    set name ""
    while {[gets $channel line] >= 0} {
        set line [regsub {#.*$} $line ""]
        if {$name eq ""} {
            regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name
            set body ""
            continue
        }
        if {!([regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $name)} {
            append body $line \n
            continue
        }
        if {[regexp {(?n)^\s*TYPE\s+ROUTING\s*;} $body]} {
            lappend layers [kit::routing_layer $name $body]
        }
        set name ""
    }
    close $channel
    return $layers
}

proc kit::routing_layer {name body} {
    set layer [dict create name $name direction "" pitch {} width "" offset {} row_pitch {}]
    if {[regexp {(?n)^\s*DIRECTION\s+(\S+)\s*;} $body -> direction]} {
        dict set layer direction $direction
    }
    if {[regexp {(?n)^\s*PITCH\s+([0-9.]+)(?:\s+([0-9.]+))?\s*;} $body -> first second]} {
        dict set layer pitch [expr {$second eq "" ? [list $first $first] : [list $first $second]}]
    }
    if {[regexp {(?n)^\s*WIDTH\s+([0-9.]+)\s*;} $body -> width]} {
        dict set layer width $width
    }
    if {[regexp {(?n)^\s*OFFSET\s+(-?[0-9.]+)\s*;} $body -> offset]} {
        dict set layer offset $offset
    }
    if {[regexp {LEF58_PITCH\s*"\s*PITCH\s+([0-9.]+)\s+FIRSTLASTPITCH\s+([0-9.]+)} $body -> inner outer]} {
        dict set layer row_pitch [list $inner $outer]
    }
    return $layer
}

# Macros of a LEF: name -> {class size {width height} site}
proc kit::macros {lef} {
    set channel [kit::open_text $lef]
    set macros [dict create]
    set macro ""
    set in_pin 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            dict set macros $macro [dict create class "" size {} site ""]
            set in_pin 0
        } elseif {$macro eq ""} {
            continue
        } elseif {[regexp {^\s*(PIN|OBS)\M} $line]} {
            set in_pin 1
        } elseif {!$in_pin && [regexp {^\s*CLASS\s+([^;]+?)\s*;} $line -> class]} {
            dict set macros $macro class $class
        } elseif {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set macros $macro size [list $width $height]
        } elseif {[regexp {^\s*SITE\s+(\S+)\s*;} $line -> site]} {
            dict set macros $macro site $site
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $macro} {
            set macro ""
        }
    }
    close $channel
    return $macros
}

# Signal pin rectangles of one macro on one layer, in um from the macro origin
proc kit::pin_rectangles {lef macro layer} {
    set channel [kit::open_text $lef]
    set inside 0
    set pin ""
    set current ""
    set rectangles {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set inside [expr {$name eq $macro}]
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set current ""
        } elseif {[regexp {^\s*(OBS|END\s+\S+)\s*$} $line -> ended] && $ended eq "END $pin"} {
            set pin ""
        } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> current]} {
        } elseif {$pin ne "" && $current eq $layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            lappend rectangles [list $x1 $y1 $x2 $y2]
        }
    }
    close $channel
    return $rectangles
}

# Cells of Liberty files: name -> {area outputs inputs kind edge async}.
# kind is logic, flop, latch, clock_gate or scan_flop. edge is the active clock edge of a flop,
# or the edge that opens a latch.
proc kit::liberty_cells {files} {
    set cells [dict create]
    foreach file $files {
        set channel [kit::open_text $file]
        set cell ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
                if {[dict exists $cells $cell]} {
                    set cell ""
                    continue
                }
                dict set cells $cell [dict create area 0 outputs {} inputs {} kind logic edge "" async 0]
                set pin ""
            } elseif {$cell eq ""} {
                continue
            } elseif {[regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area] && $pin eq ""} {
                dict set cells $cell area $area
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
                if {$direction in {input output}} {
                    set key ${direction}s
                    dict set cells $cell $key [linsert [dict get $cells $cell $key] end $pin]
                }
                set pin ""
            } elseif {[regexp {^\s*ff\s*\(} $line]} {
                dict set cells $cell kind flop
            } elseif {[regexp {^\s*latch\s*\(} $line]} {
                dict set cells $cell kind latch
            } elseif {[regexp {clock_gating_integrated_cell} $line]} {
                dict set cells $cell kind clock_gate
            } elseif {[regexp {^\s*(?:clocked_on|enable)\s*:\s*"?([^";]+)} $line -> clock]} {
                dict set cells $cell edge [expr {[string match "!*" [string trim $clock]] ? "fall" : "rise"}]
            } elseif {[regexp {^\s*(clear|preset)\s*:} $line]} {
                dict set cells $cell async 1
            }
        }
        close $channel
    }
    dict for {name cell} $cells {
        if {[dict get $cell kind] eq "flop" && "SE" in [dict get $cell inputs] && "SI" in [dict get $cell inputs]} {
            dict set cells $name kind scan_flop
        }
    }
    return $cells
}

# Cell names of Liberty files, without their details
proc kit::liberty_names {files} {
    set names {}
    foreach file $files {
        set channel [kit::open_text $file]
        foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([^")\s]+)} [read $channel]] {
            lappend names $name
        }
        close $channel
    }
    return [lsort -unique $names]
}

proc kit::write_file {path lines} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel [join $lines \n]
    puts $channel ""
    close $channel
}
