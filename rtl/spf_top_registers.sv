module spf_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_level,
  input  logic        request_we,
  input  logic [13:0] request_word,
  input  logic [7:0]  request_wdata,
  output logic        ack_level,
  output logic [31:0] read_data,
  input  logic        access_event,
  input  logic        trigger_event,
  input  logic        prefetch_event,
  input  logic        alloc_event,
  input  logic        cancel_event,
  input  logic        log_drop_event,
  input  logic [3:0]  index_drop_events,
  input  logic [3:0]  gen_drop_events,
  input  logic [3:0]  conf_drop_events,
  input  logic        feedback_event,
  output logic        cfg_enable,
  output logic [3:0]  cfg_streams,
  output logic [4:0]  cfg_lookahead,
  output logic [7:0]  cfg_age_limit,
  output logic [1:0]  cfg_conf_threshold,
  output logic [7:0]  cfg_useful_threshold
);

  localparam logic [4:0] ID = 5'h00;
  localparam logic [4:0] CTRL = 5'h01;
  localparam logic [4:0] STREAMS = 5'h02;
  localparam logic [4:0] LOOKAHEAD = 5'h03;
  localparam logic [4:0] AGE_LIMIT = 5'h04;
  localparam logic [4:0] CONF_THRESHOLD = 5'h05;
  localparam logic [4:0] USEFUL_THRESHOLD = 5'h06;
  localparam logic [4:0] ACCESSES = 5'h10;
  localparam logic [4:0] TRIGGERS = 5'h11;
  localparam logic [4:0] PREFETCHES = 5'h12;
  localparam logic [4:0] STREAMS_ALLOCATED = 5'h13;
  localparam logic [4:0] STREAMS_CANCELLED = 5'h14;
  localparam logic [4:0] LOG_DROPS = 5'h15;
  localparam logic [4:0] INDEX_DROPS = 5'h16;
  localparam logic [4:0] GEN_DROPS = 5'h17;
  localparam logic [4:0] CONF_DROPS = 5'h18;
  localparam logic [4:0] FEEDBACK = 5'h19;

  logic        request_sync;
  logic        access;
  logic        in_map;
  logic [4:0]  word;
  logic [31:0] read_value;
  logic        read_clk;
  logic        access_step;
  logic        trigger_step;
  logic        prefetch_step;
  logic        alloc_step;
  logic        cancel_step;
  logic        log_drop_step;
  logic [2:0]  index_drop_step;
  logic [2:0]  gen_drop_step;
  logic        feedback_step;
  logic [31:0] accesses;
  logic [31:0] triggers;
  logic [31:0] prefetches;
  logic [31:0] streams_allocated;
  logic [31:0] streams_cancelled;
  logic [31:0] log_drops;
  logic [31:0] index_drops;
  logic [31:0] gen_drops;
  logic [31:0] conf_drops;
  logic [31:0] feedback;

  function automatic logic [2:0] popcount(input logic [3:0] strobes);
    return 3'(strobes[0]) + 3'(strobes[1]) + 3'(strobes[2]) + 3'(strobes[3]);
  endfunction

  // request from the register port
  spf_sync u_request_sync (
    .clk(clk),
    .d  (request_level),
    .q  (request_sync)
  );

  // no request is performed during a core reset, so one waiting then is served afterwards. an acknowledge already
  // raised stands through the reset until the port drops its request, and the read data stays as it was read, since
  // the port may be capturing it: a read across a core reset returns the value from before the reset, whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= ack_level && request_sync;
    end else begin
      ack_level <= request_sync;
    end
  end

  assign access = rst_n && request_sync && !ack_level;
  assign in_map = request_word[13:5] == '0;
  assign word = request_word[4:0];

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_streams <= 4'd8;
      cfg_lookahead <= 5'd8;
      cfg_age_limit <= 8'h20;
      cfg_conf_threshold <= 2'd1;
      cfg_useful_threshold <= 8'd0;
    end else if (access && request_we && in_map) begin
      case (word)
        CTRL: cfg_enable <= request_wdata[0];
        STREAMS: cfg_streams <= request_wdata[3:0];
        LOOKAHEAD: cfg_lookahead <= request_wdata[4:0];
        AGE_LIMIT: cfg_age_limit <= request_wdata[7:0];
        CONF_THRESHOLD: cfg_conf_threshold <= request_wdata[1:0];
        USEFUL_THRESHOLD: cfg_useful_threshold <= request_wdata[7:0];
        default: ;
      endcase
    end
  end

  // read data
  always_comb begin
    case (word)
      ID: read_value = spf_rev_pkg::ID_VALUE;
      CTRL: read_value = {31'd0, cfg_enable};
      STREAMS: read_value = {28'd0, cfg_streams};
      LOOKAHEAD: read_value = {27'd0, cfg_lookahead};
      AGE_LIMIT: read_value = {24'd0, cfg_age_limit};
      CONF_THRESHOLD: read_value = {30'd0, cfg_conf_threshold};
      USEFUL_THRESHOLD: read_value = {24'd0, cfg_useful_threshold};
      ACCESSES: read_value = accesses;
      TRIGGERS: read_value = triggers;
      PREFETCHES: read_value = prefetches;
      STREAMS_ALLOCATED: read_value = streams_allocated;
      STREAMS_CANCELLED: read_value = streams_cancelled;
      LOG_DROPS: read_value = log_drops;
      INDEX_DROPS: read_value = index_drops;
      GEN_DROPS: read_value = gen_drops;
      CONF_DROPS: read_value = conf_drops;
      FEEDBACK: read_value = feedback;
      default: read_value = '0;
    endcase
  end

  spf_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (access),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= in_map ? read_value : '0;
  end

  // event strobes
  // every strobe is registered here first, because several come from the far side of the floorplan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_step <= 1'b0;
      trigger_step <= 1'b0;
      prefetch_step <= 1'b0;
      alloc_step <= 1'b0;
      cancel_step <= 1'b0;
      log_drop_step <= 1'b0;
      index_drop_step <= '0;
      gen_drop_step <= '0;
      feedback_step <= 1'b0;
    end else begin
      access_step <= access_event;
      trigger_step <= trigger_event;
      prefetch_step <= prefetch_event;
      alloc_step <= alloc_event;
      cancel_step <= cancel_event;
      log_drop_step <= log_drop_event;
      index_drop_step <= popcount(index_drop_events);
      gen_drop_step <= popcount(gen_drop_events);
      feedback_step <= feedback_event;
    end
  end

  // counters
  spf_top_counter u_accesses (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (access_step),
    .count  (accesses)
  );

  spf_top_counter u_triggers (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (trigger_step),
    .count  (triggers)
  );

  spf_top_counter u_prefetches (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (prefetch_step),
    .count  (prefetches)
  );

  spf_top_counter u_streams_allocated (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (alloc_step),
    .count  (streams_allocated)
  );

  spf_top_counter u_streams_cancelled (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (cancel_step),
    .count  (streams_cancelled)
  );

  spf_top_counter u_log_drops (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (log_drop_step),
    .count  (log_drops)
  );

  spf_top_counter #(
    .STEP_BITS(3)
  ) u_index_drops (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (index_drop_step),
    .count  (index_drops)
  );

  spf_top_counter #(
    .STEP_BITS(3)
  ) u_gen_drops (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (gen_drop_step),
    .count  (gen_drops)
  );

  spf_top_counter u_feedback (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (feedback_step),
    .count  (feedback)
  );

  // CONF_DROPS reads 0 in the base revision, which has no confidence updates
  if (spf_rev_pkg::FINAL_REVISION) begin : confidence_drops
    logic [2:0] conf_drop_step;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        conf_drop_step <= '0;
      end else begin
        conf_drop_step <= popcount(conf_drop_events);
      end
    end

    spf_top_counter #(
      .STEP_BITS(3)
    ) u_conf_drops (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .step   (conf_drop_step),
      .count  (conf_drops)
    );
  end else begin : no_confidence_drops
    assign conf_drops = '0;
  end

endmodule
