module slot_timer_history_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_strobe,
  input  logic        cfg_pn_load,
  input  logic [14:0] cfg_pn_phase
);

  logic [1:0]  tick_phase [2];
  logic [1:0]  tick_carrier [2];
  logic [9:0]  tick_sample [2];
  logic [12:0] ref_sample [2];
  logic [3:0]  half_count [2];
  logic [41:0] pn_history_i [2];
  logic [41:0] pn_history_q [2];
  logic        finger_restart [2];
  logic        stat_pn_locked [2];

  slot_timer u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot_strobe    (slot_strobe),
    .cfg_pn_load    (cfg_pn_load),
    .cfg_pn_phase   (cfg_pn_phase),
    .tick_phase     (tick_phase[0]),
    .tick_carrier   (tick_carrier[0]),
    .tick_sample    (tick_sample[0]),
    .ref_sample     (ref_sample[0]),
    .half_count     (half_count[0]),
    .pn_history_i   (pn_history_i[0]),
    .pn_history_q   (pn_history_q[0]),
    .finger_restart (finger_restart[0]),
    .stat_pn_locked (stat_pn_locked[0])
  );

  slot_timer_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot_strobe    (slot_strobe),
    .cfg_pn_load    (cfg_pn_load),
    .cfg_pn_phase   (cfg_pn_phase),
    .tick_phase     (tick_phase[1]),
    .tick_carrier   (tick_carrier[1]),
    .tick_sample    (tick_sample[1]),
    .ref_sample     (ref_sample[1]),
    .half_count     (half_count[1]),
    .pn_history_i   (pn_history_i[1]),
    .pn_history_q   (pn_history_q[1]),
    .finger_restart (finger_restart[1]),
    .stat_pn_locked (stat_pn_locked[1])
  );

  // first cycle
  logic starting = 1'b1;

  always_ff @(posedge clk) begin
    starting <= 1'b0;
  end

  // functional mode, as sign-off holds scan_en; with scan_en high every gate is open and the mutant
  // differs in any cycle without a chip advance
  always_comb begin
    assume (!scan_en);
  end

  // The model's flip-flops take no clock, and each rewritten gate's enable is its latch input, which
  // reads GATE | SCE only while clk is low, so clk is held low to keep the enable exact.
  always_comb begin
    assume (!clk);
  end

  // reset in the first cycle; every register has a reset
  always_comb begin
    if (starting) begin
      assume (!rst_n);
    end
  end

  // outputs
  always_comb begin
    assert (tick_phase[0] == tick_phase[1]);
    assert (tick_carrier[0] == tick_carrier[1]);
    assert (tick_sample[0] == tick_sample[1]);
    assert (ref_sample[0] == ref_sample[1]);
    assert (half_count[0] == half_count[1]);
    assert (pn_history_i[0] == pn_history_i[1]);
    assert (pn_history_q[0] == pn_history_q[1]);
    assert (finger_restart[0] == finger_restart[1]);
    assert (stat_pn_locked[0] == stat_pn_locked[1]);
  end

  // invariants: every register alike in both copies
  always_comb begin
    assert (u_original.strobe == u_mutant.strobe);
    assert (u_original.tick_next == u_mutant.tick_next);
    assert (u_original.chip_start == u_mutant.chip_start);
    assert (u_original.load_late == u_mutant.load_late);
    assert (u_original.code_next == u_mutant.code_next);
    assert (u_original.pn_index == u_mutant.pn_index);
    assert (u_original.pn_window_i == u_mutant.pn_window_i);
    assert (u_original.pn_window_q == u_mutant.pn_window_q);
    assert (u_original.pn_target == u_mutant.pn_target);
    assert (u_original.pn_stepping == u_mutant.pn_stepping);
    assert (u_original.pn_locked == u_mutant.pn_locked);
  end

endmodule
