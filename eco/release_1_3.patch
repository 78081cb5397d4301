Release 1.3 change to the RTL and bench of release 1.2, applied by make meco-source
diff --git a/design.json b/design.json
index aa3c18a..a7bb825 100644
--- a/design.json
+++ b/design.json
@@ -58,14 +58,14 @@
       "+test=quarter",
       "+test=idle",
       "+test=ready_gaps+payload_gaps",
-      "+test=order_rewrite",
+      "+test=order_rewrite+sent_take",
       "+test=first_join+lane_off_skew+line_join+config+lane_rejoin",
       "+test=desc_errors+revision",
       "+test=compute_reset+reset_skew",
       "+test=fabric_reset+reset_edges",
       "+test=single_line+odd_tones+symbol_wrap",
       "+test=error_phases",
-      "+test=flag_clear+late_apply"
+      "+test=flag_clear+late_apply+replaced"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index 1d4d0b2..d867343 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -79,7 +79,7 @@ module control_regs #(
   localparam logic [9:0] OFFSET_REVISION       = 10'h00E;
 
   // major and minor
-  localparam logic [15:0] RELEASE = 16'h0102;
+  localparam logic [15:0] RELEASE = 16'h0103;
 
   logic              aw_full;
   logic              aw_take;
@@ -132,7 +132,8 @@ module control_regs #(
   logic              enable_stage;
   logic [LANES-1:0]  lane_mode_stage;
   logic [15:0]       showtime_stage;
-  logic [12:0]       irq_enable;
+  logic [13:0]       irq_enable;
+  logic              replaced;
 
   logic [12:0]       clear_mask;
   logic              clear_toggle;
@@ -379,7 +380,7 @@ module control_regs #(
     if (!fabric_rst_n) begin
       irq_enable <= '0;
     end else begin
-      irq_enable <= w_data[12:0];
+      irq_enable <= w_data[13:0];
     end
   end
 
@@ -511,12 +512,25 @@ module control_regs #(
     end
   end
 
