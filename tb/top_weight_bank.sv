module top_weight_bank #(
  parameter int ROWS = 8,
  parameter int TILE = 0,
  parameter int PW = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [3:0]    req_expert,
  input  logic [5:0]    req_chunks,
  input  logic [PW-1:0] req_passes,
  output logic          wgt_valid,
  input  logic          wgt_ready,
  output logic [63:0]   wgt_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import top_tb_pkg::*;

  // REQUEST QUEUE, HEAD IS STREAMING
  int     queue_expert [$];
  int     queue_chunks [$];
  int     queue_passes [$];
  int     queue_out_dim [$];
  bit     queue_extreme [$];

  int     pass_index;
  int     chunk_index;
  int     row_index;
  int     stall_left;
  int     beats_taken;         // beats taken since reset
  int     request_wait;        // cycles a request has waited at an idle bank
  int     request_window;      // index into started_records of the window the next request belongs to
  int     request_ordinal;

  function automatic logic [63:0] padding_beat();
    logic [63:0] beat;
    for (int k = 0; k < 32; k++)
      beat[2*k +: 2] = ($urandom_range(99) < padding_eleven_percent) ? 2'b11 : 2'($urandom_range(3));
    return beat;
  endfunction

  function automatic logic [63:0] next_beat();
    int row = 16 * ROWS * pass_index + ROWS * TILE + row_index;
    if (row >= queue_out_dim[0])
      return padding_beat();
    return weight_beat(queue_expert[0], row, chunk_index, queue_extreme[0]);
  endfunction

  function automatic void advance();
    row_index++;
    if (row_index < ROWS)
      return;
    row_index = 0;
    chunk_index++;
    if (chunk_index <= queue_chunks[0])
      return;
    chunk_index = 0;
    pass_index++;
    if (pass_index <= queue_passes[0])
      return;
    pass_index = 0;
    void'(queue_expert.pop_front());
    void'(queue_chunks.pop_front());
    void'(queue_passes.pop_front());
    void'(queue_out_dim.pop_front());
    void'(queue_extreme.pop_front());
  endfunction

  // Each tile asks once per expert, in run order, with C - 1 and P - 1. A tile whose rows all lie
  // beyond out_dim may still ask after res_last, so requests follow the windows in start order.
  function automatic void check_request(int expert, int chunks, int passes);
    int record;
    int unsigned cfg_word;
    int expected;
    if (request_window >= started_records.size()) begin
      fail($sformatf("tile %0d weight request before its window started", TILE));
      queue_out_dim.push_back(DIM_MAX);
      queue_extreme.push_back(0);
      return;
    end
    record = started_records[request_window];
    cfg_word = rec_config(record);
    expected = rec_expert_at(record, request_ordinal);
    if (expert != expected || chunks != cfg_in_dim(cfg_word) / 32 - 1
        || passes != passes_of(ROWS, cfg_out_dim(cfg_word)) - 1)
      fail($sformatf("tile %0d weight request (expert %0d, chunks %0d, passes %0d), expected (%0d, %0d, %0d)",
                     TILE, expert, chunks, passes, expected, cfg_in_dim(cfg_word) / 32 - 1,
                     passes_of(ROWS, cfg_out_dim(cfg_word)) - 1));
    queue_out_dim.push_back(cfg_out_dim(cfg_word));
    queue_extreme.push_back(rec(record, R_MODE) & 1);
    request_ordinal++;
    if (request_ordinal == rec(record, R_EXPERTS)) begin
      request_window++;
      request_ordinal = 0;
    end
  endfunction

  initial begin
    req_ready = 0;
    wgt_valid = 0;
    wgt_data = '0;
    stall_left = 0;
    beats_taken = 0;
    request_wait = 0;
    request_window = 0;
    request_ordinal = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= #(DRIVE_NS) 0;
      wgt_valid <= #(DRIVE_NS) 0;
      queue_expert.delete();
      queue_chunks.delete();
      queue_passes.delete();
      queue_out_dim.delete();
      queue_extreme.delete();
      pass_index = 0;
      chunk_index = 0;
      row_index = 0;
      stall_left = 0;
      beats_taken = 0;
      request_wait = 0;
      request_window = started_records.size();
      request_ordinal = 0;
      bank_busy[TILE] = 0;
    end else begin

      // BEAT TAKEN
      if (wgt_valid && wgt_ready) begin
        last_activity = cycle;
        last_weight_cycle = cycle;
        beats_taken++;
        if (beats_taken == 2 * ROWS)
          stall_left += bank_fill_pause_cycles;
        advance();
      end

      // REQUEST TAKEN
      if (req_valid && req_ready) begin
        check_request(req_expert, req_chunks, req_passes);
        queue_expert.push_back(req_expert);
        queue_chunks.push_back(req_chunks);
        queue_passes.push_back(req_passes);
      end
      bank_busy[TILE] = queue_expert.size();

      // IDLE HOLD
      if (req_valid && !req_ready && queue_expert.size() == 0)
        request_wait++;
      else
        request_wait = 0;

      // DRIVE
      req_ready <= #(DRIVE_NS) (queue_expert.size() < 2) && ($urandom_range(99) >= bank_req_delay_percent[TILE])
                               && (queue_expert.size() != 0 || request_wait >= bank_req_hold_cycles[TILE]);
      if (stall_left == 0 && $urandom_range(999) < bank_long_stall_permille[TILE])
        stall_left = $urandom_range(bank_long_stall_cycles, bank_long_stall_cycles / 4);
      if (!wgt_valid || wgt_ready) begin
        wgt_valid <= #(DRIVE_NS) 0;
        if (stall_left > 0) begin
          stall_left--;
        end else if (queue_expert.size() != 0 && $urandom_range(99) >= bank_gap_percent[TILE]) begin
          wgt_valid <= #(DRIVE_NS) 1;
          wgt_data <= #(DRIVE_NS) next_beat();
        end
      end
    end
  end

endmodule
