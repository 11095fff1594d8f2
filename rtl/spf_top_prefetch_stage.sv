module spf_top_prefetch_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        replay_pf_valid,
  input  logic [47:0] replay_pf_data,
  output logic        replay_pf_ready,
  output logic        pf_valid,
  output logic [47:0] pf_data,
  input  logic        pf_ready,
  output logic        prefetch_event
);

  logic        skid_valid;
  logic [47:0] skid_data;
  logic        take;
  logic        output_free;
  logic        load_output;
  logic        load_skid;
  logic        output_clk;
  logic        skid_clk;

  // the ready to the replay comes from a register, so the pf_ready pin never reaches the replay
  assign replay_pf_ready = !skid_valid;
  assign take = replay_pf_valid && !skid_valid;
  assign output_free = !pf_valid || pf_ready;
  assign load_output = output_free && (skid_valid || take);
  assign load_skid = !output_free && take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        pf_valid <= skid_valid || take;
      end
      skid_valid <= !output_free && (skid_valid || take);
    end
  end

  // output register
  spf_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (load_output),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    pf_data <= skid_valid ? skid_data : replay_pf_data;
  end

  // skid register
  spf_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (load_skid),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= replay_pf_data;
  end

  // request taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_event <= 1'b0;
    end else begin
      prefetch_event <= pf_valid && pf_ready;
    end
  end

endmodule
