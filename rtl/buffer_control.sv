module buffer_control (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic beat_last,
  input  logic abort,
  input  logic swap,

  output logic front_q,
  output logic empty_a_q,
  output logic empty_b_q,
  output logic update_active_q
);

  logic tail_q;

  // once its last beat is in, an update always ends in a swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_active_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      update_active_q <= start | (update_active_q & ~swap & ~(abort & ~tail_q));
      tail_q <= beat_last | (tail_q & ~swap);
    end
  end

  // front and back buffers
  // the back buffer turns full when it is swapped to the front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_q <= 1'b0;
      empty_a_q <= 1'b1;
      empty_b_q <= 1'b1;
    end else if (swap) begin
      front_q <= ~front_q;
      if (front_q) begin
        empty_a_q <= 1'b0;
      end else begin
        empty_b_q <= 1'b0;
      end
    end
  end

endmodule
