module warp_address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_enable,

  input  logic [6:0]  row,
  input  logic [5:0]  word,
  input  logic [15:0] vector,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        start,
  input  logic        read_valid,
  input  logic [1:0]  read_bank,

  output logic        fetch_valid_q,
  output logic [39:0] fetch_address_q,
  output logic [3:0]  fetch_read_q,
  output logic        busy,
  output logic        window_load,
  output logic        shift_valid_q,
  output logic        shift_first_q,
  output logic        shift_last_q,
  output logic        shift_row_swap_q,
  output logic        shift_column_swap_q,
  output logic [1:0]  shift_offset_q,
  output logic [2:0]  shift_frac_x_q,
  output logic [2:0]  shift_frac_y_q,
  output logic [1:0]  shift_row_out_q,
  output logic [1:0]  shift_word_out_q
);

  localparam int CONTROL_BITS = 16;

  logic signed [4:0]  step_x;
  logic signed [4:0]  step_y;
  logic signed [8:0]  point_x;
  logic signed [7:0]  point_y;
  logic signed [6:0]  start_word_q;
  logic signed [7:0]  top_row_q;
  logic [1:0]         offset_q;
  logic [2:0]         frac_x_q;
  logic [2:0]         frac_y_q;
  logic               word0_out;
  logic               word1_out;
  logic               row0_out;
  logic               row1_out;
  logic               even_word_out;
  logic               odd_word_out;
  logic               even_row_out;
  logic               odd_row_out;
  logic [4:0]         even_word_half;
  logic [4:0]         odd_word_half;
  logic [5:0]         even_row_half;
  logic [5:0]         odd_row_half;
  logic [4:0]         word_half [2];
  logic [5:0]         row_half [2];
  logic [39:0]        fetch_address;
  logic [CONTROL_BITS-1:0] control;
  logic [CONTROL_BITS-1:0] control1_q;
  logic [CONTROL_BITS-1:0] control2_q;
  logic [CONTROL_BITS-1:0] control3_q;
  logic [CONTROL_BITS-1:0] control4_q;
  logic               valid2_q;
  logic               valid3_q;
  logic               pipe_clk;
  logic [3:0]         bank_outside;
  logic [3:0]         readout_hit;
  logic [3:0]         bank_kept;
  logic [3:0]         read_needed;
  logic [3:0]         last_valid_q;
  logic [9:0]         last_address_q [4];

  // data registers run only around a beat
  clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // source point of the next position, computed a cycle before its beat is taken
  assign step_x = vector[7:3];
  assign step_y = vector[15:11];
  assign point_x = $signed({1'b0, word, 2'b00}) + 9'(step_x);
  assign point_y = $signed({1'b0, row}) + 8'(step_y);

  always_ff @(posedge pipe_clk) begin
    start_word_q <= point_x[8:2];
    offset_q <= point_x[1:0];
    frac_x_q <= vector[2:0];
    top_row_q <= point_y;
    frac_y_q <= vector[10:8];
  end

  // window rows and words outside the map
  assign word0_out = (start_word_q < 0) | (start_word_q > 39);
  assign word1_out = (start_word_q < -1) | (start_word_q > 38);
  assign row0_out = (top_row_q < 0) | (top_row_q > 99);
  assign row1_out = (top_row_q < -1) | (top_row_q > 98);

  // each bank holds the window row and word of its own parity
  assign even_word_out = start_word_q[0] ? word1_out : word0_out;
  assign odd_word_out = start_word_q[0] ? word0_out : word1_out;
  assign even_row_out = top_row_q[0] ? row1_out : row0_out;
  assign odd_row_out = top_row_q[0] ? row0_out : row1_out;

  assign odd_word_half = start_word_q[5:1];
  assign even_word_half = start_word_q[5:1] + {4'd0, start_word_q[0]};
  assign odd_row_half = top_row_q[6:1];
  assign even_row_half = top_row_q[6:1] + {5'd0, top_row_q[0]};

  // outside rows and words are read at the map's first address, then zeroed at the shifter
  assign word_half[0] = even_word_out ? 5'd0 : even_word_half;
  assign word_half[1] = odd_word_out ? 5'd0 : odd_word_half;
  assign row_half[0] = even_row_out ? 6'd0 : even_row_half;
  assign row_half[1] = odd_row_out ? 6'd0 : odd_row_half;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_address
    assign fetch_address[10*bank +: 10] = 10'(row_half[bank / 2]) * 10'd20 + 10'(word_half[bank % 2]);
  end

  assign control = {
    beat_last,
    beat_first,
    {word1_out, word0_out},
    {row1_out, row0_out},
    frac_y_q,
    frac_x_q,
    offset_q,
    start_word_q[0],
    top_row_q[0]
  };

  // reads that the window needs
  // A bank whose capture register still holds the word at its address is not read again. A readout read of the
  // bank overwrites that register, and the front buffer may have been written before an update starts, so both
  // forget the word. The decision is made in the beat's cycle 0, against a readout read in that same cycle.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_read
    logic row_outside;
    logic word_outside;
    logic same_address;

    assign row_outside = bank / 2 == 1 ? odd_row_out : even_row_out;
    assign word_outside = bank % 2 == 1 ? odd_word_out : even_word_out;
    assign bank_outside[bank] = row_outside | word_outside;
    assign readout_hit[bank] = read_valid & (read_bank == 2'(bank));
    assign same_address = last_address_q[bank] == fetch_address[10*bank +: 10];
    assign bank_kept[bank] = last_valid_q[bank] & ~readout_hit[bank] & same_address;
    assign read_needed[bank] = ~bank_outside[bank] & ~bank_kept[bank];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_valid_q[bank] <= 1'b0;
      end else if (start) begin
        last_valid_q[bank] <= 1'b0;
      end else if (beat_valid && read_needed[bank]) begin
        last_valid_q[bank] <= 1'b1;
      end else if (readout_hit[bank]) begin
        last_valid_q[bank] <= 1'b0;
      end
    end

    always_ff @(posedge pipe_clk) begin
      if (beat_valid && read_needed[bank]) begin
        last_address_q[bank] <= fetch_address[10*bank +: 10];
      end
    end
  end

  // fetch, cycle 1
  always_ff @(posedge pipe_clk) begin
    fetch_address_q <= fetch_address;
    fetch_read_q <= read_needed;
  end

  // controls travel beside the data to the shifter, cycles 1 to 4
  always_ff @(posedge pipe_clk) begin
    control1_q <= control;
    control2_q <= control1_q;
    control3_q <= control2_q;
    control4_q <= control3_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      shift_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= beat_valid;
      valid2_q <= fetch_valid_q;
      valid3_q <= valid2_q;
      shift_valid_q <= valid3_q;
    end
  end

  assign window_load = valid3_q;
  assign busy = fetch_valid_q | valid2_q | valid3_q | shift_valid_q;

  assign shift_row_swap_q = control4_q[0];
  assign shift_column_swap_q = control4_q[1];
  assign shift_offset_q = control4_q[3:2];
  assign shift_frac_x_q = control4_q[6:4];
  assign shift_frac_y_q = control4_q[9:7];
  assign shift_row_out_q = control4_q[11:10];
  assign shift_word_out_q = control4_q[13:12];
  assign shift_first_q = control4_q[14];
  assign shift_last_q = control4_q[15];

`ifndef SYNTHESIS
  // a fetch never reads a word outside the map, whose read would cost power for a word that the shifter zeroes
  always @(posedge clk) begin
    if (rst_n && beat_valid) begin
      for (int bank = 0; bank < 4; bank++) begin
        int row;
        int column;

        row = int'(top_row_q) + ((int'(top_row_q) & 1) == bank / 2 ? 0 : 1);
        column = int'(start_word_q) + ((int'(start_word_q) & 1) == bank % 2 ? 0 : 1);
        if (read_needed[bank] && (row < 0 || row > 99 || column < 0 || column > 39))
          $error("warp_address: bank %0d reads row %0d word %0d, outside the map", bank, row, column);
      end
    end
  end
`endif

endmodule
