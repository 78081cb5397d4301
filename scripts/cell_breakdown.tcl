# Cell breakdown by kind

if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  puts "cell_breakdown: DB is not set"
  puts "CELL BREAKDOWN FAIL"
  exit 1
}
set database $::env(DB)
puts "cell_breakdown: reading $database"
if {![file isfile $database] || [catch {read_db $database} message]} {
  puts "cell_breakdown: cannot read $database[expr {[info exists message] ? ": $message" : ""}]"
  puts "CELL BREAKDOWN FAIL"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "cell_breakdown: $database holds no instances"
  puts "CELL BREAKDOWN FAIL"
  exit 1
}
set unit [$block getDbUnitsPerMicron]

# Kinds in report order. Fill and macros are not placed cells.
set kinds {
  flops         "synthesized logic: flops (scan flops included)"
  clock_gates   "synthesized logic: clock gates"
  combinational "synthesized logic: combinational"
  scan          "scan-only cells: chain port buffers, scan input delays, lock-up latches and their leaf buffers"
  scan_enable   "scan-only cells: repair buffers on scan_en"
  spares        "spare cells: gates, flops, clock gates, their ties, diodes"
  gate_trees    "gate trees built before the tree builder"
  macro_clock   "delay cells ahead of macro clock pins"
  clock_tree    "clock tree builder"
  clock_adjust  "after the tree: early branch, clock delays"
  hold          "hold repair"
  repair        "slew, load, fanout and setup repair, port buffers"
  ties          "tie cells"
  taps          "tap cells"
  antenna       "antenna diodes"
  fill          "fill (not counted)"
  macros        "SRAM macros (not counted)"
}
set uncounted {fill macros}

# Return the kind of an instance. Cells that the flow or its scripts add
# are found by the names they are given; every other cell keeps the name
# that synthesis gave it (_123_, names with a $, the wrappers' u_cell).
proc cell_kind {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macros
  }
  if {[$master getType] in {CORE_SPACER} || [regexp {^sg13g2_(fill|decap)_} $master_name]} {
    return fill
  }
  if {[regexp {^spare_[a-z0-9]+_[0-9]+_gate[0-9]+_(delay|root_[0-9]+|buffer_[0-9]+_[0-9]+)$} $name]} {
    return gate_trees
  }
  if {[regexp {^spare_[a-z0-9]+_[0-9]+_[a-z]+[0-9]+$} $name]} {
    return spares
  }
  if {[$master getType] in {CORE_ANTENNACELL} || [string match sg13g2_antenna* $master_name]} {
    return antenna
  }
  if {$master_name in {sg13g2_tiehi sg13g2_tielo}} {
    return ties
  }
  if {[$master getType] in {CORE_WELLTAP} || [string match TAP_* $name]} {
    return taps
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(rebuffer|split|fanout|wire|input|output|clone|load_slew|max_length|max_cap|place)[0-9]+$} $name]} {
    return repair
  }
  if {[regexp {^(clkbuf|clkload|delaybuf)_?[0-9]} $name] || [string match clkbuf_* $name]} {
    return clock_tree
  }
  if {[regexp {^(clk_early_(root|branch)|clk_main_root|clk_port_tree_[0-9]+_(root|buffer_[0-9]+)|fabric_clk_delay_buffer_[0-9]+|port_clock_delay_buffer_[0-9]+_[0-9]+|port_clock_delay_[0-9]+)$} $name]} {
    return clock_adjust
  }
  if {[regexp {_u_sram_[AB]_CLK_delay$} $name]} {
    return macro_clock
  }
  if {[regexp {_u_cell_(gates_|early_)?(root_[0-9]+|buffer_[0-9]+_[0-9]+|delay)$} $name]
      || [regexp {^(clk|fabric_clk)_direct_[0-9]+_(delay|trim|root_[0-9]+|buffer_[0-9]+_[0-9]+)$} $name]} {
    return gate_trees
  }
  if {[regexp {^(scan_(in|out)_[0-9]+_buffer|scan_hold_[0-9]+|scan_lockup_[0-9]+|scan_lockup_leaf_[0-9]+|scan_fanout_[0-9]+)$} $name]} {
    return scan
  }
  if {[regexp {^_[0-9]+_$} $name] || [string first {$} $name] >= 0 || [string match *.u_cell $name]} {
    if {[string match *lgcp* $master_name]} {
      return clock_gates
    }
    if {[string match sg13g2_*df* $master_name]} {
      return flops
    }
    return combinational
  }
  return unknown
}

# Return the port that drives a net through buffers and delay cells, or
# an empty string.
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf_[0-9]+|dlygate)} [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {[$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the name with digits and bus indices folded, to group names.
proc name_pattern {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[N]} pattern
  regsub -all {[0-9]+} $pattern N pattern
  return $pattern
}

# sort every instance
set count [dict create]
set area [dict create]
set unknown [dict create]
set repair_prefixes [dict create]
set kind_of [dict create]
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  set master [$inst getMaster]

  # The repair buffers the scan_en tree like any other net, but those
  # buffers serve scan alone.
  if {$kind eq "repair"} {
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [source_port [$input getNet]] eq "scan_en"} {
      set kind scan_enable
    }
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {$kind eq "unknown"} {
    dict lappend unknown "[$master getName] [name_pattern [$inst getName]]" [$inst getName]
    continue
  }
  dict incr count $kind
  dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + $cell_area}]
  dict set kind_of [$inst getName] $kind
  if {$kind in {repair scan_enable}} {
    regexp {^[a-z_]+} [$inst getName] prefix
    dict incr repair_prefixes $prefix
  }
}

