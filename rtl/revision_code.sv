// Revision code

// Every bit has its own tie-high and tie-low cell side by side, and the bit
// takes the one that VALUE names. The other stays in place unconnected, so a
// later revision can move a bit by Metal1 and Via1 alone. Library cells also
// keep synthesis from folding the value into the read multiplexer.
module revision_code #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] value
);

  for (genvar position = 0; position < 16; position++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign value[position] = VALUE[position] ? high : low;
  end

endmodule
