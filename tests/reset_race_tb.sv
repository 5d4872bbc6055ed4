module reset_race_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DCLK_NS = 8.477;
  localparam real RXCLK_NS = 33.908;
  localparam real RCLK_NS = 40.0;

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
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire out_valid;
  logic out_ready = 1'b1;
  wire [11:0] out_i;
  wire [11:0] out_q;
  wire [1:0] out_carrier;
  wire out_first;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = 10'h000;
  wire [9:0] scan_out;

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

  // each trial holds one clear of a reset back for a few ns after the other has fallen; both clears come
  // from one source, the pin before the mend and a dclk edge after it, and the names are those of the RTL
  // as yosys writes it out
`ifndef FIFO_CLEAR
  `define FIFO_CLEAR dut.u_rx_lane0.lane_rst_n
`endif
`ifndef READ_CLEAR
  `define READ_CLEAR dut.u_sample_store.\g_lane[0].read_rst_n
`endif
`ifndef RCLK_SIDE_CLEAR
  `define RCLK_SIDE_CLEAR dut.u_ring_if.rclk_side_rst_n
`endif
`ifndef DCLK_SIDE_CLEAR
  `define DCLK_SIDE_CLEAR dut.u_ring_if.dclk_side_rst_n
`endif
`ifndef SHADOW_ENABLE
  `define SHADOW_ENABLE dut.u_ring_if.transfer
`endif
`ifndef REQUEST
  `define REQUEST dut.u_ring_if.request
`endif
`ifndef STATUS_COPY
  `define STATUS_COPY dut.u_ring_if.status
