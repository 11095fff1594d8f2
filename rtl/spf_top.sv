module spf_top
  import spf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  output logic        acc_ready,
  input  logic [63:0] acc_data,
  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [47:0] pf_data,
  input  logic        fb_valid,
  output logic        fb_ready,
  input  logic        fb_used,
  input  logic [47:0] fb_data,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic                              core_rst_n;
  logic                              core_port_enable;
  logic                              ingress_acc_ready;
  logic                              ingress_fb_ready;
  logic                              stage_pf_valid;
  logic                              port_rst_n;
  logic [3:0]                        ingress_valid;
  logic [REGION_BITS-1:0]            ingress_region;
  logic [KEY_BITS-1:0]               ingress_key;
  logic                              ingress_miss;
  logic                              access_event;
  logic                              feedback_event;
  logic [3:0]                        bank_acc_valid;
  logic [REGION_BITS-1:0]            bank_acc_region;
  logic [KEY_BITS-1:0]               bank_acc_key;
  logic                              bank_acc_miss;
  logic [3:0]                        bank_trig_valid;
  logic [3:0][REGION_BITS-1:0]       bank_trig_region;
  logic [3:0][KEY_BITS-1:0]          bank_trig_key;
  logic [3:0]                        bank_logpos_valid;
  logic [POS_BITS-1:0]               bank_logpos_pos;
  logic [3:0]                        bank_idx_valid;
  logic [3:0]                        bank_idx_hit;
  logic [3:0]                        bank_idx_miss;
  logic [3:0][POS_BITS-1:0]          bank_idx_pos;
  logic [3:0][REGION_BITS-1:0]       bank_idx_region;
  logic [3:0]                        bank_pat_req_valid;
  logic [KEY_BITS-1:0]               bank_pat_req_key;
  logic [3:0]                        bank_pat_rsp_valid;
  logic [3:0]                        bank_pat_rsp_hit;
  logic [3:0][FOOTPRINT_BITS-1:0]    bank_pat_rsp_footprint;
  logic [3:0]                        bank_index_drop;
  logic [3:0]                        bank_gen_drop;
  logic [3:0]                        bank_conf_drop;
  logic                              record_valid;
  logic                              record_used;
  logic [2:0]                        record_stream;
  logic [2:0]                        record_epoch;
  logic [3:0]                        feedback_valid;
  logic                              feedback_used;
  logic [REGION_BITS-1:0]            feedback_region;
  logic [1:0]                        feedback_check;
  logic [3:0]                        bank_conf_valid;
  logic                              bank_conf_used;
  logic [REGION_BITS-1:0]            bank_conf_region;
  logic [1:0]                        bank_conf_check;
  logic                              replay_hit_valid;
  logic                              replay_hit_miss;
  logic [POS_BITS-1:0]               replay_hit_pos;
  logic [REGION_BITS-1:0]            replay_hit_region;
  logic [PTR_BITS-1:0]               replay_log_rd_wptr;
  logic                              replay_log_rd_valid;
  logic [POS_BITS-1:0]               replay_log_rd_addr;
  logic [LOG_ENTRY_BITS-1:0]         replay_log_rd_data;
  logic                              replay_pat_req_valid;
  logic [1:0]                        replay_pat_req_bank;
  logic [KEY_BITS-1:0]               replay_pat_req_key;
  logic                              replay_pat_rsp_valid;
  logic                              replay_pat_rsp_hit;
  logic [FOOTPRINT_BITS-1:0]         replay_pat_rsp_footprint;
  logic                              replay_pf_valid;
  logic [47:0]                       replay_pf_data;
  logic                              replay_pf_ready;
  logic                              replay_alloc;
  logic                              replay_cancel;
  logic                              trigger_event;
  logic                              log_drop_event;
  logic                              prefetch_event;
  logic                              request_level;
  logic                              request_we;
  logic [13:0]                       request_word;
  logic [7:0]                        request_wdata;
  logic                              ack_level;
  logic [31:0]                       read_data;
  logic                              cfg_enable;
  logic [3:0]                        cfg_streams;
  logic [4:0]                        cfg_lookahead;
  logic [7:0]                        cfg_age_limit;
  logic [1:0]                        cfg_conf_threshold;
  logic [7:0]                        cfg_useful_threshold;

  // resets
  spf_reset_sync u_core_reset (
    .clk        (clk),
    .test_mode  (test_mode),
    .async_rst_n(rst_n),
    .sync_rst_n (core_rst_n),
    .port_enable(core_port_enable)
  );

  spf_reset_sync u_port_reset (
    .clk        (cfg_clk),
    .test_mode  (test_mode),
    .async_rst_n(cfg_rst_n),
    .sync_rst_n (port_rst_n),
    .port_enable()
  );

  // ingress
  spf_top_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .acc_valid      (acc_valid),
    .acc_data       (acc_data),
    .acc_ready      (ingress_acc_ready),
    .fb_valid       (fb_valid),
    .fb_ready       (ingress_fb_ready),
    .fb_used        (fb_used),
    .fb_data        (fb_data),
    .ingress_valid  (ingress_valid),
    .ingress_region (ingress_region),
    .ingress_key    (ingress_key),
    .ingress_miss   (ingress_miss),
    .record_valid   (record_valid),
    .record_used    (record_used),
    .record_stream  (record_stream),
    .record_epoch   (record_epoch),
    .feedback_valid (feedback_valid),
    .feedback_used  (feedback_used),
    .feedback_region(feedback_region),
    .feedback_check (feedback_check),
    .access_event   (access_event),
    .feedback_event (feedback_event)
  );

  // crossbar
  spf_top_crossbar_request u_crossbar_request (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ingress_valid       (ingress_valid),
    .ingress_region      (ingress_region),
    .ingress_key         (ingress_key),
    .ingress_miss        (ingress_miss),
    .bank_acc_valid      (bank_acc_valid),
    .bank_acc_region     (bank_acc_region),
    .bank_acc_key        (bank_acc_key),
    .bank_acc_miss       (bank_acc_miss),
    .replay_pat_req_valid(replay_pat_req_valid),
    .replay_pat_req_bank (replay_pat_req_bank),
    .replay_pat_req_key  (replay_pat_req_key),
    .bank_pat_req_valid  (bank_pat_req_valid),
    .bank_pat_req_key    (bank_pat_req_key),
    .feedback_valid      (feedback_valid),
    .feedback_used       (feedback_used),
    .feedback_region     (feedback_region),
    .feedback_check      (feedback_check),
    .bank_conf_valid     (bank_conf_valid),
    .bank_conf_used      (bank_conf_used),
    .bank_conf_region    (bank_conf_region),
    .bank_conf_check     (bank_conf_check)
  );

  spf_top_crossbar_return u_crossbar_return (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .bank_idx_valid          (bank_idx_valid),
    .bank_idx_hit            (bank_idx_hit),
    .bank_idx_miss           (bank_idx_miss),
    .bank_idx_pos            (bank_idx_pos),
    .bank_idx_region         (bank_idx_region),
    .replay_hit_valid        (replay_hit_valid),
    .replay_hit_miss         (replay_hit_miss),
    .replay_hit_pos          (replay_hit_pos),
    .replay_hit_region       (replay_hit_region),
    .bank_pat_rsp_valid      (bank_pat_rsp_valid),
    .bank_pat_rsp_hit        (bank_pat_rsp_hit),
    .bank_pat_rsp_footprint  (bank_pat_rsp_footprint),
    .replay_pat_rsp_valid    (replay_pat_rsp_valid),
    .replay_pat_rsp_hit      (replay_pat_rsp_hit),
    .replay_pat_rsp_footprint(replay_pat_rsp_footprint)
  );

  // miss-order log
  spf_top_log u_log (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .trig_valid   (bank_trig_valid),
    .trig_region  (bank_trig_region),
    .trig_key     (bank_trig_key),
    .logpos_valid (bank_logpos_valid),
    .logpos_pos   (bank_logpos_pos),
    .log_rd_wptr  (replay_log_rd_wptr),
    .log_rd_valid (replay_log_rd_valid),
    .log_rd_addr  (replay_log_rd_addr),
    .log_rd_data  (replay_log_rd_data),
    .trigger_event(trigger_event),
    .drop_event   (log_drop_event)
  );

  // history banks
  spf_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_conf_threshold(cfg_conf_threshold),
    .acc_valid         (bank_acc_valid[0]),
    .acc_region        (bank_acc_region),
    .acc_key           (bank_acc_key),
    .acc_miss          (bank_acc_miss),
    .trig_valid        (bank_trig_valid[0]),
    .trig_region       (bank_trig_region[0]),
    .trig_key          (bank_trig_key[0]),
    .logpos_valid      (bank_logpos_valid[0]),
    .logpos_pos        (bank_logpos_pos),
    .idx_valid         (bank_idx_valid[0]),
    .idx_hit           (bank_idx_hit[0]),
    .idx_miss          (bank_idx_miss[0]),
    .idx_pos           (bank_idx_pos[0]),
    .idx_region        (bank_idx_region[0]),
    .pat_req_valid     (bank_pat_req_valid[0]),
    .pat_req_key       (bank_pat_req_key),
    .pat_rsp_valid     (bank_pat_rsp_valid[0]),
    .pat_rsp_hit       (bank_pat_rsp_hit[0]),
    .pat_rsp_footprint (bank_pat_rsp_footprint[0]),
    .conf_valid        (bank_conf_valid[0]),
    .conf_used         (bank_conf_used),
    .conf_region       (bank_conf_region),
    .conf_check        (bank_conf_check),
    .evt_index_drop    (bank_index_drop[0]),
    .evt_gen_drop      (bank_gen_drop[0]),
    .evt_conf_drop     (bank_conf_drop[0])
  );

  spf_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_conf_threshold(cfg_conf_threshold),
    .acc_valid         (bank_acc_valid[1]),
    .acc_region        (bank_acc_region),
    .acc_key           (bank_acc_key),
    .acc_miss          (bank_acc_miss),
    .trig_valid        (bank_trig_valid[1]),
    .trig_region       (bank_trig_region[1]),
    .trig_key          (bank_trig_key[1]),
    .logpos_valid      (bank_logpos_valid[1]),
    .logpos_pos        (bank_logpos_pos),
    .idx_valid         (bank_idx_valid[1]),
    .idx_hit           (bank_idx_hit[1]),
    .idx_miss          (bank_idx_miss[1]),
    .idx_pos           (bank_idx_pos[1]),
    .idx_region        (bank_idx_region[1]),
    .pat_req_valid     (bank_pat_req_valid[1]),
    .pat_req_key       (bank_pat_req_key),
    .pat_rsp_valid     (bank_pat_rsp_valid[1]),
    .pat_rsp_hit       (bank_pat_rsp_hit[1]),
    .pat_rsp_footprint (bank_pat_rsp_footprint[1]),
    .conf_valid        (bank_conf_valid[1]),
    .conf_used         (bank_conf_used),
    .conf_region       (bank_conf_region),
    .conf_check        (bank_conf_check),
    .evt_index_drop    (bank_index_drop[1]),
    .evt_gen_drop      (bank_gen_drop[1]),
    .evt_conf_drop     (bank_conf_drop[1])
  );

  spf_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_conf_threshold(cfg_conf_threshold),
    .acc_valid         (bank_acc_valid[2]),
    .acc_region        (bank_acc_region),
    .acc_key           (bank_acc_key),
    .acc_miss          (bank_acc_miss),
    .trig_valid        (bank_trig_valid[2]),
    .trig_region       (bank_trig_region[2]),
    .trig_key          (bank_trig_key[2]),
    .logpos_valid      (bank_logpos_valid[2]),
    .logpos_pos        (bank_logpos_pos),
    .idx_valid         (bank_idx_valid[2]),
    .idx_hit           (bank_idx_hit[2]),
    .idx_miss          (bank_idx_miss[2]),
    .idx_pos           (bank_idx_pos[2]),
    .idx_region        (bank_idx_region[2]),
    .pat_req_valid     (bank_pat_req_valid[2]),
    .pat_req_key       (bank_pat_req_key),
    .pat_rsp_valid     (bank_pat_rsp_valid[2]),
    .pat_rsp_hit       (bank_pat_rsp_hit[2]),
    .pat_rsp_footprint (bank_pat_rsp_footprint[2]),
    .conf_valid        (bank_conf_valid[2]),
    .conf_used         (bank_conf_used),
    .conf_region       (bank_conf_region),
    .conf_check        (bank_conf_check),
    .evt_index_drop    (bank_index_drop[2]),
    .evt_gen_drop      (bank_gen_drop[2]),
    .evt_conf_drop     (bank_conf_drop[2])
  );

  spf_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_conf_threshold(cfg_conf_threshold),
    .acc_valid         (bank_acc_valid[3]),
    .acc_region        (bank_acc_region),
    .acc_key           (bank_acc_key),
    .acc_miss          (bank_acc_miss),
    .trig_valid        (bank_trig_valid[3]),
    .trig_region       (bank_trig_region[3]),
    .trig_key          (bank_trig_key[3]),
    .logpos_valid      (bank_logpos_valid[3]),
    .logpos_pos        (bank_logpos_pos),
    .idx_valid         (bank_idx_valid[3]),
    .idx_hit           (bank_idx_hit[3]),
    .idx_miss          (bank_idx_miss[3]),
    .idx_pos           (bank_idx_pos[3]),
    .idx_region        (bank_idx_region[3]),
    .pat_req_valid     (bank_pat_req_valid[3]),
    .pat_req_key       (bank_pat_req_key),
    .pat_rsp_valid     (bank_pat_rsp_valid[3]),
    .pat_rsp_hit       (bank_pat_rsp_hit[3]),
    .pat_rsp_footprint (bank_pat_rsp_footprint[3]),
    .conf_valid        (bank_conf_valid[3]),
    .conf_used         (bank_conf_used),
    .conf_region       (bank_conf_region),
    .conf_check        (bank_conf_check),
    .evt_index_drop    (bank_index_drop[3]),
    .evt_gen_drop      (bank_gen_drop[3]),
    .evt_conf_drop     (bank_conf_drop[3])
  );

  // replay
  // a feedback record reaches the replay with only its stream and epoch, the parts that the replay reads
  spf_replay u_replay (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16]),
    .cfg_enable          (cfg_enable),
    .cfg_streams         (cfg_streams),
    .cfg_lookahead       (cfg_lookahead),
    .cfg_useful_threshold(cfg_useful_threshold),
    .hit_valid           (replay_hit_valid),
    .hit_miss            (replay_hit_miss),
    .hit_pos             (replay_hit_pos),
    .hit_region          (replay_hit_region),
    .log_rd_wptr         (replay_log_rd_wptr),
    .log_rd_valid        (replay_log_rd_valid),
    .log_rd_addr         (replay_log_rd_addr),
    .log_rd_data         (replay_log_rd_data),
    .pat_req_valid       (replay_pat_req_valid),
    .pat_req_bank        (replay_pat_req_bank),
    .pat_req_key         (replay_pat_req_key),
    .pat_rsp_valid       (replay_pat_rsp_valid),
    .pat_rsp_hit         (replay_pat_rsp_hit),
    .pat_rsp_footprint   (replay_pat_rsp_footprint),
    .fb_valid            (record_valid),
    .fb_used             (record_used),
    .fb_data             ({40'd0, record_stream, record_epoch, 2'd0}),
    .pf_valid            (replay_pf_valid),
    .pf_data             (replay_pf_data),
    .pf_ready            (replay_pf_ready),
    .evt_alloc           (replay_alloc),
    .evt_cancel          (replay_cancel)
  );

  // prefetch port
  spf_top_prefetch_stage u_prefetch_stage (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .replay_pf_valid(replay_pf_valid),
    .replay_pf_data (replay_pf_data),
    .replay_pf_ready(replay_pf_ready),
    .pf_valid       (stage_pf_valid),
    .pf_data        (pf_data),
    .pf_ready       (pf_ready),
    .prefetch_event (prefetch_event)
  );

  // no record is taken, and no prefetch offered, from the moment the reset pin falls
  assign acc_ready = ingress_acc_ready && core_port_enable;
  assign fb_ready = ingress_fb_ready && core_port_enable;
  assign pf_valid = stage_pf_valid && core_port_enable;

  // register port
  spf_top_cfg_port u_cfg_port (
    .cfg_clk      (cfg_clk),
    .rst_n        (port_rst_n),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_word     (cfg_addr[15:2]),
    .cfg_wdata    (cfg_wdata[7:0]),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .request_level(request_level),
    .request_we   (request_we),
    .request_word (request_word),
    .request_wdata(request_wdata),
    .ack_level    (ack_level),
    .read_data    (read_data)
  );

  spf_top_registers u_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .request_level       (request_level),
    .request_we          (request_we),
    .request_word        (request_word),
    .request_wdata       (request_wdata),
    .ack_level           (ack_level),
    .read_data           (read_data),
    .access_event        (access_event),
    .trigger_event       (trigger_event),
    .prefetch_event      (prefetch_event),
    .alloc_event         (replay_alloc),
    .cancel_event        (replay_cancel),
    .log_drop_event      (log_drop_event),
    .index_drop_events   (bank_index_drop),
    .gen_drop_events     (bank_gen_drop),
    .conf_drop_events    (bank_conf_drop),
    .feedback_event      (feedback_event),
    .cfg_enable          (cfg_enable),
    .cfg_streams         (cfg_streams),
    .cfg_lookahead       (cfg_lookahead),
    .cfg_age_limit       (cfg_age_limit),
    .cfg_conf_threshold  (cfg_conf_threshold),
    .cfg_useful_threshold(cfg_useful_threshold)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[23:20] = '0;

endmodule
