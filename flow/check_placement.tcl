# Placement checks

source $::env(BLOCK_FLOW)/checks.tcl

# Check legal cells and macros; check_placement stops the flow by itself on
# any violation.
check_placement -verbose
require_legal_macros detail_place
require_constrained detail_place
require_short_ties detail_place $::env(TIE_MAX_FANOUT) $::env(TIE_MAX_DISTANCE)
require_distinct_names detail_place
require_spare_reach detail_place $::env(SPARE_REACH)

# Connect the cells that repair added, then check every placed cell's
# supply pins against the grid
global_connect
require_connected_supplies detail_place
