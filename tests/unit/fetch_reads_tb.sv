`timescale 1ns/1ps

module fetch_reads_tb;

  localparam int ROWS = 100;
  localparam int WORDS = 40;
  localparam int BEATS = ROWS * WORDS;
  localparam int BANK_WORDS = 1000;
  localparam int WRITE_STAGE = 10;
  localparam int STAGES = WRITE_STAGE + 1;
  localparam int RESET_CYCLES = 6;
  localparam int SHOWN_ERRORS = 20;

  // what a bank does for a beat
  localparam logic [2:0] OUTSIDE = 3'd0;
  localparam logic [2:0] READ = 3'd1;
  localparam logic [2:0] KEPT = 3'd2;
  localparam logic [2:0] READOUT_FORGOTTEN = 3'd3;
  localparam logic [2:0] START_FORGOTTEN = 3'd4;
  localparam logic [2:0] EMPTY_FRONT = 3'd5;

  typedef struct packed {
    logic            valid;
    logic            first;
    logic            frame_end;
    logic            closes;
    logic [6:0]      row;
    logic [5:0]      word;
    logic [15:0]     vector;
    logic            front;
    logic            front_full;
    logic [3:0]      read;
    logic [3:0][2:0] kind;
    logic [3:0][9:0] address;
    logic [63:0]     data;
  } beat_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [9:0] address;
    logic       buffer;
  } readout_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;

  // mask input and vector buffer side
  logic         offer_ready = 1'b0;
  logic         idle_ready = 1'b0;
  logic [6:0]   row = '0;
  logic [5:0]   word = '0;
  logic [15:0]  vector = '0;
  logic         start = 1'b0;
  logic         beat_valid = 1'b0;
  logic         beat_first = 1'b0;
  logic         beat_last = 1'b0;
  logic         pipe_enable;

  // readout side
  logic         read_valid = 1'b0;
  logic [1:0]   read_bank = '0;
  logic [9:0]   read_address = '0;
  logic         read_buffer = 1'b0;

  // buffer control and writeback side
  logic         front = 1'b0;
  logic         empty_a = 1'b1;
  logic         empty_b = 1'b1;
  logic         write_valid = 1'b0;
  logic [1:0]   write_bank = '0;
  logic [9:0]   write_address = '0;
  logic [63:0]  write_data = '0;

  logic         fetch_valid;
  logic [39:0]  fetch_address;
  logic [3:0]   fetch_read;
  logic         fetch_busy;
  logic         window_load;
  logic         shift_valid;
  logic         shift_first;
  logic         shift_last;
  logic         shift_row_swap;
  logic         shift_column_swap;
  logic [1:0]   shift_offset;
  logic [2:0]   shift_frac_x;
  logic [2:0]   shift_frac_y;
  logic [1:0]   shift_row_out;
  logic [1:0]   shift_word_out;
  logic [255:0] pair_words;

  always #5 clk = ~clk;

  // the pipeline's data registers run from the cycle before a beat until it reaches the shifter
  assign pipe_enable = offer_ready | idle_ready | beat_valid | fetch_busy;

  warp_address u_warp_address (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .pipe_enable         (pipe_enable),
    .row                 (row),
    .word                (word),
    .vector              (vector),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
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

  bank_pair u_pair0 (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .rst_n         (rst_n),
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
    .rst_n         (rst_n),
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
    .rst_n         (rst_n),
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

  // macro pins, index 2 * bank + buffer
  logic [7:0] macro_enable;
  logic [7:0] macro_write;
  logic [9:0] macro_address [8];

  assign macro_enable[0] = u_pair0.u_bank_a.enable;
  assign macro_enable[1] = u_pair0.u_bank_b.enable;
  assign macro_enable[2] = u_pair1.u_bank_a.enable;
  assign macro_enable[3] = u_pair1.u_bank_b.enable;
  assign macro_enable[4] = u_pair2.u_bank_a.enable;
  assign macro_enable[5] = u_pair2.u_bank_b.enable;
  assign macro_enable[6] = u_pair3.u_bank_a.enable;
  assign macro_enable[7] = u_pair3.u_bank_b.enable;
  assign macro_write[0] = u_pair0.u_bank_a.write_enable;
  assign macro_write[1] = u_pair0.u_bank_b.write_enable;
  assign macro_write[2] = u_pair1.u_bank_a.write_enable;
  assign macro_write[3] = u_pair1.u_bank_b.write_enable;
  assign macro_write[4] = u_pair2.u_bank_a.write_enable;
  assign macro_write[5] = u_pair2.u_bank_b.write_enable;
  assign macro_write[6] = u_pair3.u_bank_a.write_enable;
  assign macro_write[7] = u_pair3.u_bank_b.write_enable;
  assign macro_address[0] = u_pair0.u_bank_a.address;
  assign macro_address[1] = u_pair0.u_bank_b.address;
  assign macro_address[2] = u_pair1.u_bank_a.address;
  assign macro_address[3] = u_pair1.u_bank_b.address;
  assign macro_address[4] = u_pair2.u_bank_a.address;
  assign macro_address[5] = u_pair2.u_bank_b.address;
  assign macro_address[6] = u_pair3.u_bank_a.address;
  assign macro_address[7] = u_pair3.u_bank_b.address;

  // random numbers (xorshift32)
  int unsigned random_state = 32'h2f6b_91c5;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // model: both buffers as written, front and full flags, last fetch addresses
  logic [63:0] memory [2][4][BANK_WORDS];
  bit          full [2];
  bit          front_model;
  bit          last_valid [4];
  int          last_address [4];
  logic [2:0]  forgotten_by [4];
  beat_t       stage [STAGES];
  beat_t       taken;
  bit          taken_valid;
  readout_t    readout_stage [3];
  bit          release_pending;
  bit          between_updates;
  int          cycle_count;

  // stimulus of the coming cycle
  bit          offer_valid;
  beat_t       offer;
  int          read_chance;
  logic [15:0] field [ROWS / 4][WORDS];

  // results
  int errors = 0;
  int windows = 0;
  int read_words = 0;
  int kept_words = 0;
  int readout_forgotten_words = 0;
  int start_forgotten_words = 0;
  int outside_words = 0;
  int empty_front_words = 0;
  int readout_words = 0;
  int readout_back_words = 0;
  int macro_checks = 0;
  int core_resets = 0;
  int border_rows [3];
  int border_words [3];

  // the first failures of each check are shown
  int shown [string];

  task automatic fail(string check, string message);
    errors++;
    if (!shown.exists(check)) begin
      shown[check] = 0;
    end
    if (shown[check] < SHOWN_ERRORS) begin
      shown[check]++;
      $error("%s", message);
    end
  endtask

  // window geometry from the warp formulas
  function automatic int step(logic [7:0] component);
    return int'($signed(component)) >>> 3;
  endfunction

  function automatic int top_row(beat_t beat);
    return int'(beat.row) + step(beat.vector[15:8]);
  endfunction

  function automatic int start_word(beat_t beat);
    return (4 * int'(beat.word) + step(beat.vector[7:0])) >>> 2;
  endfunction

  // bank k = 2p + q serves the window row of parity p and the window word of parity q
  function automatic int bank_row(beat_t beat, int bank);
    int top;
    top = top_row(beat);
    return (top & 1) == bank / 2 ? top : top + 1;
  endfunction

  function automatic int bank_word(beat_t beat, int bank);
    int first;
    first = start_word(beat);
    return (first & 1) == bank % 2 ? first : first + 1;
  endfunction

  function automatic bit inside_map(int map_row, int map_word);
    return map_row >= 0 && map_row < ROWS && map_word >= 0 && map_word < WORDS;
  endfunction

  function automatic int bank_address(int map_row, int map_word);
    return (map_row >> 1) * 20 + (map_word >> 1);
  endfunction

  function automatic string kind_name(logic [2:0] kind);
    case (kind)
      OUTSIDE: return "outside";
      READ: return "read";
      KEPT: return "kept";
      READOUT_FORGOTTEN: return "readout-forgotten";
      START_FORGOTTEN: return "start-forgotten";
      default: return "empty front";
    endcase
  endfunction

  function automatic string buffer_name(bit buffer);
    return buffer ? "B" : "A";
  endfunction

  // fetch decision in cycle 0, after any readout read of the same cycle
  task automatic decide(inout beat_t beat);
    int map_row;
    int map_word;
    int address;
    bit held;
    beat.front = front_model;
    beat.front_full = full[front_model];
    for (int bank = 0; bank < 4; bank++) begin
      map_row = bank_row(beat, bank);
      map_word = bank_word(beat, bank);
      beat.read[bank] = 1'b0;
      beat.address[bank] = '0;
      if (!inside_map(map_row, map_word)) begin
        beat.kind[bank] = OUTSIDE;
        continue;
      end
      address = bank_address(map_row, map_word);
      beat.address[bank] = 10'(address);
      held = last_valid[bank] && last_address[bank] == address;
      if (!beat.front_full) begin
        beat.kind[bank] = EMPTY_FRONT;
      end else if (held) begin
        beat.kind[bank] = KEPT;
      end else if (last_address[bank] == address) begin
        beat.kind[bank] = forgotten_by[bank];
      end else begin
        beat.kind[bank] = READ;
      end
      beat.read[bank] = beat.front_full && !held;
      if (!held) begin
        last_valid[bank] = 1'b1;
        last_address[bank] = address;
      end
    end
  endtask

  function automatic bit in_flight();
    if (taken_valid) begin
      return 1'b1;
    end
    for (int index = 0; index < WRITE_STAGE; index++) begin
      if (stage[index].valid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // checks of one cycle, at its falling edge
  task automatic check_cycle();
    beat_t       beat;
    readout_t    readout;
    logic [63:0] expected;
    logic [63:0] actual;
    bit          enable;
    bit          write;
    logic [9:0]  address;
    string       reason;
    int          macro;

    if (fetch_valid !== stage[1].valid || window_load !== stage[3].valid || shift_valid !== stage[4].valid) begin
      fail("pipeline", $sformatf("fetch_reads: cycle %0d: fetch, window and shift valid %b%b%b, expected %b%b%b", cycle_count,
                     fetch_valid, window_load, shift_valid, stage[1].valid, stage[3].valid, stage[4].valid));
    end

    // macro accesses: the fetch in cycle 1, readout reads, writes into the back
    beat = stage[1];
    readout = readout_stage[0];
    for (int bank = 0; bank < 4; bank++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        enable = 1'b0;
        write = 1'b0;
        address = '0;
        reason = "idle";
        if (beat.valid && beat.front == buffer && beat.read[bank]) begin
          enable = 1'b1;
          address = beat.address[bank];
          reason = $sformatf("fetch of beat (%0d, %0d)", beat.row, beat.word);
        end
        if (readout.valid && readout.bank == bank && readout.buffer == buffer) begin
          enable = 1'b1;
          address = readout.address;
          reason = "readout read";
        end
        if (stage[WRITE_STAGE].valid && front_model != buffer
            && bank == {stage[WRITE_STAGE].row[0], stage[WRITE_STAGE].word[0]}) begin
          enable = 1'b1;
          write = 1'b1;
          address = 10'(bank_address(stage[WRITE_STAGE].row, stage[WRITE_STAGE].word));
          reason = "write";
        end
        if (beat.valid && beat.front == buffer && !beat.read[bank] && !enable) begin
          reason = $sformatf("fetch of beat (%0d, %0d) skips a word %s", beat.row, beat.word,
                             kind_name(beat.kind[bank]));
        end
        macro = 2 * bank + buffer;
        macro_checks++;
        if (macro_enable[macro] !== enable || (enable && (macro_write[macro] !== write || macro_address[macro] !== address))) begin
          fail("macro", $sformatf("fetch_reads: macro %s%0d at cycle %0d: enable %b write %b address %0d, expected enable %b write %b address %0d (%s)",
                         buffer_name(buffer), bank, cycle_count, macro_enable[macro], macro_write[macro], macro_address[macro],
                         enable, write, address, reason));
        end
      end
      if (beat.valid && beat.kind[bank] == OUTSIDE && beat.front_full) begin
        outside_words++;
      end
    end

    // window in cycle 3: every word inside the map equals the front buffer's word
    beat = stage[3];
    if (beat.valid) begin
      windows++;
      case (top_row(beat))
        -1: border_rows[0]++;
        99: border_rows[1]++;
        100: border_rows[2]++;
        default: ;
      endcase
      case (start_word(beat))
        -1: border_words[0]++;
        39: border_words[1]++;
        40: border_words[2]++;
        default: ;
      endcase
      for (int bank = 0; bank < 4; bank++) begin
        if (beat.kind[bank] == OUTSIDE) begin
          continue;
        end
        expected = beat.front_full ? memory[beat.front][bank][beat.address[bank]] : 64'd0;
        actual = pair_words[64 * bank +: 64];
        case (beat.kind[bank])
          READ: read_words++;
          KEPT: kept_words++;
          READOUT_FORGOTTEN: readout_forgotten_words++;
          START_FORGOTTEN: start_forgotten_words++;
          default: empty_front_words++;
        endcase
        if (actual !== expected) begin
          fail("window", $sformatf("fetch_reads: window at cycle %0d, beat (%0d, %0d) dx %0d dy %0d, bank %0d address %0d %s: word %h, front %s%s holds %h",
                         cycle_count, beat.row, beat.word, $signed(beat.vector[7:0]), $signed(beat.vector[15:8]), bank,
                         beat.address[bank], kind_name(beat.kind[bank]), actual, buffer_name(beat.front),
                         beat.front_full ? "" : " (empty)", expected));
        end
      end
    end

    // readout words two cycles after their read
    readout = readout_stage[2];
    if (readout.valid) begin
      readout_words++;
      readout_back_words += int'(readout.buffer != front_model);
      expected = memory[readout.buffer][readout.bank][readout.address];
      actual = pair_words[64 * readout.bank +: 64];
      if (actual !== expected) begin
        fail("readout", $sformatf("fetch_reads: readout word at cycle %0d, bank %0d address %0d of %s: %h, expected %h",
                       cycle_count, readout.bank, readout.address, buffer_name(readout.buffer), actual, expected));
      end
    end
  endtask

  // one clock cycle: the model follows the edge, the inputs are driven, the outputs are checked
  task automatic next_cycle();
    beat_t    closing;
    readout_t readout;
    int       bank;
    bit       buffer;

    @(posedge clk);
    cycle_count++;
    if (release_pending) begin
      rst_n <= 1'b1;
      release_pending = 1'b0;
    end

    // the edge that ended the last cycle: its write, the swap after an update's last write
    closing = stage[WRITE_STAGE];
    if (closing.valid) begin
      memory[!front_model][{closing.row[0], closing.word[0]}][bank_address(closing.row, closing.word)] = closing.data;
      if (closing.closes) begin
        full[!front_model] = 1'b1;
        front_model = !front_model;
        between_updates = 1'b1;
      end
    end
    for (int index = STAGES - 1; index > 0; index--) begin
      stage[index] = stage[index - 1];
    end
    stage[0] = taken_valid ? taken : '0;
    taken_valid = 1'b0;
    readout_stage[2] = readout_stage[1];
    readout_stage[1] = readout_stage[0];
    readout_stage[0] = '0;

    // A readout read only when the fetch leaves the banks free, and it makes its bank forget. Between a
    // swap and the next start it can still be reading the map before, which is now in the back buffer.
    buffer = front_model;
    if (between_updates && !(offer_valid && offer.first) && full[!front_model] && random_below(2) == 0) begin
      buffer = !front_model;
    end
    if (full[buffer] && !stage[1].valid && random_below(100) < read_chance) begin
      bank = random_below(4);
      readout = '{valid: 1'b1, bank: 2'(bank), address: 10'(random_below(BANK_WORDS)), buffer: buffer};
      readout_stage[0] = readout;
      last_valid[bank] = 1'b0;
      forgotten_by[bank] = READOUT_FORGOTTEN;
    end

    if (stage[0].valid) begin
      decide(stage[0]);
    end

    // the beat on offer is taken at the edge that ends this cycle
    if (offer_valid) begin
      taken = offer;
      taken.valid = 1'b1;
      taken_valid = 1'b1;
      if (offer.first) begin
        between_updates = 1'b0;
        for (int index = 0; index < 4; index++) begin
          last_valid[index] = 1'b0;
          forgotten_by[index] = START_FORGOTTEN;
        end
      end
      offer_ready <= 1'b1;
      idle_ready <= 1'b0;
      start <= offer.first;
      row <= offer.row;
      word <= offer.word;
      vector <= offer.vector;
    end else begin
      offer_ready <= 1'b0;
      idle_ready <= random_below(4) == 0;
      start <= 1'b0;
      row <= 7'(random_below(ROWS));
      word <= 6'(random_below(WORDS));
      vector <= 16'(random_word());
    end

    beat_valid <= stage[0].valid;
    beat_first <= stage[0].first;
    beat_last <= stage[0].frame_end;
    write_valid <= stage[WRITE_STAGE].valid;
    write_bank <= {stage[WRITE_STAGE].row[0], stage[WRITE_STAGE].word[0]};
    write_address <= 10'(bank_address(stage[WRITE_STAGE].row, stage[WRITE_STAGE].word));
    write_data <= stage[WRITE_STAGE].data;
    read_valid <= readout_stage[0].valid;
    read_bank <= readout_stage[0].bank;
    read_address <= readout_stage[0].address;
    read_buffer <= readout_stage[0].buffer;
    front <= front_model;
    empty_a <= !full[0];
    empty_b <= !full[1];

    @(negedge clk);
    if (rst_n) begin
      check_cycle();
    end
  endtask

  task automatic idle_cycles(int count);
    offer_valid = 1'b0;
    repeat (count) begin
      next_cycle();
    end
  endtask

  // Asserted in the middle of a cycle, as the synchronizer does, with every control that a reset
  // flop drives at the top level cleared at once. Released at a rising edge.
  task automatic core_reset();
    #2;
    rst_n = 1'b0;
    offer_ready = 1'b0;
    idle_ready = 1'b0;
    start = 1'b0;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    write_valid = 1'b0;
    read_valid = 1'b0;
    front = 1'b0;
    empty_a = 1'b1;
    empty_b = 1'b1;
    core_resets++;

    front_model = 1'b0;
    between_updates = 1'b0;
    full[0] = 1'b0;
    full[1] = 1'b0;
    taken_valid = 1'b0;
    offer_valid = 1'b0;
    for (int index = 0; index < STAGES; index++) begin
      stage[index] = '0;
    end
    for (int index = 0; index < 3; index++) begin
      readout_stage[index] = '0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      last_valid[bank] = 1'b0;
      last_address[bank] = -1;
      forgotten_by[bank] = READ;
    end

    repeat (RESET_CYCLES) begin
      @(posedge clk);
      cycle_count++;
    end
    @(negedge clk);
    release_pending = 1'b1;
  endtask

  // data for a write, never equal to the other buffer's word at the same address
  function automatic logic [63:0] fresh_data(int map_row, int map_word);
    logic [63:0] data;
    logic [63:0] other;
    data = {random_word(), random_word()};
    other = memory[front_model][{map_row[0], map_word[0]}][bank_address(map_row, map_word)];
    if (data === other) begin
      data = ~data;
    end
    return data;
  endfunction

  // One update: beats at raster positions 0 to length - 1 with the vectors of the field, gaps of
  // up to max_gap cycles, and the swap after the last write. A shorter update than a frame still
  // swaps, which the top level never does, so that the next start meets the addresses just read.
  // With reset_after > 0 a core reset follows that many beats and the update ends there.
  task automatic update(int length, int gap_chance, int max_gap, int reset_after = 0);
    for (int index = 0; index < length; index++) begin
      if (index > 0 && random_below(100) < gap_chance) begin
        idle_cycles(1 + random_below(max_gap));
      end
      offer = '0;
      offer.row = 7'(index / WORDS);
      offer.word = 6'(index % WORDS);
      offer.vector = field[index / (4 * WORDS)][index % WORDS];
      offer.first = index == 0;
      offer.frame_end = index == BEATS - 1;
      offer.closes = index == length - 1;
      offer.data = fresh_data(index / WORDS, index % WORDS);
      offer_valid = 1'b1;
      next_cycle();
      offer_valid = 1'b0;
      if (index + 1 == reset_after) begin
        idle_cycles(random_below(4));
        core_reset();
        return;
      end
    end
    while (in_flight()) begin
      next_cycle();
    end
  endtask

  // vector fields
  localparam int ZERO = 0;
  localparam int ROW_RUNS = 1;
  localparam int ALTERNATING = 2;
  localparam int SCATTERED = 3;
  localparam int MIXED = 4;

  function automatic logic [15:0] random_vector();
    return 16'(random_word());
  endfunction

  task automatic fill_field(int kind);
    logic [15:0] first_vector;
    logic [15:0] second_vector;
    int          period;
    int          row_kind;
    for (int block_row = 0; block_row < ROWS / 4; block_row++) begin
      row_kind = kind == MIXED ? random_below(4) : kind;
      first_vector = random_vector();
      second_vector = random_vector();
      period = 1 + random_below(3);
      for (int column = 0; column < WORDS; column++) begin
        case (row_kind)
          ZERO: field[block_row][column] = '0;
          ROW_RUNS: field[block_row][column] = first_vector;
          ALTERNATING: field[block_row][column] = (column / period) % 2 == 1 ? second_vector : first_vector;
          default: field[block_row][column] = random_vector();
        endcase
      end
    end
  endtask

  // Pairs of short updates with the same vectors: every beat of one update has the same window,
  // so the second update's first fetch meets the addresses that the first one read last.
  task automatic short_update_pairs(int pairs);
    int length;
    int dx;
    int dy;
    for (int pair = 0; pair < pairs; pair++) begin
      length = 1 + random_below(4);
      dx = -128 + 32 * (length - 1) + random_below(256 - 32 * (length - 1));
      dy = -128 + random_below(256);
      for (int column = 0; column < WORDS; column++) begin
        field[0][column] = {8'(dy), 8'(dx - 32 * column)};
      end
      read_chance = pair % 2 == 0 ? 0 : 30;
      update(length, 30, 3);
      update(length, 30, 3);
      idle_cycles(random_below(3));
    end
  endtask

  initial begin
    #10_000_000;
    $fatal(1, "fetch_reads: time-out at cycle %0d", cycle_count);
  end

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = (seed * 32'h9e37_79b9) ^ 32'h2f6b_91c5;
    end
    for (int index = 0; index < 3; index++) begin
      border_rows[index] = 0;
      border_words[index] = 0;
    end
    cycle_count = 0;
    offer_valid = 1'b0;
    read_chance = 0;
    release_pending = 1'b0;
    between_updates = 1'b0;
    core_reset();
    core_resets = 0;

    // empty front A, full after the swap
    fill_field(SCATTERED);
    update(BEATS, 10, 2);
    idle_cycles(5);

    // runs along rows, back to back, then at 2-lane pacing with readout reads in the gaps
    read_chance = 40;
    fill_field(ROW_RUNS);
    update(BEATS, 10, 1);
    idle_cycles(random_below(12));
    fill_field(ROW_RUNS);
    update(BEATS, 100, 2);
    idle_cycles(random_below(12));

    // vectors that change between columns and back, and every border
    fill_field(ALTERNATING);
    update(BEATS, 30, 3);
    idle_cycles(random_below(12));
    fill_field(SCATTERED);
    update(BEATS, 20, 2);

    // back-to-back short updates on swapped buffers
    short_update_pairs(24);

    // core reset in mid-update, then an update on the empty front
    read_chance = 30;
    fill_field(MIXED);
    update(BEATS, 25, 3, 1500 + random_below(1000));
    read_chance = 0;
    fill_field(ROW_RUNS);
    update(3, 0, 1);
    read_chance = 30;
    update(BEATS, 25, 3);
    idle_cycles(random_below(12));
    fill_field(ZERO);
    update(BEATS, 40, 2);
    idle_cycles(random_below(12));

    // reset with the first beats in flight, an offer in the first cycle after it
    fill_field(MIXED);
    update(BEATS, 0, 1, 2);
    update(BEATS, 30, 3);
    short_update_pairs(8);
    fill_field(MIXED);
    read_chance = 60;
    update(BEATS, 50, 4);
    idle_cycles(20);

    $display("fetch_reads: %0d cycles, %0d windows, %0d core resets, %0d macro pin checks", cycle_count, windows,
             core_resets, macro_checks);
    $display("fetch_reads: words checked: %0d read, %0d kept, %0d readout-forgotten, %0d start-forgotten, %0d on an empty front",
             read_words, kept_words, readout_forgotten_words, start_forgotten_words, empty_front_words);
    $display("fetch_reads: outside words skipped %0d, readout words %0d (%0d of the back buffer)", outside_words,
             readout_words, readout_back_words);
    $display("fetch_reads: window top rows -1, 99, 100: %0d %0d %0d; start words -1, 39, 40: %0d %0d %0d",
             border_rows[0], border_rows[1], border_rows[2], border_words[0], border_words[1], border_words[2]);
    if (kept_words == 0 || outside_words == 0 || readout_forgotten_words == 0 || start_forgotten_words == 0
        || empty_front_words == 0 || readout_back_words == 0 || core_resets == 0) begin
      fail("cases", "fetch_reads: a case was never reached");
    end
    for (int index = 0; index < 3; index++) begin
      if (border_rows[index] == 0 || border_words[index] == 0) begin
        fail("cases", "fetch_reads: a border window was never reached");
      end
    end
    if (errors != 0) begin
      $fatal(1, "fetch_reads: %0d checks failed", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
