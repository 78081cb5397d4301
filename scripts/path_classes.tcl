# Worst setup path of each path class at the slow corner, for the
# specification's table of timing budgets.
#
# Environment:
#   STAGE      place, cts or routed
#   DATABASE   the stage's .odb
#   SPEF       routed only: the slow corner's extraction
#   CLOCK_PERIOD  read by constraints/func.sdc (6.25 on the 160 MHz grade)
#   OUT        the report, a reStructuredText table and the worst paths
#   SKIP_CLASS (optional) leave one class out, to see the completeness
#              check fail
#
# place: ideal clocks and the flow's placement estimate; cts: propagated
# clocks and the placement estimate; routed: propagated clocks on SPEF.
# Every class is judged on constraints/func.sdc with scan_en and test_mode
# held at 0, as sign-off's functional mode holds them.
#
# The classes split the register-to-register paths by where they end, and
# take the macro and port paths apart by where they start or end. A path
# that falls in no class is reported as "Other", and the worst of all paths
# must equal the worst of the classes, or the script fails.

set stage $::env(STAGE)
if {$stage ni {place cts routed}} {
  error "path_classes: STAGE must be place, cts or routed, not $stage"
}
set flow_home $::env(FLOW_HOME)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow
read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DATABASE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
# Read the routed extraction before the constraints, whose port budgets
# count from the registers' mean clock arrival as timed when they are read.
if {$stage eq "routed"} {
  read_spef $::env(SPEF)
}
read_sdc constraints/func.sdc
if {$stage eq "routed"} {
  set_propagated_clock [all_clocks]
} else {
  source flow/parasitics.tcl
  estimate_parasitics -placement
  if {$stage eq "cts"} {
    set_propagated_clock [all_clocks]
  }
}

# The classes are functional paths, as sign-off times them. The flow's
# parasitics turn on the clear arcs, whose paths make reset-clear-timing
# reports on its own.
set ::sta_preset_clear_arcs_enabled 0

# Instances by class. Names lose their escapes before matching.
proc plain {name} {
  return [string map {\\ ""} $name]
}
set classes {
  bank_read   {Bank and order read}
  pc_ready    {``pc_ready``}
  pc_outputs  {Precoder outputs}
  multiply    {Multiply and round}
  trellis     {Trellis state}
  extractor   {Bit extractor}
  mapper      {QAM mapper}
  read_side   {Read side (reorder select, output register)}
  lane        {Lane control}
  control     {Control}
  macro_write {Bank and order write (into the macros)}
  other       {Other (ports and the rest)}
}
# end-point rules, first match wins
set end_rules {
  multiply  {^g_lane\[\d+\]\.u_lane\.u_scale_[xy]\.}
  trellis   {^g_lane\[\d+\]\.u_lane\.u_trellis\.}
  extractor {^g_lane\[\d+\]\.u_lane\.(u_payload\.|u_extract_gate$)}
  mapper    {^g_lane\[\d+\]\.u_lane\.u_mapper\.}
  read_side {^u_(reader|reorder|port)\.}
  lane      {^g_lane\[\d+\]\.}
  control   {^u_(control|order|tracker|clk_reset|fabric_reset)\.}
}

set macros {}
set starts {}
dict for {key title} $classes {
  dict set ends $key {}
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $name
    continue
  }
  set cell_name [$master getName]
  if {![string match sg13g2_*df* $cell_name] && ![string match sg13g2_*lgcp* $cell_name] && ![string match sg13g2_dl* $cell_name]} {
    continue
  }
  # delay cells (dlygate) are not registers
  if {[string match sg13g2_dlygate* $cell_name]} {
    continue
  }
  lappend starts $name
  set key other
  foreach {rule pattern} $end_rules {
    if {[regexp $pattern [plain $name]]} {
      set key $rule
      break
    }
  }
  dict lappend ends $key $name
}
# The banks and the order table: five on the 16-line parts, four on the
# 12-line part
set expected_macros 5
if {[info exists ::env(MACROS)]} {
  set expected_macros $::env(MACROS)
}
if {[llength $macros] != $expected_macros} {
  error "path_classes: [llength $macros] macros found, not $expected_macros"
}

