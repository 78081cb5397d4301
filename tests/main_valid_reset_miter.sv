// Lane reset miter

module main_valid_reset_miter (
  input  logic        clk,
  input  logic        reset_request_n,
  input  logic        control_rst_n,
  input  logic        scan_en,
  input  logic [31:0] pay_tdata,
  input  logic        pay_tvalid,
  input  logic        pay_tlast,
  input  logic [3:0]  pay_tuser,
  input  logic [31:0] desc_tdata,
  input  logic        desc_tvalid,
  input  logic [5:0]  desc_tuser,
  input  logic        desc_tlast,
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
  input  logic        restart_common,
  input  logic        restart_fresh,
  input  logic        restart_go,
  input  logic [3:0]  restart_target
);

  logic started;
  logic lane_rst_n;
  logic reset_first;
  logic main_valid_agree;
  logic extract_agree;
  logic start_agree;
  logic quiet_dead;
  logic quiet_agree;
  logic outputs_agree;

  // Hold the lanes in reset in the first cycle, then let the reset go
  // and come back at any clock edge, as reset_sync drives it with
  // test_mode low
  always_ff @(posedge clk) begin
    started <= 1'b1;
    lane_rst_n <= reset_request_n;
  end

  encoder_lane original (
    .*,
    .rst_n              (lane_rst_n),
    .pay_tready         (),
    .desc_tready        (),
    .restart_found      (),
    .restart_symbol     (),
    .take_start         (),
    .take_buffer        (),
    .take_adopt         (),
    .take_lines         (),
    .last_take          (),
    .last_take_buffer   (),
    .at_last            (),
    .at_last_buffer     (),
    .block_start        (),
    .block_start_number (),
    .block_start_symbol (),
    .block_start_buffer (),
    .block_start_synced (),
    .block_banked       (),
    .banked_buffer      (),
    .error_bits         (),
    .error_line         (),
    .error_count        (),
    .bank_write_enable  (),
    .bank_write_address (),
    .bank_write_data    ()
  );

  encoder_lane_mutant mutant (
    .*,
    .rst_n              (lane_rst_n),
    .pay_tready         (),
    .desc_tready        (),
    .restart_found      (),
    .restart_symbol     (),
    .take_start         (),
    .take_buffer        (),
    .take_adopt         (),
    .take_lines         (),
    .last_take          (),
    .last_take_buffer   (),
    .at_last            (),
    .at_last_buffer     (),
    .block_start        (),
    .block_start_number (),
    .block_start_symbol (),
    .block_start_buffer (),
    .block_start_synced (),
    .block_banked       (),
    .banked_buffer      (),
    .error_bits         (),
    .error_line         (),
    .error_count        (),
    .bank_write_enable  (),
    .bank_write_address (),
    .bank_write_data    ()
  );

  // Lane outputs. The take and block start fields count only with
  // take_start and block_start, because the block tracker reads them only
  // then.
  assign outputs_agree = (original.pay_tready == mutant.pay_tready)
                       & (original.desc_tready == mutant.desc_tready)
                       & (original.restart_found == mutant.restart_found)
                       & (original.restart_symbol == mutant.restart_symbol)
                       & (original.take_start == mutant.take_start)
                       & (~original.take_start
                          | ({original.take_buffer, original.take_adopt, original.take_lines}
                             == {mutant.take_buffer, mutant.take_adopt, mutant.take_lines}))
                       & (original.last_take == mutant.last_take)
                       & (~original.last_take | (original.last_take_buffer == mutant.last_take_buffer))
                       & (original.at_last == mutant.at_last)
                       & (~original.at_last | (original.at_last_buffer == mutant.at_last_buffer))
                       & (original.block_start == mutant.block_start)
                       & (~original.block_start
                          | ({original.block_start_number, original.block_start_symbol,
                              original.block_start_buffer, original.block_start_synced}
                             == {mutant.block_start_number, mutant.block_start_symbol,
                                 mutant.block_start_buffer, mutant.block_start_synced}))
                       & (original.block_banked == mutant.block_banked)
                       & (original.banked_buffer == mutant.banked_buffer)
                       & (original.error_bits == mutant.error_bits)
                       & (original.error_line == mutant.error_line)
                       & (original.error_count == mutant.error_count)
                       & (original.bank_write_enable == mutant.bank_write_enable)
                       & (original.bank_write_address == mutant.bank_write_address)
                       & (original.bank_write_data == mutant.bank_write_data);

  // Invariant, beside the registers that the script holds equal. The
  // mutant's main_valid may differ only in a reset cycle, as the original's
  // is cleared at once and the mutant's at the next edge.
  assign reset_first = started | ~lane_rst_n;
  assign main_valid_agree = ~lane_rst_n | (original.main_valid == mutant.main_valid);

  // Extraction registers that the mutant loaded in reset stay unread
  // until valid1, which the next load comes with
  assign extract_agree = ~original.valid1
                       | ({original.window1, original.bits1, original.gain1, original.terminating1,
                           original.lone1, original.address1, original.active1, original.write1,
                           original.end1, original.first1, original.symbol1, original.dropped1,
                           original.error_bits1, original.error_line1, original.error_count1}
                          == {mutant.window1, mutant.bits1, mutant.gain1, mutant.terminating1,
                              mutant.lone1, mutant.address1, mutant.active1, mutant.write1,
                              mutant.end1, mutant.first1, mutant.symbol1, mutant.dropped1,
                              mutant.error_bits1, mutant.error_line1, mutant.error_count1});

  assign start_agree = ~original.block_start
                     | ({original.block_start_number, original.block_start_symbol,
                         original.block_start_buffer, original.block_start_synced}
                        == {mutant.block_start_number, mutant.block_start_symbol,
                            mutant.block_start_buffer, mutant.block_start_synced});

  // block_quiet is read with a block's later descriptors, and the first
  // descriptor ahead of them loads it again
  assign quiet_dead = (~original.main_valid | original.main_first)
                    & (~original.skid_valid | original.skid_entry[4])
                    & (~original.in_block | (original.main_valid & original.main_first));
  assign quiet_agree = quiet_dead | (original.block_quiet == mutant.block_quiet);

endmodule
