# Tie cell sharing

source $::env(BLOCK_FLOW)/checks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set max_fanout $::env(TIE_MAX_FANOUT)
set max_distance [expr {round($::env(TIE_MAX_DISTANCE) * $unit)}]
set tie_masters {sg13g2_tiehi hi sg13g2_tielo lo}

# Groups are formed 35 um inside the distance bound, because legalization
# still moves the tie cell and its loads after this step. In the crowded
# rows beside the order table's pins it moved a tie cell 11.3 um, and in
# the 160 MHz grade's upper channel one net grew to 106.8 um (run 40).
set group_distance [expr {$max_distance - round(35.0 * $unit)}]

# Find the macros and hard placement blockages, grown by the rows cut
# around the macros. A tie cell set down in one would be legalized to its
# far side, away from half its loads.
set margin [expr {round(10.0 * $unit)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# Split a list of {iterm x y} loads into groups of at most fanout loads
# whose bounding box centre lies within distance of every load and outside
# the obstacles. Each cut is made across the longer side of the box and
# leaves whole groups of fanout loads on its first side, so that the group
# count stays least.
proc group_loads {loads fanout distance obstacles} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set free 1
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set free 0
    }
  }
  if {$count == 1 || ($count <= $fanout && $free && ($width + $height) / 2 <= $distance)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {$groups > 1 ? ($groups / 2) * $fanout : $count / 2}]
  return [concat \
    [group_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout $distance $obstacles] \
    [group_loads [lrange $sorted $cut end] $fanout $distance $obstacles]]
}

# Return the centre of a pin's shapes.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# collect tied pins by value, and by macro or standard cells
set ties_before 0
set old_ties {}
set loads {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $tie_masters $master_name]} {
    continue
  }

  # Leave dont_touch ties as they are: the revision code's pairs and the
  # spare cells' own ties.
  if {[$inst isDoNotTouch]} {
    continue
  }
  incr ties_before
  set value [dict get $tie_masters $master_name]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]

    # Leave ties that drive a block pin as they are.
    if {[llength [$net getBTerms]]} {
      continue
    }
    lappend old_ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load_inst [$iterm getInst]
      set place [expr {[[$load_inst getMaster] isBlock] ? [$load_inst getName] : "cells"}]
      dict lappend loads [list $value $place] [list $iterm {*}[pin_centre $iterm]]
    }
  }
}
set pins_tied 0
dict for {key entries} $loads {
  incr pins_tied [llength $entries]
}
puts "ties: $ties_before tie cells before sharing, $pins_tied tied pins on [llength $old_ties] of them"

# Return the row origin nearest the pin edge of a macro, outside it, as
# the y at which that macro's tie cells are placed.
proc pin_edge_row {macro pin_y} {
  set block [ord::get_db_block]
  set box [$macro getBBox]
  set pins_up [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])}]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_up && [$row_box yMin] >= [$box yMax]} {
      if {$best eq "" || [$row_box yMin] < $best} {
        set best [$row_box yMin]
      }
    } elseif {!$pins_up && [$row_box yMax] <= [$box yMin]} {
      if {$best eq "" || [$row_box yMin] > $best} {
        set best [$row_box yMin]
      }
    }
  }
  if {$best eq ""} {
    error "ties: no row beside the pin edge of [$macro getName]"
  }
  return $best
}

# one tie cell for each group
set kept [dict create]
set created 0
set macro_ties 0
dict for {key entries} $loads {
  lassign $key value place
  set master [$db findMaster [expr {$value eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]

  # A macro's tie cells stand in the first row beyond its pin edge, so the
  # row's distance from the pins comes off their group bound.
  if {$place ne "cells"} {
    set macro [$block findInst $place]
    set row_y [pin_edge_row $macro [lindex $entries 0 2]]
    set offset [expr {abs($row_y + $half_height - [lindex $entries 0 2])}]
    set groups [group_loads $entries $max_fanout [expr {$group_distance - $offset}] {}]
    incr macro_ties [llength $groups]
  } else {
    set groups [group_loads $entries $max_fanout $group_distance $obstacles]
  }

  foreach group $groups {

    # find the group's centre
    set xs {}
    set ys {}
    foreach load $group {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$place ne "cells"} {
      set y [expr {$row_y + $half_height}]
    }

    # keep the first load's tie cell unless another group holds it
    set net NULL
    foreach load $group {
      set candidate [[lindex $load 0] getNet]
      if {![dict exists $kept [$candidate getName]]} {
        set net $candidate
        break
      }
    }
    if {$net eq "NULL"} {
      incr created
      set tie [odb::dbInst_create $block $master "tie_${value}_shared_$created"]
      set net [odb::dbNet_create $block "tie_${value}_shared_$created"]
      foreach output [$tie getITerms] {
        if {[$output isOutputSignal]} {
          $output connect $net
        }
      }
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
        }
      }
    }
    dict set kept [$net getName] 1

    # move the tie cell and connect the group to it
    $tie setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
    $tie setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
}

# remove the tie cells left without a load
set removed 0
foreach tie $old_ties {
  foreach output [$tie getITerms] {
    if {[$output isOutputSignal]} {
      set net [$output getNet]
    }
  }
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
set ties_after [expr {$ties_before - $removed + $created}]
puts "ties: $ties_after tie cells after sharing ($removed removed, $created added), $macro_ties of them beside macro pin edges"

# check the result against the bounds
require_short_ties global_place $max_fanout $::env(TIE_MAX_DISTANCE)
