# Lost reset of main_valid, proof from reset

# MUTANT picks the copy of encoder_lane: never_reset is the sign-off mutant,
# stuck_high a change that must fail the proof.
set mutant never_reset
if {[info exists ::env(MUTANT)]} {
  set mutant $::env(MUTANT)
}
set build_dir build/main_valid_reset
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir

proc fail {message} {
  yosys log "prove_main_valid_reset: FAIL $message"
  exit 1
}

# Write the mutated copy of the lane
set source_file [open rtl/encoder_lane.sv]
set text [read $source_file]
close $source_file
switch $mutant {
  never_reset {
    set edits {
      "module encoder_lane #(" "module encoder_lane_mutant #("
      "      main_valid <= 1'b0;\n" ""
      "      main_valid <= main_valid_next;\n" ""
      "  // Count descriptors of the block" "  always_ff @(posedge clk) begin\n    main_valid <= main_valid_next;\n  end\n\n  // Count descriptors of the block"
    }
  }
  stuck_high {
    set edits {
      "module encoder_lane #(" "module encoder_lane_mutant #("
      "      main_valid <= 1'b0;\n" "      main_valid <= 1'b1;\n"
      "      main_valid <= main_valid_next;\n" "      main_valid <= 1'b1;\n"
    }
  }
  default {
    fail "MUTANT=$mutant is neither never_reset nor stuck_high"
  }
}
foreach {old new} $edits {
  if {[llength [split [string map [list $old \x00] $text] \x00]] != 2} {
    fail "rtl/encoder_lane.sv no longer holds exactly one '[string trim $old]'"
  }
  set text [string map [list $old $new] $text]
}
set mutant_file $build_dir/encoder_lane_mutant.sv
set output_file [open $mutant_file w]
puts -nonewline $output_file $text
close $output_file
yosys log "prove_main_valid_reset: wrote $mutant_file ($mutant)"

# The proofs tie clk high and scan_en low. A clock gate then passes its
# enable, which becomes the enable of the registers behind it, also
# through a second gate.
set gate_model $build_dir/clock_gate_enable.v
set output_file [open $gate_model w]
puts $output_file {module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  assign GCLK = CLK & (GATE | SCE);
endmodule}
close $output_file

set enable_map $build_dir/clock_to_enable.v
set output_file [open $enable_map w]
puts $output_file {module \$dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  \$dffe #(.WIDTH(WIDTH), .CLK_POLARITY(1'b1), .EN_POLARITY(1'b1)) _TECHMAP_REPLACE_ (.CLK(CLK), .EN(CLK), .D(D), .Q(Q));
endmodule

module \$aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  \$aldffe #(.WIDTH(WIDTH), .CLK_POLARITY(1'b1), .EN_POLARITY(1'b1), .ALOAD_POLARITY(ALOAD_POLARITY))
    _TECHMAP_REPLACE_ (.CLK(CLK), .EN(CLK), .ALOAD(ALOAD), .AD(AD), .D(D), .Q(Q));
endmodule}
close $output_file

# Read a miter of two copies named original and another, list the
# registers of original, and make it a single-clock model. The enables go
# in before the resets turn synchronous, so that a reset still acts while
# its register's clock is gated off.
proc read_miter {top files} {
  yosys design -reset
  yosys read_slang --top $top $::gate_model {*}$files
  yosys hierarchy -top $top
  yosys memory_map
  yosys select -assert-none t:\$dlatch t:\$adlatch t:\$dffsr t:\$sr
  yosys select -assert-none t:\$dff t:\$aldff %u r:CLK_POLARITY=0 %i
  yosys select -write $::build_dir/$top.registers t:\$dff t:\$aldff %u %co:+\[Q\] w:original.* %i
  yosys select -write $::build_dir/$top.plain t:\$dff %co:+\[Q\] w:original.* %i
  yosys techmap -map $::enable_map t:\$dff t:\$aldff
  yosys async2sync
}

# Pair each listed register of original with the other copy's
proc register_pairs {list_file option other skip} {
  set pairs {}
  set input_file [open $list_file]
  foreach line [split [read $input_file] "\n"] {
    set name [lindex [split $line /] end]
    if {$name eq ""} continue
    set local [string range $name [string length original.] end]
    if {$local in $skip} continue
    if {$option eq "-set-init"} {
      lappend pairs -set-init $other.$local $name
    } else {
      lappend pairs -prove $name $other.$local
    }
  }
  close $input_file
  return $pairs
}

