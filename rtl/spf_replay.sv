module spf_replay
  import spf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,
  input  logic                      cfg_enable,
  input  logic [3:0]                cfg_streams,
  input  logic [4:0]                cfg_lookahead,
  input  logic [7:0]                cfg_useful_threshold,
  input  logic                      hit_valid,
  input  logic                      hit_miss,
  input  logic [POS_BITS-1:0]       hit_pos,
  input  logic [REGION_BITS-1:0]    hit_region,
  input  logic [PTR_BITS-1:0]       log_rd_wptr,
  output logic                      log_rd_valid,
  output logic [POS_BITS-1:0]       log_rd_addr,
  input  logic [LOG_ENTRY_BITS-1:0] log_rd_data,
  output logic                      pat_req_valid,
  output logic [1:0]                pat_req_bank,
  output logic [KEY_BITS-1:0]       pat_req_key,
  input  logic                      pat_rsp_valid,
  input  logic                      pat_rsp_hit,
  input  logic [FOOTPRINT_BITS-1:0] pat_rsp_footprint,
  input  logic                      fb_valid,
  input  logic                      fb_used,
  input  logic [47:0]               fb_data,
  output logic                      pf_valid,
  output logic [47:0]               pf_data,
  input  logic                      pf_ready,
  output logic                      evt_alloc,
  output logic                      evt_cancel
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // configuration and write pointer
  logic                allocation_enabled;
  logic [7:0]          stream_mask;
  logic [5:0]          window_size;
  logic [PTR_BITS-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_enabled <= 1'b0;
      stream_mask <= '0;
      window_size <= 6'd2;
      write_pointer <= '0;
    end else begin
      allocation_enabled <= cfg_enable && cfg_streams != '0;
      for (int i = 0; i < 8; i++) begin
        stream_mask[i] <= cfg_streams > 4'(i);
      end
      window_size <= (cfg_lookahead == '0) ? 6'd2 : 6'(cfg_lookahead) + 6'd1;
      write_pointer <= log_rd_wptr;
    end
  end

  // streams
  logic [7:0]                  stream_valid;
  logic [7:0][2:0]             stream_epoch;
  logic [7:0]                  stream_checked;
  logic [7:0]                  stream_allocated;
  logic [7:0][REGION_BITS-1:0] stream_region;
  logic                        first_read_used;
  logic [2:0]                  first_read_stream;
  logic [2:0]                  first_read_epoch;
  logic                        first_read_lap;
  logic                        grant_valid;
  logic                        grant_check;
  logic [2:0]                  grant_stream;
  logic [2:0]                  grant_epoch;
  logic [PTR_BITS-1:0]         grant_pos;
  logic                        request_slot_free;
  logic                        first_read_room;
  logic                        read_room;
  logic                        check_valid;
  logic                        check_pass;
  logic [2:0]                  check_stream;
  logic [2:0]                  check_epoch;
  logic                        lap_end_valid;
  logic [2:0]                  lap_end_stream;
  logic [2:0]                  lap_end_epoch;

  spf_replay_streams u_streams (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .allocation_enabled(allocation_enabled),
    .stream_mask       (stream_mask),
    .window_size       (window_size),
    .write_pointer     (write_pointer),
    .hit_valid         (hit_valid),
    .hit_miss          (hit_miss),
    .hit_pos           (hit_pos),
    .hit_region        (hit_region),
    .request_slot_free (request_slot_free),
    .read_room         (read_room),
    .first_read_room   (first_read_room),
    .check_valid       (check_valid),
    .check_pass        (check_pass),
    .check_stream      (check_stream),
    .check_epoch       (check_epoch),
    .lap_end_valid     (lap_end_valid),
    .lap_end_stream    (lap_end_stream),
    .lap_end_epoch     (lap_end_epoch),
    .feedback_valid    (fb_valid),
    .feedback_used     (fb_used),
    .feedback_stream   (fb_data[7:5]),
    .feedback_epoch    (fb_data[4:2]),
    .useful_threshold  (cfg_useful_threshold),
    .lookahead_setting (cfg_lookahead),
    .stream_valid      (stream_valid),
    .stream_epoch      (stream_epoch),
    .stream_checked    (stream_checked),
    .stream_allocated  (stream_allocated),
    .stream_region     (stream_region),
    .first_read_used   (first_read_used),
    .first_read_stream (first_read_stream),
    .first_read_epoch  (first_read_epoch),
    .first_read_lap    (first_read_lap),
    .grant_valid       (grant_valid),
    .grant_check       (grant_check),
    .grant_stream      (grant_stream),
    .grant_epoch       (grant_epoch),
    .grant_pos         (grant_pos),
    .evt_alloc         (evt_alloc),
    .evt_cancel        (evt_cancel)
  );

  // log reads and pattern requests
  logic                   response_valid;
  logic                   response_token;
  logic [2:0]             response_stream;
  logic [2:0]             response_epoch;
  logic [REGION_BITS-1:0] response_region;
  logic [1:0]             response_check;

  spf_replay_log_read u_log_read (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .allocation_enabled(allocation_enabled),
    .hit_valid         (hit_valid),
    .hit_miss          (hit_miss),
    .hit_pos           (hit_pos),
    .first_read_used   (first_read_used),
    .first_read_stream (first_read_stream),
    .first_read_epoch  (first_read_epoch),
    .first_read_lap    (first_read_lap),
    .grant_valid       (grant_valid),
    .grant_check       (grant_check),
    .grant_stream      (grant_stream),
    .grant_epoch       (grant_epoch),
    .grant_pos         (grant_pos),
    .stream_valid      (stream_valid),
    .stream_epoch      (stream_epoch),
    .stream_allocated  (stream_allocated),
    .stream_region     (stream_region),
    .request_slot_free (request_slot_free),
    .log_rd_valid      (log_rd_valid),
    .log_rd_addr       (log_rd_addr),
    .log_rd_data       (log_rd_data),
    .check_valid       (check_valid),
    .check_pass        (check_pass),
    .check_stream      (check_stream),
    .check_epoch       (check_epoch),
    .lap_end_valid     (lap_end_valid),
    .lap_end_stream    (lap_end_stream),
    .lap_end_epoch     (lap_end_epoch),
    .pat_req_valid     (pat_req_valid),
    .pat_req_bank      (pat_req_bank),
    .pat_req_key       (pat_req_key),
    .response_valid    (response_valid),
    .response_token    (response_token),
    .response_stream   (response_stream),
    .response_epoch    (response_epoch),
    .response_region   (response_region),
    .response_check    (response_check)
  );

  // staging store
  logic                      head_pop;
  logic                      head_valid;
  logic [REGION_BITS-1:0]    head_region;
  logic [FOOTPRINT_BITS-1:0] head_footprint;
  logic [2:0]                head_stream;
  logic [2:0]                head_epoch;
  logic [1:0]                head_check;
  logic                      staged_valid;

  spf_replay_staging u_staging (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .response_valid   (response_valid),
    .response_token   (response_token),
    .response_stream  (response_stream),
    .response_epoch   (response_epoch),
    .response_region  (response_region),
    .response_check   (response_check),
    .pat_rsp_valid    (pat_rsp_valid),
    .pat_rsp_hit      (pat_rsp_hit),
    .pat_rsp_footprint(pat_rsp_footprint),
    .stream_valid     (stream_valid),
    .stream_epoch     (stream_epoch),
    .staged_valid     (staged_valid),
    .reserve_first    (first_read_used),
    .reserve_read     (grant_valid && !grant_check),
    .first_read_room  (first_read_room),
    .read_room        (read_room),
    .head_pop         (head_pop),
    .head_valid       (head_valid),
    .head_region      (head_region),
    .head_footprint   (head_footprint),
    .head_stream      (head_stream),
    .head_epoch       (head_epoch),
    .head_check       (head_check)
  );

  // expander and issue queue
  logic        queue_room;
  logic        block_valid;
  logic [47:0] block_data;

  spf_replay_expander u_expander (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stream_valid    (stream_valid),
    .stream_allocated(stream_allocated),
    .stream_checked  (stream_checked),
    .staged_valid    (staged_valid),
    .head_valid      (head_valid),
    .head_region     (head_region),
    .head_footprint  (head_footprint),
    .head_stream     (head_stream),
    .head_epoch      (head_epoch),
    .head_check      (head_check),
    .head_pop        (head_pop),
    .queue_room      (queue_room),
    .block_valid     (block_valid),
    .block_data      (block_data)
  );

  spf_replay_issue_queue u_issue_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .block_valid(block_valid),
    .block_data (block_data),
    .queue_room (queue_room),
    .pf_valid   (pf_valid),
    .pf_data    (pf_data),
    .pf_ready   (pf_ready)
  );

endmodule
