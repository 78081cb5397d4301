# Abstract of a database

# Run in openroad: DATABASE=6_final.odb LEF=block.lef openroad -no_init -exit scripts/write_abstract.tcl
foreach variable {DATABASE LEF} {
  if {![info exists ::env($variable)]} {
    error "write_abstract: $variable is not set"
  }
}
read_db $::env(DATABASE)
write_abstract_lef $::env(LEF)
puts "write_abstract: wrote $::env(LEF) from $::env(DATABASE)"
