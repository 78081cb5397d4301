# Scan chain order by clock branch

# The chains are stitched again once the tree is built. Each chain walks
# the clock tree within its own region, so that consecutive registers share
# a leaf or a branch and their hold check keeps the credit for the common
# clock path. At each branch point the later subtrees go first, so that a
# hop seldom runs into a later clock.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set chain_count 8
set fabric_chain 7

# Subtrees whose latest registers lie within this much of the latest left
# at a branch point count as equal, and the nearest of them goes first.
set ::arrival_window 0.03

# A hop takes a lock-up latch when its hold slack before repair, at the
# flow's margin, is short by more than one sg13g2_dlygate4sd3_1 gives at
# that corner.
set margin $::env(HOLD_SLACK_MARGIN)
set latch_deficit {fast 0.25 slow 0.5}

# Return the loads of a net that are not its driver.
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return $input
}

# Return the nets from the clock port down to a net, traced back through
# clock gates (their CLK pin) and buffers or delay cells (their A pin).
proc clock_nets {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [lreverse $nets]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_order: clock net [$net getName] has no driver"
    }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan_order: cannot trace the clock back through [[$driver getInst] getName]"
    }
    set net [$input getNet]
    lappend nets $net
  }
  error "scan_order: clock path of [$net getName] is too deep"
}

