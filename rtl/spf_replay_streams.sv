module spf_replay_streams
  import spf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        allocation_enabled,
  input  logic [7:0]                  stream_mask,
  input  logic [5:0]                  window_size,
  input  logic [PTR_BITS-1:0]         write_pointer,
  input  logic                        hit_valid,
  input  logic                        hit_miss,
  input  logic [POS_BITS-1:0]         hit_pos,
  input  logic [REGION_BITS-1:0]      hit_region,
  input  logic                        request_slot_free,
  input  logic                        read_room,
  input  logic                        first_read_room,
  input  logic                        check_valid,
  input  logic                        check_pass,
  input  logic [2:0]                  check_stream,
  input  logic [2:0]                  check_epoch,
  input  logic                        lap_end_valid,
  input  logic [2:0]                  lap_end_stream,
  input  logic [2:0]                  lap_end_epoch,
  input  logic                        feedback_valid,
  input  logic                        feedback_used,
  input  logic [2:0]                  feedback_stream,
  input  logic [2:0]                  feedback_epoch,
  input  logic [7:0]                  useful_threshold,
  input  logic [4:0]                  lookahead_setting,
  output logic [7:0]                  stream_valid,
  output logic [7:0][2:0]             stream_epoch,
  output logic [7:0]                  stream_checked,
  output logic [7:0]                  stream_allocated,
  output logic [7:0][REGION_BITS-1:0] stream_region,
  output logic                        first_read_used,
  output logic [2:0]                  first_read_stream,
  output logic [2:0]                  first_read_epoch,
  output logic                        first_read_lap,
  output logic                        grant_valid,
  output logic                        grant_check,
  output logic [2:0]                  grant_stream,
  output logic [2:0]                  grant_epoch,
  output logic [PTR_BITS-1:0]         grant_pos,
  output logic                        evt_alloc,
  output logic                        evt_cancel
);

  localparam int STREAMS = 8;
  localparam int PAIRS = STREAMS * (STREAMS - 1) / 2;

  typedef enum logic [1:0] {
    CHECK_PENDING,
    CHECK_ISSUED,
    CHECK_PASSED
  } check_state_t;

  function automatic int pair_index(int first, int second);
    return first * (2 * STREAMS - first - 1) / 2 + second - first - 1;
  endfunction

  // the end pointer is one past the limit
  logic [PTR_BITS-1:0] stream_old_pos [STREAMS];
  logic [PTR_BITS-1:0] stream_read [STREAMS];
  logic [PTR_BITS-1:0] stream_end [STREAMS];
  check_state_t        stream_check [STREAMS];

  // the bit of a pair i < j is set while stream i was used, or allocated, before stream j
  logic [PAIRS-1:0]   recency;
  logic [PAIRS-1:0]   allocation_order;
  logic [STREAMS-1:0] round_robin_mask;

  // the trigger is registered at edge 7 and allocates at edge 8, one edge after its first log read
  logic                   trigger_valid;
  logic                   trigger_first;
  logic [POS_BITS-1:0]    trigger_pos;
  logic [REGION_BITS-1:0] trigger_region;
  logic [PTR_BITS-1:0]    trigger_write_pointer;
  logic                   trigger_clk;

  spf_clock_gate u_trigger_gate (
    .clk      (clk),
    .enable   (hit_valid),
    .scan_en  (scan_en),
    .gated_clk(trigger_clk)
  );

  // the write pointer before this edge counts the appends up to the trigger's own, and no later trigger's
  always_ff @(posedge trigger_clk) begin
    trigger_pos <= hit_pos;
    trigger_region <= hit_region;
    trigger_write_pointer <= write_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_valid <= 1'b0;
      trigger_first <= 1'b0;
    end else begin
      trigger_valid <= hit_valid;
      trigger_first <= hit_valid && hit_miss && allocation_enabled;
    end
  end

  // old position extended with the lap that puts it 1 to 2048 entries before the trigger's own entry. an old
  // position equal to the trigger's own is the entry that the trigger's append overwrote, a lap before it, and
  // fails the own-entry check on its lap bit.
  logic [PTR_BITS-1:0] own_pos;
  logic                old_lap;
  logic [PTR_BITS-1:0] old_pos;
  logic [PTR_BITS-1:0] start_pos;
  logic [PTR_BITS-1:0] second_pos;
  logic [PTR_BITS-1:0] new_end;
  logic [POS_BITS-1:0] newest_pos;

  assign own_pos = trigger_write_pointer - 12'd1;
  assign old_lap = (trigger_pos < own_pos[POS_BITS-1:0]) ? own_pos[PTR_BITS-1] : !own_pos[PTR_BITS-1];
  assign old_pos = {old_lap, trigger_pos};
  assign start_pos = old_pos + 12'd1;
  assign second_pos = old_pos + 12'd2;
  assign new_end = old_pos + {6'd0, window_size};
  assign newest_pos = own_pos[POS_BITS-1:0];

  // window check, evaluated for both laps so that it does not wait for the lap. both laps share one compare of the
  // position against each end of the window.
  logic [STREAMS-1:0] end_borrow;
  logic [STREAMS-1:0] end_upper_equal;
  logic [STREAMS-1:0] window_wrapped;
  logic [STREAMS-1:0] after_start;
  logic [STREAMS-1:0] before_end;
  logic [STREAMS-1:0] in_window_low;
  logic [STREAMS-1:0] in_window_high;
  logic [STREAMS-1:0] in_window;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      end_borrow[i] = stream_end[i][5:0] < stream_old_pos[i][5:0];
      end_upper_equal[i] = stream_end[i][PTR_BITS-1:6] == stream_old_pos[i][PTR_BITS-1:6];
      window_wrapped[i] = stream_end[i][PTR_BITS-1:6] < stream_old_pos[i][PTR_BITS-1:6] || (end_upper_equal[i] && end_borrow[i]);
      after_start[i] = trigger_pos >= stream_old_pos[i][POS_BITS-1:0];
      before_end[i] = trigger_pos < stream_end[i][POS_BITS-1:0];
      if (window_wrapped[i]) begin
        in_window_low[i] = (!stream_old_pos[i][PTR_BITS-1] && after_start[i]) || stream_end[i][PTR_BITS-1] || before_end[i];
        in_window_high[i] = !stream_old_pos[i][PTR_BITS-1] || after_start[i] || (stream_end[i][PTR_BITS-1] && before_end[i]);
      end else begin
        in_window_low[i] = !stream_old_pos[i][PTR_BITS-1] && after_start[i] && (stream_end[i][PTR_BITS-1] || before_end[i]);
        in_window_high[i] = (!stream_old_pos[i][PTR_BITS-1] || after_start[i]) && stream_end[i][PTR_BITS-1] && before_end[i];
      end
      in_window[i] = stream_valid[i] && (old_lap ? in_window_high[i] : in_window_low[i]);
    end
  end

  // allocation target from registered state
  logic [STREAMS-1:0] free_streams;
  logic [STREAMS-1:0] free_target;
  logic [STREAMS-1:0] lru_target;
  logic [STREAMS-1:0] target;
  logic [2:0]         target_index;

  assign free_streams = stream_mask & ~stream_valid;
  assign free_target = free_streams & (~free_streams + 8'd1);

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      lru_target[i] = stream_mask[i];
      for (int j = 0; j < STREAMS; j++) begin
        if (j < i) begin
          lru_target[i] = lru_target[i] && (!stream_mask[j] || !recency[pair_index(j, i)]);
        end else if (j > i) begin
          lru_target[i] = lru_target[i] && (!stream_mask[j] || recency[pair_index(i, j)]);
        end
      end
    end
  end

  assign target = (free_streams != '0) ? free_target : lru_target;

  always_comb begin
    target_index = '0;
    for (int i = 0; i < STREAMS; i++) begin
      if (target[i]) begin
        target_index = target_index | 3'(i);
      end
    end
  end

  // trigger outcome
  logic               allocate;
  logic [STREAMS-1:0] allocated;
  logic [STREAMS-1:0] extended;
  logic [STREAMS-1:0] touched;

  assign allocate = trigger_first && in_window == '0;
  assign allocated = allocate ? target : '0;
  assign extended = trigger_valid ? in_window : '0;
  assign touched = allocated | extended;
  assign stream_allocated = allocated;

  assign first_read_used = allocate && first_read_room && trigger_pos != newest_pos;
  assign first_read_stream = target_index;
  assign first_read_epoch = stream_epoch[target_index] + 3'd1;
  assign first_read_lap = start_pos[PTR_BITS-1];

  // useful counts and issue degree
  logic [STREAMS-1:0] degree_open;

  if (spf_rev_pkg::FINAL_REVISION) begin : throttle
    logic       record_valid;
    logic       record_used;
    logic [2:0] record_stream;
    logic [2:0] record_epoch;
    logic [7:0] threshold;
    logic [4:0] lookahead;

    // feedback and settings input registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_valid <= 1'b0;
        threshold <= '0;
        lookahead <= 5'd1;
      end else begin
        record_valid <= feedback_valid;
        threshold <= useful_threshold;
        lookahead <= (lookahead_setting == '0) ? 5'd1 : lookahead_setting;
      end
    end

    always_ff @(posedge clk) begin
      record_used <= feedback_used;
      record_stream <= feedback_stream;
      record_epoch <= feedback_epoch;
    end

    // one step, shared by the stream that the record names
    logic [7:0] counts [STREAMS];
    logic [7:0] record_count;
    logic       record_counted;
    logic [7:0] stepped_count;

    assign record_count = counts[record_stream];
    assign record_counted = record_valid && stream_valid[record_stream] && stream_epoch[record_stream] == record_epoch && (record_used ? record_count != 8'hFF : record_count != 8'h00);
    assign stepped_count = record_count + {{7{!record_used}}, 1'b1};

    for (genvar i = 0; i < STREAMS; i++) begin : stream_useful
      logic                counted;
      logic                count_clk;
      logic [7:0]          count;
      logic [PTR_BITS-1:0] room;

      // an allocation at the same edge wins, and the count starts again at 0
      assign counted = record_counted && record_stream == 3'(i) && !allocated[i];

      spf_clock_gate u_count_gate (
        .clk      (clk),
        .enable   (!rst_n || allocated[i] || counted),
        .scan_en  (scan_en),
        .gated_clk(count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (!rst_n || allocated[i]) begin
          count <= '0;
        end else begin
          count <= stepped_count;
        end
      end

      assign counts[i] = count;

      // the degree is decided here from registered values and has no flop of its own. the read request register
      // already adds an edge before the log captures the read, and a degree flop would add a second one.
      assign room = stream_end[i] - stream_read[i] - PTR_BITS'(lookahead);
      assign degree_open[i] = count >= threshold || !room[PTR_BITS-1];
    end
  end else begin : full_degree
    assign degree_open = '1;
  end

  // read eligibility and lapping. a stream is lapped once it reads more than 2,048 entries behind the write
  // pointer, decided from one compare of the low bits.
  logic [STREAMS-1:0] level_with_write;
  logic [STREAMS-1:0] behind_low;
  logic [STREAMS-1:0] readable;
  logic [STREAMS-1:0] lapped;

  // a lapped stream can still win a read in the cycle it ends. the entry register drops that read, because the stream is gone by then.
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      level_with_write[i] = stream_read[i][POS_BITS-1:0] == write_pointer[POS_BITS-1:0];
      behind_low[i] = write_pointer[POS_BITS-1:0] < stream_read[i][POS_BITS-1:0];
      readable[i] = stream_valid[i] && stream_read[i] != stream_end[i] && (!level_with_write[i] || stream_read[i][PTR_BITS-1] != write_pointer[PTR_BITS-1]) && degree_open[i];
      lapped[i] = stream_valid[i] && !level_with_write[i] && (write_pointer[PTR_BITS-1] ^ stream_read[i][PTR_BITS-1] ^ behind_low[i]);
    end
  end

  // oldest pending own-entry check
  logic [STREAMS-1:0] check_waiting;
  logic [STREAMS-1:0] oldest_check;
  logic [2:0]         check_index;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      check_waiting[i] = stream_valid[i] && stream_check[i] == CHECK_PENDING;
    end
  end

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      oldest_check[i] = check_waiting[i];
      for (int j = 0; j < STREAMS; j++) begin
        if (j < i) begin
          oldest_check[i] = oldest_check[i] && (!check_waiting[j] || !allocation_order[pair_index(j, i)]);
        end else if (j > i) begin
          oldest_check[i] = oldest_check[i] && (!check_waiting[j] || allocation_order[pair_index(i, j)]);
        end
      end
    end
  end

  always_comb begin
    check_index = '0;
    for (int i = 0; i < STREAMS; i++) begin
      if (oldest_check[i]) begin
        check_index = check_index | 3'(i);
      end
    end
  end

  // round-robin stream read
  logic [STREAMS-1:0] readable_masked;
  logic [STREAMS-1:0] read_pick;
  logic [2:0]         read_index;

  assign readable_masked = readable & round_robin_mask;
  assign read_pick = (readable_masked != '0) ? readable_masked & (~readable_masked + 8'd1) : readable & (~readable + 8'd1);

  always_comb begin
    read_index = '0;
    for (int i = 0; i < STREAMS; i++) begin
      if (read_pick[i]) begin
        read_index = read_index | 3'(i);
      end
    end
  end

  // log read grant
  logic                any_check;
  logic                any_read;
  logic [STREAMS-1:0]  granted_check;
  logic [STREAMS-1:0]  granted_read;
  logic [STREAMS-1:0]  grant_pick;
  logic [PTR_BITS-1:0] check_pos;
  logic [PTR_BITS-1:0] read_pos;

  assign any_check = check_waiting != '0;
  assign any_read = readable != '0 && read_room;
  assign grant_valid = request_slot_free && (any_check || any_read);
  assign grant_check = any_check;
  assign grant_stream = any_check ? check_index : read_index;
  assign grant_pick = any_check ? oldest_check : read_pick;
  assign granted_check = (grant_valid && any_check) ? oldest_check : '0;
  assign granted_read = (grant_valid && !any_check) ? read_pick : '0;

  always_comb begin
    check_pos = '0;
    read_pos = '0;
    grant_epoch = '0;
    for (int i = 0; i < STREAMS; i++) begin
      if (oldest_check[i]) begin
        check_pos = check_pos | stream_old_pos[i];
      end
      if (read_pick[i]) begin
        read_pos = read_pos | stream_read[i];
      end
      if (grant_pick[i]) begin
        grant_epoch = grant_epoch | stream_epoch[i];
      end
    end
  end

  assign grant_pos = any_check ? check_pos : read_pos;

  // check results and lap ends
  logic [STREAMS-1:0] check_done;
  logic [STREAMS-1:0] check_failed;
  logic [STREAMS-1:0] lap_ended;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      check_done[i] = check_valid && check_stream == 3'(i) && check_epoch == stream_epoch[i] && stream_valid[i] && stream_check[i] == CHECK_ISSUED;
      check_failed[i] = check_done[i] && !check_pass;
      lap_ended[i] = lap_end_valid && lap_end_stream == 3'(i) && lap_end_epoch == stream_epoch[i] && stream_valid[i];
    end
  end

  // window length, at least 64 entries once the upper bits differ by more than the borrow from the lower ones
  logic [STREAMS-1:0] window_full;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      if (end_borrow[i]) begin
        window_full[i] = stream_end[i][PTR_BITS-1:6] != stream_old_pos[i][PTR_BITS-1:6] + 6'd1;
      end else begin
        window_full[i] = !end_upper_equal[i];
      end
    end
  end

  // next stream state
  logic [STREAMS-1:0]  state_enable;
  logic [STREAMS-1:0]  next_valid;
  logic [2:0]          next_epoch [STREAMS];
  logic [PTR_BITS-1:0] next_old_pos [STREAMS];
  logic [PTR_BITS-1:0] next_read [STREAMS];
  logic [PTR_BITS-1:0] next_end [STREAMS];
  check_state_t        next_check [STREAMS];

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      state_enable[i] = !rst_n || trigger_valid || granted_check[i] || granted_read[i] || check_done[i] || lap_ended[i] || lapped[i];
      next_valid[i] = stream_valid[i] && !check_failed[i] && !lap_ended[i] && !lapped[i];
      next_epoch[i] = stream_epoch[i];
      next_old_pos[i] = stream_old_pos[i];
      next_read[i] = stream_read[i];
      next_end[i] = stream_end[i];
      next_check[i] = stream_check[i];

      if (extended[i]) begin
        next_end[i] = stream_end[i] + 12'd1;
      end

      // the window stays within 64 entries, so its circular compare holds
      if (extended[i] && window_full[i] && stream_check[i] == CHECK_PASSED) begin
        next_old_pos[i] = stream_old_pos[i] + 12'd1;
      end

      if (granted_read[i]) begin
        next_read[i] = stream_read[i] + 12'd1;
      end

      if (granted_check[i]) begin
        next_check[i] = CHECK_ISSUED;
      end else if (check_done[i] && check_pass) begin
        next_check[i] = CHECK_PASSED;
      end

      if (allocated[i]) begin
        next_valid[i] = 1'b1;
        next_epoch[i] = stream_epoch[i] + 3'd1;
        next_old_pos[i] = old_pos;
        next_read[i] = first_read_used ? second_pos : start_pos;
        next_end[i] = new_end;
        next_check[i] = CHECK_PENDING;
      end
    end
  end

  for (genvar i = 0; i < STREAMS; i++) begin : stream_regs
    logic                   state_clk;
    logic                   region_clk;
    logic                   valid_q;
    logic [2:0]             epoch_q;
    logic [PTR_BITS-1:0]    old_pos_q;
    logic [PTR_BITS-1:0]    read_q;
    logic [PTR_BITS-1:0]    end_q;
    check_state_t           check_q;
    logic [REGION_BITS-1:0] region_q;

    spf_clock_gate u_state_gate (
      .clk      (clk),
      .enable   (state_enable[i]),
      .scan_en  (scan_en),
      .gated_clk(state_clk)
    );

    spf_clock_gate u_region_gate (
      .clk      (clk),
      .enable   (allocated[i]),
      .scan_en  (scan_en),
      .gated_clk(region_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        epoch_q <= '0;
        old_pos_q <= '0;
        read_q <= '0;
        end_q <= '0;
        check_q <= CHECK_PENDING;
      end else begin
        valid_q <= next_valid[i];
        epoch_q <= next_epoch[i];
        old_pos_q <= next_old_pos[i];
        read_q <= next_read[i];
        end_q <= next_end[i];
        check_q <= next_check[i];
      end
    end

    always_ff @(posedge region_clk) begin
      region_q <= trigger_region;
    end

    assign stream_valid[i] = valid_q;
    assign stream_epoch[i] = epoch_q;
    assign stream_old_pos[i] = old_pos_q;
    assign stream_read[i] = read_q;
    assign stream_end[i] = end_q;
    assign stream_check[i] = check_q;
    assign stream_checked[i] = check_q == CHECK_PASSED;
    assign stream_region[i] = region_q;
  end

  // replacement and allocation order
  logic [PAIRS-1:0] next_recency;
  logic [PAIRS-1:0] next_allocation_order;
  logic             recency_clk;
  logic             order_clk;

  always_comb begin
    next_recency = recency;
    next_allocation_order = allocation_order;
    for (int i = 0; i < STREAMS; i++) begin
      for (int j = 0; j < STREAMS; j++) begin
        if (j > i && touched[i] && !touched[j]) begin
          next_recency[pair_index(i, j)] = 1'b0;
        end else if (j > i && touched[j] && !touched[i]) begin
          next_recency[pair_index(i, j)] = 1'b1;
        end

        if (j > i && allocated[i]) begin
          next_allocation_order[pair_index(i, j)] = 1'b0;
        end else if (j > i && allocated[j]) begin
          next_allocation_order[pair_index(i, j)] = 1'b1;
        end
      end
    end
  end

  spf_clock_gate u_recency_gate (
    .clk      (clk),
    .enable   (!rst_n || trigger_valid),
    .scan_en  (scan_en),
    .gated_clk(recency_clk)
  );

  spf_clock_gate u_order_gate (
    .clk      (clk),
    .enable   (!rst_n || trigger_valid),
    .scan_en  (scan_en),
    .gated_clk(order_clk)
  );

  always_ff @(posedge recency_clk) begin
    if (!rst_n) begin
      recency <= '1;
    end else begin
      recency <= next_recency;
    end
  end

  always_ff @(posedge order_clk) begin
    if (!rst_n) begin
      allocation_order <= '1;
    end else begin
      allocation_order <= next_allocation_order;
    end
  end

  // round-robin mask and event strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_mask <= '1;
      evt_alloc <= 1'b0;
      evt_cancel <= 1'b0;
    end else begin
      if (grant_valid && !any_check) begin
        round_robin_mask <= ~(read_pick | (read_pick - 8'd1));
      end
      evt_alloc <= allocate;
      evt_cancel <= check_failed != '0;
    end
  end

endmodule
