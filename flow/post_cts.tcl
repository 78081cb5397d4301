# After the clock tree

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Return the location of a block pin in um.
proc pin_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Add a buffer at a location in um, from one net to another.
proc add_clock_buffer {name master_name input output x y} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove tree buffers left with no load after their sinks were moved, up to
# the first one that still drives something.
proc drop_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || [[$driver getMaster] findMTerm A] eq "NULL" || [[$driver getMaster] findMTerm X] eq "NULL"} {
      return
    }
    set above [[$driver findITerm A] getNet]
    puts "Removed idle tree buffer [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# Move the precoder output register to an early branch. Its sinks are the
# clock gates of u_port, the pc_valid flop and the stall flop. The branch
# leaves the clk pin on its own root buffer and drives them from one buffer
# at their centre, so that the output register is clocked about 1.1 to
# 1.3 ns after the pin rather than at the tree's mean. The stall flop takes
# pc_ready, whose minimum input delay is 0 ns: on a late branch its hold
# needs some 2 ns of delay cells, which setup at the slow corner then pays.
set early_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_port.* $name]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match u_port.pc_valid* $name] || [string match u_port.stall* $name]} {
    lappend early_pins [$inst findITerm CLK]
  }
}
if {[llength $early_pins] != 7} {
  error "post_cts: expected 7 clock sinks of the precoder output register and stall flop, found [llength $early_pins]"
}

set sum_x 0.0
set sum_y 0.0
foreach pin $early_pins {
  set box [[$pin getInst] getBBox]
  set sum_x [expr {$sum_x + [$box xMin] / double($unit)}]
  set sum_y [expr {$sum_y + [$box yMin] / double($unit)}]
}
set centre_x [expr {$sum_x / [llength $early_pins]}]
set centre_y [expr {$sum_y / [llength $early_pins]}]

set clock_net [[$block findBTerm clk] getNet]
lassign [pin_location clk] clock_x clock_y
set trunk [odb::dbNet_create $block clk_early_trunk]
set branch [odb::dbNet_create $block clk_early]
$trunk setSigType CLOCK
$branch setSigType CLOCK
add_clock_buffer clk_early_root sg13g2_buf_16 $clock_net $trunk $clock_x [expr {$clock_y - 30.0}]
add_clock_buffer clk_early_branch sg13g2_buf_16 $trunk $branch $centre_x $centre_y

foreach pin $early_pins {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $branch
  drop_idle_buffers $old
}
puts "Early branch: [llength $early_pins] sinks from clk_early_branch at ([format %.1f $centre_x], [format %.1f $centre_y])"

# Drive the wire from the pin to the tree's root from a buffer at the pin.
# The root stands at the centre of the sinks, some 500 um from the pin, and
# with the port driving that wire (0.24 pF) the pin and the root took
# 0.67 ns at the slow corner, with a 0.38 ns edge at the root.
set main_trunk [odb::dbNet_create $block clk_main_trunk]
$main_trunk setSigType CLOCK
set early_root [$block findInst clk_early_root]
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $early_root} {
    $iterm disconnect
    $iterm connect $main_trunk
  }
}
add_clock_buffer clk_main_root sg13g2_buf_16 $clock_net $main_trunk [expr {$clock_x + 20.0}] [expr {$clock_y - 30.0}]
puts "Main trunk: clk_main_root at the clk pin drives [expr {[llength [$main_trunk getITerms]] - 1}] loads"

