module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wait_event,
  input  logic        mask_error,
  input  logic        vector_error,
  input  logic        frame_drop,
  input  logic        update_done,

  output logic [79:0] status
);

  logic [15:0] wait_count_q;
  logic [15:0] mask_errors_q;
  logic [15:0] vector_errors_q;
  logic [15:0] frame_drops_q;
  logic [15:0] updates_q;
  logic        count_enable;
  logic        count_clk;

  // the counters are clocked only in a cycle with an event
  assign count_enable = wait_event | mask_error | vector_error | frame_drop | update_done;

  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // saturating, but for the update count, which wraps
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count_q <= '0;
      mask_errors_q <= '0;
      vector_errors_q <= '0;
      frame_drops_q <= '0;
      updates_q <= '0;
    end else begin
      if (wait_event && wait_count_q != 16'hffff) begin
        wait_count_q <= wait_count_q + 16'd1;
      end
      if (mask_error && mask_errors_q != 16'hffff) begin
        mask_errors_q <= mask_errors_q + 16'd1;
      end
      if (vector_error && vector_errors_q != 16'hffff) begin
        vector_errors_q <= vector_errors_q + 16'd1;
      end
      if (frame_drop && frame_drops_q != 16'hffff) begin
        frame_drops_q <= frame_drops_q + 16'd1;
      end
      if (update_done) begin
        updates_q <= updates_q + 16'd1;
      end
    end
  end

  assign status = {updates_q, frame_drops_q, vector_errors_q, mask_errors_q, wait_count_q};

endmodule
