# Parts of the scan enable tree

# Groups of at most LIMIT items {x y object}, each no wider or taller than SPAN. Each cut goes
# across the longer side and shares the items out by the number of groups on either side, so
# the groups come out nearly full.
proc split_groups {items limit span {count 0}} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 0} {
    set count [expr {([llength $items] + $limit - 1) / $limit}]
  }
  if {$count <= 1 && max($width, $height) <= $span} {
    return [list $items]
  }
  set count [expr {max($count, 2)}]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $items]) * $first / $count)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span $first] \
    [split_groups [lrange $sorted $cut end] $limit $span [expr {$count - $first}]]]
}

# A buffer centered on (x, y), in database units, that drives the given input pins
proc drive_pins {name master x y pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# One level of a local tree: a buffer for each group, and the buffers' inputs as the next level's items
proc buffer_level {prefix master items limit span} {
  set inputs {}
  set index 0
  foreach group [split_groups $items $limit $span] {
    lassign [centroid $group] x y
    set inst [drive_pins ${prefix}_$index $master $x $y [lmap item $group {lindex $item 2}]]
    lappend inputs [list $x $y [$inst findITerm A]]
    incr index
  }
  return $inputs
}
