# Flow checks

# Stop the flow on unconstrained endpoints, unclocked registers, inputs or
# outputs without a delay, combinational loops or bad generated clocks. A
# register input driven by a tie cell carries no path at all, so it is
# listed but not counted, as in sign-off.
proc require_constrained {stage} {
  set others [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]
  set listing /tmp/check_setup_[pid]_${stage}.txt
  check_setup -verbose -unconstrained_endpoints > $listing
  set unconstrained 0
  set constant {}
  set channel [open $listing]
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set tied 0
    if {[llength $pin] == 1} {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      lappend constant $name
    } else {
      puts "  unconstrained: $name"
      incr unconstrained
    }
  }
  close $channel
  file delete $listing
  if {[llength $constant]} {
    puts "$stage: [llength $constant] register inputs tied to a constant, not timed: $constant"
  }
  if {!$others || $unconstrained} {
    error "$stage: check_setup found $unconstrained unconstrained endpoints or unclocked logic (listed above)"
  }
  puts "$stage: check_setup clean"
}

# Stop on a macro that is unplaced, rotated, off the manufacturing grid,
# outside the core or overlapping another macro's keep-out.
proc require_legal_macros {stage {keepout 5.0}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set unit [$block getDbUnitsPerMicron]
  set margin [expr {round($keepout * $unit)}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "$stage: macro $name is not placed and fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "$stage: macro $name has orientation [$inst getOrient]; only R0 and MX keep its pins and supply stripes in place"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$grid > 0 && ($x0 % $grid != 0 || $y0 % $grid != 0)} {
      error "$stage: macro $name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "$stage: macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 + $margin && $ox0 < $x1 + $margin && $y0 < $oy1 + $margin && $oy0 < $y1 + $margin} {
        error "$stage: macro $name overlaps the keep-out of $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {![llength $boxes]} {
    error "$stage: no macro found"
  }
  puts "$stage: [llength $boxes] macros legal"
}

# Stop on any supply pin of any instance that is on no net, or on a supply
# net that does not reach every instance from the block pins.
proc require_connected_supplies {stage} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        incr loose
      }
    }
  }
  if {$loose} {
    error "$stage: $loose supply pins are on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "$stage: $net grid check failed: $message"
    }
  }
  puts "$stage: supply pins connected, VDD and VSS grids pass check_power_grid"
}

# Stop on a tie cell that drives more than fanout pins, or a tied pin
# farther than distance (um, Manhattan) from its tie cell. Block pins
# count towards fanout but not distance.
proc require_short_ties {stage fanout distance} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set ties 0
  set area 0.0
  set largest 0
  set longest 0
  set misses 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    incr ties
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      set loads [llength [$net getBTerms]]
      set farthest 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set pin [$iterm getBBox]
        set reach [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
        set farthest [expr {max($farthest, $reach)}]
      }
      set largest [expr {max($largest, $loads)}]
      set longest [expr {max($longest, $farthest)}]
      if {$loads > $fanout || $farthest > $distance * $unit} {
        puts "  [$inst getName] drives [$net getName]: $loads pins, farthest [format %.1f [expr {$farthest / double($unit)}]] um"
        incr misses
      }
    }
  }
  puts "$stage: $ties tie cells, [format %.0f $area] um2, largest fanout $largest, longest distance [format %.1f [expr {$longest / double($unit)}]] um"
  if {$misses} {
    error "$stage: $misses tie nets exceed $fanout pins or $distance um (listed above)"
  }
}

# Stop the flow when a net has the name of a cell. A netlist written from
# the database then declares the name twice, which no reader accepts, and an
# extraction's name map gives the cell's name to the net.
proc require_distinct_names {stage} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
  }
  set clashes {}
  foreach net [$block getNets] {
    if {[dict exists $cells [$net getName]]} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes] > 0} {
    puts "Error: $stage: [llength $clashes] nets share a cell's name: [lrange $clashes 0 4]"
    exit 1
  }
  puts "$stage: every net name differs from every cell name"
}

# Fail unless every logic cell has a spare cell within the reach (um,
# Manhattan).
proc require_spare_reach {stage reach} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set spares {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
    if {[string match spare_* [$inst getName]]} {
      lappend spares $point
    } else {
      lappend cells $point
    }
  }
  if {![llength $spares]} {
    error "$stage: no spare cells found"
  }
  set farthest 0
  set farthest_name ""
  foreach cell $cells {
    lassign $cell x y name
    set nearest Inf
    foreach spare $spares {
      set nearest [expr {min($nearest, abs($x - [lindex $spare 0]) + abs($y - [lindex $spare 1]))}]
      if {$nearest <= $farthest} {
        break
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name $name
    }
  }
  set farthest [expr {$farthest / double($unit)}]
  if {$farthest > $reach} {
    error [format "%s: %s lies %.0f um from the nearest spare cell, over the reach of %s um" $stage $farthest_name $farthest $reach]
  }
  puts [format "%s: every logic cell within %.0f um of a spare cell (%s), reach %s um" $stage $farthest $farthest_name $reach]
}
