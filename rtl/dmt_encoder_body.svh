// Encoder top body

  logic compute_rst_n;
  logic control_rst_n;

  // configuration
  logic                 cfg_enable;
  logic [LANES-1:0]     cfg_lane_mode;
  logic [15:0]          cfg_showtime;
  logic [6:0]           cfg_target;
  logic                 cfg_valid;
  logic                 cfg_apply_toggle;
  logic                 cfg_pending;
  logic                 active_enable;
  logic [LANES-1:0]     active_lane_mode;
  logic [15:0]          active_showtime;

  // events
  logic [LANES-1:0]     lane_bits_error;
  logic [LANES-1:0]     lane_line_error;
  logic [LANES-1:0]     lane_count_error;
  logic [LANES-1:0]     late_line_error;
  logic                 mismatch_error;
  logic                 block_dropped;
  logic                 block_sent;

  // lane and tracker
  logic [LANES-1:0]     lane_live;
  logic [LANES-1:0]     lane_join;
  logic [LANES-1:0]     take_start;
  logic [LANES-1:0]     take_buffer;
  logic [LANES-1:0]     take_adopt;
  logic [4*LANES-1:0]   take_lines;
  logic [LANES-1:0]     last_take;
  logic [LANES-1:0]     last_take_buffer;
  logic [LANES-1:0]     at_last;
  logic [LANES-1:0]     at_last_buffer;
  logic [LANES-1:0]     next_buffer;
  logic [LANES-1:0]     next_grant;
  logic [1:0]           buffer_open;
  logic [31:0]          buffer_lines;
  logic [15:0]          current_lines;
  logic [15:0]          pending_lines;
  logic                 pending_valid;
  logic [6:0]           pending_target;
  logic                 target_moved;
  logic [1:0]           tlast_allow;
  logic [2*LANES-1:0]   block_owed;
  logic [LANES-1:0]     block_start;
  logic [7*LANES-1:0]   block_start_number;
  logic [4*LANES-1:0]   block_start_symbol;
  logic [LANES-1:0]     block_start_buffer;
  logic [LANES-1:0]     block_start_synced;
  logic [LANES-1:0]     block_banked;
  logic [LANES-1:0]     banked_buffer;
  logic [LANES-1:0]     restart_found;
  logic [4*LANES-1:0]   restart_symbol;
  logic [LANES-1:0]     restart_common;
  logic [LANES-1:0]     restart_fresh;
  logic                 restart_go;
  logic [3:0]           restart_target;

  // tracker and reader
  logic                 ready_valid;
  logic                 ready_buffer;
  logic [6:0]           ready_number;
  logic [15:0]          ready_lines;
  logic                 ready_take;
  logic                 release_valid;
  logic                 release_buffer;
  logic [7:0]           reader_cycles_left;

  // banks
  logic [LANES-1:0]     read_enable;
  logic [7:0]           read_address;
  logic [LANES-1:0]     capture_enable;
  logic [32*LANES-1:0]  capture_data;

  // order table
  logic                 fetch_valid;
  logic [5:0]           fetch_group;
  logic [63:0]          order_word;
  logic                 window_request;
  logic                 window_write;
  logic                 window_high;
  logic [5:0]           window_group;
  logic [31:0]          window_write_data;
  logic                 window_done;

  // reader, reorder and port
  logic                 number_load;
  logic                 number_parity;
  logic [6:0]           number_value;
  logic                 order_load;
  logic                 order_parity;
  logic [15:0]          block_lines;
  logic                 write_valid;
  logic                 write_half;
  logic [1:0]           write_step;
  logic [LANES-1:0]     write_read;
  logic                 write_parity;
  logic                 stall;
  logic                 fill_done;
  logic                 fill_first_next;
  logic                 send_half;
  logic                 send_parity;
  logic [1:0]           send_beat;
  logic [1:0]           send_next;
  logic [7:0]           slot_beat;
  logic [3:0]           next_active;
  logic [127:0]         beat_data;
  logic [3:0]           beat_active;
  logic [15:0]          beat_line;
  logic [6:0]           beat_number;

  // Write strobes, the low address bits and the scan inputs have no
  // function here. Scan insertion connects the chains later.
  logic unused_inputs;

  assign unused_inputs = ^{s_axil_wstrb, s_axil_awaddr[1:0], s_axil_araddr[1:0], scan_in};
  assign scan_out      = 8'h00;

  // Synchronize the two resets
  reset_sync u_clk_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (compute_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk         (fabric_clk),
    .reset_in_n  (fabric_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (control_rst_n)
  );

  // Build the lanes and their banks
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    encoder_lane #(
      .LANE (k)
    ) u_lane (
      .clk                (clk),
      .rst_n              (compute_rst_n),
      .control_rst_n      (control_rst_n),
      .scan_en            (scan_en),
      .pay_tdata          (fr_pay_tdata[32*k +: 32]),
      .pay_tvalid         (fr_pay_tvalid[k]),
      .pay_tlast          (fr_pay_tlast[k]),
      .pay_tuser          (fr_pay_tuser[4*k +: 4]),
      .pay_tready         (fr_pay_tready[k]),
      .desc_tdata         (fr_desc_tdata[32*k +: 32]),
      .desc_tvalid        (fr_desc_tvalid[k]),
      .desc_tuser         (fr_desc_tuser[6*k +: 6]),
      .desc_tlast         (fr_desc_tlast[k]),
      .desc_tready        (fr_desc_tready[k]),
      .lane_live          (lane_live[k]),
      .lane_join          (lane_join[k]),
      .next_buffer        (next_buffer[k]),
      .next_grant         (next_grant[k]),
      .buffer_open        (buffer_open),
      .buffer0_lines      (buffer_lines[4*k +: 4]),
      .buffer1_lines      (buffer_lines[16 + 4*k +: 4]),
      .current_lines      (current_lines[4*k +: 4]),
      .pending_lines      (pending_lines[4*k +: 4]),
      .pending_valid      (pending_valid),
      .pending_target     (pending_target),
      .target_moved       (target_moved),
      .tlast_allow        (tlast_allow),
      .block_owed         (block_owed[2*k +: 2]),
      .restart_common     (restart_common[k]),
      .restart_fresh      (restart_fresh[k]),
      .restart_go         (restart_go),
      .restart_target     (restart_target),
      .restart_found      (restart_found[k]),
      .restart_symbol     (restart_symbol[4*k +: 4]),
      .take_start         (take_start[k]),
      .take_buffer        (take_buffer[k]),
      .take_adopt         (take_adopt[k]),
      .take_lines         (take_lines[4*k +: 4]),
      .last_take          (last_take[k]),
      .last_take_buffer   (last_take_buffer[k]),
      .at_last            (at_last[k]),
      .at_last_buffer     (at_last_buffer[k]),
      .block_start        (block_start[k]),
      .block_start_number (block_start_number[7*k +: 7]),
      .block_start_symbol (block_start_symbol[4*k +: 4]),
      .block_start_buffer (block_start_buffer[k]),
      .block_start_synced (block_start_synced[k]),
      .block_banked       (block_banked[k]),
      .banked_buffer      (banked_buffer[k]),
      .error_bits         (lane_bits_error[k]),
      .error_line         (lane_line_error[k]),
      .error_count        (lane_count_error[k]),
      .bank_write_enable  (write_enable),
      .bank_write_address (write_address),
      .bank_write_data    (write_data)
    );

    bank_ram u_bank (
      .clk            (clk),
      .scan_en        (scan_en),
      .write_enable   (write_enable),
      .write_address  (write_address),
      .write_data     (write_data),
      .read_enable    (read_enable[k]),
      .read_address   (read_address),
      .capture_enable (capture_enable[k]),
      .read_data      (capture_data[32*k +: 32])
    );
  end

  // Track buffers and blocks
  block_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_lane_mode      (cfg_lane_mode),
    .cfg_showtime       (cfg_showtime),
    .cfg_target         (cfg_target),
    .cfg_apply_toggle   (cfg_apply_toggle),
    .cfg_valid          (cfg_valid),
    .cfg_pending        (cfg_pending),
    .active_enable      (active_enable),
    .active_lane_mode   (active_lane_mode),
    .active_showtime    (active_showtime),
    .error_mismatch     (mismatch_error),
    .error_late         (late_line_error),
    .blocks_dropped     (block_dropped),
    .take_start         (take_start),
    .take_buffer        (take_buffer),
    .take_adopt         (take_adopt),
    .take_lines         (take_lines),
    .last_take          (last_take),
    .last_take_buffer   (last_take_buffer),
    .at_last            (at_last),
    .at_last_buffer     (at_last_buffer),
    .block_start        (block_start),
    .block_start_number (block_start_number),
    .block_start_symbol (block_start_symbol),
    .block_start_buffer (block_start_buffer),
    .block_start_synced (block_start_synced),
    .block_banked       (block_banked),
    .banked_buffer      (banked_buffer),
    .restart_found      (restart_found),
    .restart_symbol     (restart_symbol),
    .restart_common     (restart_common),
    .restart_fresh      (restart_fresh),
    .restart_go         (restart_go),
    .restart_target     (restart_target),
    .lane_live          (lane_live),
    .lane_join          (lane_join),
    .next_buffer        (next_buffer),
    .next_grant         (next_grant),
    .buffer_open        (buffer_open),
    .buffer_lines       (buffer_lines),
    .current_lines      (current_lines),
    .pending_lines      (pending_lines),
    .pending_valid      (pending_valid),
    .pending_target     (pending_target),
    .target_moved       (target_moved),
    .tlast_allow        (tlast_allow),
    .block_owed         (block_owed),
    .ready_valid        (ready_valid),
    .ready_buffer       (ready_buffer),
    .ready_number       (ready_number),
    .ready_lines        (ready_lines),
    .ready_take         (ready_take),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .reader_cycles_left (reader_cycles_left)
  );

  // Read side
  tone_reader #(
    .LANES (LANES)
  ) u_reader (
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .scan_en            (scan_en),
    .ready_valid        (ready_valid),
    .ready_buffer       (ready_buffer),
    .ready_number       (ready_number),
    .ready_lines        (ready_lines),
    .ready_take         (ready_take),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .reader_cycles_left (reader_cycles_left),
    .fetch_valid        (fetch_valid),
    .fetch_group        (fetch_group),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .capture_enable     (capture_enable),
    .number_load        (number_load),
    .number_parity      (number_parity),
    .number_value       (number_value),
    .order_load         (order_load),
    .order_parity       (order_parity),
    .block_lines        (block_lines),
    .write_valid        (write_valid),
    .write_half         (write_half),
    .write_step         (write_step),
    .write_read         (write_read),
    .write_parity       (write_parity),
    .stall              (stall),
    .fill_done          (fill_done),
    .fill_first_next    (fill_first_next)
  );

  tone_reorder #(
    .LANES (LANES)
  ) u_reorder (
    .clk            (clk),
    .scan_en        (scan_en),
    .number_load    (number_load),
    .number_parity  (number_parity),
    .number_value   (number_value),
    .order_load     (order_load),
    .order_parity   (order_parity),
    .order_word     (order_word),
    .block_lines    (block_lines),
    .write_valid    (write_valid),
    .write_half     (write_half),
    .write_step     (write_step),
    .write_read     (write_read),
    .write_parity   (write_parity),
    .capture_data   (capture_data),
    .send_half      (send_half),
    .send_parity    (send_parity),
    .send_beat      (send_beat),
    .send_next      (send_next),
    .slot_beat      (slot_beat),
    .beat_data      (beat_data),
    .beat_active    (beat_active),
    .next_active    (next_active),
    .beat_line      (beat_line),
    .beat_number    (beat_number)
  );

  precoder_port #(
    .LANES (LANES)
  ) u_port (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .pc_valid        (pc_valid),
    .pc_ready        (pc_ready),
    .pc_data         (pc_data),
    .pc_tone         (pc_tone),
    .pc_line         (pc_line),
    .pc_last         (pc_last),
    .send_half       (send_half),
    .send_parity     (send_parity),
    .send_beat       (send_beat),
    .send_next       (send_next),
    .slot_beat       (slot_beat),
    .beat_data       (beat_data),
    .beat_active     (beat_active),
    .next_active     (next_active),
    .beat_line       (beat_line),
    .beat_number     (beat_number),
    .fill_done       (fill_done),
    .fill_first_next (fill_first_next),
    .stall           (stall),
    .blocks_sent     (block_sent)
  );

  // Line order table
  order_table u_order (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .scan_en           (scan_en),
    .fetch_valid       (fetch_valid),
    .fetch_group       (fetch_group),
    .order_word        (order_word),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_high       (window_high),
    .window_group      (window_group),
    .window_write_data (window_write_data),
    .window_done       (window_done)
  );

  // Control registers
  control_regs #(
    .LANES          (LANES),
    .IDENTIFICATION (IDENTIFICATION),
    .RELEASE        (RELEASE)
  ) u_control (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (control_rst_n),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr[11:2]),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr[11:2]),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .cfg_enable        (cfg_enable),
    .cfg_lane_mode     (cfg_lane_mode),
    .cfg_showtime      (cfg_showtime),
    .cfg_target        (cfg_target),
    .cfg_valid         (cfg_valid),
    .cfg_apply_toggle  (cfg_apply_toggle),
    .cfg_pending       (cfg_pending),
    .active_enable     (active_enable),
    .active_lane_mode  (active_lane_mode),
    .active_showtime   (active_showtime),
    .lane_bits_error   (lane_bits_error),
    .lane_line_error   (lane_line_error | late_line_error),
    .lane_count_error  (lane_count_error),
    .mismatch_error    (mismatch_error),
    .block_sent        (block_sent),
    .block_dropped     (block_dropped),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_high       (window_high),
    .window_group      (window_group),
    .window_write_data (window_write_data),
    .window_done       (window_done),
    .order_word        (order_word)
  );
