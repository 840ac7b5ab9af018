`timescale 1ns/1ps

module region_stabilizer_tb;
  import region_model_pkg::*;

  localparam int SLOTS = 8;
  localparam int STORE = 24;
  localparam int UPDATE_LIMIT = 8500;
  localparam int FIRST_BEAT_GAP = 11;
  localparam int FRAME_CYCLES = 12000;

  // a configuration transfer ends within 8 cycles of each clock, metastable stages included
  localparam int TRANSFER_PCLK_CYCLES = 8;

  // the status registers show a set 16 pclk cycles after both resets at the latest, as a read 16 pclk cycles after
  // an event sees the final counts
  localparam int STATUS_PCLK_CYCLES = 16;

  // a configuration transfer takes 160 ns from its COMMIT and a status transfer repeats every 165 ns here,
  // so resets 0 to 19 clk cycles after a COMMIT fall in every cycle of both
  localparam int RESET_OFFSETS = 20;

  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_START = 3.3;

  // inputs change 1 ns after the clock edge, because at the edge itself they would race with the flops behind
  // the block's clock gates, whose clock rises a delta later
  localparam real DRIVE_DELAY = 1.0;

  // register map
  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] CTRL_ADDRESS = 12'h004;
  localparam bit [11:0] CONFIG_STATUS_ADDRESS = 12'h008;
  localparam bit [11:0] WAIT_COUNT_ADDRESS = 12'h010;
  localparam bit [11:0] MASK_ERRORS_ADDRESS = 12'h014;
  localparam bit [11:0] VECTOR_ERRORS_ADDRESS = 12'h018;
  localparam bit [11:0] FRAME_DROPS_ADDRESS = 12'h01C;
  localparam bit [11:0] UPDATES_ADDRESS = 12'h020;
  localparam bit [11:0] LABEL_CFG_ADDRESS = 12'h100;
  localparam bit [31:0] ID_VALUE = 32'h524D_5301;
  localparam bit [31:0] LABEL_CFG_DEFAULT = 32'h0000_2040;

  // frame faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_EARLY_TUSER = 1;
  localparam int FAULT_MISSING_TLAST = 2;
  localparam int FAULT_EARLY_TLAST = 3;
  localparam int FAULT_TRUNCATE = 4;

  // reset kinds
  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_BOTH = 2;

  // clocks and resets
  real clk_period = 9.708;
  real clk_arrival = 0.0;
  real pclk_arrival = 0.0;
  real pclk_start = PCLK_START;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic clk_port = 1'b0;
  logic pclk_port = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // mask stream
  logic s_mask_tvalid = 1'b0;
  logic s_mask_tready;
  logic [47:0] s_mask_tdata = '0;
  logic [3:0] s_mask_tuser = '0;
  logic s_mask_tlast = 1'b0;

  // vector stream
  logic s_vec_tvalid = 1'b0;
  logic s_vec_tready;
  logic [15:0] s_vec_tdata = '0;
  logic [3:0] s_vec_tuser = '0;
  logic s_vec_tlast = 1'b0;

  // readout
  logic m_map_tvalid;
  logic m_map_tready = 1'b0;
  logic [63:0] m_map_tdata;
  logic m_map_tuser;
  logic m_map_tlast;

  // apb
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // test ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // port timing, for runs with a layout's delays: the stream, readout and APB inputs are unknown from their clock
  // edge until the budget, and the outputs must change inside their window
  localparam real STREAM_BUDGET = 4.4;
  localparam real READOUT_BUDGET = 3.9;
  localparam real APB_BUDGET = 9.0;
  localparam int STREAM_GROUP = 0;
  localparam int READOUT_GROUP = 1;
  localparam int APB_GROUP = 2;

  bit port_timing = 1'b0;
  real stream_budget = STREAM_BUDGET;
  real readout_budget = READOUT_BUDGET;
  real apb_budget = APB_BUDGET;
  logic stream_known = 1'b1;
  logic readout_known = 1'b1;
  logic apb_known = 1'b1;

  // inputs as the block sees them
  logic s_mask_tvalid_port;
  logic [47:0] s_mask_tdata_port;
  logic [3:0] s_mask_tuser_port;
  logic s_mask_tlast_port;
  logic s_vec_tvalid_port;
  logic [15:0] s_vec_tdata_port;
  logic [3:0] s_vec_tuser_port;
  logic s_vec_tlast_port;
  logic m_map_tready_port;
  logic [11:0] paddr_port;
  logic psel_port;
  logic penable_port;
  logic pwrite_port;
  logic [31:0] pwdata_port;

  assign s_mask_tvalid_port = stream_known ? s_mask_tvalid : 1'bx;
  assign s_mask_tdata_port = stream_known ? s_mask_tdata : 48'bx;
  assign s_mask_tuser_port = stream_known ? s_mask_tuser : 4'bx;
  assign s_mask_tlast_port = stream_known ? s_mask_tlast : 1'bx;
  assign s_vec_tvalid_port = stream_known ? s_vec_tvalid : 1'bx;
  assign s_vec_tdata_port = stream_known ? s_vec_tdata : 16'bx;
  assign s_vec_tuser_port = stream_known ? s_vec_tuser : 4'bx;
  assign s_vec_tlast_port = stream_known ? s_vec_tlast : 1'bx;
  assign m_map_tready_port = readout_known ? m_map_tready : 1'bx;
  assign paddr_port = apb_known ? paddr : 12'bx;
  assign psel_port = apb_known ? psel : 1'bx;
  assign penable_port = apb_known ? penable : 1'bx;
  assign pwrite_port = apb_known ? pwrite : 1'bx;
  assign pwdata_port = apb_known ? pwdata : 32'bx;

  region_stabilizer dut (
    .clk(clk_port),
    .rst_n(rst_n),
    .s_mask_tvalid(s_mask_tvalid_port),
    .s_mask_tready(s_mask_tready),
    .s_mask_tdata(s_mask_tdata_port),
    .s_mask_tuser(s_mask_tuser_port),
    .s_mask_tlast(s_mask_tlast_port),
    .s_vec_tvalid(s_vec_tvalid_port),
    .s_vec_tready(s_vec_tready),
    .s_vec_tdata(s_vec_tdata_port),
    .s_vec_tuser(s_vec_tuser_port),
    .s_vec_tlast(s_vec_tlast_port),
    .m_map_tvalid(m_map_tvalid),
    .m_map_tready(m_map_tready_port),
    .m_map_tdata(m_map_tdata),
    .m_map_tuser(m_map_tuser),
    .m_map_tlast(m_map_tlast),
    .pclk(pclk_port),
    .presetn(presetn),
    .paddr(paddr_port),
    .psel(psel_port),
    .penable(penable_port),
    .pwrite(pwrite_port),
    .pwdata(pwdata_port),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 9.708;
    forever #(clk_period / 2.0) clk_port = ~clk_port;
  end

  // pclk, offset from clk
  initial begin
    if (!$value$plusargs("pclk_start_ns=%f", pclk_start)) pclk_start = PCLK_START;
    #(pclk_start);
    forever #(PCLK_PERIOD / 2.0) pclk_port = ~pclk_port;
  end

  // The port budgets are referred to each clock's arrival at the registers, so with a layout's delays the
  // block's clock ports lead the clocks that time the bench by that arrival.
  initial begin
    if (!$value$plusargs("clk_arrival_ns=%f", clk_arrival)) clk_arrival = 0.0;
    if (!$value$plusargs("pclk_arrival_ns=%f", pclk_arrival)) pclk_arrival = 0.0;
  end

  always @(clk_port)
    if (clk_arrival == 0.0) clk = clk_port;
    else clk <= #(clk_arrival) clk_port;

  always @(pclk_port)
    if (pclk_arrival == 0.0) pclk = pclk_port;
    else pclk <= #(pclk_arrival) pclk_port;

  string test_name = "workload";
  longint cycle = 0;

  // one generator for each process, so that every simulator draws the same numbers
  bit [31:0] stimulus_state = 32'h1D87_2B41;
  bit [31:0] timing_state = 32'h5EED_0C3A;
  bit [31:0] mask_idle_state = 32'h2F6B_93D1;
  bit [31:0] vector_idle_state = 32'h7C15_E2A9;
  bit [31:0] ready_state = 32'h4B0D_61F7;
  bit [31:0] apb_idle_state = 32'h1A3E_C85B;

  function automatic bit [31:0] step_random(ref bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int stimulus_below(int limit);
    return int'(step_random(stimulus_state) % 32'(limit));
  endfunction

  function automatic int stimulus_range(int low, int high);
    return low + stimulus_below(high - low + 1);
  endfunction

  function automatic int timing_below(int limit);
    return int'(step_random(timing_state) % 32'(limit));
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (run %s, cycle %0d, %0.1f ns)", reason, test_name, cycle, $realtime);
    $fatal(1, reason);
  endtask

  // reset monitors
  bit core_armed = 1'b0;
  int core_edges_high = 0;
  bit apb_armed = 1'b0;
  int apb_edges_high = 0;

  // a tready or tvalid flop is cleared by the synchronized reset and can set at the third edge after rst_n rises
  // at the earliest, so it must read 0 before each of the first three edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_armed = 1'b1;
      core_edges_high = 0;
    end else if (core_edges_high < 1000) begin
      core_edges_high++;
    end
    if (core_armed) begin
      if ($isunknown({s_mask_tready, s_vec_tready, m_map_tvalid}))
        fail($sformatf("stream control output unknown: s_mask_tready %b s_vec_tready %b m_map_tvalid %b",
                       s_mask_tready, s_vec_tready, m_map_tvalid));
      if ((!rst_n || core_edges_high <= 3) && (s_mask_tready || s_vec_tready || m_map_tvalid))
        fail($sformatf("stream port open in core reset (rst_n %b, edge %0d after release): s_mask_tready %b s_vec_tready %b m_map_tvalid %b",
                       rst_n, core_edges_high, s_mask_tready, s_vec_tready, m_map_tvalid));
      if (core_edges_high == 4 && !s_vec_tready) fail("s_vec_tready did not rise at the third clk edge after rst_n");
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_armed = 1'b1;
      apb_edges_high = 0;
    end else if (apb_edges_high < 1000) begin
      apb_edges_high++;
    end
    if (apb_armed) begin
      if ($isunknown(pready)) fail("pready unknown");
      if ((!presetn || apb_edges_high <= 3) && pready)
        fail($sformatf("pready high in APB reset (presetn %b, edge %0d after release)", presetn, apb_edges_high));
    end
  end

  // Once its reset has been released, every control output is known at each edge of its clock, and so is the
  // data that a valid or ready flag offers.
  bit core_released = 1'b0;
  bit apb_released = 1'b0;

  always @(posedge clk) begin
    if (core_armed && rst_n) core_released = 1'b1;
    if (core_released && $isunknown({m_map_tuser, m_map_tlast}))
      fail($sformatf("readout control output unknown: m_map_tuser %b m_map_tlast %b", m_map_tuser, m_map_tlast));
    if (core_armed && m_map_tvalid === 1'b1 && $isunknown({m_map_tdata, m_map_tuser, m_map_tlast}))
      fail($sformatf("readout word on offer with unknown bits: tdata %016h tuser %b tlast %b", m_map_tdata,
                     m_map_tuser, m_map_tlast));
  end

  always @(posedge pclk) begin
    if (apb_armed && presetn) apb_released = 1'b1;
    if (apb_released && $isunknown(pslverr)) fail("pslverr unknown");
    if (apb_armed && pready === 1'b1 && $isunknown({prdata, pslverr}))
      fail($sformatf("APB access phase with unknown bits: prdata %08h pslverr %b", prdata, pslverr));
  end

  // reset assertions at the ports, against which a run with a layout's delays reads its timing checks
  always @(negedge rst_n) $display("RESET rst_n asserted at %0.3f ns", $realtime);
  always @(negedge presetn) $display("RESET presetn asserted at %0.3f ns", $realtime);

  // closed in reset, between the edges too, once the reset has been low for a whole cycle of its clock. The
  // specification gives pslverr no reset value, so it is held to 0 here only in the port timing mode.
  int core_low_edges = 0;
  int apb_low_edges = 0;

  always @(posedge clk or posedge rst_n)
    if (rst_n) core_low_edges = 0;
    else if (core_low_edges < 2) core_low_edges++;

  always @(posedge pclk or posedge presetn)
    if (presetn) apb_low_edges = 0;
    else if (apb_low_edges < 2) apb_low_edges++;

  always @(rst_n, core_low_edges, s_mask_tready, s_vec_tready, m_map_tvalid)
    if (!rst_n && core_low_edges == 2 && (s_mask_tready !== 1'b0 || s_vec_tready !== 1'b0 || m_map_tvalid !== 1'b0))
      fail($sformatf("stream port not closed in core reset: s_mask_tready %b s_vec_tready %b m_map_tvalid %b",
                     s_mask_tready, s_vec_tready, m_map_tvalid));

  always @(presetn, apb_low_edges, pready, pslverr)
    if (!presetn && apb_low_edges == 2 && (pready !== 1'b0 || (port_timing && pslverr !== 1'b0)))
      fail($sformatf("APB outputs not cleared in APB reset: pready %b pslverr %b", pready, pslverr));

  // port timing
  real clk_edge_time = -1.0;
  real pclk_edge_time = -1.0;
  int window_checked [3] = '{0, 0, 0};
  int window_in_reset [3] = '{0, 0, 0};
  real window_earliest [3] = '{1.0e9, 1.0e9, 1.0e9};
  real window_latest [3] = '{0.0, 0.0, 0.0};
  int blanked_clk_edges = 0;
  int blanked_pclk_edges = 0;

  initial begin
    real period_ns;
    port_timing = $test$plusargs("port_timing");
    if (!$value$plusargs("stream_budget_ns=%f", stream_budget)) stream_budget = STREAM_BUDGET;
    if (!$value$plusargs("readout_budget_ns=%f", readout_budget)) readout_budget = READOUT_BUDGET;
    if (!$value$plusargs("apb_budget_ns=%f", apb_budget)) apb_budget = APB_BUDGET;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.708;
`ifdef VERILATOR
    if (port_timing) fail("the port timing mode needs a four-state simulator");
