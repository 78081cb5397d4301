# Power grid

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The SRAMs' array supply VDDARRAY! is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# Lift dont_touch for the connection. global_connect passes over dont_touch
# cells (the revision ties) and would leave their supply pins open.
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
# straps, which are the block's supply pins. TopMetal2 is left to the chip.
# The Metal5 straps run midway between rails (offset 6.5 rows, pitch 24
# rows), so that no rail's via stack up to TopMetal1 meets a strap of the
# other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 90.72 -offset 24.57
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids. The macros bring their supplies up as Metal4 stripes across
# the whole macro, VDD! and VDDARRAY! each over part of its height only.
# Metal5 straps 6.3 um apart cross every stripe of each net whatever the
# orientation, and join the TopMetal1 straps above.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK" && [string match RM_IHPSG13_* [$master getName]]} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {5 5} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -pitch 12.6 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
