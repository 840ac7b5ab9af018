module mask_input #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_enable,

  input  logic        s_mask_tvalid,
  output logic        s_mask_tready,
  input  logic [47:0] s_mask_tdata,
  input  logic [3:0]  s_mask_tuser,
  input  logic        s_mask_tlast,

  input  logic        head_valid,
  input  logic [2:0]  head_frame,
  input  logic        vector_here,
  input  logic        vector_next_here,
  input  logic        update_idle,
  input  logic        has_set,
  input  logic        target_under_readout,
  input  logic        vector_error,

  output logic [6:0]  row_q,
  output logic [5:0]  word_q,
  output logic        beat_accept,
  output logic        beat_frees,
  output logic        beat_last,
  output logic        start,
  output logic        beat_valid_q,
  output logic        beat_first_q,
  output logic        beat_last_q,
  output logic        beat_frees_q,
  output logic [5:0]  beat_word_q,
  output logic [47:0] mask_beat,
  output logic [23:0] mask_beat_late,
  output logic        mask_error_q,
  output logic        vector_older_q,
  output logic        frame_drop_q,
  output logic        wait_event_q
);

  localparam logic [6:0] LAST_ROW = 7'd99;
  localparam logic [5:0] LAST_WORD = 6'd39;

  logic        handshake;
  logic        running_q;
  logic        dropping_q;
  logic        boundary;
  logic        running_next;
  logic        dropping_next;
  logic        armed_start_q;
  logic        armed_drop_q;
  logic        wait_seen_q;
  logic        at_row_end;
  logic        at_frame_end;
  logic [6:0]  row_after;
  logic [5:0]  word_after;
  logic        framing_bad;
  logic        run_beat;
  logic        run_accept;
  logic        start_accept;
  logic        mask_error;
  logic        discard;
  logic        events_pending;
  logic        peek;
  logic        peek_first;
  logic [2:0]  frame_distance;
  logic        frames_equal;
  logic        vector_older;
  logic        mask_older;
  logic        arm_start;
  logic        arm_drop;
  logic        arm_discard;
  logic        vector_older_now;
  logic        ready_after_beat;
  logic        tready_next;
  logic [47:0] beat_data_q;
  logic [47:0] mask_cycle1_q;
  logic [47:0] mask_cycle2_q;
  logic [47:0] mask_cycle3_q;
  logic [47:0] mask_cycle4_q;
  logic        pipe_clk;

  assign handshake = s_mask_tvalid & s_mask_tready;
  assign boundary = ~running_q & ~dropping_q;
  assign at_row_end = word_q == LAST_WORD;
  assign at_frame_end = at_row_end & (row_q == LAST_ROW);
  assign framing_bad = s_mask_tuser[0] | (s_mask_tlast != at_row_end);

  // beats inside a frame, discarded when a vector error acts at the same edge
  assign run_beat = handshake & running_q & ~vector_error;
  assign run_accept = run_beat & ~framing_bad;

  // the first beat of a frame was examined while tready was low
  // With tlast = 1 it starts its update and is a framing error: it is
  // discarded and the error ends the update without a swap.
  assign start = handshake & boundary & armed_start_q & ~vector_error;
  assign start_accept = start & ~s_mask_tlast;
  assign mask_error = (run_beat & framing_bad) | (start & s_mask_tlast);
  assign beat_accept = run_accept | start_accept;
  assign beat_last = run_accept & at_frame_end;
  assign beat_frees = beat_accept & (row_q[1:0] == 2'd3);
  assign discard = handshake & ~beat_accept;

  // a discarded beat leaves the input dropping, unless it ended a row
  always_comb begin
    running_next = running_q;
    dropping_next = dropping_q;
    if (start_accept) begin
      running_next = 1'b1;
    end else if (discard) begin
      running_next = 1'b0;
      dropping_next = ~s_mask_tlast;
    end else if (beat_last) begin
      running_next = 1'b0;
    end else if (vector_error && running_q) begin
      running_next = 1'b0;
      dropping_next = 1'b1;
    end
  end

  // frame boundary: examine the beat on offer, which AXI holds stable, before raising tready
  assign events_pending = mask_error_q | vector_older_q | vector_error;
  assign peek = boundary & ~s_mask_tready & s_mask_tvalid & has_set & ~events_pending;
  assign peek_first = peek & s_mask_tuser[0] & head_valid;
  assign frame_distance = head_frame - s_mask_tuser[3:1];
  assign frames_equal = frame_distance == 3'd0;
  assign vector_older = frame_distance[2] & (frame_distance[1] | frame_distance[0]);
  assign mask_older = ~frames_equal & ~vector_older;

  assign arm_discard = peek & ~s_mask_tuser[0];
  assign arm_start = peek_first & frames_equal & update_idle & ~target_under_readout;
  assign arm_drop = peek_first & mask_older;
  assign vector_older_now = peek_first & vector_older;

  // tready, where the handshake only selects between values formed from registers
  // two lanes take a beat at most every second cycle
  assign ready_after_beat = (LANES == 4) & vector_next_here & ~at_frame_end;

  always_comb begin
    if (handshake) begin
      tready_next = beat_accept ? ready_after_beat : ~s_mask_tlast;
    end else if (running_q) begin
      tready_next = vector_error | vector_here;
    end else if (dropping_q) begin
      tready_next = 1'b1;
    end else begin
      tready_next = arm_start | arm_drop | arm_discard;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_mask_tready <= 1'b0;
      running_q <= 1'b0;
      dropping_q <= 1'b0;
      armed_start_q <= 1'b0;
      armed_drop_q <= 1'b0;
      wait_seen_q <= 1'b0;
      mask_error_q <= 1'b0;
      vector_older_q <= 1'b0;
      frame_drop_q <= 1'b0;
      wait_event_q <= 1'b0;
    end else begin
      s_mask_tready <= tready_next;
      running_q <= running_next;
      dropping_q <= dropping_next;
      armed_start_q <= arm_start;
      armed_drop_q <= arm_drop;
      wait_seen_q <= (wait_seen_q | (boundary & s_mask_tvalid & s_mask_tuser[0] & target_under_readout)) & ~(handshake & boundary);
      mask_error_q <= mask_error;
      vector_older_q <= vector_older_now;
      frame_drop_q <= (handshake & boundary & armed_drop_q) | vector_older_now;
      wait_event_q <= start & wait_seen_q;
    end
  end

  // next position to accept
  // outside a frame the position returns to (0, 0) a cycle late, which is still ahead of any first beat
  assign row_after = at_row_end ? row_q + 7'd1 : row_q;
  assign word_after = at_row_end ? 6'd0 : word_q + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q <= '0;
      word_q <= '0;
    end else if (start_accept) begin
      row_q <= '0;
      word_q <= 6'd1;
    end else if (!running_q) begin
      row_q <= '0;
      word_q <= '0;
    end else if (run_accept) begin
      row_q <= row_after;
      word_q <= word_after;
    end
  end

  // input register, cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_frees_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_accept;
      beat_first_q <= start_accept;
      beat_last_q <= beat_last;
      beat_frees_q <= beat_frees;
    end
  end

  // data registers run only around a beat
  clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    beat_word_q <= word_q;
    beat_data_q <= s_mask_tdata;
  end

  // delay line to the lanes, cycles 1 to 4
  always_ff @(posedge pipe_clk) begin
    mask_cycle1_q <= beat_data_q;
    mask_cycle2_q <= mask_cycle1_q;
    mask_cycle3_q <= mask_cycle2_q;
    mask_cycle4_q <= mask_cycle3_q;
  end

  assign mask_beat = mask_cycle4_q;

  // with two lanes, elements 2 and 3 reach their lanes a cycle later
  if (LANES == 2) begin : gen_late
    logic [23:0] mask_cycle5_q;

    always_ff @(posedge pipe_clk) begin
      mask_cycle5_q <= mask_cycle4_q[47:24];
    end

    assign mask_beat_late = mask_cycle5_q;
  end else begin : gen_no_late
    assign mask_beat_late = '0;
  end

endmodule
