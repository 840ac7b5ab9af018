module apb_registers (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic         commit,
  output logic [255:0] committed,
  input  logic         pending,
  input  logic         busy,
  input  logic [79:0]  status,
  input  logic         status_valid
);

  localparam logic [31:0] IDENTITY = 32'h524D5301;
  localparam logic [7:0]  GAIN_DEFAULT = 8'd64;
  localparam logic [7:0]  THRESHOLD_DEFAULT = 8'd32;

  logic [9:0]   word_address;
  logic         is_identity;
  logic         is_control;
  logic         is_config_status;
  logic         is_status;
  logic         is_label;
  logic [2:0]   status_index;
  logic [3:0]   label;
  logic         mapped;
  logic         read_only;
  logic         error;
  logic         setup_done;
  logic         access;
  logic         write;
  logic [31:0]  read_value;
  logic [7:0]   gain_q [16];
  logic [7:0]   threshold_q [16];
  logic [255:0] staging;
  logic         committed_clk;

  // decode
  assign word_address = paddr[11:2];
  assign is_identity = word_address == 10'h000;
  assign is_control = word_address == 10'h001;
  assign is_config_status = word_address == 10'h002;
  assign is_status = (word_address >= 10'h004) & (word_address <= 10'h008);
  assign is_label = word_address[9:4] == 6'h04;
  assign status_index = 3'(word_address - 10'h004);
  assign label = word_address[3:0];
  assign mapped = is_identity | is_control | is_config_status | is_status | is_label;
  assign read_only = is_identity | is_config_status | is_status;
  assign error = ~mapped | (pwrite & read_only);

  always_comb begin
    read_value = '0;
    if (is_identity) begin
      read_value = IDENTITY;
    end else if (is_config_status) begin
      read_value = {29'd0, status_valid, busy, pending};
    end else if (is_status && status_valid) begin
      case (status_index)
        3'd0: read_value = {16'd0, status[15:0]};
        3'd1: read_value = {16'd0, status[31:16]};
        3'd2: read_value = {16'd0, status[47:32]};
        3'd3: read_value = {16'd0, status[63:48]};
        default: read_value = {16'd0, status[79:64]};
      endcase
    end else if (is_label) begin
      read_value = {16'd0, threshold_q[label], gain_q[label]};
    end
  end

  // pready, prdata and pslverr are flops loaded at the end of the setup phase
  assign setup_done = psel & ~(penable & pready);
  assign access = psel & penable & pready;
  assign write = access & pwrite & ~error;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      pready <= setup_done;
      if (setup_done) begin
        prdata <= pwrite ? 32'd0 : read_value;
        pslverr <= error;
      end
    end
  end

  // staging set, one gated clock a label
  // the gated clocks also run in reset, so that a reset held from time zero loads the defaults in a
  // two-state simulation too
  for (genvar index = 0; index < 16; index++) begin : gen_label
    logic label_clk;

    clock_gate u_cg_label (
      .clk         (pclk),
      .enable      ((write & is_label & (label == 4'(index))) | ~presetn),
      .test_enable (scan_en),
      .gated_clk   (label_clk)
    );

    logic [7:0] gain_stored_q;
    logic [7:0] threshold_stored_q;

    always_ff @(posedge label_clk or negedge presetn) begin
      if (!presetn) begin
        gain_stored_q <= GAIN_DEFAULT;
        threshold_stored_q <= THRESHOLD_DEFAULT;
      end else begin
        gain_stored_q <= pwdata[7:0];
        threshold_stored_q <= pwdata[15:8];
      end
    end

    assign gain_q[index] = gain_stored_q;
    assign threshold_q[index] = threshold_stored_q;

    assign staging[8*index +: 8] = gain_q[index];
    assign staging[128 + 8*index +: 8] = threshold_q[index];
  end

  // committed set
  assign commit = write & is_control & pwdata[0];

  clock_gate u_cg_committed (
    .clk         (pclk),
    .enable      (commit | ~presetn),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk or negedge presetn) begin
    if (!presetn) begin
      committed <= {{16{THRESHOLD_DEFAULT}}, {16{GAIN_DEFAULT}}};
    end else begin
      committed <= staging;
    end
  end

endmodule
