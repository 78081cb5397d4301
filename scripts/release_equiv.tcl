# Sequential equivalence of two RTL trees
#
# Run as: yosys -c scripts/release_equiv.tcl with GOLD_DESIGN and GATE_DESIGN
# naming design files (their files, include folders and defines) and TOP the module to compare, from the project's
# root, since a design file's paths count from there. Registers are matched by
# name. The tie cells have models, and the macros and clock gate cells are
# cut out at their pins.

set top $::env(TOP)
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read one tree, flatten it and keep it under a name of its own
proc read_tree {design_file name} {
  set design [exec python3 -c "import json,sys; d=json.load(open(sys.argv\[1\])); print(' '.join(d\['files'\])); print(' '.join(d.get('inc') or \[\])); print(' '.join(f'{k}={v}' for k, v in (d.get('defines') or {}).items()))" $design_file]
  lassign [split $design "\n"] files includes defines
  set paths {}
  foreach file $files {
    lappend paths $file
  }
  set include_flags {}
  foreach include $includes {
    lappend include_flags -I$include
  }
  yosys design -reset
  yosys read_liberty -lib $::lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  yosys read_verilog -overwrite tests/sg13g2_tiehi.v tests/sg13g2_tielo.v
  yosys read_liberty -lib $::lib_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  yosys read_liberty -lib $::lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
  set define_flags {}
  foreach define $defines {
    lappend define_flags -D$define
  }
  yosys read_slang {*}$include_flags {*}$define_flags --top $::top {*}$paths
  yosys hierarchy -top $::top
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys memory

  # Cut the macros and clock gate cells out: their outputs become inputs of
  # the same name in both trees, and the nets into them outputs, so that the
  # gates' enables are compared too. A black box's output would otherwise
  # be undefined, which the proof takes as a match for anything.
  yosys select -set cut_out t:RM_IHPSG13_* %co:+\[A_DOUT,B_DOUT\] t:sg13g2_slgcp_1 %co:+\[GCLK\] %u w:* %i
  yosys select -set cut_in t:RM_IHPSG13_* %ci:-\[A_DOUT,B_DOUT\] t:sg13g2_slgcp_1 %ci:-\[GCLK\] %u w:* %i
  yosys expose -input @cut_out
  yosys expose @cut_in
  yosys delete t:RM_IHPSG13_* t:sg13g2_slgcp_1
  yosys select -clear
  yosys rename $::top $name
  yosys design -stash $name
}

puts "release_equiv: reading $::env(GOLD_DESIGN) as the reference"
read_tree $::env(GOLD_DESIGN) gold
puts "release_equiv: reading $::env(GATE_DESIGN) as the design"
read_tree $::env(GATE_DESIGN) gate

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# Match registers by name and prove the rest by induction
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys async2sync
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4
yosys equiv_status -assert
puts "release_equiv: PASS $::top of $::env(GATE_DESIGN) equals $::env(GOLD_DESIGN)"
