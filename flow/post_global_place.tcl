# After global placement

# The capture registers, the output register, the revision ties and the
# spare clusters are set down before the chains are stitched, so that the
# spare flops join the chains.
source $::env(BLOCK_FLOW)/rows.tcl
source $::env(BLOCK_FLOW)/capture_place.tcl
source $::env(BLOCK_FLOW)/port_place.tcl
source $::env(BLOCK_FLOW)/revision_place.tcl
source $::env(BLOCK_FLOW)/spares.tcl
source $::env(BLOCK_FLOW)/scan_stitch.tcl