`endif

  string part;
  int unsigned errors = 0;
  int unsigned trials = 0;
  int unsigned failed_trials = 0;
  int unsigned part_trials = 0;
  int unsigned part_failed = 0;
  bit trial_failed = 1'b0;
  string trial_name = "setup";

  function automatic void fail(input string reason);
    errors++;
    trial_failed = 1'b1;
    if (errors <= 200) begin
      $display("miss: %s: %s", trial_name, reason);
    end
  endfunction

  // dclk at exactly a quarter of the lane clock, so that the lanes keep their phase
  initial begin
    #1.3;
    forever begin
      #4.238 dclk = 1'b1;
      #4.239 dclk = 1'b0;
    end
  end

  initial begin
    #3.0;
    forever begin
      #(RXCLK_NS / 2) rxclk0 = ~rxclk0;
    end
  end

  initial begin
    #11.0;
    forever begin
      #(RXCLK_NS / 2) rxclk1 = ~rxclk1;
    end
  end

  initial begin
    #7.9;
    forever begin
      #(RCLK_NS / 2) rclk = ~rclk;
    end
  end

  realtime last_rise = 0.0;
  int unsigned dclk_cycle = 0;

  always @(posedge dclk) begin
    last_rise = $realtime;
    dclk_cycle++;
  end

  task automatic wait_dclk(input int unsigned count);
    repeat (count) @(posedge dclk);
    #1.0;
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // lane samples: sample n carries I = 37n + 11, Q = 53n + 5 and the frame bit on every third sample
  int unsigned lane_count [2] = '{0, 0};
  int unsigned frame_drops = 0;
  int unsigned since_drop = 0;

  function automatic logic [7:0] sample_i(input int unsigned n);
    return 8'(n * 37 + 11);
  endfunction

  function automatic logic [7:0] sample_q(input int unsigned n);
    return 8'(n * 53 + 5);
  endfunction

  // I and frame bit taken at the rising edge, Q at the falling edge, each driven half a period ahead
  always @(negedge rxclk0) begin
    #(RXCLK_NS / 4);
    rx0_data = sample_i(lane_count[0]);
    rx0_frame = (lane_count[0] % 3) == 0;
    since_drop++;
    if (rx0_frame && frame_drops > 0 && since_drop > 60) begin
      rx0_frame = 1'b0;
      frame_drops--;
      since_drop = 0;
    end
  end

  always @(posedge rxclk0) begin
    #(RXCLK_NS / 4);
    rx0_data = sample_q(lane_count[0]);
    lane_count[0]++;
  end

  int unsigned lane1_frame_drops = 0;
  int unsigned lane1_since_drop = 0;

  always @(negedge rxclk1) begin
    #(RXCLK_NS / 4);
    rx1_data = sample_i(lane_count[1]) ^ 8'h5A;
    rx1_frame = (lane_count[1] % 3) == 0;
    lane1_since_drop++;
    if (rx1_frame && lane1_frame_drops > 0 && lane1_since_drop > 60) begin
      rx1_frame = 1'b0;
      lane1_frame_drops--;
      lane1_since_drop = 0;
    end
  end

  always @(posedge rxclk1) begin
    #(RXCLK_NS / 4);
    rx1_data = sample_q(lane_count[1]) ^ 8'hA5;
    lane_count[1]++;
  end

  // antenna 0 writes zero, or the lane sample that lies a fixed number of ticks back
  int unsigned write_count = 0;
  int unsigned nonzero_writes = 0;
  bit delay_known = 1'b0;
  logic [7:0] lane_delay;

  always @(posedge dclk) begin
    logic [15:0] value;
    logic [7:0] index;
    if (dut.smp_wr_en === 1'b1) begin
      value = dut.smp0_wr_data[15:0];
      if ($isunknown(value)) begin
        fail($sformatf("antenna 0 sample %h unknown", value));
      end else if (value != 16'h0000) begin
        nonzero_writes++;
        index = 8'((value[15:8] - 8'd11) * 8'd173);
        if (value[7:0] != sample_q(index)) begin
          fail($sformatf("antenna 0 sample %h is no lane sample (I of sample %0d, Q not)", value, index));
        end else if (!delay_known) begin
          lane_delay = 8'(index - write_count);
          delay_known = 1'b1;
        end else if (8'(index - write_count) != lane_delay) begin
          fail($sformatf("antenna 0 sample %h of lane sample %0d at write %0d, out of its place", value, index,
                         write_count));
        end
      end
      write_count++;
    end
  end

  // ring frames, driven after the falling edge; returning bytes collected between edges
  logic [7:0] ring_bytes [$];

  always @(negedge rclk) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes.push_back(ring_out_data);
    end
  end

  task automatic ring_frame(input logic [7:0] command, input logic [15:0] value);
    logic [7:0] bytes [4];
    bytes[0] = command;
    bytes[1] = 8'h21;
    bytes[2] = value[15:8];
    bytes[3] = value[7:0];
    for (int index = 0; index < 4; index++) begin
      @(negedge rclk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
    end
    @(negedge rclk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] value);
    ring_frame({1'b1, address}, value);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value);
    ring_bytes.delete();
    ring_frame({1'b0, address}, 16'h0000);
    repeat (3) @(negedge rclk);
    if (ring_bytes.size() != 4) begin
      fail($sformatf("read of 0x%02x came back as %0d bytes", address, ring_bytes.size()));
      value = 16'hxxxx;
    end else begin
      value = {ring_bytes[2], ring_bytes[3]};
    end
  endtask

  // configuration and the shadows that must carry it; a PN_PHASE write cut by the reset leaves the earlier
  // phase
  logic [2:0] set_carrier_en;
  logic [11:0] set_finger_en;
  logic [14:0] set_load;
  logic [14:0] set_pn_phase;
  logic [14:0] earlier_pn_phase;
  logic [9:0] set_offset0;

  task automatic configure(input int unsigned seed);
    set_carrier_en = 3'(seed * 3 + 5);
    set_finger_en = 12'(seed * 1187 + 2650);
    set_load = 15'(seed * 911 + 4660);
    set_pn_phase = 15'(seed * 4099 + 291);
    earlier_pn_phase = set_pn_phase;
    set_offset0 = 10'(seed * 37 + 171);
    ring_write(7'h01, {13'd0, set_carrier_en});
    ring_write(7'h02, {4'd0, set_finger_en});
    ring_write(7'h03, {1'b0, set_load});
    ring_write(7'h10, {6'd0, set_offset0});
    ring_write(7'h04, {1'b0, set_pn_phase});
    repeat (24) @(negedge rclk);
  endtask

  function automatic string shadow_miss();
    string text = "";
    if (dut.cfg_carrier_en !== set_carrier_en) begin
      text = {text, $sformatf(" carrier_en %h not %h", dut.cfg_carrier_en, set_carrier_en)};
    end
    if (dut.cfg_finger_en !== set_finger_en) begin
      text = {text, $sformatf(" finger_en %h not %h", dut.cfg_finger_en, set_finger_en)};
    end
    if (dut.cfg_load !== set_load) begin
      text = {text, $sformatf(" load %h not %h", dut.cfg_load, set_load)};
    end
    if (dut.cfg_pn_phase !== set_pn_phase && dut.cfg_pn_phase !== earlier_pn_phase) begin
      text = {text, $sformatf(" pn_phase %h not %h", dut.cfg_pn_phase, set_pn_phase)};
    end
    if (dut.cfg_offset[9:0] !== set_offset0) begin
      text = {text, $sformatf(" offset0 %h not %h", dut.cfg_offset[9:0], set_offset0)};
    end
    return text;
  endfunction

  // shadows under a ring reset
  bit shadow_watch = 1'b0;
  bit shadow_reported = 1'b0;

  always @(negedge dclk) begin
    string text;
    if (shadow_watch && !shadow_reported) begin
      text = shadow_miss();
      if (text != "") begin
        fail({"shadows changed under the ring reset:", text});
        shadow_reported = 1'b1;
      end
    end
  end

  // the pulses and the shadow enable come from dclk registers; a change between edges comes from an
  // asynchronous clear, and one within a setup window of the next edge can be taken in part by a register
  // that keeps its state over the reset
  localparam real SETUP_WINDOW_NS = 1.0;
  bit pulse_watch = 1'b0;

  task automatic pulse_change(input string name, input logic level);
    realtime before_edge;
    before_edge = last_rise + DCLK_NS - $realtime;
    if (pulse_watch && $realtime != last_rise && before_edge < SETUP_WINDOW_NS) begin
      fail($sformatf("%s went %b %.3f ns before a dclk edge", name, level, before_edge));
    end
  endtask

  always @(dut.cfg_pn_load) pulse_change("cfg_pn_load", dut.cfg_pn_load);
  always @(dut.cfg_overrun_clear) pulse_change("cfg_overrun_clear", dut.cfg_overrun_clear);
  always @(dut.cfg_frame_err_clear) pulse_change("cfg_frame_err_clear", dut.cfg_frame_err_clear);
  always @(`SHADOW_ENABLE ) pulse_change("the shadow enable", `SHADOW_ENABLE );

  // state seen over the ring: STATUS and FRAME_ERR
  logic [15:0] status_before;
  logic [15:0] frame_err_before;
  logic [15:0] status_after;
  logic [15:0] frame_err_after;

  task automatic read_state(output logic [15:0] status, output logic [15:0] frame_err);
    ring_read(7'h05, status);
    ring_read(7'h06, frame_err);
  endtask

  task automatic finish_trial();
    trials++;
    part_trials++;
    if (trial_failed) begin
      failed_trials++;
      part_failed++;
    end
    trial_failed = 1'b0;
  endtask

  // when each clear last fell
  realtime fifo_fell = -1.0;
  realtime read_fell = -1.0;
  realtime rclk_side_fell = -1.0;
  realtime dclk_side_fell = -1.0;

  always @(negedge `FIFO_CLEAR ) fifo_fell = $realtime;
  always @(negedge `READ_CLEAR ) read_fell = $realtime;
  always @(negedge `RCLK_SIDE_CLEAR ) rclk_side_fell = $realtime;
  always @(negedge `DCLK_SIDE_CLEAR ) dclk_side_fell = $realtime;

  // waits up to 40 dclk cycles for a clear to fall after a moment
  localparam int FIFO = 0;
  localparam int READ = 1;
  localparam int RCLK_SIDE = 2;
  localparam int DCLK_SIDE = 3;

  task automatic wait_fall(input int clear, input realtime since, output bit fell);
    fork
      begin
        case (clear)
          FIFO: wait (fifo_fell >= since);
          READ: wait (read_fell >= since);
          RCLK_SIDE: wait (rclk_side_fell >= since);
          default: wait (dclk_side_fell >= since);
        endcase
      end
      begin
        repeat (40) @(posedge dclk);
      end
    join_any
    disable fork;
    case (clear)
      FIFO: fell = fifo_fell >= since;
      READ: fell = read_fell >= since;
      RCLK_SIDE: fell = rclk_side_fell >= since;
      default: fell = dclk_side_fell >= since;
    endcase
  endtask

  // lane 0 reset: the pin falls ahead ns before the edge that ends the next carrier 0 tick cycle but one, and
  // the clear of one side follows the other's by gap ns
  task automatic lane_trial(input bit storage_first, input real ahead, input real gap);
    realtime tick_edge;
    realtime pin_fell;
    bit fell;
    string side;
    side = storage_first ? "FIFO storage" : "read side";
    trial_name = $sformatf("lane 0 reset %.1f ns before a carrier 0 tick edge, %s cleared %.1f ns ahead", ahead,
                           side, gap);
    read_state(status_before, frame_err_before);
    if (status_before[2] !== 1'b1) begin
      fail($sformatf("lane 0 not aligned before the reset (STATUS %h)", status_before));
    end

    do begin
      @(posedge dclk);
      #0.5;
    end while (!(dut.tick_phase == 2'd0 && dut.tick_carrier == 2'd0));
    tick_edge = last_rise + 13 * DCLK_NS;
    wait_until(tick_edge - ahead);
    if (storage_first) begin
      force `READ_CLEAR = 1'b1;
    end else begin
      force `FIFO_CLEAR = 1'b1;
    end
    pin_fell = $realtime;
    rst_rx0_n = 1'b0;
    wait_fall(storage_first ? FIFO : READ, pin_fell, fell);
    if (!fell) begin
      fail($sformatf("the %s clear never fell", side));
    end
    #(gap);
    release `FIFO_CLEAR ;
    release `READ_CLEAR ;
    wait_dclk(24);
    rst_rx0_n = 1'b1;

    wait_dclk(200);
    read_state(status_after, frame_err_after);
    if (frame_err_after !== frame_err_before) begin
      fail($sformatf("FRAME_ERR %h after the reset, %h before", frame_err_after, frame_err_before));
    end
    if (status_after !== status_before) begin
      fail($sformatf("STATUS %h after the reset, %h before", status_after, status_before));
    end
    finish_trial();
  endtask

  // ring reset: the pin falls offset ns after the rclk edge that takes a snapshot, of a write of PN_PHASE,
  // STATUS or FRAME_ERR or of the configuration alone, and the clear of one side of the crossing follows
  // the other's by gap ns
  task automatic ring_trial(input bit rclk_first, input int unsigned event_kind, input real offset, input real gap,
                            input int unsigned seed);
    realtime snapshot_edge;
    realtime pin_fell;
    bit fell;
    string side;
    string event_name;
    case (event_kind)
      0: event_name = "the configuration";
      1: event_name = "a PN_PHASE write";
      2: event_name = "a STATUS overrun clear";
      default: event_name = "a FRAME_ERR clear";
    endcase
    side = rclk_first ? "rclk" : "dclk";
    trial_name = $sformatf("ring reset %.1f ns after the snapshot of %s, %s side cleared %.1f ns ahead", offset,
                           event_name, side, gap);
    configure(seed);
    read_state(status_before, frame_err_before);
    if (event_kind == 3 && frame_err_before[7:0] == 8'd0) begin
      frame_drops = 3;
      wait_dclk(1200);
      read_state(status_before, frame_err_before);
    end
    if (shadow_miss() != "") begin
      fail({"configuration not in use before the reset:", shadow_miss()});
    end

    pulse_watch = 1'b1;
    case (event_kind)
      1: begin
        set_pn_phase = 15'(set_pn_phase + 15'd1000);
        ring_write(7'h04, {1'b0, set_pn_phase});
      end
      2: ring_write(7'h05, 16'h0001);
      3: ring_write(7'h06, 16'h0000);
      default: ;
    endcase
    @(`REQUEST );
    snapshot_edge = $realtime;
    wait_until(snapshot_edge + offset);
    if (rclk_first) begin
      force `DCLK_SIDE_CLEAR = 1'b1;
    end else begin
      force `RCLK_SIDE_CLEAR = 1'b1;
    end
    pin_fell = $realtime;
    rst_rclk_n = 1'b0;
    shadow_watch = 1'b1;
    wait_fall(rclk_first ? RCLK_SIDE : DCLK_SIDE, pin_fell, fell);
    if (!fell) begin
      fail($sformatf("the %s side clear never fell", side));
    end
    #(gap);
    release `RCLK_SIDE_CLEAR ;
    release `DCLK_SIDE_CLEAR ;
    wait_dclk(30);
    shadow_watch = 1'b0;
    shadow_reported = 1'b0;
    pulse_watch = 1'b0;
    rst_rclk_n = 1'b1;

    repeat (30) @(negedge rclk);
    read_state(status_after, frame_err_after);
    if (status_after !== status_before) begin
      fail($sformatf("STATUS %h after the reset, %h before", status_after, status_before));
    end
    if (event_kind == 3) begin
      if (frame_err_after !== frame_err_before && frame_err_after !== 16'h0000) begin
        fail($sformatf("FRAME_ERR %h after the reset and a clear, %h before", frame_err_after, frame_err_before));
      end
      if (frame_err_before[7:0] == 8'd0) begin
        fail("no frame errors to clear");
      end
    end else if (frame_err_after !== frame_err_before) begin
      fail($sformatf("FRAME_ERR %h after the reset, %h before", frame_err_after, frame_err_before));
    end
    finish_trial();
  endtask

  // the ring's status copy feeds the read registers, so it may change only in the time step of an rclk edge;
  // a change between edges comes from an asynchronous clear, which a read taken at an edge nearby can see in
  // part
  realtime last_rclk_rise = -1.0;
  bit status_watch = 1'b0;

  always @(posedge rclk) last_rclk_rise = $realtime;

  always @(`STATUS_COPY ) begin
    realtime after_edge;
    realtime before_edge;
    after_edge = $realtime - last_rclk_rise;
    before_edge = last_rclk_rise + RCLK_NS - $realtime;
    if (status_watch && $realtime != last_rclk_rise) begin
      if (after_edge < before_edge) begin
        fail($sformatf("the status copy went %h %.3f ns after an rclk edge", `STATUS_COPY , after_edge));
      end else begin
        fail($sformatf("the status copy went %h %.3f ns before an rclk edge", `STATUS_COPY , before_edge));
      end
    end
  end

  // dclk reset: the pin falls offset ns from the rclk edge that samples byte 1 of a read of STATUS or
  // FRAME_ERR, negative before it; the read must return the value before the reset or zero
  task automatic status_trial(input bit frame_err_read, input real offset);
    logic [6:0] address;
    logic [15:0] old_value;
    logic [15:0] read_again;
    logic [15:0] value;
    realtime byte1_edge;
    string name;
    string side;
    address = frame_err_read ? 7'h06 : 7'h05;
    name = frame_err_read ? "FRAME_ERR" : "STATUS";
    side = "after";
    if (offset < 0) begin
      side = "before";
    end
    trial_name = $sformatf("%s read, dclk reset %.1f ns %s the rclk edge that takes byte 1", name,
                           offset < 0 ? -offset : offset, side);
    if (test_mode) begin
      trial_name = {trial_name, ", test_mode high"};
    end

    frame_drops = 3;
    lane1_frame_drops = 2;
    wait_dclk(1600);
    read_state(status_before, frame_err_before);
    if (status_before[3:2] !== 2'b11 || frame_err_before[15:8] == 8'd0 || frame_err_before[7:0] == 8'd0) begin
      fail($sformatf("no errors counted on both aligned lanes (STATUS %h, FRAME_ERR %h)", status_before,
                     frame_err_before));
    end
    old_value = frame_err_read ? frame_err_before : status_before;
    ring_read(address, read_again);
    if (read_again !== old_value) begin
      fail($sformatf("%s %h, then %h before the reset", name, old_value, read_again));
    end

    ring_bytes.delete();
    fork
      ring_frame({1'b0, address}, 16'h0000);
      begin
        repeat (2) @(negedge rclk);
        byte1_edge = $realtime + RCLK_NS / 2;
        wait_until(byte1_edge + offset);
        rst_dclk_n = 1'b0;
      end
    join
    repeat (3) @(negedge rclk);
    if (ring_bytes.size() != 4) begin
      fail($sformatf("read of 0x%02x came back as %0d bytes", address, ring_bytes.size()));
    end else begin
      value = {ring_bytes[2], ring_bytes[3]};
      if (test_mode && offset < 0 && value !== 16'h0000) begin
        fail($sformatf("bytes 2 and 3 read %h, not zero with the crossing in reset from the assertion", value));
      end else if (value !== old_value && value !== 16'h0000) begin
        fail($sformatf("bytes 2 and 3 read %h, neither the value before the reset %h nor zero", value,
                       old_value));
      end
    end

    // the lanes realign after the release, so the place of the lane samples is learned again
    wait_dclk(24);
    rst_dclk_n = 1'b1;
    delay_known = 1'b0;
    wait_dclk(400);
    finish_trial();
  endtask

  // reset release order
  task automatic start_up();
    wait_dclk(10);
    rst_rclk_n = 1'b1;
    wait_dclk(12);
    rst_dclk_n = 1'b1;
    wait_dclk(12);
    rst_rx0_n = 1'b1;
    rst_rx1_n = 1'b1;
    wait_dclk(200);
  endtask

  // a new start-up with test_mode high, in which configuration written over the ring must read back and
  // reach the shadows
  task automatic test_mode_start();
    logic [6:0] addresses [6];
    logic [15:0] written [6];
    logic [15:0] value;
    trial_name = "start-up with test_mode high";
    rst_dclk_n = 1'b0;
    rst_rclk_n = 1'b0;
    rst_rx0_n = 1'b0;
    rst_rx1_n = 1'b0;
    wait_dclk(4);
    test_mode = 1'b1;
    delay_known = 1'b0;
    start_up();

    configure(trials);
    if (shadow_miss() != "") begin
      fail({"configuration not in use:", shadow_miss()});
    end
    addresses = '{7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h10};
    written = '{16'hCD01, {13'd0, set_carrier_en}, {4'd0, set_finger_en}, {1'b0, set_load}, {1'b0, set_pn_phase},
                {6'd0, set_offset0}};
    foreach (addresses[index]) begin
      ring_read(addresses[index], value);
      if (value !== written[index]) begin
        fail($sformatf("register 0x%02x reads %h, not %h", addresses[index], value, written[index]));
      end
    end
    finish_trial();
  endtask

  // PN code after a dclk reset: a strobe must lock only a PN_PHASE value written after the reset
  localparam int unsigned PN_STEP_CYCLES = 33000;
  localparam int unsigned BURST_WINDOW = 4 * (3 * (8 * 559 + 7) + 2) + 256;
  int unsigned burst_cycle = 0;
  bit burst_watch = 1'b0;
  realtime last_request = 0.0;

  always @(`REQUEST ) last_request = $realtime;

  always @(posedge dclk) begin
    if (burst_watch && burst_cycle == 0 && out_valid !== 1'b0) begin
      burst_cycle = dclk_cycle;
    end
  end

  // a PN_PHASE write whose byte 3 is taken at rclk edge r0, edge_gap to edge_gap + 2.5 ns after a dclk edge,
  // then rst_dclk_n low from fall ns after r0 for length ns; the strobe comes on a carrier 0 tick at least
  // 33,000 cycles after the release, or after a second write where written_again is set
  // A reset across an rclk edge lets the load through only where that edge takes the write into a transfer,
  // so such trials set r0 lead rclk cycles after the crossing's last request; 0 leaves r0 free.
  task automatic pn_trial(input real edge_gap, input int unsigned lead, input real fall, input real length,
                          input bit written_again, input int unsigned seed);
    logic [14:0] phase;
    logic [15:0] status;
    realtime r0;
    real gap;
    int unsigned lead_now;
    int unsigned searched;
    int unsigned first_edge;
    int unsigned start_cycle;
    int unsigned strobe_edge;
    string shape;
    string control;
    shape = "between rclk edges";
    if ($floor((fall + length) / RCLK_NS) != $floor(fall / RCLK_NS)) begin
      shape = "across an rclk edge";
    end
    control = "";
    if (written_again) begin
      control = ", PN_PHASE written again";
    end
    trial_name = $sformatf("PN_PHASE write taken %.1f ns after a dclk edge, dclk reset %.1f ns after it for %.1f ns",
                           edge_gap, fall, length);
    if (lead != 0) begin
      trial_name = {trial_name, $sformatf(", %0d rclk cycles after a request", lead)};
    end
    trial_name = {trial_name, ", ", shape, control};
    phase = 15'(seed * 4099 + 777);

    // the frame starts at the next falling edge, so byte 3 is taken 4.5 rclk cycles on
    searched = 0;
    do begin
      @(negedge rclk);
      searched++;
      gap = $realtime + 4.5 * RCLK_NS - last_rise;
      gap = gap - DCLK_NS * $floor(gap / DCLK_NS);
      lead_now = $rtoi(($realtime + 4.5 * RCLK_NS - last_request + 1.0) / RCLK_NS);
    end while ((gap < edge_gap || gap >= edge_gap + 2.5 || (lead != 0 && lead_now != lead)) && searched < 200);
    if (searched == 200) begin
      fail("no rclk edge within 200 cycles gives that r0");
    end

    fork
      ring_write(7'h04, {1'b0, phase});
      begin
        repeat (4) @(negedge rclk);
        r0 = $realtime + RCLK_NS / 2;
        wait_until(r0 + fall);
        rst_dclk_n = 1'b0;
        #(length);
        rst_dclk_n = 1'b1;
        delay_known = 1'b0;

        // edge 1 samples the release, and carrier 0 tick cycles begin at edge 2 and every 12 cycles on
        @(posedge dclk);
        #0.5;
        first_edge = dclk_cycle;
      end
    join

    start_cycle = first_edge;
    if (written_again) begin
      repeat (8) @(negedge rclk);
      phase = 15'(phase + 15'd1000);
      ring_write(7'h04, {1'b0, phase});
      start_cycle = dclk_cycle;
    end
    strobe_edge = first_edge + 12 * ((start_cycle + PN_STEP_CYCLES - first_edge + 11) / 12);
    repeat (strobe_edge - 1 - dclk_cycle) @(posedge dclk);
    #1.0;
    slot_strobe = 1'b1;
    burst_cycle = 0;
    burst_watch = 1'b1;
    @(posedge dclk);
    #1.0;
    slot_strobe = 1'b0;

    repeat (21) @(negedge rclk);
    ring_read(7'h05, status);
    if (written_again && status[1] !== 1'b1) begin
      fail($sformatf("STATUS.pn_locked reads %b after a strobe %0d cycles after the write (STATUS %h)", status[1],
                     strobe_edge - start_cycle, status));
    end
    if (!written_again && status[1] !== 1'b0) begin
      fail($sformatf("STATUS.pn_locked reads %b after the strobe, with no PN_PHASE write since the reset (STATUS %h)",
                     status[1], status));
    end

    // with every offset at 0, burst 1 of the strobe's half-slot starts by the last weight write after carrier
    // 2's last pilot sample
    while (dclk_cycle < strobe_edge + BURST_WINDOW && burst_cycle == 0) begin
      @(posedge dclk);
    end
    #1.0;
    burst_watch = 1'b0;
    if (written_again && burst_cycle == 0) begin
      fail($sformatf("no out_valid within %0d cycles of the locking strobe", BURST_WINDOW));
    end
    if (!written_again && burst_cycle != 0) begin
      fail($sformatf("out_valid %0d cycles after the strobe, with no PN_PHASE write since the reset",
                     burst_cycle - strobe_edge));
    end
    if (written_again && burst_cycle != 0) begin
      $display("control: first out_valid %0d cycles after the locking strobe", burst_cycle - strobe_edge);
    end
    finish_trial();
  endtask

  real aheads [5] = '{7.5, 5.5, 3.5, 1.5, 0.5};
  real gaps [5] = '{1.0, 3.0, 5.0, 7.0, 8.0};
  real ring_gaps [2] = '{1.0, 7.0};
  real status_offsets [10] = '{-15.0, -7.0, -3.0, -1.0, -0.3, 0.3, 1.0, 3.0, 7.0, 15.0};
  real test_mode_offsets [3] = '{-15.0, -5.0, -1.0};
  real pn_gaps [8] = '{0.0, 2.5, 7.5, 0.0, 2.5, 7.5, 0.0, 5.0};
  int unsigned pn_leads [8] = '{0, 0, 0, 0, 0, 7, 9, 9};
  real pn_falls [8] = '{4.4, 4.4, 12.0, 92.0, 172.0, 86.0, 30.0, 34.0};
  real pn_lengths [8] = '{10.6, 16.9, 8.6, 12.7, 10.6, 46.7, 12.7, 8.6};

  initial begin
    if (!$value$plusargs("part=%s", part)) begin
      part = "all";
    end

    test_mode = part == "testmode";
    start_up();

    // a few frame errors first
    configure(0);
    frame_drops = 5;
    wait_dclk(2000);
    read_state(status_before, frame_err_before);
    $display("before the trials: STATUS %h, FRAME_ERR %h, %0d antenna 0 samples written", status_before,
             frame_err_before, nonzero_writes);
    if (frame_err_before[7:0] == 8'd0 || status_before[3:2] != 2'b11) begin
      fail("the lanes did not align, or no frame errors were counted");
    end
    finish_trial();

    if (part == "all" || part == "lane") begin
      part_trials = 0;
      part_failed = 0;
      for (int order = 0; order < 2; order++) begin
        for (int cycles = 0; cycles < 3; cycles++) begin
          foreach (aheads[ahead]) begin
            foreach (gaps[gap]) begin
              lane_trial(order == 0, aheads[ahead] + cycles * DCLK_NS, gaps[gap]);
            end
          end
        end
      end
      $display("lane trials: %0d of %0d failed", part_failed, part_trials);
    end

    if (part == "all" || part == "ring") begin
      part_trials = 0;
      part_failed = 0;
      for (int order = 0; order < 2; order++) begin
        for (int event_kind = 0; event_kind < 4; event_kind++) begin
          for (int offset = 0; offset < 26; offset++) begin
            foreach (ring_gaps[gap]) begin
              ring_trial(order == 0, event_kind, offset + 0.5, ring_gaps[gap], trials);
            end
          end
        end
      end
      $display("ring trials: %0d of %0d failed", part_failed, part_trials);
    end

    if (part == "all" || part == "status") begin
      part_trials = 0;
      part_failed = 0;
      status_watch = 1'b1;
      for (int frame_err_read = 0; frame_err_read < 2; frame_err_read++) begin
        foreach (status_offsets[offset]) begin
          status_trial(frame_err_read == 1, status_offsets[offset]);
        end
      end
      status_watch = 1'b0;
      $display("status read trials: %0d of %0d failed", part_failed, part_trials);
    end

    if (part == "all" || part == "pn") begin
      part_trials = 0;
      part_failed = 0;
      ring_write(7'h01, 16'h0007);
      ring_write(7'h02, 16'h0FFF);
      ring_write(7'h10, 16'h0000);
      repeat (24) @(negedge rclk);
      pn_trial(0.5, 0, 4.4, 10.6, 1'b1, trials);
      foreach (pn_falls[shape]) begin
        pn_trial(pn_gaps[shape], pn_leads[shape], pn_falls[shape], pn_lengths[shape], 1'b0, trials);
      end
      $display("PN trials: %0d of %0d failed", part_failed, part_trials);
    end

    // status reads against a dclk reset with the synchronizers bypassed; test_mode changes only with every
    // reset asserted, so these trials come last
    if (part == "all" || part == "testmode") begin
      part_trials = 0;
      part_failed = 0;
      test_mode_start();
      for (int frame_err_read = 0; frame_err_read < 2; frame_err_read++) begin
        foreach (test_mode_offsets[offset]) begin
          status_trial(frame_err_read == 1, test_mode_offsets[offset]);
        end
      end
      $display("test-mode trials: %0d of %0d failed", part_failed, part_trials);
    end

    $display("%0d trials over %0d dclk cycles, %0d antenna 0 samples written", trials, dclk_cycle, nonzero_writes);
    if (errors == 0) begin
      $display("RESET RACE PASS");
    end else begin
      $display("RESET RACE FAIL: %0d of %0d trials, %0d misses", failed_trials, trials, errors);
    end
    $finish;
  end

endmodule
