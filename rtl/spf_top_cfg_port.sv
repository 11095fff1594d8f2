module spf_top_cfg_port (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [13:0] cfg_word,
  input  logic [7:0]  cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request_level,
  output logic        request_we,
  output logic [13:0] request_word,
  output logic [7:0]  request_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_data
);

  logic       ack_sync;
  logic [1:0] settle_count;
  logic       port_open;
  logic       request_start;
  logic       request_end;
  logic       capture;
  logic       request_clk;
  logic       rdata_clk;

  // acknowledge from the core
  spf_sync u_ack_sync (
    .clk(cfg_clk),
    .d  (ack_level),
    .q  (ack_sync)
  );

  // settle before each request
  // the port opens four cycles after a reset or after the previous request level fell, and only
  // once the core acknowledge is low, so a late acknowledge cannot answer a new request
  always_ff @(posedge cfg_clk) begin
    if (!rst_n || request_level) begin
      settle_count <= '0;
      port_open <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 1'b1;
      end
      if (settle_count == 2'd3 && !ack_sync) begin
        port_open <= 1'b1;
      end
    end
  end

  // four-phase handshake
  assign request_start = port_open && cfg_req && !request_level && !cfg_ack;
  assign request_end = request_level && cfg_ack && !cfg_req;
  assign capture = request_level && ack_sync && !cfg_ack;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (request_start) begin
        request_level <= 1'b1;
      end else if (request_end) begin
        request_level <= 1'b0;
      end
      if (!ack_sync && !request_level) begin
        cfg_ack <= 1'b0;
      end else if (capture) begin
        cfg_ack <= 1'b1;
      end
    end
  end

  // request fields, held for the core
  spf_clock_gate u_request_gate (
    .clk      (cfg_clk),
    .enable   (request_start),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we <= cfg_we;
    request_word <= cfg_word;
    request_wdata <= cfg_wdata;
  end

  // read data
  spf_clock_gate u_rdata_gate (
    .clk      (cfg_clk),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= read_data;
  end

endmodule
