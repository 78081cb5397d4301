# Placement report

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# load both corners, the placed database and its constraints
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
# the flow's own layer parasitics, scaled to each corner, as the placement's
# repair estimates them (the platform's nominal figures read setup up to
# about 0.3 ns better on the grade, run 43)
source $::env(BLOCK_FLOW)/parasitics.tcl
estimate_parasitics -placement

set out [open $reports/3_place_timing.rpt w]
proc say {text} {
  upvar #0 out out
  puts $text
  puts $out $text
}

# size and utilization
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 flops 0 scan_flops 0 buffers 0 clock_gates 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} { dict incr counts scan_flops }
  if {[string match sg13g2_*df* $name]} { dict incr counts flops }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} { dict incr counts buffers }
  if {[string match sg13g2_*lgcp* $name]} { dict incr counts clock_gates }
}
# Count the registers whose clock passes a clock gate, traced back through
# buffers and inverters from the clock pin.
proc gated_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set gated 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [string match sg13g2_*df* [[$inst getMaster] getName]] && [$clock getNet] ne "NULL"} {
    incr gated [gated_clock [$clock getNet]]
  }
}
dict set counts gated_flops $gated

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
say "core area        [format %.0f $core_area] um2"
say "cell area        [format %.0f $cell_area] um2"
say "macro area       [format %.0f $macro_area] um2"
say "utilization      [format %.1f $utilization] % (cells and macros over the core)"
dict for {key value} $counts {
  say "[format %-16s $key] $value"
}
say "gated share      [format %.1f [expr {100.0 * $gated / max(1, [dict get $counts flops])}]] % of flops behind a clock gate"

# worst slack by corner
set setup [sta::worst_slack -max -scene slow]
set tns [sta::total_negative_slack -max -scene slow]
set hold [sta::worst_slack -min -scene fast]
say "setup WNS slow   [format %.3f $setup] ns"
say "setup TNS slow   [format %.3f $tns] ns"
say "hold WNS fast    [format %.3f $hold] ns"
set figures [open $reports/3_place_figures.txt w]
puts $figures "wns $setup\ntns $tns\nhold $hold\nutilization $utilization\ncells [dict get $counts cells]\ncell_area $cell_area"
close $figures

# ten worst setup paths
say "\n== ten worst setup paths, slow corner"
close $out
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout slew cap} -digits 3 >> $reports/3_place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 3

# macro read paths, worst per macro
set out [open $reports/3_place_timing.rpt a]
say "\n== macro read paths, slow corner"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set paths [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -scenes slow -group_path_count 1]
  foreach path $paths {
    say "[format %-28s [$inst getName]] [format %8.3f [sta::time_sta_ui [$path slack]]] ns to [get_full_name [$path pin]]"
  }
}

# precoder outputs, one line each
say "\n== precoder bus outputs, slow corner"
set names {}
foreach port [get_ports -filter "direction == output" pc_*] {
  lappend names [get_full_name $port]
}
foreach name [lsort -dictionary $names] {
  foreach path [find_timing_paths -to [get_ports $name] -path_delay max -scenes slow -group_path_count 1] {
    say "[format %-14s $name] slack [format %7.3f [sta::time_sta_ui [$path slack]]] ns, arrival [format %6.3f [sta::time_sta_ui [$path data_arrival_time]]] ns"
  }
}
close $out

# worst precoder output in full
report_checks -to [get_ports -filter "direction == output" pc_*] -path_delay max -scenes slow \
  -fields {fanout slew cap} -digits 3 >> $reports/3_place_timing.rpt
