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
  input  logic                   fb_used,
  input  logic [47:0]            fb_data,
  output logic [3:0]             ingress_valid,
  output logic [REGION_BITS-1:0] ingress_region,
  output logic [KEY_BITS-1:0]    ingress_key,
  output logic                   ingress_miss,
  output logic                   record_valid,
  output logic                   record_used,
  output logic [2:0]             record_stream,
  output logic [2:0]             record_epoch,
  output logic [3:0]             feedback_valid,
  output logic                   feedback_used,
  output logic [REGION_BITS-1:0] feedback_region,
  output logic [1:0]             feedback_check,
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

  if (spf_rev_pkg::FINAL_REVISION) begin : feedback_records
    logic [REGION_BITS-1:0] record_region;
    logic [1:0]             record_check;
    logic [1:0]             record_bank;

    // feedback port register, whose stream and epoch go straight on to the replay
    always_ff @(posedge clk) begin
      record_used <= fb_used;
      record_region <= fb_data[47:13];
      record_stream <= fb_data[7:5];
      record_epoch <= fb_data[4:2];
      record_check <= fb_data[1:0];
    end

    assign record_valid = feedback_event;

    // bank of the region, for the confidence update
    assign record_bank = bank_of(record_region);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        feedback_valid <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          feedback_valid[b] <= record_valid && record_bank == 2'(b);
        end
      end
    end

    always_ff @(posedge clk) begin
      feedback_used <= record_used;
      feedback_region <= record_region;
      feedback_check <= record_check;
    end
  end else begin : feedback_count_only
    assign record_valid = 1'b0;
    assign record_used = 1'b0;
    assign record_stream = '0;
    assign record_epoch = '0;
    assign feedback_valid = '0;
    assign feedback_used = 1'b0;
    assign feedback_region = '0;
    assign feedback_check = '0;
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
