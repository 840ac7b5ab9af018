module frame_drop_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        pipe_enable,
  input logic        s_mask_tvalid,
  input logic [47:0] s_mask_tdata,
  input logic [3:0]  s_mask_tuser,
  input logic        s_mask_tlast,
  input logic        head_valid,
  input logic [2:0]  head_frame,
  input logic        vector_here,
  input logic        vector_next_here,
  input logic        update_idle,
  input logic        has_set,
  input logic        target_under_readout,
  input logic        vector_error
);

  logic trigger;
  logic s_mask_tready;
  logic checking = 1'b0;

  frame_drop_miter u_miter (
    .in_clk                  (clk),
    .in_rst_n                (rst_n),
    .in_scan_en              (scan_en),
    .in_pipe_enable          (pipe_enable),
    .in_s_mask_tvalid        (s_mask_tvalid),
    .in_s_mask_tdata         (s_mask_tdata),
    .in_s_mask_tuser         (s_mask_tuser),
    .in_s_mask_tlast         (s_mask_tlast),
    .in_head_valid           (head_valid),
    .in_head_frame           (head_frame),
    .in_vector_here          (vector_here),
    .in_vector_next_here     (vector_next_here),
    .in_update_idle          (update_idle),
    .in_has_set              (has_set),
    .in_target_under_readout (target_under_readout),
    .in_vector_error         (vector_error),
    .gold_s_mask_tready      (s_mask_tready),
    .trigger                 (trigger)
  );

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  // a beat on offer stays unchanged while tready is 0, outside reset
  always_ff @(posedge clk) begin
    if (checking && rst_n && $past(rst_n && s_mask_tvalid && !s_mask_tready)) begin
      assume (s_mask_tvalid && $stable(s_mask_tdata) && $stable(s_mask_tuser) && $stable(s_mask_tlast));
    end
  end

  always_comb begin
    assert (!trigger);
  end

endmodule
