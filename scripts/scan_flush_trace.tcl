# Scan chain trace

# read the netlist with the kit's views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
set part [expr {[info exists ::env(PART_TOP)] ? $::env(PART_TOP) : [info exists ::env(PART)] ? $::env(PART) : "dmt_encoder"}]
puts "scan_flush: reading $part from $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $part
set block [ord::get_db_block]

set chain_count 8
# Chain 7 changes from clk to fabric_clk through a lock-up latch.
set expected_clock {clk clk clk clk clk clk clk {clk fabric_clk}}
set failures {}
proc fail {message} {
  global failures
  puts "scan_flush: FAIL $message"
  lappend failures $message
}

# Return 1 for a buffer, -1 for an inverter and 0 for any other cell.
proc cell_kind {inst} {
  set liberty [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {$liberty eq ""} {
    return 0
  }
  if {[$liberty is_buffer]} {
    return 1
  }
  if {[$liberty is_inverter]} {
    return -1
  }
  return 0
}

proc single_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return $iterm
    }
    if {$direction eq "input" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return 1 for a lock-up latch, which passes D to Q while its clock is low
# and adds no shift stage.
proc is_lockup {inst} {
  return [regexp {^sg13g2_dll} [[$inst getMaster] getName]]
}

# Return the SCD pins and scan_out ports that a net reaches through buffers,
# inverters and lock-up latches, each as {kind object inversion latches}.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0 {}]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversion latches
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversion $latches]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list scd $inst $inversion $latches]
        continue
      }
      if {[is_lockup $inst] && [[$iterm getMTerm] getName] eq "D"} {
        set output [$inst findITerm Q]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $inversion [concat $latches [list $inst]]]
        }
        continue
      }
      set kind [cell_kind $inst]
      if {$kind == 0} {
        continue
      }
      set output [single_pin $inst output]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$kind < 0 ? !$inversion : $inversion}] $latches]
      }
    }
  }
  return $found
}

# Return the input port that clocks a net, traced back through clock gates
# and buffers or inverters.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" && [cell_kind $inst] != 0} {
      set input [single_pin $inst input]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [[$inst getMaster] getName]
    }
    set net [$input getNet]
  }
  return "too deep"
}

# count the scan registers
set scan_registers {}
set plain_registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_registers [$inst getName] 0
  }
}
foreach cell [all_registers -cells -edge_triggered] {
  if {![dict exists $scan_registers [[sta::sta_to_db_inst $cell] getName]]} {
    incr plain_registers
  }
}
puts "scan_flush: [dict size $scan_registers] scan registers, $plain_registers other edge-triggered cells"

# follow each chain from scan_in to scan_out
set results {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "chain $chain: scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$in_port getNet]
  set inversion 0
  set length 0
  set clocks {}
  set first ""
  set last ""
  set last_clock ""
  set lockups 0
  set complete 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lassign $load kind object
        lappend names [$object getName]
      }
      if {[llength $loads] == 0} {
        fail "chain $chain: net [$net getName] after $length registers reaches no SCD pin and no output port"
      } else {
        fail "chain $chain: net [$net getName] after $length registers forks to [join $names {, }]"
      }
      break
    }
    lassign [lindex $loads 0] kind object step latches
    set inversion [expr {$inversion ^ $step}]
    incr lockups [llength $latches]

    # A latch on a hop must open while the launching register's clock is
    # low, and a hop that changes clock must have one.
    foreach latch $latches {
      set latch_clock [clock_source [[$latch findITerm GATE_N] getNet]]
      if {$latch_clock ne $last_clock} {
        fail "chain $chain: lock-up latch [$latch getName] after $last is clocked by $latch_clock, not by $last_clock"
      }
    }
    if {$kind eq "port"} {
      if {[$object getName] ne $out_name} {
        fail "chain $chain: ends on [$object getName] instead of $out_name after $length registers"
      } else {
        set complete 1
      }
      break
    }
    set name [$object getName]
    if {![dict exists $scan_registers $name]} {
      fail "chain $chain: $name has an SCD pin but is not a scan register"
      break
    }
    if {[dict get $scan_registers $name] != 0} {
      fail "chain $chain: $name is reached a second time (already on chain [expr {[dict get $scan_registers $name] - 1}])"
      break
    }
    dict set scan_registers $name [expr {$chain + 1}]
    incr length
    if {$first eq ""} {
      set first $name
    }
    set clock [clock_source [[$object findITerm CLK] getNet]]
    if {$last_clock ne "" && $clock ne $last_clock && ![llength $latches]} {
      fail "chain $chain: $last on $last_clock drives $name on $clock without a lock-up latch"
    }
    set last $name
    set last_clock $clock
    dict set clocks $clock 1
    set q [$object findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      fail "chain $chain: $name has no Q net"
      break
    }
    set net [$q getNet]
  }
  if {!$complete} {
    continue
  }

  # the chain's clocks in order, as stitched
  set clock_list [dict keys $clocks]
  set want [lindex $expected_clock $chain]
  if {$clock_list ne $want} {
    fail "chain $chain: clocked by [join $clock_list {, }], expected [join $want {, }]"
  }
  puts [format "scan_flush: chain %d: %4d registers on %s, lock-up latches %d, %s, %s to %s" $chain $length [join $clock_list ,] \
    $lockups [expr {$inversion ? "inverting" : "non-inverting"}] $first $last]
  lappend results [list $chain $length [join $clock_list ,] $inversion]
}

# every scan register on exactly one chain
set stray {}
dict for {name chain} $scan_registers {
  if {$chain == 0} {
    lappend stray $name
  }
}
if {[llength $stray] && [llength $failures] == 0} {
  fail "[llength $stray] scan registers are on no chain, first [lindex $stray 0]"
}

set channel [open $::env(CHAINS) w]
foreach result $results {
  puts $channel $result
}
close $channel
if {[llength $failures]} {
  puts "scan_flush: trace found [llength $failures] faults"
  exit 1
}
puts "scan_flush: traced $chain_count chains, [dict size $scan_registers] registers in all"
