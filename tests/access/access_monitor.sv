module access_monitor;

  localparam int ROWS = 100;
  localparam int ROW_WORDS = 40;
  localparam int MAP_WORDS = ROWS * ROW_WORDS;
  localparam int VECTOR_WORDS = ROWS / 4 * ROW_WORDS;
  localparam int BANK_WORDS = 1024;
  localparam int SHOWN_ERRORS = 5;

  // macro m is bank m / 2 of buffer A (m even) or B (m odd)
  logic [7:0] enable;
  logic [7:0] write;
  logic [7:0] read;
  logic [9:0] address [8];

`ifdef ACCESS_M512
  // Each bank is held in two macros, the lower one with words 0 to 511 and the upper one with words
  // 512 to 999. The bank's pins are those of the enabled macro, so its counts compare with the
  // single-macro banks, and an access of either macro is an access of the bank.
  logic [7:0] enable_lower;
  logic [7:0] enable_upper;
  logic [7:0] write_lower;
  logic [7:0] write_upper;
  logic [7:0] read_lower;
  logic [7:0] read_upper;
  logic [8:0] address_lower [8];
  logic [8:0] address_upper [8];

`define ACCESS_BANK_PINS(m, bank) \
  assign enable_lower[m] = bank.u_macro_lower.A_MEN; \
  assign enable_upper[m] = bank.u_macro_upper.A_MEN; \
  assign write_lower[m] = bank.u_macro_lower.A_WEN; \
  assign write_upper[m] = bank.u_macro_upper.A_WEN; \
  assign read_lower[m] = bank.u_macro_lower.A_REN; \
  assign read_upper[m] = bank.u_macro_upper.A_REN; \
  assign address_lower[m] = bank.u_macro_lower.A_ADDR; \
  assign address_upper[m] = bank.u_macro_upper.A_ADDR; \
  assign enable[m] = enable_lower[m] | enable_upper[m]; \
  assign write[m] = (enable_lower[m] & write_lower[m]) | (enable_upper[m] & write_upper[m]); \
  assign read[m] = (enable_lower[m] & read_lower[m]) | (enable_upper[m] & read_upper[m]); \
  assign address[m] = enable_upper[m] ? {1'b1, address_upper[m]} : {1'b0, address_lower[m]};

  `ACCESS_BANK_PINS(0, dut.u_pair0.u_bank_a)
  `ACCESS_BANK_PINS(1, dut.u_pair0.u_bank_b)
  `ACCESS_BANK_PINS(2, dut.u_pair1.u_bank_a)
  `ACCESS_BANK_PINS(3, dut.u_pair1.u_bank_b)
  `ACCESS_BANK_PINS(4, dut.u_pair2.u_bank_a)
  `ACCESS_BANK_PINS(5, dut.u_pair2.u_bank_b)
  `ACCESS_BANK_PINS(6, dut.u_pair3.u_bank_a)
  `ACCESS_BANK_PINS(7, dut.u_pair3.u_bank_b)
