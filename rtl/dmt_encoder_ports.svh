// Encoder top ports

  // compute clock
  input  logic                 clk,
  input  logic                 rst_n,

  // fabric clock
  input  logic                 fabric_clk,
  input  logic                 fabric_rst_n,

  // framer payload streams
  input  logic [32*LANES-1:0]  fr_pay_tdata,
  input  logic [LANES-1:0]     fr_pay_tvalid,
  input  logic [LANES-1:0]     fr_pay_tlast,
  input  logic [4*LANES-1:0]   fr_pay_tuser,
  output logic [LANES-1:0]     fr_pay_tready,

  // framer descriptor streams
  input  logic [32*LANES-1:0]  fr_desc_tdata,
  input  logic [LANES-1:0]     fr_desc_tvalid,
  input  logic [6*LANES-1:0]   fr_desc_tuser,
  input  logic [LANES-1:0]     fr_desc_tlast,
  output logic [LANES-1:0]     fr_desc_tready,

  // precoder bus
  output logic                 pc_valid,
  input  logic                 pc_ready,
  output logic [127:0]         pc_data,
  output logic [11:0]          pc_tone,
  output logic [15:0]          pc_line,
  output logic                 pc_last,

  // control port
  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,
  output logic                 irq,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
