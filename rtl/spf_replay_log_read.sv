module spf_replay_log_read
  import spf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        allocation_enabled,
  input  logic                        hit_valid,
  input  logic                        hit_miss,
  input  logic [POS_BITS-1:0]         hit_pos,
  input  logic                        first_read_used,
  input  logic [2:0]                  first_read_stream,
  input  logic [2:0]                  first_read_epoch,
  input  logic                        first_read_lap,
  input  logic                        grant_valid,
  input  logic                        grant_check,
  input  logic [2:0]                  grant_stream,
  input  logic [2:0]                  grant_epoch,
  input  logic [PTR_BITS-1:0]         grant_pos,
  input  logic [7:0]                  stream_valid,
  input  logic [7:0][2:0]             stream_epoch,
  input  logic [7:0]                  stream_allocated,
  input  logic [7:0][REGION_BITS-1:0] stream_region,
  output logic                        request_slot_free,
  output logic                        log_rd_valid,
  output logic [POS_BITS-1:0]         log_rd_addr,
  input  logic [LOG_ENTRY_BITS-1:0]   log_rd_data,
  output logic                        check_valid,
  output logic                        check_pass,
  output logic [2:0]                  check_stream,
  output logic [2:0]                  check_epoch,
  output logic                        lap_end_valid,
  output logic [2:0]                  lap_end_stream,
  output logic [2:0]                  lap_end_epoch,
  output logic                        pat_req_valid,
  output logic [1:0]                  pat_req_bank,
  output logic [KEY_BITS-1:0]         pat_req_key,
  output logic                        response_valid,
  output logic                        response_token,
  output logic [2:0]                  response_stream,
  output logic [2:0]                  response_epoch,
  output logic [REGION_BITS-1:0]      response_region,
  output logic [1:0]                  response_check
);

  localparam int RESPONSE_DELAY = 5;

  // the first read of a new stream goes straight from hit_ to the log port
  logic                first_select;
  logic                request_valid;
  logic                request_check;
  logic [2:0]          request_stream;
  logic [2:0]          request_epoch;
  logic [PTR_BITS-1:0] request_pos;
  logic                request_stale;
  logic                request_clk;

  assign first_select = hit_valid && hit_miss && allocation_enabled;
  assign log_rd_valid = first_select || request_valid;
  assign log_rd_addr = first_select ? hit_pos + 11'd1 : request_pos[POS_BITS-1:0];
  assign request_slot_free = !request_valid || !first_select;

  spf_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (grant_valid),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_check <= grant_check;
    request_stream <= grant_stream;
    request_epoch <= grant_epoch;
    request_pos <= grant_pos;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (grant_valid) begin
      request_valid <= 1'b1;
    end else if (!first_select) begin
      request_valid <= 1'b0;
    end
  end

  // a request waits here for as long as first reads take the port, and its stream's epoch can come round meanwhile.
  // an allocation of its stream at its grant or while it waits marks it stale, and its entry or check result is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_stale <= 1'b0;
    end else if (grant_valid) begin
      request_stale <= stream_allocated[grant_stream];
    end else if (request_valid && stream_allocated[request_stream]) begin
      request_stale <= 1'b1;
    end
  end

  // what the log captured at this edge
  logic       first_issued;
  logic       read_issued;
  logic       check_issued;
  logic [2:0] issued_stream;
  logic [2:0] issued_epoch;
  logic       issued_lap;
  logic       issued_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_issued <= 1'b0;
      read_issued <= 1'b0;
      check_issued <= 1'b0;
      issued_stale <= 1'b0;
      issued_stream <= '0;
      issued_epoch <= '0;
      issued_lap <= 1'b0;
    end else begin
      first_issued <= first_select;
      read_issued <= !first_select && request_valid && !request_check;
      check_issued <= !first_select && request_valid && request_check;
      issued_stale <= request_stale;
      issued_stream <= request_stream;
      issued_epoch <= request_epoch;
      issued_lap <= request_pos[PTR_BITS-1];
    end
  end

  // a first read learns its stream from the allocation made in the same cycle
  logic       entry_read;
  logic       entry_live;
  logic [2:0] entry_stream_read;
  logic [2:0] entry_epoch_read;
  logic       entry_lap_expected;

  assign entry_read = first_issued ? first_read_used : read_issued;
  assign entry_live = first_issued || (!issued_stale && stream_valid[issued_stream] && stream_epoch[issued_stream] == issued_epoch);
  assign entry_stream_read = first_issued ? first_read_stream : issued_stream;
  assign entry_epoch_read = first_issued ? first_read_epoch : issued_epoch;
  assign entry_lap_expected = first_issued ? first_read_lap : issued_lap;

  // own-entry check result
  logic                   entry_lap;
  logic [REGION_BITS-1:0] entry_region_read;
  logic [KEY_BITS-1:0]    entry_key_read;

  assign entry_lap = log_rd_data[63];
  assign entry_region_read = log_rd_data[62:28];
  assign entry_key_read = log_rd_data[27:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_pass <= 1'b0;
      check_stream <= '0;
      check_epoch <= '0;
    end else begin
      check_valid <= check_issued && !issued_stale;
      check_pass <= entry_region_read == stream_region[issued_stream] && entry_lap == issued_lap;
      check_stream <= issued_stream;
      check_epoch <= issued_epoch;
    end
  end

  // log entry register
  logic                   entry_valid;
  logic                   entry_token;
  logic                   entry_lap_match;
  logic [2:0]             entry_stream;
  logic [2:0]             entry_epoch;
  logic [REGION_BITS-1:0] entry_region;
  logic [KEY_BITS-1:0]    entry_key;
  logic                   entry_clk;

  spf_clock_gate u_entry_gate (
    .clk      (clk),
    .enable   (first_issued || read_issued),
    .scan_en  (scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_lap_match <= entry_lap == entry_lap_expected;
    entry_stream <= entry_stream_read;
    entry_epoch <= entry_epoch_read;
    entry_region <= entry_region_read;
    entry_key <= entry_key_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_token <= 1'b0;
    end else begin
      entry_valid <= entry_read && entry_live;
      entry_token <= entry_read;
    end
  end

  assign lap_end_valid = entry_valid && !entry_lap_match;
  assign lap_end_stream = entry_stream;
  assign lap_end_epoch = entry_epoch;

  // pattern request
  assign pat_req_valid = entry_valid && entry_lap_match;
  assign pat_req_bank = bank_of(entry_region);
  assign pat_req_key = entry_key;

  // request context, aligned with the response five cycles later
  logic [RESPONSE_DELAY-1:0] stage_valid;
  logic [RESPONSE_DELAY-1:0] stage_token;
  logic [2:0]                stage_stream [RESPONSE_DELAY];
  logic [2:0]                stage_epoch [RESPONSE_DELAY];
  logic [REGION_BITS-1:0]    stage_region [RESPONSE_DELAY];
  logic [1:0]                stage_check [RESPONSE_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_token <= '0;
    end else begin
      stage_valid <= {stage_valid[RESPONSE_DELAY-2:0], pat_req_valid};
      stage_token <= {stage_token[RESPONSE_DELAY-2:0], entry_token};
    end
  end

  for (genvar s = 0; s < RESPONSE_DELAY; s++) begin : context_stage
    logic                   stage_clk;
    logic                   load;
    logic [2:0]             stream_in;
    logic [2:0]             epoch_in;
    logic [REGION_BITS-1:0] region_in;
    logic [1:0]             check_in;

    if (s == 0) begin : from_entry
      assign load = pat_req_valid;
      assign stream_in = entry_stream;
      assign epoch_in = entry_epoch;
      assign region_in = entry_region;
      assign check_in = key_check(entry_key);
    end else begin : from_stage
      assign load = stage_valid[s-1];
      assign stream_in = stage_stream[s-1];
      assign epoch_in = stage_epoch[s-1];
      assign region_in = stage_region[s-1];
      assign check_in = stage_check[s-1];
    end

    spf_clock_gate u_stage_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    logic [2:0]             stream_q;
    logic [2:0]             epoch_q;
    logic [REGION_BITS-1:0] region_q;
    logic [1:0]             check_q;

    always_ff @(posedge stage_clk) begin
      stream_q <= stream_in;
      epoch_q <= epoch_in;
      region_q <= region_in;
      check_q <= check_in;
    end

    assign stage_stream[s] = stream_q;
    assign stage_epoch[s] = epoch_q;
    assign stage_region[s] = region_q;
    assign stage_check[s] = check_q;
  end

  assign response_valid = stage_valid[RESPONSE_DELAY-1];
  assign response_token = stage_token[RESPONSE_DELAY-1];
  assign response_stream = stage_stream[RESPONSE_DELAY-1];
  assign response_epoch = stage_epoch[RESPONSE_DELAY-1];
  assign response_region = stage_region[RESPONSE_DELAY-1];
  assign response_check = stage_check[RESPONSE_DELAY-1];

endmodule
