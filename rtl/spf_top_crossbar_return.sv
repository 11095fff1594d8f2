module spf_top_crossbar_return
  import spf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [3:0]                        bank_idx_valid,
  input  logic [3:0]                        bank_idx_hit,
  input  logic [3:0]                        bank_idx_miss,
  input  logic [3:0][POS_BITS-1:0]          bank_idx_pos,
  input  logic [3:0][REGION_BITS-1:0]       bank_idx_region,
  output logic                              replay_hit_valid,
  output logic                              replay_hit_miss,
  output logic [POS_BITS-1:0]               replay_hit_pos,
  output logic [REGION_BITS-1:0]            replay_hit_region,
  input  logic [3:0]                        bank_pat_rsp_valid,
  input  logic [3:0]                        bank_pat_rsp_hit,
  input  logic [3:0][FOOTPRINT_BITS-1:0]    bank_pat_rsp_footprint,
  output logic                              replay_pat_rsp_valid,
  output logic                              replay_pat_rsp_hit,
  output logic [FOOTPRINT_BITS-1:0]         replay_pat_rsp_footprint
);

  logic                      idx_hit;
  logic                      idx_miss;
  logic [POS_BITS-1:0]       idx_pos;
  logic [REGION_BITS-1:0]    idx_region;
  logic                      rsp_hit;
  logic [FOOTPRINT_BITS-1:0] rsp_footprint;

  // an idle bank may hold stale fields, so each field counts only with its bank's valid
  always_comb begin
    idx_hit = 1'b0;
    idx_miss = 1'b0;
    idx_pos = '0;
    idx_region = '0;
    rsp_hit = 1'b0;
    rsp_footprint = '0;
    for (int b = 0; b < 4; b++) begin
      idx_hit = idx_hit | (bank_idx_valid[b] & bank_idx_hit[b]);
      idx_miss = idx_miss | (bank_idx_valid[b] & bank_idx_miss[b]);
      idx_pos = idx_pos | (bank_idx_pos[b] & {POS_BITS{bank_idx_valid[b]}});
      idx_region = idx_region | (bank_idx_region[b] & {REGION_BITS{bank_idx_valid[b]}});
      rsp_hit = rsp_hit | (bank_pat_rsp_valid[b] & bank_pat_rsp_hit[b]);
      rsp_footprint = rsp_footprint | (bank_pat_rsp_footprint[b] & {FOOTPRINT_BITS{bank_pat_rsp_valid[b]}});
    end
  end

  // repeat triggers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_hit_valid <= 1'b0;
    end else begin
      replay_hit_valid <= idx_hit;
    end
  end

  always_ff @(posedge clk) begin
    replay_hit_miss <= idx_miss;
    replay_hit_pos <= idx_pos;
    replay_hit_region <= idx_region;
  end

  // pattern responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pat_rsp_valid <= 1'b0;
    end else begin
      replay_pat_rsp_valid <= |bank_pat_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    replay_pat_rsp_hit <= rsp_hit;
    replay_pat_rsp_footprint <= rsp_footprint;
  end

endmodule
