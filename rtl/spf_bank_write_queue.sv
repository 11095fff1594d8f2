module spf_bank_write_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     full,
  output logic                     empty,
  output logic [WIDTH-1:0]         head,
  output logic [DEPTH-1:0]         valid,
  output logic [$clog2(DEPTH)-1:0] write_pointer,
  output logic [WIDTH-1:0]         entries [DEPTH]
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic                    accept;

  assign full = &valid;
  assign empty = !(|valid);
  assign accept = push && !full;
  assign head = entries[read_pointer];

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      valid <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (accept && write_pointer == POINTER_BITS'(e)) begin
          valid[e] <= 1'b1;
        end else if (pop && read_pointer == POINTER_BITS'(e)) begin
          valid[e] <= 1'b0;
        end
      end
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    spf_clock_gate u_gate (
      .clk      (clk),
      .enable   (accept && write_pointer == POINTER_BITS'(e)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[e] = entry;
  end

endmodule
