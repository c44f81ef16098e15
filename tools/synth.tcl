# Synthesis of propus_bme at SS: gatesyn tools/synth.tcl OUTPUT_DIR THREADS SOURCES..

lassign $argv output_dir threads
set sources [lrange $argv 2 end]
file mkdir $output_dir
source flow/tech/generated/libraries.tcl
source flow/tech/generated/cells.tcl

# Libraries
# LVT is read first and gives the units, and the SRAM comes last. Classes outside the synthesis list are read
# only for the cells that the RTL names (the clock gates). With RVT free, the leakage price put three cells in
# four on RVT, the slow paths included. The SLVT share is checked below.
read_liberty {*}$liberty(LVT,SS)
read_liberty {*}$liberty(RVT,SS)
read_liberty {*}$liberty(SLVT,SS)
read_liberty $sram_liberty
read_lef $tech_lef $cell_lef(LVT) $cell_lef(RVT) $cell_lef(SLVT) $sram_lef
set barred_classes {}
foreach vt $vt_classes {
    if {$vt ni $synthesis_vt_classes} {
        lappend barred_classes "*_ASAP7_75t$vt_suffix($vt)"
    }
}
set_dont_use [concat $dont_use_cells $synthesis_dont_use_cells $barred_classes]
set_tie_cells -high $tie_high_cell -low $tie_low_cell -per_port
set_thread_count $threads

# Design
# Registers keep their names, values and polarity, and equal ones stay apart, so that each pairs with its RTL register.
read_rtl -top propus_bme {*}$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
read_sdc -read_dir /opt/signoff constraints/propus_bme.func.sdc

# Synthesis margin on core_clk setup, above the specification's 30 ps. Run 009 lost 55 ps between
# this estimate and the placed netlist before repair, mostly to the scan flops' setup and wires.
set setup_margin 55
set_clock_uncertainty -setup [expr {30 + $setup_margin}] [get_clocks core_clk]

# Port budgets count from the mean clock arrival at the registers. A zero latency makes synthesis count them so too,
# where its estimate of the tree would give inputs more time and outputs less.
set_clock_latency 0 [all_clocks]

# Clock gates stay as the RTL wrappers place them, also where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# Each row and plane of the array keeps its own copy of the step, and its own fan-out
set_dont_touch [get_cells -hierarchical {u_pe_array.g_row*.*_direction* u_pe_array.g_row*.*_valid*}]

synthesize -effort high -stages [file join $output_dir stages]

# Reports
report_results > [file join $output_dir results.txt]
report_cell_usage -flat > [file join $output_dir cells.txt]
report_design_area > [file join $output_dir area.txt]
report_checks -path_count 20 > [file join $output_dir timing.txt]
report_wns > [file join $output_dir slack.txt]
report_tns >> [file join $output_dir slack.txt]
report_estimate > [file join $output_dir estimate.txt]

# Vt mix
set count [dict create LVT 0 RVT 0 SLVT 0 macro 0]
set area [dict create LVT 0.0 RVT 0.0 SLVT 0.0 macro 0.0]
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    set class macro
    foreach vt $vt_classes {
        if {[string match "*_ASAP7_75t$vt_suffix($vt)" $name]} {
            set class $vt
        }
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + [get_property $cell area]}]
}
set cells [expr {[dict get $count LVT] + [dict get $count RVT] + [dict get $count SLVT]}]
set channel [open [file join $output_dir vt_mix.txt] w]
puts $channel [format "%-6s %8s %7s %12s" class cells share area_um2]
foreach class {LVT RVT SLVT macro} {
    set share [expr {$class eq "macro" ? "-" : [format %.1f%% [expr {100.0 * [dict get $count $class] / max($cells, 1)}]]}]
    puts $channel [format "%-6s %8d %7s %12.2f" $class [dict get $count $class] $share [dict get $area $class]]
}
close $channel

# The specification allows SLVT on at most 35% of the instances
set slvt_limit 35.0
set slvt_share [expr {100.0 * [dict get $count SLVT] / max($cells, 1)}]
if {$slvt_share > $slvt_limit} {
    error [format "SLVT holds %.1f%% of the cells, above %.0f%%" $slvt_share $slvt_limit]
}

write_netlist [file join $output_dir propus_bme.v]
