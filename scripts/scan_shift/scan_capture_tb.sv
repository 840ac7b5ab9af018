`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam int TAIL_BITS = 32;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // every other port, written by the run script from the netlist
  `include "dut_ports.svh"

  region_stabilizer dut (.*);

  int length [CHAINS];
  bit on_pclk [CHAINS];
  real capture_period;
  real clk_arrival;
  int longest;
  bit [31:0] random_state = 32'h3C6E_F372;

  // unload: the samples from the first falling edge after the capture on
  bit unloading = 1'b0;
  int samples [CHAINS];
  logic captured [CHAINS][MAX_LENGTH];
  bit driven [CHAINS][$];
  int tail_errors [CHAINS];

  function automatic bit next_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0];
  endfunction

  // At a falling edge each chain of that clock is sampled, then its next bit driven. A bit driven in the unload
  // comes out after the chain's length of rising edges.
  task automatic falling_edge(input bit is_pclk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_pclk[chain] != is_pclk) continue;
      if (unloading) begin
        if (samples[chain] < length[chain]) begin
          captured[chain][samples[chain]] = scan_out[chain];
        end else if (samples[chain] < length[chain] + TAIL_BITS &&
                     scan_out[chain] !== driven[chain][samples[chain] - length[chain]]) begin
          tail_errors[chain]++;
        end
        samples[chain]++;
        driven[chain].push_back(next_bit());
        scan_in[chain] = driven[chain][$];
      end else begin
        scan_in[chain] = next_bit();
      end
    end
  endtask

  // pclk leads clk by half a shift period, so that pclk's last shift edge comes before scan_en falls
  task automatic shift_cycle();
    pclk = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    pclk = 1'b0;
    falling_edge(1'b1);
    clk = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    clk = 1'b0;
    falling_edge(1'b0);
  endtask

  task automatic edge_pair(ref logic clock, input real period);
    clock = 1'b1;
    #(period / 2.0);
    clock = 1'b0;
    #(period / 2.0);
    clock = 1'b1;
    #(period / 2.0);
    clock = 1'b0;
  endtask

  // After the last shift edge of each clock scan_en falls within its budget of the shift mode. clk then gives
  // two edges a grade period apart, the first a shift period after its last shift edge: the first loads the
  // registers from the shifted state and the second captures the result at speed. pclk then does the same with
  // its own period while clk stands still, since the paths between the clocks are timed only as synchronized
  // ones. scan_en rises again before the unload.
  task automatic capture_cycle();
    pclk = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    pclk = 1'b0;
    falling_edge(1'b1);
    clk = 1'b1;
    #(clk_arrival + 1.0);
    scan_en = 1'b0;
    #(SHIFT_PERIOD / 2.0 - clk_arrival - 1.0);
    clk = 1'b0;
    #(SHIFT_PERIOD / 2.0);
    edge_pair(clk, capture_period);
    #(SHIFT_PERIOD / 2.0 - capture_period / 2.0);
    edge_pair(pclk, PCLK_PERIOD);
    #(PCLK_PERIOD / 2.0);
    scan_en = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    unloading = 1'b1;
    falling_edge(1'b1);
    falling_edge(1'b0);
    #(SHIFT_PERIOD / 2.0);
  endtask

  initial begin
    string clock_name;
    string bits;
    int failed;
    if (!$value$plusargs("capture_period_ns=%f", capture_period) || capture_period <= 0.0 ||
        capture_period > SHIFT_PERIOD)
      $fatal(1, "scan capture: no usable +capture_period_ns");
    if (!$value$plusargs("clk_arrival_ns=%f", clk_arrival)) clk_arrival = 0.0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name) || length[chain] < 1 ||
          length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan capture: no length or clock given for chain %0d", chain);
      end
      on_pclk[chain] = (clock_name == "pclk");
      if (length[chain] > longest) longest = length[chain];
    end

    // the inputs settle from their first values before the first edge
    #(SHIFT_PERIOD);
    repeat (longest) shift_cycle();
    capture_cycle();
    repeat (longest + TAIL_BITS) shift_cycle();

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits = "";
      for (int i = 0; i < length[chain]; i++) bits = {bits, $sformatf("%b", captured[chain][i])};
      $display("scan capture: chain %0d on %s, %0d flip-flops, unload %s", chain, on_pclk[chain] ? "pclk" : "clk",
               length[chain], bits);
      if (tail_errors[chain] != 0) begin
        $display("scan capture: chain %0d, %0d of %0d bits shifted in during the unload came out wrong", chain,
                 tail_errors[chain], TAIL_BITS);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan capture: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan capture: PASS, %0d chains shifted, captured at %0.3f ns and unloaded", CHAINS, capture_period);
    $finish;
  end

endmodule
