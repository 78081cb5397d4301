# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Reach of a spare gate. A spare sg13g2_nand2_1 and its output wire may take
# an eighth of the clock period at the slow corner (1.08 V, 125 C). Its
# falling output binds: the slow Liberty gives 0.355 ns into 23.4 fF at an
# input slew of 0.33 ns, and 6.95 ns/pF beyond that. The wire is the flow's
# signal estimate, 2.07 ohm/um and 0.173 fF/um, with capacitance scaled by
# 1.12 at the slow corner (parasitics.tcl), and the gate drives two inputs
# of 2.8 fF. Solving 0.38 r c L^2 + R c L = budget - intrinsic for L gives
# about 466 um of wire at 7.142 ns and 391 um at 6.25 ns, and an edge of about 0.9 ns, well inside the
# library's 2.5 ns. A patch runs out to the cluster and back, so a cluster
# serves the logic within half that reach.
set budget [expr {$::env(CLOCK_PERIOD) / 8.0}]
set intrinsic [expr {0.355 + 6.95 * (2 * 0.0028 - 0.0234)}]
set drive 6.95
set wire_r 2.07e-3
set wire_c [expr {0.173e-3 * 1.12}]
set a [expr {0.38 * $wire_r * $wire_c}]
set b [expr {$drive * $wire_c}]
set reach [expr {(-$b + sqrt($b * $b + 4.0 * $a * ($budget - $intrinsic))) / (2.0 * $a)}]
set bound [expr {$reach / 2.0}]
if {abs($bound - $::env(SPARE_REACH)) > 1.0} {
  error [format "spares: the reach gives a bound of %.1f um, but SPARE_REACH in flow/parts is %s" $bound $::env(SPARE_REACH)]
}
puts [format "Spares: a spare NAND2 reaches %.0f um of wire in %.3f ns at slow, so every logic cell needs a cluster within %.0f um" $reach $budget $bound]

# Cluster contents. The first row holds the combinational spares, the
# diodes and every tie cell, the second the flops either side of their
# gate. Each tie cell drives the inputs listed after it, and the last one
# the flops' D.
set low_row {
  tie0 sg13g2_tielo nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  tie1 sg13g2_tielo inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 aoi0 sg13g2_a21oi_1 oai0 sg13g2_o21ai_1
  tie2 sg13g2_tielo xor0 sg13g2_xor2_1 mux0 sg13g2_mux2_1 buf0 sg13g2_buf_1 delay0 sg13g2_dlygate4sd3_1
  aoi1 sg13g2_a22oi_1 diode0 sg13g2_antennanp diode1 sg13g2_antennanp tie3 sg13g2_tielo
}
set high_row {flop0 sg13g2_sdfrbp_1 gate0 sg13g2_slgcp_1 flop1 sg13g2_sdfrbp_1}
set tied {
  tie0 {nand0/A nand0/B nand1/A nand1/B nor0/A nor0/B nor1/A nor1/B}
  tie1 {inv0/A inv1/A aoi0/A1 aoi0/A2 aoi0/B1 oai0/A1 oai0/A2 oai0/B1}
  tie2 {xor0/A xor0/B mux0/A0 mux0/A1 mux0/S buf0/A delay0/A}
  tie3 {flop0/D flop1/D aoi1/A1 aoi1/A2 aoi1/B1 aoi1/B2}
}
set cluster_area 0.0
foreach {kind master_name} [concat $low_row $high_row] {
  set master [$db findMaster $master_name]
  set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}

# Spend about 2% of the placed standard-cell area that the part expects.
set target [expr {int(ceil(0.02 * $::env(SPARE_AREA_BASIS) / $cluster_area))}]

# Find the regions from the macro column: the lanes west of it, the east
# read side, the control band north of it and the channels between the
# banks, where no hard blockage stands. The regions together hold every
# placeable site, the channel mouths under their soft blockages too, since
# legalization and repair may still put logic there. Each region stops at
# the macros' keep-outs. The east side starts at the banks, which are
# narrower than the order table, and place_run keeps clusters off the
# table's corner.
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros [lsort -integer -index 1 $macros]
set column_x0 [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 0}]]
set column_x1 [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 2}]]
set column_top [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 3}]]
set end_keepout [expr {10 * $unit}]
set edge_keepout [expr {5 * $unit}]
set band_y0 [expr {$column_top + $edge_keepout}]

