`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 1200;
  parameter int FLOPS = 1;
  parameter int SNAPSHOTS = 32;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [FLOPS-1:0] state;

  // both shift clocks at 10 ns, in phase
  always #5 clk = ~clk;

  scan_dut u_dut (
    .clk      (clk),
    .cfg_clk  (clk),
    .rst_n    (rst_n),
    .cfg_rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // scan output of every flop, in the order of the chain definition
  scan_probe u_probe (
    .state(state)
  );

  // with the clock low, drive the next bit of every chain and record it beside what came out. the last cycles
  // also record every flop, so that each flop's place in its chain can be checked.
  initial begin
    int trace;
    string path;

    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "no +trace=FILE given");
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", path);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      $fwrite(trace, "%b %b", scan_in, scan_out);
      // bit by bit, since one display call takes at most 8192 bits
      if (cycle >= CYCLES - SNAPSHOTS) begin
        $fwrite(trace, " ");
        for (int flop = 0; flop < FLOPS; flop++) begin
          $fwrite(trace, "%b", state[flop]);
        end
      end
      $fwrite(trace, "\n");
      @(negedge clk);
    end

    $fclose(trace);
    $finish;
  end

endmodule