# Rebuild the tree under each clock gate of the output register as one
# root buffer and leaf buffers of at most eight flops each, grouped along
# the east edge. The tree builder gave these three levels, which the
# output budget cannot spare.
set gate_index 0
foreach pin $early_pins {
  set gate [$pin getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set buffers {}
  set frontier [list $gated]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend buffers $inst
        if {[[$inst findITerm X] getNet] ne "NULL"} {
          lappend frontier [[$inst findITerm X] getNet]
        }
      } elseif {[string match sg13g2_inv_* $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend buffers $inst
      } else {
        set box [$inst getBBox]
        lappend sinks [list $iterm [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
      }
    }
  }
  foreach entry $sinks {
    set iterm [lindex $entry 0]
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      error "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] under [$gate getName] is no flop clock pin"
    }
    $iterm disconnect
  }
  # The tree's dummy loads go with its buffers.
  foreach buffer $buffers {
    set output [$buffer findITerm [expr {[[$buffer getMaster] findMTerm X] ne "NULL" ? "X" : "Y"}]]
    set net [$output getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  set box [$gate getBBox]
  set trunk [odb::dbNet_create $block clk_port_tree_${gate_index}_trunk]
  $trunk setSigType CLOCK
  add_clock_buffer clk_port_tree_${gate_index}_root sg13g2_buf_16 $gated $trunk [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]
  set sinks [lsort -real -index 2 $sinks]
  set groups [expr {([llength $sinks] + 7) / 8}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * [llength $sinks] / $groups}] [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set leaf [odb::dbNet_create $block clk_port_tree_${gate_index}_leaf_$group]
    $leaf setSigType CLOCK
    add_clock_buffer clk_port_tree_${gate_index}_buffer_$group sg13g2_buf_8 $trunk $leaf \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    foreach entry $members {
      [lindex $entry 0] connect $leaf
    }
  }
  puts "Output register gate [$gate getName]: [llength $sinks] flops on $groups leaf buffers, [llength $buffers] tree cells replaced"
  incr gate_index
}

# Delay the fabric_clk root until its registers' mean arrival matches
# clk's at the slow corner, because the paths between the two clocks are
# timed in one clk period. The delay is a chain of the tree's own buffers
# at the pin, so that it scales with the tree across corners.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Upsize the tree buffers that give a clock pin an edge slower than 0.19 ns
# at the slow corner, about 0.15 ns at the typical one. The tree is built
# from small buffers to save power, and a few of its nets are long (the
# macro clock pins above all).
proc upsize_slow_clock_drivers {} {
  set larger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    set clock_pins [all_registers -clock_pins]
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
      lappend clock_pins {*}[get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    }
    foreach pin $clock_pins {
      if {[get_property $pin slew_max] <= 0.19} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if {[dict exists $larger [get_property $inst ref_name]]} {
          dict set drivers [get_full_name $inst] [dict get $larger [get_property $inst ref_name]]
        }
      }
    }
    if {![dict size $drivers]} {
      break
    }
    dict for {inst master} $drivers {
      replace_cell $inst $master
    }
    estimate_parasitics -placement
    puts "Clock slew, round $round: [dict size $drivers] tree buffers upsized"
  }
}
upsize_slow_clock_drivers

set fabric_net [[$block findBTerm fabric_clk] getNet]
lassign [pin_location fabric_clk] fabric_x fabric_y
set target [mean_clock_arrival clk slow]
set arrival [mean_clock_arrival fabric_clk slow]
puts "Clock means at slow before the fabric_clk delay: clk [format %.3f $target] ns, fabric_clk [format %.3f $arrival] ns"
set stage 0
set step 0.1
while {$target - $arrival > $step / 2.0} {
  set delayed [odb::dbNet_create $block fabric_clk_delay_$stage]
  $delayed setSigType CLOCK
  foreach iterm [$fabric_net getITerms] {
    $iterm disconnect
    $iterm connect $delayed
  }
  add_clock_buffer fabric_clk_delay_buffer_$stage sg13g2_buf_2 $fabric_net $delayed $fabric_x [expr {$fabric_y - 20.0 - 4.0 * $stage}]
  estimate_parasitics -placement
  set later [mean_clock_arrival fabric_clk slow]
  set step [expr {$later - $arrival}]
  set arrival $later
  incr stage
  if {$step <= 0 || $stage >= 40} {
    error "post_cts: fabric_clk still [format %.3f [expr {$target - $arrival}]] ns early after $stage buffers"
  }
}
puts "fabric_clk root delayed by $stage buffers: clk [format %.3f $target] ns, fabric_clk [format %.3f $arrival] ns at slow"

# Delay the clock of port registers that the tree clocks well ahead of
# their clock's mean arrival at the slow corner. A register alone behind
# its own clock gate (a lane's offer register) gets no leaf buffer, so it
# arrives ahead of the other port registers by more than sign-off allows.
# The delay is a chain of the tree's own buffers at the register, so that
# it scales with the tree across corners. The precoder output register is
# early on purpose and is left alone.
proc clock_arrival_ns {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [expr {1e9 * [dict get $times $clock slow]}]
}

set port_registers {}
set ::port_clock_delays 0
set inputs [get_ports -filter "direction == input" {fr_* s_axil_*}]
set outputs [get_ports -filter "direction == output" {fr_* s_axil_* irq}]
foreach side {endpoint startpoint} {
  if {$side eq "endpoint"} {
    set paths [find_timing_paths -from $inputs -endpoint_path_count 1 -group_path_count 100000]
  } else {
    set paths [find_timing_paths -to $outputs -endpoint_path_count 100 -group_path_count 100000]
  }
  foreach path $paths {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $inst ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 1} {
      dict set port_registers [get_full_name $inst] $clock_pin
    }
  }
}

