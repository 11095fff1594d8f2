module spf_bank_pattern
  import spf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      walk,
  input  logic [ROW_BITS-1:0]       walk_row,
  input  logic [1:0]                conf_threshold,
  input  logic                      request_valid,
  input  logic [KEY_BITS-1:0]       request_key,
  input  logic                      gen_push,
  input  logic [KEY_BITS-1:0]       gen_key,
  input  logic [FOOTPRINT_BITS-1:0] gen_footprint,
  input  logic                      update_ready,
  input  logic [KEY_BITS-1:0]       update_key,
  input  logic [2:0]                update_step,
  output logic                      update_done,
  output logic                      update_missed,
  output logic                      pat_rsp_valid,
  output logic                      pat_rsp_hit,
  output logic [FOOTPRINT_BITS-1:0] pat_rsp_footprint,
  output logic                      evt_gen_drop
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = KEY_BITS + FOOTPRINT_BITS;
  localparam int ROWS = 1 << ROW_BITS;

  logic                      full;
  logic                      empty;
  logic                      write;
  logic                      generation_write;
  logic                      missed;
  logic [ENTRY_BITS-1:0]     head;
  logic [KEY_BITS-1:0]       head_key;
  logic [FOOTPRINT_BITS-1:0] head_footprint;
  logic [ROW_BITS-1:0]       head_row;
  logic [KEY_BITS-1:0]       rmw_key;
  logic [ROW_BITS-1:0]       rmw_row;
  logic [FOOTPRINT_BITS-1:0] rmw_footprint;
  logic                      start;
  logic                      reading;
  logic                      decided;
  logic                      decided_way;
  logic [1:0]                decided_confidence;
  logic [63:0]               decided_word;
  logic [ROWS-1:0]           written_last;
  logic                      row_written_last;
  logic [63:0]               way_word [2];
  logic [1:0]                holds_key;
  logic [1:0]                next_confidence [2];
  logic                      lookup_valid;
  logic                      lookup_walk;
  logic [KEY_BITS-1:0]       lookup_key;
  logic                      lookup_forward;
  logic                      rmw_match;
  logic [1:0]                lookup_hit;
  logic [FOOTPRINT_BITS-1:0] lookup_footprint [2];
  logic [1:0]                forward;
  logic [1:0]                pass;
  logic                      take_first;
  logic                      take_second;
  logic                      written_clk;

  // generation write queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_gen_drop <= 1'b0;
    end else begin
      evt_gen_drop <= gen_push && full;
    end
  end

  spf_bank_write_queue #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (gen_push),
    .push_data    ({gen_key, gen_footprint}),
    .pop          (generation_write),
    .full         (full),
    .empty        (empty),
    .head         (head),
    .valid        (),
    .write_pointer(),
    .entries      ()
  );

  assign head_key = head[ENTRY_BITS-1 -: KEY_BITS];
  assign head_footprint = head[FOOTPRINT_BITS-1:0];
  assign head_row = pattern_row(head_key);

  // memory slots
  // The walk goes first, then the pattern read in its fixed slot, then the
  // decided write, then the read that starts the next read-modify-write.
  assign rmw_row = pattern_row(rmw_key);
  assign decided_word = {1'b1, rmw_key, rmw_footprint, decided_confidence, 1'b0};

  for (genvar w = 0; w < 2; w++) begin : g_way
    spf_sram_256x64 u_way (
      .clk  (clk),
      .ce   (walk || request_valid || start || (write && decided_way == 1'(w))),
      .we   (walk || write),
      .addr (walk ? walk_row : request_valid ? pattern_row(request_key) : rmw_row),
      .wdata(walk ? 64'b0 : decided_word),
      .rdata(way_word[w])
    );
  end

  // read-modify-write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      decided <= 1'b0;
    end else begin
      reading <= start;
      if (reading) begin
        decided <= 1'b1;
      end else if (write || missed) begin
        decided <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      holds_key[w] = way_word[w][63] && way_word[w][62:35] == rmw_key;
    end
  end

  // the way written last is looked up with the read, before the memory answers
  always_ff @(posedge clk) begin
    if (start) begin
      row_written_last <= written_last[head_row];
    end
  end

  if (spf_rev_pkg::FINAL_REVISION) begin : g_update
    logic                      updating;
    logic                      rmw_update;
    logic                      decided_found;
    logic                      footprint_clk;
    logic [FOOTPRINT_BITS-1:0] decided_footprint;
    logic [1:0]                after_generation [2];
    logic [1:0]                after_update [2];
    logic signed [3:0]         sum [2];

    // A generation write waiting in its queue starts before the update, and
    // the kind in flight is held, since a generation can be queued meanwhile.
    assign write = !walk && !request_valid && decided && decided_found;
    assign start = !walk && !request_valid && !decided && !reading && (!empty || update_ready);
    assign rmw_update = (reading || decided) ? updating : empty;
    assign rmw_key = rmw_update ? update_key : head_key;
    assign rmw_footprint = decided_footprint;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        updating <= 1'b0;
      end else if (start) begin
        updating <= empty;
      end
    end

    // an update whose key has gone leaves without a write
    assign missed = decided && !decided_found;
    assign generation_write = write && !updating;
    assign update_done = (write && updating) || missed;
    assign update_missed = missed;

    // confidence after an agreeing generation and after a net step
    always_comb begin
      for (int w = 0; w < 2; w++) begin
        if (way_word[w][34:3] == head_footprint && way_word[w][2:1] != 2'd3) begin
          after_generation[w] = way_word[w][2:1] + 2'd1;
        end else begin
          after_generation[w] = way_word[w][2:1];
        end
        sum[w] = $signed({2'b00, way_word[w][2:1]}) + $signed({update_step[2], update_step});
        if (sum[w] < 0) begin
          after_update[w] = 2'd0;
        end else if (sum[w] > 3) begin
          after_update[w] = 2'd3;
        end else begin
          after_update[w] = sum[w][1:0];
        end
        next_confidence[w] = updating ? after_update[w] : after_generation[w];
      end
    end

    always_ff @(posedge clk) begin
      if (reading) begin
        decided_found <= !updating || (|holds_key);
      end
    end

    // An update writes back the footprint it read, so the word is held here
    // for the write and for forwarding into pattern reads.
    spf_clock_gate u_footprint_gate (
      .clk      (clk),
      .enable   (reading),
      .scan_en  (scan_en),
      .gated_clk(footprint_clk)
    );

    always_ff @(posedge footprint_clk) begin
      if (!updating) begin
        decided_footprint <= head_footprint;
      end else if (holds_key[0]) begin
        decided_footprint <= way_word[0][34:3];
      end else begin
        decided_footprint <= way_word[1][34:3];
      end
    end

    // masking of low-confidence patterns
    always_comb begin
      for (int w = 0; w < 2; w++) begin
        forward[w] = lookup_forward && decided_found && decided_way == 1'(w);
        pass[w] = (forward[w] ? decided_confidence : way_word[w][2:1]) >= conf_threshold;
      end
    end
  end else begin : g_generation
    assign write = !walk && !request_valid && decided;
    assign start = !walk && !request_valid && !decided && !reading && !empty;
    assign rmw_key = head_key;
    assign rmw_footprint = head_footprint;
    assign missed = 1'b0;
    assign generation_write = write;
    assign update_done = 1'b0;
    assign update_missed = 1'b0;

    always_comb begin
      for (int w = 0; w < 2; w++) begin
        next_confidence[w] = way_word[w][2:1];
        forward[w] = lookup_forward && decided_way == 1'(w);
        pass[w] = 1'b1;
      end
    end
  end

  // the way holding the key, else an invalid way, else the way not written last
  always_ff @(posedge clk) begin
    if (reading) begin
      if (holds_key[0]) begin
        decided_way <= 1'b0;
        decided_confidence <= next_confidence[0];
      end else if (holds_key[1]) begin
        decided_way <= 1'b1;
        decided_confidence <= next_confidence[1];
      end else begin
        decided_way <= way_word[0][63] && (!way_word[1][63] || !row_written_last);
        decided_confidence <= 2'd2;
      end
    end
  end

  // way-written register
  spf_clock_gate u_written_gate (
    .clk      (clk),
    .enable   (generation_write || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (!rst_n) begin
      written_last <= '0;
    end else begin
      written_last[head_row] <= decided_way;
    end
  end

  // pattern read
  // A write decided by the read edge is taken in place of its way. The row
  // check is made a cycle early, since the head cannot move at a read slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_walk <= walk;
    lookup_key <= request_key;
    lookup_forward <= (decided || reading) && rmw_row == pattern_row(request_key);
  end

  assign rmw_match = rmw_key == lookup_key;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (forward[w]) begin
        lookup_hit[w] = rmw_match;
        lookup_footprint[w] = rmw_footprint;
      end else begin
        lookup_hit[w] = way_word[w][63] && way_word[w][62:35] == lookup_key;
        lookup_footprint[w] = way_word[w][34:3];
      end
    end
  end

  assign take_first = lookup_valid && !lookup_walk && lookup_hit[0];
  assign take_second = lookup_valid && !lookup_walk && !lookup_hit[0] && lookup_hit[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pat_rsp_valid <= 1'b0;
      pat_rsp_hit <= 1'b0;
      pat_rsp_footprint <= '0;
    end else begin
      pat_rsp_valid <= lookup_valid;
      pat_rsp_hit <= (take_first && pass[0]) || (take_second && pass[1]);
      pat_rsp_footprint <= ({FOOTPRINT_BITS{take_first && pass[0]}} & lookup_footprint[0]) | ({FOOTPRINT_BITS{take_second && pass[1]}} & lookup_footprint[1]);
    end
  end

endmodule
