# Macro column plan

# The column stands at a fraction of the core width. From the north edge
# down: a band for the control registers, the order table with its pins up,
# then pairs of banks whose pin edges face each other across a shared
# channel. With an odd number of banks the last one stands at the bottom
# with its pins up, facing a lower channel of its own under the pair above.
# Pairs, and the order table and the first bank, stand back to back with a
# gap that holds both keep-outs. Heights are snapped down to whole rows. The
# part's settings come from flow/parts.
foreach {key variable} {column_fraction COLUMN_FRACTION north_band NORTH_BAND channel CHANNEL lower_channel LOWER_CHANNEL back_gap BACK_GAP} {
  set ::column_settings($key) $::env($variable)
}
set ::column_settings(least_rows_below) 30.0

# Return every instance of a block master whose name matches the pattern,
# sorted by name, so that lane k's bank comes k-th.
proc plan_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [string match $pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Return a dict of the column: core box, x of the column, and for each macro
# its instance, orientation and lower edge, plus the centre and the lower
# and upper edge of each channel.
proc plan_column {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($unit)}]
  set core_y0 [expr {[$core yMin] / double($unit)}]
  set core_x1 [expr {[$core xMax] / double($unit)}]
  set core_y1 [expr {[$core yMax] / double($unit)}]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($unit)}]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($unit)}]

  set order [plan_macros *_1P_64x64_*]
  set banks [plan_macros *_2P_256x32_*]
  if {[llength $order] != 1 || [llength $banks] < 1} {
    error "plan_column: expected one order table and at least one bank, found [llength $order] and [llength $banks]"
  }

  set column_x [expr {$core_x0 + $::column_settings(column_fraction) * ($core_x1 - $core_x0)}]
  set column_x [expr {$core_x0 + floor(($column_x - $core_x0) / $site_width) * $site_width}]

  dict set plan core [list $core_x0 $core_y0 $core_x1 $core_y1]
  dict set plan column_x $column_x
  dict set plan macros {}
  dict set plan channels {}
  dict set plan channel_spans {}

  # order table, pins up towards the north band
  set order_inst [lindex $order 0]
  set order_height [expr {[[$order_inst getMaster] getHeight] / double($unit)}]
  set top [expr {$core_y1 - $::column_settings(north_band)}]
  set bottom [expr {$core_y0 + floor(($top - $order_height - $core_y0) / $row_height) * $row_height}]
  dict lappend plan macros [list $order_inst MX $column_x $bottom]
  dict set plan order_top [expr {$bottom + $order_height}]

  # banks in pairs, the even one's pins down, the odd one's pins up
  set top [expr {$bottom - $::column_settings(back_gap)}]
  set index 0
  foreach bank $banks {
    set height [expr {[[$bank getMaster] getHeight] / double($unit)}]
    set bottom [expr {$core_y0 + floor(($top - $height - $core_y0) / $row_height) * $row_height}]
    if {$index % 2 == 0 && $index == [llength $banks] - 1 && $index > 0} {
      set pair_bottom [expr {$top + $::column_settings(back_gap)}]
      set top [expr {$pair_bottom - $::column_settings(lower_channel)}]
      set bottom [expr {$core_y0 + floor(($top - $height - $core_y0) / $row_height) * $row_height}]
      dict lappend plan macros [list $bank MX $column_x $bottom]
      dict lappend plan channels [expr {($pair_bottom + $bottom + $height) / 2.0}]
      dict lappend plan channel_spans [list [expr {$bottom + $height}] $pair_bottom]
    } elseif {$index % 2 == 0} {
      dict lappend plan macros [list $bank R0 $column_x $bottom]
      set top [expr {$bottom - $::column_settings(channel)}]
      set channel_top $bottom
    } else {
      dict lappend plan macros [list $bank MX $column_x $bottom]
      dict lappend plan channels [expr {($channel_top + $bottom + $height) / 2.0}]
      dict lappend plan channel_spans [list [expr {$bottom + $height}] $channel_top]
      set top [expr {$bottom - $::column_settings(back_gap)}]
    }
    incr index
  }
  if {$bottom < $core_y0} {
    error "plan_column: the column does not fit the core ([format %.1f $bottom] um below its lower edge)"
  }

  # Move the column down onto the core's lower edge when it would leave only
  # a few rows below it. The last bank's keep-out would cut those rows' rails
  # off the grid, and the spare height goes to the north band instead.
  set spare [expr {$bottom - $core_y0}]
  if {$spare > 0 && $spare < $::column_settings(least_rows_below)} {
    set moved {}
    foreach entry [dict get $plan macros] {
      lassign $entry inst orient x y
      lappend moved [list $inst $orient $x [expr {$y - $spare}]]
    }
    dict set plan macros $moved
    set channels {}
    foreach channel [dict get $plan channels] {
      lappend channels [expr {$channel - $spare}]
    }
    dict set plan channels $channels
    set spans {}
    foreach span [dict get $plan channel_spans] {
      lappend spans [list [expr {[lindex $span 0] - $spare}] [expr {[lindex $span 1] - $spare}]]
    }
    dict set plan channel_spans $spans
    dict set plan order_top [expr {[dict get $plan order_top] - $spare}]
    set bottom $core_y0
  }
  dict set plan column_bottom $bottom
  return $plan
}
