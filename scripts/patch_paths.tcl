# Worst paths through the spares of a patch

# CORNER=slow|fast DATABASE=<odb> SPEF_STEM=<stem> SDC=<sdc> PATCH=<patch>
# openroad -no_init -exit scripts/patch_paths.tcl
set corner $::env(CORNER)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_library sram_corner

# one corner only, as sign-off times it
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_library.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF_STEM)_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the spares and the existing cells that the patch names
set spares {}
set patched {}
set channel [open $::env(PATCH)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^use_spare (\S+)} $line -> name]} {
    lappend spares $name
  } elseif {[regexp {^connect \{([^\}]+)\} } $line -> name]} {
    lappend patched $name
  }
}
close $channel
if {[llength $spares] == 0} {
  puts "patch_paths: FAIL no spare named in $::env(PATCH)"
  exit 1
}
puts "patch_paths: $corner, [llength $spares] spares and [llength [lsort -unique $patched]] patched cells"

# Report the worst setup and hold path through each spare's output, and
# into each patched cell.
foreach name [concat $spares [lsort -unique $patched]] {
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  set inputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
  if {[llength $outputs] == 0} {
    puts "patch_paths: FAIL no cell $name"
    exit 1
  }
  foreach kind {max min} {
    set path [find_timing_paths -path_delay $kind -through $inputs -group_path_count 1]
    if {[llength $path] == 0} {
      puts [format "patch_paths: %-44s %s no path" $name $kind]
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
    puts [format "patch_paths: %-44s %s slack %7.3f ns to %s" $name $kind $slack $endpoint]
  }
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells $spares] -filter "direction == output"] -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -through [get_pins -of_objects [get_cells $spares] -filter "direction == output"] -digits 3
