// Block start and take fields miter

module start_fields_miter (
  input  logic        clk,
  input  logic        reset_request_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [3:0]  cfg_lane_mode,
  input  logic [15:0] cfg_showtime,
  input  logic [6:0]  cfg_target,
  input  logic        cfg_apply_toggle,
  input  logic        cfg_valid,
  input  logic [3:0]  take_start,
  input  logic [3:0]  take_buffer,
  input  logic [3:0]  take_adopt,
  input  logic [15:0] take_lines,
  input  logic [3:0]  last_take,
  input  logic [3:0]  last_take_buffer,
  input  logic [3:0]  at_last,
  input  logic [3:0]  at_last_buffer,
  input  logic [3:0]  block_start,
  input  logic [27:0] block_start_number,
  input  logic [15:0] block_start_symbol,
  input  logic [3:0]  block_start_buffer,
  input  logic [3:0]  block_start_synced,
  input  logic [3:0]  block_banked,
  input  logic [3:0]  banked_buffer,
  input  logic [3:0]  restart_found,
  input  logic [15:0] restart_symbol,
  input  logic        ready_take,
  input  logic        release_valid,
  input  logic        release_buffer,
  input  logic [7:0]  reader_cycles_left
);

  logic        started;
  logic        rst_n;
  logic        reset_first;
  logic [27:0] number_masked;
  logic [15:0] symbol_masked;
  logic [3:0]  buffer_masked;
  logic [3:0]  synced_masked;
  logic [3:0]  take_buffer_masked;
  logic [3:0]  take_adopt_masked;
  logic [15:0] take_lines_masked;
  logic        outputs_agree;

  // Start in reset, as the lanes do
  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_n <= reset_request_n;
  end

  assign reset_first = started | ~rst_n;

  // Clear each lane's fields while its take_start or block_start is low
  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign number_masked[7*lane +: 7] = block_start_number[7*lane +: 7] & {7{block_start[lane]}};
    assign symbol_masked[4*lane +: 4] = block_start_symbol[4*lane +: 4] & {4{block_start[lane]}};
    assign take_lines_masked[4*lane +: 4] = take_lines[4*lane +: 4] & {4{take_start[lane]}};
  end
  assign buffer_masked = block_start_buffer & block_start;
  assign synced_masked = block_start_synced & block_start;
  assign take_buffer_masked = take_buffer & take_start;
  assign take_adopt_masked = take_adopt & take_start;

  block_tracker original (
    .*,
    .cfg_pending      (),
    .active_enable    (),
    .active_lane_mode (),
    .active_showtime  (),
    .error_mismatch   (),
    .error_late       (),
    .blocks_dropped   (),
    .restart_common   (),
    .restart_fresh    (),
    .restart_go       (),
    .restart_target   (),
    .lane_live        (),
    .lane_join        (),
    .next_buffer      (),
    .next_grant       (),
    .buffer_open      (),
    .buffer_lines     (),
    .current_lines    (),
    .pending_lines    (),
    .pending_valid    (),
    .pending_target   (),
    .target_moved     (),
    .tlast_allow      (),
    .block_owed       (),
    .ready_valid      (),
    .ready_buffer     (),
    .ready_number     (),
    .ready_lines      ()
  );

  block_tracker masked (
    .*,
    .block_start_number (number_masked),
    .block_start_symbol (symbol_masked),
    .block_start_buffer (buffer_masked),
    .block_start_synced (synced_masked),
    .take_buffer        (take_buffer_masked),
    .take_adopt         (take_adopt_masked),
    .take_lines         (take_lines_masked),
    .cfg_pending        (),
    .active_enable      (),
    .active_lane_mode   (),
    .active_showtime    (),
    .error_mismatch     (),
    .error_late         (),
    .blocks_dropped     (),
    .restart_common     (),
    .restart_fresh      (),
    .restart_go         (),
    .restart_target     (),
    .lane_live          (),
    .lane_join          (),
    .next_buffer        (),
    .next_grant         (),
    .buffer_open        (),
    .buffer_lines       (),
    .current_lines      (),
    .pending_lines      (),
    .pending_valid      (),
    .pending_target     (),
    .target_moved       (),
    .tlast_allow        (),
    .block_owed         (),
    .ready_valid        (),
    .ready_buffer       (),
    .ready_number       (),
    .ready_lines        ()
  );

  assign outputs_agree = ({original.cfg_pending, original.active_enable, original.active_lane_mode,
                           original.active_showtime, original.error_mismatch, original.error_late, original.blocks_dropped,
                           original.restart_common, original.restart_fresh, original.restart_go, original.restart_target,
                           original.lane_live, original.lane_join, original.next_buffer, original.next_grant,
                           original.buffer_open, original.buffer_lines, original.current_lines,
                           original.pending_lines, original.pending_valid, original.pending_target, original.target_moved,
                           original.tlast_allow, original.block_owed, original.ready_valid, original.ready_buffer,
                           original.ready_number, original.ready_lines}
                          == {masked.cfg_pending, masked.active_enable, masked.active_lane_mode,
                              masked.active_showtime, masked.error_mismatch, masked.error_late, masked.blocks_dropped,
                              masked.restart_common, masked.restart_fresh, masked.restart_go, masked.restart_target,
                              masked.lane_live, masked.lane_join, masked.next_buffer, masked.next_grant,
                              masked.buffer_open, masked.buffer_lines, masked.current_lines,
                              masked.pending_lines, masked.pending_valid, masked.pending_target, masked.target_moved,
                              masked.tlast_allow, masked.block_owed, masked.ready_valid, masked.ready_buffer,
                              masked.ready_number, masked.ready_lines});

endmodule
