// Control and status registers

module control_regs #(
  parameter int          LANES          = 4,
  parameter logic [31:0] IDENTIFICATION = 32'h0000_0000,
  parameter logic [15:0] RELEASE        = 16'h0000
) (
  // compute clock
  input  logic               clk,
  input  logic               rst_n,

  // fabric clock
  input  logic               fabric_clk,
  input  logic               fabric_rst_n,
  input  logic               scan_en,

  // control port
  input  logic [11:2]        s_axil_awaddr,
  input  logic               s_axil_awvalid,
  output logic               s_axil_awready,
  input  logic [31:0]        s_axil_wdata,
  input  logic               s_axil_wvalid,
  output logic               s_axil_wready,
  output logic [1:0]         s_axil_bresp,
  output logic               s_axil_bvalid,
  input  logic               s_axil_bready,
  input  logic [11:2]        s_axil_araddr,
  input  logic               s_axil_arvalid,
  output logic               s_axil_arready,
  output logic [31:0]        s_axil_rdata,
  output logic [1:0]         s_axil_rresp,
  output logic               s_axil_rvalid,
  input  logic               s_axil_rready,
  output logic               irq,

  // applied configuration
  output logic               cfg_enable,
  output logic [LANES-1:0]   cfg_lane_mode,
  output logic [15:0]        cfg_showtime,
  output logic [6:0]         cfg_target,
  output logic               cfg_valid,
  output logic               cfg_apply_toggle,

  // configuration in force
  input  logic               cfg_pending,
  input  logic               active_enable,
  input  logic [LANES-1:0]   active_lane_mode,
  input  logic [15:0]        active_showtime,

  // compute events
  input  logic [LANES-1:0]   lane_bits_error,
  input  logic [LANES-1:0]   lane_line_error,
  input  logic [LANES-1:0]   lane_count_error,
  input  logic               mismatch_error,
  input  logic               block_sent,
  input  logic               block_dropped,

  // order table window
  output logic               window_request,
  output logic               window_write,
  output logic               window_high,
  output logic [5:0]         window_group,
  output logic [31:0]        window_write_data,
  input  logic               window_done,
  input  logic [63:0]        order_word
);

  // word offsets
  localparam logic [9:0] OFFSET_ID             = 10'h000;
  localparam logic [9:0] OFFSET_ENABLE         = 10'h001;
  localparam logic [9:0] OFFSET_LANE_MODE      = 10'h002;
  localparam logic [9:0] OFFSET_SHOWTIME       = 10'h003;
  localparam logic [9:0] OFFSET_APPLY          = 10'h004;
  localparam logic [9:0] OFFSET_ACTIVE         = 10'h005;
  localparam logic [9:0] OFFSET_ERROR          = 10'h008;
  localparam logic [9:0] OFFSET_IRQ_ENABLE     = 10'h009;
  localparam logic [9:0] OFFSET_BLOCKS_SENT    = 10'h00C;
  localparam logic [9:0] OFFSET_BLOCKS_DROPPED = 10'h00D;
  localparam logic [9:0] OFFSET_REVISION       = 10'h00E;

  // Bits of lanes and lines that the part lacks are not stored and read 0
  localparam int          LINES         = 4 * LANES;
  localparam logic [3:0]  LANES_PRESENT = 4'((1 << LANES) - 1);
  localparam logic [13:0] FLAGS_PRESENT = {2'b11, LANES_PRESENT, LANES_PRESENT, LANES_PRESENT};

  logic              aw_full;
  logic              aw_take;
  logic              aw_clk;
  logic [9:0]        aw_address;
  logic              w_full;
  logic              w_take;
  logic              w_clk;
  logic [31:0]       w_data;
  logic              ar_full;
  logic              ar_take;
  logic              ar_clk;
  logic [9:0]        ar_address;
  logic              write_done;
  logic              read_done;

  logic              write_waiting;
  logic              write_go;
  logic              write_window;
  logic              write_wait;
  logic              write_respond;
  logic              write_error;
  logic              read_go;
  logic              read_window;
  logic              read_wait;
  logic              read_respond;
  logic              read_error;
  logic              window_start;
  logic              window_match;
  logic              window_clk;
  logic              compute_ready;

  logic              rdata_load;
  logic              rdata_clk;
  logic [31:0]       register_value;
  logic [31:0]       rdata_next;

  logic              enable_write;
  logic              lane_mode_write;
  logic              showtime_write;
  logic              apply_write;
  logic              error_write;
  logic              irq_enable_write;
  logic              enable_clk;
  logic              lane_mode_clk;
  logic              showtime_clk;
  logic              apply_clk;
  logic              clear_clk;
  logic              irq_enable_clk;
  logic              enable_stage;
  logic [LANES-1:0]  lane_mode_stage;
  logic [LINES-1:0]  showtime_stage;
  logic [13:0]       irq_enable;
  logic              replaced;

  logic [12:0]       clear_mask;
  logic              clear_toggle;
  logic              clear_seen;
  logic              clear_now;
  logic [12:0]       error_event;
  logic [12:0]       error_flags;
  logic              flags_update;
  logic              flags_clk;
  logic [31:0]       blocks_sent;
  logic [31:0]       blocks_dropped;
  logic              sent_clk;
  logic              dropped_clk;

  logic [15:0]       revision;
  logic [3:0]        active_lanes_field;
  logic [6:0]        target_field;

  // Note whether the compute domain is out of reset
  always_ff @(posedge fabric_clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_ready <= 1'b0;
    end else begin
      compute_ready <= 1'b1;
    end
  end

  // Channel handshakes
  assign aw_take    = s_axil_awvalid & s_axil_awready;
  assign w_take     = s_axil_wvalid & s_axil_wready;
  assign ar_take    = s_axil_arvalid & s_axil_arready;
  assign write_done = s_axil_bvalid & s_axil_bready;
  assign read_done  = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      ar_full        <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      aw_full        <= aw_take | (aw_full & ~write_done);
      w_full         <= w_take | (w_full & ~write_done);
      ar_full        <= ar_take | (ar_full & ~read_done);
      s_axil_awready <= ~(aw_take | (aw_full & ~write_done));
      s_axil_wready  <= ~(w_take | (w_full & ~write_done));
      s_axil_arready <= ~(ar_take | (ar_full & ~read_done));
    end
  end

  // Hold address and data
  clock_gate u_aw_gate (
    .clk       (fabric_clk),
    .enable    (aw_take | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      aw_address <= '0;
    end else begin
      aw_address <= s_axil_awaddr[11:2];
    end
  end

  clock_gate u_w_gate (
    .clk       (fabric_clk),
    .enable    (w_take | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      w_data <= '0;
    end else begin
      w_data <= s_axil_wdata;
    end
  end

  clock_gate u_ar_gate (
    .clk       (fabric_clk),
    .enable    (ar_take | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ar_address <= '0;
    end else begin
      ar_address <= s_axil_araddr[11:2];
    end
  end

  // Order the accesses, write first
  assign write_window  = (aw_address[9:7] == 3'b100);
  assign read_window   = (ar_address[9:7] == 3'b100);
  assign window_match  = (window_request == window_done);

  // Start nothing while a window access is outstanding. After a control
  // reset alone, an access begun before the reset may still be on its way
  // through the order table, and a new toggle would cancel it unseen.
  assign write_waiting = aw_full & w_full & ~s_axil_bvalid;
  assign write_go      = write_waiting & ~write_wait & ~read_wait & window_match;
  assign read_go       = ar_full & ~s_axil_rvalid & ~read_wait & ~write_waiting & window_match;

  // The compute reset resets both window toggles, so they match at once;
  // testing compute_ready first turns that into an error response.
  assign write_respond = (write_go & (~write_window | ~compute_ready)) | (write_wait & (~compute_ready | window_match));
  assign write_error   = write_window & ~compute_ready;
  assign read_respond  = (read_go & (~read_window | ~compute_ready)) | (read_wait & (~compute_ready | window_match));
  assign read_error    = read_window & ~compute_ready;
  assign window_start  = compute_ready & ((write_go & write_window) | (read_go & read_window));

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      write_wait    <= 1'b0;
      read_wait     <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= 2'b00;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= 2'b00;
    end else begin
      write_wait <= (write_go & write_window & compute_ready) | (write_wait & ~write_respond);
      read_wait  <= (read_go & read_window & compute_ready) | (read_wait & ~read_respond);

      if (write_respond) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= {write_error, 1'b0};
      end else if (write_done) begin
        s_axil_bvalid <= 1'b0;
      end

      if (read_respond) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= {read_error, 1'b0};
      end else if (read_done) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // Start a window access
  // The gate opens in reset only while both resets are asserted, because
  // window_request must not toggle in a control reset alone.
  clock_gate u_window_gate (
    .clk       (fabric_clk),
    .enable    (window_start | (~rst_n & ~fabric_rst_n)),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      window_write <= 1'b0;
      window_high  <= 1'b0;
      window_group <= '0;
    end else begin
      window_write <= write_go;
      window_high  <= write_go ? aw_address[0] : ar_address[0];
      window_group <= write_go ? aw_address[6:1] : ar_address[6:1];
    end
  end

  // The request toggle belongs to the compute reset, as does its partner
  // in the order table, so that a control reset alone leaves the pair in
  // step and an access already started still completes.
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_request <= 1'b0;
    end else begin
      window_request <= ~window_request;
    end
  end

  assign window_write_data = w_data;

  // Decode register writes
  assign enable_write     = write_go & (aw_address == OFFSET_ENABLE);
  assign lane_mode_write  = write_go & (aw_address == OFFSET_LANE_MODE);
  assign showtime_write   = write_go & (aw_address == OFFSET_SHOWTIME);
  assign apply_write      = write_go & (aw_address == OFFSET_APPLY) & w_data[0];
  assign error_write      = write_go & (aw_address == OFFSET_ERROR);
  assign irq_enable_write = write_go & (aw_address == OFFSET_IRQ_ENABLE);

  // Staging registers
  clock_gate u_enable_gate (
    .clk       (fabric_clk),
    .enable    (enable_write | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      enable_stage <= 1'b0;
    end else begin
      enable_stage <= w_data[0];
    end
  end

  clock_gate u_lane_mode_gate (
    .clk       (fabric_clk),
    .enable    (lane_mode_write | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_mode_clk)
  );

  always_ff @(posedge lane_mode_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      lane_mode_stage <= '0;
    end else begin
      lane_mode_stage <= w_data[LANES-1:0];
    end
  end

  clock_gate u_showtime_gate (
    .clk       (fabric_clk),
    .enable    (showtime_write | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (showtime_clk)
  );

  always_ff @(posedge showtime_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      showtime_stage <= '0;
    end else begin
      showtime_stage <= w_data[LINES-1:0];
    end
  end

  clock_gate u_irq_enable_gate (
    .clk       (fabric_clk),
    .enable    (irq_enable_write | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= w_data[13:0] & FLAGS_PRESENT;
    end
  end

  // Hand the staged configuration to the compute side
  // The gate opens in reset only while both resets are asserted. In one
  // reset alone it would toggle cfg_apply_toggle, set cfg_valid or
  // overwrite the applied copy that a control reset must leave intact.
  clock_gate u_apply_gate (
    .clk       (fabric_clk),
    .enable    (apply_write | (~rst_n & ~fabric_rst_n)),
    .scan_en   (scan_en),
    .gated_clk (apply_clk)
  );

  // The applied copy has no reset because it must outlive a control reset:
  // a compute reset that follows adopts it, qualified by cfg_valid.
  always_ff @(posedge apply_clk) begin
    cfg_enable    <= enable_stage;
    cfg_lane_mode <= lane_mode_stage;
    cfg_showtime  <= 16'(showtime_stage);
    cfg_target    <= w_data[14:8];
  end

  always_ff @(posedge apply_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= 1'b1;
    end
  end

  // Toggle on the compute reset, which the block tracker's copy shares
  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_apply_toggle <= 1'b0;
    end else begin
      cfg_apply_toggle <= ~cfg_apply_toggle;
    end
  end

  // Post a flag clear as a level and a toggle
  clock_gate u_clear_gate (
    .clk       (fabric_clk),
    .enable    (error_write | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      clear_mask   <= '0;
      clear_toggle <= 1'b0;
    end else begin
      clear_mask   <= w_data[12:0];
      clear_toggle <= ~clear_toggle;
    end
  end

  // Collect compute events into the ERROR layout
  always_comb begin
    error_event     = '0;
    error_event[12] = mismatch_error;
    for (int lane = 0; lane < LANES; lane++) begin
      error_event[lane]     = lane_bits_error[lane];
      error_event[4 + lane] = lane_line_error[lane];
      error_event[8 + lane] = lane_count_error[lane];
    end
  end

  // Sticky flags and block counters run on clk, so that a one-cycle event
  // is never missed, and belong to the control reset like every other
  // register. The fabric side reads them as levels and clears them in
  // exactly one clk cycle through the toggle.
  assign clear_now    = clear_toggle ^ clear_seen;
  assign flags_update = clear_now | (|error_event);

  always_ff @(posedge clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
    end
  end

  clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (flags_update | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      error_flags <= '0;
    end else if (clear_now) begin
      error_flags <= (error_flags & ~clear_mask) | error_event;
    end else begin
      error_flags <= error_flags | error_event;
    end
  end

  clock_gate u_sent_gate (
    .clk       (clk),
    .enable    (block_sent | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (sent_clk)
  );

  always_ff @(posedge sent_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      blocks_sent <= '0;
    end else begin
      blocks_sent <= blocks_sent + 32'd1;
    end
  end

  clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (block_dropped | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      blocks_dropped <= '0;
    end else begin
      blocks_dropped <= blocks_dropped + 32'd1;
    end
  end

  // Note an apply that replaces a pending configuration
  // The flag lives on fabric_clk because it is raised and cleared by
  // control-port writes alone, which are carried out one at a time.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      replaced <= 1'b0;
    end else if (apply_write & cfg_pending) begin
      replaced <= 1'b1;
    end else if (error_write & w_data[13]) begin
      replaced <= 1'b0;
    end
  end

  // Interrupt
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(error_flags & irq_enable[12:0]) | (replaced & irq_enable[13]);
    end
  end

  // Select read data
  revision_code #(
    .VALUE (RELEASE)
  ) u_revision (
    .value (revision)
  );

  always_comb begin
    active_lanes_field                = '0;
    active_lanes_field[LANES-1:0]     = active_lane_mode;
  end

  assign target_field = cfg_valid ? cfg_target : 7'd0;

  always_comb begin
    case (ar_address)
      OFFSET_ID:             register_value = IDENTIFICATION;
      OFFSET_ENABLE:         register_value = {31'd0, enable_stage};
      OFFSET_LANE_MODE:      register_value = {{(32 - LANES){1'b0}}, lane_mode_stage};
      OFFSET_SHOWTIME:       register_value = 32'(showtime_stage);
      OFFSET_APPLY:          register_value = {17'd0, target_field, 7'd0, cfg_pending};
      OFFSET_ACTIVE:         register_value = {active_showtime, 8'd0, active_lanes_field, 3'd0, active_enable};
      OFFSET_ERROR:          register_value = {18'd0, replaced, error_flags};
      OFFSET_IRQ_ENABLE:     register_value = {18'd0, irq_enable};
      OFFSET_BLOCKS_SENT:    register_value = blocks_sent;
      OFFSET_BLOCKS_DROPPED: register_value = blocks_dropped;
      OFFSET_REVISION:       register_value = {16'd0, revision};
      default:               register_value = 32'd0;
    endcase
  end

  always_comb begin
    if (read_window & ~compute_ready) begin
      rdata_next = 32'd0;
    end else if (read_window) begin
      rdata_next = window_high ? order_word[63:32] : order_word[31:0];
    end else begin
      rdata_next = register_value;
    end
  end

  assign rdata_load = read_respond;

  clock_gate u_rdata_gate (
    .clk       (fabric_clk),
    .enable    (rdata_load | ~fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= rdata_next;
    end
  end

endmodule
