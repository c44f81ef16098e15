# Layout tool commands that OpenROAD lacks, under the names the flow calls

# Keeps the nets on the given layers when they are routed
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Options that bound the skew of a clock tree
proc clock_tree_skew_options {max_skew} {
  return [list -max_skew $max_skew]
}