set regions {}
dict set regions west [list $core_x0 $core_y0 [expr {$column_x0 - $end_keepout}] $band_y0]
dict set regions east [list [expr {$column_x1 + $end_keepout}] $core_y0 $core_x1 $band_y0]
dict set regions north [list $core_x0 $band_y0 $core_x1 $core_y1]
set channels {}
for {set index 1} {$index < [llength $macros]} {incr index} {
  set y0 [lindex $macros [expr {$index - 1}] 3]
  set y1 [lindex $macros $index 1]
  set x0 [expr {$column_x0 - $end_keepout}]
  set x1 [expr {$column_x1 + $end_keepout}]
  set hard 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      set hard 1
    }
  }
  if {!$hard && $y1 > $y0} {
    lappend channels [list $x0 [expr {$y0 + $edge_keepout}] $x1 [expr {$y1 - $edge_keepout}]]
  }
}
if {[llength $channels] != [llength $macros] / 2} {
  error "spares: found [llength $channels] channels between the banks, expected [expr {[llength $macros] / 2}]"
}
set index 0
foreach channel [lsort -integer -decreasing -index 1 $channels] {
  dict set regions channel$index $channel
  incr index
}

# Return the fewest columns and rows for a region such that every point
# lies within a distance (database units, Manhattan) of a cell centre.
proc grid_for {box distance} {
  lassign $box x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set best {}
  for {set columns 1} {$columns <= 64} {incr columns} {
    set half_x [expr {$width / (2 * $columns)}]
    if {$half_x >= $distance} {
      continue
    }
    set rows [expr {max(1, int(ceil($height / (2 * ($distance - $half_x)))))}]
    if {![llength $best] || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  return $best
}

# Lay the grid at 95% of the reach and tighten it until it spends the
# area. The margin covers clusters that place_run moves off the order
# table's corner, which left a cell 1 um beyond the reach at 6.25 ns.
set spacing [expr {0.95 * $bound * $unit}]
while {1} {
  set grids {}
  set count 0
  dict for {region box} $regions {
    set grid [grid_for $box $spacing]
    dict set grids $region $grid
    incr count [expr {[lindex $grid 0] * [lindex $grid 1]}]
  }
  if {$count >= $target} {
    break
  }
  set spacing [expr {$spacing * 0.98}]
}
puts [format "Spares: %d clusters of %.0f um2 for a target of %d, every point of the regions within %.0f um of a cluster" \
  $count $cluster_area $target [expr {$spacing / $unit}]]

# Return the net that a port's loads hang on, through the port buffer.
proc port_load_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      return $net
    }
    set net [[$buffer findITerm X] getNet]
  }
}

