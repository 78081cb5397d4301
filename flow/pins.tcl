# Pin placement

source $::env(BLOCK_FLOW)/plan.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($unit)}]
set die_y0 [expr {[$die yMin] / double($unit)}]
set die_x1 [expr {[$die xMax] / double($unit)}]
set die_y1 [expr {[$die yMax] / double($unit)}]
set plan [plan_column]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

# Return the ports that match each pattern in turn, bits in ascending order.
proc ports_in_order {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set matched {}
    foreach name $names {
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $bit $name]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    foreach pair [lsort -integer -index 0 $matched] {
      lappend ordered [lindex $pair 1]
    }
  }
  return $ordered
}

# Place pins on a horizontal edge from x0 at the given pitch, snapped to the
# Metal2 tracks (0.48 um).
proc place_row {names y x0 pitch} {
  set x $x0
  foreach name $names {
    set snapped [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal2 -location [list $snapped $y] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Place pins on a vertical edge from y0 at the given step (negative runs
# south), snapped to the Metal3 tracks (0.42 um).
proc place_column {names x y0 step} {
  set y $y0
  foreach name $names {
    set snapped [expr {round($y / 0.42) * 0.42}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $snapped] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# Framer streams on the west edge at the height of their lane: the even lane
# of each pair above its channel's centre, the odd lane below, low bits
# nearest the centre. A lane whose bank has no pair stands below its own
# channel's centre, beside its bank.
set lanes [llength [ports_in_order {fr_desc_tvalid*}]]
set lane_pitch 2.1
for {set lane 0} {$lane < $lanes} {incr lane} {
  set centre [lindex [dict get $plan channels] [expr {$lane / 2}]]
  if {$centre eq ""} {
    set centre [dict get $plan column_bottom]
  }
  set names {}
  foreach stream {desc pay} {
    foreach field {tvalid tuser tlast tready tdata} {
      set width [expr {[llength [ports_in_order "fr_${stream}_${field}*"]] / $lanes}]
      for {set bit [expr {$width * $lane}]} {$bit < $width * ($lane + 1)} {incr bit} {
        lappend names "fr_${stream}_${field}\[$bit\]"
      }
    }
  }
  set step [expr {$lane % 2 == 0 && $lane + 1 < $lanes ? $lane_pitch : -$lane_pitch}]
  place_column $names $die_x0 [expr {$centre + $step}] $step
  puts "Lane $lane: [llength $names] pins on the west edge from y [format %.1f [expr {$centre + $step}]]"
}

# Precoder bus on the east edge in bit order over the height of the column,
# with the handshake and tags between the two halves of the data.
set names [concat \
  [lrange [ports_in_order {pc_data*}] 0 63] \
  [ports_in_order {pc_valid pc_ready pc_last pc_tone* pc_line*}] \
  [lrange [ports_in_order {pc_data*}] 64 end]]
set low [dict get $plan column_bottom]
set high [dict get $plan order_top]
set pitch [expr {floor(($high - $low) / ([llength $names] - 1) / 0.42) * 0.42}]
place_column $names $die_x1 $low $pitch
puts "Precoder bus: [llength $names] pins on the east edge at a pitch of [format %.2f $pitch] um"

# Test and reset pins on the north edge west of the column.
set names [ports_in_order {scan_in* scan_out* scan_en test_mode rst_n fabric_rst_n}]
set x0 [expr {$core_x0 + 20.0}]
set pitch [expr {([dict get $plan column_x] - 20.0 - $x0) / ([llength $names] - 1)}]
place_row $names $die_y1 $x0 $pitch

# Control port on the north edge over the order table.
set names [ports_in_order {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* irq}]
set order_width 0
foreach entry [dict get $plan macros] {
  set order_width [expr {max($order_width, [[[lindex $entry 0] getMaster] getWidth] / double($unit))}]
}
set x0 [expr {[dict get $plan column_x] + 20.0}]
set pitch [expr {($order_width - 40.0) / ([llength $names] - 1)}]
place_row $names $die_y1 $x0 $pitch
puts "Control port: [llength $names] pins on the north edge at a pitch of [format %.2f $pitch] um"

# Clocks on the north edge above the middle of the read side, so that the
# output register's branch is short.
set read_side [expr {([dict get $plan column_x] + $order_width + $core_x1) / 2.0}]
place_row {clk} $die_y1 $read_side 0
place_row {fabric_clk} $die_y1 [expr {$read_side - 20.0}] 0
puts "Clocks enter at x [format %.1f $read_side]"
