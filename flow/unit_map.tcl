# Placed cells by unit, for the unit picture

read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Name the unit of a cell from its hierarchical name, with a unit for
# each lane of the design's fr_desc_tvalid bus.
set lanes 0
set prefixes {}
foreach bterm [$block getBTerms] {
  if {[regexp {^fr_desc_tvalid\[(\d+)\]$} [$bterm getName] -> lane]} {
    lappend prefixes "g_lane\[$lane\]." lane$lane "u_bank\[$lane\]." lane$lane
    incr lanes
  }
}
if {$lanes == 0} {
  error "unit_map: no fr_desc_tvalid port to count the lanes by"
}
lappend prefixes u_reader. read u_reorder. read u_port. read u_tracker. read u_order. order u_control. control
puts "unit_map: [$block getName] with $lanes lanes"

proc unit_of_name {name} {
  global prefixes
  set plain [string map {\\ ""} $name]
  foreach {prefix unit} $prefixes {
    if {[string equal -length [string length $prefix] $prefix $plain]} {
      return $unit
    }
  }
  return ""
}

# Spares are drawn apart, and those that a patch file takes into use apart
# again. Their boxes are grown by 4 um, or a cluster would be a few pixels.
set used [dict create]
if {[info exists ::env(SPARE_PATCH)] && $::env(SPARE_PATCH) ne ""} {
  set patch [open $::env(SPARE_PATCH)]
  foreach line [split [read $patch] "\n"] {
    if {[regexp {^use_spare (\S+)} $line -> name]} {
      dict set used $name 1
    }
  }
  close $patch
}
set grow [expr {4.0 * $unit}]

# Give named cells their unit, then let every other logic cell take the
# unit that most of its named neighbours have, a few rounds over.
set units [dict create]
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set found [unit_of_name [$inst getName]]
  if {$found ne ""} {
    dict set units [$inst getName] $found
  } else {
    lappend open $inst
  }
}
for {set round 0} {$round < 6 && [llength $open]} {incr round} {
  set left {}
  set given {}
  foreach inst $open {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $units $name]} {
          dict incr votes [dict get $units $name]
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend given [$inst getName] $best
    } else {
      lappend left $inst
    }
  }
  foreach {name found} $given {
    dict set units $name $found
  }
  set open $left
}

# write one line per cell: unit and box in um
set out [open $::env(UNIT_MAP) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set found macro
  } elseif {[string match spare_* $name]} {
    set found [expr {[dict exists $used $name] ? "spare_used" : "spare"}]
    puts $out "$found [expr {([$box xMin] - $grow) / double($unit)}] [expr {([$box yMin] - $grow) / double($unit)}] [expr {([$box xMax] + $grow) / double($unit)}] [expr {([$box yMax] + $grow) / double($unit)}]"
    continue
  } elseif {[dict exists $units $name]} {
    set found [dict get $units $name]
  } elseif {[$master getType] eq "CORE" && ![string match sg13g2_fill* [$master getName]]} {
    set found other
  } else {
    continue
  }
  puts $out "$found [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]"
}
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]"
close $out
puts "unit_map: [dict size $units] cells given a unit, [llength $open] left as other"
