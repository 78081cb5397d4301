// 16-line encoder top

module dmt_encoder #(
  parameter int          LANES          = 4,
  parameter logic [31:0] IDENTIFICATION = 32'h444D_5445,
  parameter logic [15:0] RELEASE        = 16'h0103
) (
`include "dmt_encoder_ports.svh"
);

`include "dmt_encoder_body.svh"

endmodule
