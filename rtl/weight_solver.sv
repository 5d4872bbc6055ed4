module weight_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [14:0]        cfg_load,
  input  logic [11:0]        fin_en,
  input  logic               cov_done,
  input  logic [3:0]         cov_done_finger,
  input  logic [3:0]         cov_done_hs,
  output logic [3:0]         cov_finger,
  input  logic [15:0]        cov_r00_scaled,
  input  logic [15:0]        cov_r11_scaled,
  input  logic signed [16:0] cov_a,
  input  logic signed [16:0] cov_b,
  input  logic signed [15:0] cov_h0i,
  input  logic signed [15:0] cov_h0q,
  input  logic signed [15:0] cov_h1i,
  input  logic signed [15:0] cov_h1q,
  input  logic [3:0]         cov_hs,
  output logic               w_valid,
  output logic [3:0]         w_finger,
  output logic [11:0]        w_enable,
  output logic               w_first,
  output logic [63:0]        w_data,
  output logic               solve_done,
  output logic [3:0]         solve_hs,
  output logic [11:0]        solve_en
);

  // A finger starts at most every 6 cycles and is written 18 cycles after its fetch. The four
  // multipliers serve cycles 1, 3 to 5, 12 and 14 of a solve, so a new start is allowed exactly 6
  // cycles after the previous one, or once the previous one no longer needs them (14 cycles).
  localparam int FINGERS = 12;
  localparam int LAST = 16;
  localparam int DIVIDE_STAGES = 7;
  localparam logic [3:0] NEXT_GAP = 4'd5;
  localparam logic [3:0] IDLE_GAP = 4'd13;

  logic [11:0]        pending;
  logic [11:0]        done_mask;
  logic [11:0]        ready;
  logic [3:0]         pick;
  logic [3:0]         gap;
  logic               start;
  logic [LAST:0]      stage_valid;
  logic [3:0]         tag_finger [1:LAST];
  logic [3:0]         tag_hs [1:LAST];

  logic               input_open;
  logic               input_new;
  logic [3:0]         input_hs;
  logic [11:0]        input_mask;
  logic [11:0]        input_mask_next;
  logic [11:0]        input_enable_next;

  logic [16:0]        fetch_r00;
  logic [16:0]        fetch_r11;
  logic signed [17:0] fetch_neg_a;
  logic signed [17:0] fetch_neg_b;
  logic               finger_clk;
  logic [16:0]        finger_r00;
  logic [16:0]        finger_r11;
  logic signed [17:0] finger_neg_a;
  logic signed [16:0] finger_b;
  logic signed [17:0] finger_neg_b;
  logic signed [15:0] finger_h0i;
  logic signed [15:0] finger_h0q;
  logic signed [15:0] finger_h1i;
  logic signed [15:0] finger_h1q;

  logic signed [17:0] operand_a_next [4];
  logic signed [17:0] operand_b_next [4];
  logic signed [17:0] operand_a [4];
  logic signed [17:0] operand_b [4];
  logic signed [27:0] partial_low [4];
  logic signed [26:0] partial_high [4];

  logic signed [35:0] determinant;
  logic               positive;
  logic [5:0]         msb;
  logic [15:0]        divisor;

  logic [15:0]        divide_dn [0:DIVIDE_STAGES];
  logic [15:0]        divide_r [1:DIVIDE_STAGES];
  logic [13:0]        divide_q [1:DIVIDE_STAGES];
  logic [14:0]        first_remainder;
  logic [16:0]        first_difference;
  logic [15:0]        first_r;
  logic [16:0]        second_difference;
  logic               last_bit;
  logic [16:0]        reciprocal_next;
  logic [16:0]        reciprocal;
  logic [16:0]        reciprocal_late;

  logic [5:0]         tag_msb [4:LAST];
  logic               tag_positive [4:LAST];
  logic               tag_special [5:11];

  logic signed [33:0] channel_sum [4];
  logic               hold_clk;
  logic signed [33:0] channel_hold [4];
  logic [16:0]        channel_late [4];
  logic               high_clk;
  logic signed [27:0] high_low [4];
  logic signed [26:0] high_high [4];
  logic [51:0]        round_bit;
  logic signed [51:0] total [4];
  logic signed [51:0] shifted [4];
  logic signed [15:0] weight [4];
  logic               output_clk;

  logic               output_open;
  logic [11:0]        output_mask;
  logic               output_new;
  logic [11:0]        output_mask_next;
  logic               output_complete;

  // completed fingers wait in pending, lowest number first
  assign done_mask = cov_done ? 12'd1 << cov_done_finger : 12'd0;
  assign ready = pending | done_mask;

  always_comb begin
    pick = 4'd0;
    for (int f = FINGERS - 1; f >= 0; f--) begin
      if (ready[f]) begin
        pick = 4'(f);
      end
    end
  end

  assign start = ready != 12'd0 && (gap == NEXT_GAP || gap == IDLE_GAP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 12'd0;
      gap <= IDLE_GAP;
      stage_valid <= '0;
      cov_finger <= 4'd0;
    end else begin
      pending <= ready & ~(start ? 12'd1 << pick : 12'd0);
      if (start) begin
        gap <= 4'd0;
      end else if (gap != IDLE_GAP) begin
        gap <= gap + 4'd1;
      end
      stage_valid <= {stage_valid[LAST-1:0], start};
      if (start) begin
        cov_finger <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_finger[1] <= cov_finger;
    tag_hs[1] <= cov_hs;
    for (int k = 2; k <= LAST; k++) begin
      tag_finger[k] <= tag_finger[k-1];
      tag_hs[k] <= tag_hs[k-1];
    end
  end

  // fingers enabled in the half-slot, taken at its first completed finger
  assign input_new = !input_open || cov_done_hs != input_hs || (input_mask & done_mask) != 12'd0;
  assign input_mask_next = (input_new ? 12'd0 : input_mask) | done_mask;
  assign input_enable_next = input_new ? fin_en : solve_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_open <= 1'b0;
      input_hs <= 4'd0;
      input_mask <= 12'd0;
      solve_en <= 12'd0;
    end else if (cov_done) begin
      input_open <= (input_enable_next & ~input_mask_next) != 12'd0;
      input_hs <= cov_done_hs;
      input_mask <= input_mask_next;
      solve_en <= input_enable_next;
    end
  end

  // fetch: diagonal load and scaling
  assign fetch_r00 = 17'(cov_r00_scaled) + 17'(cfg_load);
  assign fetch_r11 = 17'(cov_r11_scaled) + 17'(cfg_load);
  assign fetch_neg_a = -18'(cov_a);
  assign fetch_neg_b = -18'(cov_b);

  clock_gate u_finger_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (finger_clk)
  );

  always_ff @(posedge finger_clk) begin
    finger_r00 <= fetch_r00;
    finger_r11 <= fetch_r11;
    finger_neg_a <= fetch_neg_a;
    finger_b <= cov_b;
    finger_neg_b <= fetch_neg_b;
    finger_h0i <= cov_h0i;
    finger_h0q <= cov_h0q;
    finger_h1i <= cov_h1i;
    finger_h1q <= cov_h1q;
  end

  // multiplier operands: determinant in cycle 1, channel terms in 3 to 5, weights in 12 and 14
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      operand_a_next[c] = '0;
      operand_b_next[c] = '0;
    end

    if (stage_valid[0]) begin
      operand_a_next[0] = 18'(fetch_r00);
      operand_b_next[0] = 18'(fetch_r11);
      operand_a_next[1] = fetch_neg_a;
      operand_b_next[1] = 18'(cov_a);
      operand_a_next[2] = fetch_neg_b;
      operand_b_next[2] = 18'(cov_b);
    end

    if (stage_valid[2]) begin
      operand_a_next[0] = 18'(finger_r11);
      operand_b_next[0] = 18'(finger_h0i);
      operand_a_next[1] = 18'(finger_r11);
      operand_b_next[1] = 18'(finger_h0q);
      operand_a_next[2] = 18'(finger_r00);
      operand_b_next[2] = 18'(finger_h1i);
      operand_a_next[3] = 18'(finger_r00);
      operand_b_next[3] = 18'(finger_h1q);
    end

    if (stage_valid[3]) begin
      operand_a_next[0] = finger_neg_a;
      operand_b_next[0] = 18'(finger_h1i);
      operand_a_next[1] = finger_neg_a;
      operand_b_next[1] = 18'(finger_h1q);
      operand_a_next[2] = finger_neg_a;
      operand_b_next[2] = 18'(finger_h0i);
      operand_a_next[3] = finger_neg_a;
      operand_b_next[3] = 18'(finger_h0q);
    end

    if (stage_valid[4]) begin
      operand_a_next[0] = 18'(finger_b);
      operand_b_next[0] = 18'(finger_h1q);
      operand_a_next[1] = finger_neg_b;
      operand_b_next[1] = 18'(finger_h1i);
      operand_a_next[2] = finger_neg_b;
      operand_b_next[2] = 18'(finger_h0q);
      operand_a_next[3] = 18'(finger_b);
      operand_b_next[3] = 18'(finger_h0i);
    end

    if (stage_valid[11]) begin
      for (int c = 0; c < 4; c++) begin
        operand_a_next[c] = 18'(reciprocal_next);
        operand_b_next[c] = 18'($signed(channel_hold[c][33:17]));
      end
    end

    if (stage_valid[13]) begin
      for (int c = 0; c < 4; c++) begin
        operand_a_next[c] = 18'(reciprocal_late);
        operand_b_next[c] = 18'(channel_late[c]);
      end
    end
  end

  // 18x18 multipliers as two partial products; each user adds the partials in its own sum
  for (genvar c = 0; c < 4; c++) begin : g_multiplier
    always_ff @(posedge clk) begin
      operand_a[c] <= operand_a_next[c];
      operand_b[c] <= operand_b_next[c];
      partial_low[c] <= operand_a[c] * $signed({1'b0, operand_b[c][8:0]});
      partial_high[c] <= operand_a[c] * $signed(operand_b[c][17:9]);
    end
  end

  // determinant r00*r11 - a*a - b*b, cycle 2
  always_ff @(posedge clk) begin
    determinant <= (36'(partial_high[0]) <<< 9) + 36'(partial_low[0])
                 + (36'(partial_high[1]) <<< 9) + 36'(partial_low[1])
                 + (36'(partial_high[2]) <<< 9) + 36'(partial_low[2]);
  end

  // normalization, cycle 3: dn is the determinant's leading 16 bits
  always_comb begin
    msb = 6'd0;
    for (int i = 0; i < 34; i++) begin
      if (determinant[i]) begin
        msb = 6'(i);
      end
    end
  end

  assign positive = !determinant[35] && determinant != 36'd0;
  assign divisor = 16'({determinant[33:0], 16'd0} >> (msb + 6'd1));

  always_ff @(posedge clk) begin
    divide_dn[0] <= divisor;
    tag_msb[4] <= msb;
    tag_positive[4] <= positive;
  end

  // reciprocal floor(2^31 / dn), restoring, two quotient bits per stage
  // stage 1: bit 15 is always one and leaves 2^16 - dn, so bit 14 compares 2^17 - 3 dn
  // both taken mod 2^15 and 2^17, where the true values fit
  assign first_remainder = -divide_dn[0][14:0];
  assign first_difference = 17'd0 - 17'({divide_dn[0], 1'b0}) - 17'(divide_dn[0]);
  assign first_r = first_difference[16] ? {first_remainder, 1'b0} : first_difference[15:0];
  assign second_difference = {first_r, 1'b0} - {1'b0, divide_dn[0]};

  always_ff @(posedge clk) begin
    divide_dn[1] <= divide_dn[0];
    divide_q[1] <= {!first_difference[16], !second_difference[16], 12'd0};
    divide_r[1] <= second_difference[16] ? {first_r[14:0], 1'b0} : second_difference[15:0];
    tag_special[5] <= divide_dn[0] == 16'h8000;
  end

  for (genvar j = 2; j <= DIVIDE_STAGES; j++) begin : g_divide
    logic [16:0] difference_first;
    logic [15:0] remainder_first;
    logic [16:0] difference_second;
    logic [13:0] quotient;

    assign difference_first = {divide_r[j-1], 1'b0} - {1'b0, divide_dn[j-1]};
    assign remainder_first = difference_first[16] ? {divide_r[j-1][14:0], 1'b0} : difference_first[15:0];
    assign difference_second = {remainder_first, 1'b0} - {1'b0, divide_dn[j-1]};

    always_comb begin
      quotient = divide_q[j-1];
      quotient[15-2*j] = !difference_first[16];
      quotient[14-2*j] = !difference_second[16];
    end

    always_ff @(posedge clk) begin
      divide_dn[j] <= divide_dn[j-1];
      divide_q[j] <= quotient;
      divide_r[j] <= difference_second[16] ? {remainder_first[14:0], 1'b0} : difference_second[15:0];
    end
  end

  // last quotient bit, cycle 11; dn = 2^15 is the one divisor whose reciprocal needs bit 16
  assign last_bit = {divide_r[DIVIDE_STAGES], 1'b0} >= {1'b0, divide_dn[DIVIDE_STAGES]};
  assign reciprocal_next = tag_special[11] ? 17'h10000 : {1'b0, 1'b1, divide_q[DIVIDE_STAGES], last_bit};

  always_ff @(posedge clk) begin
    reciprocal <= reciprocal_next;
    reciprocal_late <= reciprocal;
    for (int k = 5; k <= LAST; k++) begin
      tag_msb[k] <= tag_msb[k-1];
      tag_positive[k] <= tag_positive[k-1];
    end
    for (int k = 6; k <= 11; k++) begin
      tag_special[k] <= tag_special[k-1];
    end
  end

  // channel terms g0 and g1, cycles 4 to 6
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    always_ff @(posedge clk) begin
      channel_sum[c] <= (stage_valid[4] ? 34'd0 : channel_sum[c])
                      + (34'(partial_high[c]) <<< 9) + 34'(partial_low[c]);
      channel_late[c] <= channel_hold[c][16:0];
    end

    always_ff @(posedge hold_clk) begin
      channel_hold[c] <= channel_sum[c] + (34'(partial_high[c]) <<< 9) + 34'(partial_low[c]);
    end
  end

  // weights: g * rec as (g[33:17] * rec) << 17 + g[16:0] * rec, rounded and shifted by p + 7
  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (stage_valid[13]),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // decoded a cycle ahead from the stage before, since tag_msb moves every cycle
  always_ff @(posedge clk) begin
    round_bit <= 52'd1 << (tag_msb[14] + 6'd7);
  end

  for (genvar c = 0; c < 4; c++) begin : g_weight
    always_ff @(posedge high_clk) begin
      high_low[c] <= partial_low[c];
      high_high[c] <= partial_high[c];
    end

    always_ff @(posedge clk) begin
      total[c] <= (52'(high_high[c]) <<< 26) + (52'(high_low[c]) <<< 17)
                + (52'(partial_high[c]) <<< 9) + 52'(partial_low[c]) + $signed(round_bit);
    end

    assign shifted[c] = total[c] >>> (tag_msb[LAST] + 6'd8);

    always_comb begin
      if (!tag_positive[LAST]) begin
        weight[c] = 16'sd0;
      end else if (shifted[c][51:15] != {37{shifted[c][51]}}) begin
        weight[c] = shifted[c][51] ? -16'sd32768 : 16'sd32767;
      end else begin
        weight[c] = shifted[c][15:0];
      end
    end
  end

  // weight write
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[LAST]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    w_data <= {weight[3], weight[2], weight[1], weight[0]};
    w_finger <= tag_finger[LAST];
  end

  // half-slot boundaries at the output
  assign output_new = !output_open || tag_hs[LAST] != solve_hs || output_mask[tag_finger[LAST]];
  assign output_mask_next = (output_new ? 12'd0 : output_mask) | (12'd1 << tag_finger[LAST]);
  assign output_complete = (solve_en & ~output_mask_next) == 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_enable <= 12'd0;
      w_first <= 1'b0;
      solve_done <= 1'b0;
      output_open <= 1'b0;
      output_mask <= 12'd0;
      solve_hs <= 4'd0;
    end else begin
      w_valid <= stage_valid[LAST];
      w_enable <= stage_valid[LAST] ? 12'd1 << tag_finger[LAST] : 12'd0;
      w_first <= stage_valid[LAST] && output_new;
      solve_done <= stage_valid[LAST] && output_complete;
      if (stage_valid[LAST]) begin
        output_open <= !output_complete;
        output_mask <= output_mask_next;
        solve_hs <= tag_hs[LAST];
      end
    end
  end

endmodule
