# Tie net check

# The bounds are the flow's TIE_MAX_FANOUT and TIE_MAX_DISTANCE unless
# MAX_FANOUT or MAX_DISTANCE (um) are set.
foreach variable {DB FLOW_CONFIG} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "check_ties: $variable is not set or names no file (DB=final.odb FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_ties.tcl)"
    puts "CHECK TIES FAIL"
    exit 1
  }
}

# read the bounds
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set fanout [expr {[info exists ::env(MAX_FANOUT)] ? $::env(MAX_FANOUT) : [dict get $settings TIE_MAX_FANOUT]}]
set distance [expr {[info exists ::env(MAX_DISTANCE)] ? $::env(MAX_DISTANCE) : [dict get $settings TIE_MAX_DISTANCE]}]

# check every tie net of the database
puts "check_ties: reading $::env(DB), at most $fanout pins within $distance um of each tie cell"
read_db $::env(DB)
source [file join [file dirname [file normalize [info script]]] .. flow checks.tcl]
if {[catch {require_short_ties check_ties $fanout $distance} message]} {
  puts $message
  puts "CHECK TIES FAIL"
  exit 1
}
puts "CHECK TIES PASS"
