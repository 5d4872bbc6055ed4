module slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_strobe,
  input  logic        cfg_pn_load,
  input  logic [14:0] cfg_pn_phase,
  output logic [1:0]  tick_phase,
  output logic [1:0]  tick_carrier,
  output logic [9:0]  tick_sample,
  output logic [12:0] ref_sample,
  output logic [3:0]  half_count,
  output logic [41:0] pn_history_i,
  output logic [41:0] pn_history_q,
  output logic        finger_restart,
  output logic        stat_pn_locked
);

  localparam logic [14:0] PN_LAST = 15'h7FFF;
  localparam logic [14:0] PN_START = 15'h4000;

  logic        strobe;
  logic        tick_end;
  logic        triple_end;
  logic        half_end;
  logic        chip_start;
  logic [14:0] pn_index;
  logic [14:0] pn_target;
  logic [14:0] pn_window_i;
  logic [14:0] pn_window_q;
  logic        pn_chip_i;
  logic        pn_chip_q;
  logic        pn_stepping;
  logic        pn_locked;
  logic        pn_ready;
  logic        pn_lock;
  logic        pn_advance;
  logic        pn_step;
  logic        tick_next;
  logic        tick_clk;
  logic        target_clk;
  logic        history_clk;
  logic        load_late;
  logic        code_next;
  logic        code_clk;
  logic [14:0] index_view;
  logic [14:0] window_i_view;
  logic [14:0] window_q_view;

  // strobe register, tick 0 follows the sampling edge by one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= slot_strobe;
    end
  end

  // tick structure
  assign tick_end = (tick_phase == 2'd3);
  assign triple_end = tick_end && (tick_carrier == 2'd2);
  assign half_end = triple_end && (ref_sample == 13'd8191);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_phase <= 2'd0;
    end else if (strobe) begin
      tick_phase <= 2'd0;
    end else begin
      tick_phase <= tick_phase + 2'd1;
    end
  end

  // a strobe or a tick end in the next cycle, as a register for the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_next <= 1'b0;
    end else begin
      tick_next <= slot_strobe || (!strobe && tick_phase == 2'd2);
    end
  end

  clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick_next),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_carrier <= 2'd0;
    end else if (strobe || triple_end) begin
      tick_carrier <= 2'd0;
    end else if (tick_end) begin
      tick_carrier <= tick_carrier + 2'd1;
    end
  end

  // a strobe starts a new tick, so the history place moves on as well
  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_sample <= 10'd0;
    end else if (strobe || tick_end) begin
      tick_sample <= tick_sample + 10'd1;
    end
  end

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_sample <= 13'd0;
    end else if (strobe) begin
      ref_sample <= 13'd0;
    end else if (triple_end) begin
      ref_sample <= ref_sample + 13'd1;
    end
  end

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_count <= 4'd0;
    end else if (strobe || half_end) begin
      half_count <= half_count + 4'd1;
    end
  end

  // chip start, a cycle ahead: a strobe, or the last tick of a chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_start <= 1'b0;
    end else begin
      chip_start <= slot_strobe || (!strobe && tick_phase == 2'd2 && tick_carrier == 2'd2 && ref_sample[2:0] == 3'd7);
    end
  end

  // A load finds the code gate closed unless the generator steps, so the index and windows take it a cycle
  // late, and load_late reads them as loaded in between.
  assign index_view = load_late ? 15'd0 : pn_index;
  assign window_i_view = load_late ? PN_START : pn_window_i;
  assign window_q_view = load_late ? PN_START : pn_window_q;

  // code generator, index 32767 is the inserted zero
  assign pn_chip_i = (index_view != PN_LAST) & (window_i_view[1] ^ window_i_view[5] ^ window_i_view[6] ^ window_i_view[7] ^ window_i_view[9] ^ window_i_view[14]);
  assign pn_chip_q = (index_view != PN_LAST) & (window_q_view[2] ^ window_q_view[3] ^ window_q_view[4] ^ window_q_view[8] ^ window_q_view[9] ^ window_q_view[10] ^ window_q_view[11] ^ window_q_view[14]);

  assign pn_ready = pn_stepping && (index_view == pn_target);
  assign pn_lock = pn_ready && strobe;
  assign pn_advance = pn_lock || (pn_locked && chip_start);
  assign pn_step = pn_advance || (pn_stepping && !pn_ready);

  // a load, a late load, stepping or a chip start in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_late <= 1'b0;
      code_next <= 1'b0;
    end else begin
      load_late <= cfg_pn_load;
      code_next <= cfg_pn_load || (pn_stepping && !pn_lock) || slot_strobe || (!strobe && tick_phase == 2'd2 && tick_carrier == 2'd2 && ref_sample[2:0] == 3'd7);
    end
  end

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (code_next),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_index <= 15'd0;
      pn_window_i <= PN_START;
      pn_window_q <= PN_START;
    end else if (cfg_pn_load) begin
      pn_index <= 15'd0;
      pn_window_i <= PN_START;
      pn_window_q <= PN_START;
    end else if (pn_step) begin
      pn_index <= index_view + 15'd1;
      pn_window_i <= window_i_view;
      pn_window_q <= window_q_view;
      if (index_view != PN_LAST) begin
        pn_window_i <= {window_i_view[13:0], pn_chip_i};
        pn_window_q <= {window_q_view[13:0], pn_chip_q};
      end
    end else begin
      pn_index <= index_view;
      pn_window_i <= window_i_view;
      pn_window_q <= window_q_view;
    end
  end

  // cfg_pn_load is a register of the ring interface, so it drives the gate directly
  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (cfg_pn_load),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_target <= 15'd0;
    end else if (cfg_pn_load) begin
      pn_target <= cfg_pn_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_stepping <= 1'b0;
      pn_locked <= 1'b0;
    end else if (cfg_pn_load) begin
      pn_stepping <= 1'b1;
      pn_locked <= 1'b0;
    end else if (pn_lock) begin
      pn_stepping <= 1'b0;
      pn_locked <= 1'b1;
    end
  end

  // reference chips, newest in bit 0
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (chip_start),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_history_i <= 42'd0;
      pn_history_q <= 42'd0;
    end else if (pn_advance && !cfg_pn_load) begin
      pn_history_i <= {pn_history_i[40:0], pn_chip_i};
      pn_history_q <= {pn_history_q[40:0], pn_chip_q};
    end
  end

  // a strobe off the half-slot grid while locked restarts the fingers as the lock does
  assign finger_restart = strobe && !cfg_pn_load && (pn_ready || (pn_locked && !half_end));

  assign stat_pn_locked = pn_locked;

endmodule
