// Result writes, read-back of partials, rounding and the zero fill.
module top_result
  import moe_pkg::*;
#(
  parameter int ROWS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_early_n,
  input  logic                          scan_en,

  input  logic                          product_valid,
  output logic                          product_ready,
  input  logic [1:0]                    product_kind,
  input  logic [addr_w(ROWS)-1:0]       product_addr,
  input  logic [WORD_LANES-1:0]         product_strb,
  input  logic [ROWS-1:0][PART_W-1:0]   product_lanes,

  input  logic                          route_done,
  input  logic [6:0]                    survivors,
  input  logic [5:0]                    empty_slots,
  input  logic [WINDOW_MAX-1:0]         empty_mask,
  input  logic [SLOT_W-1:0]             active_window,
  input  logic [8:0]                    words,
  input  logic [pass_w(ROWS):0]         passes,
  input  logic [11:0]                   out_dim,
  input  logic                          drain_taken,
  output logic                          window_end,

  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [addr_w(ROWS)-1:0]       res_addr,
  output logic [WORD_LANES*PART_W-1:0]  res_data,
  output logic [WORD_LANES-1:0]         res_strb,
  output logic                          res_final,
  output logic                          res_last,

  output logic                          rb_req_valid,
  input  logic                          rb_req_ready,
  output logic [addr_w(ROWS)-1:0]       rb_req_addr,
  input  logic                          rb_valid,
  output logic                          rb_ready,
  input  logic [WORD_LANES*PART_W-1:0]  rb_data
);

  localparam int AW         = addr_w(ROWS);
  localparam int SUM_BITS   = PART_W + 1;
  localparam int PEND_DEPTH = 8;
  localparam int PEND_W     = $clog2(PEND_DEPTH);
  localparam int LINE_W     = AW - TILE_W;
  localparam logic [1:0] KIND_FIRST  = 2'd0;
  localparam logic [1:0] KIND_SECOND = 2'd1;

  // WINDOW TOTALS
  logic        totals_valid;
  logic [14:0] expert_words;
  logic [14:0] total_minus_one;
  logic [14:0] produced;
  logic [14:0] drain_beats;
  logic [14:0] drained;
  logic        write_load;

  always_ff @(posedge clk) begin
    if (!rst_n || window_end) begin
      totals_valid <= 1'b0;
    end else if (route_done) begin
      totals_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (route_done) begin
      expert_words    <= 15'(survivors) * 15'(words);
      total_minus_one <= (15'(survivors) + 15'(empty_slots)) * 15'(words) - 1'b1;
      drain_beats     <= {11'(survivors) * 11'(passes), 4'd0};
    end
  end

  // Tiles whose rows all lie beyond out_dim still drain a beat per entry and
  // pass, and those beats can arrive after res_last. The window ends only
  // when every beat has been taken, so none is judged by the next window.
  // The take comes late in the cycle from the combine's lookup, so it is
  // counted a cycle later. The window end waits for that count.
  logic drain_taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_taken_q <= 1'b0;
    end else begin
      drain_taken_q <= drain_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_end) begin
      drained <= '0;
    end else if (drain_taken_q) begin
      drained <= drained + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_end) begin
      produced <= '0;
    end else if (write_load) begin
      produced <= produced + 1'b1;
    end
  end

  // RESULT QUEUE
  // Once a second word waits for its read-back, every later product queues
  // behind it, first words too. The port then writes in product order at a
  // fixed lag, so a turn of the stream from first to second words costs no
  // port cycle. Each entry keeps the room for its read-back answer, so
  // rb_ready never waits on the result port.
  logic [PEND_DEPTH-1:0][AW-1:0]                     pend_addr;
  logic [PEND_DEPTH-1:0][WORD_LANES-1:0]             pend_strb;
  logic [PEND_DEPTH-1:0][ROWS-1:0][SUM_BITS-1:0]     pend_value;
  logic [PEND_DEPTH-1:0] pend_second;               // waits for a read-back
  logic [PEND_DEPTH-1:0] pend_final;
  logic [PEND_DEPTH-1:0] pend_done;
  logic [PEND_DEPTH-1:0] pend_partial;              // first word not yet written
  logic [PEND_W:0] pend_tail;                       // index and wrap bit
  logic [PEND_W:0] pend_request;
  logic [PEND_W:0] pend_head;
  logic       pend_room;
  logic       queue_empty;
  logic       head_ready;
  logic       pend_unrequested;
  logic       request_open;
  logic       request_second;
  logic       request_step;
  logic       pend_alloc;
  logic       pend_take;
  logic       take_product;
  logic       write_ready;
  logic [ROWS-1:0][SUM_BITS-1:0] product_value;
  logic       rb_issue;
  logic       rb_slice_ready;
  logic       rb_back;
  logic [WORD_LANES*PART_W-1:0] rb_word;
  logic [AW-1:0] read_addr;
  logic [PEND_W-1:0] read_entry;
  logic       partial_held;
  logic       pend_returning;

  assign pend_room        = (pend_tail - pend_head) != (PEND_W+1)'(PEND_DEPTH);
  assign queue_empty      = pend_tail == pend_head;
  assign take_product     = write_ready & queue_empty & product_valid & (product_kind != KIND_SECOND);
  assign pend_alloc       = product_valid & pend_room & ~take_product;
  assign pend_unrequested = pend_tail != pend_request;

  // With no older entry unrequested, a new entry's read goes out in the
  // cycle of its allocation, one cycle ahead of its own register. Entries
  // that need no read are stepped over.
  assign request_open   = pend_unrequested | pend_alloc;
  assign request_second = pend_unrequested ? pend_second[pend_request[PEND_W-1:0]] : (product_kind == KIND_SECOND);
  assign read_entry     = pend_unrequested ? pend_request[PEND_W-1:0] : pend_tail[PEND_W-1:0];
  assign read_addr      = pend_unrequested ? pend_addr[pend_request[PEND_W-1:0]] : product_addr;
  assign rb_issue       = request_open & request_second & ~partial_held & rb_slice_ready;
  assign request_step   = request_open & (~request_second | rb_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_tail    <= '0;
      pend_request <= '0;
      pend_head    <= '0;
    end else begin
      if (pend_alloc) begin
        pend_tail <= pend_tail + 1'b1;
      end
      if (request_step) begin
        pend_request <= pend_request + 1'b1;
      end
      if (pend_take) begin
        pend_head <= pend_head + 1'b1;
      end
    end
  end

  // READS IN FLIGHT
  // Answers come back in request order, so a FIFO of entry numbers names
  // the entry of each answer.
  logic [PEND_DEPTH-1:0][PEND_W-1:0] read_order;
  logic [PEND_W:0]                   reads_issued;
  logic [PEND_W:0]                   reads_returned;

  assign pend_returning = rb_back & (reads_issued != reads_returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_issued   <= '0;
      reads_returned <= '0;
    end else begin
      if (rb_issue) begin
        reads_issued <= reads_issued + 1'b1;
      end
      if (pend_returning) begin
        reads_returned <= reads_returned + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rb_issue) begin
      read_order[reads_issued[PEND_W-1:0]] <= read_entry;
    end
  end

  // ROUND AND SATURATE
  // The clamp cannot act for legal inputs, because |y| <= 2^18 and the gate
  // is below 256. It is kept so that any sum stays within INT24.
  localparam int ROUND_W = SUM_BITS - 7;
  localparam logic signed [ROUND_W-1:0] FINAL_MAX = ROUND_W'(24'h7FFFFF);
  localparam logic signed [ROUND_W-1:0] FINAL_MIN = ~FINAL_MAX;

  function automatic logic [PART_W-1:0] saturate(input logic signed [ROUND_W-1:0] rounded);
    logic signed [ACC_W-1:0] clamped;
    if (rounded > FINAL_MAX) begin
      clamped = FINAL_MAX[ACC_W-1:0];
    end else if (rounded < FINAL_MIN) begin
      clamped = FINAL_MIN[ACC_W-1:0];
    end else begin
      clamped = rounded[ACC_W-1:0];
    end
    return PART_W'(clamped);
  endfunction

  function automatic logic [PART_W-1:0] round_lane(input logic [SUM_BITS-1:0] value);
    logic signed [ROUND_W-2:0] quotient;
    logic [7:0]                fraction;
    logic                      round_up;
    quotient = $signed(value[SUM_BITS-1:8]);
    fraction = value[7:0];
    round_up = fraction[7] & ((|fraction[6:0]) | quotient[0]);
    return saturate(ROUND_W'(quotient) + $signed({{(ROUND_W-1){1'b0}}, round_up}));
  endfunction

  // A second word's entry holds its product plus half a step, so that the sum
  // with the read-back word rounds by truncation: a zero fraction left
  // after the bias is a tie, which goes to the even neighbour.
  localparam logic [SUM_BITS-1:0] HALF_STEP = SUM_BITS'(128);

  function automatic logic [PART_W-1:0] round_biased(input logic [SUM_BITS:0] biased);
    logic signed [ROUND_W-1:0] rounded;
    rounded    = $signed(biased[SUM_BITS:8]);
    rounded[0] = rounded[0] & (|biased[7:0]);
    return saturate(rounded);
  endfunction

  // One adder serves every entry, since the answers come back one per cycle
  // and in request order. The operand of the next answer is copied a cycle
  // ahead, which keeps the entry select out of the adder's path. An entry is
  // written at least two edges before its answer comes back.
  logic [PEND_W-1:0]             return_next;
  logic [PEND_W-1:0]             return_entry;
  logic [ROWS-1:0][SUM_BITS-1:0] return_operand;
  logic [ROWS-1:0][SUM_BITS-1:0] return_sum;

  assign return_next = read_order[reads_returned[PEND_W-1:0] + PEND_W'(pend_returning)];

  // ENTRY SELECTS
  // The entries are read through and-or selects decoded from the pointers.
  logic [PEND_DEPTH-1:0]         return_select;
  logic [PEND_DEPTH-1:0]         head_select;
  logic [ROWS-1:0][SUM_BITS-1:0] return_pick;
  logic [ROWS-1:0][SUM_BITS-1:0] head_value;
  logic [AW-1:0]                 head_addr;
  logic [WORD_LANES-1:0]         head_strb;
  logic                          head_final;
  logic                          head_done;

  assign head_final = |(pend_final & head_select);
  assign head_done  = |(pend_done & head_select);
  assign head_ready = ~queue_empty & head_done;

  always_comb begin
    return_pick = '0;
    head_value  = '0;
    head_addr   = '0;
    head_strb   = '0;
    for (int slot = 0; slot < PEND_DEPTH; slot++) begin
      return_select[slot] = return_next == PEND_W'(slot);
      head_select[slot]   = pend_head[PEND_W-1:0] == PEND_W'(slot);
      return_pick = return_pick | (pend_value[slot] & {(ROWS*SUM_BITS){return_select[slot]}});
      head_value  = head_value | (pend_value[slot] & {(ROWS*SUM_BITS){head_select[slot]}});
      head_addr   = head_addr | (pend_addr[slot] & {AW{head_select[slot]}});
      head_strb   = head_strb | (pend_strb[slot] & {WORD_LANES{head_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    return_operand <= return_pick;
    return_entry   <= return_next;
  end

  // A returned entry holds its final word, rounded here, so that the
  // write select reads it without a rounding step.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      return_sum[r] = SUM_BITS'($signed(round_biased((SUM_BITS+1)'($signed(return_operand[r]))
                                                     + (SUM_BITS+1)'($signed(rb_word[PART_W*r +: PART_W])))));
    end
  end

  logic [ROWS-1:0][SUM_BITS-1:0] alloc_value;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      alloc_value[r] = product_value[r];
      if (product_kind == KIND_SECOND) begin
        alloc_value[r] = SUM_BITS'($signed(product_lanes[r])) + HALF_STEP;
      end
    end
  end

  logic [PEND_DEPTH-1:0] pend_clk;

  for (genvar slot = 0; slot < PEND_DEPTH; slot++) begin : g_pend
    logic alloc_here;
    logic return_here;

    assign alloc_here  = pend_alloc & (pend_tail[PEND_W-1:0] == PEND_W'(slot));
    assign return_here = pend_returning & (return_entry == PEND_W'(slot));

    moe_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_here | return_here),
      .test_enable (scan_en),
      .gated_clk   (pend_clk[slot])
    );

    logic [AW-1:0]                 entry_addr;
    logic [WORD_LANES-1:0]         entry_strb;
    logic                          entry_second;
    logic                          entry_final;
    logic                          entry_done;
    logic [ROWS-1:0][SUM_BITS-1:0] entry_value;

    always_ff @(posedge pend_clk[slot]) begin
      if (alloc_here) begin
        entry_addr   <= product_addr;
        entry_strb   <= product_strb;
        entry_second <= product_kind == KIND_SECOND;
        entry_final  <= product_kind != KIND_FIRST;
        entry_done   <= product_kind != KIND_SECOND;
      end else begin
        entry_done   <= 1'b1;
      end
      entry_value <= alloc_here ? alloc_value : return_sum;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pend_partial[slot] <= 1'b0;
      end else if (alloc_here) begin
        pend_partial[slot] <= product_kind == KIND_FIRST;
      end else if (pend_take && head_select[slot]) begin
        pend_partial[slot] <= 1'b0;
      end
    end

    assign pend_addr[slot]   = entry_addr;
    assign pend_strb[slot]   = entry_strb;
    assign pend_second[slot] = entry_second;
    assign pend_final[slot]  = entry_final;
    assign pend_done[slot]   = entry_done;
    assign pend_value[slot]  = entry_value;
  end

  // READ-BACK PORTS
  top_slice #(.WIDTH(AW)) u_rb_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rst_early_n (rst_early_n),
    .allow       (1'b1),
    .in_valid    (rb_issue),
    .in_ready    (rb_slice_ready),
    .in_data     (read_addr),
    .out_valid   (rb_req_valid),
    .out_ready   (rb_req_ready),
    .out_data    (rb_req_addr),
    .held_valid  (),
    .held_data   ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_ready <= 1'b0;
      rb_back  <= 1'b0;
    end else begin
      rb_ready <= rst_early_n;
      rb_back  <= rb_valid & rb_ready;
    end
  end

  // The answer is read only in the cycle after rb_valid and rb_ready (by
  // pend_returning), so the word loads in every cycle and rb_valid drives
  // no data enable.
  always_ff @(posedge clk) begin
    rb_word <= rb_data;
  end

  // ZERO FILL
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_SCAN,
    FILL_WORDS,
    FILL_DONE
  } fill_state_t;

  fill_state_t        fill_state;
  logic [SLOT_W:0]    fill_slot;
  logic [AW-1:0]      fill_base;
  logic [8:0]         fill_word;
  logic signed [12:0] fill_rows_left;
  logic               fill_take;
  logic               fill_start;
  logic [WORD_LANES-1:0] fill_strb;

  assign fill_start = totals_valid & (produced == expert_words) & (empty_slots != '0);

  always_comb begin
    for (int r = 0; r < WORD_LANES; r++) begin
      fill_strb[r] = (r < ROWS) && (fill_rows_left > $signed(13'(r)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_end) begin
      fill_state <= FILL_IDLE;
      fill_slot  <= '0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_start) begin
            fill_state <= FILL_SCAN;
          end
        end
        FILL_SCAN: begin
          if (fill_slot > {1'b0, active_window}) begin
            fill_state <= FILL_DONE;
          end else if (empty_mask[fill_slot[SLOT_W-1:0]]) begin
            fill_state <= FILL_WORDS;
          end else begin
            fill_slot <= fill_slot + 1'b1;
          end
        end
        FILL_WORDS: begin
          if (fill_take && fill_word == words - 1'b1) begin
            fill_slot  <= fill_slot + 1'b1;
            fill_state <= FILL_SCAN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state == FILL_SCAN) begin
      fill_base      <= {LINE_W'(fill_slot[SLOT_W-1:0]) * LINE_W'(passes), 4'd0};
      fill_word      <= '0;
      fill_rows_left <= $signed({1'b0, out_dim});
    end else if (fill_take) begin
      fill_word      <= fill_word + 1'b1;
      fill_rows_left <= fill_rows_left - 13'(ROWS);
    end
  end

  // WRITE SELECT
  // A product goes straight to the port only while the queue is empty.
  logic [AW-1:0]                 write_addr;
  logic [WORD_LANES-1:0]         write_strb;
  logic [ROWS-1:0][SUM_BITS-1:0] write_value;
  logic                          write_final;
  logic                          write_last;

  assign pend_take     = write_ready & head_ready;
  assign fill_take     = write_ready & queue_empty & ~product_valid & (fill_state == FILL_WORDS);
  assign write_load    = pend_take | take_product | fill_take;
  assign product_ready = pend_room;
  assign write_last    = totals_valid & (produced == total_minus_one);

  // A product is rounded on its own lanes, so that the entry select stays
  // out of the rounding path. Entries already hold final words.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      product_value[r] = SUM_BITS'($signed(product_lanes[r]));
      if (product_kind != KIND_FIRST) begin
        product_value[r] = SUM_BITS'($signed(round_lane(SUM_BITS'($signed(product_lanes[r])))));
      end
    end
  end

  always_comb begin
    if (!queue_empty) begin
      write_addr  = head_addr;
      write_strb  = head_strb;
      write_value = head_value;
      write_final = head_final;
    end else if (product_valid) begin
      write_addr  = product_addr;
      write_strb  = product_strb;
      write_value = product_value;
      write_final = product_kind != KIND_FIRST;
    end else begin
      write_addr  = fill_base + AW'(fill_word);
      write_strb  = fill_strb;
      write_value = '0;
      write_final = 1'b1;
    end
  end

  // PARTIALS NOT YET ACCEPTED
  // A read waits while the partial at its address is still in the queue or
  // in the result slice. Its partial came through the product port ahead of
  // it, so no partial that enters later has the same address, and reads of
  // other addresses go on while partials stream out.
  logic                                   res_fire;
  logic                                   held_valid;
  logic [AW+WORD_LANES*PART_W+WORD_LANES+1:0] held_word;
  logic [AW-1:0]                          held_addr;
  logic                                   held_final;
  logic [PEND_DEPTH-1:0]                  queued_partial;

  assign res_fire     = res_valid & res_ready;
  assign held_addr    = held_word[$left(held_word) -: AW];
  assign held_final   = held_word[1];

  always_comb begin
    for (int slot = 0; slot < PEND_DEPTH; slot++) begin
      queued_partial[slot] = pend_partial[slot] & (pend_addr[slot] == read_addr);
    end
  end

  assign partial_held = (res_valid & ~res_final & (res_addr == read_addr))
                      | (held_valid & ~held_final & (held_addr == read_addr))
                      | (|queued_partial);

  logic [WORD_LANES*PART_W-1:0] write_word;

  always_comb begin
    write_word = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (write_strb[r]) begin
        write_word[PART_W*r +: PART_W] = write_value[r][PART_W-1:0];
      end
    end
  end

  // RESULT PORT
  // The skid register loads whenever it is empty, so res_ready drives only
  // the output register's enables.
  top_slice #(.WIDTH(AW + WORD_LANES*PART_W + WORD_LANES + 2), .FREE_SKID(1'b1)) u_res_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rst_early_n (rst_early_n),
    .allow       (1'b1),
    .in_valid    (write_load),
    .in_ready    (write_ready),
    .in_data     ({write_addr, write_word, write_strb, write_final, write_last}),
    .out_valid   (res_valid),
    .out_ready   (res_ready),
    .out_data    ({res_addr, res_data, res_strb, res_final, res_last}),
    .held_valid  (held_valid),
    .held_data   (held_word)
  );

  logic last_written;

  always_ff @(posedge clk) begin
    if (!rst_n || window_end) begin
      last_written <= 1'b0;
    end else if (res_fire && res_last) begin
      last_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_end <= 1'b0;
    end else begin
      window_end <= ~window_end & (last_written | (res_fire & res_last)) & totals_valid & (drained == drain_beats);
    end
  end

endmodule
