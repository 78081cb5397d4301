# Revision tie cells

# Mark the revision code's tie cells and their nets dont_touch before the
# floorplan step. Dead-logic removal would take away the unused cell of each
# pair, whose output is open, and tie fanout repair would replace the used
# one with a new cell under another name. The mark also keeps them out of
# tie sharing and every resizer move, so that each pair stays as the RTL
# names it.
set block [ord::get_db_block]
set kept {tiehi 0 tielo 0}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match u_control.u_revision.* [$inst getName]] || ![regexp {^sg13g2_(tiehi|tielo)$} $master_name -> kind]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  dict incr kept $kind
}
if {[dict get $kept tiehi] != 16 || [dict get $kept tielo] != 16} {
  error "revision_ties: found [dict get $kept tiehi] tie-high and [dict get $kept tielo] tie-low cells under u_control.u_revision, expected 16 of each"
}
puts "Revision ties: 16 tie-high and 16 tie-low cells and their nets set dont_touch"