# Take the delay cell out of the branch of port registers that the tree
# clocks well after their clock's mean. A first-level gate far from the
# clock entry can put its delayed registers there.
set late_branches {}
foreach clock {clk fabric_clk} {
  set mean [mean_clock_arrival $clock slow]
  dict for {name clock_pin} $port_registers {
    if {[llength [get_property $clock_pin clocks]] != 1 || [get_property [get_property $clock_pin clocks] full_name] ne $clock} {
      continue
    }
    set arrival [clock_arrival_ns $clock_pin $clock]
    if {$arrival eq "" || $arrival - $mean < 0.3} {
      continue
    }
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    set delay ""
    while {$net ne "NULL" && $delay eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
        break
      }
      if {[[$driver getMaster] getName] eq "sg13g2_dlygate4sd3_1"} {
        set delay $driver
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
    if {$delay eq ""} {
      error "post_cts: $name is [format %.3f [expr {$arrival - $mean}]] ns late and has no delay cell behind its gate"
    }
    dict lappend late_branches [$delay getName] $name
  }
}
dict for {delay_name names} $late_branches {
  set delay [$block findInst $delay_name]
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  puts "Removed $delay_name ahead of late port registers [join $names {, }]"
}
if {[dict size $late_branches]} {
  estimate_parasitics -placement
}

# Add one buffer to each early register a round, and time all of them
# again after each round.
set early {}
foreach clock {clk fabric_clk} {
  set mean [mean_clock_arrival $clock slow]
  dict for {name clock_pin} $port_registers {
    if {[llength [get_property $clock_pin clocks]] != 1 || [get_property [get_property $clock_pin clocks] full_name] ne $clock} {
      continue
    }
    set arrival [clock_arrival_ns $clock_pin $clock]
    if {$arrival eq ""} {
      error "post_cts: no $clock arrival at slow on $name"
    }
    if {$mean - $arrival >= 0.3} {
      dict set early $name [list $clock_pin $clock $mean $arrival 0]
    }
  }
}
set balanced [dict size $early]
for {set round 0} {[dict size $early]} {incr round} {
  if {$round >= 8} {
    error "post_cts: [dict keys $early] still early after $round buffers"
  }
  dict for {name entry} $early {
    lassign $entry clock_pin clock mean start
    set iterm [sta::sta_to_db_pin $clock_pin]
    set box [[$iterm getInst] getBBox]
    set source [$iterm getNet]
    set delayed [odb::dbNet_create $block port_clock_delay_net_[incr ::port_clock_delays]]
    $delayed setSigType CLOCK
    $iterm disconnect
    $iterm connect $delayed
    add_clock_buffer port_clock_delay_$::port_clock_delays sg13g2_buf_2 $source $delayed \
      [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]
  }
  estimate_parasitics -placement
  dict for {name entry} $early {
    lassign $entry clock_pin clock mean start
    set arrival [clock_arrival_ns $clock_pin $clock]
    if {$mean - $arrival > 0.15} {
      continue
    }
    puts "Port register $name: clock [format %.3f $start] to [format %.3f $arrival] ns against the mean [format %.3f $mean] ns, [expr {$round + 1}] buffers"
    dict unset early $name
  }
}
puts "Port registers delayed toward the mean: $balanced"

# Order the scan chains by clock branch, then upsize again for the clock
# pins of the lock-up latches that the chains add.
source $::env(BLOCK_FLOW)/scan_order.tcl
upsize_slow_clock_drivers

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival, then repair and legalize.
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# Take out chains of rebuffer cells and repair again by sizing alone. At
# 6.25 ns the setup repair strung up to 20 single-load sg13g2_buf_1 cells
# in series on paths from the control band to the lanes and back (run 38:
# 368 rebuffer cells, 199 of them driving another), which made those paths
# about 2 ns longer than they were before repair.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set neighbours [list [[$inst findITerm X] getNet] [[$inst findITerm A] getNet]]
  foreach net $neighbours {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [string match rebuffer* [$other getName]]} {
        lappend chained $inst
        break
      }
    }
  }
}
# Sort by name, not by the object handles, whose text holds memory
# addresses: the order of removal decides which database slots the later
# hold cells take, and so the order in which later steps visit the cells.
# Sorted by handle, two builds of one commit differed from global route on
# (run 44).
set chained [lsort -unique [lmap inst $chained {$inst getName}]]
puts "Rebuffer chains: [llength $chained] cells in chains"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -skip_buffering
}

detailed_placement
estimate_parasitics -placement
