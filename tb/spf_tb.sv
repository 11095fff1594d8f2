`timescale 1ns/1ps

module spf_tb;

  localparam int COMMAND_DEPTH = 65536;
  localparam int RECORD_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 32768;
  localparam int ALLOW_DEPTH = 65536;

  localparam logic [7:0] OP_ACC = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_READ_RANGE = 8'h05;
  localparam logic [7:0] OP_EXPECT = 8'h06;
  localparam logic [7:0] OP_CHECK = 8'h07;
  localparam logic [7:0] OP_PF_READY = 8'h08;
  localparam logic [7:0] OP_LATENCY = 8'h09;
  localparam logic [7:0] OP_ALLOW = 8'h0A;
  localparam logic [7:0] OP_MODE = 8'h0B;
  localparam logic [7:0] OP_RESET = 8'h0C;
  localparam logic [7:0] OP_READ_COUNT = 8'h0D;
  localparam logic [7:0] OP_FEEDBACK = 8'h0E;
  localparam logic [7:0] OP_CORE_RESET_HOLD = 8'h0F;
  localparam logic [7:0] OP_CFG_RESET_WRITE = 8'h10;
  localparam logic [7:0] OP_CFG_STALE_READ = 8'h11;
  localparam logic [7:0] OP_CORE_RESET_WRITE = 8'h12;
  localparam logic [7:0] OP_CFG_RESET_PULSE = 8'h13;
  localparam logic [7:0] OP_DUP_WINDOW = 8'h14;
  localparam logic [7:0] OP_SUMMARY = 8'h15;
  localparam logic [7:0] OP_READ_EITHER = 8'h16;
  localparam logic [7:0] OP_READ_LIVE = 8'h17;
  localparam logic [7:0] OP_WRITE_IN_RESET = 8'h18;
  localparam logic [7:0] OP_TEST_MODE_RESETS = 8'h19;
  localparam logic [7:0] OP_REVISIONS = 8'h1A;
  localparam logic [7:0] OP_FEEDBACK_SEND = 8'h1B;
  localparam logic [7:0] OP_FEEDBACK_RESET = 8'h1C;
  localparam logic [7:0] OP_DROP_SHARE = 8'h1D;
  localparam logic [7:0] OP_CORE_RESET_READ = 8'h1E;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int MODE_EXACT = 0;
  localparam int MODE_ALLOWED = 1;
  localparam int MODE_PREFIX = 2;

  localparam int COUNT_ACCESSES = 0;
  localparam int COUNT_PREFETCHES = 1;
  localparam int COUNT_FEEDBACK = 2;
  localparam int COUNT_EPOCHS = 3;

  localparam int MAX_ERRORS = 8;
  localparam int COUNTER_LAG = 3;

  // the revision that the design files name, which picks the case set
  localparam bit FINAL_REVISION = spf_rev_pkg::FINAL_REVISION;

  // clocks and resets

  // the register clock runs 0.25% slow so that its phase drifts against clk through the run
  real period_ns = 1.0;
  real cfg_period_ns = 4.01;
  real cfg_offset_ns = 1.37;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic acc_valid = 1'b0;
  logic [63:0] acc_data = '0;
  logic acc_ready;
  logic pf_valid;
  logic [47:0] pf_data;
  logic pf_ready = 1'b0;
  logic fb_valid = 1'b0;
  logic fb_used = 1'b0;
  logic [47:0] fb_data = '0;
  logic fb_ready;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  spf_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .acc_valid(acc_valid),
    .acc_ready(acc_ready),
    .acc_data (acc_data),
    .pf_valid (pf_valid),
    .pf_ready (pf_ready),
    .pf_data  (pf_data),
    .fb_valid (fb_valid),
    .fb_ready (fb_ready),
    .fb_used  (fb_used),
    .fb_data  (fb_data),
    .cfg_clk  (cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req  (cfg_req),
    .cfg_ack  (cfg_ack),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(cfg_offset_ns);
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // stimulus and expected results

  logic [127:0] commands [COMMAND_DEPTH];
  logic [63:0] records [RECORD_DEPTH];
  logic [51:0] expected_words [EXPECT_DEPTH];
  logic [43:0] allowed_words [ALLOW_DEPTH];

  string test_name = "workload";
  int command_index = 0;
  int record_index = 0;
  int expect_index = 0;
  int allow_index = 0;
  int errors = 0;
  int seed = 1;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s: %s (edge %0d, %0t)", test_name, text, edge_count, $time);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // edge count and reset tracking

  longint edge_count = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit core_started = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges <= cfg_low_edges + 1;
      cfg_high_edges <= 0;
    end else begin
      cfg_high_edges <= cfg_high_edges + 1;
      cfg_low_edges <= 0;
    end
  end

  function automatic bit core_running();
    return rst_n && core_started && core_high_edges >= 4;
  endfunction

  // bench counters since the last core reset

  longint access_count = 0;
  longint prefetch_count = 0;
  longint feedback_count = 0;
  longint offered_cycles = 0;
  longint taken_cycles = 0;
  longint prefetch_total = 0;

  function automatic void clear_counts();
    access_count = 0;
    prefetch_count = 0;
    feedback_count = 0;
  endfunction

  // reset rules at the ports

  logic last_pf_valid = 1'b0;
  logic last_pf_ready = 1'b0;
  logic [47:0] last_pf_data = '0;

  // The pin acts on the synchronizer at once, but before the first edge after power-up its state
  // is unknown, so that edge is left out.
  function automatic bit core_pin_low();
    return !rst_n && !test_mode && (core_started || core_low_edges >= 1);
  endfunction

  task automatic check_closed(input string when);
    if (acc_ready !== 1'b0)
      fail({"acc_ready not low ", when});
    if (fb_ready !== 1'b0)
      fail({"fb_ready not low ", when});
    if (pf_valid !== 1'b0)
      fail({"pf_valid not low ", when});
  endtask

  always @(posedge clk) begin
    if (core_pin_low())
      check_closed("at a clk edge with rst_n low");
  end

  always @(negedge clk) begin
    if (core_pin_low())
      check_closed("while rst_n is low");
    if (rst_n && !test_mode && core_started && core_high_edges <= 2) begin
      if (acc_ready !== 1'b0)
        fail($sformatf("acc_ready high %0d edges after rst_n rose", core_high_edges));
      if (fb_ready !== 1'b0)
        fail($sformatf("fb_ready high %0d edges after rst_n rose", core_high_edges));
    end
    if (core_running()) begin
      if (acc_ready !== 1'b1)
        fail("acc_ready not high outside reset");
      if (fb_ready !== 1'b1)
        fail("fb_ready not high outside reset");
      if ($isunknown(pf_valid))
        fail("pf_valid unknown outside reset");
      if (core_high_edges >= 5 && last_pf_valid && !last_pf_ready) begin
        if (pf_valid !== 1'b1 || pf_data !== last_pf_data)
          fail($sformatf("prefetch request changed while pf_ready was low (%h to %h)",
                         last_pf_data, pf_data));
      end
    end
  end

  bit cfg_request_level = 1'b0;
  logic last_cfg_ack = 1'b0;

  always @(negedge cfg_clk) begin
    if (!cfg_rst_n && cfg_low_edges >= 4 && cfg_ack !== 1'b0)
      fail("cfg_ack not low four cycles into a register-port reset");
    if (core_started && cfg_rst_n && cfg_high_edges <= 4 && cfg_ack !== 1'b0)
      fail("cfg_ack high within four cycles of the register-port reset");
    if (core_started && cfg_rst_n && cfg_high_edges >= 1) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown outside reset");
      if (cfg_ack === 1'b1 && last_cfg_ack === 1'b0) begin
        if (!cfg_request_level)
          fail("cfg_ack rose without a request");
        cfg_request_level = 1'b0;
      end
    end
    last_cfg_ack = cfg_ack;
  end

  // prefetch port

  // Every port is driven and sampled at the falling edge, half a cycle from the rising edge at
  // which the design samples, so flops behind clock gates never race the bench.

  typedef logic [47:0] word_queue_t [$];
  typedef longint edge_queue_t [$];

  int check_mode = MODE_EXACT;
  int ready_percent = 100;
  word_queue_t expected_main [8];
  word_queue_t expected_other [8];
  bit has_other [8];
  bit stream_reported [8];
  word_queue_t received [8];
  edge_queue_t received_edge [8];
  logic [3:0] allowed [logic [39:0]];
  int duplicate_window = 0;
  longint stream_blocks [8];
  logic [2:0] stream_epoch [8];
  bit stream_seen [8];
  int epoch_changes = 0;
  longint last_seen [logic [42:0]];

  bit latency_armed = 1'b0;
  bit latency_waiting = 1'b0;
  int latency_kind = 0;
  longint latency_start = 0;

  logic [47:0] feedback_queue [$];
  int feedback_mode = 0;

  // A transfer offered at a falling edge completes at the next rising edge unless rst_n falls
  // between them, which closes the ports at once.
  bit prefetch_offered = 1'b0;
  logic [47:0] prefetch_offered_data = '0;
  logic fb_ready_sampled = 1'b0;
  bit fb_taken = 1'b0;

  always @(posedge clk) begin
    fb_taken = fb_valid === 1'b1 && fb_ready_sampled === 1'b1 && rst_n;
    if (fb_taken && core_started)
      feedback_count++;
    if (prefetch_offered && rst_n && core_started)
      take_prefetch(prefetch_offered_data);
  end

  always @(negedge clk) begin
    logic ready;
    ready = 1'b0;
    if (ready_percent >= 100)
      ready = 1'b1;
    else if (ready_percent > 0)
      ready = ($urandom_range(99) < ready_percent);
    pf_ready = ready;
    fb_ready_sampled = fb_ready;
    if (core_running() && latency_waiting && pf_valid === 1'b1) begin
      latency_waiting = 1'b0;
      case (latency_kind)
        0: $display("FIGURE trigger_latency %0d", edge_count - latency_start);
        1: $display("latency with queued appends %0d", edge_count - latency_start);
        default: $display("latency at the reduced degree %0d", edge_count - latency_start);
      endcase
      if (edge_count - latency_start > 17)
        fail($sformatf("repeat trigger latency %0d above 17", edge_count - latency_start));
    end
    prefetch_offered = rst_n && core_started && pf_valid === 1'b1 && ready;
    prefetch_offered_data = pf_data;
    last_pf_valid = pf_valid;
    last_pf_ready = ready;
    last_pf_data = pf_data;
  end

  task automatic take_prefetch(input logic [47:0] pf_data);
    logic [2:0] stream;
    logic [39:0] block;
    logic [42:0] seen_key;
    stream = pf_data[7:5];
    block = pf_data[47:8];
    prefetch_count++;
    prefetch_total++;
    if (feedback_mode == 1 && feedback_queue.size() < 64)
      feedback_queue.push_back(pf_data);
    case (check_mode)
      MODE_ALLOWED: begin
        if (!allowed.exists(block))
          fail($sformatf("prefetch %h of stream %0d is no block the model predicts",
                         pf_data, stream));
        else if (!allowed[block][pf_data[1:0]])
          fail($sformatf("prefetch %h carries a key check the model never gives that block",
                         pf_data));
        if (!stream_seen[stream] || stream_epoch[stream] != pf_data[4:2])
          epoch_changes++;
        stream_seen[stream] = 1'b1;
        stream_epoch[stream] = pf_data[4:2];
        seen_key = {stream, block};
        if (duplicate_window > 0 && last_seen.exists(seen_key)) begin
          if (last_seen[seen_key][63:61] == pf_data[4:2]
              && stream_blocks[stream] - longint'(last_seen[seen_key][47:0]) < duplicate_window)
            fail($sformatf("stream %0d issued block %h twice within %0d blocks",
                           stream, block, duplicate_window));
        end
        last_seen[seen_key] = {pf_data[4:2], 13'b0, stream_blocks[stream][47:0]};
        stream_blocks[stream]++;
      end
      default: begin
        received[stream].push_back(pf_data);
        received_edge[stream].push_back(edge_count + 1);
        if (check_mode == MODE_EXACT && !has_other[stream] && !stream_reported[stream]
            && received[stream].size() <= expected_main[stream].size()
            && pf_data !== expected_main[stream][received[stream].size() - 1]) begin
          stream_reported[stream] = 1'b1;
          fail($sformatf("stream %0d block %0d: expected %h, got %h", stream,
                         received[stream].size() - 1,
                         expected_main[stream][received[stream].size() - 1], pf_data));
        end
        if (check_mode == MODE_EXACT
            && received[stream].size() > expected_main[stream].size()
            && (!has_other[stream] || received[stream].size() > expected_other[stream].size()))
          fail($sformatf("unexpected prefetch %h from stream %0d", pf_data, stream));
      end
    endcase
  endtask

  // feedback port

  // modes 1 and 2 drive the port from here, mode 0 leaves it to the command list
  always @(negedge clk) begin
    if (feedback_mode != 0 && !(fb_valid && !fb_taken)) begin
      fb_valid = 1'b0;
      if (feedback_mode == 2) begin
        fb_valid = 1'b1;
        fb_data = {$urandom, $urandom};
        fb_used = $urandom_range(1);
      end else if (feedback_mode == 1 && feedback_queue.size() > 0 && $urandom_range(3) != 0) begin
        fb_valid = 1'b1;
        fb_data = feedback_queue.pop_front();
        fb_used = $urandom_range(1);
      end
    end
  end

  task automatic send_feedback(input int count);
    logic [63:0] record;
    int waited;
    for (int i = 0; i < count; i++) begin
      record = records[record_index++];
      fb_valid = 1'b1;
      fb_used = record[48];
      fb_data = record[47:0];
      waited = 0;
      step();
      while (!fb_taken) begin
        waited++;
        if (waited > 4000) begin
          fail("feedback record not taken in 4000 cycles");
          break;
        end
        step();
      end
    end
    fb_valid = 1'b0;
  endtask

  // access port

  task automatic step();
    @(negedge clk);
  endtask

  task automatic send(input logic [63:0] record);
    int waited;
    bit running;
    waited = 0;
    acc_valid = 1'b1;
    acc_data = record;
    while (1) begin
      running = core_running();
      if (running)
        offered_cycles++;
      if (acc_ready === 1'b1) begin
        if (running)
          taken_cycles++;
        break;
      end
      step();
      waited++;
      if (waited > 4000) begin
        fail("access not taken in 4000 cycles");
        return;
      end
    end
    access_count++;
    if (latency_armed) begin
      latency_armed = 1'b0;
      latency_waiting = 1'b1;
      latency_start = edge_count + 1;
    end
    step();
  endtask

  task automatic quiet();
    acc_valid = 1'b0;
  endtask

  // register port

  bit cfg_busy = 1'b0;

  // the port captures the read data at the edge at which cfg_ack rises. a read acknowledged while
  // rst_n is low was performed before the reset, so it must return the value from before the
  // reset, which only the task that crossed the reset knows.
  logic rst_n_at_cfg_edge = 1'b1;
  bit before_reset_known = 1'b0;
  logic [31:0] before_reset_value = '0;
  int reads_across_reset = 0;
  int reads_in_reset = 0;

  always @(posedge cfg_clk)
    rst_n_at_cfg_edge <= rst_n;

  task automatic cfg_wait_idle();
    while (cfg_busy)
      @(negedge cfg_clk);
  endtask

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit done);
    int waited;
    done = 1'b0;
    result = '0;
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b0 || !cfg_rst_n)
      @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_request_level = 1'b1;
    waited = 0;
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register access to %h not acknowledged", address));
        cfg_req = 1'b0;
        cfg_request_level = 1'b0;
        return;
      end
    end
    result = cfg_rdata;
    if (!write && rst_n_at_cfg_edge === 1'b0) begin
      reads_in_reset++;
      if (!before_reset_known)
        fail($sformatf("read of %h acknowledged in a core reset, with no earlier value to compare",
                       address));
      else if (result !== before_reset_value)
        fail($sformatf("read of %h acknowledged in a core reset gave %h, not %h from before it",
                       address, result, before_reset_value));
    end
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("acknowledge of %h never fell", address));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    cfg_wait_idle();
    cfg_busy = 1'b1;
    cfg_access(1'b1, address, data, unused, done);
    cfg_busy = 1'b0;
    step();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    cfg_wait_idle();
    cfg_busy = 1'b1;
    cfg_access(1'b0, address, '0, data, done);
    cfg_busy = 1'b0;
    step();
  endtask

  // resets

  // fraction of a cycle after the falling edge at which a reset pin falls
  real reset_phase = 0.37;

  task automatic assert_resets(input bit core, input bit port);
    #(period_ns * reset_phase);
    if (core)
      rst_n = 1'b0;
    if (port) begin
      cfg_rst_n = 1'b0;
      cfg_req = 1'b0;
      cfg_request_level = 1'b0;
    end
  endtask

  task automatic release_resets(input bit core, input bit port);
    #(period_ns * 0.21);
    if (port)
      cfg_rst_n = 1'b1;
    #(period_ns * 0.40);
    if (core) begin
      rst_n = 1'b1;
      clear_counts();
    end
  endtask

  task automatic do_reset(input int domains, input int cycles);
    quiet();
    assert_resets(domains[0], domains[1]);
    repeat (cycles)
      step();
    release_resets(domains[0], domains[1]);
    core_started = 1'b1;
    step();
  endtask

  // register write made during the next core reset

  bit pending_write = 1'b0;
  logic [15:0] pending_address;
  logic [31:0] pending_data;

  task automatic write_in_reset();
    logic [31:0] unused;
    bit done;
    cfg_busy = 1'b1;
    while (core_low_edges < 4)
      @(negedge cfg_clk);
    fork
      begin
        cfg_access(1'b1, pending_address, pending_data, unused, done);
      end
      begin
        while (cfg_busy) begin
          @(negedge cfg_clk);
          if (cfg_ack === 1'b1 && (!rst_n || core_high_edges < 4))
            fail("register write acknowledged while the core was in reset");
          if (cfg_ack === 1'b1)
            break;
        end
      end
    join
    cfg_busy = 1'b0;
  endtask

  task automatic core_reset_hold(input int cycles, input logic [63:0] record, input int phase);
    bit released;
    int waited;
    acc_valid = 1'b1;
    acc_data = record;
    if (pending_write) begin
      pending_write = 1'b0;
      fork
        write_in_reset();
      join_none
    end
    if (phase > 0)
      reset_phase = phase / 100.0;
    assert_resets(1'b1, 1'b0);
    reset_phase = 0.37;
    released = 1'b0;
    waited = 0;
    while (1) begin
      step();
      waited++;
      if (waited == cycles) begin
        release_resets(1'b1, 1'b0);
        released = 1'b1;
        waited = cycles + 1;
        continue;
      end
      if (released && acc_ready === 1'b1) begin
        if (core_high_edges > 4)
          fail("first access after the core reset not taken within four cycles");
        break;
      end
      if (waited > cycles + 100) begin
        fail("acc_ready did not return after the core reset");
        return;
      end
    end
    access_count++;
    step();
  endtask

  // A feedback record is offered through a core reset and after it, until the port has taken it
  // the given number of times.
  task automatic feedback_reset(input int cycles, input int transfers, input int phase);
    logic [63:0] record;
    int taken;
    int waited;
    record = records[record_index++];
    quiet();
    fb_valid = 1'b1;
    fb_used = record[48];
    fb_data = record[47:0];
    if (phase > 0)
      reset_phase = phase / 100.0;
    assert_resets(1'b1, 1'b0);
    reset_phase = 0.37;
    repeat (cycles)
      step();
    release_resets(1'b1, 1'b0);
    taken = 0;
    waited = 0;
    while (taken < transfers) begin
      step();
      if (fb_taken)
        taken++;
      waited++;
      if (waited > transfers + 100) begin
        fail("feedback not taken after the core reset");
        break;
      end
    end
    fb_valid = 1'b0;
    step();
  endtask

  task automatic core_reset_write(input logic [15:0] address, input logic [31:0] data,
                                  input int delay);
    logic [31:0] unused;
    bit done;
    quiet();
    cfg_wait_idle();
    cfg_busy = 1'b1;
    fork
      cfg_access(1'b1, address, data, unused, done);
      begin
        @(posedge cfg_req);
        repeat (delay)
          @(negedge clk);
        assert_resets(1'b1, 1'b0);
        repeat (20)
          @(negedge clk);
        release_resets(1'b1, 1'b0);
      end
    join
    cfg_busy = 1'b0;
    if (!done)
      fail("register write across a core reset did not complete");
    step();
  endtask

  // rst_n falls the given number of half cycles after the read request, and the core acknowledge
  // crosses to the port before, during or after it
  task automatic core_reset_read(input logic [15:0] address, input logic [31:0] earlier_value,
                                 input logic [31:0] reset_value, input int half_cycles);
    logic [31:0] result;
    bit done;
    quiet();
    cfg_wait_idle();
    cfg_busy = 1'b1;
    before_reset_known = 1'b1;
    before_reset_value = earlier_value;
    fork
      cfg_access(1'b0, address, '0, result, done);
      begin
        @(posedge cfg_req);
        repeat (half_cycles)
          @(clk);
        assert_resets(1'b1, 1'b0);
        repeat (20)
          @(negedge clk);
        release_resets(1'b1, 1'b0);
      end
    join
    before_reset_known = 1'b0;
    cfg_busy = 1'b0;
    reads_across_reset++;
    if (!done)
      fail($sformatf("read of %h across a core reset at half cycle %0d did not complete", address,
                     half_cycles));
    else if (result !== earlier_value && result !== reset_value)
      fail($sformatf("read of %h across a core reset at half cycle %0d gave %h, not %h or %h",
                     address, half_cycles, result, earlier_value, reset_value));
    step();
  endtask

  task automatic cfg_reset_write(input logic [15:0] address, input logic [31:0] data,
                                 input int delay);
    int waited;
    quiet();
    cfg_wait_idle();
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b0)
      @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_request_level = 1'b1;
    waited = 0;
    while (waited < delay && cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
    end
    assert_resets(1'b0, 1'b1);
    repeat (2)
      @(negedge cfg_clk);
    release_resets(1'b0, 1'b1);
    repeat (6)
      @(negedge cfg_clk);
    cfg_busy = 1'b0;
    @(negedge clk);
  endtask

  task automatic cfg_stale_read(input logic [15:0] first, input logic [15:0] second,
                                input logic [31:0] value, input int delay);
    int waited;
    logic [31:0] result;
    quiet();
    cfg_wait_idle();
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b0)
      @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = first;
    cfg_req = 1'b1;
    cfg_request_level = 1'b1;
    waited = 0;
    while (waited < delay && cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
    end
    #(cfg_period_ns * 0.1);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_request_level = 1'b0;
    @(negedge cfg_clk);
    #(cfg_period_ns * 0.1);
    cfg_rst_n = 1'b1;
    cfg_addr = second;
    cfg_req = 1'b1;
    cfg_request_level = 1'b1;
    waited = 0;
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 2000) begin
        fail("read after a register-port reset not acknowledged");
        break;
      end
    end
    result = cfg_rdata;
    if (cfg_ack === 1'b1 && result !== value)
      fail($sformatf("read of %h after a register-port reset at %0d gave %h, expected %h",
                     second, delay, result, value));
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0)
      @(negedge cfg_clk);
    cfg_busy = 1'b0;
    @(negedge clk);
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    cfg_wait_idle();
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    #(cfg_period_ns * 0.2);
    cfg_rst_n = 1'b0;
    repeat (cycles)
      @(negedge cfg_clk);
    #(cfg_period_ns * 0.3);
    cfg_rst_n = 1'b1;
    repeat (6)
      @(negedge cfg_clk);
    cfg_busy = 1'b0;
  endtask

  // In capture mode the reset pins bypass their synchronizers, so a core reset that spans a
  // single edge clears the domain at that edge and releases it at the next. Records in flight
  // are lost and leave no count. The register port still settles for four cycles before it
  // takes a request.
  task automatic test_mode_resets(input int records_in_flight, input logic [15:0] address,
                                  input logic [31:0] value);
    logic [15:0] addresses [3];
    logic [31:0] values [3];
    logic [31:0] result;
    int waited;
    quiet();
    cfg_wait_idle();
    cfg_busy = 1'b1;
    test_mode = 1'b1;
    step();

    // core reset pin across one edge
    for (int i = 0; i < records_in_flight; i++)
      send(records[record_index++]);
    quiet();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    clear_counts();
    step();
    if (acc_ready !== 1'b0)
      fail("acc_ready not low after a core reset of one edge in test mode");
    step();
    if (acc_ready !== 1'b1)
      fail("acc_ready not high one cycle after a core reset in test mode");

    // register-port reset pin, with a request waiting as it is released
    @(negedge cfg_clk);
    #(cfg_period_ns * 0.2);
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk);
    #(cfg_period_ns * 0.1);
    cfg_rst_n = 1'b1;
    addresses = '{address, 16'h0040, 16'h0044};
    values = '{value, 32'h0, 32'h0};
    foreach (addresses[i]) begin
      cfg_we = 1'b0;
      cfg_addr = addresses[i];
      cfg_req = 1'b1;
      cfg_request_level = 1'b1;
      waited = 0;
      @(negedge cfg_clk);
      while (cfg_ack !== 1'b1 && waited <= 2000) begin
        @(negedge cfg_clk);
        waited++;
      end
      result = cfg_rdata;
      if (cfg_ack !== 1'b1)
        fail($sformatf("read of %h in test mode not acknowledged", addresses[i]));
      else if (result !== values[i])
        fail($sformatf("read of %h after the resets in test mode gave %h, expected %h",
                       addresses[i], result, values[i]));
      cfg_req = 1'b0;
      waited = 0;
      while (cfg_ack !== 1'b0 && waited <= 2000) begin
        @(negedge cfg_clk);
        waited++;
      end
      if (cfg_ack !== 1'b0)
        fail($sformatf("acknowledge of %h never fell in test mode", addresses[i]));
      @(negedge cfg_clk);
    end
    test_mode = 1'b0;
    cfg_busy = 1'b0;
    step();
  endtask

  task automatic read_live(input logic [15:0] address, input int which);
    longint count_start;
    longint count_end;
    logic [31:0] result;
    bit done;
    cfg_wait_idle();
    cfg_busy = 1'b1;
    count_start = (which == COUNT_ACCESSES ? access_count : prefetch_count) - COUNTER_LAG;
    cfg_access(1'b0, address, '0, result, done);
    count_end = which == COUNT_ACCESSES ? access_count : prefetch_count;
    cfg_busy = 1'b0;
    if (done && (longint'(result) < count_start || longint'(result) > count_end))
      fail($sformatf("counter %h read %0d during traffic, bench saw %0d to %0d",
                     address, result, count_start, count_end));
  endtask

  // phase checks

  task automatic load_expected(input int count);
    logic [51:0] entry;
    logic [2:0] stream;
    for (int i = 0; i < count; i++) begin
      entry = expected_words[expect_index++];
      stream = entry[7:5];
      case (entry[51:48])
        4'd0: expected_main[stream].push_back(entry[47:0]);
        4'd1: expected_other[stream].push_back(entry[47:0]);
        default: has_other[stream] = 1'b1;
      endcase
    end
  endtask

  function automatic bit same_words(input word_queue_t a, input word_queue_t b);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] !== b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int same_prefix(input word_queue_t a, input word_queue_t b);
    int length;
    length = 0;
    while (length < a.size() && length < b.size() && a[length] === b[length])
      length++;
    return length;
  endfunction

  task automatic report_mismatch(input int stream, input word_queue_t expected);
    int limit;
    int first;
    first = -1;
    limit = received[stream].size() < expected.size() ? received[stream].size() : expected.size();
    for (int i = 0; i < limit && first < 0; i++)
      if (received[stream][i] !== expected[i])
        first = i;
    if (first >= 0)
      fail($sformatf("stream %0d block %0d: expected %h, got %h at edge %0d", stream, first,
                     expected[first], received[stream][first], received_edge[stream][first]));
    else if (received[stream].size() < expected.size())
      fail($sformatf("stream %0d gave %0d of %0d blocks; next expected %h", stream,
                     received[stream].size(), expected.size(),
                     expected[received[stream].size()]));
    else
      fail($sformatf("stream %0d gave %0d blocks, expected %0d; first extra %h at edge %0d",
                     stream, received[stream].size(), expected.size(), received[stream][limit],
                     received_edge[stream][limit]));
  endtask

  int phase = 0;
  int other_outcomes = 0;

  task automatic check_phase(input int flags, input longint minimum);
    longint first_edge;
    longint last_edge;
    longint total;
    first_edge = -1;
    last_edge = -1;
    total = 0;
    phase++;
    for (int s = 0; s < 8; s++) begin
      total += received[s].size();
      foreach (received_edge[s][i]) begin
        if (first_edge < 0 || received_edge[s][i] < first_edge)
          first_edge = received_edge[s][i];
        if (received_edge[s][i] > last_edge)
          last_edge = received_edge[s][i];
      end
      if (check_mode == MODE_EXACT) begin
        if (same_words(received[s], expected_main[s])) begin
        end else if (has_other[s] && same_words(received[s], expected_other[s])) begin
          other_outcomes++;
        end else begin
          // a stream with two allowed outcomes is reported against the one it follows further
          $display("phase %0d stream %0d mismatch", phase, s);
          if (has_other[s] && same_prefix(received[s], expected_other[s])
                              > same_prefix(received[s], expected_main[s]))
            report_mismatch(s, expected_other[s]);
          else
            report_mismatch(s, expected_main[s]);
        end
      end else if (check_mode == MODE_PREFIX) begin
        if (received[s].size() > expected_main[s].size())
          fail($sformatf("stream %0d gave %0d blocks, more than the %0d predicted", s,
                         received[s].size(), expected_main[s].size()));
        foreach (received[s][i])
          if (i < expected_main[s].size() && received[s][i] !== expected_main[s][i]) begin
            fail($sformatf("stream %0d block %0d: %h is not the predicted %h", s, i,
                           received[s][i], expected_main[s][i]));
            break;
          end
      end
      expected_main[s].delete();
      expected_other[s].delete();
      has_other[s] = 1'b0;
      stream_reported[s] = 1'b0;
      received[s].delete();
      received_edge[s].delete();
    end
    if (check_mode == MODE_PREFIX && total < minimum)
      fail($sformatf("only %0d prefetches after the stall, at least %0d expected", total, minimum));
    if (flags[0]) begin
      if (total == 0)
        fail("no blocks to measure the drain");
      else
        $display("FIGURE drain_cycles %0d", last_edge - first_edge + 1);
    end
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] low,
                            input logic [31:0] high, input logic [31:0] mask, input int kind);
    logic [31:0] value;
    reg_read(address, value);
    case (kind)
      0: if ((value & mask) !== low)
           fail($sformatf("register %h read %h, expected %h under mask %h", address, value, low,
                          mask));
      1: if (value < low || value > high)
           fail($sformatf("register %h read %0d, expected %0d to %0d", address, value, low, high));
      default: if (value !== low && value !== high)
           fail($sformatf("register %h read %h, expected %h or %h", address, value, low, high));
    endcase
  endtask

  task automatic check_count(input logic [15:0] address, input int which);
    logic [31:0] value;
    longint seen;
    reg_read(address, value);
    case (which)
      COUNT_ACCESSES: seen = access_count;
      COUNT_PREFETCHES: seen = prefetch_count;
      COUNT_FEEDBACK: seen = feedback_count;
      default: seen = epoch_changes;
    endcase
    if (which == COUNT_EPOCHS) begin
      if (longint'(value) < seen)
        fail($sformatf("counter %h read %0d, below the %0d stream epochs seen", address, value,
                       seen));
    end else if (longint'(value) != seen)
      fail($sformatf("counter %h read %0d, the bench saw %0d", address, value, seen));
  endtask

  // the workload's share of confidence updates dropped, a figure without a limit
  task automatic drop_share();
    logic [31:0] drops;
    logic [31:0] taken;
    longint hundredths;
    reg_read(16'h0060, drops);
    reg_read(16'h0064, taken);
    if (taken == 0)
      fail("no feedback taken to measure the share of dropped updates");
    else if (drops > taken)
      fail($sformatf("%0d updates dropped of %0d feedback records", drops, taken));
    else begin
      hundredths = (longint'(drops) * 10000) / taken;
      $display("FIGURE conf_drop_pct %0d.%02d", hundredths / 100, hundredths % 100);
      $display("%0d confidence updates dropped of %0d feedback records", drops, taken);
    end
  endtask

  task automatic summary();
    longint rate;
    rate = offered_cycles > 0 ? (taken_cycles * 100) / offered_cycles : 0;
    if (offered_cycles > 0)
      $display("FIGURE accept_rate_pct %0d", rate);
    $display("%s: %0d phases, %0d prefetches, %0d other outcomes, %0d stream epochs seen",
             test_name, phase, prefetch_total, other_outcomes, epoch_changes);
  endtask

  // command interpreter

  task automatic run_commands();
    logic [127:0] command;
    logic [7:0] op;
    logic [23:0] arg;
    logic [31:0] count;
    logic [63:0] data;
    logic [31:0] value;
    bit finished;
    finished = 1'b0;
    while (!finished) begin
      if (command_index >= COMMAND_DEPTH) begin
        fail("command list has no end");
        return;
      end
      command = commands[command_index++];
      op = command[127:120];
      arg = command[119:96];
      count = command[95:64];
      data = command[63:0];
      case (op)
        OP_ACC: begin
          for (int i = 0; i < count; i++)
            send(records[record_index++]);
        end
        OP_IDLE: begin
          quiet();
          repeat (count)
            step();
        end
        OP_WRITE: begin
          quiet();
          reg_write(count[15:0], data[31:0]);
        end
        OP_WRITE_IN_RESET: begin
          pending_write = 1'b1;
          pending_address = count[15:0];
          pending_data = data[31:0];
        end
        OP_READ: begin
          quiet();
          check_read(count[15:0], data[31:0], '0, data[63:32], 0);
        end
        OP_READ_RANGE: begin
          quiet();
          check_read(count[15:0], data[31:0], data[63:32], '1, 1);
        end
        OP_READ_EITHER: begin
          quiet();
          check_read(count[15:0], data[31:0], data[63:32], '1, 2);
        end
        OP_READ_COUNT: begin
          quiet();
          check_count(count[15:0], arg);
        end
        OP_READ_LIVE: begin
          fork
            read_live(count[15:0], arg);
          join_none
        end
        OP_EXPECT: load_expected(count);
        OP_CHECK: check_phase(arg, longint'(count));
        OP_PF_READY: ready_percent = arg == 0 ? 0 : arg == 1 ? 100 : count;
        OP_LATENCY: begin
          latency_armed = 1'b1;
          latency_kind = arg;
        end
        OP_ALLOW: begin
          for (int i = 0; i < count; i++) begin
            logic [43:0] entry;
            entry = allowed_words[allow_index++];
            if (allowed.exists(entry[39:0]))
              allowed[entry[39:0]] = allowed[entry[39:0]] | entry[43:40];
            else
              allowed[entry[39:0]] = entry[43:40];
          end
        end
        OP_MODE: check_mode = arg;
        OP_DUP_WINDOW: duplicate_window = count;
        OP_FEEDBACK: begin
          feedback_mode = arg;
          if (arg == 0)
            fb_valid = 1'b0;
        end
        OP_FEEDBACK_SEND: begin
          quiet();
          send_feedback(count);
        end
        OP_FEEDBACK_RESET: feedback_reset(count, arg, data[7:0]);
        OP_DROP_SHARE: begin
          quiet();
          drop_share();
        end
        OP_REVISIONS: begin
        end
        OP_RESET: do_reset(arg, count);
        OP_CORE_RESET_HOLD: core_reset_hold(count, data, arg);
        OP_CORE_RESET_WRITE: core_reset_write(count[15:0], data[31:0], arg);
        OP_CORE_RESET_READ: core_reset_read(count[15:0], data[31:0], data[63:32], arg);
        OP_CFG_RESET_WRITE: cfg_reset_write(count[15:0], data[31:0], arg);
        OP_CFG_STALE_READ: cfg_stale_read(count[15:0], data[47:32], data[31:0], arg);
        OP_TEST_MODE_RESETS: test_mode_resets(arg, count[15:0], data[31:0]);
        OP_CFG_RESET_PULSE: begin
          fork
            cfg_reset_pulse(count);
          join_none
        end
        OP_SUMMARY: summary();
        OP_END: finished = 1'b1;
        default: begin
          fail($sformatf("unknown command %h", op));
          return;
        end
      endcase
    end
    quiet();
    cfg_wait_idle();
  endtask

  // main

  longint watchdog_cycles = 100000;

  initial begin
    for (int s = 0; s < 8; s++) begin
      has_other[s] = 1'b0;
      stream_reported[s] = 1'b0;
      stream_blocks[s] = 0;
      stream_epoch[s] = '0;
      stream_seen[s] = 1'b0;
    end
  end

  initial begin
    string base;
    string kinds [4] = '{"cmd", "acc", "exp", "allow"};
    bit missing;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // A case whose outcome differs in the final revision has its own set. Each command list
    // begins with the revisions that it serves.
    base = {"tests/cases/", test_name};
    if (FINAL_REVISION) begin
      int handle;
      handle = $fopen({"tests/cases/final/", test_name, "_cmd.hex"}, "r");
      if (handle != 0) begin
        $fclose(handle);
        base = {"tests/cases/final/", test_name};
      end
    end
    missing = 1'b0;
    foreach (kinds[i]) begin
      int handle;
      handle = $fopen({base, "_", kinds[i], ".hex"}, "r");
      if (handle == 0) begin
        $display("BENCH FAIL %s: cannot read %s_%s.hex", test_name, base, kinds[i]);
        missing = 1'b1;
      end else
        $fclose(handle);
    end
    if (!missing) begin
      $readmemh({base, "_cmd.hex"}, commands);
      $readmemh({base, "_acc.hex"}, records);
      $readmemh({base, "_exp.hex"}, expected_words);
      $readmemh({base, "_allow.hex"}, allowed_words);
      if (commands[0][127:120] == 8'h00) begin
        $display("BENCH FAIL %s: no commands in %s_cmd.hex", test_name, base);
        missing = 1'b1;
      end else if (commands[0][127:120] != OP_REVISIONS
                   || !commands[0][96 + int'(FINAL_REVISION)]) begin
        $display("BENCH FAIL %s: %s_cmd.hex is not a case of the %s revision", test_name, base,
                 FINAL_REVISION ? "final" : "base");
        missing = 1'b1;
      end
    end
    if (missing)
      $finish;
    else
      run_test();
  end

  task automatic run_test();
    fork
      begin
        repeat (watchdog_cycles)
          @(posedge clk);
        $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, watchdog_cycles);
        $finish;
      end
    join_none
    step();
    run_commands();
    repeat (4)
      step();
    if (reads_across_reset > 0) begin
      $display("%0d reads across a core reset, %0d of them acknowledged in the reset",
               reads_across_reset, reads_in_reset);
      if (reads_in_reset == 0)
        fail("no read across a core reset was acknowledged in the reset");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

endmodule
