module spf_top_crossbar_request
  import spf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             ingress_valid,
  input  logic [REGION_BITS-1:0] ingress_region,
  input  logic [KEY_BITS-1:0]    ingress_key,
  input  logic                   ingress_miss,
  output logic [3:0]             bank_acc_valid,
  output logic [REGION_BITS-1:0] bank_acc_region,
  output logic [KEY_BITS-1:0]    bank_acc_key,
  output logic                   bank_acc_miss,
  input  logic                   replay_pat_req_valid,
  input  logic [1:0]             replay_pat_req_bank,
  input  logic [KEY_BITS-1:0]    replay_pat_req_key,
  output logic [3:0]             bank_pat_req_valid,
  output logic [KEY_BITS-1:0]    bank_pat_req_key,
  input  logic [3:0]             feedback_valid,
  input  logic                   feedback_used,
  input  logic [REGION_BITS-1:0] feedback_region,
  input  logic [1:0]             feedback_check,
  output logic [3:0]             bank_conf_valid,
  output logic                   bank_conf_used,
  output logic [REGION_BITS-1:0] bank_conf_region,
  output logic [1:0]             bank_conf_check
);

  // access requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_acc_valid <= '0;
    end else begin
      bank_acc_valid <= ingress_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_acc_region <= ingress_region;
    bank_acc_key <= ingress_key;
    bank_acc_miss <= ingress_miss;
  end

  // pattern requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pat_req_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_pat_req_valid[b] <= replay_pat_req_valid && replay_pat_req_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_pat_req_key <= replay_pat_req_key;
  end

  // confidence updates, on registers of their own
  if (spf_rev_pkg::FINAL_REVISION) begin : confidence_updates
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_conf_valid <= '0;
      end else begin
        bank_conf_valid <= feedback_valid;
      end
    end

    always_ff @(posedge clk) begin
      bank_conf_used <= feedback_used;
      bank_conf_region <= feedback_region;
      bank_conf_check <= feedback_check;
    end
  end else begin : no_confidence_updates
    assign bank_conf_valid = '0;
    assign bank_conf_used = 1'b0;
    assign bank_conf_region = '0;
    assign bank_conf_check = '0;
  end

endmodule
