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
  output logic               w_first,
  output logic [63:0]        w_data,
  output logic               solve_done,
  output logic [3:0]         solve_hs,
  output logic [11:0]        solve_en
);

  // A finger starts every 6 cycles at most and is written 16 cycles after its fetch. The four
  // multipliers serve cycles 1 to 4 and 11 to 12 of a solve, so a new start is allowed exactly 6
  // cycles after the previous one, or once the previous one no longer needs them (12 cycles).
  localparam int FINGERS = 12;
  localparam int LAST = 14;
  localparam int DIVIDE_STAGES = 7;
  localparam logic [3:0] NEXT_GAP = 4'd5;
  localparam logic [3:0] IDLE_GAP = 4'd11;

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
  logic signed [35:0] product [4];

  logic signed [35:0] determinant;
  logic               positive;
  logic [5:0]         msb;
  logic [15:0]        divisor;

  logic [15:0]        divide_r [0:DIVIDE_STAGES];
  logic [15:0]        divide_dn [0:DIVIDE_STAGES];
  logic [13:0]        divide_q [1:DIVIDE_STAGES];
  logic [15:0]        divide_r_next [1:DIVIDE_STAGES];
  logic [13:0]        divide_q_next [1:DIVIDE_STAGES];
  logic               last_bit;
  logic [2:0]         quotient_low;
  logic [15:0]        reciprocal_high_early;
  logic [15:0]        reciprocal_high_late;

  logic [5:0]         tag_msb [4:LAST];
  logic               tag_positive [4:LAST];
  logic               tag_special [4:12];

  logic signed [33:0] channel_sum [4];
  logic               hold_clk;
  logic signed [33:0] channel_hold [4];
  logic signed [33:0] channel_late [4];
  logic signed [35:0] high_product [4];
  logic signed [41:0] correction [4];
  logic [41:0]        round_bit;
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

  // multiplier operands: determinant in cycle 1, channel products in 2 to 4, weights in 11 and 12
  assign reciprocal_high_early = {1'b1, divide_q[DIVIDE_STAGES-1][13:2], 3'd0};
  assign reciprocal_high_late = {1'b1, divide_q[DIVIDE_STAGES][13:2], 3'd0};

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

    if (stage_valid[1]) begin
      operand_a_next[0] = 18'(finger_r11);
      operand_b_next[0] = 18'(finger_h0i);
      operand_a_next[1] = 18'(finger_r11);
      operand_b_next[1] = 18'(finger_h0q);
      operand_a_next[2] = 18'(finger_r00);
      operand_b_next[2] = 18'(finger_h1i);
      operand_a_next[3] = 18'(finger_r00);
      operand_b_next[3] = 18'(finger_h1q);
    end

    if (stage_valid[2]) begin
      operand_a_next[0] = finger_neg_a;
      operand_b_next[0] = 18'(finger_h1i);
      operand_a_next[1] = finger_neg_a;
      operand_b_next[1] = 18'(finger_h1q);
      operand_a_next[2] = finger_neg_a;
      operand_b_next[2] = 18'(finger_h0i);
      operand_a_next[3] = finger_neg_a;
      operand_b_next[3] = 18'(finger_h0q);
    end

    if (stage_valid[3]) begin
      operand_a_next[0] = 18'(finger_b);
      operand_b_next[0] = 18'(finger_h1q);
      operand_a_next[1] = finger_neg_b;
      operand_b_next[1] = 18'(finger_h1i);
      operand_a_next[2] = finger_neg_b;
      operand_b_next[2] = 18'(finger_h0q);
      operand_a_next[3] = 18'(finger_b);
      operand_b_next[3] = 18'(finger_h0i);
    end

    if (stage_valid[10]) begin
      for (int c = 0; c < 4; c++) begin
        operand_a_next[c] = 18'(reciprocal_high_early);
        operand_b_next[c] = 18'($signed(channel_hold[c][33:17]));
      end
    end

    if (stage_valid[11]) begin
      for (int c = 0; c < 4; c++) begin
        operand_a_next[c] = 18'(reciprocal_high_late);
        operand_b_next[c] = 18'(channel_hold[c][16:0]);
      end
    end
  end

  // 18x18 multipliers, two partial products per cycle
  for (genvar c = 0; c < 4; c++) begin : g_multiplier
    always_ff @(posedge clk) begin
      operand_a[c] <= operand_a_next[c];
      operand_b[c] <= operand_b_next[c];
      partial_low[c] <= operand_a[c] * $signed({1'b0, operand_b[c][8:0]});
      partial_high[c] <= operand_a[c] * $signed(operand_b[c][17:9]);
    end

    assign product[c] = (36'(partial_high[c]) <<< 9) + 36'(partial_low[c]);
  end

  // determinant, cycle 2
  always_ff @(posedge clk) begin
    determinant <= product[0] + product[1] + product[2];
  end

  // normalization, cycle 3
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
    divide_r[0] <= 16'(17'h10000 - 17'(divisor));
    divide_dn[0] <= divisor;
    tag_msb[4] <= msb;
    tag_positive[4] <= positive;
    tag_special[4] <= divisor == 16'h8000;
  end

  // reciprocal 2^31 / dn, two restoring steps per stage; quotient bit 15 is always one
  for (genvar j = 1; j <= DIVIDE_STAGES; j++) begin : g_divide
    logic [16:0] difference_first;
    logic [15:0] remainder_first;
    logic [16:0] difference_second;
    logic [13:0] quotient_in;

    assign difference_first = {divide_r[j-1], 1'b0} - {1'b0, divide_dn[j-1]};
    assign remainder_first = difference_first[16] ? {divide_r[j-1][14:0], 1'b0} : difference_first[15:0];
    assign difference_second = {remainder_first, 1'b0} - {1'b0, divide_dn[j-1]};

    if (j == 1) begin : g_first
      assign quotient_in = 14'd0;
    end else begin : g_later
      assign quotient_in = divide_q[j-1];
    end

    always_comb begin
      divide_q_next[j] = quotient_in;
      divide_q_next[j][15-2*j] = !difference_first[16];
      divide_q_next[j][14-2*j] = !difference_second[16];
      divide_r_next[j] = difference_second[16] ? {remainder_first[14:0], 1'b0} : difference_second[15:0];
    end

    always_ff @(posedge clk) begin
      divide_r[j] <= divide_r_next[j];
      divide_dn[j] <= divide_dn[j-1];
      divide_q[j] <= divide_q_next[j];
    end
  end

  // last quotient bit, cycle 11
  assign last_bit = {divide_r[DIVIDE_STAGES], 1'b0} >= {1'b0, divide_dn[DIVIDE_STAGES]};

  always_ff @(posedge clk) begin
    quotient_low <= {divide_q[DIVIDE_STAGES][1:0], last_bit};
  end

  always_ff @(posedge clk) begin
    for (int k = 5; k <= LAST; k++) begin
      tag_msb[k] <= tag_msb[k-1];
      tag_positive[k] <= tag_positive[k-1];
    end
    for (int k = 5; k <= 12; k++) begin
      tag_special[k] <= tag_special[k-1];
    end
  end

  // channel terms g0 and g1, cycles 3 to 5
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    always_ff @(posedge clk) begin
      channel_sum[c] <= (stage_valid[3] ? 34'd0 : channel_sum[c]) + 34'(product[c]);
      channel_late[c] <= channel_hold[c];
    end

    always_ff @(posedge hold_clk) begin
      channel_hold[c] <= channel_sum[c] + 34'(product[c]);
    end
  end

  // weights: g * rec = g * {rec[16:3], 000} + g * rec[2:0], with rec[2:0] as a correction
  assign round_bit = 42'd1 << (tag_msb[12] + 6'd7);

  for (genvar c = 0; c < 4; c++) begin : g_weight
    always_ff @(posedge clk) begin
      high_product[c] <= product[c];
      correction[c] <= (quotient_low[2] ? 42'(channel_late[c]) <<< 2 : 42'd0)
                     + (quotient_low[1] ? 42'(channel_late[c]) <<< 1 : 42'd0)
                     + (quotient_low[0] ? 42'(channel_late[c]) : 42'd0)
                     + (tag_special[12] ? 42'(channel_late[c]) : 42'd0)
                     + $signed(round_bit);
      total[c] <= (52'(high_product[c]) <<< 17) + 52'(product[c]) + 52'(correction[c]);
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
      w_first <= 1'b0;
      solve_done <= 1'b0;
      output_open <= 1'b0;
      output_mask <= 12'd0;
      solve_hs <= 4'd0;
    end else begin
      w_valid <= stage_valid[LAST];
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
