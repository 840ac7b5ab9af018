`timescale 1ns/1ps

module sync_cell_tb;

  localparam int CYCLES = 20000;
  localparam int SHOWN_ERRORS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic d = 1'b0;
  logic q;

  always #5 clk = ~clk;

  sync_cell u_sync_cell (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  // random numbers (xorshift32)
  int unsigned random_state = 32'h3a95_e217;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // model: a reset clears both stages, and the output then takes the input of two edges before
  bit stage [2];
  int edges_since_reset = 0;
  int errors = 0;
  int resets = 0;
  int resets_with_input_high = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("%s", message);
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage[0] = 1'b0;
      stage[1] = 1'b0;
      edges_since_reset = 0;
    end else begin
      stage[1] = stage[0];
      stage[0] = d;
      if (edges_since_reset < 1000) edges_since_reset++;
    end
  end

  always @(negedge clk) begin
    if (q !== stage[1])
      fail($sformatf("sync_cell: q %b with rst_n %b, %0d edges after the reset, expected %b", q, rst_n,
                     edges_since_reset, stage[1]));
  end

  // the input changes after the edge, and a reset may start and end anywhere in a cycle
  task automatic next_cycle();
    @(posedge clk);
    #1;
    if (random_below(4) == 0) d = ~d;
    if (random_below(200) == 0) begin
      #(random_below(8));
      rst_n = 1'b0;
      resets++;
      if (d) resets_with_input_high++;
      if (random_below(2) == 0) d = 1'b1;
      repeat (1 + random_below(4)) @(posedge clk);
      #(1 + random_below(8));
      rst_n = 1'b1;
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    #3;
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) next_cycle();
    $display("sync_cell: %0d cycles, %0d resets, %0d of them with the input high", CYCLES, resets,
             resets_with_input_high);
    if (resets_with_input_high < 5) fail("sync_cell: too few resets with the input high");
    if (errors != 0) $fatal(1, "sync_cell: %0d checks failed", errors);
    $display("UNIT PASS");
    $finish;
  end

endmodule
