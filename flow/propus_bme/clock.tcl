# Clock trees of propus_bme

set block [ord::get_db_block]

# Trees
# The SRAM clock pins stay on core_clk, and the tree builder clocks each SRAM within 13 ps of
# the register that drives its enable (run 012). Taken off before the tree and tapped from it
# after, they came up to 175 ps behind (run 011).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_skew_options $clock_max_skew] -apply_ndr none

# Trunk
# Clock nets that drive no register run on the upper layers with double spacing, at the
# width that the router keeps, as the scan enable spines do.
create_ndr -name clock_trunk -spacing *2
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  set tree_cells 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [is_flop [$iterm getInst]]} {
      incr registers
    } else {
      incr tree_cells
    }
  }
  if {$registers == 0 && $tree_cells > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
keep_nets_on_layers $clock_trunk_layers [get_nets $trunk_nets]
puts "clock: [llength $trunk_nets] trunk nets"
