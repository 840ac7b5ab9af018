package region_model_pkg;

  // map geometry
  localparam int MAP_WIDTH = 160;
  localparam int MAP_HEIGHT = 100;
  localparam int ROW_WORDS = 40;
  localparam int MAP_WORDS = MAP_HEIGHT * ROW_WORDS;
  localparam int VECTOR_ROWS = 25;
  localparam int VECTOR_WORDS = VECTOR_ROWS * ROW_WORDS;
  localparam int LABELS = 16;
  localparam int AGE_LIMIT = 15;

  typedef bit [63:0] map_t [MAP_WORDS];
  typedef bit [47:0] mask_frame_t [MAP_WORDS];
  typedef bit [15:0] vector_frame_t [VECTOR_WORDS];
  typedef bit [15:0][7:0] table_t;

  typedef struct packed {
    table_t gain;
    table_t threshold;
  } config_t;

  // fusion cases, counted so that a test can show what it reached
  localparam int CASE_EMPTY_VOTE = 0;
  localparam int CASE_TIE = 1;
  localparam int CASE_SHARED_WINNER = 2;
  localparam int CASE_KEEP = 3;
  localparam int CASE_BLEND_UP = 4;
  localparam int CASE_BLEND_DOWN = 5;
  localparam int CASE_ACCEPT = 6;
  localparam int CASE_REJECT = 7;
  localparam int CASE_THRESHOLD_EDGE = 8;
  localparam int CASE_AGE_SATURATED = 9;
  localparam int CASE_OUTSIDE = 10;
  localparam int CASE_SHADOWED_LABEL = 11;
  localparam int CASES = 12;

  typedef int unsigned case_count_t [CASES];

  function automatic string case_name(int index);
    case (index)
      CASE_EMPTY_VOTE: return "empty_vote";
      CASE_TIE: return "tie";
      CASE_SHARED_WINNER: return "shared_winner";
      CASE_KEEP: return "keep";
      CASE_BLEND_UP: return "blend_up";
      CASE_BLEND_DOWN: return "blend_down";
      CASE_ACCEPT: return "accept";
      CASE_REJECT: return "reject";
      CASE_THRESHOLD_EDGE: return "threshold_edge";
      CASE_AGE_SATURATED: return "age_saturated";
      CASE_OUTSIDE: return "outside";
      CASE_SHADOWED_LABEL: return "shadowed_label";
      default: return "unknown";
    endcase
  endfunction

  // packing
  function automatic bit [15:0] pack_element(bit [3:0] label, bit [7:0] confidence, bit [3:0] age);
    return {label, confidence, age};
  endfunction

  function automatic bit [3:0] element_label(bit [15:0] element);
    return element[15:12];
  endfunction

  function automatic bit [7:0] element_confidence(bit [15:0] element);
    return element[11:4];
  endfunction

  function automatic bit [3:0] element_age(bit [15:0] element);
    return element[3:0];
  endfunction

  function automatic bit [15:0] word_element(bit [63:0] word, int index);
    return word[16*index +: 16];
  endfunction

  function automatic bit [63:0] pack_word(bit [15:0] element0, bit [15:0] element1, bit [15:0] element2, bit [15:0] element3);
    return {element3, element2, element1, element0};
  endfunction

  function automatic bit [11:0] pack_mask_element(bit [3:0] label, bit [7:0] confidence);
    return {label, confidence};
  endfunction

  function automatic bit [11:0] beat_element(bit [47:0] beat, int index);
    return beat[12*index +: 12];
  endfunction

  function automatic bit [47:0] pack_beat(bit [11:0] element0, bit [11:0] element1, bit [11:0] element2, bit [11:0] element3);
    return {element3, element2, element1, element0};
  endfunction

  function automatic bit [15:0] pack_vector(bit signed [7:0] dx, bit signed [7:0] dy);
    return {dy, dx};
  endfunction

  function automatic int word_index(int row, int word);
    return row * ROW_WORDS + word;
  endfunction

  function automatic config_t default_config();
    config_t settings;
    for (int label = 0; label < LABELS; label++) begin
      settings.gain[label] = 8'd64;
      settings.threshold[label] = 8'd32;
    end
    return settings;
  endfunction

  function automatic void empty_map(output map_t map);
    foreach (map[i]) map[i] = '0;
  endfunction

  function automatic bit [15:0] map_element(const ref map_t map, input int x, input int y);
    if (x < 0 || x >= MAP_WIDTH || y < 0 || y >= MAP_HEIGHT) return '0;
    return word_element(map[y * ROW_WORDS + x / 4], x % 4);
  endfunction

  // fusion of one element
  function automatic void bilinear_weights(bit [2:0] frac_x, bit [2:0] frac_y, output int unsigned weight [4]);
    int unsigned fx;
    int unsigned fy;
    fx = int'(frac_x);
    fy = int'(frac_y);
    weight[0] = (8 - fx) * (8 - fy);
    weight[1] = fx * (8 - fy);
    weight[2] = (8 - fx) * fy;
    weight[3] = fx * fy;
  endfunction

  function automatic int blend(int from, int to, int gain);
    return from + (((to - from) * gain + 128) >>> 8);
  endfunction

  function automatic bit [15:0] fuse_element_cases(input bit [15:0] neighbour [4], input int unsigned weight [4],
                                                   input bit [11:0] mask_element, input table_t gain,
                                                   input table_t threshold, output bit [CASES-1:0] cases);
    int unsigned score [4];
    int unsigned total [4];
    int unsigned best;
    int unsigned sum;
    int winner;
    int warped_label;
    int warped_confidence;
    int warped_age;
    int mask_label;
    int mask_confidence;
    int carriers;
    bit [15:0] fused;

    cases = '0;
    sum = 0;
    for (int i = 0; i < 4; i++) begin
      score[i] = weight[i] * element_confidence(neighbour[i]);
      sum += score[i];
    end

    // label vote
    best = 0;
    for (int i = 0; i < 4; i++) begin
      total[i] = 0;
      for (int j = 0; j < 4; j++) begin
        if (element_label(neighbour[j]) == element_label(neighbour[i])) total[i] += score[j];
      end
      if (total[i] > best) best = total[i];
    end
    winner = 0;
    for (int i = 3; i >= 0; i--) begin
      if (total[i] == best) winner = i;
    end

    if (best == 0) begin
      cases[CASE_EMPTY_VOTE] = 1'b1;
      warped_label = 0;
      warped_confidence = 0;
      warped_age = 0;
    end else begin
      warped_label = element_label(neighbour[winner]);
      warped_confidence = (sum + 32) >> 6;
      warped_age = element_age(neighbour[winner]);
      carriers = 0;
      for (int i = 0; i < 4; i++) begin
        if (total[i] == best && element_label(neighbour[i]) != warped_label) cases[CASE_TIE] = 1'b1;
        if (element_label(neighbour[i]) == warped_label && weight[i] != 0 &&
            element_age(neighbour[i]) != warped_age)
          carriers++;
        if (element_label(neighbour[i]) != warped_label && weight[i] != 0 && score[i] == 0 &&
            element_label(neighbour[i]) != 0)
          cases[CASE_SHADOWED_LABEL] = 1'b1;
      end
      if (carriers > 0) cases[CASE_SHARED_WINNER] = 1'b1;
    end

    // blend or hysteresis
    mask_label = mask_element[11:8];
    mask_confidence = mask_element[7:0];
    if (mask_label == warped_label) begin
      cases[CASE_KEEP] = 1'b1;
      if (mask_confidence > warped_confidence) cases[CASE_BLEND_UP] = 1'b1;
      if (mask_confidence < warped_confidence) cases[CASE_BLEND_DOWN] = 1'b1;
      if (warped_age == AGE_LIMIT) cases[CASE_AGE_SATURATED] = 1'b1;
      fused = pack_element(4'(warped_label), 8'(blend(warped_confidence, mask_confidence, int'(gain[warped_label]))),
                           4'((warped_age < AGE_LIMIT) ? warped_age + 1 : AGE_LIMIT));
    end else if (mask_confidence > warped_confidence + int'(threshold[warped_label])) begin
      cases[CASE_ACCEPT] = 1'b1;
      fused = pack_element(4'(mask_label), 8'(mask_confidence), 4'd0);
    end else begin
      cases[CASE_REJECT] = 1'b1;
      if (mask_confidence == warped_confidence + int'(threshold[warped_label])) cases[CASE_THRESHOLD_EDGE] = 1'b1;
      fused = pack_element(4'(warped_label), 8'(blend(warped_confidence, 0, int'(gain[warped_label]))), 4'(warped_age));
    end
    return fused;
  endfunction

  function automatic bit [15:0] fuse_element(input bit [15:0] neighbour [4], input int unsigned weight [4],
                                             input bit [11:0] mask_element, input table_t gain, input table_t threshold);
    bit [CASES-1:0] cases;
    return fuse_element_cases(neighbour, weight, mask_element, gain, threshold, cases);
  endfunction

  // the four neighbours of element (x, y) warped by one vector
  function automatic void warp_element(const ref map_t previous, input int x, input int y, input bit [15:0] vector,
                                       output bit [15:0] neighbour [4], output int unsigned weight [4],
                                       output bit outside);
    bit signed [7:0] dx;
    bit signed [7:0] dy;
    int ix;
    int iy;

    dx = vector[7:0];
    dy = vector[15:8];
    ix = x + int'(dx >>> 3);
    iy = y + int'(dy >>> 3);
    bilinear_weights(dx[2:0], dy[2:0], weight);
    neighbour[0] = map_element(previous, ix, iy);
    neighbour[1] = map_element(previous, ix + 1, iy);
    neighbour[2] = map_element(previous, ix, iy + 1);
    neighbour[3] = map_element(previous, ix + 1, iy + 1);
    outside = (ix < 0 || ix + 1 >= MAP_WIDTH || iy < 0 || iy + 1 >= MAP_HEIGHT);
  endfunction

  // whole map update
  function automatic void warp_fuse_map_counted(const ref map_t previous, const ref vector_frame_t vectors,
                                                const ref mask_frame_t mask, input config_t settings,
                                                output map_t result, inout case_count_t counts);
    bit [15:0] neighbour [4];
    int unsigned weight [4];
    bit outside;
    bit [CASES-1:0] cases;
    bit [15:0] fused [4];
    int row;
    int word;

    for (int i = 0; i < MAP_WORDS; i++) begin
      row = i / ROW_WORDS;
      word = i % ROW_WORDS;
      for (int e = 0; e < 4; e++) begin
        warp_element(previous, 4 * word + e, row, vectors[(row >> 2) * ROW_WORDS + word], neighbour, weight, outside);
        fused[e] = fuse_element_cases(neighbour, weight, beat_element(mask[i], e), settings.gain, settings.threshold,
                                      cases);
        if (outside) cases[CASE_OUTSIDE] = 1'b1;
        for (int c = 0; c < CASES; c++) counts[c] += cases[c];
      end
      result[i] = pack_word(fused[0], fused[1], fused[2], fused[3]);
    end
  endfunction

  function automatic void warp_fuse_map(const ref map_t previous, const ref vector_frame_t vectors,
                                        const ref mask_frame_t mask, input config_t settings, output map_t result);
    case_count_t counts;
    foreach (counts[c]) counts[c] = 0;
    warp_fuse_map_counted(previous, vectors, mask, settings, result, counts);
  endfunction

  // hand-computed cases
  function automatic int check_element(string name, bit [15:0] n0, bit [15:0] n1, bit [15:0] n2, bit [15:0] n3,
                                       bit [2:0] frac_x, bit [2:0] frac_y, bit [11:0] mask_element,
                                       config_t settings, bit [15:0] expected);
    bit [15:0] neighbour [4];
    int unsigned weight [4];
    bit [15:0] fused;

    neighbour[0] = n0;
    neighbour[1] = n1;
    neighbour[2] = n2;
    neighbour[3] = n3;
    bilinear_weights(frac_x, frac_y, weight);
    fused = fuse_element(neighbour, weight, mask_element, settings.gain, settings.threshold);
    if (fused !== expected) begin
      $display("model self-check %s: expected %04h, got %04h", name, expected, fused);
      return 1;
    end
    return 0;
  endfunction

  function automatic int self_check();
    int failures;
    config_t settings;
    int unsigned weight [4];
    map_t previous;
    map_t result;
    vector_frame_t vectors;
    mask_frame_t mask;

    failures = 0;
    settings = default_config();

    bilinear_weights(3'd3, 3'd5, weight);
    if (weight[0] != 15 || weight[1] != 9 || weight[2] != 25 || weight[3] != 15) begin
      $display("model self-check weights: got %0d %0d %0d %0d", weight[0], weight[1], weight[2], weight[3]);
      failures++;
    end
    if (blend(1, 0, 128) != 1 || blend(0, 1, 128) != 1 || blend(0, 255, 255) != 254 || blend(255, 0, 255) != 1) begin
      $display("model self-check blend rounding");
      failures++;
    end

    // label 5 with confidence 0 and age 3 is the only weighted neighbour, so the vote is empty
    failures += check_element("empty vote, mask label 0", 16'h5003, 16'h0, 16'h0, 16'h0, 3'd0, 3'd0,
                              12'h064, settings, 16'h0191);
    failures += check_element("empty vote, weak mask label 5", 16'h5003, 16'h0, 16'h0, 16'h0, 3'd0, 3'd0,
                              12'h50A, settings, 16'h0000);
    failures += check_element("empty vote, strong mask label 5", 16'h5003, 16'h0, 16'h0, 16'h0, 3'd0, 3'd0,
                              12'h528, settings, 16'h5280);

    // hysteresis uses the warped label's threshold
    settings = default_config();
    settings.threshold[2] = 8'd10;
    settings.threshold[5] = 8'd60;
    failures += check_element("hysteresis accept", 16'h23C7, 16'h0, 16'h0, 16'h0, 3'd0, 3'd0,
                              12'h564, settings, 16'h5640);
    failures += check_element("hysteresis at threshold", 16'h23C1, 16'h0, 16'h0, 16'h0, 3'd0, 3'd0,
                              12'h546, settings, 16'h22D1);
    settings.threshold[2] = 8'd60;
    settings.threshold[5] = 8'd10;
    failures += check_element("hysteresis reject", 16'h23C7, 16'h0, 16'h0, 16'h0, 3'd0, 3'd0,
                              12'h564, settings, 16'h22D7);
    settings.threshold[2] = 8'd20;
    failures += check_element("threshold without wrap", 16'h2FA1, 16'h0, 16'h0, 16'h0, 3'd0, 3'd0,
                              12'h5FF, settings, 16'h2BC1);

    // blend up and down by the warped label's gain
    settings = default_config();
    settings.gain[3] = 8'd100;
    failures += check_element("blend up", 16'h3644, 16'h0, 16'h0, 16'h0, 3'd0, 3'd0,
                              12'h3C8, settings, 16'h38B5);
    failures += check_element("blend down", 16'h3C84, 16'h0, 16'h0, 16'h0, 3'd0, 3'd0,
                              12'h364, settings, 16'h3A15);
    failures += check_element("age saturation", 16'h432F, 16'h0, 16'h0, 16'h0, 3'd0, 3'd0,
                              12'h432, settings, 16'h432F);

    // ties go to the lowest neighbour index
    settings = default_config();
    failures += check_element("tie", 16'h7502, 16'h3509, 16'h0, 16'h0, 3'd4, 3'd0,
                              12'h750, settings, 16'h7503);
    failures += check_element("tie reversed", 16'h3509, 16'h7502, 16'h0, 16'h0, 3'd4, 3'd0,
                              12'h350, settings, 16'h350A);

    // the winner's age is that of its lowest-index neighbour
    failures += check_element("shared winner", 16'h1645, 16'h63CB, 16'h63C2, 16'h91E8, 3'd4, 3'd4,
                              12'h63F, settings, 16'h63FC);

    failures += check_element("last neighbour wins", 16'h10A1, 16'h20A2, 16'h30A3, 16'h8646, 3'd7, 3'd7,
                              12'h84F, settings, 16'h84F7);

    // an all-zero mask on an empty map
    empty_map(previous);
    foreach (vectors[i]) vectors[i] = '0;
    foreach (mask[i]) mask[i] = '0;
    warp_fuse_map(previous, vectors, mask, default_config(), result);
    if (result[0] != 64'h0001_0001_0001_0001 || result[MAP_WORDS - 1] != 64'h0001_0001_0001_0001) begin
      $display("model self-check empty map: got %016h", result[0]);
      failures++;
    end

    // a vector past the east edge leaves only outside neighbours
    foreach (previous[i]) previous[i] = {4{16'h5C83}};
    foreach (vectors[i]) vectors[i] = pack_vector(8'sd127, 8'sd0);
    foreach (mask[i]) mask[i] = {4{12'h564}};
    warp_fuse_map(previous, vectors, mask, default_config(), result);
    if (word_element(result[ROW_WORDS - 1], 3) != 16'h5640 || word_element(result[0], 0) != 16'h5AF4) begin
      $display("model self-check east edge: got %04h %04h", word_element(result[ROW_WORDS - 1], 3),
               word_element(result[0], 0));
      failures++;
    end
    return failures;
  endfunction

endpackage
