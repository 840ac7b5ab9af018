module vector_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s_vec_tvalid,
  output logic        s_vec_tready,
  input  logic [15:0] s_vec_tdata,
  input  logic [3:0]  s_vec_tuser,
  input  logic        s_vec_tlast,

  input  logic [5:0]  use_word,
  output logic [15:0] use_vector,
  output logic        vector_here,
  output logic        vector_next_here,
  output logic        head_valid,
  output logic [2:0]  head_frame,

  input  logic        free_now,
  input  logic [5:0]  free_now_word,
  input  logic        free_valid,
  input  logic [5:0]  free_word,
  input  logic        start,
  input  logic        flush_request,
  output logic        vector_error_q
);

  localparam int SLOTS = 40;
  localparam logic [4:0] LAST_ROW = 5'd24;
  localparam logic [5:0] LAST_WORD = 6'd39;

  logic              handshake;
  logic              flush;
  logic              running_q;
  logic              running_live;
  logic              running_next;
  logic [4:0]        row_q;
  logic [5:0]        word_q;
  logic [5:0]        word_after;
  logic [5:0]        use_word_after;
  logic              at_row_end;
  logic              at_frame_end;
  logic              framing_bad;
  logic              run_beat;
  logic              run_write;
  logic              first_write;
  logic              write;
  logic              vector_error;
  logic [5:0]        write_slot;
  logic              tready_next;
  logic [SLOTS-1:0]  slot_free;
  logic [63:0]       slot_free_wide;
  logic [63:0]       valid_wide;
  logic [15:0]       slot_wide [64];
  logic              free_zero;
  logic              free_one;
  logic              free_after;
  logic              free_here;
  logic [SLOTS-1:0]  valid_q;
  logic [SLOTS-1:0]  valid_next;
  logic [SLOTS-1:0]  slot_clk;

  assign handshake = s_vec_tvalid & s_vec_tready;
  assign flush = flush_request | vector_error_q;

  // a flush at this edge acts before the beat of this edge
  assign running_live = running_q & ~flush;
  assign at_row_end = word_q == LAST_WORD;
  assign at_frame_end = at_row_end & (row_q == LAST_ROW);
  assign framing_bad = s_vec_tuser[0] | (s_vec_tlast != at_row_end);
  assign run_beat = handshake & running_live;
  assign run_write = run_beat & ~framing_bad;
  assign first_write = handshake & ~running_live & s_vec_tuser[0] & ~s_vec_tlast;
  assign vector_error = (run_beat & framing_bad) | (handshake & ~running_live & s_vec_tuser[0] & s_vec_tlast);
  assign write = run_write | first_write;
  assign write_slot = first_write ? 6'd0 : word_q;

  always_comb begin
    running_next = running_live;
    if (first_write) begin
      running_next = 1'b1;
    end else if (run_beat & (framing_bad | at_frame_end)) begin
      running_next = 1'b0;
    end
  end

  // slot states
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      valid_next[k] = valid_q[k] & ~flush & ~(free_valid & (free_word == 6'(k)));
      if (write && write_slot == 6'(k)) begin
        valid_next[k] = 1'b1;
      end
    end
  end

  // tready for the slot of the next vector
  // a mask beat that frees a slot lets its new vector in at the next edge
  assign word_after = at_row_end ? 6'd0 : word_q + 6'd1;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_free[k] = ~valid_q[k] | flush | (free_valid & (free_word == 6'(k)));
    end
  end

  // reads by a word index see zeros past slot 39, which the index never reaches
  assign slot_free_wide = {{(64 - SLOTS){1'b0}}, slot_free};
  assign valid_wide = {{(64 - SLOTS){1'b0}}, valid_q};

  // the mask's freeing beat enters last, as it comes from the mask port
  assign free_zero = slot_free[0] | (free_now & (free_now_word == 6'd0));
  assign free_one = slot_free[1] | (free_now & (free_now_word == 6'd1));
  assign free_after = slot_free_wide[word_after] | (free_now & (free_now_word == word_after));
  assign free_here = slot_free_wide[word_q] | (free_now & (free_now_word == word_q));

  always_comb begin
    if (!running_next) begin
      tready_next = free_zero;
    end else if (first_write) begin
      tready_next = free_one;
    end else if (run_write) begin
      tready_next = free_after;
    end else begin
      tready_next = free_here;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_vec_tready <= 1'b0;
      running_q <= 1'b0;
      valid_q <= '0;
      head_valid <= 1'b0;
      head_frame <= '0;
      vector_error_q <= 1'b0;
    end else begin
      s_vec_tready <= tready_next;
      running_q <= running_next;
      valid_q <= valid_next;
      head_valid <= first_write | (head_valid & ~flush & ~start);
      vector_error_q <= vector_error;
      if (first_write) begin
        head_frame <= s_vec_tuser[3:1];
      end
    end
  end

  // position of the next vector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q <= '0;
      word_q <= '0;
    end else if (!running_next) begin
      row_q <= '0;
      word_q <= '0;
    end else if (first_write) begin
      row_q <= '0;
      word_q <= 6'd1;
    end else if (run_write) begin
      if (at_row_end) begin
        row_q <= row_q + 5'd1;
        word_q <= '0;
      end else begin
        word_q <= word_q + 6'd1;
      end
    end
  end

  // slots, each on its own gated clock
  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    logic load;

    assign load = write & (write_slot == 6'(k));

    clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    logic [15:0] vector_q;

    always_ff @(posedge slot_clk[k]) begin
      vector_q <= s_vec_tdata;
    end

    assign slot_wide[k] = vector_q;
  end

  // vector of the mask's next position
  for (genvar k = SLOTS; k < 64; k++) begin : gen_past_end
    assign slot_wide[k] = '0;
  end

  assign use_word_after = (use_word == LAST_WORD) ? 6'd0 : use_word + 6'd1;
  assign use_vector = slot_wide[use_word];
  assign vector_here = valid_wide[use_word];
  assign vector_next_here = valid_wide[use_word_after];

endmodule
