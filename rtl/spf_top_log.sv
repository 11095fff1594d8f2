module spf_top_log
  import spf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [3:0]                  trig_valid,
  input  logic [3:0][REGION_BITS-1:0] trig_region,
  input  logic [3:0][KEY_BITS-1:0]    trig_key,
  output logic [3:0]                  logpos_valid,
  output logic [POS_BITS-1:0]         logpos_pos,
  output logic [PTR_BITS-1:0]         log_rd_wptr,
  input  logic                        log_rd_valid,
  input  logic [POS_BITS-1:0]         log_rd_addr,
  output logic [LOG_ENTRY_BITS-1:0]   log_rd_data,
  output logic                        trigger_event,
  output logic                        drop_event
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_BITS = 1 + REGION_BITS + KEY_BITS;
  localparam int PAD_BITS = LOG_ENTRY_BITS - ENTRY_BITS;

  logic                                   trigger;
  logic [REGION_BITS-1:0]                 region;
  logic [KEY_BITS-1:0]                    key;
  logic [PTR_BITS-1:0]                    write_pointer;
  logic [3:0]                             trigger_bank;
  logic [POS_BITS-1:0]                    trigger_pos;
  logic [QUEUE_DEPTH-1:0]                 slot_valid;
  logic [1:0]                             head;
  logic [1:0]                             tail;
  logic [QUEUE_DEPTH-1:0][POS_BITS-1:0]   slot_pos;
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] slot_entry;
  logic                                   queue_empty;
  logic                                   queue_full;
  logic                                   push;
  logic                                   pop;
  logic                                   memory_ce;
  logic                                   memory_we;
  logic [POS_BITS-1:0]                    memory_addr;
  logic [LOG_ENTRY_BITS-1:0]              memory_wdata;
  logic [LOG_ENTRY_BITS-1:0]              memory_rdata;
  logic [POS_BITS-1:0]                    read_addr;
  logic [QUEUE_DEPTH-1:0]                 read_mask;
  logic [QUEUE_DEPTH-1:0]                 forward_match;
  logic [LOG_ENTRY_BITS-1:0]              forward_entry;

  // merge the banks' triggers
  always_comb begin
    region = '0;
    key = '0;
    for (int b = 0; b < 4; b++) begin
      region = region | (trig_region[b] & {REGION_BITS{trig_valid[b]}});
      key = key | (trig_key[b] & {KEY_BITS{trig_valid[b]}});
    end
  end

  assign trigger = |trig_valid;

  // write pointer with lap bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (trigger) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  assign log_rd_wptr = write_pointer;

  // position back to the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_bank <= '0;
      logpos_valid <= '0;
    end else begin
      trigger_bank <= trig_valid;
      logpos_valid <= trigger_bank;
    end
  end

  always_ff @(posedge clk) begin
    trigger_pos <= write_pointer[POS_BITS-1:0];
    logpos_pos <= trigger_pos;
  end

  // append queue
  // a full queue refuses the append even when its head is written in the same cycle, which keeps
  // the late replay read request out of the push and drop logic
  assign queue_empty = ~|slot_valid;
  assign queue_full = &slot_valid;
  assign push = trigger && !queue_full;
  assign pop = !log_rd_valid && !queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        slot_valid[tail] <= 1'b1;
        tail <= tail + 1'b1;
      end
      if (pop) begin
        slot_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_slot
    logic                  slot_clk;
    logic [POS_BITS-1:0]   pos;
    logic [ENTRY_BITS-1:0] entry;

    spf_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (push && tail == 2'(i)),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      pos <= write_pointer[POS_BITS-1:0];
      entry <= {write_pointer[POS_BITS], region, key};
    end

    assign slot_pos[i] = pos;
    assign slot_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= trigger && queue_full;
    end
  end

  assign trigger_event = |trigger_bank;

  // memory port, replay reads first
  assign memory_ce = log_rd_valid || !queue_empty;
  assign memory_we = !log_rd_valid;
  assign memory_addr = log_rd_valid ? log_rd_addr : slot_pos[head];
  assign memory_wdata = {{PAD_BITS{1'b0}}, slot_entry[head]};

  spf_sram_2048x39 u_log_lo (
    .clk  (clk),
    .ce   (memory_ce),
    .we   (memory_we),
    .addr (memory_addr),
    .wdata(memory_wdata[38:0]),
    .rdata(memory_rdata[38:0])
  );

  spf_sram_2048x39 u_log_hi (
    .clk  (clk),
    .ce   (memory_ce),
    .we   (memory_we),
    .addr (memory_addr),
    .wdata(memory_wdata[77:39]),
    .rdata(memory_rdata[77:39])
  );

  // reads of queued positions
  // a read blocks the head write, so every slot valid at the read keeps its entry for the next cycle
  always_ff @(posedge clk) begin
    read_addr <= log_rd_addr;
    read_mask <= slot_valid;
  end

  always_comb begin
    forward_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      forward_match[i] = read_mask[i] && slot_pos[i] == read_addr;
      forward_entry = forward_entry | {{PAD_BITS{1'b0}}, slot_entry[i] & {ENTRY_BITS{forward_match[i]}}};
    end
  end

  assign log_rd_data = |forward_match ? forward_entry : memory_rdata;

endmodule
