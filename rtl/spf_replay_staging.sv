module spf_replay_staging
  import spf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        response_valid,
  input  logic                        response_token,
  input  logic [2:0]                  response_stream,
  input  logic [2:0]                  response_epoch,
  input  logic [REGION_BITS-1:0]      response_region,
  input  logic [1:0]                  response_check,
  input  logic                        pat_rsp_valid,
  input  logic                        pat_rsp_hit,
  input  logic [FOOTPRINT_BITS-1:0]   pat_rsp_footprint,
  input  logic [7:0]                  stream_valid,
  input  logic [7:0][2:0]             stream_epoch,
  output logic                        staged_valid,
  input  logic                        reserve_first,
  input  logic                        reserve_read,
  output logic                        first_read_room,
  output logic                        read_room,
  input  logic                        head_pop,
  output logic                        head_valid,
  output logic [REGION_BITS-1:0]      head_region,
  output logic [FOOTPRINT_BITS-1:0]   head_footprint,
  output logic [2:0]                  head_stream,
  output logic [2:0]                  head_epoch,
  output logic [1:0]                  head_check
);

  localparam int ENTRY_BITS = REGION_BITS + FOOTPRINT_BITS + 8;
  localparam int WORD_BITS = 46;
  localparam int ROWS = 32;

  // response to stage. a response is judged by its epoch only here: it left the log with a live epoch one edge
  // before its pattern read, and returns five edges after that read, so at most six allocations of its stream can
  // pass in its flight and the 3-bit epoch cannot come round again. once staged, an entry can wait for any number
  // of allocations, and the expander judges it by its stream's stale count instead.
  logic                  response_live;
  logic                  staged;
  logic [ENTRY_BITS-1:0] response_entry;

  assign response_live = stream_valid[response_stream] && stream_epoch[response_stream] == response_epoch;
  assign staged = response_valid && pat_rsp_valid && pat_rsp_hit && pat_rsp_footprint != '0 && response_live;
  assign staged_valid = staged;
  assign response_entry = {response_region, pat_rsp_footprint, response_stream, response_epoch, response_check};

  // fifo state
  logic [5:0]            rows_used;
  logic [4:0]            write_row;
  logic [4:0]            read_row;
  logic                  read_pending;
  logic                  held_valid;
  logic [ENTRY_BITS-1:0] held_entry;
  logic [ENTRY_BITS-1:0] memory_entry;

  // the head is the held entry, else the word read last cycle, else a response that may pass the memory
  logic                  response_direct;
  logic                  buffered;
  logic [ENTRY_BITS-1:0] head_entry;

  assign response_direct = staged && rows_used == '0;
  assign buffered = held_valid || read_pending;
  assign head_valid = buffered || response_direct;
  assign head_entry = held_valid ? held_entry : read_pending ? memory_entry : response_entry;
  assign {head_region, head_footprint, head_stream, head_epoch, head_check} = head_entry;

  logic response_bypass;
  logic response_write;
  logic held_load;
  logic held_valid_next;
  logic read_issue;

  assign response_bypass = response_direct && (head_pop || !buffered);
  assign response_write = staged && !response_bypass;
  assign held_valid_next = head_pop ? buffered && response_direct : head_valid;
  assign held_load = head_pop ? response_bypass && buffered : !held_valid && head_valid;
  assign read_issue = rows_used != '0 && !held_valid_next;

  logic                  held_clk;
  logic [ENTRY_BITS-1:0] held_source;

  assign held_source = (head_pop || !read_pending) ? response_entry : memory_entry;

  spf_clock_gate u_held_gate (
    .clk      (clk),
    .enable   (held_load),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_entry <= held_source;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      read_pending <= 1'b0;
      rows_used <= '0;
      write_row <= '0;
      read_row <= '0;
    end else begin
      held_valid <= held_valid_next;
      read_pending <= read_issue;
      rows_used <= rows_used + 6'(response_write) - 6'(read_issue);
      if (response_write) begin
        write_row <= write_row + 5'd1;
      end
      if (read_issue) begin
        read_row <= read_row + 5'd1;
      end
    end
  end

  // staging memories side by side
  logic [2*WORD_BITS-1:0] write_word;
  logic [2*WORD_BITS-1:0] read_word;

  assign write_word = {{(2 * WORD_BITS - ENTRY_BITS){1'b0}}, response_entry};
  assign memory_entry = read_word[ENTRY_BITS-1:0];

  spf_sram_32x46_2p u_store_lo (
    .clk         (clk),
    .write_enable(response_write),
    .write_addr  (write_row),
    .write_data  (write_word[WORD_BITS-1:0]),
    .read_enable (read_issue),
    .read_addr   (read_row),
    .read_data   (read_word[WORD_BITS-1:0])
  );

  spf_sram_32x46_2p u_store_hi (
    .clk         (clk),
    .write_enable(response_write),
    .write_addr  (write_row),
    .write_data  (write_word[2*WORD_BITS-1:WORD_BITS]),
    .read_enable (read_issue),
    .read_addr   (read_row),
    .read_data   (read_word[2*WORD_BITS-1:WORD_BITS])
  );

  // rows in use plus reads in flight
  logic [5:0] reserved;
  logic       release_response;

  assign release_response = response_token && !response_write;
  assign first_read_room = reserved < 6'(ROWS);
  assign read_room = reserved < 6'(ROWS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 6'(reserve_first) + 6'(reserve_read) - 6'(release_response) - 6'(read_issue);
    end
  end

endmodule
