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

  logic trigger;
  logic started = 1'b0;
  logic edge_in_reset = 1'b0;

  select_valid_miter u_miter (
    .in_clk          (clk),
    .in_rst_n        (rst_n),
    .in_scan_en      (scan_en),
    .in_swap         (swap),
    .in_front        (front),
    .in_fetch_next   (fetch_next),
    .in_pair_words   (pair_words),
    .in_m_map_tready (m_map_tready),
    .trigger         (trigger)
  );

  // clk toggles at every step, and a reset holds over at least one rising edge of clk after it is asserted
  always @($global_clock) begin
    started <= 1'b1;
    edge_in_reset <= !rst_n && (edge_in_reset || (clk && !$past(clk) && !$past(rst_n)));
    if (started) begin
      assume (clk != $past(clk));
      assume (!scan_en);
      if (rst_n && !$past(rst_n)) assume (edge_in_reset);
    end
  end

  always_comb begin
    assert (!trigger);
  end

endmodule

// the integrated clock gate, a latch open while clk is low
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
