# Capture registers at the macro pins

# The macros' clock to output takes 5.25 to 5.4 ns of the 7.142 ns period
# at the slow corner, which leaves about 0.9 ns for the wire from a read
# data pin to its capture register and for clock skew. Each register whose
# D is driven straight from a macro output is therefore set down on the
# free sites nearest to that pin and fixed there, before the detailed
# placer and repair can move it to the far end of a channel.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set placed 0
set farthest 0.0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }

    # Find the one register that the pin drives, if it is used.
    # Until the chains are stitched a scan register's SCD shares its D net.
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro} {
        lappend loads [$load getInst]
      }
    }
    set loads [lsort -unique $loads]
    if {![llength $loads]} {
      continue
    }
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isSequential]} {
      error "capture_place: [$macro getName]/[[$iterm getMTerm] getName] drives [llength $loads] cells, expected one register"
    }
    set register [lindex $loads 0]

    # Set it down beside the pin
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    place_run [list $register] $pin_x $pin_y FIRM
    set cell [$register getBBox]
    set distance [expr {(abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $pin_y)) / double($unit)}]
    set farthest [expr {max($farthest, $distance)}]
    incr placed
  }
}
puts [format "Capture registers: %d fixed beside their macro pins, farthest %.1f um from its pin" $placed $farthest]
