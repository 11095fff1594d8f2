module spf_replay_issue_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        block_valid,
  input  logic [47:0] block_data,
  output logic        queue_room,
  output logic        pf_valid,
  output logic [47:0] pf_data,
  input  logic        pf_ready
);

  localparam int DEPTH = 32;

  logic [4:0]  head;
  logic [4:0]  tail;
  logic [5:0]  count;
  logic [47:0] slot_data [DEPTH];

  // output register, fed from the queue or straight from the expander
  logic output_free;
  logic from_queue;
  logic from_block;
  logic to_queue;
  logic output_clk;

  assign output_free = !pf_valid || pf_ready;
  assign from_queue = output_free && count != '0;
  assign from_block = output_free && count == '0 && block_valid;
  assign to_queue = block_valid && (count != '0 || !output_free);
  assign queue_room = count != 6'(DEPTH);

  spf_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (from_queue || from_block),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    pf_data <= from_queue ? slot_data[head] : block_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (output_free) begin
        pf_valid <= from_queue || from_block;
      end
      if (from_queue) begin
        head <= head + 5'd1;
      end
      if (to_queue) begin
        tail <= tail + 5'd1;
      end
      count <= count + 6'(to_queue) - 6'(from_queue);
    end
  end

  // queue slots. a block that passes the empty queue is written to the tail slot as well, which is not read before
  // the next write there, so that pf_ready stays off the slot gates' enables.
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic        slot_clk;
    logic [47:0] data_q;

    spf_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (block_valid && tail == 5'(i)),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= block_data;
    end

    assign slot_data[i] = data_q;
  end

endmodule
