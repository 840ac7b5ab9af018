`timescale 1ns/1ps

module vector_buffer_tb;

  localparam int WORDS = 40;
  localparam int ROWS = 25;
  localparam int FRAMES = 4;
  localparam int CYCLE_LIMIT = 200000;
  localparam int SHOWN_ERRORS = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_vec_tvalid = 1'b0;
  logic        s_vec_tready;
  logic [15:0] s_vec_tdata = '0;
  logic [3:0]  s_vec_tuser = '0;
  logic        s_vec_tlast = 1'b0;
  logic [5:0]  use_word = '0;
  logic [15:0] use_vector;
  logic        vector_here;
  logic        vector_next_here;
  logic        head_valid;
  logic [2:0]  head_frame;
  logic        free_now = 1'b0;
  logic        free_valid = 1'b0;
  logic [5:0]  free_word = '0;
  logic        vector_error;

  always #5 clk = ~clk;

  // the mask frees the slot of the word that it uses, so one position feeds both
  vector_buffer u_vector_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .s_vec_tvalid     (s_vec_tvalid),
    .s_vec_tready     (s_vec_tready),
    .s_vec_tdata      (s_vec_tdata),
    .s_vec_tuser      (s_vec_tuser),
    .s_vec_tlast      (s_vec_tlast),
    .use_word         (use_word),
    .use_vector       (use_vector),
    .vector_here      (vector_here),
    .vector_next_here (vector_next_here),
    .head_valid       (head_valid),
    .head_frame       (head_frame),
    .free_now         (free_now),
    .free_now_word    (use_word),
    .free_valid       (free_valid),
    .free_word        (free_word),
    .start            (1'b0),
    .flush_request    (1'b0),
    .vector_error_q   (vector_error)
  );

  // random numbers (xorshift32), one generator for each process
  int unsigned mask_state = 32'h51c7_0e93;
  int unsigned source_state = 32'h0b6e_2d45;

  function automatic int random_below(ref int unsigned state, input int limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % limit);
  endfunction

  // vectors of every frame, and what each slot holds: the index of its vector, or -1 once the mask has freed it
  logic [15:0] vectors [FRAMES * ROWS * WORDS];
  int slot_vector [WORDS];
  longint edge_count = 0;
  int sent = 0;
  int taken = 0;
  int mask_row = 0;
  int mask_freed = 0;
  int waits_on_slot = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("%s", message);
  endtask

  function automatic string vector_name(int index);
    return $sformatf("vector (%0d, %0d) of frame %0d", (index / WORDS) % ROWS, index % WORDS, index / (ROWS * WORDS));
  endfunction

  // vector source: frames in raster order with gaps, each beat held until it is taken
  always @(posedge clk) begin
    if (rst_n && (!s_vec_tvalid || s_vec_tready)) begin
      if (s_vec_tvalid) sent++;
      if (sent < FRAMES * ROWS * WORDS && random_below(source_state, 3) != 0) begin
        s_vec_tvalid <= #1 1'b1;
        s_vec_tdata <= #1 vectors[sent];
        s_vec_tuser <= #1 (sent % (ROWS * WORDS) == 0) ? {3'(sent / (ROWS * WORDS)), 1'b1}
                                                      : 4'(random_below(source_state, 8) << 1);
        s_vec_tlast <= #1 sent % WORDS == WORDS - 1;
      end else begin
        s_vec_tvalid <= #1 1'b0;
        s_vec_tdata <= #1 16'(random_below(source_state, 65536));
        s_vec_tuser <= #1 4'(random_below(source_state, 16));
        s_vec_tlast <= #1 random_below(source_state, 2) == 1;
      end
    end
  end

  // Mask side: the last use of each slot of the current block row comes in a random order, unlike the mask's
  // raster order, and shows the slot's vector. The slot is freed at that edge, and a vector (n, w) may enter the
  // free slot w from the next edge on.
  always @(posedge clk) begin
    int candidates [$];
    int slot;
    if (rst_n && s_vec_tvalid && !s_vec_tready && slot_vector[taken % WORDS] >= 0) waits_on_slot++;
    if (rst_n && s_vec_tvalid && s_vec_tready) begin
      slot = taken % WORDS;
      if (slot_vector[slot] >= 0)
        fail($sformatf("vector_buffer: %s accepted into slot %0d, which still holds %s", vector_name(taken), slot,
                       vector_name(slot_vector[slot])));
      slot_vector[slot] = taken;
      taken++;
    end
    if (rst_n && free_now) begin
      slot_vector[use_word] = -1;
      mask_freed++;
      if (mask_freed % WORDS == 0) mask_row++;
    end
    edge_count++;

    free_valid <= #1 free_now;
    free_word <= #1 use_word;
    candidates = {};
    for (int index = 0; index < WORDS; index++)
      if (slot_vector[index] >= 0 && slot_vector[index] / WORDS == mask_row) candidates.push_back(index);
    if (rst_n && candidates.size() != 0 && random_below(mask_state, 3) == 0) begin
      use_word <= #1 6'(candidates[random_below(mask_state, candidates.size())]);
      free_now <= #1 1'b1;
    end else begin
      use_word <= #1 6'(random_below(mask_state, WORDS));
      free_now <= #1 1'b0;
    end
  end

  always @(negedge clk) begin
    if (rst_n && free_now) begin
      if (!vector_here || use_vector !== vectors[slot_vector[use_word]])
        fail($sformatf("vector_buffer: slot %0d shows vector_here %b and %04h, expected %s, %04h", use_word,
                       vector_here, use_vector, vector_name(slot_vector[use_word]), vectors[slot_vector[use_word]]));
    end
  end

  initial begin
    for (int index = 0; index < FRAMES * ROWS * WORDS; index++) vectors[index] = 16'(random_below(source_state, 65536));
    foreach (slot_vector[slot]) slot_vector[slot] = -1;
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    while (mask_freed < FRAMES * ROWS * WORDS && edge_count < CYCLE_LIMIT) @(posedge clk);
    repeat (5) @(posedge clk);
    $display("vector_buffer: %0d vectors taken, %0d freed, %0d cycles in which a vector waited for its slot", taken,
             mask_freed, waits_on_slot);
    if (mask_freed != FRAMES * ROWS * WORDS) fail($sformatf("vector_buffer: only %0d slots freed", mask_freed));
    if (vector_error) fail("vector_buffer: a framing error on a well-framed stream");
    if (waits_on_slot == 0) fail("vector_buffer: no vector ever waited for its slot");
    if (errors != 0) $fatal(1, "vector_buffer: %0d checks failed", errors);
    $display("UNIT PASS");
    $finish;
  end

endmodule
