module spf_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_rst_n,
  output logic sync_rst_n,
  output logic port_enable
);

  logic first_stage;
  logic second_stage;

  // asserted at once and released on the clock, so a reset of a single cycle still
  // clears the registers at the next edge; these two flops are the only ones with an
  // asynchronous clear and stay off the scan chains
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // the tester drives the reset pin directly in scan modes
  assign sync_rst_n = test_mode ? async_rst_n : second_stage;

  // ports close as soon as the reset pin falls, ahead of the first edge that clears the logic behind them. in test
  // modes they follow their registers alone, so that no path runs from the reset pin to an output there.
  assign port_enable = test_mode || second_stage;

endmodule
