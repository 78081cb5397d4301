// Encoder lane

module encoder_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        control_rst_n,
  input  logic        scan_en,

  // framer payload stream
  input  logic [31:0] pay_tdata,
  input  logic        pay_tvalid,
  input  logic        pay_tlast,
  input  logic [3:0]  pay_tuser,
  output logic        pay_tready,

  // framer descriptor stream
  input  logic [31:0] desc_tdata,
  input  logic        desc_tvalid,
  input  logic [5:0]  desc_tuser,
  input  logic        desc_tlast,
  output logic        desc_tready,

  // buffer grants from the block tracker
  input  logic        lane_live,
  input  logic        lane_join,
  input  logic        next_buffer,
  input  logic        next_grant,
  input  logic [1:0]  buffer_open,
  input  logic [3:0]  buffer0_lines,
  input  logic [3:0]  buffer1_lines,
  input  logic [3:0]  current_lines,
  input  logic [3:0]  pending_lines,
  input  logic        pending_valid,
  input  logic [6:0]  pending_target,
  input  logic        target_moved,
  input  logic [1:0]  tlast_allow,
  input  logic [1:0]  block_owed,

  // common resynchronization with the other lanes
  input  logic        restart_common,
  input  logic        restart_fresh,
  input  logic        restart_go,
  input  logic [3:0]  restart_target,
  output logic        restart_found,
  output logic [3:0]  restart_symbol,

  // block events to the block tracker
  output logic        take_start,
  output logic        take_buffer,
  output logic        take_adopt,
  output logic [3:0]  take_lines,
  output logic        last_take,
  output logic        last_take_buffer,
  output logic        at_last,
  output logic        at_last_buffer,
  output logic        block_start,
  output logic [6:0]  block_start_number,
  output logic [3:0]  block_start_symbol,
  output logic        block_start_buffer,
  output logic        block_start_synced,
  output logic        block_banked,
  output logic        banked_buffer,

  // protocol errors, one-cycle pulses
  output logic        error_bits,
  output logic        error_line,
  output logic        error_count,

  // bank write port
  output logic        bank_write_enable,
  output logic [7:0]  bank_write_address,
  output logic [31:0] bank_write_data
);

  localparam int ENTRY = 48;

  // descriptor input buffer
  logic             desc_fire;
  logic [ENTRY-1:0] input_entry;
  logic [ENTRY-1:0] main_entry;
  logic [ENTRY-1:0] skid_entry;
  logic             main_valid;
  logic             skid_valid;
  logic             main_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;
  logic             desc_tready_next;
  logic             input_target;
  logic [3:0]       input_lines;
  logic             take_now;
  logic             restart_take;
  logic             take_clk;
  logic             last_clk;
  logic             cut_lost_clk;
  logic [2:0]       block_kept;
  logic [2:0]       block_lost;
  logic [2:0]       lost_count;
  logic [2:0]       lost_last;
  logic [1:0]       owed_held;
  logic [1:0]       owed_taken;
  logic             first_report;
  logic             offer_cut;
  logic [2:0]       cut_none;
  logic [2:0]       cut_offer;
  logic [2:0]       cut_last;
  logic [2:0]       cut_more;
  logic [2:0]       blocks_cut;
  logic             take_report;
  logic             input_more_lost;
  logic             main_more_lost;
  logic             start_wait;
  logic             first_left;

  // block position at the input
  logic             in_block;
  logic [6:0]       block_count;
  logic [6:0]       count_after_fire;
  logic             block_buffer;
  logic [3:0]       block_lines;
  logic [2:0]       line_total;
  logic             last_now;
  logic             last_after_fire;
  logic             count_ok;
  logic             accept_idle;
  logic             accept_fire;
  logic             accept_fire_last;
  logic             accept_next;
  logic             position_clk;

  // first descriptor of a block while the lane is leaving
  logic             leaving;
  logic             offer_seen;
  logic             offer_clk;
  logic             look_clk;
  logic             offer_target;
  logic             offer_current;
  logic             offer_zero;
  logic [3:0]       offer_symbol;
  logic             first_allowed;
  logic             leave_start;

  // descriptor under extraction
  logic [31:0]      main_desc;
  logic [5:0]       main_tuser;
  logic             main_terminating;
  logic             main_lone;
  logic [3:0]       main_symbol;
  logic [3:0]       last_symbol;
  logic             main_tlast;
  logic             main_first;
  logic             main_buffer;
  logic             main_count_ok;
  logic [3:0]       main_lines;
  logic             main_verdict;
  logic [3:0]       main_line;
  logic [11:0]      main_tone;
  logic [3:0]       main_bits;
  logic [11:0]      main_gain;
  logic [6:0]       main_number;
  logic [3:0]       dropped_lines;
  logic [3:0]       desc_lines;
  logic             first_synced;
  logic             desc_synced;
  logic             symbol_start;
  logic             line_ok;
  logic             bits_error;
  logic             processing;
  logic             tone_active;
  logic             phase;
  logic [3:0]       phase_line;
  logic [4:0]       take;
  logic [4:0]       pair_bits;
  logic [4:0]       lone_end_bits;
  logic [4:0]       first_bits;
  logic [4:0]       need;
  logic             need_lines;
  logic             stall;
  logic             advance;
  logic             drop_start;
  logic             start_clk;

  // synchronization state
  logic             synced;
  logic             block_synced;
  logic             boundary_known;
  logic             idle;
  logic             sync_clk;

  // restart at a symbol start
  logic             restarting;
  logic             common;
  logic             common_now;
  logic             decided;
  logic [3:0]       chosen_symbol;
  logic             tlast_taken;
  logic             restart_look;
  logic             restart_pass;
  logic             offer_match;
  logic             offer_restart;
  logic             input_verdict;
  logic             block_zero;
  logic             both_found;
  logic [3:0]       symbol_ahead;
  logic [3:0]       own_symbol;
  logic             alone_start;
  logic             rejoin_start;
  logic             leave_waiting;
  logic             common_start;
  logic             quiet_first;
  logic             block_quiet;
  logic             desc_quiet;
  logic             restart_enable;
  logic             restart_clk;
  logic             payload_restarting;
  logic             payload_found;
  logic             payload_lost;
  logic             lost_start;
  logic [3:0]       payload_symbol;
  logic             payload_primed;
  logic             payload_holding;
  logic             payload_stale;
  logic             payload_decided;
  logic             lane_clk;
  logic             phase_clk;

  // payload buffer status
  logic [15:0]      window;
  logic             hold;

  // pipeline control, one set per stage
  logic             valid1;
  logic             valid2;
  logic             valid3;
  logic             valid4;
  logic             valid5;
  logic             active1;
  logic             active2;
  logic             active3;
  logic             active4;
  logic             write1;
  logic             write2;
  logic             write3;
  logic             write4;
  logic             write5;
  logic             zero2;
  logic             zero3;
  logic             zero4;
  logic             zero5;
  logic             end1;
  logic             end2;
  logic             end3;
  logic             end4;
  logic             end5;
  logic             first1;
  logic             symbol1;
  logic [3:0]       dropped1;
  logic             error_bits1;
  logic             error_line1;
  logic             error_count1;

  // pipeline data
  logic             extract_clk;
  logic             stage2_clk;
  logic             stage3_clk;
  logic             stage4_clk;
  logic             stage5_clk;
  logic             write_clk;
  logic [15:0]      window1;
  logic [3:0]       bits1;
  logic [11:0]      gain1;
  logic             terminating1;
  logic             lone1;
  logic [7:0]       address1;
  logic [3:0]       bits2;
  logic [11:0]      gain2;
  logic [7:0]       address2;
  logic [11:0]      gain3;
  logic [7:0]       address3;
  logic [7:0]       address4;
  logic [7:0]       address5;
  logic [14:0]      label2;
  logic             x_sign3;
  logic             y_sign3;
  logic [7:0]       x_magnitude3;
  logic [7:0]       y_magnitude3;
  logic [15:0]      x_result;
  logic [15:0]      y_result;

  assign desc_fire = desc_tvalid & desc_tready;

  // Expected last descriptor of a block: 32 per active line
  assign line_total = 3'(block_lines[0]) + 3'(block_lines[1]) + 3'(block_lines[2]) + 3'(block_lines[3]);
  assign last_now = (line_total != 3'd0) & (block_count == {line_total[1:0] - 2'd1, 5'b11111});
  assign count_after_fire = in_block ? block_count + 7'd1 : 7'd1;
  assign last_after_fire = (line_total != 3'd0) & (count_after_fire == {line_total[1:0] - 2'd1, 5'b11111});
  assign count_ok = in_block & last_now;

  // Lines of a block, fixed at the edge that takes its first descriptor:
  // the pending configuration's for block T, which this take adopts, else
  // the tag of a buffer that a lane has already taken, else the
  // configuration that the tracker will tag it with
  assign input_target = desc_tdata[27:21] == pending_target;
  always_comb begin
    if (pending_valid & input_target) begin
      input_lines = pending_lines;
    end else if (buffer_open[next_buffer]) begin
      input_lines = next_buffer ? buffer1_lines : buffer0_lines;
    end else begin
      input_lines = current_lines;
    end
  end

  // Entry of a taken descriptor: {more cut blocks, tdata, tuser, tlast, first,
  // buffer, count ok, lines, restart symbol}
  assign input_verdict = decided & offer_match;
  assign input_more_lost = lost_count[2:1] != 2'd0;
  assign input_entry = {input_more_lost, desc_tdata, desc_tuser, desc_tlast, ~in_block, in_block ? block_buffer : next_buffer,
                        count_ok, input_lines, input_verdict};

  // Two-entry descriptor buffer, the second entry only catches a stall
  assign main_load = ~main_valid | advance;
  assign main_valid_next = main_load ? (skid_valid | desc_fire) : 1'b1;
  assign skid_load = desc_fire & (skid_valid | ~main_load);
  assign skid_valid_next = skid_valid ? ~main_load | desc_fire : desc_fire & ~main_load;

  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load & (skid_valid | desc_fire)),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_entry <= skid_valid ? skid_entry : input_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid_entry <= input_entry;
  end

  // Look at an offered first descriptor before taking it while the pending
  // configuration leaves the lane out. The lane never takes a descriptor of
  // block T then, and starts that block without one so the tracker adopts.
  // A lane that only the pending configuration uses takes nothing but the
  // first descriptor of block T, and that take adopts the configuration.
  // Before it, one that does not know its descriptor boundary after a reset
  // discards what the framer still offers of the cut block.
  // The offer's compare with T is a cycle old, so in the first cycle of a
  // new T the lane waits a cycle instead of acting on it.
  assign leaving = pending_valid & (pending_lines == 4'd0);
  assign offer_current = offer_seen & ~target_moved;
  assign first_allowed = next_grant & (~leaving | (offer_current & ~offer_target))
                       & (~lane_join | ~(boundary_known | tlast_taken) | (offer_current & offer_target)) & restart_pass;
  // A lane that waits for a common restart leaves only after restart_go,
  // because no block may open while the lanes resynchronize.
  assign leave_waiting = leaving & ~in_block & offer_current & offer_target;
  assign leave_start = leave_waiting & next_grant & ~restart_common & ~start_wait;

  // Forget the offer while the lane is off, so that a lane switched on again
  // looks at what the framer offers then
  clock_gate u_offer_gate (
    .clk       (clk),
    .enable    (~idle | offer_seen | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (offer_clk)
  );

  always_ff @(posedge offer_clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_seen <= 1'b0;
    end else begin
      offer_seen <= desc_tvalid & ~desc_tready & ~idle;
    end
  end

  // Load the offer's fields only while a descriptor waits, because they are
  // read only together with offer_seen
  clock_gate u_look_gate (
    .clk       (lane_clk),
    .enable    (desc_tvalid & ~desc_tready),
    .scan_en   (scan_en),
    .gated_clk (look_clk)
  );

  always_ff @(posedge look_clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_target <= 1'b0;
      offer_zero <= 1'b0;
      offer_symbol <= 4'd0;
    end else begin
      offer_target <= input_target;
      offer_zero <= desc_tdata[27:21] == 7'd0;
      offer_symbol <= desc_tuser[5:2];
    end
  end

  // Look at every offered first descriptor in the same way while the lane
  // resynchronizes. A block 0 waits at the input until the restart symbol is
  // chosen, and the one that restarts the lane also waits for its payload,
  // so the lane latency holds from the restart on.
  assign restart_look = ~synced & (restarting | restart_common | payload_stale);
  assign offer_match = offer_symbol == chosen_symbol;
  assign offer_restart = restart_look & (boundary_known | tlast_taken) & ~in_block & offer_seen & offer_zero;
  assign restart_pass = ~(restart_look & (boundary_known | tlast_taken))
                      | (offer_seen & (~offer_zero | (decided & (~offer_match | payload_primed))));

  // Predict acceptance a cycle ahead, for the three cases of this edge.
  // A block's last descriptor waits for the reader, its first for a buffer.
  // The grant is stale until the tracker has recorded the previous start,
  // so a block's first descriptor also waits for that.
  assign accept_idle = in_block ? ~last_now | tlast_allow[block_buffer] : first_allowed & ~start_wait;
  assign accept_fire = ~last_after_fire | tlast_allow[block_buffer];
  assign accept_fire_last = next_grant & ~leaving & ~lane_join & ~restart_look & in_block & ~start_wait;

  always_comb begin
    if (!desc_fire) begin
      accept_next = accept_idle;
    end else if (desc_tlast) begin
      accept_next = accept_fire_last;
    end else begin
      accept_next = accept_fire;
    end
  end

  assign desc_tready_next = accept_next & ~(main_valid_next & skid_valid_next);

  // A start waits from its take until the tracker has it: one cycle after a
  // take reported at once, else until the first descriptor leaves the main
  // stage
  assign take_now = (desc_fire & ~in_block) | leave_start;
  assign first_report = ~in_block & (~common_now | restart_take) & (boundary_known | tlast_taken);
  assign take_report = (desc_fire & first_report) | leave_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      desc_tready <= 1'b0;
      block_start <= 1'b0;
      first_left <= 1'b0;
      start_wait <= 1'b0;
      take_start <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      desc_tready <= desc_tready_next;
      block_start <= (advance & main_first & ~quiet_first) | leave_start;
      first_left <= (advance & main_first) | leave_start;
      start_wait <= take_now | (start_wait & ~take_start & ~first_left);
      take_start <= take_report;
    end
  end

  // Report a start at the edge that takes the block's first descriptor.
  // The blocks that a common restart discards open no buffer, so of its
  // takes only the restart block 0 is reported here, and the others when
  // they leave the main stage.
  assign restart_take = decided & offer_seen & offer_zero & offer_match;
  clock_gate u_take_gate (
    .clk       (clk),
    .enable    ((desc_fire & ~in_block) | leave_waiting),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  clock_gate u_last_gate (
    .clk       (clk),
    .enable    (desc_fire & desc_tlast),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge take_clk) begin
    take_buffer <= next_buffer;
    take_adopt <= leave_start | (pending_valid & input_target);
    take_lines <= leave_start ? pending_lines : input_lines;
  end

  // Report the take of a block's last descriptor, and a lane that stands at
  // its block's last position, for the order in which blocks close
  assign at_last = in_block & last_now;
  assign at_last_buffer = block_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_take <= 1'b0;
    end else begin
      last_take <= desc_fire & desc_tlast;
    end
  end

  always_ff @(posedge last_clk) begin
    last_take_buffer <= in_block ? block_buffer : next_buffer;
  end

  // Count the blocks that a compute reset cuts off from the lane, which the
  // framer still offers after the reset: the one that the lane is inside,
  // each block in a buffer that the tracker has tagged with the lane and
  // that the lane has yet to begin, those left of an earlier count, and
  // otherwise a block whose first descriptor the lane is offered and does
  // not take, unless it is the block at which the lane leaves. A lane off
  // after the reset takes them as no blocks of its own. The count holds
  // through the reset and counts down at each descriptor with tlast that the
  // lane takes. It is cleared while both domains are in reset, and a control
  // reset alone leaves it. The count is taken as it stands after the edge,
  // since the domain enters reset just after an edge that may take a
  // descriptor, and a take that the tracker has yet to record counts once.
  // It saturates at seven.
  function automatic logic [2:0] cut_count(input logic current, input logic [2:0] left, input logic [1:0] owed,
                                           input logic offered);
    logic [3:0] sum;
    sum = {1'b0, left} + {3'd0, owed[0]} + {3'd0, owed[1]} + {3'd0, current} + {3'd0, offered};
    return sum[3] ? 3'd7 : sum[2:0];
  endfunction

  // Count each outcome of this edge's descriptor handshake from registers,
  // and let the handshake only choose, since it arrives late from the port
  assign lost_last = lost_count - {2'd0, lost_count != 3'd0};
  assign owed_held[0] = block_owed[0] & ~(take_start & ~take_buffer) & ~(leave_start & ~next_buffer);
  assign owed_held[1] = block_owed[1] & ~(take_start & take_buffer) & ~(leave_start & next_buffer);
  assign owed_taken[0] = owed_held[0] & ~(first_report & ~next_buffer);
  assign owed_taken[1] = owed_held[1] & ~(first_report & next_buffer);
  assign offer_cut = ~idle & ~in_block & (owed_held == 2'd0) & (lost_count == 3'd0);
  assign cut_none = cut_count(in_block & (lost_count == 3'd0), lost_count, owed_held, 1'b0);
  assign cut_offer = cut_count(in_block & (lost_count == 3'd0), lost_count, owed_held, offer_cut);
  assign cut_last = cut_count(1'b0, lost_last, owed_taken, 1'b0);
  assign cut_more = cut_count(lost_count == 3'd0, lost_count, owed_taken, 1'b0);

  always_comb begin
    if (!desc_tvalid) begin
      blocks_cut = cut_none;
    end else if (!desc_tready) begin
      blocks_cut = (leaving & input_target) ? cut_none : cut_offer;
    end else if (desc_tlast) begin
      blocks_cut = cut_last;
    end else begin
      blocks_cut = cut_more;
    end
  end

  // The count is on the ungated clock, since its capture must not come
  // early against the tracker's registers that feed it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      block_kept <= blocks_cut;
    end else if (!control_rst_n) begin
      block_kept <= 3'd0;
    end
  end

  clock_gate u_cut_lost_gate (
    .clk       (clk),
    .enable    (~rst_n | (desc_fire & desc_tlast) | restart_fresh),
    .scan_en   (scan_en),
    .gated_clk (cut_lost_clk)
  );

  // Only a lane that is off when rst_n ends takes blocks as cut off. One
  // that is active then resynchronizes on its own descriptors, so its count
  // reads zero from the first cycle after reset and is cleared at that edge.
  assign lost_count = restart_fresh ? 3'd0 : block_lost;

  always_ff @(posedge cut_lost_clk) begin
    if (!rst_n) begin
      block_lost <= control_rst_n ? block_kept : 3'd0;
    end else begin
      block_lost <= lost_last;
    end
  end

  // Count descriptors of the block as they are taken
  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (desc_fire | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      block_count <= 7'd0;
      block_buffer <= 1'b0;
      tlast_taken <= 1'b0;
    end else begin
      in_block <= ~desc_tlast;
      tlast_taken <= tlast_taken | (desc_tlast & (lost_count[2:1] == 2'd0));
      block_count <= desc_tlast ? 7'd0 : count_after_fire;
      if (!in_block) begin
        block_buffer <= next_buffer;
      end
    end
  end

  // Fields of the descriptor under extraction
  assign {main_more_lost, main_desc, main_tuser, main_tlast, main_first, main_buffer, main_count_ok, main_lines,
          main_verdict} = main_entry;
  assign main_line = main_desc[31:28];
  assign main_tone = main_desc[27:16];
  assign main_bits = main_desc[15:12];
  assign main_gain = main_desc[11:0];
  assign main_number = main_tone[11:5];
  assign main_terminating = main_tuser[0];
  assign main_lone = main_tuser[1];
  assign main_symbol = main_tuser[5:2];

  assign desc_lines = main_first ? main_lines : block_lines;

  // Close the pair and clear the trellis state of a line that leaves at a
  // block other than 0, so that it starts afresh if it joins again in the
  // same symbol. The line has no tone in that block, so nothing waits for it.
  assign dropped_lines = {4{main_first}} & block_lines & ~main_lines;

  // A lane out of step takes up its lines at a block 0. When it
  // resynchronizes, the block 0 must carry the restart symbol, which the
  // input has compared.
  assign block_zero = (main_number == 7'd0) & boundary_known;
  assign first_synced = synced | (block_zero & (restarting ? main_verdict : ~payload_restarting));
  assign desc_synced = main_first ? first_synced : block_synced;
  assign symbol_start = main_first & first_synced & (main_number == 7'd0);

  // A common resynchronization opens no buffer for the blocks it discards
  assign common_now = common | restart_common;
  assign quiet_first = ~first_synced & (common_now | ~boundary_known);
  assign desc_quiet = main_first ? quiet_first : block_quiet;

  // Protocol checks
  assign line_ok = (main_line[3:2] == 2'(LANE)) & desc_lines[main_line[1:0]];
  assign bits_error = main_bits == 4'd1;
  assign processing = desc_synced & line_ok & ~bits_error;
  assign tone_active = processing & (main_bits != 4'd0);

  // Payload bits of the tone. A lone tone closes any open pair of its line.
  assign phase = ~symbol_start & phase_line[main_line[1:0]] & ~main_lone;
  assign lone_end_bits = ({1'b0, main_bits} - 5'd3) & {5{main_bits > 4'd3}};

  always_comb begin
    if (main_lone & main_terminating) begin
      first_bits = lone_end_bits;
    end else if (main_terminating | main_lone) begin
      first_bits = {1'b0, main_bits} - 5'd1;
    end else begin
      first_bits = {1'b0, main_bits} + 5'd1;
    end
  end

  assign pair_bits = phase ? {1'b0, main_bits} - 5'd2 : first_bits;

  // Ask the buffer for the bits of a loaded tone. The first descriptor of a
  // block skips the check against the block's lines to keep this path
  // short, so it may wait for bits that a line error then leaves unused.
  assign need_lines = main_first | block_lines[main_line[1:0]];
  assign need = (desc_synced & (main_bits > 4'd1) & (main_line[3:2] == 2'(LANE)) & need_lines) ? pair_bits : 5'd0;
  assign take = tone_active ? pair_bits : 5'd0;

  // Hold the descriptor while the payload buffer asks for it
  assign stall = hold;
  assign advance = main_valid & ~stall;

  // Report a block start one cycle after the edge that takes it. The lane
  // checks the rest of the block against its own copy of the lines. The
  // fields load while the first descriptor waits, to keep advance off the
  // gate enable.
  clock_gate u_start_gate (
    .clk       (clk),
    .enable    ((main_valid & main_first) | leave_start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (leave_start) begin
      block_start_number <= pending_target;
      block_start_symbol <= desc_tuser[5:2];
      block_start_buffer <= next_buffer;
    end else begin
      block_start_number <= main_number;
      block_start_symbol <= main_symbol;
      block_start_buffer <= main_buffer;
    end
    block_start_synced <= ~leave_start & first_synced;
    block_quiet <= ~leave_start & quiet_first;
  end

  // Clock the synchronization state only at a block's first or last
  // descriptor, and once when the lane goes idle
  clock_gate u_sync_gate (
    .clk       (clk),
    .enable    ((main_valid & (main_first | main_tlast)) | (idle & (synced | block_synced | (~boundary_known & (lost_count == 3'd0))))),
    .scan_en   (scan_en),
    .gated_clk (sync_clk)
  );

  always_ff @(posedge sync_clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      block_synced <= 1'b0;
      boundary_known <= 1'b0;
      block_lines <= 4'd0;
      last_symbol <= 4'd0;
    end else if (idle) begin
      synced <= 1'b0;
      block_synced <= 1'b0;
      boundary_known <= lost_count == 3'd0;
    end else if (advance) begin
      if (main_first) begin
        synced <= first_synced;
        block_synced <= first_synced;
        block_lines <= main_lines;
        last_symbol <= main_symbol;
      end
      if (main_tlast) begin
        boundary_known <= ~main_more_lost;
      end
    end
  end

  // Restart symbol of the lane: the payload's wins when it is 1 to 7 ahead
  assign symbol_ahead = payload_symbol - offer_symbol;
  assign own_symbol = ((symbol_ahead != 4'd0) & ~symbol_ahead[3]) ? payload_symbol : offer_symbol;
  assign both_found = offer_restart & restarting & payload_found & ~decided;

  // Start to resynchronize: alone when the lane comes on within a symbol,
  // together with the other lanes when the tracker asks
  assign alone_start = main_valid & main_first & ~synced & ~restarting & ~first_synced & ~common_now;
  assign common_start = restart_common & ~synced & ~restarting;
  assign drop_start = alone_start | common_start;

  // A lane switched off keeps the payload words that it took ahead, and
  // perhaps a restart under way, so it cannot tell where a symbol starts.
  // When it comes back at a block 0, restart at that block's symbol at once
  // and let the payload discard the words of any other symbol.
  assign payload_stale = payload_restarting | payload_holding;
  assign rejoin_start = ~synced & ~restarting & ~common_now & payload_stale & boundary_known & ~in_block
                      & ~main_valid & ~desc_tready & offer_seen & offer_zero;

  // A lane that was off when a compute reset cleared payload words that it
  // held does not know where its payload stands, so it resynchronizes alone
  // when it comes back
  assign lost_start = ~idle & ~synced & ~restarting & ~common_now & payload_lost;

  // Clock the restart state only while a restart can be under way
  assign restart_enable = restarting | common | decided | restart_found | restart_common | rejoin_start | lost_start
                        | (main_valid & main_first & ~synced);

  clock_gate u_restart_gate (
    .clk       (clk),
    .enable    (restart_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (restart_clk)
  );

  always_ff @(posedge restart_clk or negedge rst_n) begin
    if (!rst_n) begin
      restarting <= 1'b1;
      common <= 1'b0;
      decided <= 1'b0;
      chosen_symbol <= 4'd0;
      restart_found <= 1'b0;
      restart_symbol <= 4'd0;
    end else if (idle) begin
      restarting <= 1'b0;
      common <= 1'b0;
      decided <= 1'b0;
      restart_found <= 1'b0;
    end else begin
      if (alone_start | common_start | rejoin_start | lost_start) begin
        restarting <= 1'b1;
      end else if (advance & main_first & first_synced) begin
        restarting <= 1'b0;
      end

      if (advance & main_first & first_synced) begin
        common <= 1'b0;
      end else if (restart_common & ~synced) begin
        common <= 1'b1;
      end

      // Choose alone at once, or take the common symbol from the tracker
      if (rejoin_start) begin
        decided <= 1'b1;
        chosen_symbol <= offer_symbol;
      end else if (alone_start | common_start | lost_start | (~restarting & ~payload_restarting)) begin
        decided <= 1'b0;
      end else if (both_found & ~common_now) begin
        decided <= 1'b1;
        chosen_symbol <= own_symbol;
      end else if (restart_go & common_now & ~decided) begin
        decided <= 1'b1;
        chosen_symbol <= restart_target;
      end

      restart_found <= both_found & common_now & ~restart_go;
      restart_symbol <= own_symbol;
    end
  end

  // Stop the payload search while the lane leaves at the block that it
  // waits at, so that it keeps the words of the symbol where it returns. A
  // lane that joins at a block 0 searches before it takes that block.
  assign payload_decided = decided & (lane_live | lane_join) & ~leave_waiting;

  // The lane clock stops once the lane is off and its pipeline is empty
  assign idle = ~lane_live & ~lane_join & ~in_block & ~main_valid & ~skid_valid & ~block_start
              & ~valid1 & ~valid2 & ~valid3 & ~valid4 & ~valid5 & ~bank_write_enable & ~block_banked;

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (~idle | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  payload_buffer u_payload (
    .clk             (clk),
    .extract_clk     (extract_clk),
    .rst_n           (rst_n),
    .control_rst_n   (control_rst_n),
    .scan_en         (scan_en),
    .pay_tdata       (pay_tdata),
    .pay_tvalid      (pay_tvalid),
    .pay_tlast       (pay_tlast),
    .pay_tuser       (pay_tuser),
    .pay_tready      (pay_tready),
    .idle            (idle),
    .symbol_start    (main_valid & symbol_start),
    .start_symbol    (main_symbol),
    .last_symbol     (last_symbol),
    .need            (main_valid ? need : 5'd0),
    .advance         (advance),
    .take            (take),
    .drop_start      (drop_start),
    .flush           (common_start),
    .seek            (rejoin_start),
    .restart_decided (payload_decided),
    .restart_target  (chosen_symbol),
    .restarting      (payload_restarting),
    .found           (payload_found),
    .found_symbol    (payload_symbol),
    .primed          (payload_primed),
    .holding         (payload_holding),
    .lost            (payload_lost),
    .window          (window),
    .hold            (hold)
  );

  // Pair phase of each line, cleared at a symbol start and when the line leaves
  clock_gate u_phase_gate (
    .clk       (lane_clk),
    .enable    (advance & (symbol_start | tone_active | (dropped_lines != 4'd0))),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    for (int index = 0; index < 4; index++) begin
      if (tone_active & (main_line[1:0] == 2'(index))) begin
        phase_line[index] <= ~phase & ~main_lone;
      end else if (symbol_start | dropped_lines[index]) begin
        phase_line[index] <= 1'b0;
      end
    end
  end

  // Extraction stage
  clock_gate u_extract_gate (
    .clk       (lane_clk),
    .enable    (main_valid),
    .scan_en   (scan_en),
    .gated_clk (extract_clk)
  );

  // Keep each stage's tone flags in its gated registers, so that they hold
  // still between tones. Only the valid bits run on the lane clock, and
  // every flag is read together with its stage's valid.
  always_ff @(posedge extract_clk) begin
    window1 <= window;
    bits1 <= main_bits;
    gain1 <= main_gain;
    terminating1 <= main_terminating;
    lone1 <= main_lone;
    address1 <= {main_buffer, main_tone[4:0], main_line[1:0]};
    active1 <= advance & tone_active;
    write1 <= advance & processing;
    end1 <= advance & main_tlast & ~desc_quiet;
    first1 <= ~phase;
    symbol1 <= advance & symbol_start;
    dropped1 <= {4{advance}} & dropped_lines;
    error_bits1 <= advance & desc_synced & bits_error;
    error_line1 <= advance & desc_synced & ~line_ok;
    error_count1 <= advance & desc_synced & main_tlast & ~main_count_ok;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= advance;
    end
  end

  assign error_bits = valid1 & error_bits1;
  assign error_line = valid1 & error_line1;
  assign error_count = valid1 & error_count1;

  // Trellis stage
  trellis_coder u_trellis (
    .lane_clk     (lane_clk),
    .scan_en      (scan_en),
    .tone_valid   (valid1),
    .symbol_start (symbol1),
    .clear_lines  (dropped1),
    .tone_active  (active1),
    .first_tone   (first1),
    .lone         (lone1),
    .terminating  (terminating1),
    .bits         (bits1),
    .line         (address1[1:0]),
    .window       (window1),
    .label        (label2)
  );

  clock_gate u_stage2_gate (
    .clk       (lane_clk),
    .enable    (valid1),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    bits2 <= bits1;
    gain2 <= gain1;
    address2 <= address1;
    active2 <= active1;
    write2 <= write1;
    zero2 <= write1 & ~active1;
    end2 <= end1;
  end

  // Mapping stage
  qam_mapper u_mapper (
    .lane_clk    (lane_clk),
    .scan_en     (scan_en),
    .enable      (valid2 & active2),
    .label       (label2),
    .bits        (bits2),
    .x_sign      (x_sign3),
    .x_magnitude (x_magnitude3),
    .y_sign      (y_sign3),
    .y_magnitude (y_magnitude3)
  );

  clock_gate u_stage3_gate (
    .clk       (lane_clk),
    .enable    (valid2),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    address3 <= address2;
    active3 <= active2;
    write3 <= write2;
    zero3 <= zero2;
    end3 <= end2;
    if (active2) begin
      gain3 <= gain2;
    end
  end

  // Multiply stages
  gain_scaler u_scale_x (
    .lane_clk       (lane_clk),
    .scan_en        (scan_en),
    .product_enable (valid3 & active3),
    .sum_enable     (valid4 & active4),
    .sign           (x_sign3),
    .magnitude      (x_magnitude3),
    .gain           (gain3),
    .result         (x_result)
  );

  gain_scaler u_scale_y (
    .lane_clk       (lane_clk),
    .scan_en        (scan_en),
    .product_enable (valid3 & active3),
    .sum_enable     (valid4 & active4),
    .sign           (y_sign3),
    .magnitude      (y_magnitude3),
    .gain           (gain3),
    .result         (y_result)
  );

  clock_gate u_stage4_gate (
    .clk       (lane_clk),
    .enable    (valid3),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    address4 <= address3;
    active4 <= active3;
    write4 <= write3;
    zero4 <= zero3;
    end4 <= end3;
  end

  clock_gate u_stage5_gate (
    .clk       (lane_clk),
    .enable    (valid4),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    address5 <= address4;
    write5 <= write4;
    zero5 <= zero4;
    end5 <= end4;
  end

  // Valid bits of stages 2 to 5
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  // Bank write stage
  clock_gate u_write_gate (
    .clk       (lane_clk),
    .enable    (valid5),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_write_address <= address5;
    if (zero5) begin
      bank_write_data <= 32'd0;
    end else begin
      bank_write_data <= {x_result, y_result};
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_enable <= 1'b0;
      block_banked <= 1'b0;
    end else begin
      bank_write_enable <= valid5 & write5;
      block_banked <= valid5 & end5;
    end
  end

  assign banked_buffer = bank_write_address[7];

endmodule
