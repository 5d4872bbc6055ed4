module skid_drain_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DCLK_START_NS = 20.0;
  localparam real RCLK_START_NS = 13.0;
  localparam real RCLK_NS = 40.0;
  localparam int EVENT_WORDS = 4096;
  localparam int EXPECT_WORDS = 16384;
  localparam int LANE_SLOTS = 131072;
  localparam int LIST = 256;
  localparam int BURSTS = 2;
  localparam int unsigned WATCHDOG_CYCLE = 160000;
  localparam int unsigned QUIET_CYCLES = 400;

  logic dclk = 1'b0;
  logic rst_dclk_n = 1'b0;
  logic slot_strobe = 1'b0;
  logic rxclk0 = 1'b0;
  logic rst_rx0_n = 1'b0;
  logic [7:0] rx0_data = 8'h00;
  logic rx0_frame = 1'b0;
  logic rxclk1 = 1'b0;
  logic rst_rx1_n = 1'b0;
  logic [7:0] rx1_data = 8'h00;
  logic rx1_frame = 1'b0;
  logic rclk = 1'b0;
  logic rst_rclk_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [1:0] out_carrier;
  logic out_first;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = 10'h000;
  logic [9:0] scan_out;

  churr_demod dut (
    .dclk(dclk),
    .rst_dclk_n(rst_dclk_n),
    .slot_strobe(slot_strobe),
    .rxclk0(rxclk0),
    .rst_rx0_n(rst_rx0_n),
    .rx0_data(rx0_data),
    .rx0_frame(rx0_frame),
    .rxclk1(rxclk1),
    .rst_rx1_n(rst_rx1_n),
    .rx1_data(rx1_data),
    .rx1_frame(rx1_frame),
    .rclk(rclk),
    .rst_rclk_n(rst_rclk_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_i(out_i),
    .out_q(out_q),
    .out_carrier(out_carrier),
    .out_first(out_first),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string cases;
  real period;
  logic [31:0] event_words [EVENT_WORDS];
  logic [31:0] expect_words [EXPECT_WORDS];
  logic [15:0] lane0_samples [LANE_SLOTS];
  logic [15:0] lane1_samples [LANE_SLOTS];
  bit loaded = 1'b0;

  int unsigned lane_base [2];
  int unsigned lane_phase [2];
  int unsigned lane_slots [2];
  int unsigned reset_release [4];
  int strobe_count = 0;
  int unsigned strobe_edge [LIST];
  int frame_total = 0;
  int unsigned ring_edge [LIST];
  int unsigned ring_length [LIST];
  int unsigned ring_word [LIST];
  int unsigned burst_chips [BURSTS];
  int unsigned burst_base [BURSTS];

  // ready pattern: every stall of 1 to 8 cycles, followed by 1 to 3 ready cycles, then
  // six ready cycles so that the pipeline refills between two stalls
  bit ready_pattern [300];
  int unsigned pattern_length = 0;

  int unsigned dclk_edge = 0;
  int unsigned rclk_edge = 0;
  bit dclk_running = 1'b0;
  bit rclk_running = 1'b0;
  int errors = 0;

  function automatic real units_ns(input longint units);
    return DCLK_START_NS + real'(units) * period / 64.0;
  endfunction

  function automatic void fail(input string reason);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL skid_drain: %s (dclk cycle %0d)", reason, dclk_edge);
    end
  endfunction

  // workload case, with its stimulus and its first half-slot's two bursts
  task automatic read_case();
    int unsigned index;
    int unsigned kind;
    int unsigned length;

    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.477;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    foreach (event_words[word]) event_words[word] = 32'h0;
    foreach (expect_words[word]) expect_words[word] = 32'h0;
    $readmemh({cases, "/workload_events.hex"}, event_words);
    $readmemh({cases, "/workload_expect.hex"}, expect_words);
    $readmemh({cases, "/lane0.hex"}, lane0_samples);
    $readmemh({cases, "/lane1.hex"}, lane1_samples);

    lane_slots[0] = 0;
    lane_slots[1] = 0;
    index = 0;
    while (event_words[index] != 32'h0 && index < EVENT_WORDS - 1) begin
      kind = event_words[index] >> 24;
      length = event_words[index] & 32'hFFFFFF;
      case (kind)
        8'h01: begin
        end
        8'h10: begin
          lane_base[event_words[index + 1]] = event_words[index + 2];
          lane_phase[event_words[index + 1]] = event_words[index + 3];
          lane_slots[event_words[index + 1]] = event_words[index + 4];
        end
        8'h20: begin
          if (event_words[index + 2] != 0) begin
            fail("a reset in mid-run, which this bench does not drive");
          end
          reset_release[event_words[index + 1]] = event_words[index + 3];
        end
        8'h30: begin
          strobe_edge[strobe_count] = event_words[index + 1];
          strobe_count++;
        end
        8'h40: begin
          ring_edge[frame_total] = event_words[index + 1];
          ring_length[frame_total] = event_words[index + 2];
          ring_word[frame_total] = index + 3;
          frame_total++;
        end
        default: begin
          fail($sformatf("record 0x%02x, which this bench does not drive", kind));
        end
      endcase
      index += length + 1;
    end

    index = 1;
    for (int burst = 0; burst < BURSTS; burst++) begin
      if (expect_words[0] < BURSTS || expect_words[index][31:28] != 4'hB) begin
        fail($sformatf("expected-output file out of step at word %0d", index));
      end
      burst_chips[burst] = expect_words[index][15:0];
      burst_base[burst] = index + 4;
      index += 4 + burst_chips[burst];
    end
    if (lane_slots[0] == 0 || lane_slots[1] == 0 || strobe_count == 0 || frame_total == 0 || errors != 0) begin
      $display("BENCH FAIL skid_drain: case files not found or not read");
      $finish;
    end

    for (int low = 1; low <= 8; low++) begin
      for (int high = 1; high <= 3; high++) begin
        for (int cycle = 0; cycle < low + high + 6; cycle++) begin
          ready_pattern[pattern_length] = cycle >= low;
          pattern_length++;
        end
      end
    end
    loaded = 1'b1;
  endtask

  // clocks, lanes and resets
  task automatic lane_clock(input int side);
    longint previous_fall;
    longint rise;
    logic [15:0] sample;
    logic frame;

    previous_fall = longint'(lane_base[side]) - 128;
    for (int unsigned slot = 0; slot < lane_slots[side]; slot++) begin
      rise = longint'(lane_base[side]) + 256 * longint'(slot);
      sample = side == 0 ? lane0_samples[slot] : lane1_samples[slot];
      frame = ((slot + 3 - lane_phase[side] % 3) % 3) == 0;

      #(units_ns((previous_fall + rise) / 2) - $realtime);
      if (side == 0) begin
        rx0_data = sample[15:8];
        rx0_frame = frame;
      end else begin
        rx1_data = sample[15:8];
        rx1_frame = frame;
      end
      #(units_ns(rise) - $realtime);
      if (side == 0) rxclk0 = 1'b1;
      else rxclk1 = 1'b1;

      #(units_ns(rise + 64) - $realtime);
      if (side == 0) rx0_data = sample[7:0];
      else rx1_data = sample[7:0];
      #(units_ns(rise + 128) - $realtime);
      if (side == 0) rxclk0 = 1'b0;
      else rxclk1 = 1'b0;
      previous_fall = rise + 128;
    end
  endtask

  task automatic release_reset(input int domain);
    #(units_ns(reset_release[domain]) - $realtime);
    case (domain)
      0: rst_dclk_n = 1'b1;
      1: rst_rx0_n = 1'b1;
      2: rst_rx1_n = 1'b1;
      default: rst_rclk_n = 1'b1;
    endcase
  endtask

  initial begin
    read_case();
    fork
      begin
        for (longint number = 0; ; number++) begin
          #(DCLK_START_NS + real'(number) * period - $realtime);
          dclk = 1'b1;
          #(DCLK_START_NS + (real'(number) + 0.5) * period - $realtime);
          dclk = 1'b0;
        end
      end
      begin
        for (longint number = 0; ; number++) begin
          #(RCLK_START_NS + real'(number) * RCLK_NS - $realtime);
          rclk = 1'b1;
          #(RCLK_START_NS + (real'(number) + 0.5) * RCLK_NS - $realtime);
          rclk = 1'b0;
        end
      end
      lane_clock(0);
      lane_clock(1);
      release_reset(0);
      release_reset(1);
      release_reset(2);
      release_reset(3);
      begin
        #(DCLK_START_NS + real'(WATCHDOG_CYCLE + 1000) * period);
        $display("BENCH FAIL skid_drain: watchdog, dclk stopped");
        $finish;
      end
    join_none
  end

  always @(posedge dclk) begin
    if (dclk_running) begin
      dclk_edge <= dclk_edge + 1;
    end
    dclk_running <= 1'b1;
  end

  always @(posedge rclk) begin
    if (rclk_running) begin
      rclk_edge <= rclk_edge + 1;
    end
    rclk_running <= 1'b1;
  end

  // register ring, bytes only
  int ring_next = 0;

  always @(negedge rclk) begin
    int unsigned next_edge;
    if (loaded) begin
      next_edge = rclk_edge + 1;
      while (ring_next < frame_total && ring_edge[ring_next] + ring_length[ring_next] <= next_edge) begin
        ring_next++;
      end
      if (ring_next < frame_total && next_edge >= ring_edge[ring_next]) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= event_words[ring_word[ring_next] + next_edge - ring_edge[ring_next]][7:0];
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 8'h00;
      end
    end
  end

  // output stream
  int burst = 0;
  int unsigned position = 0;
  int unsigned done_cycle = 0;
  int unsigned stalls = 0;
  int unsigned compared = 0;
  int unsigned last_transfer = 0;
  int unsigned run_length = 0;
  int unsigned runs [6] = '{default: 0};
  bit held = 1'b0;
  logic [26:0] held_value = 27'h0;

  function automatic void check_chip();
    logic [31:0] expected;

    if (burst >= BURSTS) begin
      fail("a chip after the last expected one");
      return;
    end
    expected = expect_words[burst_base[burst] + position];
    if (out_first !== (position == 0)) begin
      fail($sformatf("burst %0d chip %0d: out_first %b", burst, position, out_first));
    end
    if (out_carrier !== expected[25:24]) begin
      fail($sformatf("burst %0d chip %0d: carrier %0d, expected %0d", burst, position, out_carrier,
                     expected[25:24]));
    end
    if (!expected[27] && (out_i !== expected[23:12] || out_q !== expected[11:0])) begin
      fail($sformatf("burst %0d chip %0d: %0d %0d, expected %0d %0d", burst, position, $signed(out_i),
                     $signed(out_q), $signed(expected[23:12]), $signed(expected[11:0])));
    end
    compared++;

    // transfers in back-to-back cycles come from chips buffered during a stall
    if (compared > 1 && dclk_edge == last_transfer + 1) begin
      run_length++;
    end else begin
      runs[run_length > 5 ? 5 : run_length]++;
      run_length = 0;
    end
    last_transfer = dclk_edge;

    position++;
    if (position == burst_chips[burst]) begin
      burst++;
      position = 0;
      done_cycle = dclk_edge;
    end
  endfunction

  always @(negedge dclk) begin
    bit ready;
    if (loaded) begin
      slot_strobe <= 1'b0;
      for (int entry = 0; entry < strobe_count; entry++) begin
        if (strobe_edge[entry] == dclk_edge + 1) begin
          slot_strobe <= 1'b1;
        end
      end

      ready = ready_pattern[dclk_edge % pattern_length];
      out_ready <= ready;
      if (rst_dclk_n) begin
        if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
          fail("out_valid unknown");
        end
        if (held && (out_valid !== 1'b1 || {out_first, out_carrier, out_i, out_q} !== held_value)) begin
          fail("output changed while out_valid was high and out_ready low");
        end
        if (out_valid === 1'b1 && ready) begin
          check_chip();
        end
        if (out_valid === 1'b1 && !ready && !held) begin
          stalls++;
        end
        held = out_valid === 1'b1 && !ready;
        held_value = {out_first, out_carrier, out_i, out_q};
      end

      if (burst >= BURSTS && dclk_edge >= done_cycle + QUIET_CYCLES) begin
        $display("%0d chips compared over %0d bursts, %0d stalls", compared, BURSTS, stalls);
        $display("runs of back-to-back transfers: %0d of 2, %0d of 3, %0d of 4, %0d of 5, %0d of 6 or more", runs[1],
                 runs[2], runs[3], runs[4], runs[5]);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL skid_drain: %0d errors", errors);
        end
        $finish;
      end
      if (dclk_edge >= WATCHDOG_CYCLE) begin
        fail($sformatf("watchdog, %0d of %0d bursts received", burst, BURSTS));
        $display("BENCH FAIL skid_drain: %0d errors", errors);
        $finish;
      end
    end
  end

endmodule
