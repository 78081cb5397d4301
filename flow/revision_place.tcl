# Revision tie placement

# Set each bit's tie-high and tie-low cell down side by side in one row,
# beside the gate that reads the bit, and fix them there. A later revision
# then moves the bit from one cell's output to the other's by Metal1 and
# Via1 alone.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set farthest 0.0
for {set bit 0} {$bit < 16} {incr bit} {
  set high [$block findInst "u_control.u_revision.g_bit\\\[$bit\\\].u_high"]
  set low [$block findInst "u_control.u_revision.g_bit\\\[$bit\\\].u_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "revision_place: bit $bit has lost its tie-high or tie-low cell"
  }
  if {![$high isDoNotTouch] || ![$low isDoNotTouch]} {
    error "revision_place: bit $bit's tie cells are not dont_touch"
  }

  # find the reading gate on the output in use
  set readers {}
  foreach tie [list $high $low] {
    foreach output [$tie getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend readers $iterm
        }
      }
    }
  }
  if {[llength $readers] != 1} {
    error "revision_place: bit $bit's ties drive [llength $readers] pins, expected one"
  }
  set reader [[lindex $readers 0] getInst]

  # set the pair down in the reader's row
  set box [$reader getBBox]
  set x [expr {[$box xMax]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [place_run [list $high $low] $x $y FIRM] run_x run_y
  set distance [expr {(abs($run_x - $x) + abs($run_y - [$box yMin])) / double($unit)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts "Revision ties: 16 pairs fixed beside their reading gates, farthest [format %.1f $farthest] um from the gate's global placement"
