# Clock insertion and skew report

# Run in openroad from the project's root, one corner a session:
#   CORNER=slow DB=build/.../6_final.odb SPEF=build/.../slow.spef openroad -no_init -exit scripts/clock_report.tcl
# SPEF is optional; without it parasitics are estimated from placement.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database $::env(DB)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  error "clock_report: unknown corner $corner"
}
lassign [dict get $libraries $corner] cell_library sram_corner

# Registers whose insertion is set apart on purpose: the precoder output
# register and the stall flop on their early branch.
set offset_patterns {u_port.g_slot* u_port.pc_tone* u_port.pc_line* u_port.pc_last* u_port.pc_valid* u_port.send_beat* u_port.sent* u_port.stall*}

# Port registers must sit within this much of the clock's mean arrival.
set allowed_fraction 0.03
set allowed_ns 0.5

# read the design
puts "clock_report: reading $database at the $corner corner"
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_library.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $database
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Return the rising clock arrival at a clock pin in ns, midway between
# early and late, or an empty string for an unclocked pin.
proc arrival_ns {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [expr {1e9 * ([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Return the name of the clock that reaches a clock pin.
proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_property [lindex $clocks 0] full_name]
}

# measure every register
set macro_pins {}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set clock [clock_of $pin]
  set time [arrival_ns $pin]
  if {$clock eq "" || $time eq ""} {
    continue
  }
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    lappend macro_pins [list [get_full_name $pin] $clock $time]
  } else {
    dict set arrivals [get_full_name $inst] [list $clock $time]
  }
}

# insertion per clock
set means {}
puts "\nInsertion at the registers, $corner corner (ns)"
puts [format "%-12s %8s %8s %8s %8s" clock registers min mean max]
foreach clock {clk fabric_clk} {
  set times {}
  dict for {inst entry} $arrivals {
    if {[lindex $entry 0] eq $clock} {
      lappend times [lindex $entry 1]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  puts [format "%-12s %8d %8.3f %8.3f %8.3f" $clock [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
puts [format "fabric_clk mean against clk mean: %+.3f ns" [expr {[dict get $means fabric_clk] - [dict get $means clk]}]]

# port registers by interface
set groups {
  framer {fr_*}
  precoder {pc_*}
  control {s_axil_* irq}
}
set failures 0
puts "\nPort registers against their clock's mean, $corner corner (ns)"
puts [format "%-10s %-12s %9s %8s %8s %10s" interface clock registers early late "outside"]
foreach {group patterns} $groups {
  set members {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set side endpoint
        set paths [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1]
      } else {
        set side startpoint
        set paths [find_timing_paths -to $port -group_path_count 100 -endpoint_path_count 100]
      }
      foreach path $paths {
        set pin [get_property $path $side]
        if {[get_property $pin is_port]} {
          continue
        }
        dict set members [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set by_clock {}
  foreach inst [dict keys $members] {
    if {[dict exists $arrivals $inst]} {
      dict lappend by_clock [lindex [dict get $arrivals $inst] 0] $inst
    }
  }
  dict for {clock insts} $by_clock {
    set period [get_property [get_clocks $clock] period]
    set allowed [expr {max($allowed_ns, $allowed_fraction * $period)}]
    set mean [dict get $means $clock]
    set early 0.0
    set late 0.0
    set outside 0
    set offset 0
    foreach inst $insts {
      set skew [expr {[lindex [dict get $arrivals $inst] 1] - $mean}]
      set listed 0
      foreach pattern $offset_patterns {
        if {[string match $pattern $inst]} {
          set listed 1
        }
      }
      if {$listed} {
        incr offset
        continue
      }
      set early [expr {min($early, $skew)}]
      set late [expr {max($late, $skew)}]
      if {abs($skew) > $allowed} {
        incr outside
        puts "  outside: $inst [format %+.3f $skew] ns"
      }
    }
    puts [format "%-10s %-12s %9d %+8.3f %+8.3f %10d" $group $clock [expr {[llength $insts] - $offset}] $early $late $outside]
    incr failures $outside
  }
}

# the early branch
set times {}
dict for {inst entry} $arrivals {
  foreach pattern $offset_patterns {
    if {[string match $pattern $inst]} {
      lappend times [lindex $entry 1]
      break
    }
  }
}
puts [format "\nPrecoder output register on its early branch: %d registers, insertion %.3f to %.3f ns from the pin" \
  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# macros' clock pins
puts "\nMacro clock pins against the clk mean, $corner corner (ns)"
foreach entry [lsort -index 0 $macro_pins] {
  lassign $entry pin clock time
  puts [format "%-44s %-6s %8.3f %+8.3f" $pin $clock $time [expr {$time - [dict get $means $clock]}]]
}

if {$failures} {
  puts "clock_report: $failures port registers outside the allowance at $corner"
  exit 1
}
puts "clock_report: port registers within the allowance at $corner"
