module status_transfer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic [79:0] status,
  output logic [79:0] status_shown_q,
  output logic        status_valid_q
);

  logic        request_q;
  logic        acknowledge_synced;
  logic        take;
  logic        snapshot_clk;
  logic [79:0] snapshot_q;
  logic        request_synced;
  logic        acknowledge_q;
  logic        load;
  logic        shown_clk;

  // clk side: a new snapshot as soon as the last one has crossed
  assign take = ~request_q & ~acknowledge_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= take | (request_q & ~acknowledge_synced);
    end
  end

  clock_gate u_cg_snapshot (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= status;
  end

  // no reset on the acknowledge synchronizer, so that a core reset never hides a transfer in flight
  sync_cell u_sync_status_acknowledge (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge_q),
    .q     (acknowledge_synced)
  );

  // pclk side
  sync_cell u_sync_status_request (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (request_q),
    .q     (request_synced)
  );

  assign load = request_synced & ~acknowledge_q;

  // the status reads 0 from presetn until the first set arrives
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      acknowledge_q <= 1'b0;
      status_valid_q <= 1'b0;
    end else begin
      acknowledge_q <= load | (acknowledge_q & request_synced);
      status_valid_q <= status_valid_q | load;
    end
  end

  clock_gate u_cg_status (
    .clk         (pclk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (shown_clk)
  );

  always_ff @(posedge shown_clk) begin
    status_shown_q <= snapshot_q;
  end

endmodule
