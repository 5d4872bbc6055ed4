module despreader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   tick_phase,
  input  logic [1:0]   tick_carrier,
  input  logic [9:0]   tick_sample,
  input  logic [12:0]  ref_sample,
  input  logic [3:0]   half_count,
  input  logic [41:0]  pn_history_i,
  input  logic [41:0]  pn_history_q,
  input  logic         pn_locked,
  input  logic         finger_restart,
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_carrier_en,
  input  logic [11:0]  cfg_finger_en,
  input  logic [119:0] cfg_offset,
  input  logic         cfg_pn_load,
  output logic         rd_en,
  output logic [8:0]   rd_addr,
  input  logic [31:0]  rd_data0,
  input  logic [31:0]  rd_data1,
  output logic         pil_valid,
  output logic [3:0]   pil_finger,
  output logic         pil_first,
  output logic         pil_last,
  output logic [3:0]   pil_hs,
  output logic [8:0]   pil_y0i,
  output logic [8:0]   pil_y0q,
  output logic [8:0]   pil_y1i,
  output logic [8:0]   pil_y1q,
  output logic [11:0]  fin_en,
  output logic         sym_valid,
  output logic [1:0]   sym_carrier,
  output logic [1:0]   sym_finger,
  output logic [3:0]   sym_hs,
  output logic [9:0]   sym_d,
  output logic [15:0]  sym_x0,
  output logic [15:0]  sym_x1,
  output logic         data_done,
  output logic [3:0]   data_hs
);

  localparam int JOB_STAGES = 4;
  localparam logic [1:0] ZERO_PHASE = 2'd0;

  typedef struct packed {
    logic        valid;
    logic [3:0]  finger;
    logic [8:0]  offset;
    logic        waiting;
    logic        enable;
    logic [8:0]  new_offset;
    logic        new_enable;
    logic        at_offset;
    logic        on_chip;
    logic [9:0]  chip;
    logic [3:0]  half;
    logic        pn_i;
    logic        pn_q;
    logic        new_pn_i;
    logic        new_pn_q;
  } fetch_t;

  typedef struct packed {
    logic [3:0] finger;
    logic [9:0] chip;
    logic       pn_i;
    logic       pn_q;
  } job_t;

  logic [11:0][8:0] finger_offset;
  logic [11:0]      finger_wait;
  logic [11:0]      finger_enable;
  logic [11:0][3:0] finger_hs;
  logic [11:0][5:0] zero_count;
  logic [11:0]      pending_even;
  logic [11:0]      pending_odd;
  logic             clear;

  logic [3:0]  fetch_finger;
  logic [8:0]  fetch_offset;
  logic [11:0][9:0] offset_field;
  logic [9:0]  raw_offset;
  logic [8:0]  new_offset;
  logic [12:0] position;
  fetch_t      fetch;

  logic        boundary;
  logic        chip_start;
  logic [9:0]  offset_drop;
  logic        offset_rise;
  logic [5:0]  skip_count;
  logic        due;
  logic [9:0]  chip;
  logic        job_enable;
  logic        eval_valid;
  job_t        eval_job;
  logic [JOB_STAGES-1:0] job_valid_pipe;
  job_t [JOB_STAGES-1:0] job_pipe;

  logic [3:0][8:0] carrier_offset;
  logic [3:0]  read_hint;
  logic [1:0]  read_pipe;
  logic [2:0]  half_pipe;
  logic [15:0] sample0;
  logic [15:0] sample1;

  logic        job_valid;
  job_t        job;
  logic [3:0]  job_hs;
  logic        job_pilot;
  logic        job_data;
  logic        job_last;
  logic [9:0]  job_d;
  logic [8:0]  y0i;
  logic [8:0]  y0q;
  logic [8:0]  y1i;
  logic [8:0]  y1q;
  logic        data_write;

  logic [11:0] zero_pending;
  logic [3:0]  zero_finger;
  logic        zero_write;

  logic [11:0] job_finger_mask;
  logic [11:0] start_mask;
  logic [11:0] end_mask;
  logic [11:0] pending_left;
  logic        done_next;
  logic        done_stage;
  logic [3:0]  done_hs;

  logic        clear_late;
  logic        timeline_next;
  logic        zero_next;
  logic        timeline_clk;
  logic        zero_clk;
  logic        boundary_due;
  logic        boundary_next;
  logic        pilot_next;
  logic        symbol_next;
  logic        half_clk;
  logic        sample_clk;
  logic        pilot_clk;
  logic        symbol_clk;

  // a pn load stops at once, a restart begins every finger at reference sample 0
  assign clear = cfg_pn_load || finger_restart;

  // fetch finger 4c+f in cycle f of carrier c's tick, with the code of its lag in this tick
  assign offset_field = cfg_offset;
  assign fetch_finger = {tick_carrier, tick_phase};
  assign fetch_offset = clear_late ? 9'd0 : finger_offset[fetch_finger];
  assign raw_offset = offset_field[fetch_finger];

  always_comb begin
    if (raw_offset[9]) begin
      new_offset = 9'd0;
    end else if (raw_offset[8:0] > 9'd335) begin
      new_offset = 9'd335;
    end else begin
      new_offset = raw_offset[8:0];
    end
  end

  assign position = ref_sample - {4'd0, fetch_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
    end else begin
      fetch.valid <= pn_locked && !clear;
      fetch.finger <= fetch_finger;
      fetch.offset <= fetch_offset;
      fetch.waiting <= !clear_late && finger_wait[fetch_finger];
      fetch.enable <= !clear_late && finger_enable[fetch_finger];
      fetch.new_offset <= new_offset;
      fetch.new_enable <= cfg_valid && cfg_finger_en[fetch_finger] && cfg_carrier_en[tick_carrier];
      fetch.at_offset <= (ref_sample == {4'd0, fetch_offset});
      fetch.on_chip <= (position[2:0] == 3'd0);
      fetch.chip <= position[12:3];
      fetch.half <= half_count;
      fetch.pn_i <= pn_history_i[fetch_offset[8:3]];
      fetch.pn_q <= pn_history_q[fetch_offset[8:3]];
      fetch.new_pn_i <= pn_history_i[new_offset[8:3]];
      fetch.new_pn_q <= pn_history_q[new_offset[8:3]];
    end
  end

  // evaluate one cycle later
  assign boundary = fetch.valid && fetch.at_offset && !fetch.waiting;
  assign chip_start = fetch.valid && fetch.at_offset && fetch.waiting;

  assign offset_drop = {1'b0, fetch.offset} - {1'b0, fetch.new_offset};
  assign offset_rise = offset_drop[9];
  assign skip_count = offset_drop[8:3] + {5'd0, offset_drop[2:0] != 3'd0};

  always_comb begin
    if (boundary) begin
      due = !offset_rise && offset_drop[2:0] == 3'd0;
      chip = {4'd0, offset_drop[8:3]};
      job_enable = fetch.new_enable;
    end else if (fetch.waiting) begin
      due = chip_start;
      chip = 10'd0;
      job_enable = fetch.enable;
    end else begin
      due = fetch.valid && fetch.on_chip;
      chip = fetch.chip;
      job_enable = fetch.enable;
    end
  end

  assign eval_valid = due && job_enable;
  assign eval_job.finger = fetch.finger;
  assign eval_job.chip = chip;
  assign eval_job.pn_i = boundary ? fetch.new_pn_i : fetch.pn_i;
  assign eval_job.pn_q = boundary ? fetch.new_pn_q : fetch.pn_q;

  // A clear finds the timeline and zero count gates closed unless a boundary opens them, so these banks
  // take it a cycle late, and clear_late reads them as zero in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_late <= 1'b0;
      timeline_next <= 1'b0;
      zero_next <= 1'b0;
    end else begin
      clear_late <= clear;
      timeline_next <= clear || (pn_locked && ref_sample == {4'd0, fetch_offset});
      zero_next <= clear || boundary || boundary_due || zero_count != '0;
    end
  end

  // finger timelines
  clock_gate u_timeline_gate (
    .clk         (clk),
    .enable      (timeline_next),
    .test_enable (scan_en),
    .gated_clk   (timeline_clk)
  );

  always_ff @(posedge timeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_offset <= '0;
      finger_wait <= '0;
      finger_enable <= '0;
    end else if (clear || clear_late) begin
      finger_offset <= '0;
      finger_wait <= '0;
      finger_enable <= '0;
    end else if (boundary) begin
      finger_offset[fetch.finger] <= fetch.new_offset;
      finger_wait[fetch.finger] <= offset_rise;
      finger_enable[fetch.finger] <= fetch.new_enable;
    end else if (chip_start) begin
      finger_wait[fetch.finger] <= 1'b0;
    end
  end

  // boundary of the next cycle, from the fetch stage's inputs
  assign boundary_due = pn_locked && !clear && ref_sample == {4'd0, fetch_offset} && (clear_late || !finger_wait[fetch_finger]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_next <= 1'b0;
    end else begin
      boundary_next <= boundary_due;
    end
  end

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (boundary_next),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_hs <= '0;
    end else if (!clear && boundary) begin
      finger_hs[fetch.finger] <= fetch.half;
    end
  end

  // skipped chips, written as zero one per tick
  always_comb begin
    zero_finger = 4'd0;
    for (int i = 11; i >= 0; i--) begin
      if (zero_pending[i]) begin
        zero_finger = 4'(i);
      end
    end
  end

  for (genvar i = 0; i < 12; i++) begin : g_zero
    assign zero_pending[i] = !clear_late && zero_count[i] != 6'd0;
  end

  clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (zero_next),
    .test_enable (scan_en),
    .gated_clk   (zero_clk)
  );

  always_ff @(posedge zero_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_count <= '0;
    end else if (clear || clear_late) begin
      zero_count <= '0;
    end else begin
      if (zero_write) begin
        zero_count[zero_finger] <= zero_count[zero_finger] - 6'd1;
      end
      if (boundary) begin
        zero_count[fetch.finger] <= (fetch.new_enable && !offset_rise) ? skip_count : 6'd0;
      end
    end
  end

  // port b read in cycle 2 when a finger of the carrier may be due
  always_comb begin
    case (tick_carrier)
      2'd1: carrier_offset = finger_offset[7:4];
      2'd2: carrier_offset = finger_offset[11:8];
      default: carrier_offset = finger_offset[3:0];
    endcase
    if (clear_late) begin
      carrier_offset = '0;
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_hint
    assign read_hint[f] = (ref_sample[2:0] == carrier_offset[f][2:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      read_pipe <= 2'd0;
      half_pipe <= 3'd0;
    end else begin
      rd_en <= pn_locked && tick_phase == 2'd1 && read_hint != 4'd0;
      read_pipe <= {read_pipe[0], rd_en};
      half_pipe <= {half_pipe[1:0], tick_sample[0]};
    end
  end

  assign rd_addr = tick_sample[9:1];

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (read_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (read_pipe[1]) begin
      sample0 <= half_pipe[2] ? rd_data0[31:16] : rd_data0[15:0];
      sample1 <= half_pipe[2] ? rd_data1[31:16] : rd_data1[15:0];
    end
  end

  // jobs wait for their sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid_pipe <= '0;
      job_pipe <= '0;
    end else begin
      job_valid_pipe <= clear ? '0 : {job_valid_pipe[JOB_STAGES-2:0], eval_valid};
      job_pipe <= {job_pipe[JOB_STAGES-2:0], eval_job};
    end
  end

  // strip and route
  assign job_valid = job_valid_pipe[JOB_STAGES-1];
  assign job = job_pipe[JOB_STAGES-1];
  assign job_hs = finger_hs[job.finger];
  assign job_pilot = (job.chip >= 10'd464) && (job.chip <= 10'd559);
  assign job_data = (job.chip < 10'd400) || (job.chip >= 10'd624);
  assign job_last = (job.chip == 10'd1023);
  assign job_d = (job.chip >= 10'd624) ? job.chip - 10'd224 : job.chip;

  assign y0i = strip_i(sample0, job.pn_i, job.pn_q);
  assign y0q = strip_q(sample0, job.pn_i, job.pn_q);
  assign y1i = strip_i(sample1, job.pn_i, job.pn_q);
  assign y1q = strip_q(sample1, job.pn_i, job.pn_q);

  assign data_write = job_valid && job_data;
  assign zero_write = !data_write && zero_pending != 12'd0 && tick_phase == ZERO_PHASE && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pil_valid <= 1'b0;
      pil_finger <= 4'd0;
      pil_first <= 1'b0;
      pil_last <= 1'b0;
      pil_hs <= 4'd0;
    end else begin
      pil_valid <= job_valid && job_pilot && !clear;
      pil_finger <= job.finger;
      pil_first <= job.chip == 10'd464;
      pil_last <= job.chip == 10'd559;
      pil_hs <= job_hs;
    end
  end

  // pilot and data jobs of the next cycle, from the last job stage but one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_next <= 1'b0;
      symbol_next <= 1'b0;
    end else begin
      pilot_next <= !clear && job_valid_pipe[JOB_STAGES-2] && job_pipe[JOB_STAGES-2].chip >= 10'd464 && job_pipe[JOB_STAGES-2].chip <= 10'd559;
      symbol_next <= (!clear && job_valid_pipe[JOB_STAGES-2]) || zero_pending != 12'd0 || boundary;
    end
  end

  clock_gate u_pilot_gate (
    .clk         (clk),
    .enable      (pilot_next),
    .test_enable (scan_en),
    .gated_clk   (pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    if (job_valid && job_pilot) begin
      pil_y0i <= y0i;
      pil_y0q <= y0q;
      pil_y1i <= y1i;
      pil_y1q <= y1q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_carrier <= 2'd0;
      sym_finger <= 2'd0;
      sym_hs <= 4'd0;
      sym_d <= 10'd0;
    end else begin
      sym_valid <= (data_write && !clear) || zero_write;
      if (data_write) begin
        sym_carrier <= job.finger[3:2];
        sym_finger <= job.finger[1:0];
        sym_hs <= job_hs;
        sym_d <= job_d;
      end else begin
        sym_carrier <= zero_finger[3:2];
        sym_finger <= zero_finger[1:0];
        sym_hs <= finger_hs[zero_finger];
        sym_d <= {4'd0, (clear_late ? 6'd0 : zero_count[zero_finger]) - 6'd1};
      end
    end
  end

  // a data job or a skipped chip may write in the next cycle
  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_next),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (data_write) begin
      sym_x0 <= {round_chip(y0i), round_chip(y0q)};
      sym_x1 <= {round_chip(y1i), round_chip(y1q)};
    end else if (zero_write) begin
      sym_x0 <= 16'd0;
      sym_x1 <= 16'd0;
    end
  end

  // half-slot completion, one set of fingers per half-slot parity
  assign job_finger_mask = 12'd1 << job.finger;
  assign pending_left = (job_hs[0] ? pending_odd : pending_even) & ~job_finger_mask;
  assign done_next = data_write && job_last && pending_left == 12'd0 && !clear;
  assign start_mask = (boundary && fetch.new_enable) ? 12'd1 << fetch.finger : 12'd0;
  assign end_mask = (data_write && job_last) ? job_finger_mask : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_even <= 12'd0;
      pending_odd <= 12'd0;
    end else if (clear) begin
      pending_even <= 12'd0;
      pending_odd <= 12'd0;
    end else begin
      pending_even <= (pending_even & ~(job_hs[0] ? 12'd0 : end_mask)) | (fetch.half[0] ? 12'd0 : start_mask);
      pending_odd <= (pending_odd & ~(job_hs[0] ? end_mask : 12'd0)) | (fetch.half[0] ? start_mask : 12'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_stage <= 1'b0;
      done_hs <= 4'd0;
      data_done <= 1'b0;
      data_hs <= 4'd0;
    end else begin
      done_stage <= done_next;
      done_hs <= job_hs;
      data_done <= done_stage && !clear;
      data_hs <= done_hs;
    end
  end

  assign fin_en = clear_late ? 12'd0 : finger_enable;

  // a code bit of 1 negates, so 256 is possible and saturates to 255
  function automatic logic [8:0] saturate_chip(input logic [9:0] sum);
    saturate_chip = (sum[9:8] == 2'b01) ? 9'd255 : sum[8:0];
  endfunction

  function automatic logic [9:0] signed_part(input logic [7:0] value, input logic negate);
    signed_part = negate ? -{{2{value[7]}}, value} : {{2{value[7]}}, value};
  endfunction

  function automatic logic [8:0] strip_i(input logic [15:0] sample, input logic pn_i, input logic pn_q);
    strip_i = saturate_chip(signed_part(sample[15:8], pn_i) + signed_part(sample[7:0], pn_q));
  endfunction

  function automatic logic [8:0] strip_q(input logic [15:0] sample, input logic pn_i, input logic pn_q);
    strip_q = saturate_chip(signed_part(sample[7:0], pn_i) + signed_part(sample[15:8], !pn_q));
  endfunction

  // (y + 1) >> 1, saturated because y = 255 rounds to 128
  function automatic logic [7:0] round_chip(input logic [8:0] y);
    logic [8:0] half;
    half = {y[8], y[8:1]} + {8'd0, y[0]};
    round_chip = (half[8:7] == 2'b01) ? 8'd127 : half[7:0];
  endfunction

endmodule
