# Output register at the precoder pins

# The precoder outputs leave 2.29 ns from the clock at the pin for the
# early branch, the register's clock to output and the wire to the pin, so
# each output register flop is set down on the free sites nearest to its
# pin. So is the stall register, which takes pc_ready with 4.64 ns of the
# period already spent outside the block. They stay movable, because
# repair may size them up at the row's end, and the detailed placer then
# moves them by a few sites.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Return the register that drives a net, through buffers.
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Return the centre of a port's pin in database units.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {![string match pc_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set register [driving_register [$bterm getNet]]
  if {$register eq "NULL"} {
    error "port_place: no register drives [$bterm getName]"
  }
  lassign [pin_centre $bterm] pin_x pin_y
  place_run [list $register] $pin_x $pin_y PLACED
  set box [$register getBBox]
  set farthest [expr {max($farthest, abs($pin_x - [$box xMax]) / double($unit))}]
  incr placed
}

# set the stall register down beside pc_ready
set stall {}
foreach inst [$block getInsts] {
  if {[string match u_port.stall* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend stall $inst
  }
}
if {[llength $stall] != 1} {
  error "port_place: found [llength $stall] stall registers, expected one"
}

# Return the combinational cells that a net reaches within a few levels,
# forward through their outputs or backward through their inputs.
proc logic_cone {net direction levels} {
  set found [dict create]
  set nets [list $net]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [dict exists $found $inst]} {
          continue
        }
        if {($direction eq "forward") == [$iterm isOutputSignal]} {
          continue
        }
        dict set found $inst 1
        foreach pin [$inst getITerms] {
          if {($direction eq "forward") == [$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

# The gates between pc_ready and the stall register's D join it beside the
# pin. Their other inputs come from registers with a whole cycle, so the
# placer's wire is better spent there than after pc_ready's late arrival.
set ready_net [[$block findBTerm pc_ready] getNet]
set d_net [[lindex $stall 0] findITerm D]
set d_net [$d_net getNet]
set ready_cone [logic_cone $ready_net forward 8]
set stall_gates {}
foreach inst [logic_cone $d_net backward 8] {
  if {$inst in $ready_cone} {
    lappend stall_gates $inst
  }
}
if {![llength $stall_gates]} {
  error "port_place: no gate found between pc_ready and the stall register"
}
lassign [pin_centre [$block findBTerm pc_ready]] pin_x pin_y
place_run [concat $stall $stall_gates] $pin_x $pin_y PLACED
puts [format "Output register: %d flops set down beside their pins, farthest %.1f um from the east edge; stall register and %d gates from pc_ready beside pc_ready" $placed $farthest [llength $stall_gates]]
