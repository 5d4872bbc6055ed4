module reset_x_tb;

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

  // run length and the fault run's forced output
  int unsigned cycles;
  string force_name;
  string unknown_name;
  int unsigned dclk_cycle = 0;
  int unsigned rclk_cycle = 0;
  int unsigned errors = 0;
  int unsigned checked_dclk = 0;
  int unsigned checked_rclk = 0;
  int unsigned valid_chips = 0;
  int unsigned ring_bytes = 0;
  bit checking = 1'b0;

  // clocks with unrelated phases
  initial begin
    #1.3;
    forever begin
      #(DCLK_NS / 2) dclk = ~dclk;
    end
  end

  initial begin
    #5.1;
    forever begin
      #(RXCLK_NS / 2) rxclk0 = ~rxclk0;
    end
  end

  initial begin
    #13.7;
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

  always @(posedge dclk) begin
    dclk_cycle <= dclk_cycle + 1;
  end

  always @(posedge rclk) begin
    rclk_cycle <= rclk_cycle + 1;
  end

  // lane samples, I and frame a quarter period after the rising edge, Q after the falling edge
  int unsigned lane_count [2] = '{0, 0};

  always @(posedge rxclk0) begin
    #(RXCLK_NS / 4);
    rx0_data = 8'(lane_count[0] * 37 + 11);
    rx0_frame = (lane_count[0] % 3) == 0;
  end

  always @(negedge rxclk0) begin
    #(RXCLK_NS / 4);
    rx0_data = 8'(lane_count[0] * 53 + 5);
    lane_count[0]++;
  end

  always @(posedge rxclk1) begin
    #(RXCLK_NS / 4);
    rx1_data = 8'(lane_count[1] * 29 + 3);
    rx1_frame = (lane_count[1] % 3) == 0;
  end

  always @(negedge rxclk1) begin
    #(RXCLK_NS / 4);
    rx1_data = 8'(lane_count[1] * 71 + 17);
    lane_count[1]++;
  end

  // ring frames, driven after the falling edge
  task automatic ring_frame(input logic [7:0] command, input logic [7:0] node, input logic [15:0] value);
    logic [7:0] bytes [4];
    bytes[0] = command;
    bytes[1] = node;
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

  task automatic configure(input logic [15:0] phase);
    ring_frame(8'h81, 8'h21, 16'h0007);
    ring_frame(8'h82, 8'h21, 16'h0FFF);
    ring_frame(8'h00, 8'h21, 16'h0000);
    ring_frame(8'h81, 8'h22, 16'h1234);
    ring_frame(8'h84, 8'h21, phase);
    ring_frame(8'h05, 8'h21, 16'h0000);
  endtask

  task automatic wait_dclk(input int unsigned cycle);
    while (dclk_cycle < cycle) begin
      @(posedge dclk);
    end
    #1.0;
  endtask

  task automatic strobe();
    @(negedge dclk);
    slot_strobe = 1'b1;
    @(negedge dclk);
    slot_strobe = 1'b0;
  endtask

  // every reset together, then each alone in mid-traffic, then a configuration that leads to a drain burst
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4000;
    end
    if (!$value$plusargs("force_x=%s", force_name)) begin
      force_name = "";
    end
    if (!$value$plusargs("unknown_input=%s", unknown_name)) begin
      unknown_name = "";
    end

    wait_dclk(8);
    checking = 1'b1;
    wait_dclk(50);
    rst_rclk_n = 1'b1;
    wait_dclk(60);
    rst_dclk_n = 1'b1;
    wait_dclk(70);
    rst_rx0_n = 1'b1;
    wait_dclk(75);
    rst_rx1_n = 1'b1;
    wait_dclk(100);
    configure(16'h0123);
    strobe();

    wait_dclk(1000);
    rst_dclk_n = 1'b0;
    wait_dclk(1040);
    rst_dclk_n = 1'b1;
    strobe();
    wait_dclk(1300);
    rst_rx0_n = 1'b0;
    wait_dclk(1340);
    rst_rx0_n = 1'b1;
    wait_dclk(1600);
    rst_rx1_n = 1'b0;
    wait_dclk(1640);
    rst_rx1_n = 1'b1;
    wait_dclk(1900);
    rst_rclk_n = 1'b0;
    wait_dclk(1960);
    rst_rclk_n = 1'b1;
    wait_dclk(2100);
    configure(16'h0000);

    // the phase load needs 33,000 cycles before the strobe that locks it
    if (cycles > 40000) begin
      wait_dclk(36000);
      strobe();
    end
  end

  // fault runs: one output forced unknown, or one input driven unknown, for 100 cycles after reset
  initial begin
    wait_dclk(500);
    if (unknown_name == "ring_in_valid") begin
      ring_in_valid = 1'bx;
    end else if (unknown_name == "slot_strobe") begin
      slot_strobe = 1'bx;
    end else if (unknown_name != "") begin
      $display("RESET X FAIL: unknown unknown_input %s", unknown_name);
      $finish;
    end
    if (force_name == "out_valid") begin
      force out_valid = 1'bx;
    end else if (force_name == "out_first") begin
      force out_first = 1'bx;
    end else if (force_name == "out_carrier") begin
      force out_carrier = 2'bxx;
    end else if (force_name == "ring_out_valid") begin
      force ring_out_valid = 1'bx;
    end else if (force_name != "") begin
      $display("RESET X FAIL: unknown force_x %s", force_name);
      $finish;
    end
    wait_dclk(600);
    if (unknown_name == "ring_in_valid") begin
      ring_in_valid = 1'b0;
    end else if (unknown_name == "slot_strobe") begin
      slot_strobe = 1'b0;
    end
    release out_valid;
    release out_first;
    release out_carrier;
    release ring_out_valid;
  end

  task automatic report(input string what);
    errors++;
    if (errors <= 20) begin
      $display("unknown %s at dclk cycle %0d, rclk cycle %0d", what, dclk_cycle, rclk_cycle);
    end
  endtask

  // outputs sampled between edges
  always @(negedge dclk) begin
    if (checking) begin
      checked_dclk++;
      if ($isunknown(out_valid)) report($sformatf("out_valid %b", out_valid));
      if ($isunknown(out_first)) report($sformatf("out_first %b", out_first));
      if ($isunknown(out_carrier)) report($sformatf("out_carrier %b", out_carrier));
      if (out_valid === 1'b1) begin
        valid_chips++;
        if ($isunknown(out_i)) report($sformatf("out_i %b", out_i));
        if ($isunknown(out_q)) report($sformatf("out_q %b", out_q));
      end
    end
  end

  always @(negedge rclk) begin
    if (checking) begin
      checked_rclk++;
      if ($isunknown(ring_out_valid)) report($sformatf("ring_out_valid %b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        if ($isunknown(ring_out_data)) report($sformatf("ring_out_data %b", ring_out_data));
      end
    end
  end

  initial begin
    wait_dclk(8);
    while (dclk_cycle < cycles) begin
      @(posedge dclk);
    end
    $display("%0d dclk and %0d rclk cycles checked, %0d output chips and %0d ring bytes seen", checked_dclk,
             checked_rclk, valid_chips, ring_bytes);
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d unknown output samples", errors);
    end
    $finish;
  end

endmodule
