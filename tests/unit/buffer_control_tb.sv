`timescale 1ns/1ps

module buffer_control_tb;

  localparam int CYCLES = 20000;
  localparam int SHOWN_ERRORS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic beat_last = 1'b0;
  logic abort = 1'b0;
  logic swap = 1'b0;
  logic front;
  logic empty_a;
  logic empty_b;
  logic update_active;

  always #5 clk = ~clk;

  buffer_control u_buffer_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .beat_last       (beat_last),
    .abort           (abort),
    .swap            (swap),
    .front_q         (front),
    .empty_a_q       (empty_a),
    .empty_b_q       (empty_b),
    .update_active_q (update_active)
  );

  // random numbers (xorshift32)
  int unsigned random_state = 32'h6c1d_40b3;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // model: the front buffer, and which buffer holds a map
  bit front_model;
  bit full [2];
  bit known = 1'b0;
  int errors = 0;
  int swaps = 0;
  int swaps_since_reset = 0;
  int first_swaps = 0;
  int resets = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("%s", message);
  endtask

  // a core reset empties both buffers, and a swap makes the back buffer, which the update wrote, the full front
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full[0] = 1'b0;
      full[1] = 1'b0;
      swaps_since_reset = 0;
      known = 1'b0;
    end else if (swap) begin
      front_model = ~front_model;
      full[front_model] = 1'b1;
      swaps++;
      swaps_since_reset++;
      if (swaps_since_reset == 1) first_swaps++;
    end
  end

  // the front buffer's name after a reset is the design's choice, and every later swap must toggle it
  always @(negedge clk) begin
    if (!rst_n) begin
      if (!empty_a || !empty_b)
        fail($sformatf("buffer_control: in reset empty_a %b empty_b %b, both buffers must be empty", empty_a, empty_b));
    end else begin
      if (!known) begin
        front_model = front;
        known = 1'b1;
      end
      if (front !== front_model)
        fail($sformatf("buffer_control: front %b after %0d swaps since reset, expected %b", front, swaps_since_reset,
                       front_model));
      if (empty_a !== !full[0] || empty_b !== !full[1])
        fail($sformatf("buffer_control: empty_a %b empty_b %b after %0d swaps since reset, expected %b %b", empty_a,
                       empty_b, swaps_since_reset, !full[0], !full[1]));
    end
  end

  // stimulus of the next cycle
  task automatic next_cycle();
    @(posedge clk);
    #1;
    start = random_below(30) == 0;
    beat_last = random_below(30) == 0;
    abort = random_below(40) == 0;
    swap = random_below(12) == 0;
    if (random_below(1500) == 0) begin
      rst_n = 1'b0;
      resets++;
      repeat (1 + random_below(4)) @(posedge clk);
      #2;
      rst_n = 1'b1;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) next_cycle();
    $display("buffer_control: %0d cycles, %0d swaps, %0d first swaps after a reset, %0d resets", CYCLES, swaps,
             first_swaps, resets);
    if (first_swaps < 3 || resets < 3) fail("buffer_control: too few resets or first swaps");
    if (errors != 0) $fatal(1, "buffer_control: %0d checks failed", errors);
    $display("UNIT PASS");
    $finish;
  end

endmodule
