# Floorplan and scan check

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# read the database and the flow's settings
foreach variable {PLACED_ODB FLOW_CONFIG} {
  if {![info exists ::env($variable)] || ![file exists [lindex $::env($variable) 0]]} {
    puts "FAIL $variable is not set or names no file (PLACED_ODB=placed.odb FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl)"
    exit 1
  }
}
read_db $::env(PLACED_ODB)
set settings {}
foreach config_file $::env(FLOW_CONFIG) {
  set config [open $config_file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
puts "Checking $::env(PLACED_ODB) against $::env(FLOW_CONFIG)"

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  upvar #0 unit unit
  return [expr {$value / double($unit)}]
}

# outline: a 1.5:1 rectangle with its long edges north and south
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 1.5) <= 0.015} {
  pass "core [format %.1f [um [$core dx]]] x [format %.1f [um [$core dy]]] um, aspect [format %.3f $ratio]"
} else {
  fail "core aspect ratio [format %.3f $ratio], not 1.5:1 with long edges north and south"
}

# utilization of cells and macros over the core, at most 60%
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
if {$utilization <= 60.0} {
  pass "utilization [format %.1f $utilization]% of the core"
} else {
  fail "utilization [format %.1f $utilization]% is over 60%"
}

# macros: one column near 0.3 of the core width, banks alternating R0 and
# MX from lane 0 down with an unpaired last bank MX, the order table MX
# above them, none rotated
set column {}
set banks {}
foreach inst $macros {
  lappend column [[$inst getBBox] xMin]
  if {[string match *_2P_256x32_* [[$inst getMaster] getName]]} {
    regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    lappend banks [list $lane $inst]
  } elseif {[$inst getOrient] ne "MX"} {
    fail "order table [$inst getName] is [$inst getOrient], not MX (pins up)"
  } else {
    set order $inst
  }
}
set position [expr {double([lindex $column 0] - [$core xMin]) / [$core dx]}]
if {[llength [lsort -unique $column]] == 1 && $position >= 0.25 && $position <= 0.35} {
  pass "[llength $macros] macros in one column at [format %.2f $position] of the core width"
} else {
  fail "macros are not in one column near 0.3 of the core width (left edges [lsort -unique $column])"
}
set banks [lsort -integer -index 0 $banks]
set before $failures
set above [expr {[info exists order] ? [[$order getBBox] yMin] : [$core yMax]}]
foreach entry $banks {
  lassign $entry lane inst
  set expected [expr {$lane % 2 == 0 && $lane + 1 < [llength $banks] ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    fail "bank $lane is [$inst getOrient], expected $expected"
  }
  if {[[$inst getBBox] yMax] > $above} {
    fail "bank $lane is not below the macro before it in the column"
  }
  set above [[$inst getBBox] yMin]
}
if {$failures == $before} {
  pass "[llength $banks] banks alternate R0 and MX from lane 0 down, an unpaired last bank MX, below the order table"
}

# keep-outs: no cell within 10 um of a macro's ends or 5 um of its edges
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - 10 * $unit}]
  set x1 [expr {[$box xMax] + 10 * $unit}]
  set y0 [expr {[$box yMin] - 5 * $unit}]
  set y1 [expr {[$box yMax] + 5 * $unit}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      if {$intruders < 5} {
        puts "     [$cell getName] inside the keep-out of [$inst getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "macro keep-outs clear"
} else {
  fail "$intruders cells inside macro keep-outs"
}

# pins: framer streams west at their lane's height, precoder bus east, the
# rest north, signals on Metal2 or Metal3
set sides {west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3}} {
    fail "port $name is on $layer"
  }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side south
  }
  set expected north
  if {[string match fr_* $name]} {
    set expected west
  } elseif {[string match pc_* $name]} {
    set expected east
  }
  if {$side ne $expected} {
    fail "port $name is on the $side edge, expected $expected"
    continue
  }
  dict incr sides $side
  if {$side eq "west"} {
    regexp {^(\w+)\[(\d+)\]} $name -> base bit
    set width 0
    foreach other [$block getBTerms] {
      if {[string match "${base}\\\[*" [$other getName]]} {
        incr width
      }
    }
    set lane [expr {$bit / ($width / [llength $banks])}]
    set low [$core yMax]
    set high [$core yMin]
    set pair 0
    foreach entry $banks {
      if {[lindex $entry 0] / 2 == $lane / 2} {
        set low [expr {min($low, [[[lindex $entry 1] getBBox] yMin])}]
        set high [expr {max($high, [[[lindex $entry 1] getBBox] yMax])}]
        incr pair
      }
    }
    # An unpaired bank's lane may also use the height of its own channel.
    if {$pair == 1 && $lane > 0} {
      set high [[[lindex $banks [expr {$lane - 1}] 1] getBBox] yMin]
    }
    if {[$box yMin] < $low || [$box yMax] > $high} {
      fail "port $name lies outside the height of lane $lane's bank pair"
    }
  }
}
pass "pins by side: $sides"

# routing layers: signals on Metal2 to Metal5, supply pins on TopMetal1,
# nothing on TopMetal2
if {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} {
  pass "flow routes signals on Metal2 to Metal5"
} else {
  fail "flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL"} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  if {[dict exists $layers TopMetal2]} {
    fail "[$net getName] has wires on TopMetal2"
  }
  if {![dict exists $layers TopMetal1] || ![dict exists $layers Metal5]} {
    fail "[$net getName] grid lacks Metal5 or TopMetal1 straps"
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne "TopMetal1"} {
    fail "[$net getName] block pins are on [dict keys $pin_layers], not TopMetal1 alone"
  }
}
pass "supply grid layers checked"

# scan chains: trace each from scan_in to scan_out through buffers
proc follow {net} {
  # Return the loads of a net, passing through single-input buffers.
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
        && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend loads {*}[follow [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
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
set scan_total 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_total
  }
}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set expected_clock [expr {$chain == 7 ? "fabric_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  set clocks {}
  while {1} {
    set scan_loads {}
    foreach load [follow $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend scan_loads $load
      }
    }
    if {$ended || [llength $scan_loads] != 1 || $length > $scan_total} {
      break
    }
    set flop [[lindex $scan_loads 0] getInst]
    dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {!$ended || $length == 0} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] (broken after $length registers)"
  } elseif {[dict keys $clocks] ne $expected_clock} {
    fail "chain $chain is clocked by [dict keys $clocks], expected $expected_clock alone"
  } else {
    pass "chain $chain: $length registers on $expected_clock"
  }
  incr stitched $length
}
if {$stitched == $scan_total} {
  pass "all $scan_total scan registers are in a chain"
} else {
  fail "$stitched of $scan_total scan registers are in a chain"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
