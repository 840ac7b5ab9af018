`timescale 1ns/1ps

module map_sram_m512_tb;

  localparam int WORDS = 1000;
  localparam int LOWER_WORDS = 512;
  localparam int RESET_CYCLES = 20;
  localparam int TRAFFIC_CYCLES = 4000;
  localparam int SHOWN_ERRORS = 8;

  // check groups
  localparam int POWER_UP = 0;
  localparam int ALL_WORDS = 1;
  localparam int ALTERNATING = 2;
  localparam int ACROSS = 3;
  localparam int ENABLES_LOW = 4;
  localparam int RESET_STRETCH = 5;
  localparam int TRAFFIC = 6;
  localparam int GROUPS = 7;

  // check kinds
  localparam int AFTER_READ = 0;
  localparam int KEPT = 1;
  localparam int PINS = 2;
  localparam int KINDS = 3;

  // accesses
  localparam int IDLE = 0;
  localparam int READ = 1;
  localparam int WRITE = 2;

  // The second instance takes its first read from the upper macro at power-up and stays idle after
  // that, so that each macro is seen giving the first read while the select is still unknown.
  localparam int UNITS = 2;

  logic        clk = 1'b0;
  logic        enable [UNITS];
  logic        write_enable [UNITS];
  logic [9:0]  address [UNITS];
  logic [63:0] write_data [UNITS];
  logic [63:0] read_data [UNITS];

  always begin
    #4.167 clk = 1'b1;
    #4.166 clk = 1'b0;
  end

  map_sram dut (
    .clk          (clk),
    .enable       (enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data[0]),
    .read_data    (read_data[0])
  );

  map_sram dut_upper_first (
    .clk          (clk),
    .enable       (enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data[1]),
    .read_data    (read_data[1])
  );

  // macro pins, per unit and macro (0 lower, 1 upper)
  typedef struct packed {
    logic         men;
    logic         wen;
    logic         ren;
    logic [8:0]   addr;
    logic [63:0]  din;
    logic         dly;
    logic [63:0]  bm;
    logic [141:0] bist;
  } pins_t;

  pins_t pins [UNITS][2];

`define MACRO_PINS(path) {path.A_MEN, path.A_WEN, path.A_REN, path.A_ADDR, path.A_DIN, path.A_DLY, path.A_BM, \
    path.A_BIST_CLK, path.A_BIST_EN, path.A_BIST_MEN, path.A_BIST_WEN, path.A_BIST_REN, path.A_BIST_ADDR, \
    path.A_BIST_DIN, path.A_BIST_BM}

  assign pins[0][0] = `MACRO_PINS(dut.u_macro_lower);
  assign pins[0][1] = `MACRO_PINS(dut.u_macro_upper);
  assign pins[1][0] = `MACRO_PINS(dut_upper_first.u_macro_lower);
  assign pins[1][1] = `MACRO_PINS(dut_upper_first.u_macro_upper);

