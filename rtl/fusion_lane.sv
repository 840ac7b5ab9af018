module fusion_lane (
  input  logic         clk,
  input  logic [63:0]  neighbours,
  input  logic [2:0]   frac_x,
  input  logic [2:0]   frac_y,
  input  logic [11:0]  mask_element,
  input  logic [127:0] gains,
  input  logic [127:0] thresholds,
  output logic [15:0]  fused
);

  // neighbour fields
  logic [3:0][3:0] label;
  logic [3:0][7:0] confidence;
  logic [3:0][3:0] age;

  assign label[0] = neighbours[15:12];
  assign label[1] = neighbours[31:28];
  assign label[2] = neighbours[47:44];
  assign label[3] = neighbours[63:60];
  assign confidence[0] = neighbours[11:4];
  assign confidence[1] = neighbours[27:20];
  assign confidence[2] = neighbours[43:36];
  assign confidence[3] = neighbours[59:52];
  assign age[0] = neighbours[3:0];
  assign age[1] = neighbours[19:16];
  assign age[2] = neighbours[35:32];
  assign age[3] = neighbours[51:48];

  // bilinear weights
  logic [3:0] inverse_x;
  logic [3:0] inverse_y;
  logic [3:0][6:0] weight;

  assign inverse_x = 4'd8 - {1'b0, frac_x};
  assign inverse_y = 4'd8 - {1'b0, frac_y};
  assign weight[0] = inverse_x * inverse_y;
  assign weight[1] = frac_x * inverse_y;
  assign weight[2] = inverse_x * frac_y;
  assign weight[3] = frac_x * frac_y;

  // stage 1: scores and label equality
  logic [3:0][13:0] stage1_score;
  logic [3:0][3:0]  stage1_label;
  logic [3:0][3:0]  stage1_age;
  logic             stage1_same_01;
  logic             stage1_same_02;
  logic             stage1_same_03;
  logic             stage1_same_12;
  logic             stage1_same_13;
  logic             stage1_same_23;
  logic [11:0]      stage1_mask;

  always_ff @(posedge clk) begin
    stage1_score[0] <= weight[0] * confidence[0];
    stage1_score[1] <= weight[1] * confidence[1];
    stage1_score[2] <= weight[2] * confidence[2];
    stage1_score[3] <= weight[3] * confidence[3];
    stage1_label <= label;
    stage1_age <= age;
    stage1_same_01 <= label[0] == label[1];
    stage1_same_02 <= label[0] == label[2];
    stage1_same_03 <= label[0] == label[3];
    stage1_same_12 <= label[1] == label[2];
    stage1_same_13 <= label[1] == label[3];
    stage1_same_23 <= label[2] == label[3];
    stage1_mask <= mask_element;
  end

  // label totals
  logic [3:0][13:0] total;

  assign total[0] = stage1_score[0]
                  + (stage1_same_01 ? stage1_score[1] : 14'd0)
                  + (stage1_same_02 ? stage1_score[2] : 14'd0)
                  + (stage1_same_03 ? stage1_score[3] : 14'd0);
  assign total[1] = stage1_score[1]
                  + (stage1_same_01 ? stage1_score[0] : 14'd0)
                  + (stage1_same_12 ? stage1_score[2] : 14'd0)
                  + (stage1_same_13 ? stage1_score[3] : 14'd0);
  assign total[2] = stage1_score[2]
                  + (stage1_same_02 ? stage1_score[0] : 14'd0)
                  + (stage1_same_12 ? stage1_score[1] : 14'd0)
                  + (stage1_same_23 ? stage1_score[3] : 14'd0);
  assign total[3] = stage1_score[3]
                  + (stage1_same_03 ? stage1_score[0] : 14'd0)
                  + (stage1_same_13 ? stage1_score[1] : 14'd0)
                  + (stage1_same_23 ? stage1_score[2] : 14'd0);

  // bilinear confidence
  logic [13:0] score_sum;

  assign score_sum = stage1_score[0] + stage1_score[1] + stage1_score[2] + stage1_score[3] + 14'd32;

  // stage 2: label totals and bilinear confidence
  logic [3:0][13:0] stage2_total;
  logic [7:0]       stage2_confidence;
  logic [3:0][3:0]  stage2_label;
  logic [3:0][3:0]  stage2_age;
  logic [11:0]      stage2_mask;

  always_ff @(posedge clk) begin
    stage2_total <= total;
    stage2_confidence <= score_sum[13:6];
    stage2_label <= stage1_label;
    stage2_age <= stage1_age;
    stage2_mask <= stage1_mask;
  end

  // winner, lowest index on a tie
  logic at_least_01;
  logic at_least_02;
  logic at_least_03;
  logic at_least_12;
  logic at_least_13;
  logic at_least_23;
  logic [3:0] winner;

  assign at_least_01 = stage2_total[0] >= stage2_total[1];
  assign at_least_02 = stage2_total[0] >= stage2_total[2];
  assign at_least_03 = stage2_total[0] >= stage2_total[3];
  assign at_least_12 = stage2_total[1] >= stage2_total[2];
  assign at_least_13 = stage2_total[1] >= stage2_total[3];
  assign at_least_23 = stage2_total[2] >= stage2_total[3];
  assign winner[0] = at_least_01 & at_least_02 & at_least_03;
  assign winner[1] = !at_least_01 & at_least_12 & at_least_13;
  assign winner[2] = !at_least_02 & !at_least_12 & at_least_23;
  assign winner[3] = !at_least_03 & !at_least_13 & !at_least_23;

  // warped element
  // Only the label and age are cleared for an empty vote, because a sum of zero
  // scores already rounds to a confidence of 0.
  logic       vote_empty;
  logic [3:0] winner_label;
  logic [3:0] winner_age;
  logic [3:0] warped_label;
  logic [3:0] warped_age;

  assign vote_empty = (stage2_total[0] | stage2_total[1] | stage2_total[2] | stage2_total[3]) == 14'd0;
  assign winner_label = ({4{winner[0]}} & stage2_label[0])
                      | ({4{winner[1]}} & stage2_label[1])
                      | ({4{winner[2]}} & stage2_label[2])
                      | ({4{winner[3]}} & stage2_label[3]);
  assign winner_age = ({4{winner[0]}} & stage2_age[0])
                    | ({4{winner[1]}} & stage2_age[1])
                    | ({4{winner[2]}} & stage2_age[2])
                    | ({4{winner[3]}} & stage2_age[3]);
  assign warped_label = vote_empty ? 4'd0 : winner_label;
  assign warped_age = vote_empty ? 4'd0 : winner_age;

  // stage 3: warped element and its label's settings
  logic [3:0]  stage3_label;
  logic [7:0]  stage3_confidence;
  logic [3:0]  stage3_age;
  logic [7:0]  stage3_gain;
  logic [7:0]  stage3_threshold;
  logic [11:0] stage3_mask;

  always_ff @(posedge clk) begin
    stage3_label <= warped_label;
    stage3_confidence <= stage2_confidence;
    stage3_age <= warped_age;
    stage3_gain <= gains[8 * warped_label +: 8];
    stage3_threshold <= thresholds[8 * warped_label +: 8];
    stage3_mask <= stage2_mask;
  end

  // hysteresis
  logic [3:0] mask_label;
  logic [7:0] mask_confidence;
  logic       same_label;
  logic       change_accepted;

  assign mask_label = stage3_mask[11:8];
  assign mask_confidence = stage3_mask[7:0];
  assign same_label = mask_label == stage3_label;
  assign change_accepted = {1'b0, mask_confidence} > {1'b0, stage3_confidence} + {1'b0, stage3_threshold};

  // blend toward the mask confidence or toward 0
  logic [7:0]         target;
  logic signed [8:0]  difference;
  logic signed [17:0] product;
  logic signed [17:0] rounded;
  logic [7:0]         blended;

  assign target = same_label ? mask_confidence : 8'd0;
  assign difference = $signed({1'b0, target}) - $signed({1'b0, stage3_confidence});
  assign product = difference * $signed({1'b0, stage3_gain});
  assign rounded = product + 18'sd128;

  // The blend always lies between its two ends, so eight bits of the shifted step are enough.
  assign blended = stage3_confidence + rounded[15:8];

  // age
  logic [3:0] next_age;

  assign next_age = (stage3_age == 4'd15) ? 4'd15 : stage3_age + 4'd1;

  // stage 4: fused element
  always_ff @(posedge clk) begin
    if (same_label) begin
      fused <= {stage3_label, blended, next_age};
    end else if (change_accepted) begin
      fused <= {mask_label, mask_confidence, 4'd0};
    end else begin
      fused <= {stage3_label, blended, stage3_age};
    end
  end

endmodule
