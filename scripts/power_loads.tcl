# Standard-cell power at three loads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set work $::env(POWER_WORK)
set failures 0
proc fail {message} {
  global failures
  puts "power_loads: FAIL $message"
  incr failures
}

# read the design at the typical corner
puts "power_loads: reading $::env(DATABASE)"
read_db $::env(DATABASE)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Take the given parasitics, else extract them from the routing, else
# estimate them from the placement.
set signal_nets 0
set wired_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr wired_nets
    }
  }
}
set routed [expr {$wired_nets > 0.95 * $signal_nets}]
puts "power_loads: $wired_nets of $signal_nets signal nets routed"
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted, from $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $work/typical.spef
  read_spef $work/typical.spef
  set parasitics "extracted from the routing with the flow's rules"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "power_loads: parasitics $parasitics"

# Keep only the netlist's part of a recorded activity file, over the time
# that it was recorded. Verilator's SAIF counts toggles from the start of
# recording but gives the duration from time zero, and OpenSTA reads only one
# top scope.
proc saif_window {source log target} {
  set start ""
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    regexp {recording activity from (\d+) ps} $line -> start
  }
  close $channel
  if {$start eq ""} {
    error "$log does not say when recording started"
  }
  set input [open $source]
  set output [open $target w]
  set state header
  set duration 0
  while {[gets $input line] >= 0} {
    switch -- $state {
      header {
        if {[regexp {^\(DURATION (\d+)\)} $line -> total]} {
          set duration [expr {$total - $start}]
          puts $output "(DURATION $duration)"
        } elseif {[regexp {^\s*\(INSTANCE } $line]} {
          set state search
        } else {
          puts $output $line
        }
      }
    }
    if {$state eq "search" && [regexp {^(\s*)\(INSTANCE dut$} $line -> indent]} {
      set state copy
      set closing "$indent)"
    }
    if {$state eq "copy"} {
      puts $output $line
      if {$line eq $closing} {
        set state done
        break
      }
    }
  }
  puts $output ")"
  close $input
  close $output
  if {$state ne "done" || $duration <= 0} {
    error "$source holds no complete dut scope"
  }
  return $duration
}

# Sort the cells into units. A cell whose name carries its hierarchy
# belongs to that unit, and the bank wrappers' capture registers belong to
# the read side. Every buffer, inverter and clock gate on the way to a clock
# pin belongs to the clock tree.
set block [ord::get_db_block]
set lanes [llength [get_ports {fr_desc_tvalid[*]}]]
puts "power_loads: [$block getName] with $lanes lanes"
if {$lanes == 0} {
  fail "no fr_desc_tvalid port to count the lanes by"
}
set unit_names {}
set unit_titles {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend unit_names lane$lane
  lappend unit_titles lane$lane "lane $lane"
}
lappend unit_names read order control other clock
lappend unit_titles read "read side" order "order table" control "control" other "resets and other" clock "clock tree"

proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[\d+\]\.u_bank\.} $name]} {
    return read
  }
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^u_(reader|reorder|port)\.} $name]} {
    return read
  }
  if {[string match u_order.* $name]} {
    return order
  }
  if {[regexp {^u_(control|tracker)\.} $name]} {
    return control
  }
  if {[string match *.* $name]} {
    return other
  }
  return ""
}

# Mark the clock path from a clock pin's net up to the clock port. The
# macros' clock pins are not register clock pins in their Liberty models, so
# they are taken by name.
proc mark_clock_path {net} {
  global clock_cells clock_nets
  while {$net ne "NULL" && ![info exists clock_nets([$net getName])]} {
    set clock_nets([$net getName]) 1
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input NULL
    if {[string match *lgcp* $master]} {
      set input [$inst findITerm CLK]
    } else {
      set liberty [get_lib_cells -quiet */$master]
      if {$liberty eq "" || !([$liberty is_buffer] || [$liberty is_inverter])} {
        return
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
    }
    set clock_cells([$inst getName]) 1
    if {$input eq "NULL"} {
      return
    }
    set net [$input getNet]
  }
}

array set clock_cells {}
array set clock_nets {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  mark_clock_path [[sta::sta_to_db_pin $pin] getNet]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
        mark_clock_path [$iterm getNet]
      }
    }
  }
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    set clock_cells([$inst getName]) 1
  }
}

