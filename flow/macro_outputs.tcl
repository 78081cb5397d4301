# Macro read data held from repair

# The bank and order-table read paths leave about 0.25 ns of the grade's
# 6.25 ns period for wire and skew, so no buffer may stand between a macro
# output and its capture register. The timing-driven placer repairs nets
# before the capture registers are set down beside their pins, and there
# it can buffer a read data net whose register still lies far off. Hold
# those nets until then; post_global_place.tcl lets them go again before
# the chains are stitched.
set block [ord::get_db_block]
set held 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    $net setDoNotTouch 1
    incr held
  }
}
puts "Macro outputs: $held read data nets held from repair until the capture registers are placed"
