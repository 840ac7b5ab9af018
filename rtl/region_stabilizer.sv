module region_stabilizer #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_mask_tvalid,
  output logic        s_mask_tready,
  input  logic [47:0] s_mask_tdata,
  input  logic [3:0]  s_mask_tuser,
  input  logic        s_mask_tlast,

  input  logic        s_vec_tvalid,
  output logic        s_vec_tready,
  input  logic [15:0] s_vec_tdata,
  input  logic [3:0]  s_vec_tuser,
  input  logic        s_vec_tlast,

  output logic        m_map_tvalid,
  input  logic        m_map_tready,
  output logic [63:0] m_map_tdata,
  output logic        m_map_tuser,
  output logic        m_map_tlast,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LATENCY = 10 + 4 / LANES;

  logic                core_rst_n;
  logic                apb_rst_n;

  logic [6:0]          position_row;
  logic [5:0]          position_word;
  logic                beat_accept;
  logic                beat_last;
  logic                start;
  logic                beat_valid;
  logic                beat_first;
  logic                beat_tail;
  logic                beat_frees;
  logic                beat_frees_now;
  logic [5:0]          beat_word;
  logic [47:0]         mask_beat;
  logic [23:0]         mask_beat_late;
  logic                mask_error;
  logic                vector_older;
  logic                frame_drop;
  logic                wait_event;

  logic [15:0]         vector;
  logic                vector_here;
  logic                vector_next_here;
  logic                head_valid;
  logic [2:0]          head_frame;
  logic                vector_error;

  logic                pipe_enable;
  logic                fetch_valid;
  logic [39:0]         fetch_address;
  logic [3:0]          fetch_read;
  logic                fetch_busy;
  logic                window_load;
  logic                shift_valid;
  logic                shift_first;
  logic                shift_last;
  logic                shift_row_swap;
  logic                shift_column_swap;
  logic [1:0]          shift_offset;
  logic [2:0]          shift_frac_x;
  logic [2:0]          shift_frac_y;
  logic [1:0]          shift_row_out;
  logic [1:0]          shift_word_out;

  logic [255:0]        pair_words;

  logic [LANES-1:0]    lane_clk;
  logic [LANES*64-1:0] lane_neighbours;
  logic [LANES*3-1:0]  lane_frac_x;
  logic [LANES*3-1:0]  lane_frac_y;
  logic [LANES*12-1:0] lane_mask_element;
  logic [LANES*16-1:0] fused;
  logic                lane_load;
  logic                lane_valid;
  logic                lane_phase;
  logic                lane_first;
  logic                lane_last;
  logic                lanes_busy;
  logic                lanes_enable;

  logic                write_valid;
  logic                write_last;
  logic [1:0]          write_bank;
  logic [9:0]          write_address;
  logic [63:0]         write_data;
  logic                swap;

  logic                front;
  logic                empty_a;
  logic                empty_b;
  logic                update_active;

  logic                read_valid;
  logic [1:0]          read_bank;
  logic [9:0]          read_address;
  logic                read_buffer;
  logic                under_readout;
  logic                readout_buffer;
  logic                target_under_readout;

  logic                commit;
  logic [255:0]        committed;
  logic                config_pending;
  logic                config_busy;
  logic                has_set;
  logic [255:0]        applied;
  logic [79:0]         status;
  logic [79:0]         status_shown;
  logic                status_valid;

  // resets
  reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_reset_apb (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // inputs
  mask_input #(
    .LANES (LANES)
  ) u_mask_input (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .pipe_enable          (pipe_enable),
    .s_mask_tvalid        (s_mask_tvalid),
    .s_mask_tready        (s_mask_tready),
    .s_mask_tdata         (s_mask_tdata),
    .s_mask_tuser         (s_mask_tuser),
    .s_mask_tlast         (s_mask_tlast),
    .head_valid           (head_valid),
    .head_frame           (head_frame),
    .vector_here          (vector_here),
    .vector_next_here     (vector_next_here),
    .update_idle          (~update_active),
    .has_set              (has_set),
    .target_under_readout (target_under_readout),
    .vector_error         (vector_error),
    .row_q                (position_row),
    .word_q               (position_word),
    .beat_accept          (beat_accept),
    .beat_frees           (beat_frees_now),
    .beat_last            (beat_last),
    .start                (start),
    .beat_valid_q         (beat_valid),
    .beat_first_q         (beat_first),
    .beat_last_q          (beat_tail),
    .beat_frees_q         (beat_frees),
    .beat_word_q          (beat_word),
    .mask_beat            (mask_beat),
    .mask_beat_late       (mask_beat_late),
    .mask_error_q         (mask_error),
    .vector_older_q       (vector_older),
    .frame_drop_q         (frame_drop),
    .wait_event_q         (wait_event)
  );

  vector_buffer u_vector_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s_vec_tvalid     (s_vec_tvalid),
    .s_vec_tready     (s_vec_tready),
    .s_vec_tdata      (s_vec_tdata),
    .s_vec_tuser      (s_vec_tuser),
    .s_vec_tlast      (s_vec_tlast),
    .use_word         (position_word),
    .use_vector       (vector),
    .vector_here      (vector_here),
    .vector_next_here (vector_next_here),
    .head_valid       (head_valid),
    .head_frame       (head_frame),
    .free_now         (beat_frees_now),
    .free_now_word    (position_word),
    .free_valid       (beat_frees),
    .free_word        (beat_word),
    .start            (start),
    .flush_request    (mask_error | vector_older),
    .vector_error_q   (vector_error)
  );

  // fetch
  // the pipeline's data registers run from the cycle before a beat until it reaches the lanes
  assign pipe_enable = s_mask_tready | beat_valid | fetch_busy;

  warp_address u_warp_address (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .pipe_enable         (pipe_enable),
    .row                 (position_row),
    .word                (position_word),
    .vector              (vector),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .beat_last           (beat_tail),
    .start               (start),
    .read_valid          (read_valid),
    .read_bank           (read_bank),
    .fetch_valid_q       (fetch_valid),
    .fetch_address_q     (fetch_address),
    .fetch_read_q        (fetch_read),
    .busy                (fetch_busy),
    .window_load         (window_load),
    .shift_valid_q       (shift_valid),
    .shift_first_q       (shift_first),
    .shift_last_q        (shift_last),
    .shift_row_swap_q    (shift_row_swap),
    .shift_column_swap_q (shift_column_swap),
    .shift_offset_q      (shift_offset),
    .shift_frac_x_q      (shift_frac_x),
    .shift_frac_y_q      (shift_frac_y),
    .shift_row_out_q     (shift_row_out),
    .shift_word_out_q    (shift_word_out)
  );

  // bank pairs: pair k holds bank k of both buffers
  bank_pair u_pair0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .front         (front),
    .empty_a       (empty_a),
    .empty_b       (empty_b),
    .fetch_enable  (fetch_valid),
    .fetch_read    (fetch_read[0]),
    .fetch_address (fetch_address[9:0]),
    .write_enable  (write_valid & (write_bank == 2'd0)),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_valid & (read_bank == 2'd0)),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .word          (pair_words[63:0])
  );

  bank_pair u_pair1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .front         (front),
    .empty_a       (empty_a),
    .empty_b       (empty_b),
    .fetch_enable  (fetch_valid),
    .fetch_read    (fetch_read[1]),
    .fetch_address (fetch_address[19:10]),
    .write_enable  (write_valid & (write_bank == 2'd1)),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_valid & (read_bank == 2'd1)),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .word          (pair_words[127:64])
  );

  bank_pair u_pair2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .front         (front),
    .empty_a       (empty_a),
    .empty_b       (empty_b),
    .fetch_enable  (fetch_valid),
    .fetch_read    (fetch_read[2]),
    .fetch_address (fetch_address[29:20]),
    .write_enable  (write_valid & (write_bank == 2'd2)),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_valid & (read_bank == 2'd2)),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .word          (pair_words[191:128])
  );

  bank_pair u_pair3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .front         (front),
    .empty_a       (empty_a),
    .empty_b       (empty_b),
    .fetch_enable  (fetch_valid),
    .fetch_read    (fetch_read[3]),
    .fetch_address (fetch_address[39:30]),
    .write_enable  (write_valid & (write_bank == 2'd3)),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_valid & (read_bank == 2'd3)),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .word          (pair_words[255:192])
  );

  // shifter and lanes
  window_shifter #(
    .LANES (LANES)
  ) u_window_shifter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pair_words        (pair_words),
    .window_load       (window_load),
    .shift_valid       (shift_valid),
    .shift_first       (shift_first),
    .shift_last        (shift_last),
    .row_swap          (shift_row_swap),
    .column_swap       (shift_column_swap),
    .offset            (shift_offset),
    .frac_x            (shift_frac_x),
    .frac_y            (shift_frac_y),
    .row_out           (shift_row_out),
    .word_out          (shift_word_out),
    .mask_beat         (mask_beat),
    .mask_beat_late    (mask_beat_late),
    .lane_clk          (lane_clk),
    .lane_neighbours   (lane_neighbours),
    .lane_frac_x       (lane_frac_x),
    .lane_frac_y       (lane_frac_y),
    .lane_mask_element (lane_mask_element),
    .lane_load         (lane_load),
    .lane_valid_q      (lane_valid),
    .lane_phase_q      (lane_phase),
    .lane_first_q      (lane_first),
    .lane_last_q       (lane_last)
  );

  assign lanes_enable = lane_load | lanes_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    clock_gate u_cg_lane (
      .clk         (clk),
      .enable      (lanes_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    fusion_lane u_lane (
      .clk          (lane_clk[lane]),
      .neighbours   (lane_neighbours[64*lane +: 64]),
      .frac_x       (lane_frac_x[3*lane +: 3]),
      .frac_y       (lane_frac_y[3*lane +: 3]),
      .mask_element (lane_mask_element[12*lane +: 12]),
      .gains        (applied[127:0]),
      .thresholds   (applied[255:128]),
      .fused        (fused[16*lane +: 16])
    );
  end

  // writeback
  writeback_packer #(
    .LANES (LANES)
  ) u_writeback_packer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fused           (fused),
    .lane_valid      (lane_valid),
    .lane_phase      (lane_phase),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lanes_busy      (lanes_busy),
    .write_valid_q   (write_valid),
    .write_last_q    (write_last),
    .write_bank_q    (write_bank),
    .write_address_q (write_address),
    .write_data_q    (write_data)
  );

  assign swap = write_valid & write_last;

  buffer_control u_buffer_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (start),
    .beat_last       (beat_last),
    .abort           (mask_error | vector_error),
    .swap            (swap),
    .front_q         (front),
    .empty_a_q       (empty_a),
    .empty_b_q       (empty_b),
    .update_active_q (update_active)
  );

  // readout
  map_readout u_map_readout (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .swap           (swap),
    .front          (front),
    .fetch_next     (beat_valid),
    .pair_words     (pair_words),
    .read_valid_q   (read_valid),
    .read_bank_q    (read_bank),
    .read_address_q (read_address),
    .read_buffer_q  (read_buffer),
    .under_readout  (under_readout),
    .buffer_q       (readout_buffer),
    .m_map_tvalid   (m_map_tvalid),
    .m_map_tready   (m_map_tready),
    .m_map_tdata    (m_map_tdata),
    .m_map_tuser    (m_map_tuser),
    .m_map_tlast    (m_map_tlast)
  );

  // the buffer that the next update writes: the back, or the front once a running update swaps
  assign target_under_readout = under_readout & (readout_buffer == (update_active ? front : ~front));

  // registers and crossings
  apb_registers u_apb_registers (
    .pclk         (pclk),
    .presetn      (apb_rst_n),
    .scan_en      (scan_en),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .commit       (commit),
    .committed    (committed),
    .pending      (config_pending),
    .busy         (config_busy),
    .status       (status_shown),
    .status_valid (status_valid)
  );

  config_transfer u_config_transfer (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .commit        (commit),
    .committed     (committed),
    .pending_q     (config_pending),
    .busy          (config_busy),
    .start         (start),
    .has_set_q     (has_set),
    .applied_q     (applied)
  );

  event_counters u_event_counters (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wait_event   (wait_event),
    .mask_error   (mask_error),
    .vector_error (vector_error),
    .frame_drop   (frame_drop),
    .update_done  (swap),
    .status       (status)
  );

  status_transfer u_status_transfer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .scan_en        (scan_en),
    .status         (status),
    .status_shown_q (status_shown),
    .status_valid_q (status_valid)
  );

