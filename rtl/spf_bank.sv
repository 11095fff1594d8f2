module spf_bank
  import spf_pkg::*;
#(
  parameter int ACTIVE_REGIONS = 24
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,
  input  logic [7:0]                cfg_age_limit,
  input  logic [1:0]                cfg_conf_threshold,
  input  logic                      acc_valid,
  input  logic [REGION_BITS-1:0]    acc_region,
  input  logic [KEY_BITS-1:0]       acc_key,
  input  logic                      acc_miss,
  output logic                      trig_valid,
  output logic [REGION_BITS-1:0]    trig_region,
  output logic [KEY_BITS-1:0]       trig_key,
  input  logic                      logpos_valid,
  input  logic [POS_BITS-1:0]       logpos_pos,
  output logic                      idx_valid,
  output logic                      idx_hit,
  output logic                      idx_miss,
  output logic [POS_BITS-1:0]       idx_pos,
  output logic [REGION_BITS-1:0]    idx_region,
  input  logic                      pat_req_valid,
  input  logic [KEY_BITS-1:0]       pat_req_key,
  output logic                      pat_rsp_valid,
  output logic                      pat_rsp_hit,
  output logic [FOOTPRINT_BITS-1:0] pat_rsp_footprint,
  input  logic                      conf_valid,
  input  logic                      conf_used,
  input  logic [REGION_BITS-1:0]    conf_region,
  input  logic [1:0]                conf_check,
  output logic                      evt_index_drop,
  output logic                      evt_gen_drop,
  output logic                      evt_conf_drop
);

  logic                      access_valid;
  logic [REGION_BITS-1:0]    access_region;
  logic [KEY_BITS-1:0]       access_key;
  logic                      access_miss;
  logic                      request_valid;
  logic [KEY_BITS-1:0]       request_key;
  logic [7:0]                age_limit;
  logic                      close_enable;
  logic [7:0]                close_threshold;
  logic                      walk;
  logic [ROW_BITS-1:0]       walk_row;
  logic                      trigger;
  logic                      gen_push;
  logic [KEY_BITS-1:0]       gen_key;
  logic [FOOTPRINT_BITS-1:0] gen_footprint;
  logic                      record_valid;
  logic                      record_used;
  logic [REGION_BITS-1:0]    record_region;
  logic [1:0]                record_check;
  logic [1:0]                conf_threshold;
  logic                      update_ready;
  logic [KEY_BITS-1:0]       update_key;
  logic [2:0]                update_step;
  logic                      update_done;
  logic                      update_missed;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      access_valid <= acc_valid;
      request_valid <= pat_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_region <= acc_region;
    access_key <= acc_key;
    access_miss <= acc_miss;
    request_key <= pat_req_key;
  end

  // An entry is closed once its age after ageing reaches the limit, which is
  // its age before ageing reaching the limit minus one.
  always_ff @(posedge clk) begin
    age_limit <= cfg_age_limit;
    close_enable <= age_limit != 8'd0;
    close_threshold <= age_limit - 8'd1;
  end

  // feedback records and the masking threshold
  if (spf_rev_pkg::FINAL_REVISION) begin : g_feedback
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_valid <= 1'b0;
      end else begin
        record_valid <= conf_valid;
      end
    end

    always_ff @(posedge clk) begin
      record_used <= conf_used;
      record_region <= conf_region;
      record_check <= conf_check;
      conf_threshold <= cfg_conf_threshold;
    end
  end else begin : g_no_feedback
    assign record_valid = 1'b0;
    assign record_used = 1'b0;
    assign record_region = '0;
    assign record_check = '0;
    assign conf_threshold = '0;
  end

  spf_bank_walk u_walk (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .active (walk),
    .row    (walk_row)
  );

  spf_bank_regions #(
    .ACTIVE_REGIONS(ACTIVE_REGIONS)
  ) u_regions (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .walk           (walk),
    .close_enable   (close_enable),
    .close_threshold(close_threshold),
    .access_valid   (access_valid),
    .access_region  (access_region),
    .access_key     (access_key),
    .trigger        (trigger),
    .gen_push       (gen_push),
    .gen_key        (gen_key),
    .gen_footprint  (gen_footprint)
  );

  spf_bank_index u_index_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .walk          (walk),
    .walk_row      (walk_row),
    .trigger       (trigger),
    .access_region (access_region),
    .access_key    (access_key),
    .access_miss   (access_miss),
    .trig_valid    (trig_valid),
    .trig_region   (trig_region),
    .trig_key      (trig_key),
    .logpos_valid  (logpos_valid),
    .logpos_pos    (logpos_pos),
    .idx_valid     (idx_valid),
    .idx_hit       (idx_hit),
    .idx_miss      (idx_miss),
    .idx_pos       (idx_pos),
    .idx_region    (idx_region),
    .record_valid  (record_valid),
    .record_used   (record_used),
    .record_region (record_region),
    .record_check  (record_check),
    .update_ready  (update_ready),
    .update_key    (update_key),
    .update_step   (update_step),
    .update_done   (update_done),
    .update_missed (update_missed),
    .evt_index_drop(evt_index_drop),
    .evt_conf_drop (evt_conf_drop)
  );

  spf_bank_pattern u_pattern_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .walk             (walk),
    .walk_row         (walk_row),
    .conf_threshold   (conf_threshold),
    .request_valid    (request_valid),
    .request_key      (request_key),
    .gen_push         (gen_push),
    .gen_key          (gen_key),
    .gen_footprint    (gen_footprint),
    .update_ready     (update_ready),
    .update_key       (update_key),
    .update_step      (update_step),
    .update_done      (update_done),
    .update_missed    (update_missed),
    .pat_rsp_valid    (pat_rsp_valid),
    .pat_rsp_hit      (pat_rsp_hit),
    .pat_rsp_footprint(pat_rsp_footprint),
    .evt_gen_drop     (evt_gen_drop)
  );

  // scan stitched by the flow
  assign scan_out = '0;

endmodule
