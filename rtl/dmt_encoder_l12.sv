// 12-line encoder top

module dmt_encoder_l12 #(
  parameter int          LANES          = 3,
  parameter logic [31:0] IDENTIFICATION = 32'h444D_3132,
  parameter logic [15:0] RELEASE        = 16'h0104
) (
`include "dmt_encoder_ports.svh"
);

`include "dmt_encoder_body.svh"

endmodule
