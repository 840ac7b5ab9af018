`timescale 1ns/1ps

module bank_pair_reset_tb;

  localparam int RESET_CYCLES = 4;
  localparam bit BUFFER_A = 1'b0;
  localparam bit BUFFER_B = 1'b1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        front = 1'b0;
  logic        fetch_enable = 1'b0;
  logic        fetch_read = 1'b0;
  logic [9:0]  fetch_address = '0;
  logic        write_enable = 1'b0;
  logic [9:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic        read_buffer = 1'b0;
  logic [9:0]  read_address = '0;
  logic [63:0] word;

  always #5 clk = ~clk;

  // both buffers hold a map, so that the pair shows its capture registers
  bank_pair u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .front         (front),
    .empty_a       (1'b0),
    .empty_b       (1'b0),
    .fetch_enable  (fetch_enable),
    .fetch_read    (fetch_read),
    .fetch_address (fetch_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .word          (word)
  );

  int errors = 0;
  int cases = 0;

  // inputs change 1 ns after the edge
  task automatic next_edge();
    @(posedge clk);
    #1;
    fetch_enable = 1'b0;
    fetch_read = 1'b0;
    write_enable = 1'b0;
    read_enable = 1'b0;
  endtask

  // the packer writes the back buffer, so buffer A is written while B is the front
  task automatic write_word(input bit buffer, input logic [9:0] address, input logic [63:0] data);
    front = ~buffer;
    write_enable = 1'b1;
    write_address = address;
    write_data = data;
    next_edge();
  endtask

  // a fetch of the front buffer, or a readout read of either, with or without a macro read
  task automatic access(input bit buffer, input bit by_fetch, input bit reads, input logic [9:0] address);
    if (by_fetch) begin
      front = buffer;
      fetch_enable = 1'b1;
      fetch_read = reads;
      fetch_address = address;
    end else begin
      read_enable = 1'b1;
      read_buffer = buffer;
      read_address = address;
    end
    next_edge();
  endtask

  // the word of an access leaves the pair two edges after its read
  task automatic expect_word(input logic [63:0] expected, input string what);
    next_edge();
    if (word !== expected) begin
      errors++;
      $error("bank_pair: %s: word %016h, expected %016h", what, word, expected);
    end
  endtask

  // A read at an edge is captured at the next one, under a clock gate whose enable the synchronized reset clears.
  // A core reset in between stops that capture, so the register keeps the word that it held before.
  task automatic reset_before_capture(input bit buffer, input bit by_fetch, input bit in_low_phase);
    string what;
    logic [63:0] held;
    logic [63:0] cut;
    what = $sformatf("buffer %s, %s, reset in the %s phase", buffer ? "B" : "A", by_fetch ? "fetch" : "readout read",
                     in_low_phase ? "low" : "high");
    held = {$urandom, $urandom};
    cut = ~held;
    write_word(buffer, 10'd100, held);
    write_word(buffer, 10'd200, cut);

    access(buffer, by_fetch, 1'b1, 10'd100);
    expect_word(held, {what, ", before the reset"});

    access(buffer, by_fetch, 1'b1, 10'd200);
    if (in_low_phase) @(negedge clk);
    #1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    next_edge();

    // a fetch without a read moves the select to the buffer and shows its capture register
    access(buffer, 1'b1, 1'b0, 10'd200);
    expect_word(held, {what, ", after the reset"});
    cases++;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    next_edge();
    for (int phase = 0; phase < 2; phase++) begin
      for (int kind = 0; kind < 2; kind++) begin
        reset_before_capture(BUFFER_A, kind == 0, phase == 1);
        reset_before_capture(BUFFER_B, kind == 0, phase == 1);
      end
    end
    $display("bank_pair: %0d reset cases, %0d failed", cases, errors);
    if (errors != 0) $fatal(1, "bank_pair: %0d checks failed", errors);
    $display("UNIT PASS");
    $finish;
  end

endmodule