`undef ACCESS_BANK_PINS

  // counts per macro, index 2m lower and 2m + 1 upper
  int half_update_reads [16];
  int half_update_writes [16];
  int half_readout_reads [16];
`else
  assign enable[0] = dut.u_pair0.u_bank_a.u_macro.A_MEN;
  assign enable[1] = dut.u_pair0.u_bank_b.u_macro.A_MEN;
  assign enable[2] = dut.u_pair1.u_bank_a.u_macro.A_MEN;
  assign enable[3] = dut.u_pair1.u_bank_b.u_macro.A_MEN;
  assign enable[4] = dut.u_pair2.u_bank_a.u_macro.A_MEN;
  assign enable[5] = dut.u_pair2.u_bank_b.u_macro.A_MEN;
  assign enable[6] = dut.u_pair3.u_bank_a.u_macro.A_MEN;
  assign enable[7] = dut.u_pair3.u_bank_b.u_macro.A_MEN;

  assign write[0] = dut.u_pair0.u_bank_a.u_macro.A_WEN;
  assign write[1] = dut.u_pair0.u_bank_b.u_macro.A_WEN;
  assign write[2] = dut.u_pair1.u_bank_a.u_macro.A_WEN;
  assign write[3] = dut.u_pair1.u_bank_b.u_macro.A_WEN;
  assign write[4] = dut.u_pair2.u_bank_a.u_macro.A_WEN;
  assign write[5] = dut.u_pair2.u_bank_b.u_macro.A_WEN;
  assign write[6] = dut.u_pair3.u_bank_a.u_macro.A_WEN;
  assign write[7] = dut.u_pair3.u_bank_b.u_macro.A_WEN;

  assign read[0] = dut.u_pair0.u_bank_a.u_macro.A_REN;
  assign read[1] = dut.u_pair0.u_bank_b.u_macro.A_REN;
  assign read[2] = dut.u_pair1.u_bank_a.u_macro.A_REN;
  assign read[3] = dut.u_pair1.u_bank_b.u_macro.A_REN;
  assign read[4] = dut.u_pair2.u_bank_a.u_macro.A_REN;
  assign read[5] = dut.u_pair2.u_bank_b.u_macro.A_REN;
  assign read[6] = dut.u_pair3.u_bank_a.u_macro.A_REN;
  assign read[7] = dut.u_pair3.u_bank_b.u_macro.A_REN;

  assign address[0] = dut.u_pair0.u_bank_a.u_macro.A_ADDR;
  assign address[1] = dut.u_pair0.u_bank_b.u_macro.A_ADDR;
  assign address[2] = dut.u_pair1.u_bank_a.u_macro.A_ADDR;
  assign address[3] = dut.u_pair1.u_bank_b.u_macro.A_ADDR;
  assign address[4] = dut.u_pair2.u_bank_a.u_macro.A_ADDR;
  assign address[5] = dut.u_pair2.u_bank_b.u_macro.A_ADDR;
  assign address[6] = dut.u_pair3.u_bank_a.u_macro.A_ADDR;
  assign address[7] = dut.u_pair3.u_bank_b.u_macro.A_ADDR;
`endif

  // run state
  bit reset_seen = 1'b0;
  longint edge_count = 0;
  int frame = 0;
  bit update_open = 1'b0;
  bit update_closed = 1'b0;
  bit frame_pending = 1'b0;
  bit front_full = 1'b0;
  bit front_empty = 1'b1;
  int beats = 0;
  int writes = 0;
  int readout_words = 0;
  int frame_number = 0;
  longint first_edge = 0;
  longint close_edge = 0;

  // vectors by frame number, in stream order
  bit [15:0] vectors [8][VECTOR_WORDS];
  bit vector_seen [8][VECTOR_WORDS];
  int vector_slot = -1;
  int vector_index = 0;

  // counts at the pins, per macro
  int update_reads [8];
  int update_writes [8];
  int readout_reads [8];

  // fetch floors, per bank
  bit touched [4][BANK_WORDS];
  int last_address [4];
  int distinct [4];
  int reuse [4];
  int no_reuse [4];
  int destinations [4];
  int map_words [4];

  int error_count [string];

  function automatic int bank_of(int row, int word);
    return 2 * (row & 1) + (word & 1);
  endfunction

  function automatic int address_of(int row, int word);
    return (row >> 1) * 20 + (word >> 1);
  endfunction

  function automatic string buffer_name(int macro);
    return (macro % 2 == 0) ? "A" : "B";
  endfunction

`ifdef ACCESS_M512
  function automatic string half_name(int half);
    return (half % 2 == 0) ? "lower" : "upper";
  endfunction

`endif
  function automatic void report_error(input string kind, input string message);
    if (!error_count.exists(kind)) error_count[kind] = 0;
    error_count[kind]++;
    if (error_count[kind] <= SHOWN_ERRORS)
      $display("ACCESS_ERROR kind=%s frame=%0d edge=%0d %s", kind, frame, edge_count, message);
  endfunction

  function automatic void clear_frame();
    for (int m = 0; m < 8; m++) begin
      update_reads[m] = 0;
      update_writes[m] = 0;
      readout_reads[m] = 0;
    end
`ifdef ACCESS_M512
    for (int h = 0; h < 16; h++) begin
      half_update_reads[h] = 0;
      half_update_writes[h] = 0;
      half_readout_reads[h] = 0;
    end
