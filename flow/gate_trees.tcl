# Trees under the clock gates

# Build each gate's tree, and one for each group of registers on a clock
# pin, before the tree builder runs, so that it builds only the tree to the
# gates, the groups and the macros. Its own trees under the gates were deep
# and were balanced by delay chains ahead of the gates, which run at every
# clock edge.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set delay_master sg13g2_dlygate4sd3_1

# Place a buffer or delay cell from one net to another, at a location in um.
proc place_clock_cell {name master input output x y} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  $cell setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $cell setPlacementStatus PLACED
  return $cell
}

# Create a clock net that the tree builder leaves alone. set_cts_config
# -skip_nets stops with an error in this OpenROAD build, so each net is
# marked directly.
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  cts::set_skip_clock_nets $net
  return $net
}

# Return the centre of a list of {iterm x y} entries.
proc sink_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $sinks {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Split sinks in halves along the longer side of their box until each
# group has at most eight sinks and spans at most 150 um. Registers of one
# gate can stand in clusters far apart (the read side's block registers sit
# at each bank), and a leaf wire between clusters broke the clock slew limit.
proc leaf_groups {sinks} {
  set xs {}
  set ys {}
  foreach entry $sinks {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 8 && max($width, $height) <= 150.0} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]]] [leaf_groups [lrange $sorted $half end]]]
}

# Drive sinks from a net through a leaf buffer for each group, and under a
# root buffer for each eight leaves when one leaf is not enough.
# Return the number of buffers added.
proc build_gate_tree {source sinks name gate_x gate_y} {
  set added 0
  set groups [leaf_groups $sinks]
  set leaves [llength $groups]
  set roots [expr {($leaves + 7) / 8}]
  for {set root 0} {$root < $roots} {incr root} {
    set part [lrange $groups [expr {$root * $leaves / $roots}] [expr {($root + 1) * $leaves / $roots - 1}]]
    if {$leaves == 1} {
      set trunk $source
    } else {
      set trunk [new_clock_net ${name}_trunk_$root]
      lassign [sink_centre [concat {*}$part]] centre_x centre_y
      set root_master [expr {[llength $part] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      place_clock_cell ${name}_root_$root $root_master $source $trunk [expr {($gate_x + $centre_x) / 2}] [expr {($gate_y + $centre_y) / 2}]
      incr added
    }
    set leaf 0
    foreach members $part {
      set net [new_clock_net ${name}_leaf_${root}_$leaf]
      lassign [sink_centre $members] centre_x centre_y
      place_clock_cell ${name}_buffer_${root}_$leaf sg13g2_buf_4 $trunk $net $centre_x $centre_y
      incr added
      foreach entry $members {
        [lindex $entry 0] connect $net
      }
      incr leaf
    }
  }
  return $added
}

# find the gates
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}

# Find each gate's level before any tree is built, since building a
# parent's tree moves its nested gates off the parent's output net.
set nested_gates {}
foreach gate $gates {
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      dict set nested_gates [$gate getName] 1
    }
  }
}

