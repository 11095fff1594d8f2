module spf_bank_pattern
  import spf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      walk,
  input  logic [ROW_BITS-1:0]       walk_row,
  input  logic                      request_valid,
  input  logic [KEY_BITS-1:0]       request_key,
  input  logic                      gen_push,
  input  logic [KEY_BITS-1:0]       gen_key,
  input  logic [FOOTPRINT_BITS-1:0] gen_footprint,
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
  logic [ENTRY_BITS-1:0]     head;
  logic [KEY_BITS-1:0]       head_key;
  logic [FOOTPRINT_BITS-1:0] head_footprint;
  logic [ROW_BITS-1:0]       head_row;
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
  logic                      lookup_valid;
  logic                      lookup_walk;
  logic [KEY_BITS-1:0]       lookup_key;
  logic                      lookup_forward;
  logic                      head_match;
  logic [1:0]                lookup_hit;
  logic [FOOTPRINT_BITS-1:0] lookup_footprint [2];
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
    .pop          (write),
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
  assign write = !walk && !request_valid && decided;
  assign start = !walk && !request_valid && !decided && !reading && !empty;
  assign decided_word = {1'b1, head_key, head_footprint, decided_confidence, 1'b0};

  for (genvar w = 0; w < 2; w++) begin : g_way
    spf_sram_256x64 u_way (
      .clk  (clk),
      .ce   (walk || request_valid || start || (write && decided_way == 1'(w))),
      .we   (walk || write),
      .addr (walk ? walk_row : request_valid ? pattern_row(request_key) : head_row),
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
      end else if (write) begin
        decided <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      holds_key[w] = way_word[w][63] && way_word[w][62:35] == head_key;
    end
  end

  // the way written last is looked up with the read, before the memory answers
  always_ff @(posedge clk) begin
    if (start) begin
      row_written_last <= written_last[head_row];
    end
  end

  // the way holding the key, else an invalid way, else the way not written last
  always_ff @(posedge clk) begin
    if (reading) begin
      if (holds_key[0]) begin
        decided_way <= 1'b0;
        decided_confidence <= way_word[0][2:1];
      end else if (holds_key[1]) begin
        decided_way <= 1'b1;
        decided_confidence <= way_word[1][2:1];
      end else begin
        decided_way <= way_word[0][63] && (!way_word[1][63] || !row_written_last);
        decided_confidence <= 2'd2;
      end
    end
  end

  // way-written register
  spf_clock_gate u_written_gate (
    .clk      (clk),
    .enable   (write || !rst_n),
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
    lookup_forward <= (decided || reading) && head_row == pattern_row(request_key);
  end

  assign head_match = head_key == lookup_key;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (lookup_forward && decided_way == 1'(w)) begin
        lookup_hit[w] = head_match;
        lookup_footprint[w] = head_footprint;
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
      pat_rsp_hit <= take_first || take_second;
      pat_rsp_footprint <= ({FOOTPRINT_BITS{take_first}} & lookup_footprint[0]) | ({FOOTPRINT_BITS{take_second}} & lookup_footprint[1]);
    end
  end

endmodule