`ifndef SYNTHESIS
  // The latency checks stay off until rst_n is first asserted, because a run that starts from a random state
  // holds arbitrary beats and writes in the pipeline until a reset clears them.
  bit reset_seen = 1'b0;

  initial begin
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  // every accepted beat is written exactly LATENCY edges later, to the bank and address of its own position
  assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    write_valid |-> $past(beat_accept, LATENCY)
      && write_bank == $past({position_row[0], position_word[0]}, LATENCY)
      && write_address == $past(10'(position_row[6:1]) * 10'd20 + 10'(position_word[5:1]), LATENCY))
    else $error("region_stabilizer: write without a beat taken %0d edges before", LATENCY);

  assert property (@(posedge clk) disable iff (!reset_seen)
    $past(beat_accept, LATENCY)
      && &{core_rst_n, $past(core_rst_n, 1), $past(core_rst_n, 2), $past(core_rst_n, 3), $past(core_rst_n, 4),
           $past(core_rst_n, 5), $past(core_rst_n, 6), $past(core_rst_n, 7), $past(core_rst_n, 8),
           $past(core_rst_n, 9), $past(core_rst_n, 10), $past(core_rst_n, 11), $past(core_rst_n, 12)}
      |-> write_valid)
    else $error("region_stabilizer: beat taken %0d edges before was not written", LATENCY);

  // Every window word inside the map must equal the front buffer's word at its address, whether the fetch read it
  // or kept it, which a shadow of the writes tells. Empty buffers read as zero.
  logic [63:0] written [4][2][1024];
  logic [63:0] expected_q [3][4];
  logic [2:0]  expected_valid_q;
  logic [255:0] window_copy_q;

  always @(posedge clk) begin
    if (core_rst_n && reset_seen && shift_valid && expected_valid_q[2]) begin
      for (int bank = 0; bank < 4; bank++) begin
        int row;
        int half;

        row = (bank / 2) ^ int'(shift_row_swap);
        half = (bank % 2) ^ int'(shift_column_swap);
        if (!shift_row_out[row] && !shift_word_out[half] && window_copy_q[64*bank +: 64] !== expected_q[2][bank])
          $error("region_stabilizer: window word of bank %0d is %016h, the front buffer holds %016h", bank,
                 window_copy_q[64*bank +: 64], expected_q[2][bank]);
      end
    end

    if (!core_rst_n) begin
      expected_valid_q <= '0;
    end else begin
      expected_valid_q <= {expected_valid_q[1:0], fetch_valid};
    end
    expected_q[2] <= expected_q[1];
    expected_q[1] <= expected_q[0];
    for (int bank = 0; bank < 4; bank++) begin
      if (front ? empty_b : empty_a) begin
        expected_q[0][bank] <= '0;
      end else begin
        expected_q[0][bank] <= written[bank][front][fetch_address[10*bank +: 10]];
      end
    end
    if (window_load) begin
      window_copy_q <= pair_words;
    end
    if (write_valid) begin
      written[write_bank][~front][write_address] <= write_data;
    end
  end
`endif

endmodule
