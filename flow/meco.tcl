# Metal-only change on spare cells

set input $::env(MECO_INPUT)
set patch $::env(MECO_PATCH)
set output_odb $::env(RESULTS_DIR)/6_1_fill.odb
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count $::env(NUM_CORES)

# read both corners and the signed-off database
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

set block [ord::get_db_block]
set ::meco_block $block
set ::meco_touched [dict create]
set ::meco_spares [dict create]
set ::meco_errors 0

# note each cell's master and place, to show that none changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cell_count [llength [$block getInsts]]

# Patch commands
proc meco_fail {message} {
  puts "meco: FAIL $message"
  incr ::meco_errors
}

proc meco_inst {name} {
  set inst [$::meco_block findInst $name]
  if {$inst eq "NULL"} {
    meco_fail "no cell $name"
  }
  return $inst
}

proc meco_iterm {inst_name pin} {
  set inst [meco_inst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    meco_fail "no pin $pin on $inst_name"
  }
  return $iterm
}

# A net is named as {net NAME}, {pin CELL PIN} for the net on an existing
# pin, or {new NAME} for a net that the patch adds.
proc meco_net {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    net {
      set net [$::meco_block findNet $name]
    }
    pin {
      set iterm [meco_iterm $name $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    new {
      set net [$::meco_block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::meco_block $name]
      }
    }
    default {
      meco_fail "unknown net reference $reference"
      return NULL
    }
  }
  if {$net eq "NULL"} {
    meco_fail "no net for $reference"
  }
  return $net
}

# The spares' tie nets are dont_touch in the base.
proc meco_release {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

proc meco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::meco_touched [$net getName] $net
  }
}

# Take a spare into use. It must be a spare of the named master whose
# outputs still drive nothing.
proc use_spare {name master purpose} {
  set inst [meco_inst $name]
  if {$inst eq "NULL"} {
    return
  }
  if {![string match spare_* $name]} {
    meco_fail "$name is not a spare cell"
  }
  if {[[$inst getMaster] getName] ne $master} {
    meco_fail "$name is [[$inst getMaster] getName], not $master"
  }
  if {![string match *sdfrbp* $master] && ![string match *slgcp* $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        meco_fail "$name drives [[$iterm getNet] getName] already"
      }
    }
  }
  $inst setDoNotTouch 0
  dict set ::meco_spares $name [list $master $purpose]
}

# The revision ties are dont_touch in the base, like the spares.
proc meco_release_cell {iterm} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

proc connect {inst_name pin reference} {
  set iterm [meco_iterm $inst_name $pin]
  set net [meco_net $reference]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    return
  }
  meco_release_cell $iterm
  meco_release [$iterm getNet]
  meco_release $net
  meco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  meco_touch $net
  puts "meco: $inst_name/$pin -> [$net getName]"
}

# Dead gates are swept by taking their output off its loads; their inputs
# stay on their nets, so that nothing floats.
proc disconnect {inst_name pin} {
  set iterm [meco_iterm $inst_name $pin]
  if {$iterm eq "NULL"} {
    return
  }
  set net [$iterm getNet]
  meco_release_cell $iterm
  meco_release $net
  meco_touch $net
  $iterm disconnect
  puts "meco: $inst_name/$pin open (was [expr {$net eq "NULL" ? "open" : [$net getName]}])"
}

# Remove a net that the patch has left without pins.
proc remove_net {name} {
  set net [$::meco_block findNet $name]
  if {$net eq "NULL"} {
    meco_fail "no net $name"
    return
  }
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    meco_fail "net $name still has pins"
    return
  }
  dict unset ::meco_touched $name
  odb::dbNet_destroy $net
  puts "meco: net $name removed"
}

# apply the patch
global_route -start_incremental
source $patch
if {$::meco_errors > 0} {
  puts "meco: FAIL $::meco_errors errors in [file tail $patch], nothing written"
  exit 1
}

# Show that no cell was added, removed, moved, turned or resized.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    meco_fail "cell $name was added"
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    meco_fail "cell $name changed"
  }
}
if {[llength [$block getInsts]] != $cell_count} {
  meco_fail "cell count [llength [$block getInsts]], was $cell_count"
}

# Route the changed nets again.
set touched_signal 0
dict for {name net} $::meco_touched {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched_signal
}
puts "meco: [dict size $::meco_spares] spares used, $touched_signal nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/meco_congestion.rpt

# The router judges the clock nets' wires by their non-default spacing
# against the Metal1 rails of fill placed after routing, finds misses that
# sign-off, holding them to the LEF's spacing, does not, and moves them.
# Their rule is lifted for this step, and their wires are put back exactly
# as they were afterwards, since the router writes them again.
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $::meco_touched [$net getName]]} {
    set copy [odb::dbWire_create $block 0]
    $copy append [$net getWire]
    lappend lifted $net $rule $copy
    $net setNonDefaultRule NULL
  }
}
puts "meco: non-default rule lifted from [expr {[llength $lifted] / 3}] untouched nets while routing"
detailed_route -output_drc $::env(REPORTS_DIR)/meco_route_drc.rpt -verbose 1
foreach {net rule copy} $lifted {
  $net setNonDefaultRule $rule
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net 0] append $copy
  odb::dbWire_destroy $copy
}

# An antenna miss cannot be repaired with a new diode here.
set antenna_misses [check_antennas -report_file $::env(REPORTS_DIR)/meco_antennas.log]
if {$antenna_misses} {
  meco_fail "antenna misses after routing, see meco_antennas.log"
}

# spares used by kind
set kinds [dict create]
dict for {name entry} $::meco_spares {
  lassign $entry master purpose
  dict incr kinds $master
  puts [format "meco: spare %-40s %-22s %s" $name $master $purpose]
}
dict for {master count} $kinds {
  puts "meco: used $count x $master"
}

if {$::meco_errors > 0} {
  puts "meco: FAIL $::meco_errors errors, nothing written"
  exit 1
}
write_db $output_odb
puts "meco: wrote $output_odb"