`endif
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < BANK_WORDS; a++) touched[k][a] = 1'b0;
      last_address[k] = -1;
      distinct[k] = 0;
      reuse[k] = 0;
      no_reuse[k] = 0;
      destinations[k] = 0;
    end
    beats = 0;
    writes = 0;
    readout_words = 0;
  endfunction

  function automatic void emit_frame(input string state);
    if (!frame_pending) return;
    frame_pending = 1'b0;
    $display("ACCESS_FRAME frame=%0d number=%0d state=%s front_empty=%0d beats=%0d writes=%0d readout_words=%0d first_edge=%0d close_edge=%0d",
             frame, frame_number, state, front_empty, beats, writes, readout_words, first_edge, close_edge);
    for (int m = 0; m < 8; m++)
      $display("ACCESS_MACRO frame=%0d pair=%0d buffer=%s update_reads=%0d update_writes=%0d readout_reads=%0d",
               frame, m / 2, buffer_name(m), update_reads[m], update_writes[m], readout_reads[m]);
`ifdef ACCESS_M512
    for (int h = 0; h < 16; h++)
      $display("ACCESS_HALF frame=%0d pair=%0d buffer=%s half=%s update_reads=%0d update_writes=%0d readout_reads=%0d",
               frame, h / 4, buffer_name(h / 2), half_name(h), half_update_reads[h], half_update_writes[h],
               half_readout_reads[h]);
`endif
    for (int k = 0; k < 4; k++)
      $display("ACCESS_FLOOR frame=%0d pair=%0d distinct=%0d reuse=%0d no_reuse=%0d writes=%0d readout=%0d",
               frame, k, distinct[k], reuse[k], no_reuse[k], destinations[k], map_words[k]);
  endfunction

  // the fetch floors of one destination word
  function automatic void take_beat(input int row, input int word, input bit [15:0] vector);
    int dx;
    int dy;
    int start_word;
    int top_row;
    int r;
    int w;
    int k;
    int a;
    dx = int'($signed(vector[7:0]));
    dy = int'($signed(vector[15:8]));
    start_word = (4 * word + (dx >>> 3)) >>> 2;
    top_row = row + (dy >>> 3);
    destinations[bank_of(row, word)]++;
    if (front_empty) return;

    for (int i = 0; i < 4; i++) begin
      r = top_row + i / 2;
      w = start_word + i % 2;
      if (r < 0 || r >= ROWS || w < 0 || w >= ROW_WORDS) continue;
      k = bank_of(r, w);
      a = address_of(r, w);
      no_reuse[k]++;
      if (a != last_address[k]) begin
        reuse[k]++;
        last_address[k] = a;
      end
      if (!touched[k][a]) begin
        distinct[k]++;
        touched[k][a] = 1'b1;
      end
    end
  endfunction

  initial begin
    for (int k = 0; k < 4; k++) map_words[k] = 0;
    for (int r = 0; r < ROWS; r++)
      for (int w = 0; w < ROW_WORDS; w++) map_words[bank_of(r, w)]++;
    clear_frame();
    wait (dut.rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  // The pins are read before the edge's nonblocking updates, so they hold the values that the macro
  // samples at that edge.
  always @(posedge dut.clk) begin
    int row;
    int word;
    int index;
    edge_count++;

    if (reset_seen) begin
      if (dut.rst_n !== 1'b1) begin
        emit_frame("reset");
        update_open = 1'b0;
        update_closed = 1'b0;
        front_full = 1'b0;
        vector_slot = -1;
        frame_number = 0;
        clear_frame();
      end else begin

        // macro pins
        for (int m = 0; m < 8; m++) begin
          if ($isunknown(enable[m]) || (enable[m] && $isunknown({write[m], read[m], address[m]}))) begin
            report_error("unknown_pin", $sformatf("pair %0d buffer %s: A_MEN %b A_WEN %b A_REN %b A_ADDR %h",
                                                  m / 2, buffer_name(m), enable[m], write[m], read[m], address[m]));
            continue;
          end
          if (!enable[m]) continue;
          if (write[m] && read[m])
            report_error("two_accesses", $sformatf("pair %0d buffer %s: A_WEN and A_REN both asserted",
                                                   m / 2, buffer_name(m)));
          if (write[m]) begin
            if (update_open) begin
              update_writes[m]++;
              writes++;
            end else report_error("stray_write", $sformatf("pair %0d buffer %s address %0d outside an update",
                                                       m / 2, buffer_name(m), address[m]));
          end else if (read[m]) begin
            if (update_open) update_reads[m]++;
            else if (update_closed) readout_reads[m]++;
            else report_error("stray_read", $sformatf("pair %0d buffer %s address %0d before any update has ended",
                                                      m / 2, buffer_name(m), address[m]));
          end
        end

`ifdef ACCESS_M512
        // the macros of each bank: one enabled at most, and the other one all low
        for (int m = 0; m < 8; m++) begin
          bit enabled [2];
          bit writes_now [2];
          bit reads_now [2];
          enabled = '{enable_lower[m] === 1'b1, enable_upper[m] === 1'b1};
          writes_now = '{write_lower[m] !== 1'b0, write_upper[m] !== 1'b0};
          reads_now = '{read_lower[m] !== 1'b0, read_upper[m] !== 1'b0};
          if (enabled[0] && enabled[1])
            report_error("both_macros", $sformatf("pair %0d buffer %s: A_MEN of both macros asserted, addresses %0d and %0d",
                                                  m / 2, buffer_name(m), address_lower[m], address_upper[m]));
          for (int half = 0; half < 2; half++) begin
            if (!enabled[half] && (writes_now[half] || reads_now[half]))
              report_error("unselected_access", $sformatf("pair %0d buffer %s %s macro: A_MEN %b with A_WEN %b A_REN %b",
                                                          m / 2, buffer_name(m), half_name(half),
                                                          half ? enable_upper[m] : enable_lower[m],
                                                          half ? write_upper[m] : write_lower[m],
                                                          half ? read_upper[m] : read_lower[m]));
            if (!enabled[half]) continue;
            if (writes_now[half]) begin
              if (update_open) half_update_writes[2 * m + half]++;
            end else if (reads_now[half]) begin
              if (update_open) half_update_reads[2 * m + half]++;
              else if (update_closed) half_readout_reads[2 * m + half]++;
            end
          end
        end

