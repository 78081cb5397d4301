# Scan chain stitching

# Eight chains, stitched in placement order after global placement, so that
# the placer sees the hops. Chain 7 holds the fabric_clk registers and
# chains 0 to 6 the clk registers. After the clock tree is built the chains
# are stitched again by clock branch (scan_order.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set chain_count 8
set fabric_chain 7
set column_width [expr {40.0 * $unit}]
set port_buffer [$db findMaster sg13g2_buf_2]

# Return the port that clocks a net, traced back through clock gates
# (their CLK pin) and buffers or inverters (their A pin).
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order registers in a serpentine: 40 um columns from west to east, up one
# column and down the next.
proc serpentine {entries column_width} {
  set columns {}
  foreach entry $entries {
    lassign $entry inst x y
    dict lappend columns [expr {int($x / $column_width)}] $entry
  }
  set ordered {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set upward [expr {!$upward}]
  }
  return $ordered
}

# Put a new buffer next to a placed instance.
proc add_buffer {name master near input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# sort the scan registers by clock
set compute {}
set fabric {}
set source_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $source_of $key]} {
    dict set source_of $key [clock_port $clock_net]
  }
  set box [$inst getBBox]
  set entry [list $inst [$box xMin] [$box yMin]]
  switch -- [dict get $source_of $key] {
    clk { lappend compute $entry }
    fabric_clk { lappend fabric $entry }
    default { error "scan_stitch: [$inst getName] is clocked from neither clk nor fabric_clk" }
  }
}
if {![llength $compute] || ![llength $fabric]} {
  error "scan_stitch: found [llength $compute] clk and [llength $fabric] fabric_clk scan registers"
}

# Split the clk registers into horizontal strips of equal count, one for
# each chain, from south to north.
set compute [lsort -integer -index 2 $compute]
set compute_chains [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $compute_chains} {incr chain} {
  set first [expr {$chain * [llength $compute] / $compute_chains}]
  set last [expr {($chain + 1) * [llength $compute] / $compute_chains - 1}]
  dict set chains $chain [serpentine [lrange $compute $first $last] $column_width]
}
dict set chains $fabric_chain [serpentine $fabric $column_width]

# stitch each chain from its scan_in pin to its scan_out pin
dict for {chain entries} $chains {

  # End the chain on a register that may drive scan_out. The precoder
  # output register sits on an early clock branch, so scan_out would change
  # before the clock's mean arrival and miss output hold, and a reset
  # synchronizer's first stage must not reach a port.
  for {set index [expr {[llength $entries] - 1}]} {$index > 0} {incr index -1} {
    set name [[lindex $entries $index 0] getName]
    if {![string match u_port.* $name] && ![string match {*_reset.stage\[0\]*} $name]} {
      break
    }
  }
  set entries [concat [lreplace $entries $index $index] [list [lindex $entries $index]]]

  set first [lindex $entries 0 0]
  set last [lindex $entries end 0]

  # scan_in through a buffer into the first register
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  add_buffer "scan_in_${chain}_buffer" $port_buffer $first $in_net $buffered
  set previous $buffered

  # each register's SCD from the one before
  foreach entry $entries {
    set inst [lindex $entry 0]
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
    set previous [$q getNet]
  }

  # The RTL ties scan_out low. Move the port's driver onto the last
  # register and drop the tie cell if nothing else uses it.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie_net NULL
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set port_driver [$driver getInst]
    set tie_net [[$port_driver findITerm A] getNet]
    [$port_driver findITerm A] disconnect
    [$port_driver findITerm A] connect $previous
  } else {
    if {$driver ne "NULL"} {
      set tie_net $out_net
      $out_bterm disconnect
      set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
      $out_bterm connect $out_net
    }
    add_buffer "scan_out_${chain}_buffer" $port_buffer $last $previous $out_net
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set clock [expr {$chain == $fabric_chain ? "fabric_clk" : "clk"}]
  puts "Scan chain $chain: [llength $entries] registers on $clock, [[lindex $entries 0 0] getName] to [[lindex $entries end 0] getName]"
}

# check constraints on the stitched netlist
source $::env(BLOCK_FLOW)/checks.tcl
require_constrained global_place
