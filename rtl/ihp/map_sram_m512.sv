// Map bank of the memory derivative: the bank's 1,000 words in two 512x64
// macros. Address bit 9 selects the macro: the lower one holds words 0 to 511
// at their own addresses, the upper one words 512 to 999 at address - 512.
// Only the addressed macro is enabled; the other sees its enable, write
// enable and read enable low, the state in which its clock pin costs nothing
// by its Liberty. The read data comes from the macro that the last read
// addressed: the select is registered with the read, so a write to either
// macro, or a cycle without an access, leaves the read data of the last read
// on the output, as the single 1024x64 macro of the release layouts does.
module map_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        select_upper;
  logic        read;
  logic        enable_lower;
  logic        enable_upper;
  logic        write_lower;
  logic        write_upper;
  logic        read_lower;
  logic        read_upper;
  logic        read_upper_q;
  logic [63:0] read_data_lower;
  logic [63:0] read_data_upper;

  assign select_upper = address[9];
  assign read = enable & ~write_enable;

  assign enable_lower = enable & ~select_upper;
  assign enable_upper = enable & select_upper;
  assign write_lower = enable_lower & write_enable;
  assign write_upper = enable_upper & write_enable;
  assign read_lower = enable_lower & ~write_enable;
  assign read_upper = enable_upper & ~write_enable;

  // the macro of the last read, taken at the read's edge; its data arrives
  // in the cycle after, when the capture register downstream takes it
  always_ff @(posedge clk) begin
    if (read) begin
      read_upper_q <= select_upper;
    end
  end

  assign read_data = read_upper_q ? read_data_upper : read_data_lower;

  // bist port idle, bit mask open, delay setting as the datasheet recommends
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro_lower (
    .A_CLK       (clk),
    .A_MEN       (enable_lower),
    .A_WEN       (write_lower),
    .A_REN       (read_lower),
    .A_ADDR      (address[8:0]),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data_lower),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro_upper (
    .A_CLK       (clk),
    .A_MEN       (enable_upper),
    .A_WEN       (write_upper),
    .A_REN       (read_upper),
    .A_ADDR      (address[8:0]),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data_upper),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