# Build each gate's tree. The registers of a first-level gate wait one
# delay cell, which stands for the second-level gate and the buffer ahead
# of it on the way to a lane's stage registers. The delay sits behind the
# gate, so that it runs only while the gate is open. A nested gate's
# registers get none. The precoder output register's gates get no delay
# either, because the output register moves to an early branch after the
# tree is built. Nor do the gates of the applied configuration and of the
# block tracker's configuration in force: the lanes read those registers
# through the tracker, across the die and into their payload clock-gate
# enables, whose gate clocks come some 1.7 ns ahead of the mean. Without
# the delay cell the registers launch about 0.7 ns earlier at the slow
# corner. The tracker's lane_join registers still wait the delay cell,
# because the adoption logic into them leaves them no 0.7 ns to give, and
# the paths from them to the lanes have more than 1 ns to spare.
set early_gates {u_port.* u_control.u_apply_gate.* u_tracker.u_config_gate.*}
set late_registers {u_tracker.lane_join*}
set buffers 0
set delays 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set nested [dict exists $nested_gates [$gate getName]]
  set registers {}
  set inner_gates {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set box [$sink getBBox]
    set entry [list $iterm [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
    if {[[$sink getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend inner_gates $entry
    } else {
      lappend registers $entry
    }
  }
  foreach entry [concat $registers $inner_gates] {
    [lindex $entry 0] disconnect
  }
  cts::set_skip_clock_nets $gated

  set name [string map {. _ \\ "" \[ _ \] _} [$gate getName]]
  set box [$gate getBBox]
  set gate_x [expr {[$box xMin] / double($unit)}]
  set gate_y [expr {[$box yMin] / double($unit)}]
  if {[llength $inner_gates]} {
    incr buffers [build_gate_tree $gated $inner_gates ${name}_gates $gate_x $gate_y]
  }
  if {[llength $registers]} {
    set early 0
    foreach pattern $early_gates {
      if {[string match $pattern [$gate getName]]} {
        set early 1
      }
    }
    set late {}
    if {$early && !$nested} {
      set direct {}
      foreach entry $registers {
        set register_name [[[lindex $entry 0] getInst] getName]
        set is_late 0
        foreach pattern $late_registers {
          if {[string match $pattern $register_name]} {
            set is_late 1
          }
        }
        if {$is_late} {
          lappend late $entry
        } else {
          lappend direct $entry
        }
      }
      set registers $direct
    }
    if {!$nested && !$early} {
      set late $registers
      set registers {}
    }
    if {[llength $late]} {
      set delayed [new_clock_net ${name}_delayed]
      place_clock_cell ${name}_delay $delay_master $gated $delayed $gate_x $gate_y
      incr delays
      incr buffers [build_gate_tree $delayed $late $name $gate_x $gate_y]
    }
    if {[llength $registers]} {
      set tree_name [expr {[llength $late] ? "${name}_early" : $name}]
      incr buffers [build_gate_tree $gated $registers $tree_name $gate_x $gate_y]
    }
  }
}

puts "Gate trees: [llength $gates] gates, [dict size $nested_gates] nested, $buffers buffers, $delays delay cells"

# Group the registers that hang straight on a clock port by 300 um squares.
# Each group waits two delay cells, which stand for a first-level gate and
# its delay cell, so that it arrives with the gated registers.
set groups 0
foreach port {clk fabric_clk} {
  set clock_net [[$block findBTerm $port] getNet]
  set squares {}
  foreach iterm [$clock_net getITerms] {
    set sink [$iterm getInst]
    if {[[$sink getMaster] getName] eq "sg13g2_slgcp_1" || [[$sink getMaster] isBlock]} {
      continue
    }
    set box [$sink getBBox]
    set x [expr {[$box xMin] / double($unit)}]
    set y [expr {[$box yMin] / double($unit)}]
    dict lappend squares "[expr {int($x / 300.0)}] [expr {int($y / 300.0)}]" [list $iterm $x $y]
  }
  dict for {square members} $squares {
    foreach entry $members {
      [lindex $entry 0] disconnect
    }
    lassign [sink_centre $members] centre_x centre_y
    set first [new_clock_net ${port}_direct_${groups}_first]
    place_clock_cell ${port}_direct_${groups}_delay $delay_master $clock_net $first $centre_x $centre_y
    set delayed [new_clock_net ${port}_direct_${groups}_delayed]
    place_clock_cell ${port}_direct_${groups}_trim sg13g2_dlygate4sd1_1 $first $delayed $centre_x $centre_y
    build_gate_tree $delayed $members ${port}_direct_$groups $centre_x $centre_y
    incr groups
  }
}
puts "Direct registers: $groups groups behind delay cells"

# Give each macro clock pin one delay cell of its own. The registers that
# drive the macros' address and data hang behind clock gates and arrive
# about 1 ns after the macro pins that the tree builder balances with the
# gates, which cost setup at the order table's address. The macros' read
# paths have some 2 ns to spare.
set delayed_pins 0
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set macro [$iterm getInst]
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set name [string map {. _ \\ "" \[ _ \] _} "[$macro getName]_[[$iterm getMTerm] getName]"]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $unit}]
  $iterm disconnect
  set delayed [new_clock_net ${name}_delayed]
  place_clock_cell ${name}_delay $delay_master $clock_net $delayed $x $y
  $iterm connect $delayed
  incr delayed_pins
}
puts "Macro clock pins: $delayed_pins behind delay cells"
