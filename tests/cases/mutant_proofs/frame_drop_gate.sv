// The data registers' clock gate runs as the free clock here. Both copies share it, and the mutated register and
// everything that it reaches stay on the free clock.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
