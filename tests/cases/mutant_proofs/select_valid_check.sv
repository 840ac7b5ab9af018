module select_valid_check (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         swap,
  input logic         front,
  input logic         fetch_next,
  input logic [255:0] pair_words,
  input logic         m_map_tready
);

  logic        trigger;
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  count;
  logic        gold_select_valid;
  logic        gate_select_valid;
  logic [66:0] gold_entry [8];
  logic [66:0] gate_entry [8];
  logic [7:0]  gold_latch;
  logic [7:0]  gate_latch;
  logic        started = 1'b0;
  logic        edge_in_reset = 1'b0;

  select_valid_miter u_miter (
    .in_clk          (clk),
    .in_rst_n        (rst_n),
    .in_scan_en      (scan_en),
    .in_swap         (swap),
    .in_front        (front),
    .in_fetch_next   (fetch_next),
    .in_pair_words   (pair_words),
    .in_m_map_tready (m_map_tready),
    .gold_read_pointer_q (read_pointer),
    .gold_write_pointer_q (write_pointer),
    .gold_count_q    (count),
    .\gold.select_valid_q (gold_select_valid),
    .\gate.select_valid_q (gate_select_valid),
    .\gold.gen_entry[0].stored_q (gold_entry[0]),
    .\gold.gen_entry[1].stored_q (gold_entry[1]),
    .\gold.gen_entry[2].stored_q (gold_entry[2]),
    .\gold.gen_entry[3].stored_q (gold_entry[3]),
    .\gold.gen_entry[4].stored_q (gold_entry[4]),
    .\gold.gen_entry[5].stored_q (gold_entry[5]),
    .\gold.gen_entry[6].stored_q (gold_entry[6]),
    .\gold.gen_entry[7].stored_q (gold_entry[7]),
    .\gate.gen_entry[0].stored_q (gate_entry[0]),
    .\gate.gen_entry[1].stored_q (gate_entry[1]),
    .\gate.gen_entry[2].stored_q (gate_entry[2]),
    .\gate.gen_entry[3].stored_q (gate_entry[3]),
    .\gate.gen_entry[4].stored_q (gate_entry[4]),
    .\gate.gen_entry[5].stored_q (gate_entry[5]),
    .\gate.gen_entry[6].stored_q (gate_entry[6]),
    .\gate.gen_entry[7].stored_q (gate_entry[7]),
    .\gold.gen_entry[0].u_cg_fifo.enable_latched (gold_latch[0]),
    .\gold.gen_entry[1].u_cg_fifo.enable_latched (gold_latch[1]),
    .\gold.gen_entry[2].u_cg_fifo.enable_latched (gold_latch[2]),
    .\gold.gen_entry[3].u_cg_fifo.enable_latched (gold_latch[3]),
    .\gold.gen_entry[4].u_cg_fifo.enable_latched (gold_latch[4]),
    .\gold.gen_entry[5].u_cg_fifo.enable_latched (gold_latch[5]),
    .\gold.gen_entry[6].u_cg_fifo.enable_latched (gold_latch[6]),
    .\gold.gen_entry[7].u_cg_fifo.enable_latched (gold_latch[7]),
    .\gate.gen_entry[0].u_cg_fifo.enable_latched (gate_latch[0]),
    .\gate.gen_entry[1].u_cg_fifo.enable_latched (gate_latch[1]),
    .\gate.gen_entry[2].u_cg_fifo.enable_latched (gate_latch[2]),
    .\gate.gen_entry[3].u_cg_fifo.enable_latched (gate_latch[3]),
    .\gate.gen_entry[4].u_cg_fifo.enable_latched (gate_latch[4]),
    .\gate.gen_entry[5].u_cg_fifo.enable_latched (gate_latch[5]),
    .\gate.gen_entry[6].u_cg_fifo.enable_latched (gate_latch[6]),
    .\gate.gen_entry[7].u_cg_fifo.enable_latched (gate_latch[7]),
    .trigger         (trigger)
  );

  // clk toggles at every step, the run starts in a reset, and a reset holds over at least one rising edge of clk
  always @($global_clock) begin
    started <= 1'b1;
    edge_in_reset <= !rst_n && (edge_in_reset || (clk && !$past(clk) && !$past(rst_n)));
    if (!started) assume (!rst_n);
    if (started) begin
      assume (clk != $past(clk));
      assume (!scan_en);
      if (rst_n && !$past(rst_n)) assume (edge_in_reset);
    end
  end

  // ports and the registers that the mutant leaves alone
  always_comb begin
    assert (!trigger);
  end

  // The copies may differ in the flag only before the first clk edge of a reset, in the entry latches only while
  // clk is high or in a reset, and in the fifo entries only where they hold no word. Without these the induction
  // would start from states that no run reaches.
  always_comb begin
    logic [2:0] occupied;
    logic [2:0] offset;

    occupied = write_pointer - read_pointer;
    assert (occupied == count[2:0]);
    if (rst_n || edge_in_reset) assert (gold_select_valid == gate_select_valid);
    for (int entry = 0; entry < 8; entry++) begin
      offset = 3'(entry) - read_pointer;
      if ({1'b0, offset} < count) assert (gold_entry[entry] == gate_entry[entry]);
      if (rst_n && !clk) assert (gold_latch[entry] == gate_latch[entry]);
    end
  end

endmodule
