module map_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // two macros side by side make the 64-bit word, and two such rows the 1,024 words
  logic [31:0] macro_data [2][2];
  logic        upper_read;

  for (genvar depth = 0; depth < 2; depth++) begin : gen_depth
    logic select_n;

    assign select_n = ~(enable & (address[9] == depth[0]));

    for (genvar width = 0; width < 2; width++) begin : gen_width
      // port 1 is the read-only port, which the map does not use
      sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (select_n),
        .web0   (~write_enable),
        .wmask0 (4'b1111),
        .addr0  (address[8:0]),
        .din0   (write_data[32*width +: 32]),
        .dout0  (macro_data[depth][width]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
      );
    end
  end

  // read data comes from the half that the previous edge addressed
  always_ff @(posedge clk) begin
    if (enable) begin
      upper_read <= address[9];
    end
  end

  assign read_data = upper_read ? {macro_data[1][1], macro_data[1][0]}
                                : {macro_data[0][1], macro_data[0][0]};

endmodule
