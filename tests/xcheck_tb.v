// Four-state reset check
`timescale 1ns/1ps

module xcheck_tb;

  // DUT_MODULE and DUT_LANES come from the netlist under test
  localparam integer LANES = `DUT_LANES;

  reg clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg rst_n = 1'b0;
  reg fabric_rst_n = 1'b0;
  reg [32*LANES-1:0] fr_pay_tdata = {32*LANES{1'b0}};
  reg [LANES-1:0] fr_pay_tvalid = {LANES{1'b0}};
  reg [LANES-1:0] fr_pay_tlast = {LANES{1'b0}};
  reg [4*LANES-1:0] fr_pay_tuser = {4*LANES{1'b0}};
  reg [32*LANES-1:0] fr_desc_tdata = {32*LANES{1'b0}};
  reg [LANES-1:0] fr_desc_tvalid = {LANES{1'b0}};
  reg [6*LANES-1:0] fr_desc_tuser = {6*LANES{1'b0}};
  reg [LANES-1:0] fr_desc_tlast = {LANES{1'b0}};
  reg pc_ready = 1'b1;
  reg [11:0] s_axil_awaddr = 12'h000;
  reg s_axil_awvalid = 1'b0;
  reg [31:0] s_axil_wdata = 32'h0;
  reg [3:0] s_axil_wstrb = 4'hf;
  reg s_axil_wvalid = 1'b0;
  reg s_axil_bready = 1'b1;
  reg [11:0] s_axil_araddr = 12'h000;
  reg s_axil_arvalid = 1'b0;
  reg s_axil_rready = 1'b1;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [7:0] scan_in = 8'h00;

  wire [LANES-1:0] fr_pay_tready;
  wire [LANES-1:0] fr_desc_tready;
  wire pc_valid;
  wire [127:0] pc_data;
  wire [11:0] pc_tone;
  wire [15:0] pc_line;
  wire pc_last;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire irq;
  wire [7:0] scan_out;

  `DUT_MODULE dut (
    .clk(clk), .rst_n(rst_n), .fabric_clk(fabric_clk), .fabric_rst_n(fabric_rst_n),
    .fr_pay_tdata(fr_pay_tdata), .fr_pay_tvalid(fr_pay_tvalid), .fr_pay_tlast(fr_pay_tlast),
    .fr_pay_tuser(fr_pay_tuser), .fr_pay_tready(fr_pay_tready),
    .fr_desc_tdata(fr_desc_tdata), .fr_desc_tvalid(fr_desc_tvalid), .fr_desc_tuser(fr_desc_tuser),
    .fr_desc_tlast(fr_desc_tlast), .fr_desc_tready(fr_desc_tready),
    .pc_valid(pc_valid), .pc_ready(pc_ready), .pc_data(pc_data), .pc_tone(pc_tone),
    .pc_line(pc_line), .pc_last(pc_last),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(s_axil_wstrb), .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready), .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready), .s_axil_araddr(s_axil_araddr), .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready), .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready), .irq(irq),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #3.571 clk = ~clk;

  // rise with every other clk rise
  initial begin
    #3.571;
    forever begin
      fabric_clk = 1'b1;
      #7.142;
      fabric_clk = 1'b0;
      #7.142;
    end
  end

  // Leave out scan_out: once the chains are stitched it shows the last data
  // register of each chain, which has no reset and is known only after a shift.
  wire [2*LANES+7:0] control = {fr_pay_tready, fr_desc_tready, pc_valid, s_axil_awready,
                                s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                                irq};

  integer cycle;
  integer unknown;

  initial begin
    unknown = 0;
    $display("xcheck: resets held for 8 cycles");
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("xcheck: resets released, watching control outputs for 200 cycles");
    repeat (4) @(posedge clk);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) $display("xcheck: unknown control output at cycle %0d: %b", cycle, control);
      end
    end
    if (unknown == 0) begin
      $display("xcheck: 1 passed, 0 failed");
      $finish;
    end
    $display("xcheck: 0 passed, 1 failed (%0d cycles with an unknown control output)", unknown);
    $fatal(1);
  end

endmodule
