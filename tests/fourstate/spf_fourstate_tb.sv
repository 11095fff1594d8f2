`timescale 1ns/1ps

module spf_fourstate_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic acc_valid = 1'b0;
  logic [63:0] acc_data = '0;
  logic acc_ready;
  logic pf_valid;
  logic [47:0] pf_data;
  logic pf_ready = 1'b1;
  logic fb_valid = 1'b0;
  logic fb_used = 1'b0;
  logic [47:0] fb_data = '0;
  logic fb_ready;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [23:0] scan_out;

  spf_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .acc_valid(acc_valid),
    .acc_ready(acc_ready),
    .acc_data (acc_data),
    .pf_valid (pf_valid),
    .pf_ready (pf_ready),
    .pf_data  (pf_data),
    .fb_valid (fb_valid),
    .fb_ready (fb_ready),
    .fb_used  (fb_used),
    .fb_data  (fb_data),
    .cfg_clk  (cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req  (cfg_req),
    .cfg_ack  (cfg_ack),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .scan_in  (24'b0),
    .scan_out (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.005 cfg_clk = ~cfg_clk;
  end

  int errors = 0;
  bit checking = 1'b0;
  bit hold_reset = 1'b0;

  // control outputs after reset
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(acc_ready) || $isunknown(fb_ready) || $isunknown(pf_valid)
          || $isunknown(scan_out)) begin
        errors++;
        if (errors <= 5)
          $display("FOURSTATE FAIL at %0t: acc_ready=%b fb_ready=%b pf_valid=%b scan_out=%h",
                   $time, acc_ready, fb_ready, pf_valid, scan_out);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking && $isunknown(cfg_ack)) begin
      errors++;
      if (errors <= 5)
        $display("FOURSTATE FAIL at %0t: cfg_ack=%b", $time, cfg_ack);
    end
  end

  task automatic send(input logic [34:0] region, input logic [4:0] offset, input logic [22:0] pc);
    @(negedge clk);
    acc_valid = 1'b1;
    acc_data = {region, offset, pc, 1'b1};
    @(negedge clk);
    acc_valid = 1'b0;
  endtask

  task automatic register_read(input logic [15:0] address);
    @(negedge cfg_clk);
    cfg_addr = address;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    repeat (40) begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1)
        break;
    end
    cfg_req = 1'b0;
    repeat (10)
      @(negedge cfg_clk);
  endtask

  initial begin
    hold_reset = $test$plusargs("no_reset");
    if (hold_reset) begin
      rst_n = 1'bx;
      cfg_rst_n = 1'bx;
    end
    repeat (12)
      @(negedge cfg_clk);
    if (!hold_reset) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    repeat (4)
      @(negedge cfg_clk);
    checking = 1'b1;

    // traffic through the walk and after it
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 24; i++)
        send({30'h1234_5678 + i, 5'd0}, 5'(i), 23'h2A5A5A);
      register_read(16'h0040);
      repeat (300)
        @(negedge clk);
    end
    for (int i = 0; i < 24; i++)
      send({30'h1234_5678 + i, 5'd0}, 5'(i), 23'h2A5A5A);
    repeat (200)
      @(negedge clk);

    if (errors == 0)
      $display("FOURSTATE PASS: no unknown control output after reset");
    else
      $display("FOURSTATE FAIL: %0d unknown control outputs after reset", errors);
    $finish;
  end

endmodule
