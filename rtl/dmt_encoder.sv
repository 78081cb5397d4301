// 16-line encoder top

// The 160 MHz grade is built with DMT_GRADE_MHZ set to 160. Every unit
// keeps its 140 MHz logic unless a grade parameter below asks otherwise.
`ifndef DMT_GRADE_MHZ
`define DMT_GRADE_MHZ 140
`endif

module dmt_encoder #(
  parameter int          LANES          = 4,
  parameter int          GRADE_MHZ      = `DMT_GRADE_MHZ,
  parameter logic [31:0] IDENTIFICATION = 32'h444D_5445,
  parameter logic [15:0] RELEASE        = (GRADE_MHZ == 160) ? 16'h0185 : 16'h0107
) (
`include "dmt_encoder_ports.svh"
);

`include "dmt_encoder_body.svh"

endmodule
