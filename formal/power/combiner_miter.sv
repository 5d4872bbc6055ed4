module combiner_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         w_valid,
  input  logic [3:0]   w_finger,
  input  logic [11:0]  w_enable,
  input  logic         w_first,
  input  logic [63:0]  w_data,
  input  logic         solve_done,
  input  logic [3:0]   solve_hs,
  input  logic [11:0]  solve_en,
  input  logic         data_stored,
  input  logic [3:0]   data_stored_hs,
  input  logic [41:0]  written_chip,
  input  logic [2:0]   written_valid,
  input  logic [2:0]   write_waiting,
  input  logic [127:0] read_data,
  input  logic         out_ready,
  input  logic         cfg_overrun_clear
);

  logic        read_valid [2];
  logic [1:0]  read_carrier [2];
  logic [8:0]  read_address [2];
  logic        out_valid [2];
  logic [11:0] out_i [2];
  logic [11:0] out_q [2];
  logic [1:0]  out_carrier [2];
  logic        out_first [2];
  logic        stat_overrun [2];

  combiner_release u_release (
    .clk               (clk),
    .rst_n             (rst_n),
    .w_valid           (w_valid),
    .w_finger          (w_finger),
    .w_first           (w_first),
    .w_data            (w_data),
    .solve_done        (solve_done),
    .solve_hs          (solve_hs),
    .solve_en          (solve_en),
    .data_stored       (data_stored),
    .data_stored_hs    (data_stored_hs),
    .written_chip      (written_chip),
    .written_valid     (written_valid),
    .write_waiting     (write_waiting),
    .read_valid        (read_valid[0]),
    .read_carrier      (read_carrier[0]),
    .read_address      (read_address[0]),
    .read_data         (read_data),
    .out_valid         (out_valid[0]),
    .out_ready         (out_ready),
    .out_i             (out_i[0]),
    .out_q             (out_q[0]),
    .out_carrier       (out_carrier[0]),
    .out_first         (out_first[0]),
    .cfg_overrun_clear (cfg_overrun_clear),
    .stat_overrun      (stat_overrun[0])
  );

  combiner u_gated (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .w_valid           (w_valid),
    .w_finger          (w_finger),
    .w_enable          (w_enable),
    .w_first           (w_first),
    .w_data            (w_data),
    .solve_done        (solve_done),
    .solve_hs          (solve_hs),
    .solve_en          (solve_en),
    .data_stored       (data_stored),
    .data_stored_hs    (data_stored_hs),
    .written_chip      (written_chip),
    .written_valid     (written_valid),
    .write_waiting     (write_waiting),
    .read_valid        (read_valid[1]),
    .read_carrier      (read_carrier[1]),
    .read_address      (read_address[1]),
    .read_data         (read_data),
    .out_valid         (out_valid[1]),
    .out_ready         (out_ready),
    .out_i             (out_i[1]),
    .out_q             (out_q[1]),
    .out_carrier       (out_carrier[1]),
    .out_first         (out_first[1]),
    .cfg_overrun_clear (cfg_overrun_clear),
    .stat_overrun      (stat_overrun[1])
  );

  // Assumptions, all listed: rst_n low with scan_en high in the first cycle and rst_n high after it,
  // w_enable equal to the decode of w_valid and w_finger (asserted in the weight solver's own miter),
  // and the shared products below with their hold rule. scan_en is free after the first cycle.

  // first cycle
  logic starting = 1'b1;

  always_ff @(posedge clk) begin
    starting <= 1'b0;
  end

  // One common reset in the first cycle only. Once the proof's flow has made the
  // asynchronous resets synchronous, a closed gate would also hold off its reset,
  // so scan_en opens every gate in that cycle as the real reset would.
  always_comb begin
    if (starting) begin
      assume (!rst_n);
      assume (scan_en);
    end else begin
      assume (rst_n);
    end
  end

  // weight enables as the weight solver drives them, one-hot from its own registers
  always_comb begin
    for (int f = 0; f < 12; f++) begin
      assume (w_enable[f] == (w_valid && w_finger == 4'(f)));
    end
  end

  // outputs in every cycle
  always_comb begin
    assert (read_valid[0] == read_valid[1]);
    assert (read_carrier[0] == read_carrier[1]);
    assert (read_address[0] == read_address[1]);
    assert (out_valid[0] == out_valid[1]);
    assert (out_i[0] == out_i[1]);
    assert (out_q[0] == out_q[1]);
    assert (out_carrier[0] == out_carrier[1]);
    assert (out_first[0] == out_first[1]);
    assert (stat_overrun[0] == stat_overrun[1]);
  end

  // gated banks equal to the free-running ones
  always_comb begin
    assert (u_release.weight == u_gated.weight);
    assert (u_release.operand_x == u_gated.operand_x);
    assert (u_release.operand_w == u_gated.operand_w);
    assert (u_release.pass == u_gated.pass);
    assert (u_release.held == u_gated.held);
    assert (u_release.operand_carrier == u_gated.operand_carrier);
    for (int m = 0; m < 4; m++) begin
      assert (u_release.partial_ii[m] == u_gated.partial_ii[m]);
      assert (u_release.partial_qq[m] == u_gated.partial_qq[m]);
      assert (u_release.partial_iq[m] == u_gated.partial_iq[m]);
      assert (u_release.partial_qi[m] == u_gated.partial_qi[m]);
    end
    assert (u_release.sum_re == u_gated.sum_re);
    assert (u_release.sum_im == u_gated.sum_im);
    assert (u_release.g_passes.acc_re == u_gated.g_passes.acc_re);
    assert (u_release.g_passes.acc_im == u_gated.g_passes.acc_im);
    assert (u_release.skid == u_gated.skid);
    assert (u_release.skid_count == u_gated.skid_count);
  end

  // control state alike
  always_comb begin
    assert (u_release.tag_valid == u_gated.tag_valid);
    assert (u_release.tag_zero == u_gated.tag_zero);
    assert (u_release.tag_first == u_gated.tag_first);
    assert (u_release.tag_carrier == u_gated.tag_carrier);
    assert (u_release.mask_d1 == u_gated.mask_d1);
    assert (u_release.mask_d2 == u_gated.mask_d2);
    assert (u_release.busy == u_gated.busy);
    assert (u_release.carriers == u_gated.carriers);
    assert (u_release.carrier == u_gated.carrier);
    assert (u_release.fingers == u_gated.fingers);
    assert (u_release.count == u_gated.count);
    assert (u_release.limit == u_gated.limit);
    assert (u_release.start_limit == u_gated.start_limit);
    assert (u_release.cut == u_gated.cut);
    assert (u_release.first == u_gated.first);
    assert (u_release.outstanding == u_gated.outstanding);
    assert (u_release.g_spacing.gap == u_gated.g_spacing.gap);
    assert (u_release.queue == u_gated.queue);
    assert (u_release.queue_count == u_gated.queue_count);
    assert (u_release.last_valid == u_gated.last_valid);
    assert (u_release.last_hs == u_gated.last_hs);
    assert (u_release.last_limit == u_gated.last_limit);
    assert (u_release.last_fingers == u_gated.last_fingers);
  end

  // carrier numbers and queue depth in range, so that no index runs off an array
  always_comb begin
    assert (u_release.carrier != 2'd3);
    assert (u_release.operand_carrier != 2'd3);
    for (int j = 1; j < 7; j++) begin
      assert (u_release.tag_carrier[j] != 2'd3);
    end
    assert (u_release.queue_count != 2'd3);
  end

  // gate enables against the loads that they allow
  always_comb begin
    assert (u_gated.operand_enable == (u_gated.tag_valid[2] || u_gated.pass != 2'd1));
    assert (u_gated.g_passes.accumulate_enable == u_gated.tag_valid[5]);
    assert (u_gated.skid_enable == (u_gated.out_valid && (u_gated.skid_count != 3'd0 || u_gated.tag_valid[6])));
    assert (u_gated.skid_count == 3'd0 || u_gated.out_valid);
  end

  // The products of both copies are cut points in this proof: one free value per product, shared
  // by the two copies, since their operands are equal in every cycle (asserted above). A product
  // is assumed to hold whenever its operands held, which every multiplier does, and reset leaves
  // zero operands and zero products.
  logic [191:0] operand_last;
  logic [191:0] operand_before;
  logic [383:0] product_last;
  logic [383:0] product;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      product[96*m +: 96] = {u_release.partial_ii[m], u_release.partial_qq[m], u_release.partial_iq[m], u_release.partial_qi[m]};
    end
  end

  always_ff @(posedge clk) begin
    operand_last <= {u_release.operand_x, u_release.operand_w};
    operand_before <= operand_last;
    product_last <= product;
  end

  always_comb begin
    if (operand_last == operand_before) begin
      assume (product == product_last);
    end
  end

  // closed product and sum gates hold what the free-running stages would load again
  always_comb begin
    if (!starting && !u_gated.product_enable) begin
      assert ({u_release.operand_x, u_release.operand_w} == operand_last);
    end
    if (!u_gated.sum_enable) begin
      assert (u_release.sum_re == u_release.pass_re);
      assert (u_release.sum_im == u_release.pass_im);
    end
  end

endmodule