# Run one proof, keeping its log. A failed proof is not a Yosys error here,
# so that the verdict line is still printed.
proc proven {name args} {
  set log_name $::build_dir/$name.log
  yosys tee -o $log_name sat {*}$args -dump_vcd $::build_dir/$name.vcd
  set input_file [open $log_name]
  set log_text [read $input_file]
  close $input_file
  return [expr {[string first "SUCCESS!" $log_text] >= 0 && [string first "FAIL!" $log_text] < 0}]
}

# Lane miter
set lane_files {rtl/clock_gate.sv rtl/payload_buffer.sv rtl/trellis_coder.sv rtl/qam_mapper.sv rtl/gain_scaler.sv
                rtl/encoder_lane.sv}
read_miter main_valid_reset_miter [list {*}$lane_files $mutant_file tests/main_valid_reset_miter.sv]

# The registers that the mutant loads in its first reset cycle are held
# by the miter's own terms instead
set unread {window1 bits1 gain1 terminating1 lone1 address1 active1 write1 end1 first1 symbol1 dropped1
            error_bits1 error_line1 error_count1 block_start_number block_start_symbol block_start_buffer
            block_start_synced block_quiet main_valid}
set held [register_pairs $build_dir/main_valid_reset_miter.registers -prove mutant $unread]
set same_start [register_pairs $build_dir/main_valid_reset_miter.plain -set-init mutant {main_valid}]
yosys log "prove_main_valid_reset: [expr {[llength $held] / 3}] lane registers held equal, [expr {[llength $same_start] / 3}] without reset start equal"

set start {-set clk 1 -set scan_en 0 -set-init started 0 -set-init lane_rst_n 0}
set shown original.pay_tready,mutant.pay_tready,original.desc_tready,mutant.desc_tready,original.block_start,mutant.block_start,original.bank_write_enable,mutant.bank_write_enable,lane_rst_n,original.main_valid,mutant.main_valid

# Look for a difference at the lane outputs in the first cycles
set cycles 8
yosys log "prove_main_valid_reset: lane outputs over $cycles cycles from reset (bounded)"
if {![proven lane_outputs -seq $cycles {*}$start {*}$same_start -prove outputs_agree 1 -show $shown]} {
  fail "lane outputs differ within $cycles cycles, trace in $build_dir/lane_outputs.vcd"
}

# Prove the invariant and the lane outputs by induction
yosys log "prove_main_valid_reset: lane invariant by induction"
if {![proven lane_invariant -tempinduct -maxsteps 4 {*}$start {*}$same_start \
        -prove reset_first 1 -prove main_valid_agree 1 -prove extract_agree 1 -prove start_agree 1 \
        -prove quiet_agree 1 -prove outputs_agree 1 {*}$held -show $shown]} {
  fail "lane invariant not proven, see $build_dir/lane_invariant.log"
}
yosys log "prove_main_valid_reset: lane outputs of the $mutant copy equal encoder_lane's in every cycle after reset"

# Tracker miter: the start fields of a lane count only with its block_start
read_miter start_fields_miter {rtl/clock_gate.sv rtl/block_tracker.sv tests/start_fields_miter.sv}
set held [register_pairs $build_dir/start_fields_miter.registers -prove masked {}]
set same_start [register_pairs $build_dir/start_fields_miter.plain -set-init masked {}]
yosys log "prove_main_valid_reset: [expr {[llength $held] / 3}] tracker registers held equal"
yosys log "prove_main_valid_reset: tracker invariant by induction"
if {![proven tracker_invariant -tempinduct -maxsteps 4 -set clk 1 -set scan_en 0 -set-init started 0 \
        -set-init rst_n 0 {*}$same_start -prove reset_first 1 -prove outputs_agree 1 {*}$held]} {
  fail "block_tracker reads a start field without block_start, see $build_dir/tracker_invariant.log"
}
yosys log "prove_main_valid_reset: block_tracker ignores the start fields of a lane while its block_start is low"

yosys log "prove_main_valid_reset: PASS the $mutant copy changes no lane output that dmt_encoder reads, in functional mode"
