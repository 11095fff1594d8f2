module spf_replay_expander
  import spf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [7:0]                  stream_valid,
  input  logic [7:0]                  stream_allocated,
  input  logic [7:0]                  stream_checked,
  input  logic                        staged_valid,
  input  logic                        head_valid,
  input  logic [REGION_BITS-1:0]      head_region,
  input  logic [FOOTPRINT_BITS-1:0]   head_footprint,
  input  logic [2:0]                  head_stream,
  input  logic [2:0]                  head_epoch,
  input  logic [1:0]                  head_check,
  output logic                        head_pop,
  input  logic                        queue_room,
  output logic                        block_valid,
  output logic [47:0]                 block_data
);

  logic                      current_valid;
  logic [REGION_BITS-1:0]    current_region;
  logic [FOOTPRINT_BITS-1:0] current_footprint;
  logic [2:0]                current_stream;
  logic [2:0]                current_epoch;
  logic [1:0]                current_check;

  // stream state of the entry in hand. an entry can wait in the staging store and here for any number of
  // allocations of its stream, so its epoch cannot tell whether it belongs to the stream's latest allocation. the
  // store and this register keep every entry in order, so at an allocation the entries held from the store's input
  // to the end of the entry in hand are the oldest ones. the stream counts them down as entries are released, and
  // the entry in hand is stale while its stream's count is not zero.
  logic [5:0]      held_count;
  logic [7:0][5:0] stale_count;
  logic [7:0]      stale;
  logic            current_live;
  logic            current_drop;
  logic            current_release;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stale[i] = stale_count[i] != '0;
    end
  end

  assign current_live = stream_valid[current_stream] && !stale[current_stream];
  assign current_drop = current_valid && !current_live;
  assign block_valid = current_valid && current_live && stream_checked[current_stream] && queue_room;

  // lowest block first
  logic [FOOTPRINT_BITS-1:0] remaining;
  logic [4:0]                offset;
  logic                      last_block;

  assign remaining = current_footprint & (current_footprint - 32'd1);
  assign last_block = remaining == '0;

  always_comb begin
    offset = '0;
    for (int i = FOOTPRINT_BITS - 1; i >= 0; i--) begin
      if (current_footprint[i]) begin
        offset = 5'(i);
      end
    end
  end

  assign block_data = {current_region, offset, current_stream, current_epoch, current_check};

  // next entry
  logic current_free;
  logic footprint_load;
  logic entry_clk;
  logic footprint_clk;

  assign current_free = !current_valid || current_drop || (block_valid && last_block);
  assign current_release = current_valid && current_free;
  assign head_pop = current_free && head_valid;
  assign footprint_load = head_pop || block_valid;

  // at most 32 staging rows, the word read from them, the staging head register and the entry in hand
  logic [5:0] held_next;

  assign held_next = held_count + 6'(staged_valid) - 6'(current_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      stale_count <= '0;
    end else begin
      held_count <= held_next;
      for (int i = 0; i < 8; i++) begin
        if (stream_allocated[i]) begin
          stale_count[i] <= held_next;
        end else if (current_release && stale[i]) begin
          stale_count[i] <= stale_count[i] - 6'd1;
        end
      end
    end
  end

  spf_clock_gate u_entry_gate (
    .clk      (clk),
    .enable   (head_pop),
    .scan_en  (scan_en),
    .gated_clk(entry_clk)
  );

  spf_clock_gate u_footprint_gate (
    .clk      (clk),
    .enable   (footprint_load),
    .scan_en  (scan_en),
    .gated_clk(footprint_clk)
  );

  always_ff @(posedge entry_clk) begin
    current_region <= head_region;
    current_stream <= head_stream;
    current_epoch <= head_epoch;
    current_check <= head_check;
  end

  always_ff @(posedge footprint_clk) begin
    current_footprint <= head_pop ? head_footprint : remaining;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (current_free) begin
      current_valid <= head_valid;
    end
  end

endmodule
