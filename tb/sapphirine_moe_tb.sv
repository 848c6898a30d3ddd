module sapphirine_moe_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import top_tb_pkg::*;

  localparam int ROWS = 8;
  localparam int PW = moe_pkg::pass_w(ROWS);
  localparam int AW = moe_pkg::addr_w(ROWS);
  localparam real CFG_PERIOD_NS = 4.0;
  localparam int SECOND_RATE_512_LATENCY = 4;
  localparam int SECOND_RATE_1024_LATENCY = 12;
  localparam int SECOND_RATE_2048_LATENCY = 28;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  real  cfg_phase_ns;

  // DUT PORTS
  logic             scan_en = 0;
  logic [9:0]       scan_in = '0;
  logic [9:0]       scan_out;
  logic             score_valid;
  logic             score_ready;
  logic [127:0]     score_data;
  logic             act_req_valid;
  logic             act_req_ready;
  logic [4:0]       act_req_slot;
  logic [5:0]       act_req_chunk;
  logic             act_valid;
  logic             act_ready;
  logic [255:0]     act_data;
  logic             res_valid;
  logic             res_ready;
  logic [AW-1:0]    res_addr;
  logic [255:0]     res_data;
  logic [7:0]       res_strb;
  logic             res_final;
  logic             res_last;
  logic             rb_req_valid;
  logic             rb_req_ready;
  logic [AW-1:0]    rb_req_addr;
  logic             rb_valid;
  logic             rb_ready;
  logic [255:0]     rb_data;
  logic             reg_req;
  logic             reg_ack;
  logic             reg_write;
  logic [1:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic [15:0]      wgt_req_valid;
  logic [15:0]      wgt_req_ready;
  logic [63:0]      wgt_req_expert;
  logic [95:0]      wgt_req_chunks;
  logic [16*PW-1:0] wgt_req_passes;
  logic [15:0]      wgt_valid;
  logic [15:0]      wgt_ready;
  logic [1023:0]    wgt_data;

  sapphirine_moe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .score_valid    (score_valid),
    .score_ready    (score_ready),
    .score_data     (score_data),
    .act_req_valid  (act_req_valid),
    .act_req_ready  (act_req_ready),
    .act_req_slot   (act_req_slot),
    .act_req_chunk  (act_req_chunk),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_data       (act_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_addr       (res_addr),
    .res_data       (res_data),
    .res_strb       (res_strb),
    .res_final      (res_final),
    .res_last       (res_last),
    .rb_req_valid   (rb_req_valid),
    .rb_req_ready   (rb_req_ready),
    .rb_req_addr    (rb_req_addr),
    .rb_valid       (rb_valid),
    .rb_ready       (rb_ready),
    .rb_data        (rb_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .wgt_req_valid  (wgt_req_valid),
    .wgt_req_ready  (wgt_req_ready),
    .wgt_req_expert (wgt_req_expert),
    .wgt_req_chunks (wgt_req_chunks),
    .wgt_req_passes (wgt_req_passes),
    .wgt_valid      (wgt_valid),
    .wgt_ready      (wgt_ready),
    .wgt_data       (wgt_data)
  );

  // PARTNERS
  top_score_source #(.ROWS(ROWS)) score (
    .clk          (clk),
    .rst_n        (rst_n),
    .score_valid  (score_valid),
    .score_ready  (score_ready),
    .score_data   (score_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_last     (res_last),
    .rb_req_valid (rb_req_valid)
  );

  top_act_buffer #(.ROWS(ROWS)) activations (
    .clk           (clk),
    .rst_n         (rst_n),
    .act_req_valid (act_req_valid),
    .act_req_ready (act_req_ready),
    .act_req_slot  (act_req_slot),
    .act_req_chunk (act_req_chunk),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data)
  );

  for (genvar t = 0; t < 16; t++) begin : bank
    top_weight_bank #(.ROWS(ROWS), .TILE(t), .PW(PW)) model (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (wgt_req_valid[t]),
      .req_ready  (wgt_req_ready[t]),
      .req_expert (wgt_req_expert[4*t +: 4]),
      .req_chunks (wgt_req_chunks[6*t +: 6]),
      .req_passes (wgt_req_passes[PW*t +: PW]),
      .wgt_valid  (wgt_valid[t]),
      .wgt_ready  (wgt_ready[t]),
      .wgt_data   (wgt_data[64*t +: 64])
    );
  end

  top_output_buffer #(.ROWS(ROWS), .AW(AW)) results (
    .clk          (clk),
    .rst_n        (rst_n),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_addr     (res_addr),
    .res_data     (res_data),
    .res_strb     (res_strb),
    .res_final    (res_final),
    .res_last     (res_last),
    .rb_req_valid (rb_req_valid),
    .rb_req_ready (rb_req_ready),
    .rb_req_addr  (rb_req_addr),
    .rb_valid     (rb_valid),
    .rb_ready     (rb_ready),
    .rb_data      (rb_data)
  );

  top_register_host #(.CFG_PERIOD_NS(CFG_PERIOD_NS)) host (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  top_port_monitor #(.AW(AW), .PW(PW)) monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .score_valid    (score_valid),
    .score_ready    (score_ready),
    .act_req_valid  (act_req_valid),
    .act_req_ready  (act_req_ready),
    .act_req_slot   (act_req_slot),
    .act_req_chunk  (act_req_chunk),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_addr       (res_addr),
    .res_data       (res_data),
    .res_strb       (res_strb),
    .res_final      (res_final),
    .res_last       (res_last),
    .rb_req_valid   (rb_req_valid),
    .rb_req_ready   (rb_req_ready),
    .rb_req_addr    (rb_req_addr),
    .rb_valid       (rb_valid),
    .rb_ready       (rb_ready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .wgt_req_valid  (wgt_req_valid),
    .wgt_req_ready  (wgt_req_ready),
    .wgt_req_expert (wgt_req_expert),
    .wgt_req_chunks (wgt_req_chunks),
    .wgt_req_passes (wgt_req_passes),
    .wgt_valid      (wgt_valid),
    .wgt_ready      (wgt_ready)
  );

  // RUN SELECTION
  string  test = "workload";
  int     seed = 1;
  longint cycle_limit = 400000;
  int     goal_done;
  int     goal_serial;
  bit     finishing;

  // CYCLE COUNT AND WATCHDOG
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit && !finishing) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finishing = 1;
    end
    if (goal_done > windows_done && rst_n && cycle - last_activity > 5000 && !finishing) begin
      fail("watchdog: no transfer on any data port for 5000 cycles with a window outstanding");
      finishing = 1;
    end
  end

  always @(posedge clk)
    if (errors >= max_errors) begin
      repeat (20) @(posedge clk);
      $display("BENCH FAIL %0d errors in run %s", errors, test);
      $finish;
    end

  // STORE FILL AT WINDOW START
  // Until the first block_end beat of the window can have reached a tile, no block is released.
  // The store holds both blocks and one row in its input register, so wgt_ready must stay high,
  // with or without a beat offered, until a tile has taken 2 ROWS + 1 rows.
  bit     store_fill_check;
  int     rows_taken [16];
  longint first_act_cycle = -1;

  always @(posedge clk) begin
    if (store_fill_check && rst_n && win_open) begin
      if (act_valid && act_ready && first_act_cycle < 0)
        first_act_cycle = cycle;
      for (int t = 0; t < 16; t++) begin
        if (wgt_valid[t] && wgt_ready[t])
          rows_taken[t]++;
        else if (!wgt_ready[t] && rows_taken[t] <= 2 * ROWS
                 && (first_act_cycle < 0 || cycle < first_act_cycle + rec_count(win_record, rec_expert_at(win_record, 0))))
          fail($sformatf("tile %0d lowered wgt_ready with %0d rows stored and no block released", t, rows_taken[t]));
      end
    end
  end

  // CLOCKS
  initial begin
    cycle = 0;
    errors = 0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cfg_phase_ns = 1.37 + 0.29 * (seed % 5);
    #(cfg_phase_ns);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // WAITS
  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_until_started(longint limit);
    longint deadline = cycle + limit;
    while (win_serial < goal_serial) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail($sformatf("window %0d did not start in %0d cycles", goal_serial, limit));
        return;
      end
    end
  endtask

  task automatic wait_until_done(longint limit);
    longint deadline = cycle + limit;
    while (windows_done < goal_done) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail($sformatf("window did not end in %0d cycles (%0d of %0d done)", limit, windows_done, goal_done));
        return;
      end
    end
  endtask

  // REGISTER ACCESS
  function automatic int reg_post(bit write, int index, int unsigned data, bit hold = 0);
    int id = host_next_id++;
    host_status[id] = HOST_PENDING;
    host_q_write.push_back(write);
    host_q_addr.push_back(index);
    host_q_wdata.push_back(data);
    host_q_hold.push_back(hold);
    host_q_id.push_back(id);
    return id;
  endfunction

  task automatic reg_wait(int id, output int unsigned data, output bit done);
    longint deadline = cycle + 4000;
    while (host_status[id] == HOST_PENDING) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail($sformatf("register request %0d not acknowledged in 4000 cycles", id));
        break;
      end
    end
    data = host_rdata.exists(id) ? host_rdata[id] : 0;
    done = (host_status[id] == HOST_DONE);
  endtask

  task automatic reg_write_wait(int index, int unsigned data);
    int unsigned unused;
    bit done;
    reg_wait(reg_post(1, index, data), unused, done);
    if (!done)
      fail($sformatf("write to register %0d abandoned", index));
  endtask

  task automatic reg_read_wait(int index, output int unsigned data);
    bit done;
    reg_wait(reg_post(0, index, 0), data, done);
    if (!done)
      fail($sformatf("read of register %0d abandoned", index));
  endtask

  task automatic wait_raised(int id);
    longint deadline = cycle + 200;
    while (!host_raise_time.exists(id) && cycle < deadline)
      @(negedge clk);
  endtask

  // RESETS
  task automatic core_reset(int cycles, int offer_record = -1);
    @(negedge clk);
    rst_n = 0;
    core_resets++;
    drops_core_reset();
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    goal_done = windows_done;
    goal_serial = win_serial;
    if (offer_record >= 0)
      offer_now(offer_record);
  endtask

  // The request of reg_index, if any, is posted in the cycle the reset ends.
  task automatic cfg_reset(int cycles, int reg_index = -1);
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    drops_cfg_reset_assert();
    cfg_shadow = CONFIG_RESET;
    check_turnaround = 0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1;
    drops_cfg_reset_release(CFG_PERIOD_NS);
    if (reg_index >= 0)
      void'(reg_post(0, reg_index, 0));
  endtask

  // rst_n is pulsed inside the cfg_rst_n pulse, starting core_delay clk cycles after it.
  task automatic both_reset(int core_delay, int reg_index = -1, int offer_record = -1);
    fork
      cfg_reset(4, reg_index);
      begin
        @(negedge cfg_clk);
        wait_clk(1 + core_delay);
        core_reset(4, offer_record);
      end
    join
  endtask

  // WINDOWS
  function automatic void offer_now(int record);
    score.push_window(record);
    goal_done++;
    goal_serial++;
  endfunction

  // CONFIG is written mid-window (after the window before has started) or between windows.
  task automatic offer_window(int record, bit between = 0);
    int unsigned cfg_word = rec_config(record);
    if (cfg_word != cfg_shadow) begin
      if (between)
        wait_until_done(20 * rec_estimate(record, ROWS) + 100000);
      else
        wait_until_started(20000);
      reg_write_wait(0, cfg_word);
    end
    wait_until_started(200000);
    @(negedge clk);
    offer_now(record);
  endtask

  task automatic run_records(int first, int last, int between_percent, longint factor = 4);
    for (int r = first; r <= last; r++)
      offer_window(r, $urandom_range(99) < between_percent);
    wait_until_done(factor * rec_estimate(last, ROWS) + 20000);
  endtask

  // KNOBS
  task automatic quiet_partners();
    score_gap_percent = 0;
    act_req_ready_percent = 100;
    act_latency_min = 3;
    act_latency_max = 3;
    act_gap_percent = 0;
    res_ready_percent = 100;
    rb_req_ready_percent = 100;
    rb_latency_min = 2;
    rb_latency_max = 2;
    rb_gap_percent = 0;
    single_pipeline = 0;
    for (int t = 0; t < 16; t++) begin
      bank_gap_percent[t] = 0;
      bank_long_stall_permille[t] = 0;
      bank_req_delay_percent[t] = 0;
      bank_req_hold_cycles[t] = 0;
    end
    bank_fill_pause_cycles = 0;
  endtask

  task automatic random_partners();
    score_gap_percent = $urandom_range(40);
    act_req_ready_percent = $urandom_range(100, 50);
    act_latency_min = $urandom_range(4, 1);
    act_latency_max = act_latency_min + $urandom_range(10);
    act_gap_percent = $urandom_range(30);
    res_ready_percent = $urandom_range(100, 40);
    rb_req_ready_percent = $urandom_range(100, 40);
    rb_latency_min = $urandom_range(3, 1);
    rb_latency_max = rb_latency_min + $urandom_range(12);
    rb_gap_percent = $urandom_range(30);
    for (int t = 0; t < 16; t++) begin
      bank_gap_percent[t] = $urandom_range(25);
      bank_req_delay_percent[t] = $urandom_range(30);
    end
  endtask

  task automatic ideal_partners(int read_latency);
    quiet_partners();
    act_latency_min = 0;
    act_latency_max = 0;
    rb_latency_min = read_latency - 1;
    rb_latency_max = read_latency - 1;
  endtask

  // DROPS POLLING
  bit polling;

  task automatic poll_drops();
    int unsigned value;
    bit done;
    while (polling) begin
      reg_wait(reg_post(0, 1, 0), value, done);
      repeat ($urandom_range(6)) @(negedge cfg_clk);
    end
  endtask

  // RUNS
  task automatic run_workload();
    longint expert_cycles;
    quiet_partners();

    // The first activations are late, so the banks fill every store before a block is released.
    act_latency_min = 40;
    act_latency_max = 40;
    fork
      begin
        wait (first_act_cycle >= 0);
        act_latency_min = 3;
        act_latency_max = 3;
      end
    join_none
    // Each bank pauses after its first two blocks, so the tile meets the next row with a full loading
    // block and an empty input register, a state that a steady stream never reaches.
    bank_fill_pause_cycles = 3;
    store_fill_check = 1;
    run_records(0, 0, 100);
    store_fill_check = 0;
    expert_cycles = expert_first_beat_cycle[2] - expert_first_beat_cycle[1];

    // THROUGHPUT GOAL
    if (expert_first_beat_cycle[1] < 0 || expert_first_beat_cycle[2] < 0)
      fail("workload ran fewer than three experts, expert_cycles cannot be measured");
    else if (expert_cycles > 8192)
      fail($sformatf("expert_cycles %0d exceeds the goal of 8192", expert_cycles));
    if (errors == 0) begin
      $display("FIGURE expert_cycles %0d", expert_cycles);
      $display("FIGURE window_cycles %0d", win_res_last_cycle - win_first_beat_cycle);
    end

    // SECOND-WORD RATE
    // Records 1 to 3 hold experts of first and of second words only, at
    // in_dim 512, 1024 and 2048. Every partner answers at once, except the
    // read-back in the second run of each record, which answers at the
    // longest latency that still keeps full rate at its in_dim.
    run_second_rate(1, 1);
    run_second_rate(1, SECOND_RATE_512_LATENCY);
    run_second_rate(2, 1);
    run_second_rate(2, SECOND_RATE_1024_LATENCY);
    run_second_rate(3, 1);
    run_second_rate(3, SECOND_RATE_2048_LATENCY);

    // Records 4 to 6 turn between first and second words at in_dim 512.
    run_second_turns(4);
  endtask

  task automatic run_random();
    for (int r = 0; r < case_windows; r++) begin
      random_partners();
      single_pipeline = 0;
      if (r % 3 == 2) begin
        wait_until_done(200000);
        single_pipeline = 1;
      end
      offer_window(r, $urandom_range(1));
      if ($urandom_range(3) == 0) begin
        int unsigned value;
        reg_read_wait(1, value);
      end
    end
    wait_until_done(400000);
  endtask

  task automatic run_wgt_stall();
    quiet_partners();
    for (int t = 0; t < 16; t++) begin
      bank_gap_percent[t] = (t % 2) ? 0 : 20;
      bank_req_delay_percent[t] = (t % 4 == 1) ? 60 : 0;
    end
    foreach (bank_long_stall_permille[t])
      if (t == 3 || t == 9 || t == 14)
        bank_long_stall_permille[t] = 4;
    bank_long_stall_cycles = 300;

    // Tiles 0, 8 and 15 keep both commands of a window queued while their bank holds off.
    bank_req_hold_cycles[0] = 24;
    bank_req_hold_cycles[8] = 40;
    bank_req_hold_cycles[15] = 60;
    bank_req_delay_percent[8] = 80;
    run_records(0, case_windows - 1, 50, 12);
  endtask

  task automatic run_backpressure();
    quiet_partners();
    res_ready_percent = 25;
    run_records(0, 0, 100, 20);

    res_ready_percent = 40;
    rb_req_ready_percent = 30;
    rb_latency_min = 1;
    rb_latency_max = 24;
    rb_gap_percent = 30;
    run_records(1, 1, 100, 12);

    single_pipeline = 1;
    res_ready_percent = 70;
    rb_req_ready_percent = 70;
    rb_latency_min = 1;
    rb_latency_max = 6;
    rb_gap_percent = 0;
    run_records(2, 2, 100, 20);
    res_ready_percent = 100;
    rb_req_ready_percent = 100;
    run_records(3, case_windows - 1, 100, 12);
  endtask

  task automatic run_regs();
    int unsigned value;
    bit done;
    int id;
    quiet_partners();

    // RESET VALUES AND EVERY INDEX
    wait_clk(200);
    status_expect = 1;
    for (int index = 0; index < 4; index++)
      reg_read_wait(index, value);
    reg_write_wait(1, 32'hFFFF_FFFF);
    reg_write_wait(2, 32'hFFFF_FFFF);
    reg_write_wait(3, 32'hA5A5_A5A5);
    for (int index = 1; index < 4; index++)
      reg_read_wait(index, value);
    reg_write_wait(0, 32'hA5A5_A5A5);
    reg_read_wait(0, value);

    // REQUEST HELD ACROSS ACK
    id = reg_post(1, 0, 32'h0000_0101, 1);
    void'(reg_post(0, 0, 0, 1));
    void'(reg_post(0, 2, 0, 1));
    void'(reg_post(1, 3, 32'h1234_5678, 1));
    void'(reg_post(0, 3, 0, 1));
    reg_wait(reg_post(0, 1, 0, 0), value, done);

    // CONFIG MID-WINDOW AND BETWEEN WINDOWS
    offer_window(0, 1);
    offer_window(1, 0);
    offer_window(2, 1);
    offer_window(3, 1);
    offer_window(4, 0);
    wait_until_done(100000);

    // STATUS AND A CONFIG WRITE ACROSS A LONG CORE RESET
    @(negedge clk);
    rst_n = 0;
    core_resets++;
    drops_core_reset();
    status_expect = -1;
    wait_clk(40);
    status_expect = 0;
    reg_read_wait(2, value);
    id = reg_post(1, 0, rec_config(5));
    wait_clk(60);
    if (host_status[id] != HOST_PENDING)
      fail("CONFIG write acknowledged while rst_n was asserted");
    status_expect = -1;
    rst_n = 1;
    goal_done = windows_done;
    goal_serial = win_serial;
    reg_wait(id, value, done);
    wait_clk(40);
    status_expect = 1;
    reg_read_wait(2, value);
    offer_window(5, 1);
    wait_until_done(20000);
  endtask

  task automatic run_drops();
    quiet_partners();
    polling = 1;
    fork
      poll_drops();
    join_none

    run_records(0, 0, 100);
    wait_clk(40);
    core_reset(4);
    run_records(1, 1, 100);
    wait_clk(40);
    polling = 0;
    wait_clk(100);
    cfg_reset(4, 1);
    wait_clk(100);
    polling = 1;
    fork
      poll_drops();
    join_none

    // Core reset once every token of window 2 is routed, so its drops stay exact.
    offer_window(2, 1);
    wait_until_started(20000);
    while (win_tokens < cfg_window(rec_config(2)) && win_open)
      @(negedge clk);
    wait_clk(40);
    core_reset(4);
    run_records(3, 3, 100);
    wait_clk(40);
    polling = 0;
    wait_clk(100);
  endtask

  // A running window is cut at a random cycle, and its partner record is offered in the first cycle after.
  task automatic reset_at_random_point(string kind, int record);
    longint span = rec_estimate(record, ROWS);
    random_partners();
    offer_window(record, 1);
    wait_until_started(20000);
    wait_clk($urandom_range(int'(span), 1));
    case (kind)
      "core": core_reset(4, record + 1);
      "cfg": begin
        cfg_reset(4, 1);
        wait_until_done(20 * span + 20000);
        offer_window(record + 1, 1);
      end
      default: begin
        both_reset($urandom_range(8), 0);
        offer_window(record + 1, 1);
      end
    endcase
    wait_until_done(20 * span + 20000);
  endtask

  // A CONFIG write is in flight and the reset lands step cycles after reg_req rises.
  task automatic reset_in_transfer(string kind, int record, int step);
    int id;
    int unsigned value;
    bit done;
    quiet_partners();
    wait_clk($urandom_range(7));
    id = reg_post(1, 0, rec_config(record));
    wait_raised(id);
    case (kind)
      "core": begin
        wait_clk(step);
        core_reset(4);
        reg_wait(id, value, done);
        if (!done)
          fail("CONFIG write lost across a core reset");
      end
      "cfg": begin
        repeat (step) @(negedge cfg_clk);
        cfg_reset(4, 0);
        reg_wait(id, value, done);
      end
      default: begin
        repeat (step) @(negedge cfg_clk);
        both_reset($urandom_range(4), 0);
        reg_wait(id, value, done);
      end
    endcase
    offer_window(record, 1);
    wait_until_done(20 * rec_estimate(record, ROWS) + 20000);
  endtask

  // rb_req_ready stays low, so a read-back is still offered when rst_n falls.
  task automatic reset_during_read(int record);
    longint deadline;
    bit has_second = 0;
    for (int s = 0; s < cfg_window(rec_config(record)); s++)
      if (rec_kind(record, s) == 2)
        has_second = 1;
    if (!has_second) begin
      fail($sformatf("record %0d has no slot with two experts, so no read-back to cut", record));
      return;
    end
    quiet_partners();
    rb_req_ready_percent = 0;
    offer_window(record, 1);
    wait_until_started(20000);

    deadline = cycle + 20 * rec_estimate(record, ROWS);
    while (!rb_req_valid && cycle < deadline)
      @(negedge clk);
    if (!rb_req_valid) begin
      fail("no read-back request offered while rb_req_ready was low");
      return;
    end
    wait_clk(3);
    if (!rb_req_valid)
      fail("rb_req_valid dropped before rb_req_ready");

    core_reset(4);
    rb_req_ready_percent = 100;
    wait_clk(20);
    offer_window(record + 1, 1);
    wait_until_done(20 * rec_estimate(record + 1, ROWS) + 20000);
  endtask

  task automatic run_reset(string kind);
    int sweep_first = 8;
    int sweep_last = (kind == "both") ? case_windows - 3 : case_windows - 1;
    int reset_record = case_windows - 2;
    int short_record = case_windows - 1;
    for (int pair = 0; pair < 4; pair++) begin
      if (kind == "both" && pair == 3)
        break;
      reset_at_random_point(kind, 2 * pair);
    end
    if (kind == "core")
      reset_during_read(0);
    for (int r = sweep_first; r <= sweep_last; r++)
      reset_in_transfer(kind, r, r - sweep_first);
    if (kind != "both")
      return;

    // Both resets leave CONFIG at its reset value, so the window offered in the first cycle after them
    // runs 2048 x 2048 x 32. Its requests are checked, then a core reset cuts it short.
    random_partners();
    offer_window(6, 1);
    wait_until_started(20000);
    wait_clk($urandom_range(int'(rec_estimate(6, ROWS)), 1));
    both_reset(2, 0, reset_record);
    quiet_partners();
    wait_until_started(2000);
    wait_clk(300);
    reg_write_wait(0, rec_config(short_record));
    core_reset(4, short_record);
    wait_until_done(8 * rec_estimate(short_record, ROWS) + 5000);
  endtask

  task automatic run_padding();
    quiet_partners();
    padding_eleven_percent = 60;
    for (int t = 0; t < 16; t++)
      bank_gap_percent[t] = 10;
    run_records(0, case_windows - 1, 50, 8);
  endtask

  task automatic run_refetch();
    quiet_partners();
    reg_write_wait(0, rec_config(0));
    wait_clk(20);
    core_reset(4, 0);
    wait_until_done(8 * rec_estimate(0, ROWS) + 5000);
    reg_write_wait(0, rec_config(1));
    core_reset(4, 1);
    wait_until_done(8 * rec_estimate(1, ROWS) + 5000);
  endtask

  // SECOND-WORD RATE
  function automatic string word_kind(int record, int expert);
    string kind = "";
    string entry_kind;
    int unsigned info;
    for (int q = 0; q < rec_count(record, expert); q++) begin
      info = rec(record, R_SLOT_INFO + rec_queue_slot(record, expert, q));
      if ((info & 3) == 1)
        entry_kind = "only";
      else if (((info >> 4) & 15) == expert)
        entry_kind = "first";
      else
        entry_kind = "second";
      if (kind == "")
        kind = entry_kind;
      else if (kind != entry_kind)
        kind = "mixed";
    end
    return kind;
  endfunction

  string late_spans;   // spans over C x P x n held for the verdict at the end of the run

  // Each span runs from the last activation beat of the expert before to the expert's own last beat.
  // A run given a figure name prints one figure, the worst span of any kind, and leaves its spans over
  // C x P x n in late_spans, so every window of the run is measured before the verdict.
  task automatic run_second_rate(int record, int default_latency, string figure = "");
    int unsigned cfg_word = rec_config(record);
    int read_latency = default_latency;
    int chunks = cfg_in_dim(cfg_word) / 32;
    int passes = passes_of(ROWS, cfg_out_dim(cfg_word));
    int expert;
    int tokens;
    string kind;
    longint span;
    longint bound;
    longint worst [string];
    longint worst_any = 0;
    string figure_suffix;
    string over = "";
    bit unseen = 0;
    void'($value$plusargs("rb_latency=%d", read_latency));
    if (chunks < 16 || read_latency < 1) begin
      fail($sformatf("second_rate needs in_dim 512 or more and rb_latency 1 or more, has %0d and %0d",
                     32 * chunks, read_latency));
      return;
    end
    ideal_partners(read_latency);
    run_records(record, record, 100);

    // SPANS
    $display("second_rate record %0d, in_dim %0d, rb_latency %0d", record, 32 * chunks, read_latency);
    for (int ordinal = 1; rec_expert_at(record, ordinal) >= 0; ordinal++) begin
      expert = rec_expert_at(record, ordinal);
      tokens = rec_count(record, expert);
      kind = word_kind(record, expert);
      span = expert_last_beat_cycle[ordinal] - expert_last_beat_cycle[ordinal - 1];
      bound = chunks * passes * ((tokens > ROWS) ? tokens : ROWS);
      $display("expert %0d (%0d tokens, %s words) span %0d cycles, C x P x n %0d", expert, tokens, kind, span, bound);
      if (expert_last_beat_cycle[ordinal - 1] < 0 || expert_last_beat_cycle[ordinal] < 0)
        unseen = 1;
      else if (span > bound)
        over = {over, $sformatf(", expert %0d (%s words) %0d of %0d", expert, kind, span, bound)};
      if (!worst.exists(kind) || span > worst[kind])
        worst[kind] = span;
      if (span > worst_any)
        worst_any = span;
    end

    // FIGURES AND VERDICT
    // A failure can end the run at once, so every span and figure is printed before it.
    // A figure taken at a slower read-back carries its latency, since one in_dim may run at two.
    figure_suffix = (read_latency == 1) ? "" : $sformatf("_rb%0d", read_latency);
    if (figure != "")
      $display("FIGURE %s%s %0d", figure, figure_suffix, worst_any);
    else
      foreach (worst[name])
        $display("FIGURE %s_span_%0d%s %0d", name, 32 * chunks, figure_suffix, worst[name]);
    if (unseen)
      fail("an expert's last activation beat was not seen, its span cannot be measured");
    else if (figure != "") begin
      if (over != "")
        late_spans = {late_spans, $sformatf("\n  %s, rb_latency %0d%s", figure, read_latency, over)};
    end
    else if (!worst.exists("first") || !worst.exists("second"))
      fail("second_rate needs experts of first and of second words after the first expert");
    else if (over != "")
      fail($sformatf("spans over C x P x n at the activation port, rb_latency %0d%s", read_latency, over));
  endtask

  // TURNS BETWEEN FIRST AND SECOND WORDS
  // Each record runs at rb_latency 1 and at the bound for in_dim 512, or once at +rb_latency.
  // Its figure is named after its word pattern and size, rotated where expert 1 mixes both kinds.
  task automatic run_second_turns(int first_record);
    int read_latency;
    int latencies [$] = '{1, SECOND_RATE_512_LATENCY};
    int unsigned cfg_word;
    string pattern;
    if ($value$plusargs("rb_latency=%d", read_latency))
      latencies = '{read_latency};
    late_spans = "";
    for (int r = first_record; r < case_windows; r++) begin
      cfg_word = rec_config(r);
      pattern = (word_kind(r, 1) == "mixed") ? "rotated" : "paired";
      foreach (latencies[i])
        run_second_rate(r, latencies[i],
                        $sformatf("%s_%0dx%0d_span", pattern, cfg_in_dim(cfg_word), cfg_out_dim(cfg_word)));
    end
    if (late_spans != "")
      fail($sformatf("spans over C x P x n at the activation port%s", late_spans));
  endtask

  // END OF RUN
  task automatic finish_run();
    int unsigned value;
    bit banks_idle = 0;

    // Padding tiles may still take weight beats after res_last, and the turnaround check must expire.
    for (int wait_cycles = 0; wait_cycles < 200 && !banks_idle; wait_cycles++) begin
      @(negedge clk);
      banks_idle = (score.res_last_cycle < 0);
      for (int t = 0; t < 16; t++)
        if (bank_busy[t] != 0)
          banks_idle = 0;
    end
    wait_clk(20);
    for (int t = 0; t < 16; t++)
      if (bank_busy[t] != 0)
        fail($sformatf("bank %0d still holds %0d requests at the end", t, bank_busy[t]));
    if (act_outstanding != 0)
      fail($sformatf("%0d activation requests unanswered at the end", act_outstanding));
    if (rb_outstanding != 0)
      fail($sformatf("%0d read-backs unanswered at the end", rb_outstanding));
    drops_require_exact = drops_all_certain();
    reg_read_wait(1, value);
    $display("DROPS %0d at the end of run %s (%s)", value, test, drops_require_exact ? "exact" : "range");
    wait_clk(10);
    if (errors == 0) begin
      $display("windows %0d done, %0d cut by reset, %0d cycles", windows_done, windows_aborted, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test);
    end
    $finish;
  endtask

  initial begin
    string case_name;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case_name = (test == "random") ? $sformatf("random_%0d", seed) : test;
    load_case(case_name);
    if (case_rows != ROWS)
      fail($sformatf("case %s is for ROWS %0d, the bench is for ROWS %0d", case_name, case_rows, ROWS));

    // FIRST RESET
    fork
      begin
        repeat (16) @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (5) @(negedge cfg_clk);
        cfg_rst_n = 1;
      end
    join
    checks_armed = 1;
    wait_clk(30);

    case (test)
      "workload":     run_workload();
      "random":       run_random();
      "wgt_stall":    run_wgt_stall();
      "backpressure": run_backpressure();
      "regs":         run_regs();
      "drops":        run_drops();
      "reset_core":   run_reset("core");
      "reset_cfg":    run_reset("cfg");
      "reset_both":   run_reset("both");
      "padding":      run_padding();
      "refetch":      run_refetch();
      "second_turns": run_second_turns(0);
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