+  // Note an apply that replaces a pending configuration
+  // The flag lives on fabric_clk because it is raised and cleared by
+  // control-port writes alone, which are carried out one at a time.
+  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
+    if (!fabric_rst_n) begin
+      replaced <= 1'b0;
+    end else if (apply_write & cfg_pending) begin
+      replaced <= 1'b1;
+    end else if (error_write & w_data[13]) begin
+      replaced <= 1'b0;
+    end
+  end
+
   // Interrupt
   always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
     if (!fabric_rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(error_flags & irq_enable);
+      irq <= |(error_flags & irq_enable[12:0]) | (replaced & irq_enable[13]);
     end
   end
 
@@ -542,8 +556,8 @@ module control_regs #(
       OFFSET_SHOWTIME:       register_value = {16'd0, showtime_stage};
       OFFSET_APPLY:          register_value = {17'd0, target_field, 7'd0, cfg_pending};
       OFFSET_ACTIVE:         register_value = {active_showtime, 8'd0, active_lanes_field, 3'd0, active_enable};
-      OFFSET_ERROR:          register_value = {19'd0, error_flags};
-      OFFSET_IRQ_ENABLE:     register_value = {19'd0, irq_enable};
+      OFFSET_ERROR:          register_value = {18'd0, replaced, error_flags};
+      OFFSET_IRQ_ENABLE:     register_value = {18'd0, irq_enable};
       OFFSET_BLOCKS_SENT:    register_value = blocks_sent;
       OFFSET_BLOCKS_DROPPED: register_value = blocks_dropped;
       OFFSET_REVISION:       register_value = {16'd0, revision};
diff --git a/rtl/precoder_port.sv b/rtl/precoder_port.sv
index 361d945..a0f5d9d 100644
--- a/rtl/precoder_port.sv
+++ b/rtl/precoder_port.sv
@@ -172,7 +172,10 @@ module precoder_port (
     assign pc_data[32*slot +: 32] = data_store;
   end
 
-  // Count a block once its last beat is on the bus
+  // Count a block once the precoder has taken its last beat. That beat
+  // leaves the bus only when it is taken, because pc_valid and the tags hold
+  // until pc_ready, so the count follows the fall of block_end and pc_ready
+  // itself stays out of the counter's gate enable.
   assign block_end = pc_valid & pc_last & (pc_tone[4:0] == 5'd31);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -183,6 +186,6 @@ module precoder_port (
     end
   end
 
-  assign blocks_sent = block_end & ~block_end_seen;
+  assign blocks_sent = block_end_seen & ~block_end;
 
 endmodule
diff --git a/tb/dmt_encoder_tb.sv b/tb/dmt_encoder_tb.sv
index 368f5ba..a09d411 100644
--- a/tb/dmt_encoder_tb.sv
+++ b/tb/dmt_encoder_tb.sv
@@ -37,6 +37,8 @@ module dmt_encoder_tb;
   localparam int FLAG_LINE = 4;
   localparam int FLAG_COUNT = 8;
   localparam int FLAG_MISMATCH = 12;
+  localparam int FLAG_REPLACED = 13;
+  localparam int FLAGS = 14;
 
   // Register map
   localparam logic [11:0] REG_ID = 12'h000;
@@ -52,7 +54,7 @@ module dmt_encoder_tb;
   localparam logic [11:0] REG_REVISION = 12'h038;
   localparam logic [11:0] REG_ORDER = 12'h800;
 
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -220,6 +222,7 @@ module dmt_encoder_tb;
   int      bubble_percent = 0;
   int      ready_mode = 0;
   int      ready_percent = 100;
+  longint  take_edge = -1;
   bit      traffic_on = 1'b0;
   bit      idle_offer = 1'b0;
   int      release_block = 0;
@@ -373,6 +376,7 @@ module dmt_encoder_tb;
   longint        block_last_write[];
   longint        block_last_accept[];
   bit            block_touched[];
+  longint        block_touch_cycle[];
   bit            block_skipped[];
   int            block_fate[];
   longint        block_first_beat[];
@@ -916,6 +920,7 @@ module dmt_encoder_tb;
     block_last_write = new[plan_count];
     block_last_accept = new[plan_count];
     block_touched = new[plan_count];
+    block_touch_cycle = new[plan_count];
     block_skipped = new[plan_count];
     block_fate = new[plan_count];
     block_first_beat = new[plan_count];
@@ -1039,10 +1044,10 @@ module dmt_encoder_tb;
   // ---------------------------------------------------------------------------
   // Error flags and counters model
 
-  logic [12:0]   flag_model = '0;
+  logic [13:0]   flag_model = '0;
   int            fabric_up = 0;
-  longint        flag_stable[13];
-  logic [12:0]   irq_enable_model = '0;
+  longint        flag_stable[FLAGS];
+  logic [13:0]   irq_enable_model = '0;
   longint        irq_enable_stable = NEVER;
   int            flag_parity[2];
   longint        sent_edges_first[$];
@@ -1060,12 +1065,19 @@ module dmt_encoder_tb;
   longint        reset_dropped_high = 0;
 
   initial begin
-    for (int bit_index = 0; bit_index < 13; bit_index++)
+    for (int bit_index = 0; bit_index < FLAGS; bit_index++)
       flag_stable[bit_index] = NEVER;
     flag_parity[0] = 0;
     flag_parity[1] = 0;
   end
 
+  // APPLY pending as far as the bench knows it, for REPLACED
+  localparam int APPLY_NONE = 0;
+  localparam int APPLY_PENDING = 1;
+  int            apply_state = APPLY_NONE;
+  int            apply_target = -1;
+  int            apply_ticket = -1;
+
   function automatic void raise_flag(input int bit_index, input longint at);
     flag_model[bit_index] = 1'b1;
     if (fabric_up <= 4 && started)
@@ -1258,15 +1270,17 @@ module dmt_encoder_tb;
     start_common_resync(applied_known ? lanes_of(active_lines(applied_setting)) : 4'h0);
 
     // Flags and counters belong to the control reset: a set flag stays set,
-    // and the counters keep what they had counted
-    for (int bit_index = 0; bit_index < 13; bit_index++)
+    // and the counters keep what they had counted. REPLACED comes from
+    // control writes alone, so traffic cut by the reset cannot raise it.
+    for (int bit_index = 0; bit_index < FLAG_REPLACED; bit_index++)
       if (!flag_model[bit_index])
         flag_stable[bit_index] = NEVER;
+    apply_state = APPLY_NONE;
 
     // Count from the last control reset, as the registers do
     if (counters_known) begin
       reset_sent_low = counter_base_sent;
-      reset_sent_high = counter_base_sent + (lost_sending ? 1 : 0);
+      reset_sent_high = counter_base_sent;
       foreach (sent_edges_last[n]) begin
         if (sent_edges_last[n] < cycle - 8 && sent_edges_first[n] > counter_epoch + 4)
           reset_sent_low++;
@@ -1292,11 +1306,12 @@ module dmt_encoder_tb;
 
   function automatic void fabric_reset_begins();
     flag_model = '0;
-    for (int bit_index = 0; bit_index < 13; bit_index++)
+    for (int bit_index = 0; bit_index < FLAGS; bit_index++)
       flag_stable[bit_index] = NEVER;
     irq_enable_model = '0;
     irq_enable_stable = NEVER;
     applied_known = 1'b0;
+    apply_state = APPLY_NONE;
     counters_known = 1'b0;
     dropped_known = 1'b0;
     order_staged_known = 1'b0;
@@ -1324,6 +1339,8 @@ module dmt_encoder_tb;
                item.word, item.user, item.last, item.needed, item.payload, item.sample);
     end
     block_accepted[index * LANES + lane]++;
+    if (!block_touched[index])
+      block_touch_cycle[index] = cycle;
     block_touched[index] = 1'b1;
     if (cycle > block_last_accept[index])
       block_last_accept[index] = cycle;
@@ -2035,7 +2052,7 @@ module dmt_encoder_tb;
     begin
       bit settled;
       settled = irq_enable_stable <= cycle;
-      for (int bit_index = 0; bit_index < 13; bit_index++)
+      for (int bit_index = 0; bit_index < FLAGS; bit_index++)
         if (irq_enable_model[bit_index] && flag_stable[bit_index] > cycle)
           settled = 1'b0;
       if (settled && started) begin
@@ -2146,6 +2163,7 @@ module dmt_encoder_tb;
       1: pc_ready = random_below(100) < ready_percent;
       2: pc_ready = gap_ready();
       3: pc_ready = 1'b0;
+      4: pc_ready = !(pc_valid && pc_last && pc_tone[4:0] == 5'd31) || cycle + 1 == take_edge;
       default: pc_ready = 1'b1;
     endcase
   end
@@ -2395,8 +2413,12 @@ module dmt_encoder_tb;
   endtask
 
   task automatic read_register(input logic [11:0] address, output axi_result_t result);
-    axi_wait(axi_issue(ACCESS_READ, address, 32'h0, 0), result);
+    int ticket;
+    ticket = axi_issue(ACCESS_READ, address, 32'h0, 0);
+    axi_wait(ticket, result);
     expect_response(result.read_response, RESP_OKAY, $sformatf("read of %h", address));
+    if (address == REG_APPLY && !result.data[0] && ticket > apply_ticket)
+      apply_state = APPLY_NONE;
     if (address >= REG_ORDER && result.read_response == RESP_OKAY)
       check_window_latency(address, result);
   endtask
@@ -2463,7 +2485,7 @@ module dmt_encoder_tb;
 
   // Error flags: compare the bits whose value is settled
   function automatic void compare_flags(input logic [31:0] data, input longint asked, input string when);
-    for (int bit_index = 0; bit_index < 13; bit_index++)
+    for (int bit_index = 0; bit_index < FLAGS; bit_index++)
       if (flag_stable[bit_index] <= asked && data[bit_index] != flag_model[bit_index])
         fail($sformatf("ERROR bit %0d reads %b, expected %b (%s; ERROR %h)", bit_index, data[bit_index],
                        flag_model[bit_index], when, data));
@@ -2473,7 +2495,7 @@ module dmt_encoder_tb;
   function automatic void expect_irq(input string when);
     bit settled;
     settled = irq_enable_stable <= cycle;
-    for (int bit_index = 0; bit_index < 13; bit_index++)
+    for (int bit_index = 0; bit_index < FLAGS; bit_index++)
       if (irq_enable_model[bit_index] && flag_stable[bit_index] > cycle)
         settled = 1'b0;
     if (!settled)
@@ -2490,34 +2512,34 @@ module dmt_encoder_tb;
     compare_flags(result.data, result.asked, when);
   endtask
 
-  function automatic void unsettle_flags(input logic [12:0] mask);
-    for (int bit_index = 0; bit_index < 13; bit_index++)
+  function automatic void unsettle_flags(input logic [13:0] mask);
+    for (int bit_index = 0; bit_index < FLAGS; bit_index++)
       if (mask[bit_index])
         flag_stable[bit_index] = NEVER;
   endfunction
 
-  function automatic void cleared_flags(input logic [12:0] mask, input longint response);
-    for (int bit_index = 0; bit_index < 13; bit_index++)
+  function automatic void cleared_flags(input logic [13:0] mask, input longint response);
+    for (int bit_index = 0; bit_index < FLAGS; bit_index++)
       if (mask[bit_index]) begin
         flag_model[bit_index] = 1'b0;
         flag_stable[bit_index] = response + 4;
       end
   endfunction
 
-  task automatic clear_error_flags(input logic [12:0] mask);
+  task automatic clear_error_flags(input logic [13:0] mask);
     axi_result_t result;
     unsettle_flags(mask);
-    write_register(REG_ERROR, {19'h0, mask}, result);
+    write_register(REG_ERROR, {18'h0, mask}, result);
     cleared_flags(mask, result.answered);
   endtask
 
-  task automatic set_irq_enable(input logic [12:0] mask);
+  task automatic set_irq_enable(input logic [13:0] mask);
     axi_result_t result;
     irq_enable_stable = NEVER;
-    write_register(REG_IRQ_ENABLE, {19'h0, mask}, result);
+    write_register(REG_IRQ_ENABLE, {18'h0, mask}, result);
     irq_enable_model = mask;
     irq_enable_stable = result.answered + 4;
-    check_register(REG_IRQ_ENABLE, 32'h0000_1FFF, {19'h0, mask}, "IRQ_ENABLE");
+    check_register(REG_IRQ_ENABLE, 32'h0000_3FFF, {18'h0, mask}, "IRQ_ENABLE");
   endtask
 
   // Counters: a read lies between the blocks finished before it was asked
@@ -2530,11 +2552,10 @@ module dmt_encoder_tb;
     foreach (sent_edges_last[n])
       if (sent_edges_last[n] < asked - 8 && sent_edges_first[n] > counter_epoch + 4)
         low++;
-    foreach (sent_edges_first[n])
-      if (sent_edges_first[n] <= cycle && sent_edges_last[n] + 8 >= counter_epoch - 4)
+    // A block counts only once its last beat is taken
+    foreach (sent_edges_last[n])
+      if (sent_edges_last[n] <= cycle && sent_edges_last[n] + 8 >= counter_epoch - 4)
         high++;
-    if (out_block >= 0)
-      high++;
     if (longint'(data) - counter_base_sent < low || longint'(data) - counter_base_sent > high)
       fail($sformatf("BLOCKS_SENT reads %0d, expected %0d to %0d (%s)", longint'(data) - counter_base_sent, low, high, when));
     else
@@ -2579,7 +2600,53 @@ module dmt_encoder_tb;
     return {setting.showtime, 8'h0, setting.lane_mode, 3'h0, setting.enable};
   endfunction
 
-  task automatic write_config(input config_t setting, input int target);
+  // Whether an APPLY write now finds a configuration pending: 1 or 0, or -1
+  // when the bench cannot tell. Adoption waits for an active lane to start
+  // the target, and reaches APPLY [0] a few cycles later.
+  function automatic int apply_finds_pending(input longint start);
+    if (compute_in_reset() || apply_state == APPLY_NONE)
+      return 0;
+    if (apply_target >= 0 && !block_touched[apply_target])
+      return 1;
+    if (apply_target >= 0 && block_touch_cycle[apply_target] < start - 30)
+      return 0;
+    return -1;
+  endfunction
+
+  // Note an APPLY write: REPLACED is set before its response when it found
+  // one pending
+  function automatic void apply_written(input int finds, input longint answered, input int ticket, input int target_index);
+    if (finds == 1) begin
+      flag_model[FLAG_REPLACED] = 1'b1;
+      flag_stable[FLAG_REPLACED] = answered + 4;
+    end else if (finds < 0 && !(flag_model[FLAG_REPLACED] && flag_stable[FLAG_REPLACED] != NEVER)) begin
+      $display("[%0t] %s: APPLY at cycle %0d may or may not find the last one pending, REPLACED unsettled", $time,
+               test_name, answered);
+      flag_model[FLAG_REPLACED] = 1'b1;
+      flag_stable[FLAG_REPLACED] = NEVER;
+    end
+    apply_state = compute_in_reset() ? APPLY_NONE : APPLY_PENDING;
+    apply_target = target_index;
+    apply_ticket = ticket;
+  endfunction
+
+  task automatic write_apply(input int target, input int target_index, output axi_result_t result);
+    int finds;
+    bit in_reset;
+    int ticket;
+    finds = apply_finds_pending(cycle);
+    in_reset = compute_in_reset();
+    if (finds != 0)
+      unsettle_flags(14'h2000);
+    ticket = axi_issue(ACCESS_WRITE, REG_APPLY, {17'h0, 7'(target), 7'h0, 1'b1}, random_below(3));
+    axi_wait(ticket, result);
+    expect_response(result.write_response, RESP_OKAY, "write to APPLY");
+    if (compute_in_reset() != in_reset)
+      finds = -1;
+    apply_written(finds, result.answered, ticket, target_index);
+  endtask
+
+  task automatic write_config(input config_t setting, input int target, input int target_index = -1);
     axi_result_t result;
     write_register(REG_ENABLE, {31'h0, setting.enable}, result, random_below(3));
     write_register(REG_LANE_MODE, {28'h0, setting.lane_mode}, result, random_below(3));
@@ -2587,7 +2654,7 @@ module dmt_encoder_tb;
     check_register(REG_ENABLE, 32'h1, {31'h0, setting.enable}, "ENABLE");
     check_register(REG_LANE_MODE, 32'hF, {28'h0, setting.lane_mode}, "LANE_MODE");
     check_register(REG_SHOWTIME, 32'hFFFF, {16'h0, setting.showtime}, "SHOWTIME");
-    write_register(REG_APPLY, {17'h0, 7'(target), 7'h0, 1'b1}, result, random_below(3));
+    write_apply(target, target_index, result);
     applied_setting = setting;
     applied_known = 1'b1;
   endtask
@@ -2674,9 +2741,10 @@ module dmt_encoder_tb;
           decoy = plan_config[index];
           decoy.showtime = ~decoy.showtime;
           decoy.lane_mode = ~decoy.lane_mode;
-          write_config(decoy, (plan_number[index] + 1) % 128);
+          write_config(decoy, (plan_number[index] + 1) % 128,
+                       (index + 1 < plan_count && plan_number[index + 1] == plan_number[index] + 1) ? index + 1 : -1);
         end
-        write_config(plan_config[index], plan_number[index]);
+        write_config(plan_config[index], plan_number[index], index);
         if (waiting_targets.exists(index))
           waiting_written[index] = cycle;
         for (int lane = 0; lane < LANES; lane++)
@@ -2827,7 +2895,7 @@ module dmt_encoder_tb;
     int      sent_before;
     off = plan_config[index - 1];
     off.enable = 1'b0;
-    write_config(off, plan_number[index]);
+    write_config(off, plan_number[index], index);
     lanes_off_from = index;
     for (int lane = 0; lane < LANES; lane++)
       taken[lane] = block_accepted[index * LANES + lane];
@@ -2871,13 +2939,13 @@ module dmt_encoder_tb;
     check_register(REG_ID, 32'hFFFF_FFFF, 32'h444D_5445, "ID");
     check_register(REG_BLOCKS_SENT, 32'hFFFF_FFFF, 32'h0, "BLOCKS_SENT after reset");
     check_register(REG_BLOCKS_DROPPED, 32'hFFFF_FFFF, 32'h0, "BLOCKS_DROPPED after reset");
-    check_register(REG_ERROR, 32'h0000_1FFF, 32'h0, "ERROR after reset");
-    check_register(REG_IRQ_ENABLE, 32'h0000_1FFF, 32'h0, "IRQ_ENABLE after reset");
+    check_register(REG_ERROR, 32'h0000_3FFF, 32'h0, "ERROR after reset");
+    check_register(REG_IRQ_ENABLE, 32'h0000_3FFF, 32'h0, "IRQ_ENABLE after reset");
     check_register(REG_APPLY, 32'h0000_7F01, 32'h0, "APPLY after reset");
     check_register(REG_ACTIVE, 32'hFFFF_00F1, 32'h0, "ACTIVE after reset");
     write_register(12'h044, 32'hFFFF_FFFF, result);
     check_register(12'h044, 32'hFFFF_FFFF, 32'h0, "unmapped offset 044");
-    for (int bit_index = 0; bit_index < 13; bit_index++)
+    for (int bit_index = 0; bit_index < FLAGS; bit_index++)
       flag_stable[bit_index] = cycle;
 
     // A write and a read of one register in the same cycle: the write goes first
@@ -2899,7 +2967,7 @@ module dmt_encoder_tb;
         break;
       end
 
-    set_irq_enable(13'h1FFF);
+    set_irq_enable(14'h1FFF);
     if (plan_count > 0) begin
       start_common_resync(lanes_of(active_lines(plan_config[0])));
       write_config(plan_config[0], 0);
@@ -3417,6 +3485,20 @@ module dmt_encoder_tb;
         part_acts[name] = 1'b1;
         watchdog_cycles += 12000;
       end
+      "sent_take": begin
+        setting = (plan_count > 0) ? plan_config[plan_count - 1] : full;
+        for (int symbol = 0; symbol < 16; symbol++)
+          plan_add_symbol(3, setting, 4096, 1'b0);
+        part_acts[name] = 1'b1;
+        watchdog_cycles += 16000;
+      end
+      "replaced": begin
+        setting = (plan_count > 0) ? plan_config[plan_count - 1] : full;
+        for (int symbol = 0; symbol < 10; symbol++)
+          plan_add_symbol(6, setting, 4096, 1'b0);
+        part_acts[name] = 1'b1;
+        watchdog_cycles += 16000;
+      end
       default: begin
         $display("unknown test %s", name);
         errors = errors + 1;
@@ -3657,7 +3739,7 @@ module dmt_encoder_tb;
       enter_part(part);
       last_block = -1;
       if (part == "error_phases")
-        set_irq_enable(13'h100F);
+        set_irq_enable(14'h100F);
       foreach (injections[n]) begin
         if (injections[n].block == last_block)
           continue;
@@ -3679,10 +3761,10 @@ module dmt_encoder_tb;
           check_error_flags("after writing zeros");
         end
         if (part == "error_phases" && (injections[n].kind == INJECT_OTHER_LANE || injections[n].kind == INJECT_INACTIVE_LINE)) begin
-          set_irq_enable(13'h1FFF);
+          set_irq_enable(14'h1FFF);
           wait_cycles(12);
           expect_irq("with line flags enabled");
-          set_irq_enable(13'h100F);
+          set_irq_enable(14'h100F);
         end
         clear_error_flags(flag_model);
         wait_cycles(8);
@@ -3805,7 +3887,7 @@ module dmt_encoder_tb;
           @(edge_sampled);
         wait_cycles(60);
         check_counters("after resynchronization");
-        clear_error_flags(13'h1FFF);
+        clear_error_flags(14'h1FFF);
         check_error_flags("after resynchronization");
       end
       leave_part();
@@ -3980,7 +4062,7 @@ module dmt_encoder_tb;
     direct_access(write, address, data, 12);
     $display("[%0t] %s: %s of %h offered in the first cycle after control reset, handshake %0d cycles after the exit",
              $time, test_name, write ? string'("write") : string'("read"), address, direct.asked - exit_edge);
-    for (int bit_index = 0; bit_index < 13; bit_index++)
+    for (int bit_index = 0; bit_index < FLAGS; bit_index++)
       if (!flag_model[bit_index] && flag_stable[bit_index] == NEVER)
         flag_stable[bit_index] = cycle;
     counter_base_sent = 0;
@@ -3989,6 +4071,69 @@ module dmt_encoder_tb;
     dropped_known = 1'b1;
   endtask
 
+  // A write and a read of two registers offered in the same cycle
+  logic [1:0]  pair_write_response;
+  logic [1:0]  pair_read_response;
+  logic [31:0] pair_data;
+  longint      pair_answered;
+
+  task automatic direct_pair(input logic [11:0] write_address, input logic [31:0] data, input logic [11:0] read_address);
+    bit write_done;
+    bit read_done;
+    direct_busy = 1'b1;
+    while (axi_done < axi_issued || axi_queue.size() > 0)
+      @(edge_sampled);
+    wait_fabric_edge();
+    @(negedge clk);
+    s_axil_awaddr = write_address;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b1;
+    s_axil_araddr = read_address;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = 1'b1;
+    write_open = 1'b1;
+    read_open = 1'b1;
+    write_done = 1'b0;
+    read_done = 1'b0;
+    for (int edges = 0; edges < 12 && !(write_done && read_done); edges++) begin
+      wait_fabric_edge();
+      if (edges == 0 && !(s_awready && s_wready && s_arready))
+        fail("bench: write and read of the pair not taken in the same cycle");
+      if (s_bvalid && !write_done) begin
+        write_done = 1'b1;
+        pair_write_response = s_bresp;
+        pair_answered = cycle;
+      end
+      if (s_rvalid && !read_done) begin
+        read_done = 1'b1;
+        pair_read_response = s_rresp;
+        pair_data = s_rdata;
+      end
+      @(negedge clk);
+      s_axil_awvalid = 1'b0;
+      s_axil_wvalid = 1'b0;
+      s_axil_arvalid = 1'b0;
+      if (write_done) begin
+        s_axil_bready = 1'b0;
+        write_open = 1'b0;
+      end
+      if (read_done) begin
+        s_axil_rready = 1'b0;
+        read_open = 1'b0;
+      end
+    end
+    if (!(write_done && read_done))
+      fail($sformatf("write of %h beside a read of %h did not complete", write_address, read_address));
+    s_axil_bready = 1'b0;
+    s_axil_rready = 1'b0;
+    write_open = 1'b0;
+    read_open = 1'b0;
+    direct_busy = 1'b0;
+  endtask
+
   // A flag raised in the cycle of its clear. The bench first measures, through
   // irq, the delay from taking a descriptor to the flag and from a clear's
   // write handshake to the flag falling, then times an error against a clear.
@@ -4017,8 +4162,8 @@ module dmt_encoder_tb;
     wait (actions_go);
     if (has_part("flag_clear")) begin
       enter_part("flag_clear");
-      set_irq_enable(13'h0001);
-      unsettle_flags(13'h0001);
+      set_irq_enable(14'h0001);
+      unsettle_flags(14'h0001);
 
       // Raise the flag on an even and an odd edge
       for (int parity = 0; parity < 2; parity++) begin
@@ -4031,8 +4176,8 @@ module dmt_encoder_tb;
           @(edge_sampled);
         raise_delay[parity] = int'(cycle - taken);
         if (parity == 0) begin
-          clear_error_flags(13'h0001);
-          unsettle_flags(13'h0001);
+          clear_error_flags(14'h0001);
+          unsettle_flags(14'h0001);
           while (s_irq && cycle < taken + 80)
             @(edge_sampled);
         end
@@ -4040,7 +4185,7 @@ module dmt_encoder_tb;
       raise = (raise_delay[0] < raise_delay[1]) ? raise_delay[0] : raise_delay[1];
 
       // Clear it with no error near
-      unsettle_flags(13'h0001);
+      unsettle_flags(14'h0001);
       ticket = axi_issue(ACCESS_WRITE, REG_ERROR, 32'h1, 0);
       do
         @(edge_sampled);
@@ -4050,7 +4195,7 @@ module dmt_encoder_tb;
         @(edge_sampled);
       fall = int'(cycle - handshake);
       axi_wait(ticket, result);
-      cleared_flags(13'h0001, result.answered);
+      cleared_flags(14'h0001, result.answered);
       $display("[%0t] %s: irq rises %0d and %0d cycles after an error is taken, falls %0d cycles after a clear's handshake",
                $time, test_name, raise_delay[0], raise_delay[1], fall);
       if (raise_delay[0] - raise_delay[1] != 1 && raise_delay[1] - raise_delay[0] != 1)
@@ -4064,7 +4209,7 @@ module dmt_encoder_tb;
         while (desc_queue[0].size() == 0 || !desc_queue[0][0].timed)
           @(edge_sampled);
         wait_cycles(4);
-        unsettle_flags(13'h0001);
+        unsettle_flags(14'h0001);
         ticket = axi_issue(ACCESS_WRITE, REG_ERROR, 32'h1, 0);
         do
           @(edge_sampled);
@@ -4079,7 +4224,7 @@ module dmt_encoder_tb;
         $display("[%0t] %s: error taken %0d cycles after the clear's handshake, flag kept", $time, test_name,
                  fall - raise);
       end
-      clear_error_flags(13'h0001);
+      clear_error_flags(14'h0001);
       leave_part();
     end
   end
@@ -4114,7 +4259,7 @@ module dmt_encoder_tb;
       axi_wait(ticket, result);
       expect_response(result.write_response, RESP_OKAY, "first write after fabric reset");
       expect_response(result.read_response, RESP_OKAY, "first read after fabric reset");
-      expect_value(result.data, 32'h1FFF, 32'h0F0F, "IRQ_ENABLE read in the cycle of its write");
+      expect_value(result.data, 32'h3FFF, 32'h0F0F, "IRQ_ENABLE read in the cycle of its write");
       irq_enable_model = 13'h0F0F;
       irq_enable_stable = result.answered + 4;
 
@@ -4127,7 +4272,7 @@ module dmt_encoder_tb;
       check_order_word(0);
 
       // Flags and counters start again from zero
-      for (int bit_index = 0; bit_index < 13; bit_index++)
+      for (int bit_index = 0; bit_index < FLAGS; bit_index++)
         if (!flag_model[bit_index] && flag_stable[bit_index] == NEVER)
           flag_stable[bit_index] = cycle;
       check_error_flags("after fabric reset");
@@ -4136,9 +4281,9 @@ module dmt_encoder_tb;
       counters_known = 1'b1;
       dropped_known = 1'b1;
       check_counters("after fabric reset");
-      clear_error_flags(13'h1FFF);
+      clear_error_flags(14'h1FFF);
       check_error_flags("after fabric reset and clear");
-      set_irq_enable(13'h1FFF);
+      set_irq_enable(14'h1FFF);
       leave_part();
     end
   end
@@ -4509,7 +4654,7 @@ module dmt_encoder_tb;
       release_compute_with_access(1);
       recount_after_compute_reset();
       check_order_word(0);
-      clear_error_flags(13'h1FFF);
+      clear_error_flags(14'h1FFF);
 
       // Compute reset 50 ps after a clk edge that is not a fabric_clk edge,
       // with a beat held on the bus: the beat must hold until the domain
@@ -4534,7 +4679,7 @@ module dmt_encoder_tb;
         @(edge_sampled);
       wait_cycles(20);
       recount_after_compute_reset();
-      clear_error_flags(13'h1FFF);
+      clear_error_flags(14'h1FFF);
 
       // Control reset 50 ps before a fabric_clk edge, with irq high, a window
       // read in flight and blocks on the precoder bus
@@ -4591,7 +4736,7 @@ module dmt_encoder_tb;
         pass_check();
 
       // Flags and counters start again from zero
-      for (int bit_index = 0; bit_index < 13; bit_index++)
+      for (int bit_index = 0; bit_index < FLAGS; bit_index++)
         if (!flag_model[bit_index] && flag_stable[bit_index] == NEVER)
           flag_stable[bit_index] = cycle;
       check_error_flags("after control reset");
@@ -4600,7 +4745,7 @@ module dmt_encoder_tb;
       counters_known = 1'b1;
       dropped_known = 1'b1;
       check_counters("after control reset");
-      set_irq_enable(13'h1FFF);
+      set_irq_enable(14'h1FFF);
       leave_part();
     end
   end
@@ -4676,12 +4821,364 @@ module dmt_encoder_tb;
       check_register(REG_REVISION, 32'hFFFF_FFFF, REVISION_VALUE, "REVISION after a write in the first cycle after control reset");
       check_error_flags("after the second control reset");
       check_counters("after the second control reset");
-      set_irq_enable(13'h1FFF);
+      set_irq_enable(14'h1FFF);
       $display("[%0t] %s: REVISION kept through two control resets, %0d checks passed", $time, test_name, checks);
       leave_part();
     end
   end
 
+  // BLOCKS_SENT moves at the clk edge after the take of a block's last beat
+
+  // Wait for a block's last beat to be held on the bus
+  task automatic wait_last_beat_held(output int index);
+    longint deadline;
+    deadline = cycle + 3000;
+    while (!(s_pc_valid && s_pc_last && s_pc_tone[4:0] == 5'd31 && out_block >= 0 && !pc_ready) && cycle < deadline)
+      @(edge_sampled);
+    if (cycle >= deadline)
+      fail("bench: no last beat held on the precoder bus within 3000 cycles");
+    index = out_block;
+  endtask
+
+  task automatic expect_sent(input longint expected, input string when);
+    axi_result_t result;
+    read_register(REG_BLOCKS_SENT, result);
+    if (longint'(result.data) != expected)
+      fail($sformatf("BLOCKS_SENT reads %0d, expected %0d (%s)", result.data, expected, when));
+    else
+      pass_check();
+  endtask
+
+  // Take a last beat at edge E with the compute domain entering reset at
+  // edge E + 1 + gap. The edge that enters reset still acts, as it does for
+  // transfers, so entering at E loses the count and entering at E + 1 keeps
+  // the count made at that edge.
+  task automatic take_into_reset(input bit held, input int gap);
+    longint edge_taken;
+    longint entered;
+    longint expected;
+    longint exit_edge;
+    int     index;
+    string  kind;
+    kind = held ? "held" : "back-to-back";
+    if (held) begin
+      ready_mode = 4;
+      take_edge = -1;
+      wait_last_beat_held(index);
+      wait_cycles(6);
+      expected = counter_base_sent + blocks_sent;
+      edge_taken = cycle + 3;
+      take_edge = edge_taken;
+    end else begin
+      longint deadline;
+      ready_mode = 0;
+      deadline = cycle + 3000;
+      // Find the beat before a last beat, with the next block complete and banked
+      do
+        @(negedge clk);
+      while (!(pc_valid && !pc_last && pc_tone[4:0] == 5'd31 && out_block >= 0 && out_beat == BEATS - 2
+               && out_block + 1 < plan_count && block_fate[out_block + 1] == FATE_SEND
+               && block_unwritten[out_block + 1] == 0) && cycle < deadline);
+      if (cycle >= deadline)
+        fail("bench: no block found waiting behind a last beat within 3000 cycles");
+      index = out_block;
+      expected = counter_base_sent + blocks_sent;
+      edge_taken = cycle + 2;
+    end
+    while (cycle + 1 < edge_taken + gap)
+      @(negedge clk);
+    rst_n = 1'b0;
+    while (!compute_in_reset())
+      @(edge_sampled);
+    entered = cycle;
+    if (block_last_beat[index] != edge_taken)
+      fail($sformatf("bench: last beat of block %0d taken at cycle %0d, planned for %0d", index, block_last_beat[index],
+                     edge_taken));
+    if (entered != edge_taken + gap + 1)
+      fail($sformatf("bench: compute domain entered reset at cycle %0d, planned for %0d", entered, edge_taken + gap + 1));
+    if (!held && gap >= 0 && block_first_beat[index + 1] != edge_taken)
+      fail($sformatf("bench: next block's first beat after cycle %0d, not right after the last beat at %0d",
+                     block_first_beat[index + 1], edge_taken));
+    ready_mode = 0;
+    wait_cycles(4);
+    expect_sent(expected + (gap >= 0 ? 1 : 0), $sformatf("%s last beat taken at cycle %0d, reset entered at cycle %0d", kind,
+                                          edge_taken, entered));
+    $display("[%0t] %s: %s last beat of symbol %0d block %0d taken at cycle %0d, compute reset from cycle %0d, count %s",
+             $time, test_name, kind, plan_symbol[index], plan_number[index], edge_taken, entered,
+             (gap >= 0) ? string'("made") : string'("lost"));
+    wait_cycles(4);
+    release_compute_reset(exit_edge);
+    recount_after_compute_reset();
+    while (out_block < 0)
+      @(edge_sampled);
+  endtask
+
+  initial begin : sent_take_actions
+    int     index;
+    longint hold_start;
+    longint expected;
+    longint edge_taken;
+    wait (actions_go);
+    if (has_part("sent_take")) begin
+      enter_part("sent_take");
+      while (!block_started(part_index("sent_take", 0, 1)))
+        @(edge_sampled);
+      if (!counters_known || counter_epoch >= 0)
+        fail("bench: BLOCKS_SENT not known exactly at the start of sent_take");
+
+      // Hold a last beat: the count waits for the take
+      ready_mode = 4;
+      take_edge = -1;
+      wait_last_beat_held(index);
+      hold_start = cycle;
+      expected = counter_base_sent + blocks_sent;
+      for (int n = 0; n < 4; n++) begin
+        wait_cycles(12);
+        expect_sent(expected, $sformatf("last beat held for %0d cycles", cycle - hold_start));
+      end
+      edge_taken = cycle + 2;
+      take_edge = edge_taken;
+      while (cycle < edge_taken)
+        @(edge_sampled);
+      if (block_last_beat[index] != edge_taken)
+        fail($sformatf("bench: held last beat taken at cycle %0d, planned for %0d", block_last_beat[index], edge_taken));
+      wait_cycles(16);
+      expect_sent(expected + 1, "after the take of the held last beat");
+      $display("[%0t] %s: last beat of symbol %0d block %0d held for %0d cycles, taken at cycle %0d", $time, test_name,
+               plan_symbol[index], plan_number[index], edge_taken - hold_start, edge_taken);
+
+      // Takes against the edge that enters a compute reset, held and back to back
+      take_into_reset(1'b1, -1);
+      take_into_reset(1'b1, 0);
+      take_into_reset(1'b0, -1);
+      take_into_reset(1'b0, 0);
+
+      // Blocks with pc_ready high, then a hold: the count matches the takes
+      begin
+        int back_to_back;
+        int first;
+        ready_mode = 0;
+        back_to_back = 0;
+        first = out_block;
+        for (int n = 0; n < 6; n++) begin
+          index = out_block;
+          while (block_last_beat[index] < 0)
+            @(edge_sampled);
+          while (out_block < 0 || out_block == index)
+            @(edge_sampled);
+          if (block_first_beat[out_block] == block_last_beat[index])
+            back_to_back++;
+        end
+        if (back_to_back == 0)
+          fail("bench: no two blocks went out back to back");
+        ready_mode = 4;
+        take_edge = -1;
+        wait_last_beat_held(index);
+        wait_cycles(4);
+        expect_sent(counter_base_sent + blocks_sent, $sformatf("after %0d blocks, %0d of them back to back", index - first,
+                                                               back_to_back));
+        $display("[%0t] %s: %0d blocks sent with pc_ready high, %0d of them right after the one before", $time,
+                 test_name, index - first, back_to_back);
+        ready_mode = 0;
+      end
+      leave_part();
+    end
+  end
+
+  // REPLACED: an APPLY that finds one pending
+  initial begin : replaced_actions
+    config_t     setting;
+    config_t     decoy;
+    axi_result_t result;
+    longint      exit_edge;
+    int          finds;
+    int          tickets[2];
+    wait (actions_go);
+    if (has_part("replaced")) begin
+      enter_part("replaced");
+      setting = plan_config[part_index("replaced", 0, 0)];
+      decoy = setting;
+      decoy.showtime = ~setting.showtime;
+      set_irq_enable(14'h2000);
+      check_error_flags("before the part's first APPLY");
+      wait_cycles(8);
+      expect_irq("with REPLACED clear");
+
+      // APPLY with nothing pending
+      while (!block_started(part_index("replaced", 0, 1)))
+        @(edge_sampled);
+      write_config(setting, 5, part_index("replaced", 0, 5));
+      check_register(REG_APPLY, 32'h7F01, 32'h0501, "APPLY pending with T = 5");
+      check_error_flags("after an APPLY with nothing pending");
+      wait_adopted(setting, 5, "APPLY with nothing pending");
+      check_error_flags("after the adoption");
+
+      // A second APPLY replaces the pending one
+      while (!block_started(part_index("replaced", 1, 0)))
+        @(edge_sampled);
+      write_config(decoy, 5, part_index("replaced", 1, 5));
+      write_config(setting, 5, part_index("replaced", 1, 5));
+      if (!flag_model[FLAG_REPLACED] || flag_stable[FLAG_REPLACED] == NEVER)
+        fail("bench: second APPLY not known to find the first pending");
+      check_error_flags("after an APPLY that replaced a pending one");
+      wait_cycles(8);
+      expect_irq("after an APPLY that replaced a pending one");
+      wait_adopted(setting, 5, "replacing APPLY");
+
+      // Clear the other flags, then REPLACED, with its enable off and on
+      write_register(REG_ERROR, 32'h0, result);
+      check_error_flags("after writing zeros to ERROR");
+      clear_error_flags(14'h1FFF);
+      check_error_flags("after clearing the other flags");
+      wait_cycles(8);
+      expect_irq("after clearing the other flags");
+      set_irq_enable(14'h1FFF);
+      wait_cycles(8);
+      expect_irq("with REPLACED set and its enable off");
+      set_irq_enable(14'h2000);
+      wait_cycles(8);
+      expect_irq("with REPLACED set and enabled again");
+      clear_error_flags(14'h2000);
+      check_error_flags("after clearing REPLACED");
+      wait_cycles(8);
+      expect_irq("after clearing REPLACED");
+      $display("[%0t] %s: REPLACED set by a replacing APPLY and cleared, %0d checks passed", $time, test_name, checks);
+
+      // A raise never meets its own clear, so come as close as the port
+      // allows: APPLY beside a read of ERROR, and APPLY and clears back to back
+      while (!block_started(part_index("replaced", 2, 0)))
+        @(edge_sampled);
+      write_config(setting, 5, part_index("replaced", 2, 5));
+      finds = apply_finds_pending(cycle);
+      unsettle_flags(14'h2000);
+      direct_pair(REG_APPLY, 32'h0000_0501, REG_ERROR);
+      apply_written(finds, pair_answered, axi_issued - 1, part_index("replaced", 2, 5));
+      expect_response(pair_write_response, RESP_OKAY, "APPLY beside a read of ERROR");
+      expect_response(pair_read_response, RESP_OKAY, "ERROR read beside an APPLY");
+      expect_value(pair_data, 32'h0000_2000, {18'h0, finds == 1, 13'h0}, "ERROR read in the cycle of a replacing APPLY");
+
+      // Clear REPLACED, then replace at once
+      finds = apply_finds_pending(cycle);
+      unsettle_flags(14'h2000);
+      tickets[0] = axi_issue(ACCESS_WRITE, REG_ERROR, 32'h0000_2000, 0);
+      tickets[1] = axi_issue(ACCESS_WRITE, REG_APPLY, 32'h0000_0501, 0);
+      axi_wait(tickets[1], result);
+      flag_model[FLAG_REPLACED] = 1'b0;
+      apply_written(finds, result.answered, tickets[1], part_index("replaced", 2, 5));
+      check_error_flags("after a clear of REPLACED and then a replacing APPLY");
+
+      // Replace, then clear the other flags at once
+      finds = apply_finds_pending(cycle);
+      unsettle_flags(14'h3FFF);
+      tickets[0] = axi_issue(ACCESS_WRITE, REG_APPLY, 32'h0000_0501, 0);
+      tickets[1] = axi_issue(ACCESS_WRITE, REG_ERROR, 32'h0000_1FFF, 0);
+      axi_wait(tickets[0], result);
+      apply_written(finds, result.answered, tickets[0], part_index("replaced", 2, 5));
+      flag_stable[FLAG_REPLACED] = NEVER;
+      axi_wait(tickets[1], result);
+      cleared_flags(14'h1FFF, result.answered);
+      flag_stable[FLAG_REPLACED] = result.answered + 4;
+      check_error_flags("after a replacing APPLY and then a clear of the other flags");
+
+      // Replace, then clear REPLACED at once
+      finds = apply_finds_pending(cycle);
+      unsettle_flags(14'h2000);
+      tickets[0] = axi_issue(ACCESS_WRITE, REG_APPLY, 32'h0000_0501, 0);
+      tickets[1] = axi_issue(ACCESS_WRITE, REG_ERROR, 32'h0000_2000, 0);
+      axi_wait(tickets[0], result);
+      apply_written(finds, result.answered, tickets[0], part_index("replaced", 2, 5));
+      flag_stable[FLAG_REPLACED] = NEVER;
+      axi_wait(tickets[1], result);
+      cleared_flags(14'h2000, result.answered);
+      check_error_flags("after a replacing APPLY and then a clear of REPLACED");
+
+      // Replace once more, and clear beside a read
+      write_apply(5, part_index("replaced", 2, 5), result);
+      unsettle_flags(14'h2000);
+      axi_wait(axi_issue(ACCESS_BOTH, REG_ERROR, 32'h0000_2000, 0), result);
+      cleared_flags(14'h2000, result.answered);
+      expect_value(result.data, 32'h0000_2000, 32'h0, "ERROR read in the cycle of a clear of REPLACED");
+      write_apply(5, part_index("replaced", 2, 5), result);
+      if (!flag_model[FLAG_REPLACED] || flag_stable[FLAG_REPLACED] == NEVER)
+        fail("bench: APPLY before the target not known to find one pending");
+      if (block_touched[part_index("replaced", 2, 5)])
+        fail("bench: target block started before the back-to-back writes ended");
+      wait_adopted(setting, 5, "APPLY writes back to back");
+      check_error_flags("after the APPLY writes back to back");
+      $display("[%0t] %s: APPLY and clears back to back checked, %0d checks passed", $time, test_name, checks);
+
+      // Compute reset alone keeps REPLACED, read in the first cycle after it
+      while (!block_started(part_index("replaced", 3, 1)))
+        @(edge_sampled);
+      wait_cycles(30);
+      @(negedge clk);
+      rst_n = 1'b0;
+      while (!compute_in_reset())
+        @(edge_sampled);
+      check_error_flags("in compute reset");
+      check_register(REG_APPLY, 32'h1, 32'h0, "APPLY in compute reset");
+      release_compute_reset(exit_edge);
+      direct_access(1'b0, REG_ERROR, 32'h0, 12);
+      expect_response(direct.response, RESP_OKAY, "ERROR read in the first cycle after compute reset");
+      expect_value(direct.data, 32'h0000_2000, 32'h0000_2000, "REPLACED in the first cycle after compute reset");
+      recount_after_compute_reset();
+      wait_cycles(8);
+      expect_irq("after compute reset");
+      clear_error_flags(14'h3FFF);
+
+      // APPLY in compute reset finds nothing pending, nor one in the first
+      // cycle after it
+      while (!block_started(part_index("replaced", 5, 1)))
+        @(edge_sampled);
+      wait_cycles(30);
+      @(negedge clk);
+      rst_n = 1'b0;
+      while (!compute_in_reset())
+        @(edge_sampled);
+      write_config(setting, 0);
+      write_config(setting, 0);
+      check_register(REG_APPLY, 32'h7F01, 32'h0, "APPLY in compute reset after two writes");
+      check_error_flags("after two APPLY writes in compute reset");
+      release_compute_reset(exit_edge);
+      finds = apply_finds_pending(cycle);
+      direct_access(1'b1, REG_APPLY, 32'h0000_0001, 12);
+      expect_response(direct.response, RESP_OKAY, "APPLY in the first cycle after compute reset");
+      apply_written(finds, direct.answered, axi_issued - 1, -1);
+      check_error_flags("after an APPLY in the first cycle after compute reset");
+      recount_after_compute_reset();
+      while (!block_started(plan_index(resync_symbol[0], 0)))
+        @(edge_sampled);
+      wait_cycles(24);
+      wait_adopted(setting, 0, "APPLY in the first cycle after compute reset");
+      check_error_flags("after the adoption that followed the compute reset");
+      wait_cycles(8);
+      expect_irq("after the APPLY writes around compute reset");
+
+      // Control reset alone clears REPLACED
+      while (!block_started(part_index("replaced", 7, 0)))
+        @(edge_sampled);
+      write_config(setting, 5, part_index("replaced", 7, 5));
+      write_config(setting, 5, part_index("replaced", 7, 5));
+      check_error_flags("after a replacing APPLY before control reset");
+      wait_adopted(setting, 5, "replacing APPLY before control reset");
+      wait_cycles(8);
+      expect_irq("before control reset");
+      control_reset_with_access(1'b0, REG_ERROR, 32'h0);
+      expect_response(direct.response, RESP_OKAY, "ERROR read in the first cycle after control reset");
+      expect_value(direct.data, 32'h0000_3FFF, 32'h0, "ERROR in the first cycle after control reset");
+      if (s_irq)
+        fail("irq high after control reset");
+      else
+        pass_check();
+      check_register(REG_IRQ_ENABLE, 32'h0000_3FFF, 32'h0, "IRQ_ENABLE after control reset");
+      check_error_flags("after control reset");
+      check_counters("after control reset");
+      $display("[%0t] %s: REPLACED kept by compute reset and cleared by control reset, %0d checks passed", $time,
+               test_name, checks);
+      leave_part();
+    end
+  end
+
   // Late APPLY while lanes other than lane 0 lead: the open block takes the
   // new lines, and no flag is raised
   initial begin : late_apply_actions