proc distance {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Walk the subtree below a clock net and return its registers of the
# current region in order. Registers on one leaf go in nearest-neighbour
# order from the current position, kept in ::walk_x and ::walk_y.
proc walk_tree {net} {
  set order {}
  if {[dict exists $::tree_registers $net]} {
    set left {}
    foreach name [dict get $::tree_registers $net] {
      if {[dict exists $::members $name]} {
        lappend left $name
      }
    }
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach name $left {
        lassign [dict get $::registers $name] inst x y
        set d [distance $x $y $::walk_x $::walk_y]
        if {$d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      set name [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $name
      lassign [dict get $::registers $name] inst ::walk_x ::walk_y
    }
  }
  if {![dict exists $::tree_children $net]} {
    return $order
  }
  set left {}
  foreach child [dict keys [dict get $::tree_children $net]] {
    if {[dict exists $::subtree_latest $child]} {
      lappend left $child
    }
  }
  while {[llength $left]} {
    set top -Inf
    foreach child $left {
      set top [expr {max($top, [dict get $::subtree_latest $child])}]
    }
    set best ""
    set best_distance Inf
    foreach child $left {
      if {[dict get $::subtree_latest $child] < $top - $::arrival_window} {
        continue
      }
      lassign [dict get $::subtree_centre $child] x y
      set d [distance $x $y $::walk_x $::walk_y]
      if {$d < $best_distance} {
        set best $child
        set best_distance $d
      }
    }
    set left [lsearch -all -inline -not -exact $left $best]
    lappend order {*}[walk_tree $best]
  }
  return $order
}

# Give each subtree its latest fast-corner arrival and its centre, over
# the registers of the current region.
proc summarize {net} {
  set latest -Inf
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {[dict exists $::tree_registers $net]} {
    foreach name [dict get $::tree_registers $net] {
      if {![dict exists $::members $name]} {
        continue
      }
      lassign [dict get $::registers $name] inst x y clock fast
      set latest [expr {max($latest, $fast)}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {[dict exists $::tree_children $net]} {
    foreach child [dict keys [dict get $::tree_children $net]] {
      lassign [summarize $child] child_latest child_count child_x child_y
      if {$child_count == 0} {
        continue
      }
      set latest [expr {max($latest, $child_latest)}]
      set sum_x [expr {$sum_x + $child_x * $child_count}]
      set sum_y [expr {$sum_y + $child_y * $child_count}]
      incr count $child_count
    }
  }
  if {$count == 0} {
    return {-Inf 0 0.0 0.0}
  }
  dict set ::subtree_latest $net $latest
  dict set ::subtree_centre $net [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  return [list $latest $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Walk one region's registers on one clock, from the chain's scan_in pin
# or on from the last register walked.
proc walk_region {names root chain {from_pin 1}} {
  set ::members {}
  foreach name $names {
    dict set ::members $name 1
  }
  set ::subtree_latest {}
  set ::subtree_centre {}
  summarize $root
  if {$from_pin} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set ::walk_x [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]
    set ::walk_y [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]
  }
  set order [walk_tree $root]
  if {[llength $order] != [llength $names]} {
    error "scan_order: the walk of chain $chain reached [llength $order] of its [llength $names] registers"
  }
  return $order
}

# Split registers into regions of equal count, halving along the longer
# side of their box.
proc split_regions {names count} {
  if {$count == 1} {
    return [list $names]
  }
  set xs {}
  set ys {}
  set entries {}
  foreach name $names {
    lassign [dict get $::registers $name] inst x y
    lappend xs $x
    lappend ys $y
    lappend entries [list $name $x $y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted {}
  foreach entry [lsort -real -index [expr {$width > $height ? 1 : 2}] $entries] {
    lappend sorted [lindex $entry 0]
  }
  set lower [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $lower / $count}]
  return [concat [split_regions [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
    [split_regions [lrange $sorted $cut end] [expr {$count - $lower}]]]
}

# Measure the clock arrival of each register clock net at both corners,
# midway between early and late as the port budgets take it.
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL" || [dict exists $arrivals $net]} {
    continue
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $times] != 1} {
    error "scan_order: [[$iterm getInst] getName] is clocked by [dict size $times] clocks"
  }
  set clock [lindex [dict keys $times] 0]
  dict set arrivals $net [list $clock [expr {1e9 * [dict get $times $clock fast]}] [expr {1e9 * [dict get $times $clock slow]}]]
}

# collect the scan registers and their clock trees
set ::registers {}
set ::tree_registers {}
set ::tree_children {}
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $arrivals $net]} {
    error "scan_order: no clock arrival at [$inst getName]"
  }
  lassign [dict get $arrivals $net] clock fast slow
  set box [$inst getBBox]
  set name [$inst getName]
  dict set ::registers $name [list $inst [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] $clock $fast $slow]
  dict lappend ::tree_registers $net $name
  set path [clock_nets $net]
  dict set roots $clock [lindex $path 0]
  for {set level 1} {$level < [llength $path]} {incr level} {
    dict set ::tree_children [lindex $path [expr {$level - 1}]] [lindex $path $level] 1
  }
}
if {[lsort [dict keys $roots]] ne {clk fabric_clk}} {
  error "scan_order: scan registers on clocks [dict keys $roots], expected clk and fabric_clk"
}

# Form the fabric chain's region from the fabric_clk registers and the
# clk registers nearest their box, and split the other clk registers into
# seven regions. Each region is walked from its chain's scan_in pin, and
# the fabric chain walks its clk registers ahead of its fabric_clk ones.
set compute {}
set fabric {}
set fabric_xs {}
set fabric_ys {}
dict for {name entry} $::registers {
  lassign $entry inst x y clock
  if {$clock eq "clk"} {
    lappend compute $name
  } else {
    lappend fabric $name
    lappend fabric_xs $x
    lappend fabric_ys $y
  }
}
set fabric_share [expr {[dict size $::registers] / $chain_count - [llength $fabric]}]
if {$fabric_share < 0} {
  error "scan_order: [llength $fabric] fabric_clk registers exceed a chain"
}
set fabric_box [list [tcl::mathfunc::min {*}$fabric_xs] [tcl::mathfunc::min {*}$fabric_ys] \
  [tcl::mathfunc::max {*}$fabric_xs] [tcl::mathfunc::max {*}$fabric_ys]]
lassign $fabric_box left bottom right top
set ranked {}
foreach name $compute {
  lassign [dict get $::registers $name] inst x y
  set d [expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}]
  lappend ranked [list $name $d]
}
set ranked [lsort -real -index 1 $ranked]
set near {}
foreach entry [lrange $ranked 0 [expr {$fabric_share - 1}]] {
  lappend near [lindex $entry 0]
}
set others {}
foreach entry [lrange $ranked $fabric_share end] {
  lappend others [lindex $entry 0]
}

# walk each region
set chains {}
set chain 0
foreach region [split_regions $others [expr {$chain_count - 1}]] {
  dict set chains $chain [walk_region $region [dict get $roots clk] $chain]
  incr chain
}
dict set chains $fabric_chain [concat [walk_region $near [dict get $roots clk] $fabric_chain] \
  [walk_region $fabric [dict get $roots fabric_clk] $fabric_chain 0]]

# Start and end each chain on a register clocked within 0.2 ns of its
# clock's mean arrival at the slow corner. Sign-off holds every register
# on a port path to 0.5 ns of the mean, and the walk would start on the
# latest registers and end on the earliest. The precoder output register
# and a reset synchronizer's first stage may not reach a port either.
set ::arrival_sums {}
set ::arrival_counts {}
dict for {name entry} $::registers {
  lassign $entry inst x y clock fast slow
  dict incr ::arrival_counts $clock
  dict set ::arrival_sums $clock [expr {([dict exists $::arrival_sums $clock] ? [dict get $::arrival_sums $clock] : 0.0) + $slow}]
}

proc port_register {name} {
  lassign [dict get $::registers $name] inst x y clock fast slow
  set mean [expr {[dict get $::arrival_sums $clock] / [dict get $::arrival_counts $clock]}]
  return [expr {abs($slow - $mean) <= 0.2 && ![string match u_port.* $name] && ![string match {*_reset.stage\[0\]*} $name]}]
}

dict for {chain names} $chains {
  for {set index 0} {$index < [llength $names]} {incr index} {
    if {[port_register [lindex $names $index]]} {
      break
    }
  }
  if {$index == [llength $names]} {
    error "scan_order: chain $chain has no register near its clock's mean arrival"
  }
  set names [concat [list [lindex $names $index]] [lreplace $names $index $index]]
  for {set index [expr {[llength $names] - 1}]} {$index > 0} {incr index -1} {
    if {[port_register [lindex $names $index]]} {
      break
    }
  }
  dict set chains $chain [concat [lreplace $names $index $index] [list [lindex $names $index]]]
}

# Find each chain's input net, the net at the SCD pin of its first
# register, and the cell that takes the last register's Q to scan_out.
proc scan_in_net {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $net
      }
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set next [$output getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "scan_order: scan_in\[$chain\] reaches no SCD pin through buffers"
}

proc scan_out_input {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set input NULL
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      return $input
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan_order: scan_out\[$chain\] is not driven from a scan register through buffers"
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set heads $chain [scan_in_net $chain]
  dict set tails $chain [scan_out_input $chain]
  if {[dict get $tails $chain] eq "NULL"} {
    error "scan_order: scan_out\[$chain\] has no buffer after its last register"
  }
}

# Free every SCD pin, then connect each one to the Q of the register
# before it. A Q net already at eight loads passes the hop through a
# buffer of its own, because sign-off counts fanout to eight.
set old_nets {}
dict for {name entry} $::registers {
  set scd [[lindex $entry 0] findITerm SCD]
  dict set old_nets [[$scd getNet] getName] 1
  $scd disconnect
}

set ::fanout_buffers 0
proc hop_source {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {[load_count $net] < 8} {
    return $net
  }
  set block [ord::get_db_block]
  set index [incr ::fanout_buffers]
  set output [odb::dbNet_create $block scan_fanout_net_$index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_fanout_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

dict for {chain names} $chains {
  set previous [dict get $heads $chain]
  set first [lindex [dict get $::registers [lindex $names 0]] 0]

  # move the scan_in buffer to the new first register
  set head_driver [driver_of $previous]
  if {$head_driver ne "NULL" && [[$head_driver getInst] findITerm A] ne "NULL"} {
    set box [$first getBBox]
    [$head_driver getInst] setLocation [$box xMin] [$box yMin]
  }

  foreach name $names {
    set inst [lindex [dict get $::registers $name] 0]
    [$inst findITerm SCD] connect $previous
    set previous [hop_source $inst]
  }

  # move scan_out's first buffer onto the last register
  set tail [dict get $tails $chain]
  set last [lindex [dict get $::registers [lindex $names end]] 0]
  $tail disconnect
  $tail connect [hop_source $last]
  set box [$last getBBox]
  [$tail getInst] setLocation [$box xMin] [$box yMin]
}

# Remove the buffers that carried old hops and now drive nothing.
set removed 0
dict for {net_name flag} $old_nets {
  set net [$block findNet $net_name]
  while {$net ne "NULL" && [load_count $net] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || [[[$driver getInst] getMaster] findMTerm SCD] ne "NULL"} {
      break
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}
puts "Scan order: $removed buffers of the old hops removed, $::fanout_buffers hops through a buffer of their own"

# Return the net that clocks a lock-up latch for a hop out of a register:
# the register's own clock net, else the nearest leaf net beside it under
# the same buffer with room for one more load, else a new leaf buffer on
# that trunk, else the first net above it with room. A trunk net runs the
# length of its gate's registers, and a latch hung on it at its far end had
# a 169 ps edge at the typical corner (run 39).
proc lockup_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {[load_count $net] < 8} {
    return $net
  }
  set leaf_driver [driver_of $net]
  if {$leaf_driver ne "NULL" && [string match sg13g2_buf_* [[[$leaf_driver getInst] getMaster] getName]]
      && [[[$leaf_driver getInst] findITerm A] getNet] ne "NULL"} {
    set trunk [[[$leaf_driver getInst] findITerm A] getNet]
    set box [$inst getBBox]
    set best NULL
    set best_distance Inf
    foreach iterm [$trunk getITerms] {
      set sibling [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$sibling getMaster] getName]]} {
        continue
      }
      set leaf [[$sibling findITerm X] getNet]
      if {$leaf eq "NULL" || [load_count $leaf] >= 8} {
        continue
      }
      set sibling_box [$sibling getBBox]
      set d [distance [$box xMin] [$box yMin] [$sibling_box xMin] [$sibling_box yMin]]
      if {$d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
    if {$best ne "NULL"} {
      return $best
    }

    # Give the latch a leaf buffer of its own on the trunk, beside the
    # register, when every leaf is full.
    if {[load_count $trunk] < 8} {
      set block [ord::get_db_block]
      set index [incr ::lockup_leaves]
      set leaf [odb::dbNet_create $block scan_lockup_leaf_net_$index]
      $leaf setSigType CLOCK
      set buffer [odb::dbInst_create $block [[$leaf_driver getInst] getMaster] scan_lockup_leaf_$index]
      [$buffer findITerm A] connect $trunk
      [$buffer findITerm X] connect $leaf
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      return $leaf
    }
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[load_count $net] < 8} {
      return $net
    }
    set input [clock_input [[driver_of $net] getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan_order: no clock net with room for a lock-up latch above [$inst getName]"
}

# Return a tie-high net within 50 um that has room for one more load, or
# a new tie cell beside the location.
proc tie_high {x y} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set best NULL
  set best_distance [expr {50.0 * $unit}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL" || [load_count $net] >= 8 || [llength [$net getBTerms]]} {
      continue
    }
    set box [$inst getBBox]
    set d [distance [$box xMin] [$box yMin] $x $y]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best ne "NULL"} {
    return $best
  }
  set index [incr ::lockup_ties]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_$index]
  set net [odb::dbNet_create $block scan_lockup_tie_net_$index]
  [$tie findITerm L_HI] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  return $net
}

# Put a lock-up latch on a hop, clocked with the launching register and
# open while that clock is low.
set ::lockup_ties 0
set ::lockup_leaves 0
set ::lockups {}
proc add_lockup {launch capture} {
  set block [ord::get_db_block]
  set index [llength $::lockups]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$index]
  set scd [$capture findITerm SCD]
  set source [$scd getNet]
  set output [odb::dbNet_create $block scan_lockup_net_$index]
  $scd disconnect
  $scd connect $output
  [$latch findITerm D] connect $source
  [$latch findITerm Q] connect $output
  [$latch findITerm GATE_N] connect [lockup_clock $launch]
  set box [$launch getBBox]
  [$latch findITerm RESET_B] connect [tie_high [$box xMin] [$box yMin]]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  lappend ::lockups [list $latch [$launch getName] [$capture getName]]
}

# latch the change of clock on the fabric chain
set names [dict get $chains $fabric_chain]
set change [expr {[llength $names] - [llength $fabric]}]
if {$change > 0} {
  add_lockup [lindex [dict get $::registers [lindex $names [expr {$change - 1}]]] 0] [lindex [dict get $::registers [lindex $names $change]] 0]
}

# Latch the hops that would need more than one delay cell at either
# corner. Hops in from scan_in and out to scan_out are left to repair.
estimate_parasitics -placement
set hops {}
foreach scene {fast slow} {
  set limit [expr {$margin - [dict get $latch_deficit $scene]}]
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SCD"} {
      continue
    }
    set capture [[sta::sta_to_db_pin $pin] getInst]
    set driver [driver_of [[$capture findITerm SCD] getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set launch [$driver getInst]
    if {[string match scan_fanout_* [$launch getName]]} {
      set launch [[driver_of [[$launch findITerm A] getNet]] getInst]
    }
    if {[[$launch getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    dict set hops [$capture getName] [list $launch $capture]
  }
}
dict for {name hop} $hops {
  add_lockup {*}$hop
}
if {[llength $::lockups]} {
  estimate_parasitics -placement
}

# report the chains
dict for {chain names} [lsort -stride 2 -integer -index 0 $chains] {
  set clocks {}
  set length 0.0
  lassign [dict get $::registers [lindex $names 0]] inst previous_x previous_y
  set xs {}
  set ys {}
  foreach name $names {
    lassign [dict get $::registers $name] inst x y clock
    dict set clocks $clock 1
    lappend xs $x
    lappend ys $y
    set length [expr {$length + [distance $x $y $previous_x $previous_y]}]
    set previous_x $x
    set previous_y $y
  }
  puts [format "Scan chain %d: %d registers on %s, %.0f um between registers within (%.0f %.0f) to (%.0f %.0f), %s to %s" \
    $chain [llength $names] [join [dict keys $clocks] " and "] $length \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
    [lindex $names 0] [lindex $names end]]
}
foreach lockup $::lockups {
  lassign $lockup latch launch capture
  puts "Scan lock-up latch [$latch getName]: $launch to $capture, clocked by [[[$latch findITerm GATE_N] getNet] getName]"
}
foreach scene {fast slow} {
  set short 0
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    if {[get_property [get_property $path endpoint] lib_pin_name] eq "SCD"} {
      incr short
    }
  }
  puts "Scan order: $short SCD pins below the hold margin at $scene before repair"
}
