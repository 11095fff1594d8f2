module spf_bank_index
  import spf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   walk,
  input  logic [ROW_BITS-1:0]    walk_row,
  input  logic                   trigger,
  input  logic [REGION_BITS-1:0] access_region,
  input  logic [KEY_BITS-1:0]    access_key,
  input  logic                   access_miss,
  output logic                   trig_valid,
  output logic [REGION_BITS-1:0] trig_region,
  output logic [KEY_BITS-1:0]    trig_key,
  input  logic                   logpos_valid,
  input  logic [POS_BITS-1:0]    logpos_pos,
  output logic                   idx_valid,
  output logic                   idx_hit,
  output logic                   idx_miss,
  output logic [POS_BITS-1:0]    idx_pos,
  output logic [REGION_BITS-1:0] idx_region,
  input  logic                   record_valid,
  input  logic                   record_used,
  input  logic [REGION_BITS-1:0] record_region,
  input  logic [1:0]             record_check,
  output logic                   update_ready,
  output logic [KEY_BITS-1:0]    update_key,
  output logic [2:0]             update_step,
  input  logic                   update_done,
  input  logic                   update_missed,
  output logic                   evt_index_drop,
  output logic                   evt_conf_drop
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = ROW_BITS + TAG_BITS + POS_BITS + KEY_BITS;

  logic                   lookup;
  logic                   lookup_miss;
  logic [KEY_BITS-1:0]    result_key;
  logic                   write_valid;
  logic [ROW_BITS-1:0]    write_row;
  logic [TAG_BITS-1:0]    write_tag;
  logic [KEY_BITS-1:0]    write_key;
  logic                   push;
  logic                   pop;
  logic                   full;
  logic                   empty;
  logic [ENTRY_BITS-1:0]  head;
  logic [DEPTH-1:0]       queued;
  logic [1:0]             write_pointer;
  logic [ENTRY_BITS-1:0]  entries [DEPTH];
  logic                   memory_enable;
  logic                   memory_write;
  logic [ROW_BITS-1:0]    memory_row;
  logic [63:0]            read_word;
  logic [ROW_BITS-1:0]    lookup_row;
  logic [TAG_BITS-1:0]    lookup_tag;
  logic                   blocked;
  logic                   port_forward;
  logic                   port_result;
  logic                   queue_forward;
  logic [TAG_BITS-1:0]    queue_tag;
  logic [POS_BITS-1:0]    queue_pos;
  logic [POS_BITS-1:0]    stored_pos;
  logic                   stored_hit;
  logic                   stored_result;
  logic [POS_BITS-1:0]    found_pos;
  logic                   hit;

  // trigger register
  // Return ports are zero while not valid, since the top ORs the four banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
      lookup <= 1'b0;
      trig_region <= '0;
      trig_key <= '0;
    end else begin
      trig_valid <= trigger;
      lookup <= trigger && !walk;
      trig_region <= {REGION_BITS{trigger}} & access_region;
      trig_key <= {KEY_BITS{trigger}} & access_key;
    end
  end

  always_ff @(posedge clk) begin
    lookup_miss <= access_miss;
  end

  // trigger fields held until the log returns the position
  always_ff @(posedge clk) begin
    result_key <= trig_key;
    write_row <= index_row(idx_region);
    write_tag <= index_tag(idx_region);
    write_key <= result_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      evt_index_drop <= 1'b0;
    end else begin
      write_valid <= idx_valid;
      evt_index_drop <= push && full;
    end
  end

  // A position that finds the queue full is dropped even if the head is
  // written in the same cycle, which keeps the trigger off this decision.
  assign push = logpos_valid && write_valid;

  spf_bank_write_queue #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_data    ({write_row, write_tag, logpos_pos, write_key}),
    .pop          (pop),
    .full         (full),
    .empty        (empty),
    .head         (head),
    .valid        (queued),
    .write_pointer(write_pointer),
    .entries      (entries)
  );

  // memory port
  // Writes take the cycles without a trigger, so the trigger selects the address.
  assign pop = !walk && !trigger && !empty;

  spf_sram_256x64 u_index (
    .clk  (clk),
    .ce   (memory_enable),
    .we   (memory_write),
    .addr (memory_row),
    .wdata(walk ? 64'b0 : {1'b1, head[ENTRY_BITS-ROW_BITS-1:0]}),
    .rdata(read_word)
  );

  if (spf_rev_pkg::FINAL_REVISION) begin : g_confidence
    logic [DEPTH-1:0]       update_queued;
    logic [1:0]             update_write_pointer;
    logic [1:0]             update_read_pointer;
    logic [REGION_BITS-1:0] update_regions [DEPTH];
    logic [1:0]             update_checks [DEPTH];
    logic [2:0]             update_steps [DEPTH];
    logic [DEPTH-1:0]       same_pair;
    logic                   arrival;
    logic                   merge;
    logic                   accept;
    logic                   refuse;
    logic                   leave;
    logic [REGION_BITS-1:0] head_region;
    logic [1:0]             head_check;
    logic                   update_lookup;
    logic                   update_compare;
    logic                   update_looked;
    logic                   update_match;
    logic                   result_clk;

    // The lookup takes the port only when no position write is queued, so it
    // sees every position queued before it and needs no forwarding.
    assign memory_enable = walk || trigger || !empty || update_lookup;
    assign memory_write = walk || (!trigger && !empty);
    assign memory_row = walk ? walk_row : trigger ? index_row(access_region) : !empty ? head[ENTRY_BITS-1 -: ROW_BITS] : index_row(head_region);

    // arriving record
    // The head is left out of the merge, since its step may already be in use.
    // A full queue still takes the record when its head leaves at this edge.
    assign arrival = record_valid && !walk;

    always_comb begin
      for (int e = 0; e < DEPTH; e++) begin
        same_pair[e] = update_queued[e] && update_read_pointer != 2'(e) && update_regions[e] == record_region && update_checks[e] == record_check;
      end
    end

    assign merge = arrival && (|same_pair);
    assign accept = arrival && !merge && (!(&update_queued) || leave);
    assign refuse = arrival && !merge && (&update_queued) && !leave;

    // confidence queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_write_pointer <= '0;
        update_read_pointer <= '0;
        update_queued <= '0;
      end else begin
        if (accept) begin
          update_write_pointer <= update_write_pointer + 2'd1;
        end
        if (leave) begin
          update_read_pointer <= update_read_pointer + 2'd1;
        end
        for (int e = 0; e < DEPTH; e++) begin
          if (accept && update_write_pointer == 2'(e)) begin
            update_queued[e] <= 1'b1;
          end else if (leave && update_read_pointer == 2'(e)) begin
            update_queued[e] <= 1'b0;
          end
        end
      end
    end

    // A merge rewrites the entry's region and check with the same values, so
    // one clock gate serves the whole entry.
    for (genvar e = 0; e < DEPTH; e++) begin : g_update
      logic                   entry_clk;
      logic                   load;
      logic [REGION_BITS-1:0] entry_region;
      logic [1:0]             entry_check;
      logic [2:0]             entry_step;

      assign load = accept && update_write_pointer == 2'(e);

      spf_clock_gate u_gate (
        .clk      (clk),
        .enable   (load || (merge && same_pair[e])),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      // net step from -3 to +3 in two's complement
      always_ff @(posedge entry_clk) begin
        entry_region <= record_region;
        entry_check <= record_check;
        if (load) begin
          entry_step <= record_used ? 3'b001 : 3'b111;
        end else if (record_used && entry_step != 3'b011) begin
          entry_step <= entry_step + 3'd1;
        end else if (!record_used && entry_step != 3'b101) begin
          entry_step <= entry_step - 3'd1;
        end
      end

      assign update_regions[e] = entry_region;
      assign update_checks[e] = entry_check;
      assign update_steps[e] = entry_step;
    end

    assign head_region = update_regions[update_read_pointer];
    assign head_check = update_checks[update_read_pointer];
    assign update_step = update_steps[update_read_pointer];

    // lookup of the head
    // Walk and triggers take the port first, then the queued position writes.
    assign update_lookup = (|update_queued) && !update_compare && !update_looked && !walk && !trigger && empty;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_compare <= 1'b0;
        update_looked <= 1'b0;
      end else begin
        update_compare <= update_lookup;
        if (update_compare) begin
          update_looked <= 1'b1;
        end else if (leave) begin
          update_looked <= 1'b0;
        end
      end
    end

    spf_clock_gate u_result_gate (
      .clk      (clk),
      .enable   (update_compare),
      .scan_en  (scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      update_match <= read_word[63] && read_word[62:39] == index_tag(head_region) && key_check(read_word[27:0]) == head_check;
      update_key <= read_word[27:0];
    end

    // The head leaves one edge after a mismatch, or when the pattern table
    // has written it or found no way holding its key.
    assign update_ready = update_looked && update_match;
    assign leave = (update_looked && !update_match) || update_done;

    // at most one drop per edge, since a full queue takes the record when the head leaves
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        evt_conf_drop <= 1'b0;
      end else begin
        evt_conf_drop <= refuse || (update_looked && !update_match) || update_missed;
      end
    end
  end else begin : g_no_confidence
    assign memory_enable = walk || trigger || !empty;
    assign memory_write = walk || !trigger;
    assign memory_row = walk ? walk_row : trigger ? index_row(access_region) : head[ENTRY_BITS-1 -: ROW_BITS];
    assign update_ready = 1'b0;
    assign update_key = '0;
    assign update_step = '0;
    assign evt_conf_drop = 1'b0;
  end

  // forwarding from queued writes
  // The trigger of the previous cycle has no position yet, so a lookup of its
  // row reports no hit. A position arriving now is the newest write of its row.
  // The log returns every position, so the choice of that source is made from
  // the bank's own record and logpos_valid stays off the path.
  assign lookup_row = index_row(trig_region);
  assign lookup_tag = index_tag(trig_region);
  assign blocked = idx_valid && index_row(idx_region) == lookup_row;
  assign port_forward = write_valid && !full && write_row == lookup_row;

  // newest queued match
  always_comb begin
    queue_forward = 1'b0;
    queue_tag = '0;
    queue_pos = '0;
    for (int distance = DEPTH; distance >= 1; distance--) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (write_pointer == 2'(e + distance) && queued[e] && entries[e][ENTRY_BITS-1 -: ROW_BITS] == lookup_row) begin
          queue_forward = 1'b1;
          queue_tag = entries[e][ENTRY_BITS-ROW_BITS-1 -: TAG_BITS];
          queue_pos = entries[e][KEY_BITS +: POS_BITS];
        end
      end
    end
  end

  // The memory word arrives late and the position port later still, so each
  // source is compared on its own and selected at the end.
  assign stored_hit = queue_forward ? queue_tag == lookup_tag : read_word[63] && read_word[62:39] == lookup_tag;
  assign stored_pos = queue_forward ? queue_pos : read_word[38:28];
  assign stored_result = lookup && !blocked && stored_hit;
  assign port_result = lookup && !blocked && write_tag == lookup_tag;
  assign hit = port_forward ? port_result : stored_result;
  assign found_pos = port_forward ? {POS_BITS{port_result}} & logpos_pos : {POS_BITS{stored_result}} & stored_pos;

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_valid <= 1'b0;
      idx_hit <= 1'b0;
      idx_miss <= 1'b0;
      idx_pos <= '0;
      idx_region <= '0;
    end else begin
      idx_valid <= lookup;
      idx_hit <= hit;
      idx_miss <= lookup && lookup_miss;
      idx_pos <= found_pos;
      idx_region <= {REGION_BITS{lookup}} & trig_region;
    end
  end

endmodule
