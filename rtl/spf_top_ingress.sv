module spf_top_ingress
  import spf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   acc_valid,
  input  logic [63:0]            acc_data,
  output logic                   acc_ready,
  input  logic                   fb_valid,
  output logic                   fb_ready,
  output logic [3:0]             ingress_valid,
  output logic [REGION_BITS-1:0] ingress_region,
  output logic [KEY_BITS-1:0]    ingress_key,
  output logic                   ingress_miss,
  output logic                   access_event,
  output logic                   feedback_event
);

  logic                   port_ready;
  logic                   port_valid;
  logic [63:0]            port_data;
  logic [REGION_BITS-1:0] port_region;
  logic [1:0]             port_bank;

  // port ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= 1'b1;
    end
  end

  assign acc_ready = port_ready;
  assign fb_ready = port_ready;

  // feedback taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feedback_event <= 1'b0;
    end else begin
      feedback_event <= fb_valid && port_ready;
    end
  end

  // access port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= acc_valid && port_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= acc_data;
  end

  assign access_event = port_valid;

  // bank hash and key
  assign port_region = port_data[63:29];
  assign port_bank = bank_of(port_region);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        ingress_valid[b] <= port_valid && port_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    ingress_region <= port_region;
    ingress_key <= {port_data[23:1], port_data[28:24]};
    ingress_miss <= port_data[0];
  end

endmodule
