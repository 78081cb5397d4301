# After detailed placement

source $::env(BLOCK_FLOW)/check_placement.tcl

# Hold every tie cell where this legalization left it. The tie distance
# bound is checked above, and the later legalizations of the tree and
# repair steps would otherwise move tie cells in the crowded rows beside
# the macro pins.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "Tie cells held in place: $held"
