package top_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // CASE FILE LAYOUT
  localparam int HEADER_WORDS   = 16;
  localparam int RECORD_WORDS   = 416;
  localparam int SCRIPT_WORDS   = 65536;
  localparam int CASE_MAGIC     = 32'h5A0E0001;

  localparam int R_CONFIG         = 0;
  localparam int R_SEED           = 1;
  localparam int R_MODE           = 2;
  localparam int R_DROPS          = 3;
  localparam int R_SURVIVORS      = 4;
  localparam int R_EXPERTS        = 5;
  localparam int R_WORDS_PER_SLOT = 6;
  localparam int R_SCORES         = 8;
  localparam int R_CUM_DROPS      = 136;
  localparam int R_SLOT_INFO      = 168;
  localparam int R_FINAL_SIG      = 200;
  localparam int R_PARTIAL_SIG    = 232;
  localparam int R_COUNT          = 264;
  localparam int R_QUEUE          = 280;

  // Inputs change this long after the edge, so a DUT register on a gated clock samples the old value.
  localparam real DRIVE_NS      = 0.1;

  localparam int DIM_MAX        = 2048;
  localparam int CONFIG_RESET   = 32'h001F3F3F;
  localparam int CONFIG_MASK    = 32'h001F3F3F;

  // HASH SALTS
  localparam int unsigned WEIGHT_SALT    = 32'h5A17E3C1;
  localparam int unsigned SIGN_SALT      = 32'h2C9B04D7;
  localparam int unsigned ACT_SALT       = 32'h71D3A5E9;
  localparam int unsigned SIGNATURE_SEED = 32'h3C6EF372;

  // CASE DATA
  int unsigned script [SCRIPT_WORDS];
  int          case_rows;
  int          case_windows;
  string       case_dir = "tests/cases";

  // BENCH STATE
  longint      cycle;                 // clk edges since time zero
  longint      last_activity;         // cycle of the last transfer on any data port
  int          errors;
  int          max_errors = 1;        // the run ends 20 cycles after this many failures
  bit          checks_armed;          // set once the first reset has acted
  real         clk_period_ns = 1.0;
  int          core_resets;           // rst_n pulses driven so far

  // CURRENT WINDOW
  int          win_record = -1;       // record of the window whose first beat was accepted last
  int          win_serial;            // windows started since time zero
  bit          win_open;              // started and no res_last or reset since
  int          win_tokens;            // score beats of the open window accepted so far
  longint      win_first_beat_cycle;
  longint      win_last_beat_cycle;
  longint      win_res_last_cycle;
  int          windows_done;
  int          started_records [$];   // record of every window started, in start order
  int          windows_aborted;

  // KNOBS, SET BY THE RUN
  int          score_gap_percent;
  bit          check_turnaround = 1;  // cleared by a cfg_rst_n until the next window starts
  int          act_req_ready_percent = 100;
  int          act_latency_min = 3;
  int          act_latency_max = 3;
  int          act_gap_percent;
  int          res_ready_percent = 100;
  int          rb_req_ready_percent = 100;
  int          rb_latency_min = 2;
  int          rb_latency_max = 2;
  int          rb_gap_percent;
  bit          single_pipeline;
  int          bank_gap_percent [16];
  int          bank_long_stall_permille [16];
  int          bank_long_stall_cycles = 300;
  int          bank_req_delay_percent [16];
  int          bank_req_hold_cycles [16];   // an idle bank leaves a new request waiting this long
  int          bank_fill_pause_cycles;      // each bank stops this long after its first 2 ROWS beats since reset
  int          padding_eleven_percent = 25;

  // MEASUREMENTS
  longint      expert_first_beat_cycle [16];
  longint      expert_last_beat_cycle [16];
  int          bank_busy [16];
  longint      last_weight_cycle = -1;   // last weight beat taken by any tile
  int          act_outstanding;
  int          rb_outstanding;

  // REGISTER HOST
  typedef enum int {HOST_PENDING, HOST_DONE, HOST_ABANDONED} host_status_t;
  bit          host_q_write [$];
  int          host_q_addr [$];
  int unsigned host_q_wdata [$];
  bit          host_q_hold [$];
  int          host_q_id [$];
  int          host_next_id;
  host_status_t host_status [int];
  int unsigned host_rdata [int];
  real         host_raise_time [int];
  int unsigned cfg_shadow = CONFIG_RESET;   // value a CONFIG read must return
  int          status_expect = -1;          // CONFIGURED bit a STATUS read must return, -1 for either

  // DROP MODEL
  real         drop_time [$];
  int          drop_count [$];
  bit          drop_certain [$];
  real         drops_uncertain_until;
  longint      drops_last_read = -1;
  bit          drops_require_exact;

  // FAILURE
  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0.2f ns)", reason, cycle, $realtime);
    $error("%s", reason);
  endfunction

  // INTEGER HASH
  function automatic int unsigned mix32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned word_signature(logic [255:0] lanes, int unsigned signature);
    for (int r = 0; r < 8; r++)
      signature = mix32(signature ^ lanes[32*r +: 32]);
    return signature;
  endfunction

  // WEIGHT BEATS
  function automatic logic [1:0] row_sign_code(int expert, int row);
    int unsigned key;
    key = (expert << 12) | row;
    return (mix32(key ^ SIGN_SALT) & 1) ? 2'b01 : 2'b10;
  endfunction

  function automatic logic [63:0] weight_beat(int expert, int row, int chunk, bit extreme);
    logic [63:0] beat;
    if (extreme) begin
      for (int k = 0; k < 32; k++)
        beat[2*k +: 2] = row_sign_code(expert, row);
      return beat;
    end
    for (int half = 0; half < 2; half++)
      beat[32*half +: 32] = mix32(((expert << 18) | (row << 7) | (chunk << 1) | half) ^ WEIGHT_SALT);
    return beat;
  endfunction

  // ACTIVATION BEATS
  function automatic logic [255:0] act_beat(int unsigned seed, int slot, int chunk, bit extreme);
    logic [255:0] beat;
    int unsigned key;
    for (int word = 0; word < 8; word++) begin
      if (extreme) begin
        beat[32*word +: 32] = (mix32(slot ^ ACT_SALT) & 1) ? 32'h80808080 : 32'h7F7F7F7F;
      end else begin
        key = (seed << 14) | (slot << 9) | (chunk << 3) | word;
        beat[32*word +: 32] = mix32(key ^ ACT_SALT);
      end
    end
    return beat;
  endfunction

  // CONFIGURATION FIELDS
  function automatic int cfg_in_dim(int unsigned cfg_word);
    return 32 * ((cfg_word & 32'h3F) + 1);
  endfunction

  function automatic int cfg_out_dim(int unsigned cfg_word);
    return 32 * (((cfg_word >> 8) & 32'h3F) + 1);
  endfunction

  function automatic int cfg_window(int unsigned cfg_word);
    return ((cfg_word >> 16) & 32'h1F) + 1;
  endfunction

  function automatic int passes_of(int rows, int out_dim);
    return (out_dim + 16 * rows - 1) / (16 * rows);
  endfunction

  function automatic int words_of(int rows, int out_dim);
    return (out_dim + rows - 1) / rows;
  endfunction

  // RECORD ACCESS
  function automatic int unsigned rec(int record, int field);
    if (record < 0 || record >= case_windows)
      return 0;
    return script[HEADER_WORDS + RECORD_WORDS * record + field];
  endfunction

  function automatic int unsigned rec_config(int record);
    return rec(record, R_CONFIG);
  endfunction

  function automatic logic [127:0] rec_score(int record, int slot);
    logic [127:0] beat;
    for (int j = 0; j < 4; j++)
      beat[32*j +: 32] = rec(record, R_SCORES + 4 * slot + j);
    return beat;
  endfunction

  function automatic int rec_kind(int record, int slot);
    return rec(record, R_SLOT_INFO + slot) & 3;
  endfunction

  function automatic int rec_count(int record, int expert);
    return rec(record, R_COUNT + expert);
  endfunction

  function automatic int rec_queue_slot(int record, int expert, int entry);
    return rec(record, R_QUEUE + 8 * expert + entry);
  endfunction

  // Expert that runs in position ordinal, -1 past the last one
  function automatic int rec_expert_at(int record, int ordinal);
    int seen = 0;
    for (int e = 0; e < 16; e++) begin
      if (rec_count(record, e) != 0) begin
        if (seen == ordinal)
          return e;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int rec_token_drops(int record, int slot);
    if (slot == 0)
      return rec(record, R_CUM_DROPS);
    return rec(record, R_CUM_DROPS + slot) - rec(record, R_CUM_DROPS + slot - 1);
  endfunction

  // Cycles a window needs with no stalls, used for time-outs
  function automatic longint rec_estimate(int record, int rows);
    int unsigned cfg_word = rec_config(record);
    int passes = passes_of(rows, cfg_out_dim(cfg_word));
    int chunks = cfg_in_dim(cfg_word) / 32;
    longint total = 200 + 2 * cfg_window(cfg_word) * words_of(rows, cfg_out_dim(cfg_word));
    for (int e = 0; e < 16; e++)
      if (rec_count(record, e) != 0)
        total += passes * chunks * ((rec_count(record, e) > rows) ? rec_count(record, e) : rows) + 40;
    return total;
  endfunction

  // CASE LOADING
  function automatic void load_case(string name);
    string path = {case_dir, "/", name, ".hex"};
    int handle;
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, script);
    if (script[5] != CASE_MAGIC || script[4] != RECORD_WORDS) begin
      fail($sformatf("case file %s has a wrong header", path));
      return;
    end
    case_windows = script[0];
    case_rows = script[1];
    $display("case %s: %0d windows at ROWS %0d", name, case_windows, case_rows);
  endfunction

  // DROP MODEL
  function automatic void drops_add(int count);
    if (count == 0)
      return;
    drop_time.push_back($realtime);
    drop_count.push_back(count);
    drop_certain.push_back($realtime >= drops_uncertain_until);
  endfunction

  // Tokens routed just before a core reset may be lost with their drops.
  function automatic void drops_core_reset();
    real horizon = $realtime - 16 * clk_period_ns;
    foreach (drop_time[i])
      if (drop_time[i] >= horizon)
        drop_certain[i] = 0;
  endfunction

  function automatic void drops_cfg_reset_assert();
    real horizon = $realtime - 16 * clk_period_ns;
    while (drop_time.size() != 0 && drop_time[0] < horizon) begin
      void'(drop_time.pop_front());
      void'(drop_count.pop_front());
      void'(drop_certain.pop_front());
    end
    foreach (drop_certain[i])
      drop_certain[i] = 0;
    drops_uncertain_until = 1.0e30;
    drops_last_read = -1;
  endfunction

  function automatic void drops_cfg_reset_release(real cfg_period_ns);
    drops_uncertain_until = $realtime + 4 * cfg_period_ns + 20 * clk_period_ns;
  endfunction

  function automatic bit drops_all_certain();
    foreach (drop_certain[i])
      if (!drop_certain[i])
        return 0;
    return 1;
  endfunction

  function automatic longint drops_total();
    longint total = 0;
    foreach (drop_count[i])
      total += drop_count[i];
    return total;
  endfunction

  // A read must show every drop older than 4 cfg_clk plus 4 clk cycles, with one cycle of each as margin.
  function automatic void drops_check(int unsigned value, real request_time, real cfg_period_ns);
    longint high = drops_total();
    longint low = 0;
    real horizon = request_time - 5 * cfg_period_ns - 5 * clk_period_ns;
    foreach (drop_time[i])
      if (drop_certain[i] && drop_time[i] <= horizon)
        low += drop_count[i];
    if (value < low || value > high)
      fail($sformatf("DROPS read %0d, expected %0d to %0d", value, low, high));
    if (drops_last_read >= 0 && value < drops_last_read)
      fail($sformatf("DROPS decreased from %0d to %0d", drops_last_read, value));
    if (drops_require_exact && value != high)
      fail($sformatf("DROPS read %0d at the end, expected exactly %0d", value, high));
    drops_last_read = value;
  endfunction

endpackage
