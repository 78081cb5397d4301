# After detailed placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Return the centre of a box as {x y}.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the farthest load pin of a tie cell's net from the cell's centre,
# and the centre of the loads' bounding box, in database units.
proc tie_reach {tie} {
  lassign [box_centre [$tie getBBox]] x y
  set farthest 0
  set xs {}
  set ys {}
  foreach output [$tie getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [box_centre [$iterm getBBox]] pin_x pin_y
      lappend xs $pin_x
      lappend ys $pin_y
      set farthest [expr {max($farthest, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  if {![llength $xs]} {
    return [list 0 $x $y]
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  return [list $farthest $centre_x $centre_y]
}

# Note what stands in each row, once, for the search below.
proc row_spans {} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        dict lappend spans [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $spans
}

# Move a cell to the free site nearest a point, searching the rows
# outward from it. Return 1 when a site was found.
proc place_near {inst x y spans} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] - [$row_box xMin] < $width} {
      continue
    }
    lappend rows [list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}] $row]
  }
  foreach entry [lrange [lsort -integer -index 0 $rows] 0 39] {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken [expr {[dict exists $spans [$row_box yMin]] ? [dict get $spans [$row_box yMin]] : {}}]
    set origin [expr {[$row_box xMin] + (($x - $width / 2 - [$row_box xMin]) / $site) * $site}]
    for {set step 0} {$step <= 400} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$origin + $sign * $step * $site}]
        if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          lassign $span low high
          if {$left < $high && $left + $width > $low} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setLocation $left [$row_box yMin]
          $inst setOrient [$row getOrient]
          return 1
        }
      }
    }
  }
  return 0
}

# Bring back each tie cell that legalization moved too far from its loads,
# to the free site nearest their centre. Legalization in the crowded rows
# beside the macro pins and in the lanes moved a load or its tie cell up to
# 130 um. A tie cell whose loads spread wider than the bound is left to the
# check below.
set bound [expr {round(($::env(TIE_MAX_DISTANCE) - 10.0) * $unit)}]
set spans ""
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [tie_reach $inst] farthest centre_x centre_y
  if {$farthest <= $bound} {
    continue
  }
  if {$spans eq ""} {
    set spans [row_spans]
  }
  set before [expr {$farthest / double($unit)}]
  if {[place_near $inst $centre_x $centre_y $spans]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    incr moved
    puts [format "Tie cell %s moved to its loads: farthest pin %.1f um, was %.1f um" [$inst getName] [expr {[lindex [tie_reach $inst] 0] / double($unit)}] $before]
  }
}
puts "Tie cells moved back to their loads: $moved"

source $::env(BLOCK_FLOW)/check_placement.tcl

# Hold every tie cell where it now stands. The tie distance bound is checked
# above, and the later legalizations of the tree and repair steps would
# otherwise move tie cells in the crowded rows beside the macro pins.
set held 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "Tie cells held in place: $held"
