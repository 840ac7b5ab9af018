module fusion_lane_tb;

  localparam int LATENCY = 4;

  logic         clk = 1'b0;
  logic [63:0]  neighbours = '0;
  logic [2:0]   frac_x = '0;
  logic [2:0]   frac_y = '0;
  logic [11:0]  mask_element = '0;
  logic [127:0] gains = '0;
  logic [127:0] thresholds = '0;
  logic [15:0]  fused;

  fusion_lane dut (
    .clk(clk),
    .neighbours(neighbours),
    .frac_x(frac_x),
    .frac_y(frac_y),
    .mask_element(mask_element),
    .gains(gains),
    .thresholds(thresholds),
    .fused(fused)
  );

  always #5 clk = ~clk;

  // reference
  function automatic int blend(int from, int to, int gain);
    return from + (((to - from) * gain + 128) >>> 8);
  endfunction

  // warped label, confidence and age as {label, confidence, age}
  function automatic logic [15:0] reference_warped(input logic [63:0] element, input logic [2:0] x,
                                                   input logic [2:0] y, output bit empty, output bit tie);
    int fx;
    int fy;
    int weight [4];
    int score [4];
    int total [4];
    int sum;
    int best;
    int chosen;
    fx = int'(x);
    fy = int'(y);
    weight[0] = (8 - fx) * (8 - fy);
    weight[1] = fx * (8 - fy);
    weight[2] = (8 - fx) * fy;
    weight[3] = fx * fy;
    sum = 0;
    for (int i = 0; i < 4; i++) begin
      score[i] = weight[i] * int'(element[16 * i + 4 +: 8]);
      sum += score[i];
    end
    for (int i = 0; i < 4; i++) begin
      total[i] = 0;
      for (int j = 0; j < 4; j++) begin
        if (element[16 * j + 12 +: 4] == element[16 * i + 12 +: 4]) begin
          total[i] += score[j];
        end
      end
    end
    best = 0;
    chosen = 0;
    for (int i = 0; i < 4; i++) begin
      if (total[i] > best) begin
        best = total[i];
        chosen = i;
      end
    end
    empty = best == 0;
    tie = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!empty && total[i] == best && element[16 * i + 12 +: 4] != element[16 * chosen + 12 +: 4]) begin
        tie = 1'b1;
      end
    end
    if (empty) begin
      return 16'h0000;
    end
    return {element[16 * chosen + 12 +: 4], 8'((sum + 32) >> 6), element[16 * chosen +: 4]};
  endfunction

  function automatic logic [15:0] reference_fused(logic [63:0] element, logic [2:0] x, logic [2:0] y,
                                                  logic [11:0] mask, logic [127:0] gain_set,
                                                  logic [127:0] threshold_set);
    logic [15:0] warped;
    int label;
    int confidence;
    int age;
    int mask_label;
    int mask_confidence;
    int gain;
    int threshold;
    bit empty;
    bit tie;
    warped = reference_warped(element, x, y, empty, tie);
    label = int'(warped[15:12]);
    confidence = int'(warped[11:4]);
    age = int'(warped[3:0]);
    mask_label = int'(mask[11:8]);
    mask_confidence = int'(mask[7:0]);
    gain = int'(gain_set[8 * label +: 8]);
    threshold = int'(threshold_set[8 * label +: 8]);
    if (mask_label == label) begin
      return {4'(label), 8'(blend(confidence, mask_confidence, gain)), 4'(age < 15 ? age + 1 : 15)};
    end
    if (mask_confidence > confidence + threshold) begin
      return {4'(mask_label), 8'(mask_confidence), 4'd0};
    end
    return {4'(label), 8'(blend(confidence, 0, gain)), 4'(age)};
  endfunction

  // random numbers (xorshift32)
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // results in flight
  logic [15:0] expected [LATENCY];
  logic        pending [LATENCY];
  string       case_name [LATENCY];
  int          passed = 0;
  int          failed = 0;

  task automatic check_oldest();
    if (pending[LATENCY - 1]) begin
      if (fused === expected[LATENCY - 1]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("mismatch in %s: fused %h, expected %h", case_name[LATENCY - 1], fused, expected[LATENCY - 1]);
        end
      end
    end
    for (int i = LATENCY - 1; i > 0; i--) begin
      expected[i] = expected[i - 1];
      pending[i] = pending[i - 1];
      case_name[i] = case_name[i - 1];
    end
  endtask

  // cases reached by random stimulus
  int empty_votes = 0;
  int ties = 0;
  int label_matches = 0;
  int ages_held_at_15 = 0;
  int changes_accepted = 0;
  int changes_rejected = 0;
  int accepted_one_above = 0;
  int rejected_at_threshold = 0;

  task automatic tally(logic [63:0] element, logic [2:0] x, logic [2:0] y, logic [11:0] mask);
    logic [15:0] warped;
    int          margin;
    bit          empty;
    bit          tie;
    warped = reference_warped(element, x, y, empty, tie);
    margin = int'(mask[7:0]) - int'(warped[11:4]) - int'(thresholds[8 * warped[15:12] +: 8]);
    empty_votes += int'(empty);
    ties += int'(tie);
    if (mask[11:8] == warped[15:12]) begin
      label_matches++;
      ages_held_at_15 += int'(warped[3:0] == 4'd15);
    end else if (margin > 0) begin
      changes_accepted++;
      accepted_one_above += int'(margin == 1);
    end else begin
      changes_rejected++;
      rejected_at_threshold += int'(margin == 0);
    end
  endtask

  task automatic apply(logic [63:0] element, logic [2:0] x, logic [2:0] y, logic [11:0] mask, string name);
    @(negedge clk);
    check_oldest();
    neighbours = element;
    frac_x = x;
    frac_y = y;
    mask_element = mask;
    expected[0] = reference_fused(element, x, y, mask, gains, thresholds);
    pending[0] = 1'b1;
    case_name[0] = name;
  endtask

  task automatic idle();
    @(negedge clk);
    check_oldest();
    pending[0] = 1'b0;
  endtask

  // gains and thresholds change only with the pipeline empty
  task automatic configure(logic [127:0] gain_set, logic [127:0] threshold_set);
    for (int i = 0; i < LATENCY; i++) begin
      idle();
    end
    gains = gain_set;
    thresholds = threshold_set;
  endtask

  // directed cases with worked results
  function automatic logic [15:0] element_of(int label, int confidence, int age);
    return {4'(label), 8'(confidence), 4'(age)};
  endfunction

  task automatic directed(logic [63:0] element, logic [2:0] x, logic [2:0] y, logic [11:0] mask,
                          logic [15:0] worked, string name);
    logic [15:0] model;
    model = reference_fused(element, x, y, mask, gains, thresholds);
    if (model !== worked) begin
      failed++;
      $display("reference disagrees in %s: %h, worked %h", name, model, worked);
    end
    apply(element, x, y, mask, name);
  endtask

  task automatic directed_cases();
    logic [127:0] gain_set;
    logic [127:0] threshold_set;
    logic [63:0]  silent;
    for (int label = 0; label < 16; label++) begin
      gain_set[8 * label +: 8] = 8'd64;
      threshold_set[8 * label +: 8] = 8'd32;
    end
    gain_set[8 * 2 +: 8] = 8'd100;
    threshold_set[8 * 2 +: 8] = 8'd10;
    gain_set[8 * 3 +: 8] = 8'd255;
    threshold_set[8 * 3 +: 8] = 8'd5;
    threshold_set[8 * 4 +: 8] = 8'd20;
    gain_set[8 * 5 +: 8] = 8'd0;
    threshold_set[8 * 5 +: 8] = 8'd0;
    gain_set[8 * 6 +: 8] = 8'd255;
    threshold_set[8 * 6 +: 8] = 8'd40;
    gain_set[8 * 7 +: 8] = 8'd0;
    gain_set[8 * 8 +: 8] = 8'd128;
    threshold_set[8 * 8 +: 8] = 8'd255;
    gain_set[8 * 9 +: 8] = 8'd128;
    gain_set[8 * 10 +: 8] = 8'd255;
    threshold_set[8 * 10 +: 8] = 8'd0;
    gain_set[8 * 11 +: 8] = 8'd1;
    threshold_set[8 * 11 +: 8] = 8'd100;
    configure(gain_set, threshold_set);

    // every score zero
    silent = {element_of(8, 0, 12), element_of(7, 0, 11), element_of(6, 0, 10), element_of(5, 0, 9)};
    directed(silent, 3'd3, 3'd5, {4'd4, 8'd10}, 16'h0000, "empty vote, change rejected");
    directed(silent, 3'd3, 3'd5, {4'd4, 8'd32}, 16'h0000, "empty vote, change at threshold");
    directed(silent, 3'd3, 3'd5, {4'd4, 8'd33}, 16'h4210, "empty vote, change accepted");
    directed(silent, 3'd3, 3'd5, {4'd0, 8'd200}, 16'h0321, "empty vote, mask label 0");
    directed({element_of(3, 255, 5), element_of(3, 255, 5), element_of(3, 255, 5), element_of(7, 0, 9)},
             3'd0, 3'd0, {4'd0, 8'd100}, 16'h0191, "empty vote, confident neighbours at zero weight");

    // ties and repeated labels
    directed({element_of(2, 50, 5), element_of(4, 200, 1), element_of(2, 100, 7), element_of(9, 100, 3)},
             3'd4, 3'd0, {4'd9, 8'd0}, 16'h9324, "tie, neighbour 0 wins");
    directed({element_of(5, 40, 13), element_of(3, 80, 12), element_of(6, 80, 11), element_of(1, 0, 2)},
             3'd4, 3'd4, {4'd3, 8'd90}, 16'h600B, "tie, neighbour 1 wins, change at threshold");
    directed({element_of(5, 40, 13), element_of(3, 80, 12), element_of(6, 80, 11), element_of(1, 0, 2)},
             3'd4, 3'd4, {4'd3, 8'd91}, 16'h35B0, "tie, neighbour 1 wins, change accepted");
    directed({element_of(7, 70, 8), element_of(9, 30, 14), element_of(7, 60, 4), element_of(2, 100, 1)},
             3'd4, 3'd4, {4'd7, 8'd200}, 16'h7415, "two neighbours carry the winning label, gain 0");
    directed({element_of(3, 90, 15), element_of(3, 90, 9), element_of(3, 90, 2), element_of(1, 250, 6)},
             3'd4, 3'd4, {4'd3, 8'd255}, 16'h3FF3, "three neighbours outvote the largest score");
    directed({element_of(4, 0, 0), element_of(8, 255, 0), element_of(8, 3, 13), element_of(2, 0, 1)},
             3'd1, 3'd0, {4'd5, 8'd255}, 16'h800D, "small score wins, confidence rounds to 0");
    directed({element_of(4, 0, 0), element_of(8, 255, 0), element_of(8, 3, 13), element_of(2, 0, 1)},
             3'd1, 3'd0, {4'd8, 8'd255}, 16'h880E, "small score wins, mask matches");

    // hysteresis at the threshold
    directed({48'd0, element_of(4, 100, 7)}, 3'd0, 3'd0, {4'd5, 8'd120}, 16'h44B7, "change at threshold");
    directed({48'd0, element_of(4, 100, 7)}, 3'd0, 3'd0, {4'd5, 8'd121}, 16'h5790, "change one above threshold");
    directed({48'd0, element_of(11, 200, 15)}, 3'd0, 3'd0, {4'd5, 8'd255}, 16'hBC7F, "threshold sum above 255");
    directed({48'd0, element_of(8, 1, 2)}, 3'd0, 3'd0, {4'd5, 8'd255}, 16'h8012, "threshold 255");
    directed({48'd0, element_of(10, 77, 6)}, 3'd0, 3'd0, {4'd5, 8'd77}, 16'hA006, "threshold 0, equal confidence");
    directed({48'd0, element_of(10, 77, 6)}, 3'd0, 3'd0, {4'd5, 8'd78}, 16'h54E0, "threshold 0, one above");

    // blend extremes and age
    directed({element_of(4, 0, 0), element_of(4, 0, 0), element_of(10, 3, 14), element_of(2, 0, 1)},
             3'd1, 3'd0, {4'd10, 8'd255}, 16'hAFEF, "gain 255 from 0 to 255");
    directed({48'd0, element_of(10, 255, 15)}, 3'd0, 3'd0, {4'd10, 8'd0}, 16'hA01F, "gain 255 from 255 to 0, age 15");
    directed({48'd0, element_of(10, 255, 14)}, 3'd0, 3'd0, {4'd10, 8'd255}, 16'hAFFF, "gain 255 at 255, age 14");
    directed({48'd0, element_of(5, 200, 3)}, 3'd0, 3'd0, {4'd6, 8'd150}, 16'h5C83, "gain 0, change rejected");
    directed({48'd0, element_of(5, 200, 9)}, 3'd0, 3'd0, {4'd5, 8'd0}, 16'h5C8A, "gain 0, mask confidence 0");
  endtask

  // random cases
  function automatic logic [127:0] random_settings();
    logic [127:0] settings;
    for (int label = 0; label < 16; label++) begin
      case (random_below(6))
        0: settings[8 * label +: 8] = 8'd0;
        1: settings[8 * label +: 8] = 8'd255;
        default: settings[8 * label +: 8] = 8'(random_below(256));
      endcase
    end
    return settings;
  endfunction

  function automatic int random_confidence();
    case (random_below(8))
      0: return 0;
      1: return 255;
      default: return random_below(256);
    endcase
  endfunction

  function automatic int random_age();
    case (random_below(4))
      0: return 15;
      1: return 14;
      default: return random_below(16);
    endcase
  endfunction

  task automatic random_case(int label_range);
    logic [63:0]  element;
    logic [2:0]   x;
    logic [2:0]   y;
    logic [15:0]  warped;
    int           label;
    int           confidence;
    int           age;
    int           mask_label;
    int           mask_confidence;
    int           boundary;
    bit           empty;
    bit           tie;
    for (int i = 0; i < 4; i++) begin
      label = random_below(label_range);
      confidence = random_confidence();
      age = random_age();
      element[16 * i +: 16] = element_of(label, confidence, age);
    end
    x = 3'(random_below(8));
    y = 3'(random_below(8));

    // equal confidences at symmetric weights give ties between labels
    if (random_below(4) == 0) begin
      confidence = random_confidence();
      for (int i = 0; i < 4; i++) begin
        element[16 * i + 4 +: 8] = 8'(confidence);
      end
      x = 3'(4 * random_below(2));
      y = 3'(4 * random_below(2));
    end

    warped = reference_warped(element, x, y, empty, tie);
    case (random_below(4))
      0: mask_label = int'(warped[15:12]);
      1: mask_label = int'(element[16 * random_below(4) + 12 +: 4]);
      default: mask_label = random_below(16);
    endcase
    mask_confidence = random_confidence();
    if (random_below(4) == 0) begin
      boundary = int'(warped[11:4]) + int'(thresholds[8 * warped[15:12] +: 8]) + random_below(3) - 1;
      if (boundary >= 0 && boundary <= 255) begin
        mask_confidence = boundary;
      end
    end
    tally(element, x, y, {4'(mask_label), 8'(mask_confidence)});
    apply(element, x, y, {4'(mask_label), 8'(mask_confidence)}, "random");
  endtask

  int unsigned  seed;
  int           vectors;
  logic [127:0] random_gains;
  logic [127:0] random_thresholds;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed | 32'h1;
    end
    if (!$value$plusargs("vectors=%d", vectors)) begin
      vectors = 100000;
    end
    for (int i = 0; i < LATENCY; i++) begin
      pending[i] = 1'b0;
    end

    directed_cases();

    for (int batch = 0; batch < 50; batch++) begin
      random_gains = random_settings();
      random_thresholds = random_settings();
      configure(random_gains, random_thresholds);
      for (int i = 0; i < vectors / 50; i++) begin
        random_case(batch % 2 == 0 ? 3 : 16);
      end
    end

    for (int i = 0; i < LATENCY; i++) begin
      idle();
    end
    $display("empty votes %0d, ties %0d, matches %0d (age 15: %0d)", empty_votes, ties, label_matches, ages_held_at_15);
    $display("changes accepted %0d (one above threshold: %0d), rejected %0d (at threshold: %0d)",
             changes_accepted, accepted_one_above, changes_rejected, rejected_at_threshold);
    if (empty_votes == 0 || ties == 0 || ages_held_at_15 == 0 || accepted_one_above == 0 || rejected_at_threshold == 0) begin
      failed++;
      $display("random stimulus never reached a corner case");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fusion_lane: %0d checks failed", failed);
    end
    $display("PASS");
    $finish;
  end

endmodule