# Return a net and the nets below it through buffers.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Return the reset tree of a synchronizer: the net within four logic cells
# after its last stage that reaches most RESET_B pins through buffers, and
# the buffered nets below it. Buffers do not count as cells, since
# synthesis may put one between the test-mode select and its inverter. Timing-driven global placement has buffered the
# tree already.
proc reset_tree {prefix} {
  set block [ord::get_db_block]
  set stage NULL
  foreach inst [$block getInsts] {
    if {[string match "$prefix.stage\\\\\\\[1\\\\\\\]*" [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
      set stage $inst
    }
  }
  if {$stage eq "NULL"} {
    error "spares: no last stage of the synchronizer $prefix"
  }
  set frontier [list [[$stage findITerm Q] getNet]]
  set best {}
  set best_resets 0
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      set tree [buffer_tree $net]
      set resets 0
      foreach tree_net $tree {
        foreach iterm [$tree_net getITerms] {
          if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
            incr resets
          }
        }
      }
      if {$resets > $best_resets} {
        set best $tree
        set best_resets $resets
      }
      foreach tree_net $tree {
        foreach iterm [$tree_net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[$iterm isOutputSignal] || [$master isBlock] || [$master findMTerm CLK] ne "NULL" || [string match sg13g2_buf_* [$master getName]]} {
            continue
          }
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {![llength $best]} {
    error "spares: no reset net found after $prefix"
  }
  puts "Spares: reset of $prefix from [[lindex $best 0] getName], $best_resets RESET_B pins on [llength $best] nets"
  return $best
}

# Return the net of a tree whose driver is nearest to a point and which
# has room for two more loads, or else the nearest.
proc nearest_net {nets x y} {
  set best NULL
  set best_distance Inf
  set fallback NULL
  set fallback_distance Inf
  foreach net $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $fallback_distance} {
      set fallback $net
      set fallback_distance $distance
    }
    if {[load_count $net] <= 6 && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [expr {$best ne "NULL" ? $best : $fallback}]
}

# find the shared nets
set scan_enable [port_load_net scan_en]
set compute_clock [port_load_net clk]
set fabric_clock [port_load_net fabric_clk]
set compute_reset [reset_tree u_clk_reset]
set control_reset [reset_tree u_fabric_reset]
set power [$block findNet VDD]
set ground [$block findNet VSS]
puts "Spares: SCE on [$scan_enable getName], gates on [$compute_clock getName] and [$fabric_clock getName]"

# Return the clock port that drives a register's clock pin, through the
# clock gates and buffers above it.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [expr {[[$driver getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# Collect the registers with the clock that drives each.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master getName] eq "sg13g2_slgcp_1" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [$box xMin] [$box yMin] [clock_domain $inst] [$inst getName]]
}

# Return 1 if a register of a clock domain lies within a distance
# (database units, Manhattan) of a point.
proc domain_within {registers domain x y distance} {
  foreach register $registers {
    lassign $register register_x register_y register_domain
    if {$register_domain eq $domain && abs($register_x - $x) + abs($register_y - $y) <= $distance} {
      return 1
    }
  }
  return 0
}

# Lay out the clusters on each region's grid
set positions {}
dict for {region box} $regions {
  lassign $box x0 y0 x1 y1
  lassign [dict get $grids $region] columns rows
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
      set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
      lappend positions [list spare_${region}_[expr {$row * $columns + $column}] $region $x $y]
    }
  }
}

# Add a cluster beside any register that placement left beyond the reach
# of every cluster on the grid, outside the regions (at 6.25 ns a lane's
# register stood 232 um from the nearest one).
set fabric_positions {}
foreach position $positions {
  lassign $position cluster region x y
  if {$region eq "north" || [domain_within $registers fabric_clk $x $y [expr {$bound * $unit}]]} {
    lappend fabric_positions $position
  }
}
set extra 0
foreach register $registers {
  lassign $register register_x register_y domain
  set nearest Inf
  foreach position [expr {$domain eq "fabric_clk" ? $fabric_positions : $positions}] {
    lassign $position cluster region x y
    set nearest [expr {min($nearest, abs($register_x - $x) + abs($register_y - $y))}]
  }
  if {$nearest > $bound * $unit} {
    lappend positions [list spare_extra_$extra extra $register_x $register_y]
    incr extra
  }
}
if {$extra} {
  puts "Spares: $extra clusters added beside registers beyond the grid's reach"
}