`endif
        // A readout that is still running during an update shares the front macros with the fetch, and
        // the pins can then no longer tell the two apart.
        if (dut.m_map_tvalid === 1'b1 && dut.m_map_tready === 1'b1) begin
          if (update_open) report_error("readout_overlap", "a readout word is transferred during an update");
          readout_words++;
        end

        // the update ends with its last write
        if (update_open && beats == MAP_WORDS && writes == MAP_WORDS) begin
          update_open = 1'b0;
          update_closed = 1'b1;
          front_full = 1'b1;
          close_edge = edge_count;
          readout_words = 0;
        end

        // vectors
        if (dut.s_vec_tvalid === 1'b1 && dut.s_vec_tready === 1'b1) begin
          if (dut.s_vec_tuser[0]) begin
            vector_slot = dut.s_vec_tuser[3:1];
            vector_index = 0;
            for (int i = 0; i < VECTOR_WORDS; i++) vector_seen[vector_slot][i] = 1'b0;
          end
          if (vector_slot >= 0 && vector_index < VECTOR_WORDS) begin
            vectors[vector_slot][vector_index] = dut.s_vec_tdata;
            vector_seen[vector_slot][vector_index] = 1'b1;
            vector_index++;
          end
        end

        // mask beats
        if (dut.s_mask_tvalid === 1'b1 && dut.s_mask_tready === 1'b1) begin
          if (dut.s_mask_tuser[0]) begin
            if (update_open) report_error("early_frame", "a first mask beat is accepted before the update ends");
            if (update_closed && readout_words != MAP_WORDS)
              report_error("readout_overlap", $sformatf("%0d readout words of the previous map transferred when the next update starts",
                                                        readout_words));
            emit_frame(update_closed ? "written" : "open");
            frame++;
            frame_pending = 1'b1;
            clear_frame();
            frame_number = dut.s_mask_tuser[3:1];
            front_empty = !front_full;
            first_edge = edge_count;
            update_open = 1'b1;
            update_closed = 1'b0;
          end
          if (update_open && beats < MAP_WORDS) begin
            row = beats / ROW_WORDS;
            word = beats % ROW_WORDS;
            index = (row >> 2) * ROW_WORDS + word;
            if (!vector_seen[frame_number][index])
              report_error("vector_missing", $sformatf("mask beat (%0d, %0d) accepted before vector (%0d, %0d) of frame number %0d",
                                                       row, word, row >> 2, word, frame_number));
            take_beat(row, word, vectors[frame_number][index]);
            beats++;
          end
        end
      end
    end
  end

  final begin
    int total;
    emit_frame(update_closed ? "written" : "open");
    total = 0;
    foreach (error_count[kind]) begin
      $display("ACCESS_ERRORS kind=%s count=%0d", kind, error_count[kind]);
      total += error_count[kind];
    end
    $display("ACCESS_END edges=%0d frames=%0d errors=%0d", edge_count, frame, total);
    if (total != 0) $error("access monitor: %0d access errors", total);
  end

endmodule

bind region_stabilizer_tb access_monitor u_access_monitor ();
