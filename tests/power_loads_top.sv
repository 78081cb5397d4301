// Activity recording top for power

module power_loads_top;

  dmt_encoder_tb bench ();

  // Record the netlist's cell pins from the first offered traffic to the end
  // of the run, so that reset and bring-up are left out of the average.
  string activity_file;
  string load;

  initial begin
    int lanes;
    int wanted;
    int count [];
    string names;

    if (!$value$plusargs("activity=%s", activity_file)) begin
      $display("power_loads: no +activity=FILE given");
      $finish;
    end
    void'($value$plusargs("test=%s", load));
    wait (bench.traffic_start != 0);

    // Hold the load to its lines in showtime, lane by lane of the netlist:
    // none at idle, one per lane at quarter load, all four at full load.
    lanes = $bits(bench.dut.fr_desc_tvalid);
    if ($bits(bench.fr_desc_tvalid) != lanes) begin
      $display("power_loads: FAIL the bench drives %0d lanes, the netlist has %0d", $bits(bench.fr_desc_tvalid), lanes);
      $fatal(1);
    end
    case (load)
      "idle": wanted = 0;
      "quarter": wanted = 1;
      default: wanted = 4;
    endcase
    count = new[lanes];
    names = "none";
    for (int lane = 0; lane < lanes; lane++) begin
      count[lane] = 0;
      for (int line = 4 * lane; line < 4 * lane + 4; line++)
        if (bench.applied_setting.enable && bench.applied_setting.lane_mode[lane] && bench.applied_setting.showtime[line]) begin
          count[lane]++;
          names = names == "none" ? $sformatf("%0d", line) : $sformatf("%s, %0d", names, line);
        end
    end
    $display("power_loads: %s on %0d lanes, lines in showtime: %s", load, lanes, names);
    for (int lane = 0; lane < lanes; lane++)
      if (count[lane] != wanted) begin
        $display("power_loads: FAIL %s: lane %0d has %0d lines in showtime, not %0d", load, lane, count[lane], wanted);
        $fatal(1);
      end

    $display("power_loads: recording activity from %0d ps into %s", longint'($realtime / 1ps), activity_file);
    $dumpfile(activity_file);
    $dumpvars(2, bench.dut);
  end

endmodule