`undef MACRO_PINS

  // random numbers (xorshift32)
  int unsigned random_state = 32'h5d1c_83a7;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [63:0] random_data();
    return {random_word(), random_word()};
  endfunction

  // reference: each instance's words and its last read
  logic [63:0] reference [UNITS][WORDS];
  logic [63:0] expected [UNITS];
  bit          expected_valid [UNITS];
  bit          expected_fresh [UNITS];
  int          expected_address [UNITS];
  int          expected_group [UNITS];
  int          group = POWER_UP;
  int          cycle = 0;

  // results
  int accesses [UNITS][GROUPS][3];
  int unknown_before_read [UNITS];
  int checks [GROUPS][KINDS];
  int failures [GROUPS][KINDS];
  int kept_across [GROUPS];
  int errors = 0;

  function automatic string group_name(int index);
    case (index)
      POWER_UP: return "power-up";
      ALL_WORDS: return "all words";
      ALTERNATING: return "alternating reads";
      ACROSS: return "across macros";
      ENABLES_LOW: return "enables low";
      RESET_STRETCH: return "reset stretch";
      default: return "random traffic";
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      AFTER_READ: return "read at t+1";
      KEPT: return "kept";
      default: return "pins";
    endcase
  endfunction

  function automatic string unit_name(int unit);
    return unit == 0 ? "dut" : "dut_upper_first";
  endfunction

  function automatic string macro_name(int macro);
    return macro == 0 ? "u_macro_lower" : "u_macro_upper";
  endfunction

  task automatic fail(int check_group, int kind, string message);
    errors++;
    failures[check_group][kind]++;
    if (errors <= SHOWN_ERRORS) begin
      $error("map_sram_m512: %s: %s", group_name(check_group), message);
    end
  endtask

  // one macro's pins against the enable rules and tie-offs
  task automatic check_pins(int unit, int macro);
    pins_t actual;
    bit    addressed;
    bit    write;
    string wrong;

    actual = pins[unit][macro];
    addressed = enable[unit] === 1'b1 && address[unit][9] === 1'(macro);
    write = write_enable[unit] === 1'b1;
    wrong = "";
    if (actual.men !== addressed) wrong = {wrong, $sformatf(" A_MEN %b (expected %b)", actual.men, addressed)};
    if (actual.wen !== (addressed & write)) wrong = {wrong, $sformatf(" A_WEN %b (expected %b)", actual.wen, addressed & write)};
    if (actual.ren !== (addressed & !write)) wrong = {wrong, $sformatf(" A_REN %b (expected %b)", actual.ren, addressed & !write)};
    if (addressed && actual.addr !== 9'(address[unit] - LOWER_WORDS * macro)) begin
      wrong = {wrong, $sformatf(" A_ADDR %0d (expected %0d)", actual.addr, address[unit] - LOWER_WORDS * macro)};
    end
    if (addressed && write && actual.din !== write_data[unit]) begin
      wrong = {wrong, $sformatf(" A_DIN %h (expected %h)", actual.din, write_data[unit])};
    end
    if (actual.dly !== 1'b1) wrong = {wrong, $sformatf(" A_DLY %b", actual.dly)};
    if (actual.bm !== '1) wrong = {wrong, $sformatf(" A_BM %h", actual.bm)};
    if (actual.bist !== '0) wrong = {wrong, " A_BIST_* not all 0"};

    checks[group][PINS]++;
    if (wrong != "") begin
      fail(group, PINS, $sformatf("pins at cycle %0d, %s, enable %b write_enable %b address %0d: %s%s", cycle,
           unit_name(unit), enable[unit], write_enable[unit], address[unit], macro_name(macro), wrong));
    end
  endtask

  // read data of the last read, then the access taken at this edge
  task automatic check_unit(int unit);
    int kind;
    int word;

    if (!expected_valid[unit] && $isunknown(read_data[unit])) begin
      unknown_before_read[unit]++;
    end
    if (expected_valid[unit]) begin
      kind = expected_fresh[unit] ? AFTER_READ : KEPT;
      checks[kind == AFTER_READ ? expected_group[unit] : group][kind]++;
      if (read_data[unit] !== expected[unit]) begin
        fail(kind == AFTER_READ ? expected_group[unit] : group, kind,
             $sformatf("%s at cycle %0d, %s, read of address %0d: read_data %h, expected %h", kind_name(kind), cycle,
                       unit_name(unit), expected_address[unit], read_data[unit], expected[unit]));
      end
    end

    for (int macro = 0; macro < 2; macro++) begin
      check_pins(unit, macro);
    end

    // a write or idle cycle on the other macro right after a read
    if (expected_fresh[unit] && !(enable[unit] === 1'b1 && write_enable[unit] === 1'b0)
        && address[unit][9] !== 1'(expected_address[unit] >= LOWER_WORDS)) begin
      kept_across[group]++;
    end

    word = int'(address[unit]);
    expected_fresh[unit] = 1'b0;
    if (enable[unit] === 1'b1 && write_enable[unit] === 1'b1) begin
      reference[unit][word] = write_data[unit];
      accesses[unit][group][WRITE]++;
    end else if (enable[unit] === 1'b1) begin
      expected[unit] = reference[unit][word];
      expected_valid[unit] = 1'b1;
      expected_fresh[unit] = 1'b1;
      expected_address[unit] = word;
      expected_group[unit] = group;
      accesses[unit][group][READ]++;
    end else begin
      accesses[unit][group][IDLE]++;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    for (int unit = 0; unit < UNITS; unit++) begin
      check_unit(unit);
    end
  end

  // stimulus, driven at the falling edge for the rising edge that follows
  function automatic void set_access(int unit, int kind, int word);
    enable[unit] = kind != IDLE;
    write_enable[unit] = kind == WRITE || (kind == IDLE && random_below(2) == 1);
    address[unit] = 10'(word);
    write_data[unit] = random_data();
  endfunction

  task automatic access(int kind, int word);
    set_access(0, kind, word);
    set_access(1, IDLE, random_below(WORDS));
    @(negedge clk);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      access(IDLE, random_below(WORDS));
    end
  endtask

  function automatic int random_lower();
    return random_below(LOWER_WORDS);
  endfunction

  function automatic int random_upper();
    return LOWER_WORDS + random_below(WORDS - LOWER_WORDS);
  endfunction

  task automatic read_all(bit descending);
    for (int index = 0; index < WORDS; index++) begin
      access(READ, descending ? WORDS - 1 - index : index);
    end
  endtask

  // both instances write the boundary words, then read first from different macros
  task automatic power_up();
    int words [4] = '{0, 511, 512, 999};
    int first_reads [2][4] = '{'{511, 999, 0, 512}, '{512, 0, 999, 511}};

    group = POWER_UP;
    for (int unit = 0; unit < UNITS; unit++) begin
      set_access(unit, IDLE, random_below(WORDS));
    end
    repeat (3) @(negedge clk);
    for (int index = 0; index < 4; index++) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        set_access(unit, WRITE, words[index]);
      end
      @(negedge clk);
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      set_access(unit, IDLE, random_below(WORDS));
    end
    @(negedge clk);
    for (int index = 0; index < 4; index++) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        set_access(unit, READ, first_reads[unit][index]);
      end
      @(negedge clk);
      if (index == 2) begin
        for (int unit = 0; unit < UNITS; unit++) begin
          set_access(unit, IDLE, first_reads[unit][0]);
        end
        @(negedge clk);
      end
    end
    idle_cycles(2);
  endtask

  // a write then a read of the other macro, a read then a write or idle cycle on the other
  task automatic across_pair(int first, int second);
    access(WRITE, first);
    access(READ, second);
    access(READ, first);
    access(WRITE, second);
    access(READ, second);
    access(IDLE, first);
    access(IDLE, first);
    access(READ, first);
    access(WRITE, second);
    access(WRITE, first);
    access(READ, second);
    access(READ, first);
  endtask

  task automatic random_traffic(int cycles);
    int kind;
    int word;
    int last_word;
    int choice;

    last_word = 0;
    for (int index = 0; index < cycles; index++) begin
      choice = random_below(100);
      kind = choice < 40 ? READ : choice < 75 ? WRITE : IDLE;
      choice = random_below(100);
      if (choice < 25) begin
        word = last_word >= LOWER_WORDS ? random_lower() : random_upper();
      end else if (choice < 35) begin
        word = last_word;
      end else if (choice < 45) begin
        case (random_below(4))
          0: word = 0;
          1: word = 511;
          2: word = 512;
          default: word = 999;
        endcase
      end else begin
        word = random_below(WORDS);
      end
      access(kind, word);
      if (kind != IDLE) begin
        last_word = word;
      end
    end
  endtask

  initial begin
    #2_000_000;
    $fatal(1, "map_sram_m512: time-out at cycle %0d", cycle);
  end

  initial begin
    int unsigned seed;
    int          total;
    int          failed;
    int          kind_failed [KINDS];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed * 32'h9e37_79b9) ^ 32'h5d1c_83a7;
    for (int unit = 0; unit < UNITS; unit++) begin
      enable[unit] = 1'b0;
      write_enable[unit] = 1'b0;
      address[unit] = '0;
      write_data[unit] = '0;
      expected_valid[unit] = 1'b0;
      expected_fresh[unit] = 1'b0;
    end
    @(negedge clk);

    power_up();

    group = ALL_WORDS;
    for (int word = 0; word < WORDS; word++) begin
      access(WRITE, word);
    end
    read_all(1'b0);

    group = ALTERNATING;
    for (int step = 0; step < 256; step++) begin
      access(READ, 511 - step);
      access(READ, 512 + step);
      access(READ, step);
      access(READ, 999 - step);
    end

    group = ACROSS;
    across_pair(511, 512);
    across_pair(512, 511);
    across_pair(0, 999);
    across_pair(999, 0);
    for (int pair = 0; pair < 16; pair++) begin
      if (pair % 2 == 0) begin
        across_pair(random_lower(), random_upper());
      end else begin
        across_pair(random_upper(), random_lower());
      end
    end

    group = ENABLES_LOW;
    for (int round = 0; round < 60; round++) begin
      access(READ, random_below(WORDS));
      idle_cycles(1 + random_below(12));
      if (round % 4 == 3) begin
        access(WRITE, random_below(WORDS));
        idle_cycles(1 + random_below(4));
      end
    end

    group = RESET_STRETCH;
    access(READ, random_upper());
    idle_cycles(RESET_CYCLES);
    access(READ, random_lower());
    idle_cycles(RESET_CYCLES);
    read_all(1'b1);
    idle_cycles(RESET_CYCLES);

    group = TRAFFIC;
    random_traffic(TRAFFIC_CYCLES);
    read_all(1'b0);
    idle_cycles(2);

    total = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_failed[kind] = 0;
    end
    for (int index = 0; index < GROUPS; index++) begin
      failed = 0;
      for (int kind = 0; kind < KINDS; kind++) begin
        failed += failures[index][kind];
        kind_failed[kind] += failures[index][kind];
        total += checks[index][kind];
      end
      $display("map_sram_m512: %s: %0d reads, %0d writes, %0d idle; %0d words checked at t+1, %0d kept (%0d across macros), %0d pin checks, %0d failed%s",
               group_name(index), accesses[0][index][READ], accesses[0][index][WRITE], accesses[0][index][IDLE],
               checks[index][AFTER_READ], checks[index][KEPT], kept_across[index], checks[index][PINS], failed,
               failed == 0 ? "" : $sformatf(" (%0d read at t+1, %0d kept, %0d pins)", failures[index][AFTER_READ],
                                            failures[index][KEPT], failures[index][PINS]));
    end
    $display("map_sram_m512: dut_upper_first: %0d reads, %0d writes at power-up, idle after",
             accesses[1][POWER_UP][READ], accesses[1][POWER_UP][WRITE]);
    $display("map_sram_m512: read_data unknown before the first read: %0d edges of dut, %0d of dut_upper_first",
             unknown_before_read[0], unknown_before_read[1]);
    $display("map_sram_m512: seed %0d, %0d cycles, %0d checks on both instances", seed, cycle, total);

    for (int index = 0; index < GROUPS; index++) begin
      if (checks[index][AFTER_READ] == 0 || checks[index][PINS] == 0) begin
        fail(index, AFTER_READ, "no read or pins checked in the group");
      end
    end
    if (kept_across[ACROSS] == 0 || kept_across[ENABLES_LOW] == 0 || kept_across[TRAFFIC] == 0) begin
      fail(ACROSS, KEPT, "no read followed by a write or idle cycle on the other macro");
    end
    if (errors != 0) begin
      $fatal(1, "map_sram_m512: %0d checks failed: %0d read at t+1, %0d kept, %0d pins", errors,
             kind_failed[AFTER_READ], kind_failed[KEPT], kind_failed[PINS]);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
