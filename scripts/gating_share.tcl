# Clock gating share

set target_pct 90.0
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set design $::env(DESIGN)
if {![file exists $design]} {
  puts "gating_share: $design not found"
  puts "GATING SHARE FAIL"
  exit 1
}

# read a database or a netlist
puts "gating_share: reading $design"
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
if {![string match *.odb $design]} {
  read_verilog $design
  link_design [expr {[info exists ::env(PART_TOP)] ? $::env(PART_TOP) : [info exists ::env(PART)] ? $::env(PART) : "dmt_encoder"}]
}
set block [ord::get_db_block]

# Return the clock gate that drives a net, through buffers and inverters,
# or the port or cell where the trace stops.
proc clock_origin {net} {
  global origin_of
  set start [$net getName]
  if {[info exists origin_of($start)]} {
    return $origin_of($start)
  }
  set origin ""
  for {set depth 0} {$depth < 64 && $origin eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      set origin [list port [$bterm getName]]
    }
    if {$origin ne ""} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set origin [list undriven [$net getName]]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set origin [list gate [$inst getName]]
      break
    }
    set liberty [get_lib_cells -quiet $master]
    if {$liberty eq "" || !([$liberty is_buffer] || [$liberty is_inverter])} {
      set origin [list cell "[$inst getName] ($master)"]
      break
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set origin [list cell "[$inst getName] ($master)"]
      break
    }
    set net [$input getNet]
  }
  if {$origin eq ""} {
    set origin [list deep $start]
  }
  set origin_of($start) $origin
  return $origin
}

# trace every flip-flop's clock pin
set flops 0
set gated 0
set spare_flops 0
set spare_gated 0
set gates {}
set ungated {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr flops
  set spare [string match spare_* [$inst getName]]
  incr spare_flops $spare
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    dict lappend ungated "unconnected clock pin" [$inst getName]
    continue
  }
  lassign [clock_origin $net] kind name
  if {$kind eq "gate"} {
    incr gated
    incr spare_gated $spare
    dict incr gates $name
  } else {
    dict lappend ungated "$kind $name" [$inst getName]
  }
}
if {$flops == 0} {
  puts "gating_share: no flip-flop found"
  puts "GATING SHARE FAIL"
  exit 1
}

# report
puts "gating_share: [dict size $gates] clock gates drive $gated flip-flops"
puts "gating_share: $spare_gated of $spare_flops spare flip-flops behind their spare gates"
dict for {origin names} $ungated {
  puts [format "gating_share: %5d flip-flops clocked from %s, such as %s" [llength $names] $origin [lindex $names 0]]
}
set share [expr {100.0 * $gated / $flops}]
puts [format "gating_share: %d of %d flip-flops behind clock gates, %.1f%% (target at least %.0f%%)" $gated $flops $share $target_pct]
if {$share >= $target_pct} {
  puts "GATING SHARE PASS"
} else {
  puts "GATING SHARE FAIL"
  exit 1
}