# Units reached from a cell that synthesis or repair named (_123_,
# place45), forward to the cells that it feeds or back to its drivers.
# Ports, macros and the clock tree end the search.
proc reach {inst direction} {
  global reached clock_cells
  set key "$direction [$inst getName]"
  if {[info exists reached($key)]} {
    return $reached($key)
  }
  set reached($key) {}
  set units {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set next [$other getInst]
      set name [$next getName]
      if {[[$next getMaster] isBlock] || [info exists clock_cells($name)]} {
        continue
      }
      set unit [unit_of_name $name]
      if {$unit ne ""} {
        lappend units $unit
      } else {
        lappend units {*}[reach $next $direction]
      }
    }
  }
  set units [lsort -unique $units]
  set reached($key) $units
  return $units
}

array set unit_of {}
array set reached {}
set macros {}
set traced 0
set mixed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $name
    continue
  }
  if {[info exists clock_cells($name)]} {
    set unit_of($name) clock
    continue
  }
  set unit [unit_of_name $name]
  set connected 0
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      set connected 1
    }
  }
  if {$unit eq "" && !$connected} {
    set unit other
  } elseif {$unit eq ""} {
    incr traced
    set units [reach $inst forward]
    if {[llength $units] != 1} {
      set units [reach $inst backward]
    }
    if {[llength $units] == 1} {
      set unit [lindex $units 0]
    } else {
      set unit other
      incr mixed
    }
  }
  set unit_of($name) $unit
}
puts "power_loads: [array size unit_of] cells sorted into units, [array size clock_cells] on clock paths, $traced placed by their connections ($mixed of them in no single unit), fill and tap cells under other"
if {[llength $macros] != $lanes + 1} {
  fail "expected [expr {$lanes + 1}] macros, a bank per lane and the order table, found [llength $macros]"
}

# one report for each load
set loads {idle quarter workload}
set figures {}
set unit_power {}
set macro_power {}
foreach load $loads {
  set activity $work/$load.saif
  if {![file exists $activity]} {
    fail "$load: no activity file $activity"
    continue
  }
  if {[catch {saif_window $activity $work/$load.log $work/$load.dut.saif} window]} {
    fail "$load: $window"
    continue
  }
  puts [format "power_loads: %-8s activity over %.1f us from the first traffic" $load [expr {$window * 1e-6}]]
  read_saif -scope dut $work/$load.dut.saif
  with_output_to_variable annotation { report_activity_annotation }
  set annotated 0
  set missing 0
  foreach line [split $annotation "\n"] {
    regexp {^\s*saif\s+(\d+)} $line -> annotated
    regexp {^\s*unannotated\s+(\d+)} $line -> missing
  }
  set pin_count [expr {$annotated + $missing}]
  set coverage [expr {$pin_count ? 100.0 * $annotated / $pin_count : 0.0}]

  with_output_to_variable report { report_power }
  set channel [open $work/$load.power.rpt w]
  puts $channel $report
  close $channel

  # Group totals in watts: total, sequential, combinational, clock, macro, pad,
  # each as internal, switching, leakage and total.
  set groups [sta::design_power [sta::cmd_scene]]
  set total [lindex $groups 3]
  set sequential [lindex $groups 7]
  set combinational [lindex $groups 11]
  set clock [lindex $groups 15]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  set cells [expr {$total - $macro - $pad}]
  dict set figures $load $cells
  puts [format "power_loads: %-8s standard cells %7.3f mW (clock %.3f, sequential %.3f, combinational %.3f), macros %.3f mW, %.1f%% of %d pins annotated" \
    $load [expr {$cells * 1e3}] [expr {$clock * 1e3}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] \
    [expr {$macro * 1e3}] $coverage $pin_count]
  if {$coverage < 95.0} {
    fail "$load: only $annotated of $pin_count pins have activity"
  }
  if {!($cells > 0.0)} {
    fail "$load: no standard-cell power reported"
  }

  # Sum the cells of each unit, and take each macro alone
  foreach unit $unit_names {
    dict set unit_power $load $unit 0.0
  }
  set unit_sum 0.0
  set channel [open $work/$load.cells.txt w]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    puts $channel [format "%-10s %.4e %-24s %s" [expr {[info exists unit_of($name)] ? $unit_of($name) : "macro"}] $power [[$inst getMaster] getName] $name]
    if {[[$inst getMaster] isBlock]} {
      dict set macro_power $load $name $power
    } else {
      dict set unit_power $load $unit_of($name) [expr {[dict get $unit_power $load $unit_of($name)] + $power}]
      set unit_sum [expr {$unit_sum + $power}]
    }
  }
  close $channel
  if {abs($unit_sum - $cells) > 0.01 * $cells} {
    fail [format "%s: the units add up to %.3f mW, not %.3f mW" $load [expr {$unit_sum * 1e3}] [expr {$cells * 1e3}]]
  }
  foreach name $macros {
    if {![dict exists $macro_power $load $name] || !([dict get $macro_power $load $name] > 0.0)} {
      fail "$load: no power for macro $name"
    }
  }
}

