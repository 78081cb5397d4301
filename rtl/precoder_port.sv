// Precoder output register

module precoder_port #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // precoder bus
  output logic          pc_valid,
  input  logic          pc_ready,
  output logic [127:0]  pc_data,
  output logic [11:0]   pc_tone,
  output logic [15:0]   pc_line,
  output logic          pc_last,

  // beat of the tone being sent
  output logic          send_half,
  output logic          send_parity,
  output logic [1:0]    send_beat,
  output logic [1:0]    send_next,
  output logic [7:0]    slot_beat,
  input  logic [127:0]  beat_data,
  input  logic [3:0]    beat_active,
  input  logic [3:0]    next_active,
  input  logic [15:0]   beat_line,
  input  logic [6:0]    beat_number,

  // fill side
  input  logic          fill_done,
  input  logic          fill_first_next,
  output logic          stall,

  output logic          blocks_sent
);

  // last beat of a tone, one beat per lane
  localparam logic [1:0] LAST_BEAT = 2'(LANES - 1);

  logic [1:0] assembled;
  logic [5:0] sent;
  logic [1:0] assembled_next;
  logic [1:0] waiting_next;
  logic       available;
  logic       output_free;
  logic       beat_load;
  logic       last_ready;
  logic       hold_next;
  logic       tag_clk;
  logic [3:0] slot_zero;
  logic       block_turn;
  logic       block_end;
  logic       block_end_seen;

  // Count tones assembled and tones fully loaded
  assign available   = assembled != sent[1:0];
  assign output_free = pc_ready | ~pc_valid;
  assign beat_load   = output_free & available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembled <= 2'd0;
    end else if (fill_done) begin
      assembled <= assembled + 2'd1;
    end
  end

  // Every block has 32 tones, so the count of tones sent gives the half,
  // the block parity and the position of the tone being sent.
  assign send_half   = sent[0];
  assign send_parity = sent[5];

  // Hold the assembly when its next first write would hit the tone
  // still being sent. pc_ready enters this flop through the last gate
  // only, because it arrives late in the cycle.
  assign assembled_next = assembled + {1'b0, fill_done};
  assign waiting_next   = assembled_next - sent[1:0];
  assign hold_next      = fill_first_next & (waiting_next == 2'd2);
  assign last_ready     = available & (send_beat == LAST_BEAT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= hold_next & ~(output_free & last_ready);
    end
  end

  // Hold valid until the beat is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_valid <= 1'b0;
    end else if (output_free) begin
      pc_valid <= available;
    end
  end

  // Step to the next beat, back to beat 0 after the tone's last. With three
  // lanes a tone is three beats while its assembly takes four cycles, so
  // pc_valid falls for one cycle per tone in a steady stream.
  if (LANES == 4) begin : g_four_beats
    assign send_next = send_beat + 2'd1;
  end else begin : g_short_tone
    assign send_next = (send_beat == LAST_BEAT) ? 2'd0 : send_beat + 2'd1;
  end

  // Load the beat tags and advance the send position. The gates also
  // open during reset, so that a simulation that starts with the reset
  // already low still resets the send position.
  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (beat_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_tone   <= 12'd0;
      pc_line   <= 16'd0;
      pc_last   <= 1'b0;
      send_beat <= 2'd0;
      sent      <= 6'd0;
    end else begin
      pc_tone   <= {beat_number, sent[4:0]};
      pc_line   <= beat_line;
      pc_last   <= send_beat == LAST_BEAT;
      send_beat <= send_next;
      if (send_beat == LAST_BEAT) begin
        sent <= sent + 6'd1;
      end
    end
  end

  // Load the sample slots. A slot of an inactive line loads zero once and
  // then stays closed until an active line comes to it.
  assign block_turn = (send_beat == LAST_BEAT) & (sent[4:0] == 5'd31);

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clk;
    logic        zero_store;
    logic [1:0]  beat_store;
    logic [31:0] data_store;

    // Move the slot's beat select only to a beat whose line is active, so
    // that the select and its sample multiplexer hold still over the beats
    // of idle lines. The select is read only on active beats. Every slot
    // starts a new block at beat 0, because the next block's lines may not
    // be known before its first beat.
    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_store <= 2'd0;
      end else if (block_turn) begin
        beat_store <= 2'd0;
      end else if (next_active[slot]) begin
        beat_store <= send_next;
      end
    end

    assign slot_beat[2*slot +: 2] = beat_store;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    ((beat_load & (beat_active[slot] | ~slot_zero[slot])) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        zero_store <= 1'b0;
      end else begin
        zero_store <= ~beat_active[slot];
      end
    end

    always_ff @(posedge slot_clk) begin
      if (beat_active[slot]) begin
        data_store <= beat_data[32*slot +: 32];
      end else begin
        data_store <= 32'h0000_0000;
      end
    end

    assign slot_zero[slot]        = zero_store;
    assign pc_data[32*slot +: 32] = data_store;
  end

  // Count a block once the precoder has taken its last beat. That beat
  // leaves the bus only when it is taken, because pc_valid and the tags hold
  // until pc_ready, so the count follows the fall of block_end and pc_ready
  // itself stays out of the counter's gate enable.
  assign block_end = pc_valid & pc_last & (pc_tone[4:0] == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end_seen <= 1'b0;
    end else begin
      block_end_seen <= block_end;
    end
  end

  assign blocks_sent = block_end_seen & ~block_end;

endmodule
