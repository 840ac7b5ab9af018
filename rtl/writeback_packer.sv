module writeback_packer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [LANES*16-1:0] fused,
  input  logic                lane_valid,
  input  logic                lane_phase,
  input  logic                lane_first,
  input  logic                lane_last,
  output logic                lanes_busy,

  output logic                write_valid_q,
  output logic                write_last_q,
  output logic [1:0]          write_bank_q,
  output logic [9:0]          write_address_q,
  output logic [63:0]         write_data_q
);

  localparam logic [5:0] LAST_WORD = 6'd39;

  logic [3:0] valid_q;
  logic [3:0] phase_q;
  logic [3:0] first_q;
  logic [3:0] last_q;
  logic       fused_valid;
  logic       fused_phase;
  logic       fused_first;
  logic       fused_last;
  logic       word_done;
  logic [6:0] row_q;
  logic [5:0] word_q;
  logic [6:0] row;
  logic [5:0] word;
  logic       pipe_enable;
  logic       pipe_clk;

  // lane stages 1 to 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], lane_valid};
    end
  end

  // data registers run while an element is in the lanes or at the write
  assign pipe_enable = lanes_busy | valid_q[3];

  clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    phase_q <= {phase_q[2:0], lane_phase};
    first_q <= {first_q[2:0], lane_first};
    last_q <= {last_q[2:0], lane_last};
  end

  // the lanes' clock runs while any of their stages holds a valid element
  assign lanes_busy = lane_valid | valid_q[0] | valid_q[1] | valid_q[2];

  assign fused_valid = valid_q[3];
  assign fused_phase = phase_q[3];
  assign fused_first = first_q[3];
  assign fused_last = last_q[3];

  // words are written in raster order, counted from the first word of each update
  assign word_done = fused_valid & (LANES == 4 || fused_phase);

  if (LANES == 2) begin : gen_pair
    always_ff @(posedge pipe_clk) begin
      if (fused_valid && !fused_phase) begin
        write_data_q[31:0] <= fused;
      end
      write_data_q[63:32] <= fused;
    end
  end else begin : gen_quad
    always_ff @(posedge pipe_clk) begin
      write_data_q <= fused;
    end
  end

  assign row = fused_first ? 7'd0 : row_q;
  assign word = fused_first ? 6'd0 : word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_last_q <= 1'b0;
      row_q <= '0;
      word_q <= '0;
    end else begin
      write_valid_q <= word_done;
      write_last_q <= word_done & fused_last;
      if (word_done) begin
        if (word == LAST_WORD) begin
          row_q <= row + 7'd1;
          word_q <= '0;
        end else begin
          row_q <= row;
          word_q <= word + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    write_bank_q <= {row[0], word[0]};
    write_address_q <= 10'(row[6:1]) * 10'd20 + 10'(word[5:1]);
  end

endmodule
