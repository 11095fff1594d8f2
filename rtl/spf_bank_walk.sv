module spf_bank_walk
  import spf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                active,
  output logic [ROW_BITS-1:0] row
);

  logic walk_clk;

  spf_clock_gate u_gate (
    .clk      (clk),
    .enable   (active || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      row <= '0;
    end else begin
      row <= row + ROW_BITS'(1);
      if (&row) begin
        active <= 1'b0;
      end
    end
  end

endmodule
