`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 9.708;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_OFFSET = 3.3;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int ACCESS_TIMEOUT = 16;
  localparam int OUTPUTS = 8;

  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] CONFIG_STATUS_ADDRESS = 12'h008;
  localparam bit [11:0] LABEL_CFG_ADDRESS = 12'h10C;
  localparam bit [11:0] UNMAPPED_ADDRESS = 12'h0FC;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic s_mask_tvalid = 1'b0;
  logic s_mask_tready;
  logic [47:0] s_mask_tdata = 'x;
  logic [3:0] s_mask_tuser = 'x;
  logic s_mask_tlast = 1'bx;

  logic s_vec_tvalid = 1'b0;
  logic s_vec_tready;
  logic [15:0] s_vec_tdata = 'x;
  logic [3:0] s_vec_tuser = 'x;
  logic s_vec_tlast = 1'bx;

  logic m_map_tvalid;
  logic m_map_tready = 1'b1;
  logic [63:0] m_map_tdata;
  logic m_map_tuser;
  logic m_map_tlast;

  logic [11:0] paddr = 'x;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'bx;
  logic [31:0] pwdata = 'x;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  region_stabilizer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_mask_tvalid (s_mask_tvalid),
    .s_mask_tready (s_mask_tready),
    .s_mask_tdata  (s_mask_tdata),
    .s_mask_tuser  (s_mask_tuser),
    .s_mask_tlast  (s_mask_tlast),
    .s_vec_tvalid  (s_vec_tvalid),
    .s_vec_tready  (s_vec_tready),
    .s_vec_tdata   (s_vec_tdata),
    .s_vec_tuser   (s_vec_tuser),
    .s_vec_tlast   (s_vec_tlast),
    .m_map_tvalid  (m_map_tvalid),
    .m_map_tready  (m_map_tready),
    .m_map_tdata   (m_map_tdata),
    .m_map_tuser   (m_map_tuser),
    .m_map_tlast   (m_map_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // unknown counts, sampled in the middle of each cycle of the output's clock
  string names [OUTPUTS] = '{"s_mask_tready", "s_vec_tready", "m_map_tvalid", "m_map_tuser", "m_map_tlast",
                             "pready", "pslverr", "prdata"};
  string clocks [OUTPUTS] = '{"clk", "clk", "clk", "clk", "clk", "pclk", "pclk", "pclk"};
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 1'b0;
  int accesses = 0;

  function automatic void sample(int index, bit unknown_now);
    checked[index]++;
    if (unknown_now) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      sample(0, $isunknown(s_mask_tready));
      sample(1, $isunknown(s_vec_tready));
      sample(2, $isunknown(m_map_tvalid));
      sample(3, $isunknown(m_map_tuser));
      sample(4, $isunknown(m_map_tlast));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample(5, $isunknown(pready));
      sample(6, $isunknown(pslverr));
      if (pready !== 1'b0) sample(7, $isunknown(prdata));
    end
  end

  // apb access, with every other input unknown outside the access
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 'x;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < ACCESS_TIMEOUT);
    if (pready === 1'b1) accesses++;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 'x;
    pwdata = 'x;
  endtask

  function automatic string padded(string text);
    string result = text;
    while (result.len() < 15) result = {result, " "};
    return result;
  endfunction

  function automatic void report(int index, string condition);
    string line;
    if (checked[index] == 0) begin
      line = $sformatf("FAIL %snever sampled (%s)", padded(names[index]), condition);
    end else if (unknown[index] == 0) begin
      line = $sformatf("PASS %sknown in all %0d %s cycles%s", padded(names[index]), checked[index], clocks[index],
                       condition);
    end else begin
      line = $sformatf("FAIL %sunknown in %0d of %0d %s cycles%s, first at %0.3f ns", padded(names[index]),
                       unknown[index], checked[index], clocks[index], condition, first_unknown[index]);
    end
    $display("%s", line);
  endfunction

  initial begin
    int failed;
    realtime reset_length;

    // both resets from time zero for their minimum length, with every flop unknown
    reset_length = RESET_CYCLES * ((CLK_PERIOD > PCLK_PERIOD) ? CLK_PERIOD : PCLK_PERIOD);
    #(reset_length);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // idle inputs
    repeat (IDLE_CYCLES) @(posedge clk);

    // a short apb access sequence
    apb_access(1'b0, ID_ADDRESS, '0);
    apb_access(1'b1, LABEL_CFG_ADDRESS, 32'h0000_1850);
    apb_access(1'b0, LABEL_CFG_ADDRESS, '0);
    apb_access(1'b0, UNMAPPED_ADDRESS, '0);
    apb_access(1'b1, ID_ADDRESS, 32'h0000_0001);
    apb_access(1'b0, CONFIG_STATUS_ADDRESS, '0);
    repeat (20) @(posedge pclk);
    checking = 1'b0;

    $display("xprop: resets held %0.3f ns, then %0d idle clk cycles and 6 apb accesses", reset_length, IDLE_CYCLES);
    for (int index = 0; index < OUTPUTS - 1; index++) report(index, "");
    report(7, " with pready high");
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] == 0 || unknown[index] != 0) failed++;
    end
    if (accesses == 6) begin
      $display("PASS %s6 of 6 accesses completed", padded("apb_access"));
    end else begin
      $display("FAIL %s%0d of 6 accesses completed within %0d pclk cycles", padded("apb_access"), accesses,
               ACCESS_TIMEOUT);
      failed++;
    end
    $display("xprop: %0d passed, %0d failed", OUTPUTS + 1 - failed, failed);
    $finish;
  end

endmodule
