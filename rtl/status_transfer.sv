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

  logic        running_q;
  logic        request_q;
  logic        acknowledge_synced;
  logic        take;
  logic        snapshot_clk;
  logic [79:0] snapshot_q;
  logic        request_synced;
  logic        acknowledge_q;
  logic        arrived;
  logic [2:0]  released_q;
  logic        load;
  logic        shown_clk;

  // clk side: a new snapshot as soon as the last one has crossed

  // The snapshot holds still while rst_n is asserted, because the pclk side
  // can still load it on the request that the reset has just withdrawn. A
  // register that the reset clears tells it, since the reset net feeds no
  // logic: synthesis merged the scan bypass mux into such logic, and the port
  // then reached a data pin around its synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  assign take = running_q & ~request_q & ~acknowledge_synced;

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

  // presetn clears this side only. A request that the synchronizer shows at
  // the second edge after the release was raised before it, and its snapshot
  // can be older than the reset, so it is acknowledged without a load and the
  // next request brings a snapshot taken after the release.
  assign arrived = request_synced & ~acknowledge_q;
  assign load = arrived & released_q[2];

  // the status reads 0 from presetn until the first set arrives
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      acknowledge_q <= 1'b0;
      released_q <= '0;
      status_valid_q <= 1'b0;
    end else begin
      acknowledge_q <= arrived | (acknowledge_q & request_synced);
      released_q <= {released_q[1:0], 1'b1};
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