`endif
    if (port_timing) begin
      if (stream_budget <= 0.0 || readout_budget <= 0.0 || stream_budget >= period_ns ||
          readout_budget >= period_ns || apb_budget <= 0.0 || apb_budget >= PCLK_PERIOD)
        fail($sformatf("port budgets %0.3f, %0.3f and %0.3f ns do not fit the periods", stream_budget,
                       readout_budget, apb_budget));
      $display("port timing: budgets %0.3f ns (streams), %0.3f ns (readout), %0.3f ns (APB)", stream_budget,
               readout_budget, apb_budget);
    end
  end

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (port_timing) begin
      stream_known = 1'b0;
      readout_known = 1'b0;
      stream_known <= #(stream_budget) 1'b1;
      readout_known <= #(readout_budget) 1'b1;
      blanked_clk_edges++;
    end
  end

  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
    if (port_timing) begin
      apb_known = 1'b0;
      apb_known <= #(apb_budget) 1'b1;
      blanked_pclk_edges++;
    end
  end

  // a change at the edge itself breaks the minimum delay of 0, which the other side relies on for hold
  task automatic check_output_change(input string name, input int group, input logic [63:0] value);
    real edge_time;
    real period;
    real budget;
    real elapsed;
    bit in_reset;
    if (!port_timing) return;
    if (group == APB_GROUP) begin
      edge_time = pclk_edge_time;
      period = PCLK_PERIOD;
      budget = apb_budget;
      in_reset = !presetn || !apb_armed;
    end else begin
      edge_time = clk_edge_time;
      period = clk_period;
      budget = (group == STREAM_GROUP) ? stream_budget : readout_budget;
      in_reset = !rst_n || !core_armed;
    end
    if (edge_time < 0.0 || in_reset) begin
      window_in_reset[group]++;
      return;
    end
    elapsed = $realtime - edge_time;
    if (elapsed < 0.001 || elapsed > period - 0.002)
      fail($sformatf("%s changed to %0h at its clock edge, where it must hold", name, value));
    if (elapsed > period - budget)
      fail($sformatf("%s changed to %0h %0.3f ns after its clock edge, later than the %0.3f ns that its %0.3f ns budget leaves",
                     name, value, elapsed, period - budget, budget));
    window_checked[group]++;
    if (elapsed < window_earliest[group]) window_earliest[group] = elapsed;
    if (elapsed > window_latest[group]) window_latest[group] = elapsed;
  endtask

  // left out of two-state builds, which can show no unknown window and would run about 3% slower with them
`ifndef VERILATOR
  always @(s_mask_tready) if (port_timing) check_output_change("s_mask_tready", STREAM_GROUP, 64'(s_mask_tready));
  always @(s_vec_tready) if (port_timing) check_output_change("s_vec_tready", STREAM_GROUP, 64'(s_vec_tready));
  always @(m_map_tvalid) if (port_timing) check_output_change("m_map_tvalid", READOUT_GROUP, 64'(m_map_tvalid));
  always @(m_map_tdata) if (port_timing) check_output_change("m_map_tdata", READOUT_GROUP, m_map_tdata);
  always @(m_map_tuser) if (port_timing) check_output_change("m_map_tuser", READOUT_GROUP, 64'(m_map_tuser));
  always @(m_map_tlast) if (port_timing) check_output_change("m_map_tlast", READOUT_GROUP, 64'(m_map_tlast));
  always @(prdata) if (port_timing) check_output_change("prdata", APB_GROUP, 64'(prdata));
  always @(pready) if (port_timing) check_output_change("pready", APB_GROUP, 64'(pready));
  always @(pslverr) if (port_timing) check_output_change("pslverr", APB_GROUP, 64'(pslverr));
`endif

  // a window that saw no change would pass without checking anything
  task automatic report_port_timing();
    string names [3];
    if (!port_timing) return;
    names = '{"stream", "readout", "APB"};
    $display("port timing: inputs unknown until their budget after %0d clk and %0d pclk edges", blanked_clk_edges,
             blanked_pclk_edges);
    for (int g = 0; g < 3; g++) begin
      if (window_checked[g] == 0)
        $display("port timing: no %s output change outside reset, so that window is unchecked in this run (%0d in reset not judged)",
                 names[g], window_in_reset[g]);
      else
        $display("port timing: %0d %s output changes checked against their window, %0d in reset not judged, earliest %0.3f ns and latest %0.3f ns after the edge",
                 window_checked[g], names[g], window_in_reset[g], window_earliest[g], window_latest[g]);
    end
    if (window_checked[STREAM_GROUP] + window_checked[READOUT_GROUP] + window_checked[APB_GROUP] == 0)
      fail("port timing: no output change was checked");
  endtask

  // pclk edges with both resets released, up to the one where STATUS_VALID must be 1; a core reset after that
  // leaves it set
  int status_edges = 0;

  always @(posedge pclk) begin
    if (!presetn || !apb_armed || !core_armed) status_edges = 0;
    else if (status_edges < STATUS_PCLK_CYCLES) status_edges = rst_n ? status_edges + 1 : 0;
  end

  // mask source
  typedef struct packed {
    bit [47:0] data;
    bit [3:0] user;
    bit last;
    bit start;
    bit finish;
    bit [7:0] gap;
  } mask_beat_t;

  // when the stream sources and the ISP change their inputs after the edge, holding the previous values until then
  real stream_delay = DRIVE_DELAY;
  real ready_delay = DRIVE_DELAY;

  mask_beat_t mask_queue [$];
  int mask_idle = 0;
  longint mask_taken = 0;
  int mask_starts_queued = 0;
  int mask_starts_taken = 0;
  longint mask_finish_edge = -1;
  longint mask_start_offered [$];
  longint mask_start_edge [$];
  longint mask_finish_edges [$];

  always @(posedge clk) begin
    mask_beat_t beat;
    if (s_mask_tvalid && s_mask_tready) begin
      beat = mask_queue.pop_front();
      mask_taken++;
      if (beat.start) begin
        mask_starts_taken++;
        mask_start_edge.push_back(cycle);
        if (mask_finish_edge >= 0 && cycle < mask_finish_edge + FIRST_BEAT_GAP)
          fail($sformatf("first mask beat accepted %0d edges after the previous frame's last beat, before its swap",
                         cycle - mask_finish_edge));
        mask_finish_edge = -1;
      end
      if (beat.finish) begin
        mask_finish_edge = cycle;
        mask_finish_edges.push_back(cycle);
      end
      mask_idle = 0;
    end
    if (!s_mask_tvalid || s_mask_tready) begin
      if (mask_queue.size() != 0 && mask_idle >= int'(mask_queue[0].gap)) begin
        s_mask_tvalid <= #(stream_delay) 1'b1;
        s_mask_tdata <= #(stream_delay) mask_queue[0].data;
        s_mask_tuser <= #(stream_delay) mask_queue[0].user;
        s_mask_tlast <= #(stream_delay) mask_queue[0].last;
        if (mask_queue[0].start) mask_start_offered.push_back(cycle);
      end else begin
        if (mask_queue.size() != 0) mask_idle++;
        else mask_idle = 0;
        s_mask_tvalid <= #(stream_delay) 1'b0;
        s_mask_tdata <= #(stream_delay) {step_random(mask_idle_state), step_random(mask_idle_state)};
        s_mask_tuser <= #(stream_delay) 4'(step_random(mask_idle_state));
        s_mask_tlast <= #(stream_delay) step_random(mask_idle_state) > 32'h8000_0000;
      end
    end
  end

  // vector source
  typedef struct packed {
    bit [15:0] data;
    bit [3:0] user;
    bit last;
    bit start;
    bit [7:0] gap;
  } vector_beat_t;

  vector_beat_t vector_queue [$];
  int vector_idle = 0;
  longint vector_taken = 0;
  int vector_starts_taken = 0;
  longint vector_start_edge [$];

  always @(posedge clk) begin
    vector_beat_t beat;
    if (s_vec_tvalid && s_vec_tready) begin
      beat = vector_queue.pop_front();
      vector_taken++;
      if (beat.start) begin
        vector_starts_taken++;
        vector_start_edge.push_back(cycle);
      end
      vector_idle = 0;
    end
    if (!s_vec_tvalid || s_vec_tready) begin
      if (vector_queue.size() != 0 && vector_idle >= int'(vector_queue[0].gap)) begin
        s_vec_tvalid <= #(stream_delay) 1'b1;
        s_vec_tdata <= #(stream_delay) vector_queue[0].data;
        s_vec_tuser <= #(stream_delay) vector_queue[0].user;
        s_vec_tlast <= #(stream_delay) vector_queue[0].last;
      end else begin
        if (vector_queue.size() != 0) vector_idle++;
        else vector_idle = 0;
        s_vec_tvalid <= #(stream_delay) 1'b0;
        s_vec_tdata <= #(stream_delay) 16'(step_random(vector_idle_state));
        s_vec_tuser <= #(stream_delay) 4'(step_random(vector_idle_state));
        s_vec_tlast <= #(stream_delay) step_random(vector_idle_state) > 32'h8000_0000;
      end
    end
  end

  // readout sink
  bit [63:0] expected_words [SLOTS][3][MAP_WORDS];
  int expected_candidates [SLOTS];
  int expected_forbidden [SLOTS];
  int expected_frame [SLOTS];
  int expected_head = 0;
  int expected_count = 0;
  int readout_word = 0;
  bit [2:0] readout_alive = 3'b111;
  int readout_reference = 0;
  int readout_errors = 0;
  int maps_read = 0;
  int readout_candidate [$];
  longint readout_first_cycle [$];
  longint readout_end_cycle [$];
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  bit last_offer_pending = 1'b0;
  bit [65:0] last_offer = '0;

  task automatic report_word(int slot, int candidate, bit [63:0] seen);
    bit [63:0] expected;
    expected = expected_words[slot][candidate][readout_word];
    $display("readout mismatch: frame %0d, row %0d, word %0d, cycle %0d: expected %016h, seen %016h",
             expected_frame[slot], readout_word / ROW_WORDS, readout_word % ROW_WORDS, cycle, expected, seen);
    for (int e = 0; e < 4; e++) begin
      if (word_element(expected, e) != word_element(seen, e))
        $display("  element x %0d: expected label %0d confidence %0d age %0d, seen label %0d confidence %0d age %0d",
                 4 * (readout_word % ROW_WORDS) + e,
                 element_label(word_element(expected, e)), element_confidence(word_element(expected, e)),
                 element_age(word_element(expected, e)), element_label(word_element(seen, e)),
                 element_confidence(word_element(seen, e)), element_age(word_element(seen, e)));
    end
  endtask

  task automatic take_readout_word(bit [63:0] data, bit user, bit last);
    int slot;
    int chosen;
    if (expected_count == 0)
      fail($sformatf("readout word %016h (tuser %b, tlast %b) with no map due", data, user, last));
    slot = expected_head;
    if ($isunknown({data, user, last}))
      fail($sformatf("readout word %0d of frame %0d has unknown bits: %016h", readout_word, expected_frame[slot], data));
    if (user != (readout_word == 0))
      fail($sformatf("m_map_tuser %b on word %0d of frame %0d", user, readout_word, expected_frame[slot]));
    if (last != (readout_word % ROW_WORDS == ROW_WORDS - 1))
      fail($sformatf("m_map_tlast %b on word %0d of frame %0d", last, readout_word, expected_frame[slot]));
    if (readout_word == 0) begin
      readout_first_cycle.push_back(cycle);
      readout_alive = 3'((1 << expected_candidates[slot]) - 1);
      readout_reference = 0;
    end
    if (readout_alive != 3'b000) begin
      for (int c = 0; c < expected_candidates[slot]; c++) begin
        if (readout_alive[c] && data != expected_words[slot][c][readout_word]) readout_alive[c] = 1'b0;
        if (readout_alive[c]) readout_reference = c;
      end
    end
    if (readout_alive == 3'b000 && data != expected_words[slot][readout_reference][readout_word]) begin
      readout_errors++;
      if (readout_errors <= 8) report_word(slot, readout_reference, data);
      if (readout_errors == 8) fail($sformatf("frame %0d read out with mismatching words", expected_frame[slot]));
    end
    readout_word++;
    if (readout_word == MAP_WORDS) begin
      if (readout_errors != 0)
        fail($sformatf("frame %0d read out with %0d mismatching words", expected_frame[slot], readout_errors));
      chosen = readout_alive[0] ? 0 : (readout_alive[1] ? 1 : 2);
      if (chosen == expected_forbidden[slot])
        fail($sformatf("frame %0d matched only candidate %0d, which the specification rules out", expected_frame[slot], chosen));
      readout_candidate.push_back(chosen);
      readout_end_cycle.push_back(cycle);
      maps_read++;
      expected_head = (expected_head + 1) % SLOTS;
      expected_count--;
      readout_word = 0;
      readout_alive = 3'b111;
      readout_reference = 0;
    end
  endtask

  always @(posedge clk) begin
    if (core_armed && rst_n) begin
      if (last_offer_pending && (!m_map_tvalid || {m_map_tdata, m_map_tuser, m_map_tlast} != last_offer))
        fail("readout word changed or withdrawn before it was transferred");
      if (m_map_tvalid && m_map_tready) take_readout_word(m_map_tdata, m_map_tuser, m_map_tlast);
    end
    last_offer_pending = rst_n && m_map_tvalid && !m_map_tready;
    last_offer = {m_map_tdata, m_map_tuser, m_map_tlast};
    m_map_tready <= #(ready_delay) !ready_hold && int'(step_random(ready_state) % 100) < ready_percent;
  end

  // apb master
  bit apb_trace = 1'b0;

  always @(posedge pclk) begin
    if (apb_trace && (psel || pready))
      $display("pclk edge: presetn %b psel %b penable %b pwrite %b paddr %03h pwdata %08h | pready %b prdata %08h pslverr %b",
               presetn, psel, penable, pwrite, paddr, pwdata, pready, prdata, pslverr);
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit aligned,
                            output bit [31:0] read_data, output bit error, output int waits);
    if (!aligned) @(posedge pclk);
    #(DRIVE_DELAY);
    apb_access_now(write, address, data, read_data, error, waits);
  endtask

  // an access whose setup phase starts at this instant
  task automatic apb_access_now(input bit write, input bit [11:0] address, input bit [31:0] data,
                                output bit [31:0] read_data, output bit error, output int waits);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : step_random(apb_idle_state);
    @(posedge pclk);
    penable <= #DRIVE_DELAY 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1) begin
      waits++;
      if (waits > 100) fail($sformatf("APB access to %03h never completed", address));
      @(posedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    if (apb_trace)
      $display("apb %s %03h data %08h pslverr %b waits %0d", write ? "write" : "read", address,
               write ? data : read_data, error, waits);
    if ($isunknown({read_data, error})) fail($sformatf("APB access to %03h returned unknown bits", address));
    psel <= #DRIVE_DELAY 1'b0;
    penable <= #DRIVE_DELAY 1'b0;
    pwrite <= #DRIVE_DELAY step_random(apb_idle_state) > 32'h8000_0000;
    paddr <= #DRIVE_DELAY 12'(step_random(apb_idle_state));
    pwdata <= #DRIVE_DELAY step_random(apb_idle_state);
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    int waits;
    apb_access(1'b1, address, data, 1'b0, read_data, error, waits);
    if (error) fail($sformatf("APB write to %03h answered with pslverr", address));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    int waits;
    apb_access(1'b0, address, 32'h0, 1'b0, data, error, waits);
    if (error) fail($sformatf("APB read of %03h answered with pslverr", address));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    apb_read(address, data);
    if (data != expected) fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  // configuration as the bench expects the block to hold it
  config_t staging_set;
  config_t committed_set;
  config_t core_set;

  function automatic bit [31:0] label_word(config_t settings, int label);
    return {16'h0, settings.threshold[label], settings.gain[label]};
  endfunction

  task automatic write_staging(input config_t settings, input int first, input int last);
    for (int label = first; label <= last; label++) begin
      apb_write(LABEL_CFG_ADDRESS + 12'(4 * label), label_word(settings, label));
      staging_set.gain[label] = settings.gain[label];
      staging_set.threshold[label] = settings.threshold[label];
    end
  endtask

  task automatic commit_staging();
    apb_write(CTRL_ADDRESS, 32'h1);
    committed_set = staging_set;
  endtask

  task automatic wait_config_settled();
    bit [31:0] status;
    int reads;
    reads = 0;
    forever begin
      apb_read(CONFIG_STATUS_ADDRESS, status);
      if (status[31:3] != 0 || (status_edges == STATUS_PCLK_CYCLES && !status[2]))
        fail($sformatf("CONFIG_STATUS reads %08h", status));
      if (status[1:0] == 0) break;
      reads++;
      if (reads > 100) fail("configuration transfer never finished");
    end
    core_set = committed_set;
  endtask

  task automatic wait_mask_starts();
    int waited;
    waited = 0;
    while (mask_starts_taken < mask_starts_queued) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * FRAME_CYCLES) fail("a queued mask frame never started");
    end
  endtask

  task automatic change_config(input config_t settings);
    wait_mask_starts();
    write_staging(settings, 0, LABELS - 1);
    commit_staging();
    wait_config_settled();
  endtask

  function automatic config_t random_config(int low_gain, int high_gain, int low_threshold, int high_threshold);
    config_t settings;
    for (int label = 0; label < LABELS; label++) begin
      settings.gain[label] = 8'(stimulus_range(low_gain, high_gain));
      settings.threshold[label] = 8'(stimulus_range(low_threshold, high_threshold));
    end
    return settings;
  endfunction

  // a set that differs from the defaults and from the previous one in every field
  function automatic config_t distinct_config(config_t previous);
    config_t settings;
    settings = random_config(8, 250, 0, 90);
    for (int label = 0; label < LABELS; label++) begin
      while (settings.gain[label] == 8'd64 || settings.gain[label] == previous.gain[label])
        settings.gain[label] = 8'(stimulus_range(8, 250));
      while (settings.threshold[label] == 8'd32 || settings.threshold[label] == previous.threshold[label])
        settings.threshold[label] = 8'(stimulus_range(0, 90));
    end
    return settings;
  endfunction

  task automatic status_after_events(output bit [31:0] values [5]);
    repeat (20) @(posedge pclk);
    apb_read(WAIT_COUNT_ADDRESS, values[0]);
    apb_read(MASK_ERRORS_ADDRESS, values[1]);
    apb_read(VECTOR_ERRORS_ADDRESS, values[2]);
    apb_read(FRAME_DROPS_ADDRESS, values[3]);
    apb_read(UPDATES_ADDRESS, values[4]);
  endtask

  task automatic check_status(input int waits, input int mask_errors, input int vector_errors, input int drops,
                              input int updates);
    bit [31:0] values [5];
    status_after_events(values);
    if (values[0] != 32'(waits) || values[1] != 32'(mask_errors) || values[2] != 32'(vector_errors) ||
        values[3] != 32'(drops) || values[4] != 32'(updates))
      fail($sformatf("status WAIT_COUNT %0d MASK_ERRORS %0d VECTOR_ERRORS %0d FRAME_DROPS %0d UPDATES %0d, expected %0d %0d %0d %0d %0d",
                     values[0], values[1], values[2], values[3], values[4],
                     waits, mask_errors, vector_errors, drops, updates));
  endtask

  // frame-level state of the block
  map_t front_map;
  map_t result_map;
  map_t candidate_maps [3];
  case_count_t fusion_counts;
  int maps_expected = 0;
  int mask_gap_percent = 0;
  int mask_gap_limit = 1;
  int vector_gap_percent = 0;
  int vector_gap_limit = 1;
  int core_reset_cycles = 9;
  int apb_reset_cycles = 5;

  vector_frame_t vector_store [STORE];
  mask_frame_t mask_store [STORE];

  task automatic push_expected(input int candidates, input int frame, input int forbidden = -1);
    int slot;
    if (expected_count == SLOTS) fail("bench: too many maps awaiting readout");
    slot = (expected_head + expected_count) % SLOTS;
    for (int i = 0; i < MAP_WORDS; i++) begin
      for (int c = 0; c < 3; c++) expected_words[slot][c][i] = candidate_maps[c][i];
    end
    expected_candidates[slot] = candidates;
    expected_forbidden[slot] = forbidden;
    expected_frame[slot] = frame;
    expected_count++;
    maps_expected++;
  endtask

  task automatic expect_frame(input int index, input int frame);
    warp_fuse_map_counted(front_map, vector_store[index], mask_store[index], core_set, result_map, fusion_counts);
    foreach (candidate_maps[c]) candidate_maps[c] = result_map;
    push_expected(1, frame);
    front_map = result_map;
  endtask

  task automatic expect_frame_either(input int index, input int frame, input config_t first, input config_t second);
    warp_fuse_map_counted(front_map, vector_store[index], mask_store[index], first, candidate_maps[0], fusion_counts);
    warp_fuse_map(front_map, vector_store[index], mask_store[index], second, candidate_maps[1]);
    push_expected(2, frame);
  endtask

  function automatic bit [7:0] gap_for(int percent, int limit);
    if (percent == 0 || timing_below(100) >= percent) return 8'd0;
    return 8'(1 + timing_below(limit));
  endfunction

  // the run and the sources both wake at the clk edge, so the run changes what they read only while clk is low
  task automatic step_off_edge();
    if (clk) @(negedge clk);
  endtask

  task automatic set_ready(input bit hold, input int percent);
    step_off_edge();
    ready_hold = hold;
    ready_percent = percent;
  endtask

  task automatic queue_vectors(input int index, input int number, input int fault, input int fault_row,
                               input int fault_word);
    vector_beat_t beat;
    int n;
    int w;
    step_off_edge();
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      n = i / ROW_WORDS;
      w = i % ROW_WORDS;
      if (fault == FAULT_TRUNCATE && n >= fault_row) return;
      beat.data = vector_store[index][i];
      beat.start = (i == 0);
      beat.user = beat.start ? {3'(number), 1'b1} : {3'(stimulus_below(8)), 1'b0};
      beat.last = (w == ROW_WORDS - 1);
      beat.gap = gap_for(vector_gap_percent, vector_gap_limit);
      if (n == fault_row && w == fault_word) begin
        if (fault == FAULT_EARLY_TUSER) beat.user[0] = 1'b1;
        if (fault == FAULT_MISSING_TLAST) beat.last = 1'b0;
        if (fault == FAULT_EARLY_TLAST) beat.last = 1'b1;
      end
      vector_queue.push_back(beat);
    end
  endtask

  task automatic queue_mask(input int index, input int number, input bit updates, input int fault, input int fault_row,
                            input int fault_word);
    mask_beat_t beat;
    int r;
    int w;
    step_off_edge();
    mask_starts_queued++;
    for (int i = 0; i < MAP_WORDS; i++) begin
      r = i / ROW_WORDS;
      w = i % ROW_WORDS;
      if (fault == FAULT_TRUNCATE && r >= fault_row) return;
      beat.data = mask_store[index][i];
      beat.start = (i == 0);
      beat.finish = updates && i == MAP_WORDS - 1;
      beat.user = beat.start ? {3'(number), 1'b1} : {3'(stimulus_below(8)), 1'b0};
      beat.last = (w == ROW_WORDS - 1);
      beat.gap = gap_for(mask_gap_percent, mask_gap_limit);
      if (r == fault_row && w == fault_word) begin
        if (fault == FAULT_EARLY_TUSER) beat.user[0] = 1'b1;
        if (fault == FAULT_MISSING_TLAST) beat.last = 1'b0;
        if (fault == FAULT_EARLY_TLAST) beat.last = 1'b1;
      end
      mask_queue.push_back(beat);
    end
  endtask

  // beats without a first-beat flag between frames, the last mask beat ending a row
  task automatic queue_stray(input int mask_beats, input int vector_beats);
    mask_beat_t mask_beat;
    vector_beat_t vector_beat;
    step_off_edge();
    for (int i = 0; i < mask_beats; i++) begin
      mask_beat.data = {step_random(stimulus_state), step_random(stimulus_state)};
      mask_beat.user = {3'(stimulus_below(8)), 1'b0};
      mask_beat.last = (i == mask_beats - 1);
      mask_beat.start = 1'b0;
      mask_beat.finish = 1'b0;
      mask_beat.gap = 8'(stimulus_below(3));
      mask_queue.push_back(mask_beat);
    end
    for (int i = 0; i < vector_beats; i++) begin
      vector_beat.data = 16'(step_random(stimulus_state));
      vector_beat.user = {3'(stimulus_below(8)), 1'b0};
      vector_beat.last = stimulus_below(2) == 1;
      vector_beat.start = 1'b0;
      vector_beat.gap = 8'(stimulus_below(3));
      vector_queue.push_back(vector_beat);
    end
  endtask

  task automatic wait_maps(input int count);
    int waited;
    waited = 0;
    while (maps_read < count) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * FRAME_CYCLES)
        fail($sformatf("map %0d not read out in time (%0d read, %0d mask beats taken)", count, maps_read, mask_taken));
    end
  endtask

  task automatic wait_queues_empty();
    int waited;
    waited = 0;
    while (mask_queue.size() != 0 || vector_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * FRAME_CYCLES)
        fail($sformatf("stream beats not taken: %0d mask and %0d vector beats left", mask_queue.size(),
                       vector_queue.size()));
    end
  endtask

  task automatic wait_mask_taken(input longint count);
    int waited;
    waited = 0;
    while (mask_taken < count) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * FRAME_CYCLES) fail($sformatf("mask beat %0d never taken", count));
    end
  endtask

  task automatic wait_vector_taken(input longint count);
    int waited;
    waited = 0;
    while (vector_taken < count) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * FRAME_CYCLES) fail($sformatf("vector beat %0d never taken", count));
    end
  endtask

  // resets
  task automatic forget_core();
    expected_count = 0;
    readout_word = 0;
    readout_alive = 3'b111;
    readout_reference = 0;
    readout_errors = 0;
    last_offer_pending = 1'b0;
    mask_finish_edge = -1;
    maps_expected = maps_read;
    empty_map(front_map);
    core_set = committed_set;
  endtask

  task automatic forget_registers();
    staging_set = default_config();
    committed_set = default_config();
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    forget_core();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    forget_registers();
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // both resets from one instant, each held for its own count
  task automatic both_reset_pulse(input int core_cycles, input int apb_cycles);
    @(negedge clk);
    presetn = 1'b0;
    rst_n = 1'b0;
    forget_registers();
    forget_core();
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_cycles) @(negedge pclk);
        presetn = 1'b1;
      end
    join
  endtask

  // an access whose setup phase is the first pclk cycle after presetn rises
  task automatic apb_reset_then_access(input int cycles, input bit write, input bit [11:0] address,
                                       input bit [31:0] data, output bit [31:0] read_data);
    bit error;
    int waits;
    @(negedge pclk);
    presetn = 1'b0;
    forget_registers();
    repeat (cycles - 1) @(negedge pclk);
    @(posedge pclk);
    presetn <= #DRIVE_DELAY 1'b1;
    apb_access(write, address, data, 1'b1, read_data, error, waits);
    if (error) fail($sformatf("access to %03h after presetn answered with pslverr", address));
    if (waits != 2)
      fail($sformatf("access to %03h in the first cycle after presetn had %0d wait states, expected 2", address,
                     waits));
    if (write) begin
      for (int label = 0; label < LABELS; label++) begin
        if (address[11:2] == 10'((LABEL_CFG_ADDRESS >> 2) + label)) begin
          staging_set.gain[label] = data[7:0];
          staging_set.threshold[label] = data[15:8];
        end
      end
    end
  endtask

  task automatic start_bench(input int core_cycles, input int apb_cycles);
    forget_registers();
    core_set = default_config();
    empty_map(front_map);
    foreach (fusion_counts[c]) fusion_counts[c] = 0;
    repeat (5) @(posedge clk);
    both_reset_pulse(core_cycles, apb_cycles);
    repeat (4) @(posedge clk);
  endtask

  // frame content
  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // a scene of moving objects over a panning background, for realistic switching activity
  task automatic make_scene(input int index, input int frame);
    int centre_x [4];
    int centre_y [4];
    int radius_x [4];
    int radius_y [4];
    int speed_x [4];
    int speed_y [4];
    int object_label [4];
    int pan_x;
    int pan_y;
    int label;
    int confidence;
    int distance;
    int dx;
    int dy;
    int n;
    int w;
    int y;
    bit [11:0] element [4];

    pan_x = 3;
    pan_y = -2;
    for (int o = 0; o < 4; o++) begin
      radius_x[o] = 10 + 6 * o;
      radius_y[o] = 8 + 3 * o;
      speed_x[o] = (o % 2 == 0) ? 10 + 7 * o : -14 - 5 * o;
      speed_y[o] = (o == 1) ? 9 : -3 * o;
      centre_x[o] = 30 + 35 * o + (speed_x[o] * frame) / 8;
      centre_y[o] = 25 + 15 * o + (speed_y[o] * frame) / 8;
      object_label[o] = 2 + 3 * o;
    end

    for (int i = 0; i < VECTOR_WORDS; i++) begin
      n = i / ROW_WORDS;
      w = i % ROW_WORDS;
      dx = -pan_x;
      dy = -pan_y;
      for (int o = 0; o < 4; o++) begin
        distance = (4 * w + 2 - centre_x[o]) * (4 * w + 2 - centre_x[o]) * radius_y[o] * radius_y[o] +
                   (4 * n + 2 - centre_y[o]) * (4 * n + 2 - centre_y[o]) * radius_x[o] * radius_x[o];
        if (distance <= radius_x[o] * radius_x[o] * radius_y[o] * radius_y[o]) begin
          dx = -speed_x[o];
          dy = -speed_y[o];
        end
      end
      dx = clamp(dx + stimulus_range(-2, 2), -128, 127);
      dy = clamp(dy + stimulus_range(-2, 2), -128, 127);
      vector_store[index][i] = pack_vector(8'(dx), 8'(dy));
    end

    for (int i = 0; i < MAP_WORDS; i++) begin
      y = i / ROW_WORDS;
      w = i % ROW_WORDS;
      for (int e = 0; e < 4; e++) begin
        label = (y > 70) ? 6 : 1;
        confidence = 150 + stimulus_range(-40, 40);
        for (int o = 0; o < 4; o++) begin
          distance = (4 * w + e - centre_x[o]) * (4 * w + e - centre_x[o]) * radius_y[o] * radius_y[o] +
                     (y - centre_y[o]) * (y - centre_y[o]) * radius_x[o] * radius_x[o];
          if (distance <= radius_x[o] * radius_x[o] * radius_y[o] * radius_y[o]) begin
            label = object_label[o];
            confidence = 210 - 60 * distance / (radius_x[o] * radius_x[o] * radius_y[o] * radius_y[o]) +
                         stimulus_range(-15, 15);
          end
        end
        if (stimulus_below(50) == 0) begin
          label = stimulus_below(LABELS);
          confidence = stimulus_range(20, 120);
        end
        element[e] = pack_mask_element(4'(label), 8'(clamp(confidence, 0, 255)));
      end
      mask_store[index][i] = pack_beat(element[0], element[1], element[2], element[3]);
    end
  endtask

  task automatic make_random(input int index, input int vector_span, input int label_count);
    bit [11:0] element [4];
    for (int i = 0; i < VECTOR_WORDS; i++)
      vector_store[index][i] = pack_vector(8'(stimulus_range(-vector_span, vector_span)),
                                           8'(stimulus_range(-vector_span, vector_span)));
    for (int i = 0; i < MAP_WORDS; i++) begin
      for (int e = 0; e < 4; e++) element[e] = pack_mask_element(4'(stimulus_below(label_count)), 8'(stimulus_below(256)));
      mask_store[index][i] = pack_beat(element[0], element[1], element[2], element[3]);
    end
  endtask

  // one whole frame under the operating condition
  task automatic run_frame(input int index, input int number);
    wait_maps(maps_expected);
    queue_vectors(index, number, FAULT_NONE, -1, -1);
    expect_frame(index, number);
    queue_mask(index, number, 1'b1, FAULT_NONE, -1, -1);
    wait_maps(maps_expected);
  endtask

  task automatic wait_readouts_done();
    int waited;
    waited = 0;
    while (expected_count != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 8 * FRAME_CYCLES) fail($sformatf("%0d maps never read out", expected_count));
    end
  endtask

  // runs
  task automatic run_workload();
    int frames;
    longint longest;
    longint span;
    frames = 5;
    start_bench(core_reset_cycles, apb_reset_cycles);
    for (int f = 1; f <= frames; f++) begin
      make_scene(f, f);
      queue_vectors(f, f % 8, FAULT_NONE, -1, -1);
    end
    for (int f = 1; f <= frames; f++) begin
      wait_maps(f - 1);
      expect_frame(f, f);
      queue_mask(f, f % 8, 1'b1, FAULT_NONE, -1, -1);
      wait_mask_starts();
      if (f < frames) change_config(random_config(24, 200, 4, 60));
    end
    wait_maps(frames);
    longest = 0;
    for (int f = 0; f < frames; f++) begin
      span = readout_first_cycle[f] - mask_start_offered[f];
      $display("frame %0d: %0d cycles from first mask beat offered to first readout word", f + 1, span);
      if (span > longest) longest = span;
    end
    $display("FIGURE update_cycles %0d", longest);
    if (longest > UPDATE_LIMIT) fail($sformatf("update_cycles %0d exceeds %0d", longest, UPDATE_LIMIT));
    check_status(0, 0, 0, 0, frames);
  endtask

  task automatic run_overlap();
    bit [31:0] values [5];
    start_bench(core_reset_cycles, apb_reset_cycles);
    change_config(random_config(16, 240, 0, 80));
    set_ready(1'b1, 100);
    for (int f = 1; f <= 3; f++) begin
      make_random(f, 40, 6);
      queue_vectors(f, f % 8, FAULT_NONE, -1, -1);
    end
    for (int f = 1; f <= 3; f++) begin
      expect_frame(f, f);
      queue_mask(f, f % 8, 1'b1, FAULT_NONE, -1, -1);
    end

    // frame 3 would write the buffer of map 1, whose readout cannot end
    wait_mask_taken(2 * MAP_WORDS);
    repeat (3000) @(posedge clk);
    if (mask_starts_taken != 2)
      fail($sformatf("%0d mask frames started while map 1 was held in readout, expected 2", mask_starts_taken));
    if (maps_read != 0) fail("a map was read out while the ISP was not ready");
    set_ready(1'b0, 100);
    wait_maps(3);
    if (mask_start_edge[2] <= readout_end_cycle[0])
      fail($sformatf("frame 3 started at edge %0d, before map 1's last word at edge %0d", mask_start_edge[2],
                     readout_end_cycle[0]));
    check_status(1, 0, 0, 0, 3);
  endtask

  task automatic run_early_tuser();
    start_bench(core_reset_cycles, apb_reset_cycles);
    change_config(random_config(16, 240, 0, 80));
    for (int f = 1; f <= 3; f++) begin
      make_random(f, 48, 5);
      queue_vectors(f, f % 8, FAULT_NONE, -1, -1);
    end
    for (int f = 1; f <= 3; f++) begin
      expect_frame(f, f);
      queue_mask(f, f % 8, 1'b1, FAULT_NONE, -1, -1);
    end
    wait_maps(3);
    for (int f = 1; f < 3; f++) begin
      if (mask_start_offered[f] != mask_finish_edges[f - 1])
        fail($sformatf("bench: frame %0d's first beat was offered at cycle %0d, not right after the last beat at %0d",
                       f + 1, mask_start_offered[f], mask_finish_edges[f - 1]));
      $display("frame %0d: first beat offered at edge %0d, accepted %0d edges after the previous last beat",
               f + 1, mask_start_offered[f], mask_start_edge[f] - mask_finish_edges[f - 1]);
    end
    check_status_updates(3, 1);
  endtask

  // one bad frame, the rest of whose beats the block must drop
  task automatic faulty_frame(input int index, input int number, input bit on_mask, input int fault, input int row,
                              input int word);
    wait_maps(maps_expected);
    make_random(index, 64, 8);
    if (on_mask) begin
      queue_vectors(index, number, FAULT_NONE, -1, -1);
      queue_mask(index, number, 1'b0, fault, row, word);
    end else begin
      queue_vectors(index, number, fault, row, word);
      queue_mask(index, number, 1'b0, FAULT_NONE, -1, -1);
    end
    wait_queues_empty();
  endtask

  task automatic run_framing();
    longint base;
    int frame;
    start_bench(core_reset_cycles, apb_reset_cycles);
    change_config(random_config(16, 240, 0, 80));
    frame = 1;
    make_random(0, 64, 8);
    run_frame(0, frame);
    check_status(0, 0, 0, 0, 1);

    // stray beats between frames are dropped without an error
    queue_stray(7, 5);
    wait_queues_empty();
    frame++;
    make_random(1, 64, 8);
    run_frame(1, frame % 8);
    queue_stray(1, 1);
    wait_queues_empty();
    frame++;
    make_random(0, 64, 8);
    run_frame(0, frame % 8);
    check_status(0, 0, 0, 0, 3);

    // mask errors
    frame++;
    faulty_frame(0, frame % 8, 1'b1, FAULT_EARLY_TUSER, 30, 7);
    frame++;
    make_random(1, 64, 8);
    run_frame(1, frame % 8);
    check_status(0, 1, 0, 0, 4);
    frame++;
    faulty_frame(0, frame % 8, 1'b1, FAULT_MISSING_TLAST, 40, 39);
    frame++;
    make_random(1, 64, 8);
    run_frame(1, frame % 8);
    check_status(0, 2, 0, 0, 5);

    // core reset in mid-frame, while the upstream engines carry on
    frame++;
    make_random(0, 64, 8);
    queue_vectors(0, frame % 8, FAULT_NONE, -1, -1);
    base = mask_taken;
    queue_mask(0, frame % 8, 1'b0, FAULT_NONE, -1, -1);
    wait_mask_taken(base + 50 * ROW_WORDS + 13);
    core_reset_pulse(core_reset_cycles);
    wait_queues_empty();
    check_status(0, 0, 0, 0, 0);
    frame++;
    make_random(1, 64, 8);
    run_frame(1, frame % 8);

    frame++;
    faulty_frame(0, frame % 8, 1'b1, FAULT_EARLY_TLAST, 60, 17);
    frame++;
    make_random(1, 64, 8);
    run_frame(1, frame % 8);
    check_status(0, 1, 0, 0, 2);

    // vector errors
    frame++;
    faulty_frame(0, frame % 8, 1'b0, FAULT_EARLY_TUSER, 10, 5);
    frame++;
    make_random(1, 64, 8);
    run_frame(1, frame % 8);
    frame++;
    faulty_frame(0, frame % 8, 1'b0, FAULT_MISSING_TLAST, 12, 39);
    frame++;
    make_random(1, 64, 8);
    run_frame(1, frame % 8);
    frame++;
    faulty_frame(0, frame % 8, 1'b0, FAULT_EARLY_TLAST, 15, 20);
    frame++;
    make_random(1, 64, 8);
    run_frame(1, frame % 8);
    check_status(0, 1, 3, 0, 5);

    // VECTOR_ERRORS saturates
    queue_vector_errors(32768);
    queue_vector_errors(32764);
    check_status(0, 1, 65535, 0, 5);
    queue_vector_errors(2);
    check_status(0, 1, 65535, 0, 5);
  endtask

  // one-beat rows with tuser and tlast between frames, each a vector framing error
  task automatic queue_vector_errors(input int count);
    vector_beat_t beat;
    step_off_edge();
    for (int i = 0; i < count; i++) begin
      beat.data = 16'(step_random(stimulus_state));
      beat.user = {3'(stimulus_below(8)), 1'b1};
      beat.last = 1'b1;
      beat.start = 1'b0;
      beat.gap = 8'd0;
      vector_queue.push_back(beat);
    end
    wait_queues_empty();
  endtask

  task automatic run_reset_edges();
    bit [31:0] read_data;
    bit error;
    int waits;
    longint base;
    config_t settings;

    forget_registers();
    core_set = default_config();
    empty_map(front_map);
    repeat (5) @(posedge clk);

    // beats and an APB write on offer through the first reset
    make_random(0, 40, 6);
    fork
      both_reset_pulse(core_reset_cycles, apb_reset_cycles);
      begin
        @(negedge clk);
        queue_vectors(0, 1, FAULT_NONE, -1, -1);
        queue_mask(0, 1, 1'b1, FAULT_NONE, -1, -1);
      end
      begin
        repeat (2) @(posedge pclk);
        apb_access(1'b1, LABEL_CFG_ADDRESS + 12'd12, 32'h0000_5A17, 1'b0, read_data, error, waits);
        if (error || waits < 3)
          fail($sformatf("write during presetn: pslverr %b after %0d wait states", error, waits));
      end
    join
    staging_set.gain[3] = 8'h17;
    staging_set.threshold[3] = 8'h5A;
    expect_register(LABEL_CFG_ADDRESS + 12'd12, 32'h0000_5A17, "LABEL_CFG[3] written during presetn");
    expect_frame(0, 1);
    wait_maps(1);

    // core reset alone in mid-update, with map 1 still in readout
    settings = random_config(16, 240, 0, 80);
    change_config(settings);
    make_random(1, 40, 6);
    make_random(2, 40, 6);
    expect_frame(1, 2);
    queue_vectors(1, 2, FAULT_NONE, -1, -1);
    base = mask_taken;
    queue_mask(1, 2, 1'b1, FAULT_NONE, -1, -1);
    wait_mask_taken(base + MAP_WORDS);
    base = mask_taken;
    queue_vectors(2, 3, FAULT_NONE, -1, -1);
    queue_mask(2, 3, 1'b0, FAULT_NONE, -1, -1);
    wait_mask_taken(base + 30 * ROW_WORDS + 5);
    fork
      core_reset_pulse(core_reset_cycles);
      begin
        @(posedge pclk);
        apb_access(1'b0, ID_ADDRESS, 32'h0, 1'b0, read_data, error, waits);
        if (error || read_data != ID_VALUE || waits != 0)
          fail($sformatf("read during rst_n: %08h, pslverr %b after %0d wait states", read_data, error, waits));
      end
    join
    wait_queues_empty();

    // first beats of a frame on offer through a core reset
    make_random(3, 40, 6);
    fork
      core_reset_pulse(core_reset_cycles);
      begin
        @(negedge clk);
        @(negedge clk);
        queue_vectors(3, 4, FAULT_NONE, -1, -1);
        queue_mask(3, 4, 1'b1, FAULT_NONE, -1, -1);
      end
    join
    expect_frame(3, 4);
    wait_maps(maps_expected);
    check_status(0, 0, 0, 0, 1);

    // core reset while a map streams out, once with the ISP ready and once stalling
    for (int pass = 0; pass < 2; pass++) begin
      make_random(7, 40, 6);
      set_ready(1'b0, (pass == 0) ? 100 : 50);
      queue_vectors(7, 3, FAULT_NONE, -1, -1);
      expect_frame(7, 3);
      queue_mask(7, 3, 1'b1, FAULT_NONE, -1, -1);
      while (readout_word < 1000 + 700 * pass) @(posedge clk);
      core_reset_pulse(core_reset_cycles);
      repeat (300) @(posedge clk);
      set_ready(1'b0, 100);
    end
    make_random(3, 40, 6);
    run_frame(3, 4);
    check_status(0, 0, 0, 0, 1);

    // APB reset alone with a frame streaming and an access started inside it
    make_random(4, 40, 6);
    wait_maps(maps_expected);
    queue_vectors(4, 5, FAULT_NONE, -1, -1);
    expect_frame(4, 5);
    base = mask_taken;
    queue_mask(4, 5, 1'b1, FAULT_NONE, -1, -1);
    wait_mask_taken(base + 1000);
    fork
      apb_reset_pulse(apb_reset_cycles);
      begin
        @(posedge pclk);
        @(posedge pclk);
        apb_access(1'b0, ID_ADDRESS, 32'h0, 1'b0, read_data, error, waits);
        if (error || read_data != ID_VALUE || waits < 3)
          fail($sformatf("read during presetn: %08h, pslverr %b after %0d wait states", read_data, error, waits));
      end
    join
    wait_maps(maps_expected);
    wait_config_settled();
    if (core_set != default_config()) fail("bench: the core set after presetn");
    make_random(5, 40, 6);
    run_frame(5, 6);

    // an access in the first pclk cycle after presetn
    apb_reset_then_access(apb_reset_cycles, 1'b0, CONFIG_STATUS_ADDRESS, 32'h0, read_data);
    if (read_data != 32'h1) fail($sformatf("CONFIG_STATUS in the first cycle after presetn reads %08h, expected 1", read_data));
    wait_config_settled();

    // both resets with beats and an access on offer
    settings = random_config(16, 240, 0, 80);
    change_config(settings);
    make_random(6, 40, 6);
    fork
      both_reset_pulse(core_reset_cycles, apb_reset_cycles);
      begin
        @(negedge clk);
        @(negedge clk);
        queue_vectors(6, 7, FAULT_NONE, -1, -1);
        queue_mask(6, 7, 1'b1, FAULT_NONE, -1, -1);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        apb_access(1'b1, LABEL_CFG_ADDRESS + 12'd20, 32'h0000_0911, 1'b0, read_data, error, waits);
        if (error || waits < 3)
          fail($sformatf("write during presetn: pslverr %b after %0d wait states", error, waits));
      end
    join
    staging_set.gain[5] = 8'h11;
    staging_set.threshold[5] = 8'h09;
    expect_frame(6, 7);
    wait_maps(maps_expected);
    expect_register(LABEL_CFG_ADDRESS + 12'd20, 32'h0000_0911, "LABEL_CFG[5] written during presetn");
    check_status(0, 0, 0, 0, 1);
  endtask

  task automatic run_config_cdc();
    int index;
    int frame;
    int matched [2];
    bit [31:0] data;
    config_t previous;
    config_t settings;
    config_t partial;

    start_bench(core_reset_cycles, apb_reset_cycles);
    change_config(distinct_config(core_set));
    frame = 1;
    make_random(0, 40, LABELS);
    run_frame(0, frame);

    // presetn in each pclk cycle of a transfer, with an update started inside the reset to show which set the
    // core holds
    matched[0] = 0;
    matched[1] = 0;
    for (int offset = 0; offset <= TRANSFER_PCLK_CYCLES; offset++) begin
      previous = core_set;
      settings = distinct_config(previous);
      frame++;
      index = frame % 2;
      make_random(index, 40, LABELS);
      write_staging(settings, 0, LABELS - 1);
      wait_maps(maps_expected);
      queue_vectors(index, frame % 8, FAULT_NONE, -1, -1);
      wait_vector_taken(vector_taken + 1);
      commit_staging();
      repeat (offset) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b0;
      forget_registers();
      repeat (3) @(posedge pclk);
      expect_frame_either(index, frame, previous, settings);
      queue_mask(index, frame % 8, 1'b1, FAULT_NONE, -1, -1);
      wait_mask_starts();
      repeat (5) @(negedge pclk);
      presetn = 1'b1;
      wait_maps(maps_expected);
      matched[readout_candidate[maps_read - 1]]++;
      front_map = candidate_maps[readout_candidate[maps_read - 1]];
      if (readout_candidate[maps_read - 1] == 0)
        $display("presetn %0d pclk cycles after the COMMIT: the update used the previous set", offset);
      else
        $display("presetn %0d pclk cycles after the COMMIT: the update used the committed set", offset);
      repeat (8) @(posedge pclk);
      wait_config_settled();
      expect_register(LABEL_CFG_ADDRESS + 12'(4 * stimulus_below(LABELS)), LABEL_CFG_DEFAULT, "LABEL_CFG after presetn");
    end
    if (matched[0] == 0 || matched[1] == 0)
      fail($sformatf("the presetn sweep did not cross a transfer (previous set %0d times, committed set %0d times)",
                     matched[0], matched[1]));

    // a core reset takes the committed set, with beats on offer from the first cycle after it
    settings = distinct_config(core_set);
    change_config(settings);
    frame++;
    make_random(0, 40, LABELS);
    wait_maps(maps_expected);
    fork
      core_reset_pulse(core_reset_cycles);
      begin
        @(negedge clk);
        @(negedge clk);
        queue_vectors(0, frame % 8, FAULT_NONE, -1, -1);
        queue_mask(0, frame % 8, 1'b1, FAULT_NONE, -1, -1);
      end
    join
    if (core_set != settings) fail("bench: the core set after a core reset");
    expect_frame(0, frame);
    wait_maps(maps_expected);

    // a half-written staging set stays out of the core, with and without a core reset
    partial = distinct_config(settings);
    write_staging(partial, 0, 7);
    frame++;
    make_random(1, 40, LABELS);
    run_frame(1, frame % 8);
    frame++;
    make_random(0, 40, LABELS);
    wait_maps(maps_expected);
    fork
      core_reset_pulse(core_reset_cycles);
      begin
        @(negedge clk);
        @(negedge clk);
        queue_vectors(0, frame % 8, FAULT_NONE, -1, -1);
        queue_mask(0, frame % 8, 1'b1, FAULT_NONE, -1, -1);
      end
    join
    expect_frame(0, frame);
    wait_maps(maps_expected);
    for (int label = 0; label < LABELS; label++)
      expect_register(LABEL_CFG_ADDRESS + 12'(4 * label), label_word(staging_set, label), "LABEL_CFG staging");

    // committing it then takes effect as a whole
    commit_staging();
    wait_config_settled();
    frame++;
    make_random(1, 40, LABELS);
    run_frame(1, frame % 8);
  endtask

  // vectors at the limits of their range, pointing past every edge and corner
  task automatic border_vectors(input int index, input int pattern);
    int dx;
    int dy;
    int n;
    int w;
    int choice [6];
    choice[0] = -128;
    choice[1] = 127;
    choice[2] = -127;
    choice[3] = 126;
    choice[4] = -121;
    choice[5] = 120;
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      n = i / ROW_WORDS;
      w = i % ROW_WORDS;
      case (pattern)
        0: begin
          dx = 0;
          dy = 0;
        end
        1: begin
          dx = (w < ROW_WORDS / 2) ? -128 : 127;
          dy = (n < VECTOR_ROWS / 2) ? -128 : 127;
        end
        2: begin
          dx = ((n + w) % 2 == 0) ? ((w < ROW_WORDS / 2) ? -128 : 127) : 0;
          dy = ((n + w) % 2 == 1) ? ((n < VECTOR_ROWS / 2) ? -128 : 127) : 0;
        end
        3: begin
          dx = (w < ROW_WORDS / 2) ? 127 : -128;
          dy = (n < VECTOR_ROWS / 2) ? 127 : -128;
        end
        default: begin
          dx = choice[stimulus_below(6)];
          dy = choice[stimulus_below(6)];
          if (stimulus_below(4) == 0) dx = stimulus_range(-128, 127);
        end
      endcase
      vector_store[index][i] = pack_vector(8'(dx), 8'(dy));
    end
  endtask

  task automatic run_borders();
    start_bench(core_reset_cycles, apb_reset_cycles);
    change_config(random_config(16, 240, 0, 40));
    for (int f = 0; f < 6; f++) begin
      make_random(f, 0, LABELS);
      for (int i = 0; i < MAP_WORDS; i++) begin
        for (int e = 0; e < 4; e++) begin
          if (element_confidence({mask_store[f][i][12 * e +: 12], 4'h0}) < 48)
            mask_store[f][i][12 * e +: 8] = 8'(48 + stimulus_below(200));
        end
      end
      border_vectors(f, f < 5 ? f : 4);
      run_frame(f, f + 1);
    end
    if (fusion_counts[CASE_OUTSIDE] == 0 || fusion_counts[CASE_EMPTY_VOTE] == 0)
      fail("bench: the border frames never reached outside neighbours");
    check_status(0, 0, 0, 0, 6);
  endtask

  // resets at the specification's minimum, 4 cycles of each clock, which is 4 cycles of the slower one
  function automatic real reset_minimum_ns();
    return 4.0 * ((clk_period > PCLK_PERIOD) ? clk_period : PCLK_PERIOD);
  endfunction

  task automatic minimum_reset(input int kind);
    if (kind != RESET_CORE) begin
      presetn = 1'b0;
      forget_registers();
    end
    if (kind != RESET_APB) begin
      rst_n = 1'b0;
      forget_core();
    end
    #(reset_minimum_ns());
    if (kind != RESET_CORE) presetn = 1'b1;
    if (kind != RESET_APB) rst_n = 1'b1;
  endtask

  // the reset is placed 1 ns after a clk edge, and moved off a pclk edge that falls on the same instant
  task automatic step_to_reset(input int kind);
    real phase;
    #(DRIVE_DELAY);
    phase = $realtime - pclk_start - pclk_arrival - PCLK_PERIOD / 2.0;
    phase = phase - PCLK_PERIOD * $floor(phase / PCLK_PERIOD);
    if (kind != RESET_CORE && (phase < 0.05 || phase > PCLK_PERIOD - 0.05)) #0.5;
  endtask

  // an APB access whose setup phase is the cycle in which the reset ends, and the beats on offer at the next edge
  task automatic access_after_reset(input int kind, input int choice);
    bit [31:0] read_data;
    bit [31:0] data;
    bit error;
    int waits;
    int label;
    int expected_waits;
    label = stimulus_below(LABELS);
    data = step_random(stimulus_state);
    expected_waits = (kind == RESET_CORE) ? 0 : 2;
    fork
      begin
        @(posedge clk);
        if (!s_mask_tvalid || !s_vec_tvalid)
          fail($sformatf("bench: no beat on offer in the first cycle after the reset (mask %b, vector %b)",
                         s_mask_tvalid, s_vec_tvalid));
      end
      begin
        case (choice % 4)
          0: apb_access_now(1'b0, CONFIG_STATUS_ADDRESS, 32'h0, read_data, error, waits);
          1: apb_access_now(1'b0, UPDATES_ADDRESS, 32'h0, read_data, error, waits);
          2: apb_access_now(1'b0, LABEL_CFG_ADDRESS + 12'(4 * label), 32'h0, read_data, error, waits);
          default: apb_access_now(1'b1, LABEL_CFG_ADDRESS + 12'(4 * label), data, read_data, error, waits);
        endcase
      end
    join
    if (error || waits != expected_waits)
      fail($sformatf("access %0d in the first cycle after the reset: pslverr %b after %0d wait states, expected %0d",
                     choice % 4, error, waits, expected_waits));
    case (choice % 4)
      0: if (kind != RESET_CORE && read_data != 32'h1)
           fail($sformatf("CONFIG_STATUS in the first cycle after presetn reads %08h", read_data));
         else if (kind == RESET_CORE && read_data[31:2] != 30'h1)
           fail($sformatf("CONFIG_STATUS in the first cycle after rst_n reads %08h", read_data));
      1: if (kind != RESET_CORE && read_data != 32'h0)
           fail($sformatf("UPDATES in the first cycle after presetn reads %08h", read_data));
      2: if (read_data != label_word(staging_set, label))
           fail($sformatf("LABEL_CFG[%0d] in the first cycle after the reset reads %08h, expected %08h", label,
                          read_data, label_word(staging_set, label)));
      default: begin
        staging_set.gain[label] = data[7:0];
        staging_set.threshold[label] = data[15:8];
      end
    endcase
  endtask

  // the upstream engines end the frame that a core reset cut: the rest of the mask row and one more, and the
  // rest of the vector row
  task automatic cut_sources();
    int rows;
    int keep;
    rows = 0;
    keep = 0;
    while (keep < mask_queue.size() && rows < 2) begin
      if (mask_queue[keep].last) rows++;
      keep++;
    end
    while (mask_queue.size() > keep) void'(mask_queue.pop_back());
    keep = 0;
    while (keep < vector_queue.size() && !vector_queue[keep].last) keep++;
    while (vector_queue.size() > keep + 1) void'(vector_queue.pop_back());
  endtask

  // rst_n or both resets in mid-update, with a COMMIT in flight and the next frame behind the cut one
  task automatic reset_in_update(input int kind, input int offset, inout int frame);
    longint base;
    int index;
    wait_maps(maps_expected);
    write_staging(distinct_config(committed_set), 0, LABELS - 1);
    frame++;
    index = frame % 2;
    make_random(index, 40, LABELS);
    queue_vectors(index, frame % 8, FAULT_NONE, -1, -1);
    base = mask_taken;
    queue_mask(index, frame % 8, 1'b0, FAULT_NONE, -1, -1);
    wait_mask_taken(base + 2 * ROW_WORDS);
    commit_staging();
    repeat (offset) @(posedge clk);
    step_to_reset(kind);
    frame++;
    index = frame % 2;
    make_random(index, 40, LABELS);
    fork
      begin
        minimum_reset(kind);
        access_after_reset(kind, offset);
      end
      begin
        step_off_edge();
        cut_sources();
        queue_vectors(index, frame % 8, FAULT_NONE, -1, -1);
        queue_mask(index, frame % 8, 1'b1, FAULT_NONE, -1, -1);
      end
    join
    expect_frame(index, frame);
    wait_maps(maps_expected);
    check_status(0, 0, 0, 0, 1);
  endtask

  // presetn alone while a map streams out, with a COMMIT in flight and an update that starts inside the reset, so
  // that its map shows the set the core held: the previous one, or the committed one if it arrived whole
  int presetn_offset = -1;
  real presetn_time = 0.0;

  task automatic reset_in_readout(input int offset, inout int frame, inout int updates);
    string sets [3];
    config_t previous;
    config_t settings;
    int index;
    int chosen;
    int reads;
    longint release_cycle;
    if (expected_count == 0) begin
      frame++;
      index = frame % 2;
      make_random(index, 40, LABELS);
      queue_vectors(index, frame % 8, FAULT_NONE, -1, -1);
      expect_frame(index, frame);
      queue_mask(index, frame % 8, 1'b1, FAULT_NONE, -1, -1);
      updates++;
    end

    // the newest map is in readout, and its words show which candidate it is
    while (expected_count > 1) @(posedge clk);
    reads = maps_read;
    while (maps_read == reads && (readout_word < 200 || !$onehot(readout_alive))) @(posedge clk);
    if (maps_read != reads) fail("bench: the map ended its readout before presetn");
    chosen = readout_alive[0] ? 0 : (readout_alive[1] ? 1 : 2);
    if (presetn_offset >= 0) begin
      sets = '{"previous", "committed", "default"};
      $display("presetn %0d clk edges after the COMMIT, at %0.3f ns: the update started inside it used the %s set",
               presetn_offset, presetn_time, sets[chosen]);
      if (chosen == 2)
        fail($sformatf("the update started inside presetn at %0.3f ns used the default set, which the core loaded in the reset, not the previous or the committed one",
                       presetn_time));
    end
    for (int i = 0; i < MAP_WORDS; i++) front_map[i] = expected_words[expected_head][chosen][i];
    check_status(0, 0, 0, 0, updates);

    previous = distinct_config(core_set);
    change_config(previous);
    settings = distinct_config(previous);
    write_staging(settings, 0, LABELS - 1);
    frame++;
    index = frame % 2;
    make_random(index, 40, LABELS);
    warp_fuse_map_counted(front_map, vector_store[index], mask_store[index], previous, candidate_maps[0],
                          fusion_counts);
    warp_fuse_map(front_map, vector_store[index], mask_store[index], settings, candidate_maps[1]);
    warp_fuse_map(front_map, vector_store[index], mask_store[index], default_config(), candidate_maps[2]);
    push_expected(3, frame, 2);
    queue_mask(index, frame % 8, 1'b1, FAULT_NONE, -1, -1);
    commit_staging();
    repeat (offset) @(posedge clk);
    step_to_reset(RESET_APB);
    presetn_offset = offset;
    presetn_time = $realtime;
    fork
      begin
        minimum_reset(RESET_APB);
        release_cycle = cycle;
        access_after_reset(RESET_APB, offset);
      end
      begin
        step_off_edge();
        queue_vectors(index, frame % 8, FAULT_NONE, -1, -1);
      end
    join
    wait_mask_starts();
    if (mask_start_edge[mask_start_edge.size() - 1] >= release_cycle)
      fail("bench: the update did not start inside presetn");
    updates++;
    core_set = default_config();
  endtask

  task automatic run_resets();
    int frame;
    int updates;

    // the block starts from whatever state it powered up in
    forget_registers();
    core_set = default_config();
    empty_map(front_map);
    repeat (5) @(posedge clk);
    step_to_reset(RESET_BOTH);
    minimum_reset(RESET_BOTH);
    $display("every reset is held for %0.3f ns", reset_minimum_ns());
    frame = 1;
    make_random(0, 40, LABELS);
    run_frame(0, frame);
    check_status(0, 0, 0, 0, 1);

    for (int offset = 0; offset < RESET_OFFSETS; offset++) reset_in_update(RESET_CORE, offset, frame);

    set_ready(1'b0, 90);
    updates = 1;
    for (int offset = 0; offset < RESET_OFFSETS; offset++) reset_in_readout(offset, frame, updates);
    wait_maps(maps_expected);
    presetn_offset = -1;
    set_ready(1'b0, 100);
    check_status(0, 0, 0, 0, updates);

    for (int offset = 0; offset < RESET_OFFSETS; offset++) reset_in_update(RESET_BOTH, offset, frame);
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] values [LABELS];
    bit [31:0] read_data;
    bit error;
    int waits;
    bit [11:0] address;
    bit [11:0] unmapped [$];
    bit [11:0] fixed_unmapped [22];
    bit [11:0] read_only [6];

    start_bench(core_reset_cycles, apb_reset_cycles);
    repeat (10) @(posedge pclk);
    wait_config_settled();

    // reset values
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    expect_register(CTRL_ADDRESS, 32'h0, "CTRL");
    expect_register(CONFIG_STATUS_ADDRESS, 32'h4, "CONFIG_STATUS");
    check_status(0, 0, 0, 0, 0);
    for (int label = 0; label < LABELS; label++)
      expect_register(LABEL_CFG_ADDRESS + 12'(4 * label), LABEL_CFG_DEFAULT, $sformatf("LABEL_CFG[%0d]", label));

    // paddr[1:0] are ignored
    for (int low = 1; low < 4; low++) expect_register(ID_ADDRESS + 12'(low), ID_VALUE, "ID at an unaligned address");

    // read-write registers keep 16 bits each
    for (int label = 0; label < LABELS; label++) begin
      values[label] = step_random(stimulus_state);
      apb_write(LABEL_CFG_ADDRESS + 12'(4 * label + stimulus_below(4)), values[label]);
      staging_set.gain[label] = values[label][7:0];
      staging_set.threshold[label] = values[label][15:8];
    end
    for (int label = 0; label < LABELS; label++)
      expect_register(LABEL_CFG_ADDRESS + 12'(4 * label), {16'h0, values[label][15:0]}, $sformatf("LABEL_CFG[%0d]", label));

    // read-only registers refuse writes
    read_only[0] = ID_ADDRESS;
    read_only[1] = CONFIG_STATUS_ADDRESS;
    read_only[2] = WAIT_COUNT_ADDRESS;
    read_only[3] = MASK_ERRORS_ADDRESS;
    read_only[4] = VECTOR_ERRORS_ADDRESS;
    read_only[5] = FRAME_DROPS_ADDRESS;
    foreach (read_only[i]) begin
      apb_access(1'b1, read_only[i], 32'hFFFF_FFFF, 1'b0, read_data, error, waits);
      if (!error) fail($sformatf("write to read-only %03h gave no pslverr", read_only[i]));
      if (waits != 0) fail($sformatf("write to %03h took %0d wait states", read_only[i], waits));
    end
    apb_access(1'b1, UPDATES_ADDRESS, 32'hFFFF_FFFF, 1'b0, read_data, error, waits);
    if (!error) fail("write to UPDATES gave no pslverr");
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    check_status(0, 0, 0, 0, 0);
    expect_register(CONFIG_STATUS_ADDRESS, 32'h4, "CONFIG_STATUS after a write");

    // CTRL reads 0 and only bit 0 commits
    apb_write(CTRL_ADDRESS, 32'hFFFF_FFFE);
    expect_register(CONFIG_STATUS_ADDRESS, 32'h4, "CONFIG_STATUS after CTRL without COMMIT");
    expect_register(CTRL_ADDRESS, 32'h0, "CTRL");

    // addresses that map no register
    fixed_unmapped = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h080, 12'h0FC, 12'h140, 12'h144,
                       12'h17C, 12'h180, 12'h1FC, 12'h200, 12'h204, 12'h300, 12'h400, 12'h500, 12'h800, 12'h804,
                       12'h900, 12'hFFC};
    foreach (fixed_unmapped[i]) unmapped.push_back(fixed_unmapped[i]);
    repeat (8) begin
      address = 12'(step_random(stimulus_state)) & 12'hFFC;
      if (address > 12'h020 && (address < 12'h100 || address >= 12'h140)) unmapped.push_back(address);
    end
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, 1'b0, read_data, error, waits);
      if (!error || read_data != 0)
        fail($sformatf("read of unmapped %03h: pslverr %b, data %08h", unmapped[i], error, read_data));
      apb_access(1'b1, unmapped[i], step_random(stimulus_state), 1'b0, read_data, error, waits);
      if (!error) fail($sformatf("write to unmapped %03h gave no pslverr", unmapped[i]));
    end
    for (int label = 0; label < LABELS; label++)
      expect_register(LABEL_CFG_ADDRESS + 12'(4 * label), {16'h0, values[label][15:0]},
                      $sformatf("LABEL_CFG[%0d] after unmapped writes", label));

    // COMMIT sets PENDING or BUSY at once, and the transfer then ends
    apb_write(CTRL_ADDRESS, 32'h1);
    committed_set = staging_set;
    apb_read(CONFIG_STATUS_ADDRESS, data);
    if (data[31:2] != 30'h1 || data[1:0] == 0) fail($sformatf("CONFIG_STATUS right after COMMIT reads %08h", data));
    wait_config_settled();

    // accesses in the first pclk cycle after presetn
    apb_reset_then_access(apb_reset_cycles, 1'b0, LABEL_CFG_ADDRESS + 12'd20, 32'h0, read_data);
    if (read_data != LABEL_CFG_DEFAULT) fail($sformatf("LABEL_CFG[5] in the first cycle after presetn reads %08h", read_data));
    apb_reset_then_access(apb_reset_cycles, 1'b0, CONFIG_STATUS_ADDRESS, 32'h0, read_data);
    if (read_data != 32'h1) fail($sformatf("CONFIG_STATUS in the first cycle after presetn reads %08h", read_data));
    apb_reset_then_access(apb_reset_cycles, 1'b1, LABEL_CFG_ADDRESS + 12'd24, 32'hABCD_3C5A, read_data);
    expect_register(LABEL_CFG_ADDRESS + 12'd24, 32'h0000_3C5A, "LABEL_CFG[6] written in the first cycle after presetn");
    expect_register(LABEL_CFG_ADDRESS + 12'd20, LABEL_CFG_DEFAULT, "LABEL_CFG[5] after presetn");
    wait_config_settled();
    check_status(0, 0, 0, 0, 0);

    // a core reset alone leaves STATUS_VALID set, in the reset and after it
    fork
      core_reset_pulse(core_reset_cycles);
      begin
        @(posedge pclk);
        apb_read(CONFIG_STATUS_ADDRESS, data);
        if (data[31:2] != 30'h1) fail($sformatf("CONFIG_STATUS during rst_n reads %08h", data));
      end
    join
    wait_config_settled();
    expect_register(CONFIG_STATUS_ADDRESS, 32'h4, "CONFIG_STATUS after rst_n");
  endtask

  task automatic run_stalls();
    start_bench(core_reset_cycles, apb_reset_cycles);
    change_config(random_config(16, 240, 0, 80));
    mask_gap_percent = 30;
    mask_gap_limit = 5;
    vector_gap_percent = 40;
    vector_gap_limit = 8;
    set_ready(1'b0, 60);
    for (int f = 1; f <= 4; f++) make_random(f, 64, 8);

    // vectors ahead of the mask, the second frame offered before the first map is out
    queue_vectors(1, 1, FAULT_NONE, -1, -1);
    queue_vectors(2, 2, FAULT_NONE, -1, -1);
    expect_frame(1, 1);
    queue_mask(1, 1, 1'b1, FAULT_NONE, -1, -1);
    wait_mask_taken(MAP_WORDS);
    expect_frame(2, 2);
    queue_mask(2, 2, 1'b1, FAULT_NONE, -1, -1);

    // a slow vector stream that the mask has to wait for
    wait_maps(2);
    mask_gap_percent = 0;
    vector_gap_percent = 85;
    vector_gap_limit = 12;
    for (int f = 3; f <= 4; f++) begin
      queue_vectors(f, f, FAULT_NONE, -1, -1);
      expect_frame(f, f);
      queue_mask(f, f, 1'b1, FAULT_NONE, -1, -1);
    end
    wait_maps(4);
    for (int f = 3; f <= 4; f++) begin
      $display("frame %0d: mask beats taken over %0d cycles", f, mask_finish_edges[f - 1] - mask_start_edge[f - 1]);
      if (mask_finish_edges[f - 1] - mask_start_edge[f - 1] < 2 * MAP_WORDS)
        fail($sformatf("bench: frame %0d's mask did not wait for its vectors", f));
    end
    set_ready(1'b0, 100);
    check_status_updates(4, 4);

    // The stream inputs and m_map_tready arrive at the end of their budgets, first with slow vectors and then
    // with the vectors ahead of the mask. At 8.333 ns the stream budget ends after the falling edge of clk.
    step_off_edge();
    stream_delay = stream_budget;
    ready_delay = readout_budget;
    set_ready(1'b0, 60);
    mask_gap_percent = 30;
    for (int f = 5; f <= 6; f++) begin
      make_random(f, 64, 8);
      vector_gap_percent = (f == 5) ? 85 : 0;
      queue_vectors(f, f, FAULT_NONE, -1, -1);
      if (f == 6) wait_vector_taken(vector_taken + ROW_WORDS);
      expect_frame(f, f);
      queue_mask(f, f, 1'b1, FAULT_NONE, -1, -1);
      wait_maps(f);
    end
    set_ready(1'b0, 100);
    check_status_updates(6, 4);
  endtask

  // for runs whose wait count depends on the readout's timing
  task automatic check_status_updates(input int updates, input int most_waits);
    bit [31:0] values [5];
    status_after_events(values);
    if (values[0] > 32'(most_waits) || values[1] != 0 || values[2] != 0 || values[3] != 0 || values[4] != 32'(updates))
      fail($sformatf("status WAIT_COUNT %0d MASK_ERRORS %0d VECTOR_ERRORS %0d FRAME_DROPS %0d UPDATES %0d, expected at most %0d waits, 0 0 0 %0d",
                     values[0], values[1], values[2], values[3], values[4], most_waits, updates));
  endtask

  // a mask first beat that meets an older vector frame stays on offer until its own vector frame starts
  task automatic check_kept_start(input int vector_start);
    if (mask_start_edge[mask_start_edge.size() - 1] <= vector_start_edge[vector_start])
      fail($sformatf("mask first beat taken at edge %0d, before its vector frame started at edge %0d",
                     mask_start_edge[mask_start_edge.size() - 1], vector_start_edge[vector_start]));
  endtask

  task automatic run_frame_pairing();
    longint base;
    int starts;
    start_bench(core_reset_cycles, apb_reset_cycles);
    change_config(random_config(16, 240, 0, 80));
    for (int i = 0; i < 12; i++) make_random(i, 48, 8);

    run_frame(0, 1);

    // mask older by one, so mask frame 2 is dropped and frame 3 pairs
    wait_maps(maps_expected);
    queue_vectors(1, 3, FAULT_NONE, -1, -1);
    queue_mask(2, 2, 1'b0, FAULT_NONE, -1, -1);
    expect_frame(1, 3);
    queue_mask(1, 3, 1'b1, FAULT_NONE, -1, -1);
    wait_maps(maps_expected);
    check_status(0, 0, 0, 1, 2);

    // vector older (d = 7), so vector frame 4 is flushed and frame 5 pairs
    starts = vector_start_edge.size();
    queue_vectors(3, 4, FAULT_NONE, -1, -1);
    queue_vectors(4, 5, FAULT_NONE, -1, -1);
    expect_frame(4, 5);
    queue_mask(4, 5, 1'b1, FAULT_NONE, -1, -1);
    wait_maps(maps_expected);
    wait_queues_empty();
    check_kept_start(starts + 1);
    check_status(0, 0, 0, 2, 3);

    // mask older by four, dropped
    queue_vectors(5, 1, FAULT_NONE, -1, -1);
    queue_mask(6, 5, 1'b0, FAULT_NONE, -1, -1);
    expect_frame(5, 1);
    queue_mask(5, 1, 1'b1, FAULT_NONE, -1, -1);
    wait_maps(maps_expected);
    check_status(0, 0, 0, 3, 4);

    // vector older by three (d = 5), flushed
    starts = vector_start_edge.size();
    queue_vectors(7, 4, FAULT_NONE, -1, -1);
    queue_vectors(8, 7, FAULT_NONE, -1, -1);
    expect_frame(8, 7);
    queue_mask(8, 7, 1'b1, FAULT_NONE, -1, -1);
    wait_maps(maps_expected);
    wait_queues_empty();
    check_kept_start(starts + 1);
    check_status(0, 0, 0, 4, 5);

    // mask 7 older than vector 0 across the wrap
    queue_vectors(9, 0, FAULT_NONE, -1, -1);
    queue_mask(10, 7, 1'b0, FAULT_NONE, -1, -1);
    expect_frame(9, 0);
    queue_mask(9, 0, 1'b1, FAULT_NONE, -1, -1);
    wait_maps(maps_expected);
    check_status(0, 0, 0, 5, 6);

    // a truncated mask frame, whose successor's first beat is the error, so that mask frame is lost too
    for (int i = 0; i < 3; i++) make_random(i, 48, 8);
    queue_vectors(0, 1, FAULT_NONE, -1, -1);
    queue_vectors(1, 2, FAULT_NONE, -1, -1);
    queue_vectors(2, 3, FAULT_NONE, -1, -1);
    queue_mask(0, 1, 1'b0, FAULT_TRUNCATE, 50, 0);
    queue_mask(1, 2, 1'b0, FAULT_NONE, -1, -1);
    expect_frame(2, 3);
    queue_mask(2, 3, 1'b1, FAULT_NONE, -1, -1);
    wait_maps(maps_expected);
    wait_queues_empty();
    check_status(0, 1, 0, 6, 7);

    // a core reset after the next frame's first vectors were taken
    for (int i = 3; i < 6; i++) make_random(i, 48, 8);
    queue_vectors(3, 4, FAULT_NONE, -1, -1);
    queue_vectors(4, 5, FAULT_NONE, -1, -1);
    queue_vectors(5, 6, FAULT_NONE, -1, -1);
    queue_mask(3, 4, 1'b0, FAULT_NONE, -1, -1);
    base = vector_taken;
    wait_vector_taken(base + VECTOR_WORDS + 6);
    core_reset_pulse(core_reset_cycles);
    queue_mask(4, 5, 1'b0, FAULT_NONE, -1, -1);
    expect_frame(5, 6);
    queue_mask(5, 6, 1'b1, FAULT_NONE, -1, -1);
    wait_maps(maps_expected);
    wait_queues_empty();
    check_status(0, 0, 0, 1, 1);
  endtask

  // frame content that drives each fusion rule
  task automatic make_fusion_frame(input int index, input int frame, input config_t settings);
    int band;
    int phase;
    int label;
    int confidence;
    int warped_label;
    int warped_confidence;
    int offset;
    int dx;
    int dy;
    int n;
    int w;
    int y;
    bit [15:0] previous;
    bit [11:0] element [4];
    int fractions [8][2];
    int mask_labels [8];

    fractions = '{'{4, 0}, '{0, 4}, '{4, 4}, '{12, 0}, '{-4, 0}, '{-12, 4}, '{2, 6}, '{7, 7}};
    mask_labels = '{2, 3, 4, 5, 8, 9, 10, 11};
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      n = i / ROW_WORDS;
      w = i % ROW_WORDS;
      dx = 0;
      dy = 0;
      if (w / 8 == 2) begin
        dx = fractions[(n + w + frame) % 8][0];
        dy = fractions[(n + w + frame) % 8][1];
      end else if (w / 8 == 4) begin
        dx = stimulus_range(-40, 40);
        dy = stimulus_range(-40, 40);
      end
      vector_store[index][i] = pack_vector(8'(dx), 8'(dy));
    end

    for (int i = 0; i < MAP_WORDS; i++) begin
      y = i / ROW_WORDS;
      w = i % ROW_WORDS;
      band = w / 8;
      for (int e = 0; e < 4; e++) begin
        case (band)
          // a label the mask keeps confirming, so that age climbs to 15
          0: begin
            label = 1 + (4 * w + e + y) % 15;
            confidence = 150 + ((4 * w + e) * 7 + y * 3 + frame * 11) % 100;
          end
          // mask confidence just below, at and above the warped label's threshold
          1: begin
            previous = word_element(front_map[y * ROW_WORDS + w], e);
            warped_label = element_confidence(previous) == 0 ? 0 : element_label(previous);
            warped_confidence = element_confidence(previous);
            label = mask_labels[(4 * w + e + frame) % 8];
            if (y % 5 == 0) label = warped_label;
            offset = (4 * w + e + 3 * y + frame) % 7 - 3;
            confidence = clamp(warped_confidence + int'(settings.threshold[warped_label]) + offset, 0, 255);
          end
          // column labels with equal confidence, warped by half elements into ties
          2: begin
            label = ((4 * w + e) % 2 == 1) ? 7 : 3;
            confidence = 120;
            if (y % 4 == 3) begin
              label = 12;
              confidence = 200 - 10 * ((frame + y) % 5);
            end
          end
          // decay to confidence 0, then an all-zero vote
          3: begin
            phase = (y / 4 + frame) % 4;
            case (phase)
              0: begin
                label = 5;
                confidence = 200;
              end
              1, 2: begin
                label = 5;
                confidence = 0;
              end
              default: begin
                label = (y % 2 == 1) ? 9 : 0;
                confidence = (y % 2 == 1) ? 20 : 90;
              end
            endcase
          end
          default: begin
            label = stimulus_below(4);
            confidence = stimulus_below(256);
          end
        endcase
        element[e] = pack_mask_element(4'(label), 8'(confidence));
      end
      mask_store[index][y * ROW_WORDS + w] = pack_beat(element[0], element[1], element[2], element[3]);
    end
  endtask

  task automatic run_fusion_rules();
    config_t settings;
    int frames;
    int lowest;
    frames = 18;
    settings.gain = {8'd77, 8'd5, 8'd250, 8'd150, 8'd33, 8'd90, 8'd240, 8'd17,
                     8'd100, 8'd64, 8'd255, 8'd1, 8'd128, 8'd255, 8'd0, 8'd200};
    settings.threshold = {8'd50, 8'd2, 8'd100, 8'd25, 8'd1, 8'd60, 8'd7, 8'd0,
                          8'd30, 8'd13, 8'd40, 8'd5, 8'd20, 8'd200, 8'd0, 8'd10};
    start_bench(core_reset_cycles, apb_reset_cycles);
    change_config(settings);
    for (int f = 1; f <= frames; f++) begin
      make_fusion_frame(f % 2, f, core_set);
      run_frame(f % 2, f % 8);
    end
    for (int c = 0; c < CASES; c++) $display("fusion case %s: %0d elements", case_name(c), fusion_counts[c]);
    lowest = 16;
    for (int c = 0; c < CASES; c++) begin
      if (fusion_counts[c] < lowest)
        fail($sformatf("bench: fusion case %s reached by only %0d elements", case_name(c), fusion_counts[c]));
    end
    check_status(0, 0, 0, 0, frames);
  endtask

  // the last map must be followed by silence on the readout
  task automatic finish_bench();
    wait_readouts_done();
    repeat (200) @(posedge clk);
    if (expected_count != 0 || readout_word != 0) fail("readout not idle at the end of the run");
    $display("%0d maps read out and matched the model", maps_read);
    report_port_timing();
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    int seed;
    real limit_us;
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    apb_trace = $test$plusargs("apb_trace");
    if ($value$plusargs("seed=%d", seed)) begin
      stimulus_state = 32'h1D87_2B41 ^ 32'(seed * 32'h9E37_79B9);
      timing_state = 32'h5EED_0C3A ^ 32'(seed * 32'h85EB_CA6B);
      if (stimulus_state == 0) stimulus_state = 32'h1;
      if (timing_state == 0) timing_state = 32'h1;
    end
    if (self_check() != 0) fail("model self-check");
    case (test_name)
      "resets": limit_us = 6000.0;
      "fusion_rules", "config_cdc", "framing": limit_us = 3000.0;
      default: limit_us = 1500.0;
    endcase

    // the limits hold at 9.708 ns and grow with a slower clock
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 9.708) limit_us = limit_us * period_ns / 9.708;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us (%0d maps read, %0d mask beats taken)", limit_us,
                       maps_read, mask_taken));
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "overlap": run_overlap();
      "early_tuser": run_early_tuser();
      "framing": run_framing();
      "reset_edges": run_reset_edges();
      "config_cdc": run_config_cdc();
      "borders": run_borders();
      "resets": run_resets();
      "registers": run_registers();
      "stalls": run_stalls();
      "frame_pairing": run_frame_pairing();
      "fusion_rules": run_fusion_rules();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
