# Post-route repair

set input $::env(ECO_INPUT)
set output_odb $::env(RESULTS_DIR)/6_1_fill.odb
set work $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count $::env(NUM_CORES)

# read both corners and the routed design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${macro}_fast_1p32V_m55C.lib
}
read_db $input
source $::env(BLOCK_ROOT)/flow/parasitics.tcl
source $::env(BLOCK_ROOT)/flow/routing_layers.tcl
source $::env(BLOCK_ROOT)/flow/routing_capacity.tcl
set ::clock_tree_built 1
read_sdc $::env(BLOCK_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set ::sta_preset_clear_arcs_enabled 1
source $::env(BLOCK_ROOT)/flow/reset_paths.tcl
reset_path_exceptions


# Extract the routed design as sign-off does, 1.12 times the nominal
# capacitance at the slow corner and 0.88 at the fast one, and return the
# worst setup slack, the worst hold slack and the count of slew,
# capacitance and fanout misses. The extraction runs in a session of its own on a
# copy of the database, because extraction in this session re-encodes the
# wires, which the detailed router then refuses (DRT-1010).
# Count the nets with more loads than the kit's fanout limit of 8, antenna
# diodes aside as sign-off counts them. The timer's own count crashes in
# this version (CheckFanouts).
proc fanout_misses {} {
  set misses 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr loads
      }
    }
    if {$loads > 8} {
      incr misses
    }
  }
  return $misses
}

# Count slew and capacitance misses. The timer's violation counts leave out
# a pin that misses by less than about a femtofarad (run 25: B_DOUT[10] of
# bank 0 at 64.79 fF against 64, which sign-off failed), so a negative worst
# slack counts as one miss as well.
proc electrical_misses {} {
  set slew [sta::max_slew_violation_count]
  if {$slew == 0 && [sta::max_slew_check_slack] < 0.0} {
    set slew 1
  }
  set capacitance [sta::max_capacitance_violation_count]
  if {$capacitance == 0 && [sta::max_capacitance_check_slack] < 0.0} {
    set capacitance 1
  }
  return [expr {$slew + $capacitance}]
}

# Move the buffer that alone loads a macro output to within a distance of
# the pin. The placement repair put buffers on the banks' long read data
# wires by estimate, and repair_design judges a net on its estimate too,
# which read under the limit where the extraction read 64.79 fF against
# 64 fF (run 25, 61 fF of wire over 218 um). Return the number moved.
proc shorten_macro_outputs {distance} {
  set block [ord::get_db_block]
  set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          lappend loads [$other getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        continue
      }
      set load [lindex $loads 0]
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$load getLocation] load_x load_y
      set length [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
      if {$length <= $reach} {
        continue
      }
      set share [expr {double($reach) / $length}]
      $load setLocation [expr {round($pin_x + ($load_x - $pin_x) * $share)}] [expr {round($pin_y + ($load_y - $pin_y) * $share)}]
      incr moved
    }
  }
  return $moved
}

# Return the nets whose extracted wire reaches only some of their pins. The
# router can join several paths of one net at a single point on Metal2 and
# Metal3, and the extractor then left one branch of such a net unconnected
# while the routing itself was whole, which sign-off fails as partial
# parasitics. Those nets are routed again in a round.
proc partial_nets {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set nets {}
  set partial 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set partial 1
      continue
    }
    if {[regexp {^Found } $line]} {
      set partial 0
      continue
    }
    if {$partial && [regexp {^ (\S+)$} $line -> driver]} {
      set pin [sta::sta_to_db_pin [get_pins $driver]]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "eco: no net on the partially extracted driver $driver"
      }
      lappend nets [$pin getNet]
      puts "eco: [[$pin getNet] getName], driven by $driver, has partial parasitics"
    }
  }
  return $nets
}

# Move a cell to the nearest free place in its row segment, one to twenty
# sites away, and return the number of sites moved (0 when none is free).
proc move_to_free_site {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set segment ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set segment $row_box
      set site [[$row getSite] getWidth]
    }
  }
  if {$segment eq ""} {
    return 0
  }

  # note what stands in the row within reach
  set reach [expr {20 * $site}]
  set taken {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box yMax] > [$box yMin] && [$blockage_box yMin] < [$box yMax]} {
      lappend taken [list [$blockage_box xMin] [$blockage_box xMax]]
    }
  }

  for {set step 1} {$step <= 20} {incr step} {
    foreach sign {-1 1} {
      set x [expr {[$box xMin] + $sign * $step * $site}]
      if {$x < [$segment xMin] || $x + $width > [$segment xMax]} {
        continue
      }
      set free 1
      foreach span $taken {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setLocation $x [$box yMin]
        return [expr {$sign * $step}]
      }
    }
  }
  return 0
}

# Time each corner in a session of its own, as sign-off does. With both
# corners loaded, the mean clock arrival that the port constraints count from
# mixes the corners, and a scan input read 0.28 ns worse on hold at slow
# than alone (run 25).
proc corner_slack {corner stem} {
  global work
  set log $work/eco_measure_$corner.log
  set ::env(CORNER) $corner
  set ::env(DATABASE) $stem.odb
  set ::env(SPEF_STEM) $stem
  set ::env(SDC) $::env(BLOCK_ROOT)/constraints/func.sdc
  exec openroad -no_init -exit $::env(BLOCK_ROOT)/flow/corner_timing.tcl > $log 2>@1
  set text [read [set channel [open $log]]]
  close $channel
  if {![regexp {worst slack max (\S+)} $text -> setup] || ![regexp {worst slack min (\S+)} $text -> hold]} {
    error "eco: no worst slack in $log"
  }
  return [list $setup $hold]
}

