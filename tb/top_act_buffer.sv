module top_act_buffer #(
  parameter int ROWS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         act_req_valid,
  output logic         act_req_ready,
  input  logic [4:0]   act_req_slot,
  input  logic [5:0]   act_req_chunk,
  output logic         act_valid,
  input  logic         act_ready,
  output logic [255:0] act_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import top_tb_pkg::*;

  // OUTSTANDING REQUESTS
  logic [255:0] answer_data [$];
  longint       answer_due [$];
  int           answer_ordinal [$];
  int           answer_serial [$];
  int           current_ordinal;
  int           current_serial;
  longint       last_due;

  // EXPECTED ORDER
  int           cursor_serial = -1;
  int           cursor_ordinal;
  int           cursor_expert;
  int           cursor_pass;
  int           cursor_chunk;
  int           cursor_entry;
  int           request_seen_serial = -1;

  function automatic void cursor_restart();
    cursor_serial = win_serial;
    cursor_ordinal = 0;
    cursor_expert = rec_expert_at(win_record, 0);
    cursor_pass = 0;
    cursor_chunk = 0;
    cursor_entry = 0;
    for (int e = 0; e < 16; e++) begin
      expert_first_beat_cycle[e] = -1;
      expert_last_beat_cycle[e] = -1;
    end
  endfunction

  function automatic void cursor_step();
    int unsigned cfg_word = rec_config(win_record);
    cursor_entry++;
    if (cursor_entry < rec_count(win_record, cursor_expert))
      return;
    cursor_entry = 0;
    cursor_chunk++;
    if (cursor_chunk < cfg_in_dim(cfg_word) / 32)
      return;
    cursor_chunk = 0;
    cursor_pass++;
    if (cursor_pass < passes_of(ROWS, cfg_out_dim(cfg_word)))
      return;
    cursor_pass = 0;
    cursor_ordinal++;
    cursor_expert = rec_expert_at(win_record, cursor_ordinal);
  endfunction

  // Request slot and chunk are checked in (expert, pass, chunk, entry) order.
  function automatic void check_request(int slot, int chunk);
    int expected_slot;
    if (!win_open) begin
      fail($sformatf("act_req (slot %0d, chunk %0d) outside a window", slot, chunk));
      return;
    end
    if (cursor_serial != win_serial)
      cursor_restart();
    if (win_tokens != cfg_window(rec_config(win_record)))
      fail($sformatf("act_req (slot %0d, chunk %0d) before the last token of the window", slot, chunk));
    if (cursor_expert < 0) begin
      fail($sformatf("act_req (slot %0d, chunk %0d) after the last expert", slot, chunk));
      return;
    end
    expected_slot = rec_queue_slot(win_record, cursor_expert, cursor_entry);
    if (slot != expected_slot || chunk != cursor_chunk)
      fail($sformatf("act_req (slot %0d, chunk %0d), expected (slot %0d, chunk %0d) of expert %0d pass %0d entry %0d",
                     slot, chunk, expected_slot, cursor_chunk, cursor_expert, cursor_pass, cursor_entry));
    current_ordinal = cursor_ordinal;
    current_serial = cursor_serial;
    cursor_step();
  endfunction

  function automatic int latency();
    return $urandom_range(act_latency_max, act_latency_min);
  endfunction

  initial begin
    act_req_ready = 0;
    act_valid = 0;
    act_data = '0;
    last_due = 0;
    act_outstanding = 0;
  end

  always @(posedge clk) begin
    longint due;
    if (!rst_n) begin
      act_req_ready <= #(DRIVE_NS) 0;
      act_valid <= #(DRIVE_NS) 0;
      answer_data.delete();
      answer_due.delete();
      answer_ordinal.delete();
      answer_serial.delete();
      act_outstanding = 0;
      cursor_serial = -1;
    end else begin

      // PORT CHECKS
      if (act_ready && act_outstanding == 0 && checks_armed)
        fail("act_ready high with no activation request outstanding");
      if (act_req_valid)
        request_seen_serial = win_serial;
      if (win_open && request_seen_serial != win_serial && win_tokens == cfg_window(rec_config(win_record))
          && cycle > win_last_beat_cycle + 13) begin
        fail("no act_req_valid within 12 cycles of the last score beat");
        request_seen_serial = win_serial;
      end

      // BEAT TAKEN
      if (act_valid && act_ready) begin
        last_activity = cycle;
        if (answer_serial[0] == win_serial && expert_first_beat_cycle[answer_ordinal[0]] < 0)
          expert_first_beat_cycle[answer_ordinal[0]] = cycle;
        if (answer_serial[0] == win_serial)
          expert_last_beat_cycle[answer_ordinal[0]] = cycle;
        void'(answer_data.pop_front());
        void'(answer_due.pop_front());
        void'(answer_ordinal.pop_front());
        void'(answer_serial.pop_front());
        act_outstanding--;
      end

      // REQUEST TAKEN
      if (act_req_valid && act_req_ready) begin
        last_activity = cycle;
        check_request(act_req_slot, act_req_chunk);
        if (act_outstanding >= 16)
          fail("more than 16 activation requests outstanding");
        answer_data.push_back(act_beat(rec(win_record, R_SEED), act_req_slot, act_req_chunk, rec(win_record, R_MODE) & 1));
        due = cycle + latency();
        if (due > last_due)
          last_due = due;
        answer_due.push_back(last_due);
        answer_ordinal.push_back(current_ordinal);
        answer_serial.push_back(current_serial);
        act_outstanding++;
      end

      // DRIVE
      act_req_ready <= #(DRIVE_NS) ($urandom_range(99) < act_req_ready_percent);
      if (!act_valid || act_ready) begin
        act_valid <= #(DRIVE_NS) 0;
        if (answer_due.size() != 0 && answer_due[0] <= cycle && $urandom_range(99) >= act_gap_percent) begin
          act_valid <= #(DRIVE_NS) 1;
          act_data <= #(DRIVE_NS) answer_data[0];
        end
      end
    end
  end

endmodule
