module window_shifter #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [255:0]          pair_words,
  input  logic                  window_load,

  input  logic                  shift_valid,
  input  logic                  shift_first,
  input  logic                  shift_last,
  input  logic                  row_swap,
  input  logic                  column_swap,
  input  logic [1:0]            offset,
  input  logic [2:0]            frac_x,
  input  logic [2:0]            frac_y,
  input  logic [1:0]            row_out,
  input  logic [1:0]            word_out,
  input  logic [47:0]           mask_beat,
  input  logic [23:0]           mask_beat_late,

  input  logic [LANES-1:0]      lane_clk,
  output logic [LANES*64-1:0]   lane_neighbours,
  output logic [LANES*3-1:0]    lane_frac_x,
  output logic [LANES*3-1:0]    lane_frac_y,
  output logic [LANES*12-1:0]   lane_mask_element,

  output logic                  lane_load,
  output logic                  lane_valid_q,
  output logic                  lane_phase_q,
  output logic                  lane_first_q,
  output logic                  lane_last_q
);

  logic         window_clk;
  logic [255:0] window_q;
  logic         phase;
  logic         second_q;
  logic         held_first_q;
  logic         held_last_q;
  logic         held_row_swap_q;
  logic         held_column_swap_q;
  logic [1:0]   held_offset_q;
  logic [2:0]   held_frac_x_q;
  logic [2:0]   held_frac_y_q;
  logic [1:0]   held_row_out_q;
  logic [1:0]   held_word_out_q;
  logic         use_row_swap;
  logic         use_column_swap;
  logic [1:0]   use_offset;
  logic [2:0]   use_frac_x;
  logic [2:0]   use_frac_y;
  logic [1:0]   use_row_out;
  logic [1:0]   use_word_out;
  logic [127:0] window_row [2];

  // window register, cycle 3 to 4
  clock_gate u_cg_window (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_q <= pair_words;
  end

  // with two lanes the window and its controls serve a second cycle for elements 2 and 3
  if (LANES == 2) begin : gen_second
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_q <= 1'b0;
      end else begin
        second_q <= shift_valid;
      end
    end
  end else begin : gen_single
    assign second_q = 1'b0;
  end

  always_ff @(posedge clk) begin
    held_first_q <= shift_first;
    held_last_q <= shift_last;
    held_row_swap_q <= row_swap;
    held_column_swap_q <= column_swap;
    held_offset_q <= offset;
    held_frac_x_q <= frac_x;
    held_frac_y_q <= frac_y;
    held_row_out_q <= row_out;
    held_word_out_q <= word_out;
  end

  assign phase = second_q;
  assign use_row_swap = phase ? held_row_swap_q : row_swap;
  assign use_column_swap = phase ? held_column_swap_q : column_swap;
  assign use_offset = phase ? held_offset_q : offset;
  assign use_frac_x = phase ? held_frac_x_q : frac_x;
  assign use_frac_y = phase ? held_frac_y_q : frac_y;
  assign use_row_out = phase ? held_row_out_q : row_out;
  assign use_word_out = phase ? held_word_out_q : word_out;

  // 2 x 8 window in map order, outside rows and words zeroed
  for (genvar row = 0; row < 2; row++) begin : gen_row
    for (genvar half = 0; half < 2; half++) begin : gen_word
      logic [1:0] bank;
      logic       outside;

      assign bank = {1'(row) ^ use_row_swap, 1'(half) ^ use_column_swap};
      assign outside = use_row_out[row] | use_word_out[half];
      assign window_row[row][64*half +: 64] = window_q[64*bank +: 64] & {64{~outside}};
    end
  end

  // lane input registers, on the lanes' gated clocks
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [2:0]  column;
    logic [11:0] element;

    if (LANES == 2) begin : gen_pair
      assign column = {1'b0, use_offset} + {phase, 1'b0} + 3'(lane);
      assign element = phase ? mask_beat_late[12*lane +: 12] : mask_beat[12*lane +: 12];
    end else begin : gen_quad
      assign column = {1'b0, use_offset} + 3'(lane);
      assign element = mask_beat[12*lane +: 12];
    end

    logic [63:0] neighbours_q;
    logic [2:0]  frac_x_q;
    logic [2:0]  frac_y_q;
    logic [11:0] mask_element_q;

    always_ff @(posedge lane_clk[lane]) begin
      neighbours_q <= {window_row[1][16*column +: 32], window_row[0][16*column +: 32]};
      frac_x_q <= use_frac_x;
      frac_y_q <= use_frac_y;
      mask_element_q <= element;
    end

    assign lane_neighbours[64*lane +: 64] = neighbours_q;
    assign lane_frac_x[3*lane +: 3] = frac_x_q;
    assign lane_frac_y[3*lane +: 3] = frac_y_q;
    assign lane_mask_element[12*lane +: 12] = mask_element_q;
  end

  // lane valids
  assign lane_load = shift_valid | second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_load;
    end
  end

  always_ff @(posedge clk) begin
    lane_phase_q <= phase;
    lane_first_q <= phase ? held_first_q : shift_first;
    lane_last_q <= phase ? held_last_q : shift_last;
  end

endmodule
