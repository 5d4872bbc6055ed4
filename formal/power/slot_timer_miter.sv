module slot_timer_miter (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic slot_strobe,
  input  logic cfg_pn_load,
  input  logic [14:0] cfg_pn_phase
);

  logic [1:0] tick_phase [2];
  logic [1:0] tick_carrier [2];
  logic [9:0] tick_sample [2];
  logic [12:0] ref_sample [2];
  logic [3:0] half_count [2];
  logic [41:0] pn_history_i [2];
  logic [41:0] pn_history_q [2];
  logic finger_restart [2];
  logic stat_pn_locked [2];

  slot_timer_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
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

  slot_timer u_gated (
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

  // functional mode only, since scan shift replaces every register's contents
  always_comb begin
    assume (!scan_en);
  end

  // reset in the first cycle; registers without a reset start alike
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

  // invariants: every register of the release copy has its value in the gated copy
  always_comb begin
    assert (u_release.strobe == u_gated.strobe);
    assert (u_release.tick_phase == u_gated.tick_phase);
    assert (u_release.tick_carrier == u_gated.tick_carrier);
    assert (u_release.tick_sample == u_gated.tick_sample);
    assert (u_release.ref_sample == u_gated.ref_sample);
    assert (u_release.half_count == u_gated.half_count);
    assert (u_gated.load_late ? u_release.pn_index == 15'd0 : u_release.pn_index == u_gated.pn_index);
    assert (u_gated.load_late ? u_release.pn_window_i == 15'h4000 : u_release.pn_window_i == u_gated.pn_window_i);
    assert (u_gated.load_late ? u_release.pn_window_q == 15'h4000 : u_release.pn_window_q == u_gated.pn_window_q);
    assert (u_release.pn_target == u_gated.pn_target);
    assert (u_release.pn_stepping == u_gated.pn_stepping);
    assert (u_release.pn_locked == u_gated.pn_locked);
    assert (u_release.pn_history_i == u_gated.pn_history_i);
    assert (u_release.pn_history_q == u_gated.pn_history_q);
    assert (u_gated.chip_start == u_release.chip_start);
    assert (u_gated.tick_next == (u_release.strobe || u_release.tick_end));
    assert (u_release.tick_carrier != 2'd3);
    assert (u_gated.code_next || !(u_gated.load_late || u_release.pn_step));
  end

endmodule
