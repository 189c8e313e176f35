// TpgModel.states_known(lane) checks the state entries of the lane asked for
// and of no other. Every lane's entries are made known except one entry of one
// lane at a time, and every lane is asked. tests/bench_pkg/run runs it in the
// four-state simulator and in Verilator.

module states_known_tb;

  import tpg_bench_pkg::*;

  TpgModel model;
  int errors;

  initial begin
    channel_state_t value;
    bit known;
    errors = 0;
    model = new();
    for (int unknown_lane = 0; unknown_lane < LANES; unknown_lane++) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int c = 0; c < CHANNELS; c++) begin
          // a second hypothesis per entry, to reach past the first
          value = '0;
          value.s1_known = 1'b1;
          value.s2_known = 1'b1;
          model.states[lane][c].delete();
          model.states[lane][c] = {model.states[lane][c], value};
          value.s2 = 16'd1;
          value.s2_known = !(lane == unknown_lane && c == 23 - unknown_lane);
          model.states[lane][c] = {model.states[lane][c], value};
        end
      for (int lane = 0; lane < LANES; lane++) begin
        known = model.states_known(lane);
        if (known != (lane != unknown_lane)) begin
          errors++;
          $display("BENCH FAIL: states_known(%0d) is %b with lane %0d channel %0d unknown", lane, known,
                   unknown_lane, 23 - unknown_lane);
        end
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
