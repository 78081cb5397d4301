# Fixed row runs

# Cells set down by the flow scripts after global placement stand on legal
# sites from the start: each run of cells abuts in one row, clear of the
# row ends, the placement blockages, the fixed cells and every run set down
# before it. The detailed placer then moves the other cells around them.
set ::row_runs_block [ord::get_db_block]

# Collect the row segments and what already occupies them.
set ::row_segments {}
set ::row_taken {}
foreach row [$::row_runs_block getRows] {
  set box [$row getBBox]
  lappend ::row_segments [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  dict set ::row_taken [$box yMin] {}
}

proc row_mark {x0 y0 x1 y1} {
  foreach segment $::row_segments {
    lassign $segment row_y row_x0 row_x1 row_top
    if {$row_y < $y1 && $row_top > $y0 && $x0 < $row_x1 && $x1 > $row_x0} {
      dict lappend ::row_taken $row_y [list $x0 $x1]
    }
  }
}

foreach blockage [$::row_runs_block getBlockages] {
  set box [$blockage getBBox]
  row_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$::row_runs_block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    row_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Set a list of cells down side by side, in the order given, on the free
# run of sites nearest to a point in database units, and return the run's
# lower left corner. Cells take the row's orientation and the given
# placement status.
proc place_run {cells x y status} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set best {}
  set best_cost Inf
  foreach segment $::row_segments {
    lassign $segment row_y row_x0 row_x1 row_top orient site
    set height [expr {$row_top - $row_y}]
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy >= $best_cost} {
      continue
    }

    # free intervals of this segment
    set taken [lsort -integer -index 0 [dict get $::row_taken $row_y]]
    set start $row_x0
    set gaps {}
    foreach interval $taken {
      lassign $interval taken_x0 taken_x1
      if {$taken_x1 <= $row_x0 || $taken_x0 >= $row_x1} {
        continue
      }
      if {$taken_x0 > $start} {
        lappend gaps [list $start $taken_x0]
      }
      set start [expr {max($start, $taken_x1)}]
    }
    if {$start < $row_x1} {
      lappend gaps [list $start $row_x1]
    }

    foreach gap $gaps {
      lassign $gap gap_x0 gap_x1
      set low [expr {$row_x0 + (($gap_x0 - $row_x0 + $site - 1) / $site) * $site}]
      set high [expr {$row_x0 + (($gap_x1 - $width - $row_x0) / $site) * $site}]
      if {$high < $low} {
        continue
      }
      set wanted [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
      set run_x [expr {min(max($wanted, $low), $high)}]
      set cost [expr {abs($run_x + $width / 2 - $x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $run_x $row_y $orient $height]
      }
    }
  }
  if {![llength $best]} {
    error "place_run: no free run of [expr {$width / 1000.0}] um for [[lindex $cells 0] getName]"
  }

  lassign $best run_x row_y orient height
  set cell_x $run_x
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus $status
    incr cell_x [[$inst getMaster] getWidth]
  }
  dict lappend ::row_taken $row_y [list $run_x [expr {$run_x + $width}]]
  return [list $run_x $row_y]
}
