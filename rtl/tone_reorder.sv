// Tone assembly in precoder order

module tone_reorder #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 scan_en,

  // block registers
  input  logic                 number_load,
  input  logic                 number_parity,
  input  logic [6:0]           number_value,
  input  logic                 order_load,
  input  logic                 order_parity,
  input  logic [63:0]          order_word,
  input  logic [15:0]          block_lines,

  // assembly write
  input  logic                 write_valid,
  input  logic                 write_half,
  input  logic [1:0]           write_step,
  input  logic [LANES-1:0]     write_read,
  input  logic                 write_parity,
  input  logic [32*LANES-1:0]  capture_data,

  // beat selection
  input  logic                 send_half,
  input  logic                 send_parity,
  input  logic [1:0]           send_beat,
  input  logic [1:0]           send_next,
  input  logic [7:0]           slot_beat,
  output logic [127:0]         beat_data,
  output logic [3:0]           beat_active,
  output logic [3:0]           next_active,
  output logic [15:0]          beat_line,
  output logic [6:0]           beat_number
);

  // precoder positions, four per lane
  localparam int POSITIONS = 4 * LANES;

  logic [1:0][4*POSITIONS-1:0]     block_order;
  logic [1:0][POSITIONS-1:0]       block_active;
  logic [1:0][6:0]                 block_number;
  logic [POSITIONS-1:0]            order_active;

  logic [1:0][POSITIONS-1:0][31:0] sample;
  logic [127:0]                    source;
  logic [3:0]                      source_read;
  logic [4*POSITIONS-1:0]          write_order;

  logic [511:0]                    send_samples;
  logic [15:0]                     send_active;
  logic [63:0]                     send_order;

  // Widen the lane inputs to four banks. A position whose line lies in a
  // missing bank is never written, and its line is never active, so it is
  // sent as a zero sample.
  for (genvar bank = 0; bank < 4; bank++) begin : g_source
    if (bank < LANES) begin : g_present
      assign source[32*bank +: 32] = capture_data[32*bank +: 32];
      assign source_read[bank]     = write_read[bank];
    end else begin : g_absent
      assign source[32*bank +: 32] = 32'h0000_0000;
      assign source_read[bank]     = 1'b0;
    end
  end

  // Mark the positions whose line is active
  for (genvar position = 0; position < POSITIONS; position++) begin : g_active
    assign order_active[position] = block_lines[order_word[4*position +: 4]];
  end

  // Keep one set of block registers per block parity. Two sets are needed
  // because the last tone of one block is still being sent while the
  // first tone of the next is assembled.
  for (genvar parity = 0; parity < 2; parity++) begin : g_block
    logic                   order_enable;
    logic                   number_enable;
    logic                   order_clk;
    logic                   number_clk;
    logic [4*POSITIONS-1:0] order_store;
    logic [POSITIONS-1:0]   active_store;
    logic [6:0]             number_store;

    assign order_enable  = order_load & (order_parity == parity);
    assign number_enable = number_load & (number_parity == parity);

    clock_gate u_order_gate (
      .clk       (clk),
      .enable    (order_enable),
      .scan_en   (scan_en),
      .gated_clk (order_clk)
    );

    always_ff @(posedge order_clk) begin
      order_store  <= order_word[4*POSITIONS-1:0];
      active_store <= order_active;
    end

    clock_gate u_number_gate (
      .clk       (clk),
      .enable    (number_enable),
      .scan_en   (scan_en),
      .gated_clk (number_clk)
    );

    always_ff @(posedge number_clk) begin
      number_store <= number_value;
    end

    assign block_order[parity]  = order_store;
    assign block_active[parity] = active_store;
    assign block_number[parity] = number_store;
  end

  assign write_order = write_parity ? block_order[1] : block_order[0];

  // Write each position from the bank holding its line. The tone is
  // then stored in precoder order, so a beat is four adjacent positions
  // and no crossbar stands before the output register.
  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    logic [1:0]  line_bank;
    logic [1:0]  line_step;
    logic        line_here;
    logic [31:0] line_sample;

    assign line_bank   = write_order[4*position+2 +: 2];
    assign line_step   = write_order[4*position +: 2];
    assign line_here   = write_valid & (write_step == line_step) & source_read[line_bank];
    assign line_sample = source[32*line_bank +: 32];

    for (genvar half = 0; half < 2; half++) begin : g_slot
      logic        slot_enable;
      logic        slot_clk;
      logic [31:0] sample_store;

      assign slot_enable = line_here & (write_half == half);

      clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_enable),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        sample_store <= line_sample;
      end

      assign sample[half][position] = sample_store;
    end
  end

  // Select the beat of the tone being sent. Positions that the part lacks
  // read as zero, and the beat count never reaches them.
  assign send_samples = 512'(send_half ? sample[1] : sample[0]);
  assign send_active  = 16'(send_parity ? block_active[1] : block_active[0]);
  assign send_order   = 64'(send_parity ? block_order[1] : block_order[0]);

  assign beat_active = send_active[4*send_beat +: 4];
  assign beat_line   = send_order[16*send_beat +: 16];
  assign beat_number = send_parity ? block_number[1] : block_number[0];

  // Pick each slot's sample by its own beat select
  for (genvar slot = 0; slot < 4; slot++) begin : g_beat
    assign beat_data[32*slot +: 32] = send_samples[32*(4*slot_beat[2*slot +: 2] + slot) +: 32];
  end

  // Lines of the next beat in this block, for the slots' beat selects
  assign next_active = send_active[4*send_next +: 4];

endmodule
