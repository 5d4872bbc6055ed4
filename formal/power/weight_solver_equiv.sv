module weight_solver_equiv (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [14:0]        cfg_load,
  input  logic [11:0]        fin_en,
  input  logic               cov_done,
  input  logic [3:0]         cov_done_finger,
  input  logic [3:0]         cov_done_hs,
  input  logic [15:0]        cov_r00_scaled,
  input  logic [15:0]        cov_r11_scaled,
  input  logic signed [16:0] cov_a,
  input  logic signed [16:0] cov_b,
  input  logic signed [15:0] cov_h0i,
  input  logic signed [15:0] cov_h0q,
  input  logic signed [15:0] cov_h1i,
  input  logic signed [15:0] cov_h1q,
  input  logic [3:0]         cov_hs
);

  logic [3:0]  cov_finger [2];
  logic        w_valid [2];
  logic [3:0]  w_finger [2];
  logic        w_first [2];
  logic [63:0] w_data [2];
  logic        solve_done [2];
  logic [3:0]  solve_hs [2];
  logic [11:0] solve_en [2];
  logic [11:0] w_enable;

  weight_solver u_power (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_load        (cfg_load),
    .fin_en          (fin_en),
    .cov_done        (cov_done),
    .cov_done_finger (cov_done_finger),
    .cov_done_hs     (cov_done_hs),
    .cov_finger      (cov_finger[0]),
    .cov_r00_scaled  (cov_r00_scaled),
    .cov_r11_scaled  (cov_r11_scaled),
    .cov_a           (cov_a),
    .cov_b           (cov_b),
    .cov_h0i         (cov_h0i),
    .cov_h0q         (cov_h0q),
    .cov_h1i         (cov_h1i),
    .cov_h1q         (cov_h1q),
    .cov_hs          (cov_hs),
    .w_valid         (w_valid[0]),
    .w_finger        (w_finger[0]),
    .w_first         (w_first[0]),
    .w_data          (w_data[0]),
    .w_enable        (w_enable),
    .solve_done      (solve_done[0]),
    .solve_hs        (solve_hs[0]),
    .solve_en        (solve_en[0])
  );

  weight_solver_release u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_load        (cfg_load),
    .fin_en          (fin_en),
    .cov_done        (cov_done),
    .cov_done_finger (cov_done_finger),
    .cov_done_hs     (cov_done_hs),
    .cov_finger      (cov_finger[1]),
    .cov_r00_scaled  (cov_r00_scaled),
    .cov_r11_scaled  (cov_r11_scaled),
    .cov_a           (cov_a),
    .cov_b           (cov_b),
    .cov_h0i         (cov_h0i),
    .cov_h0q         (cov_h0q),
    .cov_h1i         (cov_h1i),
    .cov_h1q         (cov_h1q),
    .cov_hs          (cov_hs),
    .w_valid         (w_valid[1]),
    .w_finger        (w_finger[1]),
    .w_first         (w_first[1]),
    .w_data          (w_data[1]),
    .solve_done      (solve_done[1]),
    .solve_hs        (solve_hs[1]),
    .solve_en        (solve_en[1])
  );

  // first cycle
  logic starting = 1'b1;

  always_ff @(posedge clk) begin
    starting <= 1'b0;
  end

  // common reset; the output registers without a reset start alike
  // Functional mode only: with scan_en high every gate is open and the flops shift scan data, which the
  // RTL does not model.
  always_comb begin
    assume (!scan_en);
    if (starting) begin
      assume (!rst_n);
      assume (u_power.w_data == u_release.w_data);
      assume (u_power.w_finger == u_release.w_finger);
    end
  end

  // The eight products of each copy are cut points in this proof: one free value per product,
  // shared by the two copies. A gated product register loads only in the cycles where the operands
  // of both copies are asserted equal below, so it loads the same value as the release copy would.
  //
  // Assumptions, all listed: scan_en low in every cycle, rst_n low in the first cycle (free after
  // it), w_data and w_finger equal in the first cycle, and the shared products above.

  // outputs in every cycle
  always_comb begin
    assert (cov_finger[0] == cov_finger[1]);
    assert (w_valid[0] == w_valid[1]);
    assert (w_finger[0] == w_finger[1]);
    assert (w_first[0] == w_first[1]);
    assert (w_data[0] == w_data[1]);
    assert (solve_done[0] == solve_done[1]);
    assert (solve_hs[0] == solve_hs[1]);
    assert (solve_en[0] == solve_en[1]);
  end

  // weight bank enables
  always_comb begin
    for (int f = 0; f < 12; f++) begin
      assert (w_enable[f] == (w_valid[0] && w_finger[0] == 4'(f)));
    end
  end

  // control state, unchanged by the gating
  always_comb begin
    assert (u_power.pending == u_release.pending);
    assert (u_power.gap == u_release.gap);
    assert (u_power.stage_valid == u_release.stage_valid);
    assert (u_power.input_open == u_release.input_open);
    assert (u_power.input_hs == u_release.input_hs);
    assert (u_power.input_mask == u_release.input_mask);
    assert (u_power.output_open == u_release.output_open);
    assert (u_power.output_mask == u_release.output_mask);
  end

  // gate enables against the stages that they open
  logic [16:0] stage;

  assign stage = u_power.stage_valid;

  always_comb begin
    assert (u_power.operand_load == (stage[0] || stage[2] || stage[3] || stage[4] || stage[11] || stage[13]));
    assert (u_power.product_load == (stage[1] || stage[3] || stage[4] || stage[5] || stage[12] || stage[14]));
    assert (u_power.tag_load == (stage[15:0] != '0));
    assert (u_power.divide_load == (stage[10:2] != '0));
    assert (u_power.back_load == (stage[15:11] != '0));
  end

  // gated registers equal to the release wherever a finger's stage reads them
  always_comb begin
    if (stage[4:1] != '0) begin
      assert (u_power.finger_r00 == u_release.finger_r00);
      assert (u_power.finger_r11 == u_release.finger_r11);
      assert (u_power.finger_neg_a == u_release.finger_neg_a);
      assert (u_power.finger_b == u_release.finger_b);
      assert (u_power.finger_neg_b == u_release.finger_neg_b);
      assert (u_power.finger_h0i == u_release.finger_h0i);
      assert (u_power.finger_h0q == u_release.finger_h0q);
      assert (u_power.finger_h1i == u_release.finger_h1i);
      assert (u_power.finger_h1q == u_release.finger_h1q);
    end

    if (stage[1] || stage[3] || stage[4] || stage[5] || stage[12] || stage[14]) begin
      assert (u_power.operand_a == u_release.operand_a);
      assert (u_power.operand_b == u_release.operand_b);
    end

    if (stage[2] || stage[4] || stage[5] || stage[6] || stage[13] || stage[15]) begin
      assert (u_power.partial_low == u_release.partial_low);
      assert (u_power.partial_high == u_release.partial_high);
    end

    if (stage[5] || stage[6]) begin
      assert (u_power.channel_sum == u_release.channel_sum);
    end

    if (stage[3]) begin
      assert (u_power.determinant == u_release.determinant);
    end

    if (stage[4]) begin
      assert (u_power.divide_dn[0] == u_release.divide_dn[0]);
    end

    for (int j = 1; j <= 7; j++) begin
      if (stage[4+j]) begin
        assert (u_power.divide_dn[j] == u_release.divide_dn[j]);
        assert (u_power.divide_r[j] == u_release.divide_r[j]);
        assert (u_power.divide_q[j] == u_release.divide_q[j]);
      end
    end

    if (stage[12]) begin
      assert (u_power.reciprocal == u_release.reciprocal);
    end

    if (stage[13]) begin
      assert (u_power.reciprocal_late == u_release.reciprocal_late);
      assert (u_power.channel_late == u_release.channel_late);
    end

    if (stage[12:7] != '0) begin
      assert (u_power.channel_hold == u_release.channel_hold);
    end

    if (stage[14] || stage[15]) begin
      assert (u_power.high_low == u_release.high_low);
      assert (u_power.high_high == u_release.high_high);
    end

    if (stage[15]) begin
      assert (u_power.round_bit == u_release.round_bit);
    end

    if (stage[16]) begin
      assert (u_power.total == u_release.total);
    end

    assert (u_power.w_data == u_release.w_data);
    assert (u_power.w_finger == u_release.w_finger);
  end

  // tags along the pipeline; finger numbers stay below 12, as the output mask is indexed by them
  always_comb begin
    assert (cov_finger[0] < 4'd12);
    for (int k = 1; k <= 16; k++) begin
      if (stage[k]) begin
        assert (u_power.tag_finger[k] == u_release.tag_finger[k]);
        assert (u_power.tag_hs[k] == u_release.tag_hs[k]);
        assert (u_power.tag_finger[k] < 4'd12);
      end
    end

    for (int k = 4; k <= 16; k++) begin
      if (stage[k]) begin
        assert (u_power.tag_msb[k] == u_release.tag_msb[k]);
        assert (u_power.tag_positive[k] == u_release.tag_positive[k]);
      end
    end

    for (int k = 5; k <= 11; k++) begin
      if (stage[k]) begin
        assert (u_power.tag_special[k] == u_release.tag_special[k]);
      end
    end
  end

endmodule