# report the kinds
set placed 0
set placed_area 0.0
set logic 0
puts [format "cell_breakdown: %-58s %7s %11s" kind cells "area um2"]
foreach {kind label} $kinds {
  set cells [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  set kind_area [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
  puts [format "cell_breakdown: %-58s %7d %11.0f" $label $cells $kind_area]
  if {$kind ni $uncounted} {
    incr placed $cells
    set placed_area [expr {$placed_area + $kind_area}]
  }
  if {$kind in {flops clock_gates combinational}} {
    incr logic $cells
  }
}
puts [format "cell_breakdown: %-58s %7d" "synthesized logic in all" $logic]
puts [format "cell_breakdown: %-58s %7d %11.0f" "placed cells (fill and macros left out)" $placed $placed_area]
if {[dict size $repair_prefixes]} {
  set parts {}
  dict for {prefix cells} $repair_prefixes {
    lappend parts "$prefix $cells"
  }
  puts "cell_breakdown: repair cells by name: [join $parts {, }]"
}

# Return the loads of a net, seen through buffers and delay cells, as a
# list of {port bterm} and {pin iterm} entries.
proc loads_through_buffers {net} {
  set loads {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend loads [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf_[0-9]+|dlygate)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
          continue
        }
      }
      lappend loads [list pin $iterm]
    }
  }
  return $loads
}

# sort the tie cells by what they hold
set tie_use [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $kind_of [$inst getName]] || [dict get $kind_of [$inst getName]] ne "ties"} {
    continue
  }
  set use other
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach entry [loads_through_buffers [$iterm getNet]] {
      lassign $entry type load
      if {$type eq "port"} {
        set use port
      } elseif {[[[$load getInst] getMaster] isBlock]} {
        set use "macro pins"
      } elseif {[[$load getMTerm] getName] eq "RESET_B" && $use ne "macro pins"} {
        set use "flop resets"
      }
    }
  }
  dict incr tie_use $use
}
if {[dict size $tie_use]} {
  set parts {}
  dict for {use cells} $tie_use {
    lappend parts "$use $cells"
  }
  puts "cell_breakdown: tie cells by load: [join $parts {, }]"
}

# Mark the logic that pc_ready reaches before the first register, clock
# gate or macro.
set ready_cone [dict create]
set ready_ends [dict create]
set ready_port [$block findBTerm pc_ready]
if {$ready_port ne "NULL" && [$ready_port getNet] ne "NULL"} {
  set frontier [list [$ready_port getNet]]
  set seen [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match *lgcp* $master_name] || [string match sg13g2_*df* $master_name]} {
        dict incr ready_ends "$master_name/[[$iterm getMTerm] getName]"
        continue
      }
      dict set ready_cone [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  set parts {}
  dict for {end pins} $ready_ends {
    lappend parts "$pins $end"
  }
  puts "cell_breakdown: pc_ready reaches [dict size $ready_cone] cells and ends at [join $parts {, }]"
}

# sort the hold buffers by the pins that they delay
set hold_use [dict create]
set hold_area [dict create]
set hold_on_ready 0
foreach inst [$block getInsts] {
  if {![dict exists $kind_of [$inst getName]] || [dict get $kind_of [$inst getName]] ne "hold"} {
    continue
  }
  if {[dict exists $ready_cone [$inst getName]]} {
    incr hold_on_ready
  }
  set use other
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach entry [loads_through_buffers [$output getNet]] {
      lassign $entry type load
      if {$type eq "port"} {
        set target "output port"
      } elseif {[[[$load getInst] getMaster] isBlock]} {
        regsub {\[[0-9]+\]$} [[$load getMTerm] getName] {} pin
        set target "macro $pin"
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set target "scan input (SCD)"
      } elseif {[string match *lgcp* [[[$load getInst] getMaster] getName]]} {
        set target "clock gate enable"
      } elseif {[string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
        set target "flop [[$load getMTerm] getName]"
      } else {
        set target logic
      }
      if {$use eq "other" || [string match macro* $target]} {
        set use $target
      }
    }
  }
  dict incr hold_use $use
  set master [$inst getMaster]
  dict set hold_area $use [expr {([dict exists $hold_area $use] ? [dict get $hold_area $use] : 0.0) + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
set hold_total [expr {[dict exists $count hold] ? [dict get $count hold] : 0}]
set hold_macro 0
foreach use [lsort [dict keys $hold_use]] {
  puts [format "cell_breakdown: hold buffers ahead of %-22s %5d %11.0f" $use [dict get $hold_use $use] [dict get $hold_area $use]]
  if {[string match macro* $use]} {
    incr hold_macro [dict get $hold_use $use]
  }
}
puts "cell_breakdown: hold buffers $hold_total, of which $hold_macro ahead of macro inputs and $hold_on_ready on paths from pc_ready"

# fail on any cell of no kind
if {[dict size $unknown]} {
  dict for {key names} $unknown {
    puts "cell_breakdown: no kind for [llength $names] cells of $key, such as [lindex $names 0]"
  }
  puts "CELL BREAKDOWN FAIL"
  exit 1
}
puts "CELL BREAKDOWN PASS"