# Print the units at each load. Macro power rests on the kit's own Liberty
# models at the typical corner, which give read, write and idle energy by
# enable state, so it is an estimate.
set columns {}
foreach load $loads {
  if {[dict exists $unit_power $load]} {
    lappend columns $load
  }
}
if {$columns eq ""} {
  fail "no load has figures by unit"
}
puts "power_loads: standard-cell power by unit, mW (share of the load's total)"
puts [format "power_loads: %-18s%s" unit [join [lmap load $columns {format %-18s $load}] ""]]
foreach unit $unit_names {
  set row {}
  foreach load $columns {
    set power [dict get $unit_power $load $unit]
    lappend row [format "%7.3f (%4.1f%%)    " [expr {$power * 1e3}] [expr {100.0 * $power / [dict get $figures $load]}]]
  }
  puts [format "power_loads: %-18s%s" [dict get $unit_titles $unit] [join $row ""]]
}
puts "power_loads: macro power, mW, an estimate from each macro's Liberty model at the typical corner (1.20 V, 25 C)"
foreach name $macros {
  set master [[[$block findInst $name] getMaster] getName]
  set row {}
  foreach load $columns {
    if {[dict exists $macro_power $load $name]} {
      lappend row [format "%8.4f          " [expr {[dict get $macro_power $load $name] * 1e3}]]
    } else {
      lappend row [format "%7s           " missing]
    }
  }
  puts [format "power_loads: %-18s%s (%s)" [string map {\\ {}} $name] [join $row ""] $master]
}

# ratios against full load
set limits {idle 15.0 quarter 40.0}
if {[dict exists $figures workload] && [dict get $figures workload] > 0.0} {
  set full [dict get $figures workload]
  dict for {load limit} $limits {
    if {![dict exists $figures $load]} {
      continue
    }
    set ratio [expr {100.0 * [dict get $figures $load] / $full}]
    puts [format "power_loads: %-8s %.1f%% of full load (at most %.0f%%)" $load $ratio $limit]
    if {$ratio > $limit} {
      fail "$load: [format %.1f $ratio]% of full load exceeds $limit%"
    }
  }
} else {
  fail "no full-load figure"
}

if {$failures} {
  puts "POWER LOADS FAIL"
  exit 1
}
puts "POWER LOADS PASS"
