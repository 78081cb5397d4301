# Abstract view check

# Run in tclsh: PART=dmt_encoder tclsh scripts/check_lef.tcl LEF NETLIST
lassign $argv lef_path netlist_path
if {$lef_path eq "" || $netlist_path eq ""} {
  error "usage: tclsh scripts/check_lef.tcl LEF NETLIST"
}
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "dmt_encoder"}]
set top [expr {[info exists ::env(PART_TOP)] ? $::env(PART_TOP) : $part}]
set failures 0
proc fail {message} {
  global failures
  puts "check_lef: FAIL $message"
  incr failures
}

# Read every port bit of the block from its netlist.
set ports {}
set channel [open $netlist_path]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
  if {[regexp {^\s*endmodule} $line]} {
    break
  }
}
close $channel
puts "check_lef: [llength $ports] ports in [file tail $netlist_path]"

# Parse the abstract into pins, shapes and obstructions.
set channel [open $lef_path]
set text [read $channel]
close $channel
if {![regexp "MACRO\\s+$top\\s" $text]} {
  error "check_lef: no MACRO $top in $lef_path"
}
if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> width height]} {
  error "check_lef: no SIZE in $lef_path"
}
set pins {}
set uses {}
set obstructions {}
set section ""
set layer ""
foreach line [split $text \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set section pin
    set pin $name
    dict set pins $pin {}
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    dict set uses $pin $use
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> x0 y0 x1 y1]} {
    set shape [list $layer $x0 $y0 $x1 $y1]
    if {$section eq "pin"} {
      dict lappend pins $pin $shape
    } elseif {$section eq "obs"} {
      lappend obstructions $shape
    }
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $section eq "pin" && $name eq $pin} {
    set section ""
  }
}
puts "check_lef: [dict size $pins] pins and [llength $obstructions] obstruction shapes, outline $width x $height um"

# The outline must be the die of the part's flow settings.
set channel [open [file join [file dirname [info script]] .. flow parts $part.mk]]
regexp {DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)} [read $channel] -> die_x0 die_y0 die_x1 die_y1
close $channel
if {abs($width - ($die_x1 - $die_x0)) > 0.001 || abs($height - ($die_y1 - $die_y0)) > 0.001} {
  fail "outline $width x $height um differs from the die [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"
}

# Each signal pin lies on its edge and layer: framer streams west and
# precoder bus east on Metal3, all others north on Metal2.
set sides {west 0 east 0 north 0}
foreach port $ports {
  if {![dict exists $pins $port]} {
    fail "port $port has no pin"
    continue
  }
  switch -glob -- $port {
    fr_* { set side west; set wanted Metal3 }
    pc_* { set side east; set wanted Metal3 }
    default { set side north; set wanted Metal2 }
  }
  set shapes [dict get $pins $port]
  if {![llength $shapes]} {
    fail "pin $port has no shape"
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    switch -- $side {
      west { set touches [expr {$x0 <= 0.001}] }
      east { set touches [expr {$x1 >= $width - 0.001}] }
      north { set touches [expr {$y1 >= $height - 0.001}] }
    }
    if {$layer ne $wanted || !$touches} {
      fail "pin $port has a shape on $layer at ($x0 $y0 $x1 $y1), not on $wanted at the $side edge"
    }
  }
  dict incr sides $side
}
puts "check_lef: signal pins west [dict get $sides west], east [dict get $sides east], north [dict get $sides north]"

# supply pins on TopMetal1 only
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $net] || [dict get $uses $net] ne $use} {
    fail "no $use pin $net"
    continue
  }
  set straps 0
  foreach shape [dict get $pins $net] {
    if {[lindex $shape 0] ne "TopMetal1"} {
      fail "supply pin $net has a shape on [lindex $shape 0]"
    }
    incr straps
  }
  if {!$straps} {
    fail "supply pin $net has no shape"
  }
  puts "check_lef: $net on $straps TopMetal1 straps"
}
foreach pin [dict keys $pins] {
  if {$pin ni $ports && $pin ni {VDD VSS}} {
    fail "pin $pin is neither a port of the netlist nor a supply"
  }
}

# Metal1 to Metal5 are obstructed over the whole outline.
foreach wanted {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set covered 0
  foreach shape $obstructions {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq $wanted && $x0 <= 0.001 && $y0 <= 0.001 && $x1 >= $width - 0.001 && $y1 >= $height - 0.001} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$wanted is not obstructed over the whole outline"
  }
}

# Nothing of the block on TopMetal2 or its via, which belong to the chip.
foreach shape [concat $obstructions {*}[dict values $pins]] {
  if {[lindex $shape 0] in {TopVia2 TopMetal2}} {
    fail "a shape on [lindex $shape 0] at ([lrange $shape 1 end])"
  }
}

if {$failures} {
  puts "check_lef: $failures failures in [file tail $lef_path]"
  exit 1
}
puts "check_lef: [file tail $lef_path] passed"
