module four_state_reset_loops;

  // Each lane's shape parity flop is reset through a multiplexer on its own
  // output, with both data inputs low in reset. Icarus keeps such a flop
  // unknown through the reset, although the flop is cleared from either value.
  // Each flop is set to 1 in mid-reset, and must read 0 once reset is over.
  initial begin
    wait (four_state_tb.cycle == 5);
    @(negedge four_state_tb.clk);
    four_state_tb.dut.\g_lane[0].lane_unit.next_shape_reg .IQN = 1'b0;
    four_state_tb.dut.\g_lane[1].lane_unit.next_shape_reg .IQN = 1'b0;
    four_state_tb.dut.\g_lane[2].lane_unit.next_shape_reg .IQN = 1'b0;
  end

  initial begin
    wait (four_state_tb.cycle == four_state_tb.CHECK_FROM_CYCLE);
    @(negedge four_state_tb.clk);
    if (four_state_tb.dut.\g_lane[0].lane_unit.next_shape_reg .IQN !== 1'b1
        || four_state_tb.dut.\g_lane[1].lane_unit.next_shape_reg .IQN !== 1'b1
        || four_state_tb.dut.\g_lane[2].lane_unit.next_shape_reg .IQN !== 1'b1) begin
      $display("FOUR STATE FAIL: a shape parity flop is not cleared by reset");
      $finish;
    end
  end

endmodule
