`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int HALF_PERIOD = 20;
  localparam int COMPARED_BITS = 256;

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

  always #HALF_PERIOD clk = ~clk;

  // pclk is offset from clk, as the two are asynchronous
  initial begin
    #7;
    forever #HALF_PERIOD pclk = ~pclk;
  end

  int length [CHAINS];
  bit on_pclk [CHAINS];
  int errors [CHAINS];

  task automatic wait_falling(input int chain);
    if (on_pclk[chain]) begin
      @(negedge pclk);
    end else begin
      @(negedge clk);
    end
  endtask

  // scan_out is sampled and scan_in driven at the falling edge, so the bit
  // driven after j rising edges must come out after j + length rising edges
  task automatic shift_chain(input int chain);
    int total;
    bit pattern [$];
    logic observed;
    total = length[chain] + COMPARED_BITS;
    for (int edge_count = 0; edge_count <= total; edge_count++) begin
      wait_falling(chain);
      observed = scan_out[chain];
      if (edge_count >= length[chain]) begin
        if (observed !== pattern[edge_count - length[chain]]) begin
          if (errors[chain] < 5) begin
            $display("scan shift: chain %0d bit %0d after %0d edges: expected %b, read %b", chain,
                     edge_count - length[chain], edge_count, pattern[edge_count - length[chain]],
                     observed);
          end
          errors[chain]++;
        end
      end
      pattern.push_back(1'($urandom));
      scan_in[chain] = pattern[edge_count];
    end
    $display("scan shift: chain %0d on %s, %0d flip-flops, %0d bits compared, %0d mismatches", chain,
             on_pclk[chain] ? "pclk" : "clk", length[chain], COMPARED_BITS, errors[chain]);
  endtask

  initial begin
    string clock_name;
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length or clock given for chain %0d", chain);
      end
      on_pclk[chain] = (clock_name == "pclk");
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    failed = 0;
    foreach (errors[chain]) begin
      failed += (errors[chain] != 0);
    end
    if (failed != 0) begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
