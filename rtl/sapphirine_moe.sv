// Mixture-of-experts FFN partition: router, sequencer, combine and sixteen tiles.
module sapphirine_moe
  import moe_pkg::*;
#(
  parameter int ROWS = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   cfg_clk,
  input  logic                                   cfg_rst_n,
  input  logic                                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]                             scan_in,         // [9:8] stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]                             scan_out,

  input  logic                                   score_valid,
  output logic                                   score_ready,
  input  logic [NUM_EXPERTS*GATE_W-1:0]          score_data,

  output logic                                   act_req_valid,
  input  logic                                   act_req_ready,
  output logic [SLOT_W-1:0]                      act_req_slot,
  output logic [CHUNK_W-1:0]                     act_req_chunk,
  input  logic                                   act_valid,
  output logic                                   act_ready,
  input  logic [LANES*ACT_W-1:0]                 act_data,

  output logic                                   res_valid,
  input  logic                                   res_ready,
  output logic [addr_w(ROWS)-1:0]                res_addr,
  output logic [WORD_LANES*PART_W-1:0]           res_data,
  output logic [WORD_LANES-1:0]                  res_strb,
  output logic                                   res_final,
  output logic                                   res_last,

  output logic                                   rb_req_valid,
  input  logic                                   rb_req_ready,
  output logic [addr_w(ROWS)-1:0]                rb_req_addr,
  input  logic                                   rb_valid,
  output logic                                   rb_ready,
  input  logic [WORD_LANES*PART_W-1:0]           rb_data,

  input  logic                                   reg_req,
  output logic                                   reg_ack,
  input  logic                                   reg_write,
  input  logic [1:0]                             reg_addr,
  input  logic [31:0]                            reg_wdata,
  output logic [31:0]                            reg_rdata,

  output logic [NUM_TILES-1:0]                   wgt_req_valid,
  input  logic [NUM_TILES-1:0]                   wgt_req_ready,
  output logic [NUM_TILES*EXPERT_W-1:0]          wgt_req_expert,
  output logic [NUM_TILES*CHUNK_W-1:0]           wgt_req_chunks,
  output logic [NUM_TILES*pass_w(ROWS)-1:0]      wgt_req_passes,
  input  logic [NUM_TILES-1:0]                   wgt_valid,
  output logic [NUM_TILES-1:0]                   wgt_ready,
  input  logic [NUM_TILES*LANES*TRIT_W-1:0]      wgt_data
);

  localparam int PW         = pass_w(ROWS);
  localparam int ACT_TAG_W  = act_tag_w(ROWS);
  localparam int DRAIN_W    = ACC_W * ROWS;
  localparam int DRAIN_TAG  = drain_tag_w(ROWS);
  localparam int ENTRY_BITS = SLOT_W + GATE_W + 2;
  localparam int CONFIG_W   = SLOT_W + 2 * CHUNK_W;

  // RESET STAGES
  logic core_reset_early_n;
  logic core_reset_n;
  logic cfg_reset_early_n;
  logic cfg_reset_n;

  always_ff @(posedge clk) begin
    core_reset_early_n <= rst_n;
    core_reset_n       <= core_reset_early_n;
  end

  // The second stage is repeated for each tile column, so that each copy can be
  // placed beside its column's reset pins. From one register at the west end
  // the far tiles missed setup. All copies switch on the same edge.
  localparam int COLUMNS = NUM_TILES / 2;

  logic [COLUMNS-1:0] tile_reset_n;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_reset
    (* keep *) logic column_reset_n;

    always_ff @(posedge clk) column_reset_n <= core_reset_early_n;

    assign tile_reset_n[c] = column_reset_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset_early_n <= cfg_rst_n;
    cfg_reset_n       <= cfg_reset_early_n;
  end

  // REGISTER BLOCK AND CROSSINGS
  logic                  config_request;
  logic [CONFIG_W-1:0]   config_data;
  logic                  config_ack;
  logic                  need_config;
  logic                  start_blocked;
  logic [4:0]            drop_first_gray;
  logic [4:0]            drop_second_gray;
  logic                  window_running;
  logic [SLOT_W-1:0]     pending_window;
  logic [SLOT_W-1:0]     active_window;
  logic [CHUNK_W-1:0]    in_chunks;
  logic [PW-1:0]         passes_minus_one;
  logic [PW:0]           passes;
  logic [8:0]            words;
  logic [11:0]           out_dim;
  logic                  drop_first;
  logic                  drop_second;

  top_registers u_registers (
    .cfg_clk         (cfg_clk),
    .rst_n           (cfg_reset_n),
    .rst_early_n     (cfg_reset_early_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .config_request  (config_request),
    .config_data     (config_data),
    .clk_ack         (config_ack),
    .clk_need_config (need_config),
    .clk_first_gray  (drop_first_gray),
    .clk_second_gray (drop_second_gray)
  );

  top_clk_crossing #(.ROWS(ROWS)) u_clk_crossing (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .cfg_request      (config_request),
    .cfg_data         (config_data),
    .cfg_reset_stage  (cfg_reset_early_n),
    .config_ack       (config_ack),
    .need_config      (need_config),
    .start_blocked    (start_blocked),
    .window_running   (window_running),
    .pending_window   (pending_window),
    .active_window    (active_window),
    .in_chunks        (in_chunks),
    .passes_minus_one (passes_minus_one),
    .passes           (passes),
    .words            (words),
    .out_dim          (out_dim),
    .drop_first       (drop_first),
    .drop_second      (drop_second),
    .drop_first_gray  (drop_first_gray),
    .drop_second_gray (drop_second_gray)
  );

  // ROUTER AND QUEUES
  logic                                 window_start;
  logic                                 window_end;
  logic [1:0]                           append_valid;
  logic [1:0][EXPERT_W-1:0]             append_expert;
  logic [1:0][ENTRY_BITS-1:0]           append_data;
  logic [NUM_EXPERTS-1:0][ENTRY_W:0]    queue_count;
  logic                                 route_done;
  logic [6:0]                           survivors;
  logic [5:0]                           empty_slots;
  logic [WINDOW_MAX-1:0]                empty_mask;

  top_router u_router (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .rst_early_n    (core_reset_early_n),
    .score_valid    (score_valid),
    .score_ready    (score_ready),
    .score_data     (score_data),
    .pending_window (pending_window),
    .active_window  (active_window),
    .start_blocked  (start_blocked),
    .window_end     (window_end),
    .window_running (window_running),
    .window_start   (window_start),
    .append_valid   (append_valid),
    .append_expert  (append_expert),
    .append_data    (append_data),
    .count          (queue_count),
    .route_done     (route_done),
    .survivors      (survivors),
    .empty_slots    (empty_slots),
    .empty_mask     (empty_mask),
    .drop_first     (drop_first),
    .drop_second    (drop_second)
  );

  logic [EXPERT_W-1:0]   request_expert;
  logic [ENTRY_W-1:0]    request_entry;
  logic [SLOT_W-1:0]     request_slot;
  logic [EXPERT_W-1:0]   result_expert;
  logic [ENTRY_W-1:0]    result_entry;
  logic [ENTRY_BITS-1:0] result_entry_data;

  top_queues u_queues (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .clear          (window_start),
    .append_valid   (append_valid),
    .append_expert  (append_expert),
    .append_data    (append_data),
    .count          (queue_count),
    .request_expert (request_expert),
    .request_entry  (request_entry),
    .request_slot   (request_slot),
    .result_expert  (result_expert),
    .result_entry   (result_entry),
    .result_data    (result_entry_data)
  );

  // SEQUENCER AND FORK
  logic                           tag_room;
  logic                           tag_push;
  logic [at_cmd_chunks(ROWS)-1:0] tag_data;
  logic                           fork_north_valid;
  logic                           fork_south_valid;
  logic [LANES*ACT_W-1:0]         fork_data;
  logic [ACT_TAG_W-1:0]           fork_tag;

  top_sequencer #(.ROWS(ROWS)) u_sequencer (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .rst_early_n      (core_reset_early_n),
    .route_done       (route_done),
    .window_end       (window_end),
    .count            (queue_count),
    .in_chunks        (in_chunks),
    .passes_minus_one (passes_minus_one),
    .lookup_expert    (request_expert),
    .lookup_entry     (request_entry),
    .lookup_slot      (request_slot),
    .tag_room         (tag_room),
    .tag_push         (tag_push),
    .tag_data         (tag_data),
    .act_req_valid    (act_req_valid),
    .act_req_ready    (act_req_ready),
    .act_req_slot     (act_req_slot),
    .act_req_chunk    (act_req_chunk)
  );

  // TILE ARRAY SIGNALS
  logic [NUM_TILES-1:0]                  act_in_valid;
  logic [NUM_TILES-1:0]                  act_in_ready;
  logic [NUM_TILES-1:0][LANES*ACT_W-1:0] act_in_data;
  logic [NUM_TILES-1:0][ACT_TAG_W-1:0]   act_in_tag;
  // The chain tails leave act_out and drain_in_ready of tiles 7 and 15 open.
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_TILES-1:0]                  act_out_valid;
  logic [NUM_TILES-1:0][LANES*ACT_W-1:0] act_out_data;
  logic [NUM_TILES-1:0][ACT_TAG_W-1:0]   act_out_tag;
  logic [NUM_TILES-1:0]                  drain_in_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic [NUM_TILES-1:0]                  act_out_ready;
  logic [NUM_TILES-1:0]                  drain_in_valid;
  logic [NUM_TILES-1:0][DRAIN_W-1:0]     drain_in_data;
  logic [NUM_TILES-1:0][DRAIN_TAG-1:0]   drain_in_tag;
  logic [NUM_TILES-1:0]                  drain_out_valid;
  logic [NUM_TILES-1:0]                  drain_out_ready;
  logic [NUM_TILES-1:0][DRAIN_W-1:0]     drain_out_data;
  logic [NUM_TILES-1:0][DRAIN_TAG-1:0]   drain_out_tag;
  logic [NUM_TILES-1:0][3:0]             tile_scan_in;
  logic [NUM_TILES-1:0][3:0]             tile_scan_out;

  top_fork #(.ROWS(ROWS)) u_fork (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .rst_early_n      (core_reset_early_n),
    .act_valid        (act_valid),
    .act_ready        (act_ready),
    .act_data         (act_data),
    .request_accepted (act_req_valid & act_req_ready),
    .tag_push         (tag_push),
    .tag_data         (tag_data),
    .tag_room         (tag_room),
    .in_chunks        (in_chunks),
    .passes_minus_one (passes_minus_one),
    .north_valid      (fork_north_valid),
    .north_ready      (act_in_ready[0]),
    .south_valid      (fork_south_valid),
    .south_ready      (act_in_ready[CHAIN_TILES]),
    .chain_data       (fork_data),
    .chain_tag        (fork_tag)
  );

  // COMBINE AND RESULTS
  logic                       product_valid;
  logic                       product_ready;
  logic [1:0]                 product_kind;
  logic [addr_w(ROWS)-1:0]    product_addr;
  logic [WORD_LANES-1:0]      product_strb;
  logic [ROWS-1:0][PART_W-1:0] product_lanes;
  logic                       drain_taken;

  top_combine #(.ROWS(ROWS)) u_combine (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .north_valid   (drain_out_valid[0]),
    .north_ready   (drain_out_ready[0]),
    .north_data    (drain_out_data[0]),
    .north_tag     (drain_out_tag[0]),
    .south_valid   (drain_out_valid[CHAIN_TILES]),
    .south_ready   (drain_out_ready[CHAIN_TILES]),
    .south_data    (drain_out_data[CHAIN_TILES]),
    .south_tag     (drain_out_tag[CHAIN_TILES]),
    .lookup_expert (result_expert),
    .lookup_entry  (result_entry),
    .lookup_data   (result_entry_data),
    .passes        (passes),
    .out_dim       (out_dim),
    .product_valid (product_valid),
    .product_ready (product_ready),
    .product_kind  (product_kind),
    .product_addr  (product_addr),
    .product_strb  (product_strb),
    .product_lanes (product_lanes),
    .drain_taken   (drain_taken)
  );

  top_result #(.ROWS(ROWS)) u_result (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .rst_early_n   (core_reset_early_n),
    .product_valid (product_valid),
    .product_ready (product_ready),
    .product_kind  (product_kind),
    .product_addr  (product_addr),
    .product_strb  (product_strb),
    .product_lanes (product_lanes),
    .route_done    (route_done),
    .survivors     (survivors),
    .empty_slots   (empty_slots),
    .empty_mask    (empty_mask),
    .active_window (active_window),
    .words         (words),
    .passes        (passes),
    .out_dim       (out_dim),
    .drain_taken   (drain_taken),
    .window_end    (window_end),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_addr      (res_addr),
    .res_data      (res_data),
    .res_strb      (res_strb),
    .res_final     (res_final),
    .res_last      (res_last),
    .rb_req_valid  (rb_req_valid),
    .rb_req_ready  (rb_req_ready),
    .rb_req_addr   (rb_req_addr),
    .rb_valid      (rb_valid),
    .rb_ready      (rb_ready),
    .rb_data       (rb_data)
  );

  // TILES
  // Tiles 0 to 7 form the north chain and 8 to 15 the south chain. Beats
  // run east on act and results run west on drain.
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    if (t % CHAIN_TILES == 0) begin : g_head
      assign act_in_valid[t] = (t == 0) ? fork_north_valid : fork_south_valid;
      assign act_in_data[t]  = fork_data;
      assign act_in_tag[t]   = fork_tag;
      assign tile_scan_in[t] = scan_in[4*(t/CHAIN_TILES) +: 4];
    end else begin : g_link
      assign act_in_valid[t]    = act_out_valid[t-1];
      assign act_in_data[t]     = act_out_data[t-1];
      assign act_in_tag[t]      = act_out_tag[t-1];
      assign act_out_ready[t-1] = act_in_ready[t];
      assign drain_in_valid[t-1] = drain_out_valid[t];
      assign drain_in_data[t-1]  = drain_out_data[t];
      assign drain_in_tag[t-1]   = drain_out_tag[t];
      assign drain_out_ready[t]  = drain_in_ready[t-1];
      assign tile_scan_in[t]     = tile_scan_out[t-1];
    end

    if (t % CHAIN_TILES == CHAIN_TILES - 1) begin : g_tail
      assign act_out_ready[t]  = 1'b1;
      assign drain_in_valid[t] = 1'b0;
      assign drain_in_data[t]  = '0;
      assign drain_in_tag[t]   = '0;
    end

    moe_tile #(.ROWS(ROWS)) u_tile (
      .clk             (clk),
      .rst_n           (tile_reset_n[t % COLUMNS]),
      .scan_en         (scan_en),
      .scan_in         (tile_scan_in[t]),
      .scan_out        (tile_scan_out[t]),
      .tile_id         (TILE_W'(t)),
      .act_in_valid    (act_in_valid[t]),
      .act_in_ready    (act_in_ready[t]),
      .act_in_data     (act_in_data[t]),
      .act_in_tag      (act_in_tag[t]),
      .act_out_valid   (act_out_valid[t]),
      .act_out_ready   (act_out_ready[t]),
      .act_out_data    (act_out_data[t]),
      .act_out_tag     (act_out_tag[t]),
      .drain_in_valid  (drain_in_valid[t]),
      .drain_in_ready  (drain_in_ready[t]),
      .drain_in_data   (drain_in_data[t]),
      .drain_in_tag    (drain_in_tag[t]),
      .drain_out_valid (drain_out_valid[t]),
      .drain_out_ready (drain_out_ready[t]),
      .drain_out_data  (drain_out_data[t]),
      .drain_out_tag   (drain_out_tag[t]),
      .wgt_req_valid   (wgt_req_valid[t]),
      .wgt_req_ready   (wgt_req_ready[t]),
      .wgt_req_expert  (wgt_req_expert[EXPERT_W*t +: EXPERT_W]),
      .wgt_req_chunks  (wgt_req_chunks[CHUNK_W*t +: CHUNK_W]),
      .wgt_req_passes  (wgt_req_passes[PW*t +: PW]),
      .wgt_valid       (wgt_valid[t]),
      .wgt_ready       (wgt_ready[t]),
      .wgt_data        (wgt_data[LANES*TRIT_W*t +: LANES*TRIT_W])
    );
  end

  // SCAN OUTPUTS
  // The top's own chains 8 and 9 are stitched in the layout.
  assign scan_out[3:0] = tile_scan_out[CHAIN_TILES-1];
  assign scan_out[7:4] = tile_scan_out[NUM_TILES-1];
  assign scan_out[9:8] = 2'b00;

endmodule
