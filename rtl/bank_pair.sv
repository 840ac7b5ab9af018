module bank_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        front,
  input  logic        empty_a,
  input  logic        empty_b,

  input  logic        fetch_enable,
  input  logic        fetch_read,
  input  logic [9:0]  fetch_address,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic        read_buffer,
  input  logic [9:0]  read_address,

  output logic [63:0] word
);

  logic        fetch_a;
  logic        fetch_b;
  logic        write_a;
  logic        write_b;
  logic        read_a;
  logic        read_b;
  logic        enable_a;
  logic        enable_b;
  logic [9:0]  address_a;
  logic [9:0]  address_b;
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;
  logic        captured_a_q;
  logic        captured_b_q;
  logic        source_b;
  logic        source_b_q;
  logic        select_b_q;
  logic        capture_clk_a;
  logic        capture_clk_b;
  logic [63:0] capture_a_q;
  logic [63:0] capture_b_q;
  logic        empty_selected;

  // access mux: the fetch reads the front, the packer writes the back, the readout reads its own buffer
  // the fetch skips a word that it holds already, a word outside the map and an empty buffer
  assign fetch_a = fetch_enable & fetch_read & ~front & ~empty_a;
  assign fetch_b = fetch_enable & fetch_read & front & ~empty_b;
  assign write_a = write_enable & front;
  assign write_b = write_enable & ~front;
  assign read_a = read_enable & ~read_buffer;
  assign read_b = read_enable & read_buffer;

  assign enable_a = fetch_a | write_a | read_a;
  assign enable_b = fetch_b | write_b | read_b;
  assign address_a = write_a ? write_address : (fetch_a ? fetch_address : read_address);
  assign address_b = write_b ? write_address : (fetch_b ? fetch_address : read_address);

  map_sram u_bank_a (
    .clk          (clk),
    .enable       (enable_a),
    .write_enable (write_a),
    .address      (address_a),
    .write_data   (write_data),
    .read_data    (read_data_a)
  );

  map_sram u_bank_b (
    .clk          (clk),
    .enable       (enable_b),
    .write_enable (write_b),
    .address      (address_b),
    .write_data   (write_data),
    .read_data    (read_data_b)
  );

  // capture beside the pins in the cycle of the read
  // the select follows every fetch, read or not, since a skipped read leaves its word in the capture register
  assign source_b = fetch_enable ? front : read_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_a_q <= 1'b0;
      captured_b_q <= 1'b0;
      source_b_q <= 1'b0;
      select_b_q <= 1'b0;
    end else begin
      captured_a_q <= fetch_a | read_a;
      captured_b_q <= fetch_b | read_b;
      if (fetch_enable || read_enable) begin
        source_b_q <= source_b;
      end
      select_b_q <= source_b_q;
    end
  end

  clock_gate u_cg_capture_a (
    .clk         (clk),
    .enable      (captured_a_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk_a)
  );

  clock_gate u_cg_capture_b (
    .clk         (clk),
    .enable      (captured_b_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk_b)
  );

  always_ff @(posedge capture_clk_a) begin
    capture_a_q <= read_data_a;
  end

  always_ff @(posedge capture_clk_b) begin
    capture_b_q <= read_data_b;
  end

  // a/b select, zeros for an empty buffer
  assign empty_selected = select_b_q ? empty_b : empty_a;
  assign word = (select_b_q ? capture_b_q : capture_a_q) & {64{~empty_selected}};

`ifndef SYNTHESIS
  // The access checks stay off until the first reset, because a run that starts from a random state
  // can hold a fetch, a write and a read at once until a reset clears them.
  bit reset_seen = 1'b0;

  initial begin
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  // one access a macro a cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0({fetch_a, write_a, read_a}))
    else $error("bank_pair: two accesses on macro a");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0({fetch_b, write_b, read_b}))
    else $error("bank_pair: two accesses on macro b");
`endif

endmodule
