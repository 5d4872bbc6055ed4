module weight_solver_miter (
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

  weight_solver u_original (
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
    .solve_done      (solve_done[0]),
    .solve_hs        (solve_hs[0]),
    .solve_en        (solve_en[0])
  );

  weight_solver_mutant u_mutant (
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

  // state of both copies alike, output_mask aside
  logic same_control;
  logic same_datapath;

  assign same_control = u_original.pending == u_mutant.pending
                     && u_original.gap == u_mutant.gap
                     && u_original.stage_valid == u_mutant.stage_valid
                     && u_original.input_open == u_mutant.input_open
                     && u_original.input_hs == u_mutant.input_hs
                     && u_original.input_mask == u_mutant.input_mask
                     && u_original.output_open == u_mutant.output_open
                     && u_original.tag_finger == u_mutant.tag_finger
                     && u_original.tag_hs == u_mutant.tag_hs;

  assign same_datapath = u_original.finger_r00 == u_mutant.finger_r00
                      && u_original.finger_r11 == u_mutant.finger_r11
                      && u_original.finger_neg_a == u_mutant.finger_neg_a
                      && u_original.finger_b == u_mutant.finger_b
                      && u_original.finger_neg_b == u_mutant.finger_neg_b
                      && u_original.finger_h0i == u_mutant.finger_h0i
                      && u_original.finger_h0q == u_mutant.finger_h0q
                      && u_original.finger_h1i == u_mutant.finger_h1i
                      && u_original.finger_h1q == u_mutant.finger_h1q
                      && u_original.operand_a == u_mutant.operand_a
                      && u_original.operand_b == u_mutant.operand_b
                      && u_original.partial_low == u_mutant.partial_low
                      && u_original.partial_high == u_mutant.partial_high
                      && u_original.determinant == u_mutant.determinant
                      && u_original.divide_dn == u_mutant.divide_dn
                      && u_original.divide_r == u_mutant.divide_r
                      && u_original.divide_q == u_mutant.divide_q
                      && u_original.tag_msb == u_mutant.tag_msb
                      && u_original.tag_positive == u_mutant.tag_positive
                      && u_original.tag_special == u_mutant.tag_special
                      && u_original.reciprocal == u_mutant.reciprocal
                      && u_original.reciprocal_late == u_mutant.reciprocal_late
                      && u_original.channel_sum == u_mutant.channel_sum
                      && u_original.channel_late == u_mutant.channel_late
                      && u_original.channel_hold == u_mutant.channel_hold
                      && u_original.round_bit == u_mutant.round_bit
                      && u_original.high_low == u_mutant.high_low
                      && u_original.high_high == u_mutant.high_high
                      && u_original.total == u_mutant.total;

  // reset in the first cycle; registers without a reset start alike, the mutant's output_mask does not
  always_comb begin
    if (starting) begin
      assume (!rst_n);
      assume (same_datapath);
      assume (u_original.tag_finger == u_mutant.tag_finger);
      assume (u_original.tag_hs == u_mutant.tag_hs);
      assume (u_original.w_data == u_mutant.w_data);
      assume (u_original.w_finger == u_mutant.w_finger);
    end
  end

  // outputs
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

  // invariants: the masks differ only while the output side is closed
  always_comb begin
    assert (same_control);
    assert (same_datapath);
    assert (!u_original.output_open || u_original.output_mask == u_mutant.output_mask);
  end

  // finger numbers stay below 12 along the pipeline
  always_comb begin
    assert (u_original.cov_finger < 4'd12);
    for (int k = 1; k <= 16; k++) begin
      assert (!u_original.stage_valid[k] || u_original.tag_finger[k] < 4'd12);
    end
  end

endmodule
