module despreader_miter (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] tick_phase,
  input  logic [1:0] tick_carrier,
  input  logic [9:0] tick_sample,
  input  logic [12:0] ref_sample,
  input  logic [3:0] half_count,
  input  logic [41:0] pn_history_i,
  input  logic [41:0] pn_history_q,
  input  logic pn_locked,
  input  logic finger_restart,
  input  logic cfg_valid,
  input  logic [2:0] cfg_carrier_en,
  input  logic [11:0] cfg_finger_en,
  input  logic [119:0] cfg_offset,
  input  logic cfg_pn_load,
  input  logic [31:0] rd_data0,
  input  logic [31:0] rd_data1
);

  logic rd_en [2];
  logic [8:0] rd_addr [2];
  logic pil_valid [2];
  logic [3:0] pil_finger [2];
  logic pil_first [2];
  logic pil_last [2];
  logic [3:0] pil_hs [2];
  logic [8:0] pil_y0i [2];
  logic [8:0] pil_y0q [2];
  logic [8:0] pil_y1i [2];
  logic [8:0] pil_y1q [2];
  logic [11:0] fin_en [2];
  logic sym_valid [2];
  logic [1:0] sym_carrier [2];
  logic [1:0] sym_finger [2];
  logic [3:0] sym_hs [2];
  logic [9:0] sym_d [2];
  logic [15:0] sym_x0 [2];
  logic [15:0] sym_x1 [2];
  logic data_done [2];
  logic [3:0] data_hs [2];

  despreader_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .tick_phase     (tick_phase),
    .tick_carrier   (tick_carrier),
    .tick_sample    (tick_sample),
    .ref_sample     (ref_sample),
    .half_count     (half_count),
    .pn_history_i   (pn_history_i),
    .pn_history_q   (pn_history_q),
    .pn_locked      (pn_locked),
    .finger_restart (finger_restart),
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

  despreader u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tick_phase     (tick_phase),
    .tick_carrier   (tick_carrier),
    .tick_sample    (tick_sample),
    .ref_sample     (ref_sample),
    .half_count     (half_count),
    .pn_history_i   (pn_history_i),
    .pn_history_q   (pn_history_q),
    .pn_locked      (pn_locked),
    .finger_restart (finger_restart),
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

  // functional mode only, since scan shift replaces every register's contents
  always_comb begin
    assume (!scan_en);
  end

  // the slot timer counts carriers 0 to 2 (its own miter asserts it), and finger 12 to 15 would read past
  // the offset arrays
  always_comb begin
    assume (tick_carrier != 2'd3);
  end

  // reset in the first cycle; registers without a reset start alike
  always_comb begin
    if (starting) begin
      assume (!rst_n);
      assume (u_release.sample0 == u_gated.sample0);
      assume (u_release.sample1 == u_gated.sample1);
      assume (u_release.pil_y0i == u_gated.pil_y0i);
      assume (u_release.pil_y0q == u_gated.pil_y0q);
      assume (u_release.pil_y1i == u_gated.pil_y1i);
      assume (u_release.pil_y1q == u_gated.pil_y1q);
      assume (u_release.sym_x0 == u_gated.sym_x0);
      assume (u_release.sym_x1 == u_gated.sym_x1);
    end
  end

  // outputs
  always_comb begin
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

  // invariants: every register of the release copy has its value in the gated copy
  always_comb begin
    assert (u_release.fetch == u_gated.fetch);
    assert (u_gated.clear_late ? u_release.finger_offset == '0 : u_release.finger_offset == u_gated.finger_offset);
    assert (u_gated.clear_late ? u_release.finger_wait == '0 : u_release.finger_wait == u_gated.finger_wait);
    assert (u_gated.clear_late ? u_release.finger_enable == '0 : u_release.finger_enable == u_gated.finger_enable);
    assert (u_release.finger_hs == u_gated.finger_hs);
    assert (u_gated.clear_late ? u_release.zero_count == '0 : u_release.zero_count == u_gated.zero_count);
    assert (u_release.pending_even == u_gated.pending_even);
    assert (u_release.pending_odd == u_gated.pending_odd);
    assert (u_release.rd_en == u_gated.rd_en);
    assert (u_release.read_pipe == u_gated.read_pipe);
    assert (u_release.half_pipe == u_gated.half_pipe);
    assert (u_release.sample0 == u_gated.sample0);
    assert (u_release.sample1 == u_gated.sample1);
    assert (u_release.job_valid_pipe == u_gated.job_valid_pipe);
    assert (u_release.job_pipe == u_gated.job_pipe);
    assert (u_release.pil_valid == u_gated.pil_valid);
    assert (u_release.pil_finger == u_gated.pil_finger);
    assert (u_release.pil_first == u_gated.pil_first);
    assert (u_release.pil_last == u_gated.pil_last);
    assert (u_release.pil_hs == u_gated.pil_hs);
    assert (u_release.pil_y0i == u_gated.pil_y0i);
    assert (u_release.pil_y0q == u_gated.pil_y0q);
    assert (u_release.pil_y1i == u_gated.pil_y1i);
    assert (u_release.pil_y1q == u_gated.pil_y1q);
    assert (u_release.sym_valid == u_gated.sym_valid);
    assert (u_release.sym_carrier == u_gated.sym_carrier);
    assert (u_release.sym_finger == u_gated.sym_finger);
    assert (u_release.sym_hs == u_gated.sym_hs);
    assert (u_release.sym_d == u_gated.sym_d);
    assert (u_release.sym_x0 == u_gated.sym_x0);
    assert (u_release.sym_x1 == u_gated.sym_x1);
    assert (u_release.done_stage == u_gated.done_stage);
    assert (u_release.done_hs == u_gated.done_hs);
    assert (u_release.data_done == u_gated.data_done);
    assert (u_release.data_hs == u_gated.data_hs);
    assert (u_gated.boundary_next == u_release.boundary);
    assert (u_gated.pilot_next == (u_release.job_valid && u_release.job_pilot));
    assert (u_gated.symbol_next || !(u_release.data_write || u_release.zero_write));
    assert (u_gated.timeline_next || !(u_gated.clear_late || u_release.boundary || u_release.chip_start));
    assert (u_gated.zero_next || !(u_gated.clear_late || u_release.zero_write || u_release.boundary));
  end

  // offsets stay within the clamp, so the code history is never read past bit 41
  always_comb begin
    for (int f = 0; f < 12; f++) begin
      assert (u_release.finger_offset[f] <= 9'd335);
    end
    assert (u_release.fetch.offset <= 9'd335);
    assert (u_release.fetch.new_offset <= 9'd335);
  end

  // finger numbers stay below 12 along the job pipeline
  always_comb begin
    assert (u_release.fetch.finger < 4'd12);
    for (int k = 0; k < 4; k++) begin
      assert (u_release.job_pipe[k].finger < 4'd12);
    end
  end

endmodule