proc cells {names} {
  set found {}
  foreach name $names {
    lappend found [get_cells $name]
  }
  return $found
}
set macro_cells [cells $macros]
set start_cells [cells $starts]
set outputs [get_ports {pc_valid pc_data[*] pc_tone[*] pc_line[*] pc_last}]

# worst path of one selection, or {} when it has none
proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set skip {}
if {[info exists ::env(SKIP_CLASS)]} {
  set skip $::env(SKIP_CLASS)
  if {![dict exists $classes $skip]} {
    error "path_classes: SKIP_CLASS $skip is no class"
  }
}
set rows {}
dict for {key title} $classes {
  if {$key eq $skip} {
    dict set rows $key {}
    continue
  }
  switch $key {
    bank_read  { set result [worst -from $macro_cells] }
    pc_ready   { set result [worst -from [get_ports pc_ready]] }
    pc_outputs { set result [worst -from $start_cells -to $outputs] }
    macro_write { set result [worst -from $start_cells -to $macro_cells] }
    other {
      # the rest: other inputs, other outputs and unclassed registers
      set other_inputs {}
      foreach port [all_inputs] {
        if {[get_full_name $port] ni {pc_ready clk fabric_clk}} {
          lappend other_inputs $port
        }
      }
      set other_outputs {}
      foreach port [all_outputs] {
        if {![string match pc_* [get_full_name $port]]} {
          lappend other_outputs $port
        }
      }
      set result {}
      set candidates [list [worst -from $other_inputs] [worst -from $start_cells -to $other_outputs]]
      if {[llength [dict get $ends other]]} {
        lappend candidates [worst -from $start_cells -to [cells [dict get $ends other]]]
      }
      foreach candidate $candidates {
        if {[llength $candidate] && (![llength $result] || [lindex $candidate 0] < [lindex $result 0])} {
          set result $candidate
        }
      }
    }
    default {
      set names [dict get $ends $key]
      if {![llength $names]} {
        set result {}
      } else {
        set result [worst -from $start_cells -to [cells $names]]
      }
    }
  }
  dict set rows $key $result
}

# The worst path of all must be one of the classes' paths.
set all_worst [worst]
set class_worst {}
dict for {key result} $rows {
  if {[llength $result] && ($class_worst eq "" || [lindex $result 0] < $class_worst)} {
    set class_worst [lindex $result 0]
  }
}

set out [open $::env(OUT) w]
puts $out "path_classes: stage $stage, [file tail $::env(DATABASE)], slow corner, clk period $::clock_period ns"
puts $out ""
puts $out "=============================================  ==========="
puts $out "Class                                          Slack (ns)"
puts $out "=============================================  ==========="
dict for {key title} $classes {
  set result [dict get $rows $key]
  if {[llength $result]} {
    set slack [format %+.3f [lindex $result 0]]
  } else {
    set slack "none"
  }
  puts $out [format "%-45s  %s" $title $slack]
}
puts $out "=============================================  ==========="
puts $out ""
dict for {key title} $classes {
  set result [dict get $rows $key]
  if {[llength $result]} {
    lassign $result slack from to
    puts $out [format "%-10s %+.3f  %s -> %s" $key $slack [plain $from] [plain $to]]
  }
}
set all_slack [lindex $all_worst 0]
puts $out ""
puts $out [format "worst of all paths %+.3f (%s -> %s)" $all_slack [plain [lindex $all_worst 1]] [plain [lindex $all_worst 2]]]
close $out
set report [open $::env(OUT)]
puts [read $report]
close $report
if {![llength $all_worst] || abs($all_slack - $class_worst) > 0.0005} {
  puts "path_classes: FAIL the worst path of all ($all_slack) is not the worst of the classes ($class_worst)"
  exit 1
}
puts "path_classes: the worst path of all is in the classes"
