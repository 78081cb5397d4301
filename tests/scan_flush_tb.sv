// Scan chain flush testbench
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40ns;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Shift mode: resets released, scan enable and the reset bypass held on,
  // every functional input held low. DUT_MODULE names the part's top.
  `DUT_MODULE dut (
    .clk(clk), .rst_n(1'b1), .fabric_clk(fabric_clk), .fabric_rst_n(1'b1),
    .fr_pay_tdata('0), .fr_pay_tvalid('0), .fr_pay_tlast('0), .fr_pay_tuser('0), .fr_pay_tready(),
    .fr_desc_tdata('0), .fr_desc_tvalid('0), .fr_desc_tuser('0), .fr_desc_tlast('0), .fr_desc_tready(),
    .pc_valid(), .pc_ready(1'b0), .pc_data(), .pc_tone(), .pc_line(), .pc_last(),
    .s_axil_awaddr(12'h000), .s_axil_awvalid(1'b0), .s_axil_awready(),
    .s_axil_wdata(32'h0), .s_axil_wstrb(4'h0), .s_axil_wvalid(1'b0), .s_axil_wready(),
    .s_axil_bresp(), .s_axil_bvalid(), .s_axil_bready(1'b0),
    .s_axil_araddr(12'h000), .s_axil_arvalid(1'b0), .s_axil_arready(),
    .s_axil_rdata(), .s_axil_rresp(), .s_axil_rvalid(), .s_axil_rready(1'b0),
    .irq(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int emerged [CHAINS];
  int cycles;
  int longest;

  // Each chain shifts in zeros for its own length, then a single one, zeros
  // again for its length, then pseudo-random bits. The zeros clear whatever
  // the registers held, so the one comes out after exactly the chain's
  // length and marks it.
  function automatic bit next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    logic [31:0] state;
    int failed;

    // read the traced chains
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, length[c]) || length[c] < 1) begin
        $display("scan_flush: FAIL no length for chain %0d", c);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", c);
      value = 0;
      void'($value$plusargs(name, value));
      invert[c] = value != 0;
      if (length[c] > longest)
        longest = length[c];
    end
    cycles = 3 * longest + 16;

    // build the patterns
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e3779b9 ^ (c * 32'h01000193);
      for (int t = 0; t < cycles; t++) begin
        if (t < 2 * length[c])
          pattern[c].push_back(t == length[c]);
        else
          pattern[c].push_back(next_random(state));
      end
      errors[c] = 0;
      emerged[c] = -1;
    end

    // shift and compare every bit that has passed a whole chain
    $display("scan_flush: shifting %0d cycles at %0.1f ns on clk and fabric_clk", cycles, PERIOD);
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          bit expected;
          bit seen;
          expected = pattern[c][t - length[c]] ^ invert[c];
          seen = scan_out[c];
          if (seen != expected) begin
            if (errors[c] < 5)
              $display("scan_flush: chain %0d cycle %0d: scan_out %0b, expected %0b", c, t, seen, expected);
            errors[c]++;
          end
          if (emerged[c] < 0 && (seen ^ invert[c]))
            emerged[c] = t - length[c];
        end
        scan_in[c] = pattern[c][t];
      end
      #(PERIOD / 4);
      clk = 1'b1;
      fabric_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      fabric_clk = 1'b0;
      #(PERIOD / 4);
    end

    // report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int checked;
      checked = cycles - length[c];
      if (emerged[c] != length[c] && errors[c] == 0)
        errors[c]++;
      $display("scan_flush: chain %0d: %0d registers, %0d bits checked, %0d wrong, walking one out after %0d cycles",
               c, length[c], checked, errors[c], emerged[c]);
      if (errors[c] != 0)
        failed++;
    end
    if (failed == 0)
      $display("scan_flush: all %0d chains shift correctly", CHAINS);
    else
      $display("scan_flush: FAIL %0d of %0d chains shift wrongly", failed, CHAINS);
    $finish;
  end

endmodule
