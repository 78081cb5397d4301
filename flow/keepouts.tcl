# Macro keep-outs

source $::env(BLOCK_FLOW)/plan.tcl

# Cut the rows around each macro: 10 um at the ends, 5 um above and below,
# which leaves the pin edge reachable and room for the capture registers
# right at the pins.
cut_rows -halo_width_x 10 -halo_width_y 5

# Keep global placement out of the channel mouths, where every write and
# read bus of the channel turns in, to leave them to the routing. The
# blockages are soft, so legalization and repair may still use them.
set plan [plan_column]
set column_x [dict get $plan column_x]
set mouth 25.0
foreach entry [dict get $plan macros] {
  lassign $entry inst orient x y
  if {[string match *_2P_* [[$inst getMaster] getName]]} {
    set bank_width [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
}
foreach centre [dict get $plan channels] span [dict get $plan channel_spans] {
  lassign $span y0 y1
  create_blockage -region [list [expr {$column_x - 10.0}] $y0 [expr {$column_x + $mouth}] $y1] -soft
  set east [expr {$column_x + $bank_width}]
  create_blockage -region [list [expr {$east - $mouth}] $y0 [expr {$east + 10.0}] $y1] -soft
  puts "Soft blockages at the mouths of the channel centred at y [format %.1f $centre]"
}

# Keep cells out of the gaps where two macros stand back to back. No pin
# faces such a gap, so every net of a cell placed there would have to run
# along it to the column's end or cross a macro, which no layer below
# Metal5 can do.
set spans {}
foreach entry [dict get $plan macros] {
  lassign $entry inst orient x y
  set master [$inst getMaster]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  lappend spans [list $y [expr {$y + [$master getHeight] / double($unit)}] [expr {$x + [$master getWidth] / double($unit)}]]
}
set spans [lsort -real -index 0 $spans]
for {set index 1} {$index < [llength $spans]} {incr index} {
  lassign [lindex $spans [expr {$index - 1}]] below_bottom below_top below_east
  lassign [lindex $spans $index] above_bottom above_top above_east
  set centre [expr {($below_top + $above_bottom) / 2.0}]
  set facing 0
  foreach channel [dict get $plan channels] {
    if {abs($channel - $centre) < 1.0} {
      set facing 1
    }
  }
  if {$facing} {
    continue
  }
  create_blockage -region [list [expr {$column_x - 10.0}] $below_top [expr {min($below_east, $above_east) + 10.0}] $above_bottom]
  puts "Placement blockage over the back-to-back gap from y [format %.1f $below_top] to [format %.1f $above_bottom]"
}
