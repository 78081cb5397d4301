// Bank buffer tracker

module block_tracker #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // applied configuration from the control registers
  input  logic                 cfg_enable,
  input  logic [LANES-1:0]     cfg_lane_mode,
  input  logic [15:0]          cfg_showtime,
  input  logic [6:0]           cfg_target,
  input  logic                 cfg_apply_toggle,
  input  logic                 cfg_valid,
  output logic                 cfg_pending,
  output logic                 active_enable,
  output logic [LANES-1:0]     active_lane_mode,
  output logic [15:0]          active_showtime,

  // events for the status registers, one-cycle pulses
  output logic                 error_mismatch,
  output logic [LANES-1:0]     error_late,
  output logic                 blocks_dropped,

  // block events from the lanes
  input  logic [LANES-1:0]     take_start,
  input  logic [LANES-1:0]     take_buffer,
  input  logic [LANES-1:0]     take_adopt,
  input  logic [4*LANES-1:0]   take_lines,
  input  logic [LANES-1:0]     last_take,
  input  logic [LANES-1:0]     last_take_buffer,
  input  logic [LANES-1:0]     at_last,
  input  logic [LANES-1:0]     at_last_buffer,
  input  logic [LANES-1:0]     block_start,
  input  logic [7*LANES-1:0]   block_start_number,
  input  logic [4*LANES-1:0]   block_start_symbol,
  input  logic [LANES-1:0]     block_start_buffer,
  input  logic [LANES-1:0]     block_start_synced,
  input  logic [LANES-1:0]     block_banked,
  input  logic [LANES-1:0]     banked_buffer,

  // common resynchronization of the lanes
  input  logic [LANES-1:0]     restart_found,
  input  logic [4*LANES-1:0]   restart_symbol,
  output logic [LANES-1:0]     restart_common,
  output logic [LANES-1:0]     restart_fresh,
  output logic                 restart_go,
  output logic [3:0]           restart_target,

  // grants to the lanes
  output logic [LANES-1:0]     lane_live,
  output logic [LANES-1:0]     lane_join,
  output logic [LANES-1:0]     next_buffer,
  output logic [LANES-1:0]     next_grant,
  output logic [1:0]           buffer_open,
  output logic [31:0]          buffer_lines,
  output logic [15:0]          current_lines,
  output logic [15:0]          pending_lines,
  output logic                 pending_valid,
  output logic [6:0]           pending_target,
  output logic                 target_moved,
  output logic [1:0]           tlast_allow,
  output logic [2*LANES-1:0]   block_owed,

  // completed blocks to the tone reader
  output logic                 ready_valid,
  output logic                 ready_buffer,
  output logic [6:0]           ready_number,
  output logic [15:0]          ready_lines,
  input  logic                 ready_take,
  input  logic                 release_valid,
  input  logic                 release_buffer,
  input  logic [7:0]           reader_cycles_left
);

  // A block's last descriptor is taken 10 cycles before its buffer can be
  // offered, counted from the cycle in which reader_cycles_left is sampled.
  localparam int READ_LEAD = 10;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] READ = 2'd3;

  // buffer state and tags
  logic [1:0]       state [2];
  logic [1:0]       state_next [2];
  logic [15:0]      tag_lines [2];
  logic [15:0]      tag_lines_next [2];
  logic [LANES-1:0] started [2];
  logic [LANES-1:0] started_next [2];
  logic [LANES-1:0] taken [2];
  logic [LANES-1:0] taken_next [2];
  logic [LANES-1:0] begun [2];
  logic [LANES-1:0] take_here [2];
  logic [1:0]       claimed;
  logic [1:0]       claim;
  logic [1:0]       tag_valid;
  logic [1:0]       tag_load;
  logic [1:0]       number_hit;
  logic [1:0]       freeing;
  logic [LANES-1:0] late_flag;
  logic [LANES-1:0] banked [2];
  logic [LANES-1:0] banked_next [2];
  logic [LANES-1:0] banked_store [2];
  logic [LANES-1:0] start_taken [2];
  logic [LANES-1:0] synced [2];
  logic [LANES-1:0] synced_next [2];
  logic [6:0]       number [2][LANES];
  logic [3:0]       symbol [2][LANES];
  logic [LANES-1:0] waiting_start [2];
  logic [1:0]       late_adopt;
  logic [1:0]       take_adopting;
  logic [LANES-1:0] tag_active [2];
  logic [LANES-1:0] start_here [2];
  logic [LANES-1:0] banked_here [2];
  logic [1:0]       opening;
  logic [1:0]       adopting;
  logic             adopt_any;
  logic [LANES-1:0] lane_join_next;
  logic [LANES-1:0] owed;
  logic [1:0]       tag_valid_after;
  logic [LANES-1:0] tag_active_after [2];
  logic [LANES-1:0] begun_after [2];
  logic [1:0]       completing;
  logic [1:0]       dropping_block;
  logic [1:0]       counting_drop;
  logic [1:0]       mismatch_block;
  logic [1:0]       becomes_full;
  logic [LANES-1:0] closed [2];
  logic [LANES-1:0] closed_next [2];
  logic [1:0]       closable;
  logic [1:0]       closing;
  logic             close_grant;
  logic             close_grant_next;
  logic [1:0]       close_wait;
  logic [1:0]       close_wait_next;
  logic             close_switch;
  logic             close_desired;
  logic             close_both;
  logic [6:0]       sent_number [2];
  logic [15:0]      sent_lines [2];
  logic             last_opened;
  logic             last_opened_next;
  logic             ready_pointer;
  logic             ready_pointer_next;
  logic             drop_until_zero;
  logic             drop_until_zero_next;

  // configuration in force and pending
  logic             fresh;
  logic             toggle_seen;
  logic             new_apply;
  logic             current_enable;
  logic [LANES-1:0] current_lane_mode;
  logic [15:0]      current_showtime;
  logic             current_enable_next;
  logic [LANES-1:0] current_lane_mode_next;
  logic [15:0]      current_showtime_next;
  logic             pending_enable;
  logic [LANES-1:0] pending_lane_mode;
  logic [15:0]      pending_showtime;
  logic             pending_enable_next;
  logic [LANES-1:0] pending_lane_mode_next;
  logic [15:0]      pending_showtime_next;
  logic [6:0]       pending_target_next;
  logic             pending_valid_next;
  logic [15:0]      force_lines;
  logic [15:0]      waiting_lines;
  logic             config_change;
  logic             config_clk;
  logic             tag_clk [2];
  logic             number_clk [2];
  logic             flag_clk;
  logic             flag_change;

  // common resynchronization
  logic [LANES-1:0] restart_lanes;
  logic [LANES-1:0] restart_lanes_next;
  logic             restart_load;
  logic             restart_all_found;
  logic [3:0]       latest_symbol;
  logic             restart_clk;

  // Lines in use for a configuration
  function automatic logic [15:0] lines_of(input logic enable, input logic [LANES-1:0] lane_mode, input logic [15:0] showtime);
    logic [15:0] lines;
    lines = 16'd0;
    for (int line = 0; line < 4 * LANES; line++) begin
      lines[line] = enable & lane_mode[line / 4] & showtime[line];
    end
    return lines;
  endfunction

  function automatic logic [LANES-1:0] lanes_of(input logic [15:0] lines);
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = |lines[4*lane +: 4];
    end
    return lanes;
  endfunction

  // The configuration in force is always a register, loaded with the one
  // last applied while this domain is in reset and in its first cycle after.
  // The control reset clears cfg_valid at a fabric_clk edge, and the lanes'
  // logic is too deep for that clear to pass through it in one cycle.
  assign active_enable = current_enable;
  assign active_lane_mode = current_lane_mode;
  assign active_showtime = current_showtime;
  assign force_lines = lines_of(active_enable, active_lane_mode, active_showtime);
  assign waiting_lines = lines_of(pending_enable, pending_lane_mode, pending_showtime);
  assign current_lines = force_lines;
  assign pending_lines = waiting_lines;
  assign cfg_pending = pending_valid;
  assign new_apply = ~fresh & (cfg_apply_toggle != toggle_seen);
  // A lane stays live while a tagged buffer still waits for its block. A lane
  // that only the pending configuration uses joins only when no lane of the
  // configuration in force stays, since otherwise those lanes adopt it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      owed[lane] = 1'b0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (tag_valid[buffer] & tag_active[buffer][lane] & ~begun[buffer][lane]) begin
          owed[lane] = 1'b1;
        end
      end
    end
  end

  // The blocks that each lane owes as they stand after this edge, for the
  // lanes' record of a compute reset, which enters just after an edge. A
  // written buffer that completes at this edge has every lane of its tag
  // begun, so the buffer's next state is left out, to keep the read side off
  // this path.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      tag_valid_after[buffer] = (state[buffer] == WRITE)
                              | ((state[buffer] == FREE) & (opening[buffer] | ((taken[buffer] | take_here[buffer]) != '0)));
      tag_active_after[buffer] = lanes_of(tag_load[buffer] ? tag_lines_next[buffer] : tag_lines[buffer]);
      begun_after[buffer] = taken[buffer] | take_here[buffer] | started[buffer] | start_taken[buffer];
      for (int lane = 0; lane < LANES; lane++) begin
        block_owed[2*lane + buffer] = tag_valid_after[buffer] & tag_active_after[buffer][lane] & ~begun_after[buffer][lane];
      end
    end
  end

  assign lane_live = lanes_of(force_lines) | owed;
  // lane_join is a register of the configuration's clock, loaded from the
  // configurations that take effect at the same edge
  always_comb begin
    logic [LANES-1:0] force_next;
    logic [LANES-1:0] waiting_next;
    force_next = lanes_of(lines_of(current_enable_next, current_lane_mode_next, current_showtime_next));
    waiting_next = lanes_of(lines_of(pending_enable_next, pending_lane_mode_next, pending_showtime_next));
    lane_join_next = {LANES{pending_valid_next & ((force_next & waiting_next) == '0)}} & waiting_next & ~force_next;
  end

  // Lane events per buffer. A buffer that a lane has taken a block into is
  // claimed, and tagged, before the block's first descriptor opens it.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      tag_active[buffer] = lanes_of(tag_lines[buffer]);
      for (int lane = 0; lane < LANES; lane++) begin
        start_here[buffer][lane] = block_start[lane] & (block_start_buffer[lane] == buffer[0]);
        take_here[buffer][lane] = take_start[lane] & (take_buffer[lane] == buffer[0]);
        banked_here[buffer][lane] = block_banked[lane] & (banked_buffer[lane] == buffer[0]);
      end
      start_taken[buffer] = start_here[buffer] & {LANES{(state[buffer] == FREE) | (state[buffer] == WRITE)}};
      begun[buffer] = taken[buffer] | started[buffer];
      claimed[buffer] = (state[buffer] == FREE) & (taken[buffer] != '0);
      tag_valid[buffer] = (state[buffer] == WRITE) | claimed[buffer];
      opening[buffer] = (state[buffer] == FREE) & (|start_here[buffer]);
      claim[buffer] = (state[buffer] == FREE) & ~claimed[buffer] & ((take_here[buffer] != '0) | opening[buffer]);
    end
  end

  // A lane that takes the first descriptor of a block numbered T after the
  // APPLY adopts the pending configuration for that block. An open block T
  // that a lane started before the APPLY adopts it too while a lane of its
  // tag has yet to start it, since the framer may have switched that lane
  // off at T.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      number_hit[buffer] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (started[buffer][lane] & (number[buffer][lane] == pending_target)) begin
          number_hit[buffer] = 1'b1;
        end
      end
      waiting_start[buffer] = tag_active[buffer] & ~begun[buffer] & ~take_here[buffer] & ~start_here[buffer];
      late_adopt[buffer] = pending_valid & (state[buffer] == WRITE) & number_hit[buffer] & (waiting_start[buffer] != '0);
      take_adopting[buffer] = pending_valid & ((take_here[buffer] & take_adopt) != '0);
      adopting[buffer] = take_adopting[buffer] | late_adopt[buffer];
      tag_load[buffer] = claim[buffer] | adopting[buffer];
      tag_lines_next[buffer] = adopting[buffer] ? waiting_lines : force_lines;
    end
  end

  assign adopt_any = |adopting;

  // A lane whose lines for a block differ from the block's tag sets LINE:
  // one that had begun the block when an APPLY changed its lines, or one
  // that took it with other lines than the tag that it gets
  always_comb begin
    logic [15:0] tag_after;
    late_flag = '0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      tag_after = tag_load[buffer] ? tag_lines_next[buffer] : tag_lines[buffer];
      for (int lane = 0; lane < LANES; lane++) begin
        if (adopting[buffer] & tag_valid[buffer] & begun[buffer][lane]
            & (tag_lines[buffer][4*lane +: 4] != waiting_lines[4*lane +: 4])) begin
          late_flag[lane] = 1'b1;
        end
        if (take_here[buffer][lane] & (take_lines[4*lane +: 4] != tag_after[4*lane +: 4])) begin
          late_flag[lane] = 1'b1;
        end
      end
    end
  end

  assign last_opened_next = claim[1] | (last_opened & ~claim[0]);

  // The applied registers are not reset, so use them only when valid. Take a
  // new APPLY at once while no lane is in use.
  always_comb begin
    current_enable_next = fresh ? cfg_valid & cfg_enable : current_enable;
    current_lane_mode_next = fresh ? {LANES{cfg_valid}} & cfg_lane_mode : current_lane_mode;
    current_showtime_next = fresh ? {16{cfg_valid}} & cfg_showtime : current_showtime;
    pending_enable_next = pending_enable;
    pending_lane_mode_next = pending_lane_mode;
    pending_showtime_next = pending_showtime;
    pending_target_next = pending_target;
    pending_valid_next = pending_valid & ~fresh;

    if (adopt_any) begin
      current_enable_next = pending_enable;
      current_lane_mode_next = pending_lane_mode;
      current_showtime_next = pending_showtime;
      pending_valid_next = 1'b0;
    end

    if (new_apply) begin
      if (lanes_of(force_lines) == '0) begin
        current_enable_next = cfg_enable;
        current_lane_mode_next = cfg_lane_mode;
        current_showtime_next = cfg_showtime;
        pending_valid_next = 1'b0;
      end else begin
        pending_enable_next = cfg_enable;
        pending_lane_mode_next = cfg_lane_mode;
        pending_showtime_next = cfg_showtime;
        pending_target_next = cfg_target;
        pending_valid_next = 1'b1;
      end
    end
  end

  // Completion and the drop rule, buffer 0 first
  always_comb begin
    logic [LANES-1:0] counted;
    logic             mismatch;
    logic             all_zero;
    logic             first_found;
    logic [6:0]       first_number;
    logic [3:0]       first_symbol;

    drop_until_zero_next = drop_until_zero;
    for (int buffer = 0; buffer < 2; buffer++) begin
      banked_next[buffer] = banked[buffer] | banked_here[buffer];
      completing[buffer] = (state[buffer] == WRITE) & ((banked_next[buffer] | ~tag_active[buffer]) == '1);

      counted = tag_active[buffer] & synced[buffer];
      mismatch = 1'b0;
      all_zero = 1'b1;
      first_found = 1'b0;
      first_number = 7'd0;
      first_symbol = 4'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (counted[lane]) begin
          if (first_found & ({number[buffer][lane], symbol[buffer][lane]} != {first_number, first_symbol})) begin
            mismatch = 1'b1;
          end
          if (!first_found) begin
            first_number = number[buffer][lane];
            first_symbol = symbol[buffer][lane];
          end
          first_found = 1'b1;
          if (number[buffer][lane] != 7'd0) begin
            all_zero = 1'b0;
          end
        end
      end
      sent_number[buffer] = first_number;

      mismatch_block[buffer] = completing[buffer] & mismatch;
      dropping_block[buffer] = completing[buffer] & ((counted == '0) | mismatch | (drop_until_zero_next & ~all_zero));
      if (completing[buffer]) begin
        if (mismatch) begin
          drop_until_zero_next = 1'b1;
        end else if ((counted != '0) & all_zero) begin
          drop_until_zero_next = 1'b0;
        end
      end
      becomes_full[buffer] = completing[buffer] & ~dropping_block[buffer];

      // A buffer opened for a configuration with every lane off is freed
      // at once and not counted as a dropped block.
      counting_drop[buffer] = dropping_block[buffer] & (tag_active[buffer] != '0);

      for (int lane = 0; lane < LANES; lane++) begin
        sent_lines[buffer][4*lane +: 4] = counted[lane] ? tag_lines[buffer][4*lane +: 4] : 4'd0;
      end
      for (int line = 4 * LANES; line < 16; line++) begin
        sent_lines[buffer][line] = 1'b0;
      end
    end
  end

  // Buffer states
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      state_next[buffer] = state[buffer];
      banked_store[buffer] = banked_next[buffer];
      synced_next[buffer] = synced[buffer];
      for (int lane = 0; lane < LANES; lane++) begin
        if (start_taken[buffer][lane]) begin
          synced_next[buffer][lane] = block_start_synced[lane];
        end
      end
      case (state[buffer])
        FREE: begin
          if (opening[buffer]) begin
            state_next[buffer] = WRITE;
            banked_store[buffer] = '0;
          end
        end
        WRITE: begin
          if (dropping_block[buffer]) begin
            state_next[buffer] = FREE;
          end else if (becomes_full[buffer]) begin
            state_next[buffer] = FULL;
          end
        end
        FULL: begin
          if (ready_take & (ready_pointer == buffer[0])) begin
            state_next[buffer] = READ;
          end
        end
        default: begin
          if (release_valid & (release_buffer == buffer[0])) begin
            state_next[buffer] = FREE;
          end
        end
      endcase

      // Forget the lanes' starts when the buffer is free again
      freeing[buffer] = (state[buffer] != FREE) & (state_next[buffer] == FREE);
      started_next[buffer] = freeing[buffer] ? '0 : started[buffer] | start_taken[buffer];
      taken_next[buffer] = freeing[buffer] ? '0 : taken[buffer] | take_here[buffer];
    end
  end

  // Offer completed blocks in the order they complete
  always_comb begin
    ready_pointer_next = ready_pointer;
    if (ready_take) begin
      ready_pointer_next = ~ready_pointer;
    end
    if (becomes_full[0] & ~becomes_full[1] & (state_next[1] != FULL)) begin
      ready_pointer_next = 1'b0;
    end
    if (becomes_full[1] & ~becomes_full[0] & (state_next[0] != FULL)) begin
      ready_pointer_next = 1'b1;
    end
  end

  // Close one open block at a time. A block closes once each lane of its tag
  // has taken its last descriptor, and can close when each of them has taken
  // it or waits at it. A closing block keeps the grant, and otherwise the
  // older block keeps it unless it cannot close and the newer one can. A
  // lane's tready follows the grant two cycles late, so a switch waits three
  // cycles with neither block granted, and then looks again.
  always_comb begin
    logic [LANES-1:0] taken_here;
    logic [LANES-1:0] waiting_here;
    for (int buffer = 0; buffer < 2; buffer++) begin
      taken_here = last_take & ~(last_take_buffer ^ {LANES{buffer[0]}});
      waiting_here = at_last & ~(at_last_buffer ^ {LANES{buffer[0]}});
      closed_next[buffer] = (freeing[buffer] | opening[buffer]) ? '0 : closed[buffer] | taken_here;
      closing[buffer] = tag_valid[buffer] & ((closed[buffer] | taken_here | ~tag_active[buffer]) == '1);
      closable[buffer] = tag_valid[buffer] & ((closed[buffer] | taken_here | waiting_here | ~tag_active[buffer]) == '1);
    end
    close_both = tag_valid[0] & tag_valid[1];
    if (close_both) begin
      if (closing[~last_opened]) begin
        close_desired = ~last_opened;
      end else if (closing[last_opened] | (~closable[~last_opened] & closable[last_opened])) begin
        close_desired = last_opened;
      end else begin
        close_desired = ~last_opened;
      end
    end else begin
      close_desired = tag_valid[1] | (~tag_valid[0] & close_grant);
    end
    close_switch = close_both & (close_desired != close_grant);
    close_wait_next = close_switch ? close_wait + 2'd1 : 2'd0;
    close_grant_next = (~close_both | (close_switch & (close_wait == 2'd3))) ? close_desired : close_grant;
  end

  assign ready_valid = state[ready_pointer] == FULL;
  assign ready_buffer = ready_pointer;
  assign ready_number = sent_number[ready_pointer];
  assign ready_lines = sent_lines[ready_pointer];

  // Next block of each lane: a tagged block that it has not begun, the
  // older first, else the buffer that is claimed next. A joining lane waits
  // while that buffer is being claimed.
  always_comb begin
    logic older;
    logic take_older;
    logic take_newer;
    older = ~last_opened;
    for (int lane = 0; lane < LANES; lane++) begin
      take_older = tag_valid[older] & tag_active[older][lane] & ~begun[older][lane];
      take_newer = tag_valid[last_opened] & tag_active[last_opened][lane] & ~begun[last_opened][lane];
      if (take_older) begin
        next_buffer[lane] = older;
        next_grant[lane] = 1'b1;
      end else if (take_newer) begin
        next_buffer[lane] = last_opened;
        next_grant[lane] = 1'b1;
      end else begin
        next_buffer[lane] = older;
        next_grant[lane] = (state[older] == FREE) & ~claimed[older]
                         & (lane_live[lane] | (lane_join[lane] & (take_here[older] == '0)));
      end
    end
  end

  // Lanes of a common resynchronization: those active after reset, or those
  // that an APPLY switches on while no lane is active. The first cycle after
  // reset takes them straight from the configuration, because a reset pulse
  // in scan test can come and go between two clock edges. restart_fresh
  // marks the first kind in that cycle, since only they clear their count of
  // cut blocks.
  assign restart_load = fresh | restart_go | (new_apply & (lanes_of(force_lines) == '0));
  assign restart_lanes_next = restart_go ? '0 : lanes_of(lines_of(cfg_valid & cfg_enable, cfg_lane_mode, cfg_showtime));
  assign restart_fresh = {LANES{fresh}} & lanes_of(force_lines);
  assign restart_common = restart_lanes | restart_fresh;
  assign restart_all_found = (restart_lanes != '0) & ((restart_found | ~restart_lanes) == '1);

  // Pick the latest restart symbol. A symbol 1 to 7 ahead of another counts
  // as later, so compare every pair at once rather than in a chain.
  always_comb begin
    logic [3:0]       ahead;
    logic             differ;
    logic [LANES-1:0] latest;
    latest = restart_lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        ahead = restart_symbol[4*other +: 4] - restart_symbol[4*lane +: 4];
        differ = ahead[2:0] != 3'd0;
        if ((other > lane) & restart_lanes[other] & differ & ~ahead[3]) begin
          latest[lane] = 1'b0;
        end
        if ((other > lane) & restart_lanes[lane] & differ & ahead[3]) begin
          latest[other] = 1'b0;
        end
      end
    end
    latest_symbol = 4'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (latest[lane]) begin
        latest_symbol = restart_symbol[4*lane +: 4];
      end
    end
  end

  clock_gate u_restart_gate (
    .clk       (clk),
    .enable    (fresh | restart_go | new_apply | restart_all_found | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (restart_clk)
  );

  always_ff @(posedge restart_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_lanes <= '0;
      restart_go <= 1'b0;
    end else begin
      if (restart_load) begin
        restart_lanes <= restart_lanes_next;
      end
      restart_go <= restart_all_found & ~restart_go;
    end
  end

  // Load the target while the lanes wait, so it is steady with restart_go
  always_ff @(posedge restart_clk) begin
    if (restart_all_found) begin
      restart_target <= latest_symbol;
    end
  end

  assign buffer_open = tag_valid;
  assign buffer_lines = {tag_lines[1], tag_lines[0]};

  // Configuration registers
  assign config_change = fresh | new_apply | adopt_any;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_change | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    current_enable <= current_enable_next;
    current_lane_mode <= current_lane_mode_next;
    current_showtime <= current_showtime_next;
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_join <= '0;
      pending_enable <= 1'b0;
      pending_lane_mode <= '0;
      pending_showtime <= 16'd0;
      pending_target <= 7'd0;
      pending_valid <= 1'b0;
      toggle_seen <= 1'b0;
    end else begin
      lane_join <= lane_join_next;
      pending_enable <= pending_enable_next;
      pending_lane_mode <= pending_lane_mode_next;
      pending_showtime <= pending_showtime_next;
      pending_target <= pending_target_next;
      pending_valid <= pending_valid_next;
      toggle_seen <= cfg_apply_toggle;
    end
  end

  // Mark the first cycle of a new T, because each lane compares the
  // descriptor that it is offered with T a cycle before it acts on it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_moved <= 1'b0;
    end else begin
      target_moved <= pending_target_next != pending_target;
    end
  end

  // Buffer tags and the block number that each lane saw
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_tag
    clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (tag_load[buffer]),
      .scan_en   (scan_en),
      .gated_clk (tag_clk[buffer])
    );

    logic [15:0] lines_stored;
    logic [6:0]  numbers_stored [LANES];
    logic [3:0]  symbols_stored [LANES];

    always_ff @(posedge tag_clk[buffer]) begin
      lines_stored <= tag_lines_next[buffer];
    end

    assign tag_lines[buffer] = lines_stored;

    clock_gate u_number_gate (
      .clk       (clk),
      .enable    (|start_taken[buffer]),
      .scan_en   (scan_en),
      .gated_clk (number_clk[buffer])
    );

    always_ff @(posedge number_clk[buffer]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (start_taken[buffer][lane]) begin
          numbers_stored[lane] <= block_start_number[7*lane +: 7];
          symbols_stored[lane] <= block_start_symbol[4*lane +: 4];
        end
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_number
      assign number[buffer][lane] = numbers_stored[lane];
      assign symbol[buffer][lane] = symbols_stored[lane];
    end
  end

  // Per-lane flags of both buffers
  assign flag_change = (|block_start) | (|take_start) | (|last_take) | (|block_banked) | (|opening) | (|completing)
                     | release_valid;

  clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (flag_change | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        started[buffer] <= '0;
        taken[buffer] <= '0;
        closed[buffer] <= '0;
        banked[buffer] <= '0;
        synced[buffer] <= '0;
      end
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        started[buffer] <= started_next[buffer];
        taken[buffer] <= taken_next[buffer];
        closed[buffer] <= closed_next[buffer];
        banked[buffer] <= banked_store[buffer];
        synced[buffer] <= synced_next[buffer];
      end
    end
  end

  // Buffer states and order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      last_opened <= 1'b1;
      ready_pointer <= 1'b0;
      drop_until_zero <= 1'b0;
      fresh <= 1'b1;
      tlast_allow <= 2'b00;
      close_grant <= 1'b0;
      close_wait <= 2'd0;
      error_mismatch <= 1'b0;
      error_late <= '0;
      blocks_dropped <= 1'b0;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      last_opened <= last_opened_next;
      ready_pointer <= ready_pointer_next;
      drop_until_zero <= drop_until_zero_next;
      fresh <= 1'b0;
      close_grant <= close_grant_next;
      close_wait <= close_wait_next;
      for (int buffer = 0; buffer < 2; buffer++) begin
        tlast_allow[buffer] <= (state[1 - buffer] != FULL) & (state_next[1 - buffer] != FULL)
                             & (reader_cycles_left <= 8'(READ_LEAD))
                             & (~close_both | ((close_grant_next == buffer[0]) & (close_wait_next == 2'd0)));
      end
      error_mismatch <= |mismatch_block;
      error_late <= late_flag;
      blocks_dropped <= |counting_drop;
    end
  end

endmodule
