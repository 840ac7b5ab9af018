module config_transfer (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         commit,
  input  logic [255:0] committed,
  output logic         pending_q,
  output logic         busy,

  input  logic         start,
  output logic         has_set_q,
  output logic [255:0] applied_q
);

  logic         request_q;
  logic         acknowledge_synced;
  logic         need_synced;
  logic         need_seen_q;
  logic         take;
  logic         transfer_clk;
  logic [255:0] transfer_q;
  logic         request_synced;
  logic         acknowledge_q;
  logic         load;
  logic         need_q;
  logic         received_clk;
  logic [255:0] received_q;
  logic         applied_clk;

  // pclk side: presetn release and a core reset both mark the committed set pending

  // The transfer register holds still while presetn is asserted, because the
  // core can still load it on the request that the reset has just withdrawn.
  assign take = presetn & pending_q & ~request_q & ~acknowledge_synced;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pending_q <= 1'b1;
      request_q <= 1'b0;
      need_seen_q <= 1'b0;
    end else begin
      pending_q <= (pending_q & ~take) | commit | (need_synced & ~need_seen_q);
      request_q <= take | (request_q & ~acknowledge_synced);
      need_seen_q <= need_synced;
    end
  end

  assign busy = request_q | acknowledge_synced;

  // the transfer register changes only while request and acknowledge are both low
  clock_gate u_cg_transfer (
    .clk         (pclk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_q <= committed;
  end

  // the acknowledge synchronizer has no reset, so that presetn never hides a set still held
  sync_cell u_sync_config_acknowledge (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge_q),
    .q     (acknowledge_synced)
  );

  sync_cell u_sync_config_need (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (need_q),
    .q     (need_synced)
  );

  // clk side: received in one cycle, applied to the lanes when an update starts
  sync_cell u_sync_config_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_synced)
  );

  assign load = request_synced & ~acknowledge_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      has_set_q <= 1'b0;
      need_q <= 1'b1;
    end else begin
      acknowledge_q <= load | (acknowledge_q & request_synced);
      has_set_q <= has_set_q | load;
      need_q <= need_q & ~load;
    end
  end

  clock_gate u_cg_received (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (received_clk)
  );

  always_ff @(posedge received_clk) begin
    received_q <= transfer_q;
  end

  clock_gate u_cg_applied (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    applied_q <= received_q;
  end

endmodule
