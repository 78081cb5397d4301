// Reference model known-answer test

module model_kat;
  import dmt_model_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input longint got, input longint expected);
    if (got == expected) begin
      passed++;
      $display("PASS %s = %0d", name, got);
    end else begin
      failed++;
      $display("FAIL %s = %0d, expected %0d", name, got, expected);
    end
  endfunction

  function automatic void check_point(input string name, input int b, input int label, input int x, input int y);
    point_t point;
    point = map_point(b, 15'(label));
    check($sformatf("%s b=%0d label=%0d X", name, b, label), longint'(point.x), longint'(x));
    check($sformatf("%s b=%0d label=%0d Y", name, b, label), longint'(point.y), longint'(y));
  endfunction

  // Expected sample for gain 1.0, where each coordinate is the point times 32
  function automatic logic [31:0] unit_sample(input int x, input int y);
    return {16'(x * 32), 16'(y * 32)};
  endfunction

  initial begin
    line_context_t line;
    logic [3:0] state;
    logic [1:0] tail;
    logic [31:0] sample;
    logic [511:0] tone_samples;
    logic [127:0] data;
    logic [63:0] order_word;
    payload_buffer_t buffer;
    point_t point;
    int distinct;
    bit coset_ok;
    bit zeroed;

    // Check b = 2 square map (ITU-T G.993.2, 10.3.3)
    $display("model_kat: constellation points");
    check_point("square", 2, 0, 1, 1);
    check_point("square", 2, 1, 1, -1);
    check_point("square", 2, 2, -1, 1);
    check_point("square", 2, 3, -1, -1);

    // Check b = 3 special map
    check_point("eight", 3, 0, 1, 1);
    check_point("eight", 3, 1, 1, -1);
    check_point("eight", 3, 2, -1, 1);
    check_point("eight", 3, 3, -1, -1);
    check_point("eight", 3, 4, -3, 1);
    check_point("eight", 3, 5, 1, 3);
    check_point("eight", 3, 6, -1, -3);
    check_point("eight", 3, 7, 3, -1);

    // Check b = 4 square map
    check_point("square", 4, 0, 1, 1);
    check_point("square", 4, 3, 3, 3);
    check_point("square", 4, 5, 1, -1);
    check_point("square", 4, 8, -3, 1);
    check_point("square", 4, 12, -3, -3);
    check_point("square", 4, 15, -1, -1);

    // Check b = 5 cross map, inner square and every arm
    check_point("cross", 5, 0, 1, 1);
    check_point("cross", 5, 3, 3, 3);
    check_point("cross", 5, 7, 3, -1);
    check_point("cross", 5, 15, -1, -1);
    check_point("cross", 5, 16, 5, 1);
    check_point("cross", 5, 19, -5, 3);
    check_point("cross", 5, 21, 1, -5);
    check_point("cross", 5, 22, 3, 5);
    check_point("cross", 5, 25, -3, -5);
    check_point("cross", 5, 29, 5, -1);
    check_point("cross", 5, 30, -5, -3);

    // Check b = 7 corner and arm points
    check_point("cross", 7, 15, 7, 7);
    check_point("cross", 7, 71, 11, 7);
    check_point("cross", 7, 73, -11, 3);
    check_point("cross", 7, 91, 7, 11);
    check_point("cross", 7, 127, -9, -1);

    // Check b = 15 corner and the largest arm points
    check_point("cross", 15, 4095, 127, 127);
    check_point("cross", 15, 17407, 191, 63);
    check_point("cross", 15, 31744, -191, -63);

    // Check every map is one to one and keeps the 2D coset of v1 v0
    $display("model_kat: constellation structure");
    for (int b = 2; b <= 15; b++) begin
      bit seen [int];
      seen.delete();
      distinct = 0;
      coset_ok = 1;
      for (int label = 0; label < (1 << b); label++) begin
        point = map_point(b, 15'(label));
        if (!seen.exists({16'(point.x), 16'(point.y)})) begin
          seen[{16'(point.x), 16'(point.y)}] = 1;
          distinct++;
        end
        if (((int'(point.x) & 3) != (label[1] ? 3 : 1)) || ((int'(point.y) & 3) != (label[0] ? 3 : 1)))
          coset_ok = 0;
      end
      check($sformatf("distinct points b=%0d", b), distinct, 1 << b);
      check($sformatf("coset from v1 v0 b=%0d", b), coset_ok, 1);
    end

    // Check bit conversion (ITU-T G.993.2, 10.3.2), result {v1, v0, w1, w0}
    $display("model_kat: bit conversion");
    check("convert u=0001", bit_conversion(4'b0001), 4'b0010);
    check("convert u=0010", bit_conversion(4'b0010), 4'b1010);
    check("convert u=0100", bit_conversion(4'b0100), 4'b0011);
    check("convert u=1000", bit_conversion(4'b1000), 4'b1111);
    check("convert u=1111", bit_conversion(4'b1111), 4'b0100);

    // Check state transitions
    $display("model_kat: trellis transitions");
    check("state 0 u2u1=00", trellis_next(4'd0, 1'b0, 1'b0), 0);
    check("state 0 u2u1=01", trellis_next(4'd0, 1'b1, 1'b0), 1);
    check("state 0 u2u1=10", trellis_next(4'd0, 1'b0, 1'b1), 2);
    check("state 0 u2u1=11", trellis_next(4'd0, 1'b1, 1'b1), 3);
    check("state 1 u2u1=00", trellis_next(4'd1, 1'b0, 1'b0), 4);
    check("state 2 u2u1=00", trellis_next(4'd2, 1'b0, 1'b0), 9);
    check("state 15 u2u1=00", trellis_next(4'd15, 1'b0, 1'b0), 14);

    // Check termination from state 15, then from every state
    $display("model_kat: trellis termination");
    tail = termination_bits(4'd15);
    check("termination u2u1 at state 15", tail, 2'b10);
    state = trellis_next(4'd15, tail[0], tail[1]);
    check("state after first terminating symbol", state, 12);
    tail = termination_bits(state);
    check("termination u2u1 at state 12", tail, 2'b11);
    state = trellis_next(state, tail[0], tail[1]);
    check("state after second terminating symbol", state, 0);
    zeroed = 1;
    for (int start = 0; start < 16; start++) begin
      state = 4'(start);
      for (int step = 0; step < 2; step++) begin
        tail = termination_bits(state);
        state = trellis_next(state, tail[0], tail[1]);
      end
      if (state != 0)
        zeroed = 0;
    end
    check("every state terminates to zero", zeroed, 1);

    // Check payload bit order, least significant bit first
    $display("model_kat: payload order");
    payload_clear(buffer);
    payload_push(buffer, 32'hA5C3_0F96);
    check("take 3", payload_take(buffer, 3), 3'b110);
    check("take 5", payload_take(buffer, 5), 5'b10010);
    payload_push(buffer, 32'h0000_0001);
    check("take 16", payload_take(buffer, 16), 16'hC30F);
    check("take 16 across words", payload_take(buffer, 16), 16'h01A5);
    check("bits left", buffer.count, 24);

    // Check bit counts per tone
    $display("model_kat: bits per tone");
    reset_line(line);
    check("first tone b=6", bits_needed(line, 6, 0), 7);
    check("first terminating tone b=6", bits_needed(line, 6, 1), 5);
    check("zero-bit tone", bits_needed(line, 0, 0), 0);
    check("one-bit tone", bits_needed(line, 1, 0), 0);
    line.second_tone = 1'b1;
    check("second tone b=6", bits_needed(line, 6, 0), 4);
    check("second terminating tone b=6", bits_needed(line, 6, 1), 4);

    // Encode two pairs of b = 2 tones through the trellis
    $display("model_kat: tone encoding");
    reset_line(line);
    sample = encode_tone(line, 2, 12'd1024, 1'b0, 16'b001);
    check("pair 1 first sample", sample, unit_sample(-1, 1));
    check("pair 1 state", line.state, 1);
    sample = encode_tone(line, 0, 12'd1024, 1'b0, 16'h0);
    check("zero-bit tone sample", sample, 0);
    check("zero-bit tone keeps pair open", line.second_tone, 1);
    sample = encode_tone(line, 2, 12'd1024, 1'b0, 16'h0);
    check("pair 1 second sample", sample, unit_sample(-1, 1));
    sample = encode_tone(line, 2, 12'd1024, 1'b0, 16'b000);
    check("pair 2 first sample", sample, unit_sample(1, 1));
    check("pair 2 state", line.state, 4);
    sample = encode_tone(line, 2, 12'd1024, 1'b0, 16'h0);
    check("pair 2 second sample u0=1", sample, unit_sample(-1, 1));

    // Open a third pair so that termination needs both 4D symbols
    sample = encode_tone(line, 2, 12'd1024, 1'b0, 16'b001);
    check("pair 3 first sample", sample, unit_sample(-1, 1));
    check("pair 3 state", line.state, 3);
    sample = encode_tone(line, 2, 12'd1024, 1'b0, 16'h0);
    check("pair 3 second sample", sample, unit_sample(-1, 1));

    // Terminate from state 3, u2u1 = 01 and then 11 from state 12
    $display("model_kat: terminating pairs");
    check("terminating first tone bits b=4", bits_needed(line, 4, 1), 3);
    sample = encode_tone(line, 4, 12'd1024, 1'b1, 16'b101);
    check("terminating first sample", sample, unit_sample(-3, 3));
    check("state after first terminating pair", line.state, 12);
    sample = encode_tone(line, 3, 12'd1024, 1'b1, 16'b1);
    check("terminating second sample", sample, unit_sample(3, -1));
    sample = encode_tone(line, 2, 12'd1024, 1'b1, 16'b0);
    check("second terminating first sample", sample, unit_sample(-1, 1));
    check("state after second terminating pair", line.state, 0);
    sample = encode_tone(line, 2, 12'd1024, 1'b1, 16'b0);
    check("second terminating second sample", sample, unit_sample(1, -1));

    // Check bit counts of lone tones, and that a lone tone ignores an open pair
    $display("model_kat: lone tones");
    reset_line(line);
    check("lone tone bits b=2", bits_needed(line, 2, 0, 1), 1);
    check("lone tone bits b=3", bits_needed(line, 3, 0, 1), 2);
    check("lone tone bits b=4", bits_needed(line, 4, 0, 1), 3);
    check("lone tone bits b=15", bits_needed(line, 15, 0, 1), 14);
    check("lone terminating bits b=2", bits_needed(line, 2, 1, 1), 0);
    check("lone terminating bits b=3", bits_needed(line, 3, 1, 1), 0);
    check("lone terminating bits b=15", bits_needed(line, 15, 1, 1), 12);
    check("lone zero-bit tone bits", bits_needed(line, 0, 0, 1), 0);
    line.second_tone = 1'b1;
    check("lone tone bits b=6 with a pair open", bits_needed(line, 6, 0, 1), 5);

    // Encode lone tones. Bits above the tone's count are set in the payload
    // and must not be used. From state 5, u = 0001 with u0 = 1 gives w = 00.
    reset_line(line);
    line.state = 4'd5;
    sample = encode_tone(line, 2, 12'd1024, 1'b0, 16'hFFFF, 1'b1);
    check("lone b=2 sample", sample, unit_sample(1, 1));
    check("lone b=2 state", line.state, 7);
    check("lone b=2 closes the pair", line.second_tone, 0);

    // State 6, u = 0110, w = 101
    line.state = 4'd6;
    sample = encode_tone(line, 3, 12'd1024, 1'b0, 16'b111, 1'b1);
    check("lone b=3 sample", sample, unit_sample(1, 3));
    check("lone b=3 state", line.state, 8);

    // State 9, u = 1101 with u1 = 0, w = 1110
    line.state = 4'd9;
    sample = encode_tone(line, 4, 12'd1024, 1'b0, 16'hFFF6, 1'b1);
    check("lone b=4 sample", sample, unit_sample(-1, -3));
    check("lone b=4 state", line.state, 7);

    // State 3, u1..u14 = 0x3A6D, w = 111 0100 1101 1011, cross arm point
    line.state = 4'd3;
    sample = encode_tone(line, 15, 12'd1024, 1'b0, 16'hFA6D, 1'b1);
    check("lone b=15 sample", sample, unit_sample(151, -37));
    check("lone b=15 state", line.state, 12);

    // A lone tone after a first tone abandons the open pair
    reset_line(line);
    sample = encode_tone(line, 2, 12'd1024, 1'b0, 16'b001);
    check("first tone before a lone tone", line.second_tone, 1);
    line.state = 4'd5;
    sample = encode_tone(line, 2, 12'd1024, 1'b0, 16'h0001, 1'b1);
    check("lone b=2 after an open pair sample", sample, unit_sample(1, 1));
    check("lone b=2 after an open pair state", line.state, 7);
    check("lone b=2 after an open pair closes it", line.second_tone, 0);

    // Terminating lone tone of 3 bits from state 14: u2u1 = 10, w = 111.
    // A terminating pair from state 8 (u = 0010, v = 10, w = 10) then takes
    // the state to zero.
    reset_line(line);
    line.state = 4'd14;
    sample = encode_tone(line, 3, 12'd1024, 1'b1, 16'hFFFF, 1'b1);
    check("lone terminating b=3 sample", sample, unit_sample(3, -1));
    check("lone terminating b=3 state", line.state, 8);
    sample = encode_tone(line, 2, 12'd1024, 1'b1, 16'b0);
    check("terminating pair after a lone tone first sample", sample, unit_sample(-1, 1));
    check("state after a lone and a terminating pair", line.state, 0);
    sample = encode_tone(line, 2, 12'd1024, 1'b1, 16'b0);
    check("terminating pair after a lone tone second sample", sample, unit_sample(-1, 1));

    // Terminating lone tone of 15 bits from state 7: u2u1 = 11, u3..u14 =
    // 0x356, w = 001 1010 1011 0111
    line.state = 4'd7;
    sample = encode_tone(line, 15, 12'd1024, 1'b1, 16'hF356, 1'b1);
    check("lone terminating b=15 sample", sample, unit_sample(123, -113));
    check("lone terminating b=15 state", line.state, 12);

    // Check the restart symbol of a lane, modulo 16
    $display("model_kat: restart symbol");
    check("payload 1 ahead", later_symbol(4'd5, 4'd4), 5);
    check("payload 7 ahead across the wrap", later_symbol(4'd2, 4'd11), 2);
    check("payload 8 ahead", later_symbol(4'd12, 4'd4), 4);
    check("payload behind", later_symbol(4'd14, 4'd1), 1);
    check("same symbol", later_symbol(4'd9, 4'd9), 9);

    // Check rounding ties away from zero and saturation
    $display("model_kat: gain scaling");
    check("1 x 16/1024 tie", scale_component(1, 12'd16), 1);
    check("-1 x 16/1024 tie", scale_component(-1, 12'd16), -1);
    check("3 x 48/1024 tie", scale_component(3, 12'd48), 5);
    check("-3 x 48/1024 tie", scale_component(-3, 12'd48), -5);
    check("1 x 15/1024 below half", scale_component(1, 12'd15), 0);
    check("-1 x 15/1024 below half", scale_component(-1, 12'd15), 0);
    check("-1 x 17/1024 above half", scale_component(-1, 12'd17), -1);
    check("191 x 4095/1024", scale_component(191, 12'd4095), 24442);
    check("-191 x 4095/1024", scale_component(-191, 12'd4095), -24442);
    check("1025 x 4095/1024 saturates", scale_component(1025, 12'd4095), 32767);
    check("-1025 x 4095/1024 saturates", scale_component(-1025, 12'd4095), -32768);

    // Check bank address and beat assembly
    $display("model_kat: bank and read order");
    check("bank address", bank_address(1'b1, 12'd37, 4'd14), 8'b1_00101_10);
    check("order group", order_group(12'd3487), 54);
    order_word = 64'h0123_4567_89AB_CDEF;
    check("position 0", order_line(order_word, 0), 15);
    check("position 15", order_line(order_word, 15), 0);
    check("beat 1 lines", beat_lines(order_word, 1), 16'h89AB);
    for (int l = 0; l < 16; l++)
      tone_samples[32 * l +: 32] = {16'(l), 16'(-l)};
    data = beat_data(tone_samples, 16'hFFFF & ~16'h0200, order_word, 1);
    check("beat 1 sample 0 line 11", data[31:0], {16'd11, 16'(-11)});
    check("beat 1 sample 2 line 9 off", data[95:64], 0);
    check("beat 1 sample 3 line 8", data[127:96], {16'd8, 16'(-8)});

    // Check a part of 12 lines: three beats, and lines 12 to 15 sent as zero
    check("beats of 16 lines", tone_beats(16), 4);
    check("beats of 12 lines", tone_beats(12), 3);
    data = beat_data(tone_samples, 16'hFFFF, order_word, 0, 12);
    check("12 lines beat 0 sample 0 line 15", data[31:0], 0);
    check("12 lines beat 0 sample 3 line 12", data[127:96], 0);
    data = beat_data(tone_samples, 16'hFFFF, order_word, 1, 12);
    check("12 lines beat 1 sample 0 line 11", data[31:0], {16'd11, 16'(-11)});
    order_word = 64'h7B20_EA98_F654_3D1C;
    data = beat_data(tone_samples, 16'hFFFF, order_word, 0, 12);
    check("12 lines position 1 line 1", data[63:32], {16'd1, 16'(-1)});
    check("12 lines position 2 line 13", data[95:64], 0);
    data = beat_data(tone_samples, 16'hFFFF, order_word, 0);
    check("16 lines position 2 line 13", data[95:64], {16'd13, 16'(-13)});

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model_kat: %0d checks failed", failed);
    $finish;
  end

endmodule