# build and place each cluster
set spares {}
set centres {}
foreach position $positions {
  lassign $position cluster region x y

  # The north band holds the fabric_clk registers among clk ones, so
  # its clusters take one flop on each clock, each behind a gate of its
  # own. So does any other cluster with a fabric_clk register within
  # the reach, since placement can pull one out of the band (at 6.25 ns
  # a control register stood 229 um from the nearest north cluster).
  set flop_row $high_row
  if {$region in {north extra} || [domain_within $registers fabric_clk $x $y [expr {$bound * $unit}]]} {
    set flop_row {flop0 sg13g2_sdfrbp_1 gate0 sg13g2_slgcp_1 gate1 sg13g2_slgcp_1 flop1 sg13g2_sdfrbp_1}
  }

  # create the cells on their supplies
  set cells {}
  foreach {kind master_name} [concat $low_row $flop_row] {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${cluster}_$kind]
    dict set cells $kind $inst
    [$inst findITerm VDD] connect $power
    [$inst findITerm VSS] connect $ground
    lappend spares $inst
  }

  # tie the inputs low
  dict for {tie pins} $tied {
    set net [odb::dbNet_create $block ${cluster}_${tie}_low]
    [[dict get $cells $tie] findITerm L_LO] connect $net
    foreach pin $pins {
      lassign [split $pin /] kind mterm
      [[dict get $cells $kind] findITerm $mterm] connect $net
    }
    $net setDoNotTouch 1
  }

  # Clock the flops from their own gate, opened in shift only. Its
  # enable takes scan_en rather than a tie cell: OpenSTA holds the
  # output of a clock gate whose enable is a constant 0 at 0, whatever
  # its test pin does, so a tied enable would leave the flops and their
  # shift paths untimed.
  set domains {}
  foreach {kind gate_kind} {flop0 gate0 flop1 gate1} {
    if {![dict exists $cells $gate_kind]} {
      set gate_kind gate0
    }
    if {$gate_kind eq "gate1"} {
      lassign [list fabric_clk $fabric_clock $control_reset] domain clock reset
    } else {
      lassign [list clk $compute_clock $compute_reset] domain clock reset
    }
    set gate [dict get $cells $gate_kind]
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      set gated [odb::dbNet_create $block ${cluster}_${gate_kind}_gclk]
      [$gate findITerm CLK] connect $clock
      [$gate findITerm GATE] connect $scan_enable
      [$gate findITerm SCE] connect $scan_enable
      [$gate findITerm GCLK] connect $gated
    }
    set flop [dict get $cells $kind]
    [$flop findITerm CLK] connect $gated
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm RESET_B] connect [nearest_net $reset $x $y]
    lappend domains $domain
  }

  # Fix the combinational row and set the flop row down beside it. The
  # flops and the gate stay movable, since the tree builder and the
  # chain stitching must connect their pins, and repair may size them.
  set low_cells [lmap {kind master_name} $low_row {dict get $cells $kind}]
  set high_cells [lmap {kind master_name} $flop_row {dict get $cells $kind}]
  lassign [place_run $low_cells $x $y FIRM] run_x run_y
  set row_height [[[dict get $cells tie0] getMaster] getHeight]
  place_run $high_cells $x [expr {$run_y + $row_height + $row_height / 2}] PLACED
  foreach inst $low_cells {
    $inst setDoNotTouch 1
  }
  dict set centres $cluster [list $x $y $region [lsort -unique $domains]]
}
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
puts [format "Spares: %d cells in %d clusters, %.0f um2 (%.2f%% of the part's %.0f um2)" \
  [llength $spares] [dict size $centres] $spare_area [expr {100.0 * $spare_area / $::env(SPARE_AREA_BASIS)}] $::env(SPARE_AREA_BASIS)]
dict for {region grid} $grids {
  lassign $grid columns rows
  set clocks {}
  dict for {cluster centre} $centres {
    if {[lindex $centre 2] eq $region} {
      foreach clock [lindex $centre 3] {
        dict incr clocks $clock [expr {2 / [llength [lindex $centre 3]]}]
      }
    }
  }
  puts "Spares: $region [expr {$columns * $rows}] clusters ($columns x $rows), flops by clock: $clocks"
}

# Check that every register has a spare flop of its own clock within the
# bound, so that a patch needing a register finds one on the right clock.
set farthest 0
set farthest_name ""
foreach register $registers {
  lassign $register register_x register_y domain name
  set nearest Inf
  dict for {cluster centre} $centres {
    lassign $centre x y region clocks
    if {$domain in $clocks} {
      set nearest [expr {min($nearest, abs($register_x - $x) + abs($register_y - $y))}]
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name "$name on $domain"
  }
}
puts [format "Spares: farthest register %.0f um from a spare flop of its clock (%s)" [expr {$farthest / double($unit)}] $farthest_name]
if {$farthest > $bound * $unit} {
  error "spares: $farthest_name lies farther than [format %.0f $bound] um from every spare flop of its clock"
}

# Check that every logic cell has a cluster within the bound. A buffer
# that timing-driven placement left over a macro or a hard blockage is not
# legal yet and is judged after detailed placement (check_placement.tcl).
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend macro_boxes [$blockage getBBox]
  }
}
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set over 0
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
      set over 1
    }
  }
  if {$over} {
    continue
  }
  set nearest Inf
  dict for {cluster centre} $centres {
    lassign $centre x y
    set nearest [expr {min($nearest, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [format "%s at %.1f, %.1f" [$inst getName] [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
  }
}
puts [format "Spares: farthest logic cell %.0f um from its nearest cluster (%s)" [expr {$farthest / double($unit)}] $farthest_name]
if {$farthest > $bound * $unit} {
  error "spares: $farthest_name lies farther than [format %.0f $bound] um from every cluster"
}