proc measure {label} {
  global work
  write_db $work/eco_measure.odb
  set ::env(DATABASE) $work/eco_measure.odb
  set ::env(SPEF_STEM) $work/eco_measure
  exec openroad -no_init -exit $::env(BLOCK_ROOT)/flow/extract.tcl > $work/eco_measure.log 2>@1
  read_spef -corner slow $work/eco_measure_slow.spef
  read_spef -corner fast $work/eco_measure_fast.spef
  lassign [corner_slack slow $work/eco_measure] slow_setup slow_hold
  lassign [corner_slack fast $work/eco_measure] fast_setup fast_hold
  set setup [expr {min($slow_setup, $fast_setup)}]
  set hold [expr {min($slow_hold, $fast_hold)}]
  set ::partial_nets [partial_nets]
  set electrical [expr {[electrical_misses] + [fanout_misses] + [check_antennas] + [llength $::partial_nets]}]
  puts [format "eco: %s: setup %+.3f ns, hold %+.3f ns, %d slew, capacitance, fanout, antenna and partial-parasitics misses" $label $setup $hold $electrical]
  return [list $setup $hold $electrical]
}

# Return what a round may change of a cell: its master, its place and the
# net on each pin. A pin swap changes only the last, and its nets must be
# routed again like those of a moved cell.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Score a result by its worst miss against the targets, so that rounds can
# be compared. Electrical misses count before slack.
proc score {result} {
  lassign $result setup hold electrical
  return [list $electrical [expr {min($setup - $::env(ECO_SETUP_TARGET), $hold - $::env(ECO_HOLD_TARGET), 0.0)}]]
}

proc better {new old} {
  lassign [score $new] new_electrical new_slack
  lassign [score $old] old_electrical old_slack
  if {$new_electrical != $old_electrical} {
    return [expr {$new_electrical < $old_electrical}]
  }
  return [expr {$new_slack > $old_slack + 0.005}]
}

set block [ord::get_db_block]
set best [measure "routed input"]
set best_odb $input
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3

# Repair in rounds, each judged on a fresh extraction of its own routes,
# until the targets are met or two rounds in a row bring no gain, and keep
# the best round. Setup is repaired by sizing and pin swaps only, so that
# every net keeps its extracted wire, until a round brings no gain: the next
# round may also buffer, which a small gate driving a long wire needs. New
# buffers, for setup, slew, capacitance, fanout and hold, are sized on
# wire-load estimates (EST-0027), so a round that adds them can lose setup,
# which the next round's sizing recovers on their extracted wires.
set stale 0
set aborted 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  lassign [score $best] electrical slack
  if {$electrical == 0 && $slack >= 0.0} {
    puts "eco: targets met, no repair needed"
    break
  }

  # note each cell's master and place
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # repair
  remove_fillers
  global_route -start_incremental

  # Move a cell of each net with partial parasitics by a site or more, its
  # driver where it can, so that the router joins the net's paths anew.
  # Routed again in place, such a net took the same paths and stayed
  # partial. The move comes ahead of legalization, which would otherwise
  # fill the new place with filler cells.
  foreach net $::partial_nets {
    set cells {}
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$cell getPlacementStatus] ne "PLACED" || [[$cell getMaster] isBlock]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set cells [linsert $cells 0 $cell]
      } else {
        lappend cells $cell
      }
    }
    set moved 0
    foreach cell $cells {
      set moved [move_to_free_site $cell]
      if {$moved != 0} {
        puts "eco: [$cell getName] moved by $moved sites for [$net getName]"
        break
      }
    }
    if {$moved == 0} {
      puts "eco: no free site beside a cell of [$net getName]"
    }
  }

  # Repair slew and capacitance only where they miss. repair_design also
  # counts the router's antenna diodes as fanout, and would buffer nets that
  # sign-off, leaving the diodes aside, finds within the limit of 8.
  if {[electrical_misses]} {
    repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
  }

  # A routed wire of 120 um stays under about 35 fF at 0.28 fF per um, half
  # the macros' output limit.
  if {[sta::max_capacitance_check_slack] < 0.0} {
    puts "eco: [shorten_macro_outputs 120] buffers on macro outputs moved toward their pins"
  }
  if {$stale == 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET) -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  } else {
    # Stop at the best round when the resizer fails to buffer a net. On the
    # grade's layout of run 64 it stopped with RSZ-0074 on a global route
    # that reached only one of a net's two pins.
    puts "eco: round $round repairs setup with buffers too"
    if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET) -skip_gate_cloning -skip_buffer_removal -skip_last_gasp} message]} {
      puts "eco: round $round stopped in repair_timing: $message"
      set aborted 1
      break
    }
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET)
  detailed_placement
  check_placement

  # Route again every net with a new, resized or moved cell on it.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $::partial_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 1

  # Repair the antenna misses of the new and longer routes and route again.
  # Moving a macro output's buffer lengthened its route to the capture
  # register past the ratio of 200 (run 25's repair, 236 on Metal3).
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 1
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log

  # fill, connect the supplies and keep the round
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $work/eco_round_$round.odb

  # Judge the round on its own extraction.
  set result [measure "round $round"]
  if {![better $result $best]} {
    incr stale
    puts "eco: round $round did not improve on [file tail $best_odb]"
    if {$stale >= 2} {
      break
    }
    continue
  }
  set stale 0
  set best $result
  set best_odb $work/eco_round_$round.odb
}

if {!$aborted} {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
}
file copy -force $best_odb $output_odb
puts "eco: wrote $output_odb from [file tail $best_odb]"
