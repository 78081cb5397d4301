# After global placement

# The capture registers, the output register, the revision ties and the
# spare clusters are set down before the chains are stitched, so that the
# spare flops join the chains.
source $::env(BLOCK_FLOW)/rows.tcl
source $::env(BLOCK_FLOW)/capture_place.tcl

# Let the macros' read data nets go again, since stitching moves each
# capture register's scan input off its D net
foreach macro [[ord::get_db_block] getInsts] {
  if {[[$macro getMaster] isBlock]} {
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}
source $::env(BLOCK_FLOW)/port_place.tcl
source $::env(BLOCK_FLOW)/revision_place.tcl
source $::env(BLOCK_FLOW)/spares.tcl
source $::env(BLOCK_FLOW)/scan_stitch.tcl
