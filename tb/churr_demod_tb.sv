module churr_demod_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DCLK_START_NS = 20.0;
  localparam real RCLK_START_NS = 13.0;
  localparam real RCLK_NS = 40.0;
  localparam int EVENT_WORDS = 65536;
  localparam int EXPECT_WORDS = 16384;
  localparam int LANE_SLOTS = 131072;
  localparam int LIST = 1024;

  // dut ports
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

  // case files
  string test_name;
  string cases;
  real period;
  logic [31:0] event_words [EVENT_WORDS];
  logic [31:0] expect_words [EXPECT_WORDS];
  logic [15:0] lane0_samples [LANE_SLOTS];
  logic [15:0] lane1_samples [LANE_SLOTS];
  bit loaded = 1'b0;

  // run settings
  int unsigned end_cycle;
  int unsigned watchdog_cycle;
  int unsigned run_flags;
  int unsigned ready_low_level;
  logic [31:0] ready_lfsr;

  // lanes
  int unsigned lane_base [2];
  int unsigned lane_phase [2];
  int unsigned lane_slots [2];
  int gap_count [2];
  int unsigned gap_first [2][LIST];
  int unsigned gap_last [2][LIST];
  int jitter_count [2];
  int unsigned jitter_slot [2][LIST];
  int jitter_delta [2][LIST];
  int random_jitter_count [2];
  int unsigned random_amplitude [2][8];
  int unsigned random_seed [2][8];
  int unsigned random_first [2][8];
  int unsigned random_last [2][8];
  int frame_count [2];
  int unsigned frame_first [2][LIST];
  int unsigned frame_last [2][LIST];
  int unsigned frame_mode [2][LIST];
  int fast_count [2];
  int unsigned fast_first [2][8];
  int unsigned fast_last [2][8];
  int unsigned fast_start [2][8];
  int unsigned fast_period [2][8];
  int unsigned fast_edges [2][8];
  int unsigned fast_sequence [2][8];

  // resets and strobes
  int reset_count;
  int unsigned reset_domain [LIST];
  int unsigned reset_assert [LIST];
  int unsigned reset_release [LIST];
  int strobe_count;
  int unsigned strobe_edge [LIST];

  // ring frames
  int frame_total;
  int unsigned ring_edge [8192];
  int unsigned ring_length [8192];
  int unsigned ring_word [8192];

  // stalls
  int stall_count;
  int unsigned stall_burst [LIST];
  int unsigned stall_delay [LIST];
  int unsigned stall_length [LIST];

  // expected bursts
  int burst_total;
  int unsigned burst_mode [LIST];
  int unsigned burst_chips [LIST];
  int unsigned burst_edge [LIST];
  int unsigned burst_flags [LIST];
  int unsigned burst_base [LIST];
  int unsigned burst_cut_first [LIST];
  int unsigned burst_cut_last [LIST];

  // clock counters
  int unsigned dclk_edge = 0;
  int unsigned rclk_edge = 0;
  bit dclk_running = 1'b0;
  bit rclk_running = 1'b0;

  int errors = 0;
  bit finished = 1'b0;

  function automatic real units_ns(input longint units);
    return DCLK_START_NS + real'(units) * period / 64.0;
  endfunction

  function automatic void fail(input string reason);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %s: %s (dclk cycle %0d, rclk cycle %0d)", test_name, reason, dclk_edge, rclk_edge);
    end
  endfunction

  function automatic int unsigned field(input int unsigned index);
    return event_words[index];
  endfunction

  // case file reading
  task automatic read_cases();
    string path;
    int unsigned index;
    int unsigned kind;
    int unsigned length;
    int unsigned lane;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.477;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    foreach (event_words[word]) event_words[word] = 32'h0;
    foreach (expect_words[word]) expect_words[word] = 32'h0;
    path = $sformatf("%s/%s_events.hex", cases, test_name);
    $readmemh(path, event_words);
    path = $sformatf("%s/%s_expect.hex", cases, test_name);
    $readmemh(path, expect_words);
    path = $sformatf("%s/lane0.hex", cases);
    $readmemh(path, lane0_samples);
    path = $sformatf("%s/lane1.hex", cases);
    $readmemh(path, lane1_samples);

    for (int side = 0; side < 2; side++) begin
      gap_count[side] = 0;
      jitter_count[side] = 0;
      random_jitter_count[side] = 0;
      frame_count[side] = 0;
      fast_count[side] = 0;
      lane_slots[side] = 0;
    end
    reset_count = 0;
    strobe_count = 0;
    frame_total = 0;
    stall_count = 0;
    end_cycle = 0;

    index = 0;
    while (event_words[index] != 32'h0 && index < EVENT_WORDS - 1) begin
      kind = event_words[index] >> 24;
      length = event_words[index] & 32'hFFFFFF;
      lane = field(index + 1);
      case (kind)
        8'h01: begin
          end_cycle = field(index + 1);
          watchdog_cycle = field(index + 2);
          run_flags = field(index + 3);
          ready_low_level = field(index + 4);
          ready_lfsr = field(index + 5);
        end
        8'h10: begin
          lane_base[lane] = field(index + 2);
          lane_phase[lane] = field(index + 3);
          lane_slots[lane] = field(index + 4);
        end
        8'h11: begin
          gap_first[lane][gap_count[lane]] = field(index + 2);
          gap_last[lane][gap_count[lane]] = field(index + 3);
          gap_count[lane]++;
        end
        8'h12: begin
          jitter_slot[lane][jitter_count[lane]] = field(index + 2);
          jitter_delta[lane][jitter_count[lane]] = int'(field(index + 3));
          jitter_count[lane]++;
        end
        8'h13: begin
          frame_first[lane][frame_count[lane]] = field(index + 2);
          frame_last[lane][frame_count[lane]] = field(index + 3);
          frame_mode[lane][frame_count[lane]] = field(index + 4);
          frame_count[lane]++;
        end
        8'h14: begin
          fast_first[lane][fast_count[lane]] = field(index + 2);
          fast_last[lane][fast_count[lane]] = field(index + 3);
          fast_start[lane][fast_count[lane]] = field(index + 4);
          fast_period[lane][fast_count[lane]] = field(index + 5);
          fast_edges[lane][fast_count[lane]] = field(index + 6);
          fast_sequence[lane][fast_count[lane]] = field(index + 7);
          fast_count[lane]++;
        end
        8'h15: begin
          random_amplitude[lane][random_jitter_count[lane]] = field(index + 2);
          random_seed[lane][random_jitter_count[lane]] = field(index + 3);
          random_first[lane][random_jitter_count[lane]] = field(index + 4);
          random_last[lane][random_jitter_count[lane]] = field(index + 5);
          random_jitter_count[lane]++;
        end
        8'h20: begin
          reset_domain[reset_count] = field(index + 1);
          reset_assert[reset_count] = field(index + 2);
          reset_release[reset_count] = field(index + 3);
          reset_count++;
        end
        8'h30: begin
          strobe_edge[strobe_count] = field(index + 1);
          strobe_count++;
        end
        8'h40: begin
          ring_edge[frame_total] = field(index + 1);
          ring_length[frame_total] = field(index + 2);
          ring_word[frame_total] = index + 3;
          frame_total++;
        end
        8'h50: begin
          stall_burst[stall_count] = field(index + 1);
          stall_delay[stall_count] = field(index + 2);
          stall_length[stall_count] = field(index + 3);
          stall_count++;
        end
        default: begin
          fail($sformatf("unknown record 0x%02x in the events file", kind));
        end
      endcase
      index += length + 1;
    end
    if (end_cycle == 0 || lane_slots[0] == 0) begin
      $display("BENCH FAIL %s: case files not found or empty", test_name);
      $finish;
    end

    burst_total = expect_words[0];
    index = 1;
    for (int burst = 0; burst < burst_total; burst++) begin
      if (expect_words[index][31:28] != 4'hB) begin
        $display("BENCH FAIL %s: expected-output file out of step at word %0d", test_name, index);
        $finish;
      end
      burst_mode[burst] = expect_words[index][27:24];
      burst_chips[burst] = expect_words[index][15:0];
      burst_edge[burst] = expect_words[index + 1];
      burst_flags[burst] = expect_words[index + 2];
      burst_cut_first[burst] = expect_words[index + 3][15:0];
      burst_cut_last[burst] = expect_words[index + 3][31:16];
      burst_base[burst] = index + 4;
      index += 4 + burst_chips[burst];
    end
    loaded = 1'b1;
  endtask

  // clocks
  initial begin
    read_cases();
    $display("run %s: %0d bursts, %0d ring frames, end at dclk cycle %0d", test_name, burst_total, frame_total,
             end_cycle);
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
      reset_sequence();
      begin
        #(DCLK_START_NS + real'(watchdog_cycle + 1000) * period);
        $display("BENCH FAIL %s: watchdog, dclk stopped", test_name);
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

  // lanes
  function automatic int slot_jitter(input int side, input int unsigned slot);
    int unsigned value;
    for (int entry = 0; entry < jitter_count[side]; entry++) begin
      if (jitter_slot[side][entry] == slot) begin
        return jitter_delta[side][entry];
      end
    end
    for (int entry = 0; entry < random_jitter_count[side]; entry++) begin
      if (slot >= random_first[side][entry] && slot <= random_last[side][entry]) begin
        value = (slot * 32'h9E3779B1) ^ random_seed[side][entry];
        value = (value ^ (value >> 15)) * 32'h2C1B3C6D;
        value = value ^ (value >> 12);
        return int'(value % (2 * random_amplitude[side][entry] + 1)) - int'(random_amplitude[side][entry]);
      end
    end
    return 0;
  endfunction

  function automatic bit slot_frame(input int side, input int unsigned slot);
    bit value;
    value = ((slot + 3 - lane_phase[side] % 3) % 3) == 0;
    for (int entry = 0; entry < frame_count[side]; entry++) begin
      if (slot >= frame_first[side][entry] && slot <= frame_last[side][entry]) begin
        case (frame_mode[side][entry])
          0: value = 1'b0;
          1: value = 1'b1;
          default: value = !value;
        endcase
      end
    end
    return value;
  endfunction

  task automatic drive_lane(input int side, input logic [7:0] data, input logic frame);
    if (side == 0) begin
      rx0_data = data;
      rx0_frame = frame;
    end
    else begin
      rx1_data = data;
      rx1_frame = frame;
    end
  endtask

  task automatic set_lane_clock(input int side, input logic level);
    if (side == 0) begin
      rxclk0 = level;
    end
    else begin
      rxclk1 = level;
    end
  endtask

  task automatic lane_edge(input int side, input longint rise, input longint fall, inout longint previous_fall,
                           input logic [15:0] sample, input logic frame);
    #(units_ns((previous_fall + rise) / 2) - $realtime);
    drive_lane(side, sample[15:8], frame);
    #(units_ns(rise) - $realtime);
    set_lane_clock(side, 1'b1);
    #(units_ns((rise + fall) / 2) - $realtime);
    drive_lane(side, sample[7:0], frame);
    #(units_ns(fall) - $realtime);
    set_lane_clock(side, 1'b0);
    previous_fall = fall;
  endtask

  task automatic lane_clock(input int side);
    longint previous_fall;
    longint rise;
    logic [15:0] sample;
    logic [7:0] junk_i;
    logic [7:0] junk_q;
    bit suppressed;

    previous_fall = longint'(lane_base[side]) - 128;
    for (int unsigned slot = 0; slot < lane_slots[side]; slot++) begin
      suppressed = 1'b0;
      for (int entry = 0; entry < gap_count[side]; entry++) begin
        if (slot >= gap_first[side][entry] && slot <= gap_last[side][entry]) begin
          suppressed = 1'b1;
        end
      end
      for (int entry = 0; entry < fast_count[side]; entry++) begin
        if (slot == fast_first[side][entry]) begin
          for (int unsigned number = 0; number < fast_edges[side][entry]; number++) begin
            rise = longint'(fast_start[side][entry]) + longint'(fast_period[side][entry]) * number;
            junk_i = 8'((number * 37 + 5) & 8'hFF);
            junk_q = 8'((number * 91 + 11) & 8'hFF);
            lane_edge(side, rise, rise + fast_period[side][entry] / 2, previous_fall, {junk_i, junk_q},
                      ((number + fast_sequence[side][entry]) % 3) == 0);
          end
        end
        if (slot >= fast_first[side][entry] && slot <= fast_last[side][entry]) begin
          suppressed = 1'b1;
        end
      end
      if (!suppressed) begin
        rise = longint'(lane_base[side]) + 256 * longint'(slot) + slot_jitter(side, slot);
        sample = side == 0 ? lane0_samples[slot] : lane1_samples[slot];
        lane_edge(side, rise, longint'(lane_base[side]) + 256 * longint'(slot) + 128, previous_fall, sample,
                  slot_frame(side, slot));
      end
    end
  endtask

  // resets
  task automatic set_reset(input int unsigned domain, input logic level);
    case (domain)
      0: rst_dclk_n = level;
      1: rst_rx0_n = level;
      2: rst_rx1_n = level;
      default: rst_rclk_n = level;
    endcase
  endtask

  task automatic reset_sequence();
    longint unsigned times [2 * LIST];
    int unsigned order [2 * LIST];
    int total;
    int pick;
    longint unsigned best;
    bit used [2 * LIST];

    total = 2 * reset_count;
    for (int entry = 0; entry < total; entry++) begin
      used[entry] = 1'b0;
      times[entry] = entry % 2 == 0 ? reset_assert[entry / 2] : reset_release[entry / 2];
    end
    for (int step = 0; step < total; step++) begin
      pick = -1;
      best = 0;
      for (int entry = 0; entry < total; entry++) begin
        if (!used[entry] && (pick < 0 || times[entry] < best)) begin
          pick = entry;
          best = times[entry];
        end
      end
      used[pick] = 1'b1;
      order[step] = pick;
    end
    for (int step = 0; step < total; step++) begin
      pick = order[step];
      if (times[pick] > 0) begin
        #(units_ns(times[pick]) - $realtime);
      end
      if (pick % 2 == 0 && reset_domain[pick / 2] == 0 && times[pick] > 0) begin
        dclk_reset_begins();
      end
      set_reset(reset_domain[pick / 2], pick % 2 == 1);
    end
  endtask

  // output stream
  bit burst_open = 1'b0;
  int burst_index = 0;
  int unsigned burst_position = 0;
  int unsigned burst_start = 0;
  bit burst_cut = 1'b0;
  bit burst_done = 1'b0;
  logic [1:0] cut_carrier = 2'd0;
  bit burst_ready_low = 1'b0;
  int unsigned previous_transfer = 0;
  bit held = 1'b0;
  logic [26:0] held_value = 27'h0;
  bit presented = 1'b0;
  int unsigned present_cycle = 0;
  int unsigned stall_end = 0;
  int unsigned stall_from = 0;
  bit stall_armed = 1'b0;
  int unsigned solve_worst = 0;
  int unsigned combine_worst = 0;
  int unsigned combine_sum = 0;
  bit combine_pending = 1'b0;
  int chips_checked = 0;
  int chips_unchecked = 0;

  function automatic void close_burst();
    if (burst_open) begin
      if (!burst_done) begin
        fail($sformatf("burst %0d ended after %0d of %0d chips", burst_index, burst_position,
                       burst_chips[burst_index]));
      end
      if (burst_mode[burst_index] == 1 && !burst_cut) begin
        fail($sformatf("burst %0d was stalled past the buffer margin but not cut", burst_index));
      end
      burst_open = 1'b0;
      burst_index++;
    end
  endfunction

  function automatic void dclk_reset_begins();
    if (burst_open) begin
      if (burst_mode[burst_index] != 2) begin
        fail($sformatf("burst %0d open at a dclk reset", burst_index));
      end
      burst_open = 1'b0;
      burst_index++;
    end
    while (burst_index < burst_total && burst_mode[burst_index] == 2) begin
      burst_index++;
    end
    held = 1'b0;
    presented = 1'b0;
    combine_pending = 1'b0;
  endfunction

  function automatic void finish_burst(input int unsigned cycle);
    int unsigned busy;
    burst_done = 1'b1;
    busy = cycle - burst_start + 1;
    if ((burst_flags[burst_index] & 4) != 0 && !burst_ready_low) begin
      if ((burst_flags[burst_index] & 2) == 0) begin
        combine_sum = busy;
        combine_pending = 1'b1;
      end
      else if (combine_pending) begin
        combine_sum += busy;
        combine_pending = 1'b0;
        if (combine_sum > combine_worst) begin
          combine_worst = combine_sum;
        end
        $display("half-slot combine: %0d cycles", combine_sum);
      end
    end
  endfunction

  function automatic void check_chip(input int unsigned cycle);
    logic [31:0] expected;
    int unsigned solve_time;
    bit agrees;

    if (out_first) begin
      close_burst();
      if (burst_index >= burst_total) begin
        fail("a burst that the model does not expect");
        return;
      end
      burst_open = 1'b1;
      burst_position = 0;
      burst_cut = 1'b0;
      burst_done = 1'b0;
      burst_ready_low = present_cycle != cycle;
      burst_start = present_cycle - 7;
      if ((burst_flags[burst_index] & 1) != 0) begin
        solve_time = burst_start - burst_edge[burst_index];
        if (burst_start <= burst_edge[burst_index] || solve_time > 96) begin
          fail($sformatf("weights of burst %0d written %0d cycles after the last pilot sample", burst_index,
                         int'(burst_start) - int'(burst_edge[burst_index])));
        end
        if (solve_time > solve_worst) begin
          solve_worst = solve_time;
        end
      end
      if ((burst_flags[burst_index] & 2) != 0 && burst_start <= burst_edge[burst_index]) begin
        fail($sformatf("burst %0d started before its last data sample was written", burst_index));
      end
    end
    else if (!burst_open || burst_done) begin
      fail("a chip outside a burst, or out_first missing");
      return;
    end
    if (burst_position > 0 && !burst_ready_low && cycle != previous_transfer + 2) begin
      fail($sformatf("burst %0d chip %0d left %0d cycles after the previous one with out_ready high",
                     burst_index, burst_position, cycle - previous_transfer));
    end

    expected = expect_words[burst_base[burst_index] + burst_position];
    if (out_carrier != expected[25:24]) begin
      fail($sformatf("burst %0d chip %0d: carrier %0d, expected %0d", burst_index, burst_position, out_carrier,
                     expected[25:24]));
    end
    agrees = expected[27] || (out_i == expected[23:12] && out_q == expected[11:0]);
    if (expected[27]) begin
      chips_unchecked++;
    end
    else begin
      chips_checked++;
    end
    if (burst_cut) begin
      if (out_i != 12'h000 || out_q != 12'h000 || out_carrier != cut_carrier) begin
        fail($sformatf("burst %0d chip %0d after the cut: %0d %0d carrier %0d", burst_index, burst_position,
                       $signed(out_i), $signed(out_q), out_carrier));
      end
    end
    else if (!agrees) begin
      if (burst_mode[burst_index] == 1 && out_i == 12'h000 && out_q == 12'h000) begin
        burst_cut = 1'b1;
        cut_carrier = out_carrier;
        if (burst_position < burst_cut_first[burst_index] || burst_position > burst_cut_last[burst_index]) begin
          fail($sformatf("burst %0d cut at chip %0d, outside chips %0d to %0d where the overrun rules put it",
                         burst_index, burst_position, burst_cut_first[burst_index], burst_cut_last[burst_index]));
        end
      end
      else begin
        fail($sformatf("burst %0d chip %0d carrier %0d: %0d %0d, expected %0d %0d", burst_index,
                       burst_position, out_carrier, $signed(out_i), $signed(out_q), $signed(expected[23:12]),
                       $signed(expected[11:0])));
      end
    end
    previous_transfer = cycle;
    burst_position++;
    if (burst_mode[burst_index] == 1 && !burst_cut && burst_position > burst_cut_last[burst_index]) begin
      fail($sformatf("burst %0d not cut by chip %0d", burst_index, burst_cut_last[burst_index]));
    end
    if (burst_position == burst_chips[burst_index]) begin
      finish_burst(cycle);
    end
    else if (burst_cut && expect_words[burst_base[burst_index] + burst_position][25:24] != cut_carrier) begin
      finish_burst(cycle);
    end
  endfunction

  function automatic bit stall_active(input int unsigned cycle);
    return stall_armed && cycle >= stall_from && cycle < stall_end;
  endfunction

  always @(negedge dclk) begin
    bit ready;
    bit transfer;
    if (loaded && !finished) begin
      if (!rst_dclk_n && out_valid !== 1'b0 && dclk_edge > 0) begin
        fail("out_valid not low during the dclk reset");
      end
      if (!rst_dclk_n && {out_first, out_carrier, out_i, out_q} !== 27'h0 && dclk_edge > 0) begin
        fail("output ports not zero during the dclk reset");
      end

      slot_strobe <= 1'b0;
      for (int entry = 0; entry < strobe_count; entry++) begin
        if (strobe_edge[entry] == dclk_edge + 1) begin
          slot_strobe <= 1'b1;
        end
      end

      if (rst_dclk_n) begin
        if (held && (out_valid !== 1'b1 || {out_first, out_carrier, out_i, out_q} !== held_value)) begin
          fail("output changed while out_valid was high and out_ready low");
        end
        if (out_valid === 1'b1 && !presented) begin
          presented = 1'b1;
          present_cycle = dclk_edge;
          if (out_first === 1'b1) begin
            for (int entry = 0; entry < stall_count; entry++) begin
              if (stall_burst[entry] == burst_index + (burst_open ? 1 : 0)) begin
                stall_armed = 1'b1;
                stall_from = dclk_edge + stall_delay[entry];
                stall_end = dclk_edge + stall_delay[entry] + stall_length[entry];
              end
            end
          end
        end
        else if (out_valid !== 1'b1 && out_valid !== 1'b0) begin
          fail("out_valid unknown");
        end
      end

      ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
      ready = ready_lfsr[7:0] >= ready_low_level[7:0] || ready_low_level == 0;
      if (stall_active(dclk_edge)) begin
        ready = 1'b0;
      end
      out_ready <= ready;
      if (!ready && burst_open) begin
        burst_ready_low = 1'b1;
      end

      transfer = rst_dclk_n && out_valid === 1'b1 && ready;
      held = rst_dclk_n && out_valid === 1'b1 && !ready;
      held_value = {out_first, out_carrier, out_i, out_q};
      if (transfer) begin
        check_chip(dclk_edge);
        presented = 1'b0;
      end

      if (dclk_edge >= end_cycle) begin
        end_of_run();
      end
      if (dclk_edge >= watchdog_cycle) begin
        fail("watchdog");
        finished = 1'b1;
        $finish;
      end
    end
  end

  // register ring
  int unsigned ring_next = 0;
  int unsigned ring_expect_edge [256];
  logic [7:0] ring_expect_data [256];
  logic [7:0] ring_expect_mask [256];
  int unsigned ring_head = 0;
  int unsigned ring_tail = 0;
  int ring_checked = 0;

  always @(negedge rclk) begin
    int unsigned next_edge;
    int unsigned word;
    int unsigned position;
    if (loaded && !finished) begin
      next_edge = rclk_edge + 1;

      if (rst_rclk_n && rclk_edge > 2) begin
        if (ring_head != ring_tail && ring_expect_edge[ring_head % 256] == next_edge) begin
          if (ring_out_valid !== 1'b1) begin
            fail("ring byte not forwarded");
          end
          else if (((ring_out_data ^ ring_expect_data[ring_head % 256]) & ring_expect_mask[ring_head % 256]) != 0)
          begin
            fail($sformatf("ring byte 0x%02x, expected 0x%02x under mask 0x%02x", ring_out_data,
                           ring_expect_data[ring_head % 256], ring_expect_mask[ring_head % 256]));
          end
          ring_checked++;
          ring_head++;
        end
        else if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid high with no byte due");
        end
      end
      else if (!rst_rclk_n && ring_out_valid !== 1'b0 && rclk_edge > 2) begin
        fail("ring_out_valid high during the rclk reset");
      end
      while (ring_head != ring_tail && ring_expect_edge[ring_head % 256] <= next_edge) begin
        fail("ring byte check skipped");
        ring_head++;
      end

      while (ring_next < frame_total && ring_edge[ring_next] + ring_length[ring_next] <= next_edge) begin
        ring_next++;
      end
      if (ring_next < frame_total && next_edge >= ring_edge[ring_next]) begin
        position = next_edge - ring_edge[ring_next];
        word = event_words[ring_word[ring_next] + position];
        ring_in_valid <= 1'b1;
        ring_in_data <= word[7:0];
        if (word[24]) begin
          ring_expect_edge[ring_tail % 256] = next_edge + 2;
          ring_expect_data[ring_tail % 256] = word[15:8];
          ring_expect_mask[ring_tail % 256] = word[23:16];
          ring_tail++;
        end
      end
      else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 8'h00;
      end
    end
  end

  // end of run
  function automatic void end_of_run();
    finished = 1'b1;
    if (burst_open && burst_done) begin
      close_burst();
    end
    if (burst_open || burst_index != burst_total) begin
      fail($sformatf("run ended with %0d of %0d bursts received", burst_index, burst_total));
    end
    if (ring_next < frame_total || ring_head != ring_tail) begin
      fail("run ended before every ring frame was checked");
    end
    $display("%0d chips compared, %0d chips checked by property, %0d ring bytes compared", chips_checked,
             chips_unchecked, ring_checked);
    if ((run_flags & 1) != 0) begin
      $display("FIGURE combine_cycles %0d", combine_worst);
    end
    if (solve_worst > 0) begin
      $display("FIGURE solve_cycles %0d", solve_worst);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

endmodule
