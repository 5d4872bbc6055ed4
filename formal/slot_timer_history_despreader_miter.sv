module slot_timer_history_despreader_miter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          slot_strobe,
  input  logic          cfg_pn_load,
  input  logic [14:0]   cfg_pn_phase,
  input  logic          cfg_valid,
  input  logic [2:0]    cfg_carrier_en,
  input  logic [11:0]   cfg_finger_en,
  input  logic [119:0]  cfg_offset,
  input  logic [31:0]   rd_data0,
  input  logic [31:0]   rd_data1
);

  logic [1:0]    tick_phase [2];
  logic [1:0]    tick_carrier [2];
  logic [9:0]    tick_sample [2];
  logic [12:0]   ref_sample [2];
  logic [3:0]    half_count [2];
  logic [41:0]   pn_history_i [2];
  logic [41:0]   pn_history_q [2];
  logic          finger_restart [2];
  logic          stat_pn_locked [2];
  logic          rd_en [2];
  logic [8:0]    rd_addr [2];
  logic          pil_valid [2];
  logic [3:0]    pil_finger [2];
  logic          pil_first [2];
  logic          pil_last [2];
  logic [3:0]    pil_hs [2];
  logic [8:0]    pil_y0i [2];
  logic [8:0]    pil_y0q [2];
  logic [8:0]    pil_y1i [2];
  logic [8:0]    pil_y1q [2];
  logic [11:0]   fin_en [2];
  logic          sym_valid [2];
  logic [1:0]    sym_carrier [2];
  logic [1:0]    sym_finger [2];
  logic [3:0]    sym_hs [2];
  logic [9:0]    sym_d [2];
  logic [15:0]   sym_x0 [2];
  logic [15:0]   sym_x1 [2];
  logic          data_done [2];
  logic [3:0]    data_hs [2];

  slot_timer u_timer (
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

  despreader u_despreader (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tick_phase     (tick_phase[0]),
    .tick_carrier   (tick_carrier[0]),
    .tick_sample    (tick_sample[0]),
    .ref_sample     (ref_sample[0]),
    .half_count     (half_count[0]),
    .pn_history_i   (pn_history_i[0]),
    .pn_history_q   (pn_history_q[0]),
    .pn_locked      (stat_pn_locked[0]),
    .finger_restart (finger_restart[0]),
    .cfg_valid      (cfg_valid),
    .cfg_carrier_en (cfg_carrier_en),
    .cfg_finger_en  (cfg_finger_en),
    .cfg_offset     (cfg_offset),
    .cfg_pn_load    (cfg_pn_load),
    .rd_en          (rd_en[0]),
    .rd_addr        (rd_addr[0]),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .pil_valid      (pil_valid[0]),
    .pil_finger     (pil_finger[0]),
    .pil_first      (pil_first[0]),
    .pil_last       (pil_last[0]),
    .pil_hs         (pil_hs[0]),
    .pil_y0i        (pil_y0i[0]),
    .pil_y0q        (pil_y0q[0]),
    .pil_y1i        (pil_y1i[0]),
    .pil_y1q        (pil_y1q[0]),
    .fin_en         (fin_en[0]),
    .sym_valid      (sym_valid[0]),
    .sym_carrier    (sym_carrier[0]),
    .sym_finger     (sym_finger[0]),
    .sym_hs         (sym_hs[0]),
    .sym_d          (sym_d[0]),
    .sym_x0         (sym_x0[0]),
    .sym_x1         (sym_x1[0]),
    .data_done      (data_done[0]),
    .data_hs        (data_hs[0])
  );

  slot_timer_mutant u_timer_mutant (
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

  despreader u_despreader_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tick_phase     (tick_phase[1]),
    .tick_carrier   (tick_carrier[1]),
    .tick_sample    (tick_sample[1]),
    .ref_sample     (ref_sample[1]),
    .half_count     (half_count[1]),
    .pn_history_i   (pn_history_i[1]),
    .pn_history_q   (pn_history_q[1]),
    .pn_locked      (stat_pn_locked[1]),
    .finger_restart (finger_restart[1]),
    .cfg_valid      (cfg_valid),
    .cfg_carrier_en (cfg_carrier_en),
    .cfg_finger_en  (cfg_finger_en),
    .cfg_offset     (cfg_offset),
    .cfg_pn_load    (cfg_pn_load),
    .rd_en          (rd_en[1]),
    .rd_addr        (rd_addr[1]),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .pil_valid      (pil_valid[1]),
    .pil_finger     (pil_finger[1]),
    .pil_first      (pil_first[1]),
    .pil_last       (pil_last[1]),
    .pil_hs         (pil_hs[1]),
    .pil_y0i        (pil_y0i[1]),
    .pil_y0q        (pil_y0q[1]),
    .pil_y1i        (pil_y1i[1]),
    .pil_y1q        (pil_y1q[1]),
    .fin_en         (fin_en[1]),
    .sym_valid      (sym_valid[1]),
    .sym_carrier    (sym_carrier[1]),
    .sym_finger     (sym_finger[1]),
    .sym_hs         (sym_hs[1]),
    .sym_d          (sym_d[1]),
    .sym_x0         (sym_x0[1]),
    .sym_x1         (sym_x1[1]),
    .data_done      (data_done[1]),
    .data_hs        (data_hs[1])
  );

  // first cycle
  logic starting = 1'b1;

  always_ff @(posedge clk) begin
    starting <= 1'b0;
  end

  // functional mode, as sign-off holds scan_en
  always_comb begin
    assume (!scan_en);
  end

  // The model's flip-flops take no clock, and each rewritten gate's enable is its latch input, which
  // reads GATE | SCE only while clk is low, so clk is held low to keep the enable exact.
  always_comb begin
    assume (!clk);
  end

  // reset in the first cycle; registers without a reset start alike
  always_comb begin
    if (starting) begin
      assume (!rst_n);
      assume (u_despreader.sample0 == u_despreader_mutant.sample0);
      assume (u_despreader.sample1 == u_despreader_mutant.sample1);
      assume (u_despreader.pil_y0i == u_despreader_mutant.pil_y0i);
      assume (u_despreader.pil_y0q == u_despreader_mutant.pil_y0q);
      assume (u_despreader.pil_y1i == u_despreader_mutant.pil_y1i);
      assume (u_despreader.pil_y1q == u_despreader_mutant.pil_y1q);
      assume (u_despreader.sym_x0 == u_despreader_mutant.sym_x0);
      assume (u_despreader.sym_x1 == u_despreader_mutant.sym_x1);
    end
  end

  // every output of both units but pn_history_q, which only the despreader reads
  always_comb begin
    assert (tick_phase[0] == tick_phase[1]);
    assert (tick_carrier[0] == tick_carrier[1]);
    assert (tick_sample[0] == tick_sample[1]);
    assert (ref_sample[0] == ref_sample[1]);
    assert (half_count[0] == half_count[1]);
    assert (pn_history_i[0] == pn_history_i[1]);
    assert (finger_restart[0] == finger_restart[1]);
    assert (stat_pn_locked[0] == stat_pn_locked[1]);
    assert (rd_en[0] == rd_en[1]);
    assert (rd_addr[0] == rd_addr[1]);
    assert (pil_valid[0] == pil_valid[1]);
    assert (pil_finger[0] == pil_finger[1]);
    assert (pil_first[0] == pil_first[1]);
    assert (pil_last[0] == pil_last[1]);
    assert (pil_hs[0] == pil_hs[1]);
    assert (pil_y0i[0] == pil_y0i[1]);
    assert (pil_y0q[0] == pil_y0q[1]);
    assert (pil_y1i[0] == pil_y1i[1]);
    assert (pil_y1q[0] == pil_y1q[1]);
    assert (fin_en[0] == fin_en[1]);
    assert (sym_valid[0] == sym_valid[1]);
    assert (sym_carrier[0] == sym_carrier[1]);
    assert (sym_finger[0] == sym_finger[1]);
    assert (sym_hs[0] == sym_hs[1]);
    assert (sym_d[0] == sym_d[1]);
    assert (sym_x0[0] == sym_x0[1]);
    assert (sym_x1[0] == sym_x1[1]);
    assert (data_done[0] == data_done[1]);
    assert (data_hs[0] == data_hs[1]);
  end

  // The fault case keeps only the outputs above, so that its counterexample must reach an output.
`ifndef OUTPUTS_ONLY
  // invariants of the slot timers: every register alike but pn_history_q
  always_comb begin
    assert (u_timer.strobe == u_timer_mutant.strobe);
    assert (u_timer.tick_next == u_timer_mutant.tick_next);
    assert (u_timer.chip_start == u_timer_mutant.chip_start);
    assert (u_timer.load_late == u_timer_mutant.load_late);
    assert (u_timer.code_next == u_timer_mutant.code_next);
    assert (u_timer.pn_index == u_timer_mutant.pn_index);
    assert (u_timer.pn_window_i == u_timer_mutant.pn_window_i);
    assert (u_timer.pn_window_q == u_timer_mutant.pn_window_q);
    assert (u_timer.pn_target == u_timer_mutant.pn_target);
    assert (u_timer.pn_stepping == u_timer_mutant.pn_stepping);
    assert (u_timer.pn_locked == u_timer_mutant.pn_locked);
    assert (u_timer.tick_carrier != 2'd3);
    assert (u_timer.chip_start == (u_timer.strobe || (u_timer.tick_phase == 2'd3 && u_timer.tick_carrier == 2'd2 && u_timer.ref_sample[2:0] == 3'd7)));
  end

  // Chips shifted in since the last PN lock, and the low history bits known alike in both copies. A
  // chip start without an advance leaves the mutant's bit 7 inverted, so only bits 6 to 0 stay known.
  logic        history_enable;
  logic        history_shift;
  logic [5:0]  since_lock;
  logic [5:0]  alike;
  logic [41:0] alike_mask;

  assign history_enable = u_timer.chip_start || scan_en;
  assign history_shift = u_timer.pn_advance && !cfg_pn_load;
  assign alike_mask = (42'd1 << alike) - 42'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_lock <= 6'd0;
      alike <= 6'd42;
    end else begin
      if (u_timer.pn_lock && !cfg_pn_load) begin
        since_lock <= 6'd1;
      end else if (history_enable && history_shift && since_lock != 6'd42) begin
        since_lock <= since_lock + 6'd1;
      end
      if (history_enable && history_shift) begin
        alike <= (alike == 6'd42) ? 6'd42 : alike + 6'd1;
      end else if (history_enable && alike > 6'd7) begin
        alike <= 6'd7;
      end
    end
  end

  always_comb begin
    assert (((pn_history_q[0] ^ pn_history_q[1]) & alike_mask) == 42'd0);
    assert (alike <= 6'd42);
    assert (since_lock <= 6'd42);
    if (u_timer.pn_locked) begin
      assert (alike >= since_lock);
      assert (since_lock != 6'd0);
      assert (since_lock == 6'd42 || 10'(since_lock) > u_timer.ref_sample[12:3]);
    end
  end

  // invariants of the despreaders: every register alike but the code bits, which must match where used
  always_comb begin
    assert (u_despreader.finger_offset == u_despreader_mutant.finger_offset);
    assert (u_despreader.finger_wait == u_despreader_mutant.finger_wait);
    assert (u_despreader.finger_enable == u_despreader_mutant.finger_enable);
    assert (u_despreader.finger_hs == u_despreader_mutant.finger_hs);
    assert (u_despreader.zero_count == u_despreader_mutant.zero_count);
    assert (u_despreader.pending_even == u_despreader_mutant.pending_even);
    assert (u_despreader.pending_odd == u_despreader_mutant.pending_odd);
    assert (u_despreader.clear_late == u_despreader_mutant.clear_late);
    assert (u_despreader.timeline_next == u_despreader_mutant.timeline_next);
    assert (u_despreader.zero_next == u_despreader_mutant.zero_next);
    assert (u_despreader.boundary_next == u_despreader_mutant.boundary_next);
    assert (u_despreader.read_pipe == u_despreader_mutant.read_pipe);
    assert (u_despreader.half_pipe == u_despreader_mutant.half_pipe);
    assert (u_despreader.sample0 == u_despreader_mutant.sample0);
    assert (u_despreader.sample1 == u_despreader_mutant.sample1);
    assert (u_despreader.pilot_next == u_despreader_mutant.pilot_next);
    assert (u_despreader.symbol_next == u_despreader_mutant.symbol_next);
    assert (u_despreader.done_stage == u_despreader_mutant.done_stage);
    assert (u_despreader.done_hs == u_despreader_mutant.done_hs);
    assert (u_despreader.job_valid_pipe == u_despreader_mutant.job_valid_pipe);
    assert (u_despreader.fetch.valid == u_despreader_mutant.fetch.valid);
    assert (u_despreader.fetch.finger == u_despreader_mutant.fetch.finger);
    assert (u_despreader.fetch.finger < 4'd12);
    assert (u_despreader.fetch.offset <= 9'd335);
    assert (u_despreader.fetch.new_offset <= 9'd335);
    assert (u_despreader.fetch.offset == u_despreader_mutant.fetch.offset);
    assert (u_despreader.fetch.waiting == u_despreader_mutant.fetch.waiting);
    assert (u_despreader.fetch.enable == u_despreader_mutant.fetch.enable);
    assert (u_despreader.fetch.new_offset == u_despreader_mutant.fetch.new_offset);
    assert (u_despreader.fetch.new_enable == u_despreader_mutant.fetch.new_enable);
    assert (u_despreader.fetch.at_offset == u_despreader_mutant.fetch.at_offset);
    assert (u_despreader.fetch.on_chip == u_despreader_mutant.fetch.on_chip);
    assert (u_despreader.fetch.chip == u_despreader_mutant.fetch.chip);
    assert (u_despreader.fetch.half == u_despreader_mutant.fetch.half);
    assert (u_despreader.fetch.pn_i == u_despreader_mutant.fetch.pn_i);
    assert (u_despreader.fetch.new_pn_i == u_despreader_mutant.fetch.new_pn_i);
    assert (u_despreader.eval_valid == u_despreader_mutant.eval_valid);
    if (u_despreader.eval_valid) begin
      assert (u_despreader.eval_job == u_despreader_mutant.eval_job);
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    always_comb begin
      assert (u_despreader.job_pipe[stage].finger == u_despreader_mutant.job_pipe[stage].finger);
      assert (u_despreader.job_pipe[stage].finger < 4'd12);
      assert (u_despreader.job_pipe[stage].chip == u_despreader_mutant.job_pipe[stage].chip);
      assert (u_despreader.job_pipe[stage].pn_i == u_despreader_mutant.job_pipe[stage].pn_i);
      if (u_despreader.job_valid_pipe[stage]) begin
        assert (u_despreader.job_pipe[stage].pn_q == u_despreader_mutant.job_pipe[stage].pn_q);
      end
    end
  end

  // a finger past its start reads no chip older than the lock
  for (genvar finger = 0; finger < 12; finger++) begin : g_finger
    always_comb begin
      assert (u_despreader.finger_offset[finger] <= 9'd335);
      if (u_timer.pn_locked && !u_despreader.clear_late && !u_despreader.finger_wait[finger]) begin
        assert (since_lock == 6'd42 || 13'(u_despreader.finger_offset[finger]) <= u_timer.ref_sample);
      end
    end
  end

`endif

endmodule
