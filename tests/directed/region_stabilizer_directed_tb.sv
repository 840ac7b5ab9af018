`timescale 1ns/1ps

module region_stabilizer_directed_tb;
  import region_model_pkg::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_START = 3.3;

  // inputs change 1 ns after the clock edge, because at the edge itself they would race with the flops behind
  // the block's clock gates
  localparam real DRIVE_DELAY = 1.0;

  // a status read this many pclk cycles after an event sees it
  localparam int STATUS_PCLK_CYCLES = 17;

  // longest time from a first mask beat on offer to the first word of its map
  localparam int UPDATE_LIMIT = 8500;

  localparam int SHOWN_ERRORS = 20;
  localparam int WAIT_EDGES = 40000;

  // register map
  localparam bit [11:0] CONFIG_STATUS_ADDRESS = 12'h008;
  localparam bit [11:0] WAIT_COUNT_ADDRESS = 12'h010;
  localparam bit [11:0] MASK_ERRORS_ADDRESS = 12'h014;
  localparam bit [11:0] VECTOR_ERRORS_ADDRESS = 12'h018;
  localparam bit [11:0] FRAME_DROPS_ADDRESS = 12'h01C;
  localparam bit [11:0] UPDATES_ADDRESS = 12'h020;
  localparam int STATUS_VALID_BIT = 2;

  // where the first beat of a held mask frame is released
  localparam int RELEASE_AT_LAST_WORD = 0;
  localparam int RELEASE_AFTER_LAST_WORD = 1;

  real clk_period = 9.708;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic s_mask_tvalid = 1'b0;
  logic s_mask_tready;
  logic [47:0] s_mask_tdata = '0;
  logic [3:0] s_mask_tuser = '0;
  logic s_mask_tlast = 1'b0;

  logic s_vec_tvalid = 1'b0;
  logic s_vec_tready;
  logic [15:0] s_vec_tdata = '0;
  logic [3:0] s_vec_tuser = '0;
  logic s_vec_tlast = 1'b0;

  logic m_map_tvalid;
  logic m_map_tready = 1'b1;
  logic [63:0] m_map_tdata;
  logic m_map_tuser;
  logic m_map_tlast;

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 9.708;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_START);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // edges are numbered as every block sees them at the edge
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // checks
  string test_name = "all";
  string section = "";
  int errors = 0;
  int section_errors = 0;
  int sections_failed = 0;

  task automatic fail(input string message);
    errors++;
    section_errors++;
    if (section_errors <= SHOWN_ERRORS)
      $error("directed: %s: %s (cycle %0d, %0.1f ns)", section, message, cycle, $realtime);
  endtask

  task automatic begin_section(input string name);
    section = name;
    section_errors = 0;
  endtask

  task automatic end_section();
    if (section_errors == 0) begin
      $display("directed: %s: passed", section);
    end else begin
      $display("directed: %s: %0d checks failed", section, section_errors);
      sections_failed++;
    end
  endtask

  task automatic stop(input string message);
    $display("directed: %s: %s (cycle %0d, %0.1f ns)", section, message, cycle, $realtime);
    $fatal(1, "directed: %0d checks failed, run stopped", errors + 1);
  endtask

  // random numbers (xorshift32)
  bit [31:0] random_state = 32'h3A91_5C27;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // frames
  vector_frame_t vector_store [4];
  mask_frame_t mask_store [4];

  task automatic make_frame(input int index);
    bit [11:0] element [4];
    for (int i = 0; i < VECTOR_WORDS; i++)
      vector_store[index][i] = pack_vector(8'(random_range(-40, 40)), 8'(random_range(-40, 40)));
    for (int i = 0; i < MAP_WORDS; i++) begin
      for (int e = 0; e < 4; e++) element[e] = pack_mask_element(4'(random_below(6)), 8'(random_below(256)));
      mask_store[index][i] = pack_beat(element[0], element[1], element[2], element[3]);
    end
  endtask

  // mask source
  typedef struct packed {
    bit [47:0] data;
    bit [3:0] user;
    bit last;
    bit start;
    bit held;
  } mask_beat_t;

  mask_beat_t mask_queue [$];
  bit mask_holding = 1'b0;
  longint mask_taken = 0;
  longint start_offered [$];
  longint start_accepted [$];

  task automatic offer_mask(input mask_beat_t beat);
    s_mask_tvalid <= #(DRIVE_DELAY) 1'b1;
    s_mask_tdata <= #(DRIVE_DELAY) beat.data;
    s_mask_tuser <= #(DRIVE_DELAY) beat.user;
    s_mask_tlast <= #(DRIVE_DELAY) beat.last;
    if (beat.start) start_offered.push_back(cycle);
  endtask

  // A held first beat leaves the port idle until the run releases it, so the source must not drive the port in
  // the meantime, or its delayed assignment would meet the release.
  always @(posedge clk) begin
    mask_beat_t beat;
    if (s_mask_tvalid && s_mask_tready) begin
      beat = mask_queue.pop_front();
      mask_taken++;
      if (beat.start) start_accepted.push_back(cycle);
    end
    if (!s_mask_tvalid || s_mask_tready) begin
      if (mask_queue.size() != 0 && !(mask_queue[0].held && mask_holding)) begin
        offer_mask(mask_queue[0]);
      end else if (s_mask_tvalid) begin
        s_mask_tvalid <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  // vector source
  typedef struct packed {
    bit [15:0] data;
    bit [3:0] user;
    bit last;
    bit marked;
  } vector_beat_t;

  vector_beat_t vector_queue [$];
  longint vector_taken = 0;
  longint marked_taken [$];

  always @(posedge clk) begin
    vector_beat_t beat;
    if (s_vec_tvalid && s_vec_tready) begin
      beat = vector_queue.pop_front();
      vector_taken++;
      if (beat.marked) marked_taken.push_back(cycle);
    end
    if (!s_vec_tvalid || s_vec_tready) begin
      if (vector_queue.size() != 0) begin
        s_vec_tvalid <= #(DRIVE_DELAY) 1'b1;
        s_vec_tdata <= #(DRIVE_DELAY) vector_queue[0].data;
        s_vec_tuser <= #(DRIVE_DELAY) vector_queue[0].user;
        s_vec_tlast <= #(DRIVE_DELAY) vector_queue[0].last;
      end else begin
        s_vec_tvalid <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  // edges at which a mask beat is accepted, recorded while a run watches them
  bit watch_mask = 1'b0;
  longint mask_edges [$];

  always @(posedge clk) begin
    if (watch_mask && s_mask_tvalid && s_mask_tready) mask_edges.push_back(cycle);
  end

  // the run changes what the sources read only while clk is low
  task automatic step_off_edge();
    if (clk) @(negedge clk);
  endtask

  task automatic queue_vectors(input int index, input int number);
    vector_beat_t beat;
    step_off_edge();
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      beat.data = vector_store[index][i];
      beat.user = (i == 0) ? {3'(number), 1'b1} : {3'(random_below(8)), 1'b0};
      beat.last = (i % ROW_WORDS == ROW_WORDS - 1);
      beat.marked = 1'b0;
      vector_queue.push_back(beat);
    end
  endtask

  // a first beat with tlast = 1 when first_last is set, and a first beat held back when held is set
  task automatic queue_mask(input int index, input int number, input bit held, input bit first_last);
    mask_beat_t beat;
    step_off_edge();
    for (int i = 0; i < MAP_WORDS; i++) begin
      beat.data = mask_store[index][i];
      beat.start = (i == 0);
      beat.held = held && i == 0;
      beat.user = (i == 0) ? {3'(number), 1'b1} : {3'(random_below(8)), 1'b0};
      beat.last = (i % ROW_WORDS == ROW_WORDS - 1) || (i == 0 && first_last);
      mask_queue.push_back(beat);
    end
    if (held) mask_holding = 1'b1;
  endtask

  // one-beat vector frames with tuser[0] and tlast, each a vector framing error
  task automatic queue_vector_errors(input int count, input int gap);
    vector_beat_t beat;
    for (int i = 0; i < count; i++) begin
      step_off_edge();
      beat.data = 16'(random_below(65536));
      beat.user = {3'(random_below(8)), 1'b1};
      beat.last = 1'b1;
      beat.marked = 1'b0;
      vector_queue.push_back(beat);
      while (vector_queue.size() != 0) @(posedge clk);
      repeat (gap) @(posedge clk);
    end
  endtask

  task automatic wait_queues_empty(input string what);
    int waited = 0;
    while (mask_queue.size() != 0 || vector_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_EDGES)
        stop($sformatf("%s: %0d mask and %0d vector beats never taken", what, mask_queue.size(), vector_queue.size()));
    end
  endtask

  // readout sink, with m_map_tready held at 1
  map_t due_maps [4];
  int due_frame [4];
  int due_head = 0;
  int due_count = 0;
  int word_index = 0;
  int maps_read = 0;
  int stray_words = 0;
  int word_errors = 0;
  longint last_word_edge [$];

  task automatic expect_map(input map_t map, input int frame);
    if (due_count == 4) stop("bench: too many maps due");
    due_maps[(due_head + due_count) % 4] = map;
    due_frame[(due_head + due_count) % 4] = frame;
    due_count++;
  endtask

  always @(posedge clk) begin
    if (rst_n && m_map_tvalid === 1'b1 && m_map_tready) begin
      if (due_count == 0) begin
        stray_words++;
        if (stray_words == 1)
          fail($sformatf("m_map word %016h transferred with no map due (tuser %b, tlast %b)", m_map_tdata, m_map_tuser,
                         m_map_tlast));
      end else begin
        if (m_map_tdata !== due_maps[due_head][word_index] || m_map_tuser !== (word_index == 0) ||
            m_map_tlast !== (word_index % ROW_WORDS == ROW_WORDS - 1)) begin
          word_errors++;
          if (word_errors <= 4)
            fail($sformatf("map of frame %0d, word (%0d, %0d): %016h tuser %b tlast %b, expected %016h",
                           due_frame[due_head], word_index / ROW_WORDS, word_index % ROW_WORDS, m_map_tdata,
                           m_map_tuser, m_map_tlast, due_maps[due_head][word_index]));
        end
        word_index++;
        if (word_index == MAP_WORDS) begin
          last_word_edge.push_back(cycle);
          maps_read++;
          word_index = 0;
          due_head = (due_head + 1) % 4;
          due_count--;
        end
      end
    end
  end

  task automatic wait_maps(input int count);
    int waited = 0;
    while (maps_read < count) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_EDGES) stop($sformatf("map %0d never read out (%0d read)", count, maps_read));
    end
  endtask

  // apb master, an access whose setup phase starts at this instant, at DRIVE_DELAY after a pclk edge
  task automatic apb_read_now(input bit [11:0] address, output bit [31:0] data, output int waits);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1) begin
      waits++;
      if (waits > 100) stop($sformatf("APB read of %03h never completed", address));
      @(posedge pclk);
    end
    data = prdata;
    if (pslverr !== 1'b0) fail($sformatf("APB read of %03h answered with pslverr %b", address, pslverr));
    if ($isunknown(data)) fail($sformatf("APB read of %03h returned %08h", address, data));
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    int waits;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_read_now(address, data, waits);
  endtask

  task automatic wait_config_settled();
    bit [31:0] status;
    for (int reads = 0; reads < 100; reads++) begin
      apb_read(CONFIG_STATUS_ADDRESS, status);
      if (status[1:0] == 2'b00) return;
    end
    stop("the default set never reached the core");
  endtask

  task automatic check_status(input int waits, input int mask_errors, input int vector_errors, input int drops,
                              input int updates);
    bit [31:0] value;
    string names [5] = '{"WAIT_COUNT", "MASK_ERRORS", "VECTOR_ERRORS", "FRAME_DROPS", "UPDATES"};
    bit [11:0] addresses [5] = '{WAIT_COUNT_ADDRESS, MASK_ERRORS_ADDRESS, VECTOR_ERRORS_ADDRESS, FRAME_DROPS_ADDRESS,
                                 UPDATES_ADDRESS};
    int expected [5];
    expected = '{waits, mask_errors, vector_errors, drops, updates};
    repeat (STATUS_PCLK_CYCLES) @(posedge pclk);
    for (int r = 0; r < 5; r++) begin
      apb_read(addresses[r], value);
      if (value != 32'(expected[r])) fail($sformatf("%s reads %0d, expected %0d", names[r], value, expected[r]));
    end
  endtask

  // resets
  task automatic both_resets();
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    s_mask_tvalid = 1'b0;
    s_vec_tvalid = 1'b0;
    mask_queue.delete();
    vector_queue.delete();
    mask_holding = 1'b0;
    due_count = 0;
    word_index = 0;
    stray_words = 0;
    word_errors = 0;
    fork
      begin
        repeat (9) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
  endtask

  // WAIT_COUNT at the end of a readout. Frames 0 and 1 run back to back, so map 1 is written while map 0 is read
  // out, and frame 2, which writes map 0's buffer, is held until the readout's last word. Its first beat goes on
  // offer in the cycle that ends with the edge transferring word (99, 39) of map 0, or in the cycle after it.
  task automatic wait_boundary_case(input int release_at);
    map_t maps [3];
    map_t empty;
    longint offer;
    longint accept;
    longint last_edge;
    longint reference;
    int reads_before;
    int starts_before;
    int offers_before;
    string where;

    where = (release_at == RELEASE_AT_LAST_WORD) ? "with the last word" : "after the last word";
    begin_section({"wait_boundary ", where});
    both_resets();
    wait_config_settled();

    empty_map(empty);
    for (int f = 0; f < 3; f++) make_frame(f);
    warp_fuse_map(empty, vector_store[0], mask_store[0], default_config(), maps[0]);
    warp_fuse_map(maps[0], vector_store[1], mask_store[1], default_config(), maps[1]);
    warp_fuse_map(maps[1], vector_store[2], mask_store[2], default_config(), maps[2]);
    for (int f = 0; f < 3; f++) expect_map(maps[f], f);

    reads_before = maps_read;
    starts_before = start_accepted.size();
    offers_before = start_offered.size();
    for (int f = 0; f < 3; f++) queue_vectors(f, f);
    while (vector_queue.size() == 3 * VECTOR_WORDS) @(posedge clk);
    for (int f = 0; f < 3; f++) queue_mask(f, f, f == 2, 1'b0);

    // a first beat at a frame boundary with vector (0, 0) in the buffer and nothing else in its way
    while (start_accepted.size() < starts_before + 1) @(posedge clk);
    reference = start_accepted[starts_before] - start_offered[offers_before];
    if (reference != 2)
      fail($sformatf("frame 0's first mask beat accepted %0d edges after it went on offer, expected 2", reference));

    // release frame 2's first beat, looking at the readout 0.5 ns after each edge
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY / 2.0);
      if (maps_read > reads_before + 1) stop("bench: map 0's last word passed unseen");
      if (release_at == RELEASE_AT_LAST_WORD && maps_read == reads_before && word_index == MAP_WORDS - 1 &&
          m_map_tvalid === 1'b1)
        break;
      if (release_at == RELEASE_AFTER_LAST_WORD && maps_read == reads_before + 1 &&
          last_word_edge[reads_before] == cycle - 1)
        break;
    end
    if (mask_queue.size() != MAP_WORDS || !mask_queue[0].held) stop("bench: frame 2's mask is not waiting whole");
    #(DRIVE_DELAY / 2.0);
    mask_holding = 1'b0;
    s_mask_tvalid = 1'b1;
    s_mask_tdata = mask_queue[0].data;
    s_mask_tuser = mask_queue[0].user;
    s_mask_tlast = mask_queue[0].last;
    offer = cycle - 1;
    start_offered.push_back(offer);

    while (start_accepted.size() < starts_before + 3) @(posedge clk);
    accept = start_accepted[starts_before + 2];
    wait_maps(reads_before + 1);
    last_edge = last_word_edge[reads_before];
    $display("directed: %s: map 0's last word at edge %0d, frame 2's first beat offered after edge %0d and accepted at edge %0d",
             section, last_edge, offer, accept);

    if (release_at == RELEASE_AT_LAST_WORD) begin
      if (last_edge != offer + 1)
        stop($sformatf("bench: map 0's last word went at edge %0d, not at the edge after the offer", last_edge));
      if (accept <= last_edge)
        fail($sformatf("frame 2's first mask beat accepted at edge %0d, before map 0's last word at edge %0d", accept,
                       last_edge));
    end else begin
      if (accept - offer != reference)
        fail($sformatf("frame 2's first mask beat accepted %0d edges after it went on offer, expected %0d as for frame 0",
                       accept - offer, reference));
    end

    wait_maps(reads_before + 3);
    check_status((release_at == RELEASE_AT_LAST_WORD) ? 1 : 0, 0, 0, 0, 3);
    end_section();
  endtask

  task automatic run_wait_boundary();
    wait_boundary_case(RELEASE_AFTER_LAST_WORD);
    wait_boundary_case(RELEASE_AT_LAST_WORD);
  endtask

  // A first mask beat with tlast = 1, after one good frame and its readout. The error discards the beat, ends the
  // update without a swap and flushes the vector buffer, and both inputs drop the rest of frame 1.
  task automatic run_first_beat_tlast();
    map_t maps [3];
    map_t empty;
    int reads_before;
    int starts_before;
    longint error_edge;
    longint mask_before;
    longint vector_before;
    longint masks_then;

    begin_section("first_beat_tlast");
    both_resets();
    wait_config_settled();

    empty_map(empty);
    for (int f = 0; f < 3; f++) make_frame(f);
    warp_fuse_map(empty, vector_store[0], mask_store[0], default_config(), maps[0]);
    warp_fuse_map(maps[0], vector_store[2], mask_store[2], default_config(), maps[2]);

    reads_before = maps_read;
    expect_map(maps[0], 0);
    queue_vectors(0, 0);
    queue_mask(0, 0, 1'b0, 1'b0);
    wait_maps(reads_before + 1);
    check_status(0, 0, 0, 0, 1);

    starts_before = start_accepted.size();
    mask_before = mask_taken;
    vector_before = vector_taken;
    queue_vectors(1, 1);
    queue_mask(1, 1, 1'b0, 1'b1);
    while (start_accepted.size() < starts_before + 1) @(posedge clk);
    error_edge = start_accepted[starts_before];
    check_status(0, 1, 0, 0, 1);

    // In a frame, vector (24, 39) waits for its slot until mask beat (95, 39) is accepted. A vector input that
    // drops takes it without that beat.
    while (vector_taken < vector_before + VECTOR_WORDS) @(posedge clk);
    masks_then = mask_taken - mask_before;
    if (masks_then > 95 * ROW_WORDS + 39)
      fail($sformatf("vector (24, 39) of frame 1 taken after %0d of its mask beats, so the vector input did not drop",
                     masks_then));
    wait_queues_empty("frame 1");
    $display("directed: %s: frame 1's last vector taken after %0d of its mask beats, and its last beat %0d edges after its first",
             section, masks_then, cycle - error_edge);

    // an update that went on would have been read out by now
    while (cycle < error_edge + UPDATE_LIMIT) @(posedge clk);
    if (maps_read != reads_before + 1 || stray_words != 0)
      fail($sformatf("%0d words read out after frame 1's framing error", stray_words));
    check_status(0, 1, 0, 0, 1);

    expect_map(maps[2], 2);
    queue_vectors(2, 2);
    queue_mask(2, 2, 1'b0, 1'b0);
    wait_maps(reads_before + 2);
    check_status(0, 1, 0, 0, 2);
    end_section();
  endtask

  // A vector framing error that acts while the mask input is in a frame and accepts no beat at that edge. The
  // error ends the update without a swap and flushes the vector buffer, the mask input drops the rest of its frame
  // with tready at 1, which needs no vector, and the next frame pair updates from the map before it. The error is
  // vector (0, ERROR_WORD) of frame 1 with tuser[0] = 1. With waiting set, mask beat (0, ERROR_WORD) is on offer and
  // waits for its vector when the error acts; otherwise the mask source has offered beats up to (0, MASK_PAUSE - 1)
  // only, and offers the rest from the third edge after the error beat's.
  localparam int ERROR_WORD = 10;
  localparam int MASK_PAUSE = 5;

  task automatic vector_error_case(input bit waiting);
    map_t maps [3];
    map_t empty;
    vector_beat_t rest [$];
    int reads_before;
    int offered;
    int left;
    int limit;
    longint mask_before;
    longint error_edge;
    longint release_edge;
    longint taken;

    begin_section(waiting ? "vector_error mask waiting" : "vector_error mask idle");
    both_resets();
    wait_config_settled();

    empty_map(empty);
    for (int f = 0; f < 3; f++) make_frame(f);
    warp_fuse_map(empty, vector_store[0], mask_store[0], default_config(), maps[0]);
    warp_fuse_map(maps[0], vector_store[2], mask_store[2], default_config(), maps[2]);

    reads_before = maps_read;
    expect_map(maps[0], 0);
    queue_vectors(0, 0);
    queue_mask(0, 0, 1'b0, 1'b0);
    wait_maps(reads_before + 1);
    check_status(0, 0, 0, 0, 1);

    // frame 1: vectors (0, 0) to (0, ERROR_WORD - 1), and the mask up to where it waits
    mask_before = mask_taken;
    queue_vectors(1, 1);
    while (vector_queue.size() > ERROR_WORD) rest.push_front(vector_queue.pop_back());
    rest[0].user[0] = 1'b1;
    rest[0].marked = 1'b1;
    queue_mask(1, 1, 1'b0, 1'b0);
    offered = waiting ? ERROR_WORD : MASK_PAUSE;
    if (!waiting) begin
      mask_queue[MASK_PAUSE].held = 1'b1;
      mask_holding = 1'b1;
    end
    while (mask_taken < mask_before + offered || vector_queue.size() != 0) begin
      @(posedge clk);
      if (mask_taken > mask_before + offered) stop("bench: frame 1's mask went past its vectors");
    end
    repeat (4) @(posedge clk);
    if (waiting && s_mask_tvalid !== 1'b1) stop("bench: mask beat (0, ERROR_WORD) is not on offer");
    if (!waiting && s_mask_tvalid !== 1'b0) stop("bench: a mask beat is on offer at the pause");

    // the error beat and the rest of frame 1's vectors, which the vector input drops
    step_off_edge();
    mask_edges.delete();
    watch_mask = 1'b1;
    marked_taken.delete();
    while (rest.size() != 0) vector_queue.push_back(rest.pop_front());
    while (marked_taken.size() == 0) @(posedge clk);
    error_edge = marked_taken[0];
    while (cycle < error_edge + 3) @(posedge clk);
    if (mask_edges.size() != 0 && mask_edges[0] <= error_edge + 1)
      stop($sformatf("bench: a mask beat was accepted at edge %0d, with the error beat at %0d", mask_edges[0],
                     error_edge));
    step_off_edge();
    release_edge = cycle;
    mask_holding = 1'b0;

    // no vector is offered from here on, so only a drop lets the mask frame's beats through
    left = MAP_WORDS - offered;
    limit = left + 3 * MAP_HEIGHT;
    while (mask_queue.size() != 0 && cycle < release_edge + limit) @(posedge clk);
    taken = mask_taken - mask_before - offered;
    if (vector_queue.size() != 0)
      fail($sformatf("frame 1's vector input left %0d of its beats after the error untaken", vector_queue.size()));
    if (mask_queue.size() != 0) begin
      fail($sformatf("frame 1's mask input took %0d of its %0d beats left in the %0d edges after the vector framing error at edge %0d, so it did not drop them",
                     taken, left, cycle - release_edge, error_edge));
    end else begin
      $display("directed: %s: vector framing error at edge %0d, frame 1's %0d mask beats left taken in %0d edges",
               section, error_edge, left, cycle - release_edge);
    end
    watch_mask = 1'b0;

    // an update that went on would have been read out by now
    while (cycle < error_edge + UPDATE_LIMIT) @(posedge clk);
    if (maps_read != reads_before + 1 || stray_words != 0)
      fail($sformatf("%0d words read out after frame 1's vector framing error", stray_words));
    check_status(0, 0, 1, 0, 1);

    expect_map(maps[2], 2);
    queue_vectors(2, 2);
    queue_mask(2, 2, 1'b0, 1'b0);
    wait_maps(reads_before + 2);
    check_status(0, 0, 1, 0, 2);
    end_section();
  endtask

  task automatic run_vector_error();
    vector_error_case(1'b1);
    vector_error_case(1'b0);
  endtask

  // The status set shown after presetn. Five vector framing errors cross, presetn is asserted offset clk cycles
  // later and held 3 us, and 15 more errors come while it is held. From the release on, VECTOR_ERRORS and
  // CONFIG_STATUS are read back to back.
  task automatic status_presetn_case(input int offset);
    bit [31:0] errors_read;
    bit [31:0] config_read;
    bit valid_seen;
    bit count_seen;
    int waits;
    int reads;
    real released;
    real read_start;
    real count_start;

    begin_section($sformatf("status_presetn offset %0d", offset));
    both_resets();
    queue_vector_errors(5, 3);
    repeat (STATUS_PCLK_CYCLES) @(posedge pclk);
    apb_read(VECTOR_ERRORS_ADDRESS, errors_read);
    if (errors_read != 5) fail($sformatf("VECTOR_ERRORS reads %0d before presetn, expected 5", errors_read));

    repeat (offset) @(negedge clk);
    #(clk_period / 4.0);
    presetn = 1'b0;
    fork
      begin
        #(500.0);
        queue_vector_errors(15, 3);
      end
      #(3000.0);
    join
    @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    released = $realtime;

    valid_seen = 1'b0;
    count_seen = 1'b0;
    for (reads = 0; reads < 12 && !(valid_seen && count_seen); reads++) begin
      read_start = $realtime;
      apb_read_now(VECTOR_ERRORS_ADDRESS, errors_read, waits);
      if (errors_read == 20 && !count_seen) count_start = read_start;
      if (reads == 0 && waits != 2)
        fail($sformatf("read in the first cycle after presetn had %0d wait states, expected 2", waits));
      if (errors_read != 0 && errors_read != 20)
        fail($sformatf("VECTOR_ERRORS reads %0d after presetn, expected 0 until the first status set and then 20",
                       errors_read));
      if (errors_read == 0 && valid_seen) fail("VECTOR_ERRORS reads 0 after STATUS_VALID read 1");
      if (errors_read == 20) count_seen = 1'b1;
      apb_read_now(CONFIG_STATUS_ADDRESS, config_read, waits);
      if (config_read[STATUS_VALID_BIT]) valid_seen = 1'b1;
      else if (count_seen) fail("STATUS_VALID reads 0 after VECTOR_ERRORS read 20");
      if (reads == 0 && (errors_read != 0 || config_read[STATUS_VALID_BIT]))
        fail($sformatf("first reads after presetn: VECTOR_ERRORS %0d, STATUS_VALID %b, expected 0 and 0", errors_read,
                       config_read[STATUS_VALID_BIT]));
    end
    if (!(valid_seen && count_seen))
      fail($sformatf("VECTOR_ERRORS did not read 20 with STATUS_VALID 1 in %0d read pairs after presetn", reads));
    else
      $display("directed: %s: VECTOR_ERRORS first reads 20 in the read whose setup phase starts %0.0f ns after the release",
               section, count_start - released);
    end_section();
  endtask

  // a status transfer takes at most 6 cycles of each clock, so 20 clk cycles of offset put presetn in each of its
  // phases
  task automatic run_status_presetn();
    for (int offset = 0; offset < 20; offset++) status_presetn_case(offset);
  endtask

  initial begin
    int seed;
    real limit_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    $display("directed: test %s, clk period %0.3f ns", test_name, clk_period);

    limit_us = 3000.0 * clk_period / 9.708;
    fork
      begin
        #(limit_us * 1000.0);
        stop($sformatf("watchdog: still running after %0.0f us", limit_us));
      end
    join_none

    repeat (3) @(posedge clk);
    case (test_name)
      "wait_boundary": run_wait_boundary();
      "first_beat_tlast": run_first_beat_tlast();
      "status_presetn": run_status_presetn();
      "vector_error": run_vector_error();
      "all": begin
        run_wait_boundary();
        run_first_beat_tlast();
        run_vector_error();
        run_status_presetn();
      end
      default: stop($sformatf("unknown test %s", test_name));
    endcase

    if (errors != 0) $fatal(1, "directed: %0d checks failed in %0d sections", errors, sections_failed);
    $display("DIRECTED PASS");
    $finish;
  end

endmodule
