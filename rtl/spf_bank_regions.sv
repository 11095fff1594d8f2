module spf_bank_regions
  import spf_pkg::*;
#(
  parameter int ACTIVE_REGIONS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      walk,
  input  logic                      close_enable,
  input  logic [7:0]                close_threshold,
  input  logic                      access_valid,
  input  logic [REGION_BITS-1:0]    access_region,
  input  logic [KEY_BITS-1:0]       access_key,
  output logic                      trigger,
  output logic                      gen_push,
  output logic [KEY_BITS-1:0]       gen_key,
  output logic [FOOTPRINT_BITS-1:0] gen_footprint
);

  localparam int N = ACTIVE_REGIONS;
  localparam int PAIRS = N * (N - 1) / 2;

  // bit of the order matrix for entries first < second
  function automatic int pair_index(input int first, input int second);
    return first * (2 * N - first - 1) / 2 + second - first - 1;
  endfunction

  // lowest set bit, with the OR of the lower bits built as a log-depth prefix
  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    logic [N-1:0] below;
    below = bits << 1;
    for (int span = 1; span < N; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  logic [N-1:0]              valid;
  logic [REGION_BITS-1:0]    region [N];
  logic [KEY_BITS-1:0]       key [N];
  logic [FOOTPRINT_BITS-1:0] footprint [N];
  logic [7:0]                age [N];

  // The victim order is one bit per pair of entries, set when the lower
  // numbered entry goes first, so the oldest entry is found without comparing ages.
  logic [PAIRS-1:0] older;

  logic [N-1:0]              match;
  logic                      any_match;
  logic [N-1:0]              free;
  logic                      any_free;
  logic [N-1:0]              goes_before [N];
  logic [N-1:0]              oldest;
  logic [N-1:0]              victim;
  logic [N-1:0]              load;
  logic [N-1:0]              used;
  logic                      evict;
  logic [N-1:0]              saturating;
  logic [N-1:0]              candidate;
  logic [N-1:0]              first_candidate;
  logic [N-1:0]              second_candidate;
  logic [N-1:0]              close_pick;
  logic                      close;
  logic [N-1:0]              closed;
  logic [FOOTPRINT_BITS-1:0] block_bit;
  logic                      close_pending;
  logic [N-1:0]              close_entry;
  logic [N-1:0]              gen_select;
  logic [N-1:0]              key_column [KEY_BITS];
  logic [N-1:0]              footprint_column [FOOTPRINT_BITS];
  logic                      state_clk;

  // match
  always_comb begin
    for (int i = 0; i < N; i++) begin
      match[i] = access_valid && valid[i] && region[i] == access_region;
    end
  end

  assign any_match = |match;
  assign trigger = access_valid && !any_match;

  // victim from registered state
  assign free = ~valid;
  assign any_free = |free;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (j > i) begin
          goes_before[i][j] = older[pair_index(i, j)];
        end else if (j < i) begin
          goes_before[i][j] = !older[pair_index(j, i)];
        end else begin
          goes_before[i][j] = 1'b1;
        end
      end
      oldest[i] = &goes_before[i];
    end
  end

  assign victim = ({N{any_free}} & lowest(free)) | ({N{!any_free}} & oldest);
  assign load = {N{trigger}} & victim;
  assign used = match | load;
  assign evict = trigger && !any_free;

  // closing candidates after ageing
  always_comb begin
    for (int i = 0; i < N; i++) begin
      saturating[i] = valid[i] && (&age[i][7:1]);
      candidate[i] = valid[i] && age[i] >= close_threshold;
    end
  end

  assign first_candidate = lowest(candidate);
  assign second_candidate = lowest(candidate & ~first_candidate);
  assign close_pick = |(match & first_candidate) ? second_candidate : first_candidate;
  assign close = access_valid && close_enable && !evict && |close_pick;
  assign closed = {N{close}} & close_pick;

  // valid, ages and order
  spf_clock_gate u_state_gate (
    .clk      (clk),
    .enable   (access_valid || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid | load) & ~closed;
    end
  end

  always_ff @(posedge state_clk) begin
    for (int i = 0; i < N; i++) begin
      if (used[i]) begin
        age[i] <= '0;
      end else if (age[i] != 8'hff) begin
        age[i] <= age[i] + 8'd1;
      end
    end
  end

  // Entries that both reach 255 tie, and a tie goes to the lower number.
  always_ff @(posedge state_clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (used[i]) begin
          older[pair_index(i, j)] <= 1'b0;
        end else if (used[j]) begin
          older[pair_index(i, j)] <= 1'b1;
        end else if (saturating[i] && saturating[j]) begin
          older[pair_index(i, j)] <= 1'b1;
        end
      end
    end
  end

  // entry contents
  assign block_bit = FOOTPRINT_BITS'(1) << access_key[4:0];

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic                      identity_clk;
    logic                      footprint_clk;
    logic [REGION_BITS-1:0]    entry_region;
    logic [KEY_BITS-1:0]       entry_key;
    logic [FOOTPRINT_BITS-1:0] entry_footprint;

    spf_clock_gate u_identity_gate (
      .clk      (clk),
      .enable   (load[i]),
      .scan_en  (scan_en),
      .gated_clk(identity_clk)
    );

    spf_clock_gate u_footprint_gate (
      .clk      (clk),
      .enable   (used[i]),
      .scan_en  (scan_en),
      .gated_clk(footprint_clk)
    );

    always_ff @(posedge identity_clk) begin
      entry_region <= access_region;
      entry_key <= access_key;
    end

    always_ff @(posedge footprint_clk) begin
      entry_footprint <= ({FOOTPRINT_BITS{match[i]}} & entry_footprint) | block_bit;
    end

    assign region[i] = entry_region;
    assign key[i] = entry_key;
    assign footprint[i] = entry_footprint;
  end

  // ended generations
  // A closed entry is read one cycle later, before a trigger can reuse it, and
  // an eviction cannot fall in that cycle because the closed entry is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else begin
      close_pending <= close && !walk;
    end
  end

  always_ff @(posedge clk) begin
    close_entry <= closed;
  end

  assign gen_select = close_pending ? close_entry : victim;
  assign gen_push = close_pending || (evict && !walk);

  always_comb begin
    for (int b = 0; b < KEY_BITS; b++) begin
      for (int i = 0; i < N; i++) begin
        key_column[b][i] = key[i][b];
      end
      gen_key[b] = |(gen_select & key_column[b]);
    end
    for (int b = 0; b < FOOTPRINT_BITS; b++) begin
      for (int i = 0; i < N; i++) begin
        footprint_column[b][i] = footprint[i][b];
      end
      gen_footprint[b] = |(gen_select & footprint_column[b]);
    end
  end

endmodule
