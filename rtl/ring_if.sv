module ring_if (
  input  logic         rclk,
  input  logic         rclk_rst_n,
  input  logic         dclk,
  input  logic         dclk_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  output logic         cfg_valid,
  output logic [2:0]   cfg_carrier_en,
  output logic [11:0]  cfg_finger_en,
  output logic [119:0] cfg_offset,
  output logic [14:0]  cfg_load,
  output logic [14:0]  cfg_pn_phase,
  output logic         cfg_pn_load,
  output logic         cfg_overrun_clear,
  output logic         cfg_frame_err_clear,
  input  logic         stat_overrun,
  input  logic         stat_pn_locked,
  input  logic [1:0]   stat_lane_aligned,
  input  logic [7:0]   stat_frame_err0,
  input  logic [7:0]   stat_frame_err1
);

  localparam logic [7:0] NODE = 8'h21;
  localparam logic [15:0] IDENTITY = 16'hCD01;
  localparam logic [14:0] LOAD_DEFAULT = 15'h0040;

  logic         in_valid;
  logic [7:0]   in_data;
  logic [1:0]   in_index;
  logic         frame_write;
  logic [6:0]   frame_address;
  logic         node_hit;
  logic [15:0]  register_value;
  logic [15:0]  read_value;
  logic         substitute_high;
  logic         substitute_low;
  logic         write_taken;
  logic [14:0]  write_data;

  logic [2:0]   carrier_en;
  logic [11:0]  finger_en;
  logic [14:0]  load;
  logic [14:0]  pn_phase;
  logic [119:0] offset;
  logic         pn_pending;
  logic         overrun_clear_pending;
  logic         frame_err_clear_pending;

  logic         dclk_taken_n;
  logic         dclk_copy_n;
  logic         dclk_synced_n;
  logic         rclk_side_rst_n;
  logic         register_rst_n;
  logic         request;
  logic         acknowledge_synced;
  logic         acknowledge_late;
  logic         idle;
  logic         snapshot_clk;
  logic [167:0] snapshot;
  logic [19:0]  status;

  logic         rclk_synced_n;
  logic         dclk_side_rst_n;
  logic         transfer_rst_n;
  logic         request_synced;
  logic         request_seen;
  logic         transfer;
  logic [2:0]   acknowledge_delay;
  logic         acknowledge;
  logic [19:0]  status_hold;
  logic         shadow_clk;

  // ring port
  assign substitute_high = in_valid & (in_index == 2'd2) & node_hit & ~frame_write;
  assign substitute_low = in_valid & (in_index == 2'd3) & node_hit & ~frame_write;

  // an rclk reset clears the ring outputs at once and the rest of rclk only once the dclk side has
  // taken it at a dclk edge, so the snapshot and request stay still while the dclk side may read
  // them, and the release still follows rclk_rst_n alone
  assign register_rst_n = rclk_rst_n | rclk_synced_n;

  always_ff @(posedge rclk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      in_valid <= 1'b0;
      in_data <= 8'd0;
      in_index <= 2'd0;
      frame_write <= 1'b0;
      frame_address <= 7'd0;
      node_hit <= 1'b0;
      read_value <= 16'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
      in_index <= in_valid ? in_index + 2'd1 : 2'd0;
      if (in_valid && in_index == 2'd0) begin
        frame_write <= in_data[7];
        frame_address <= in_data[6:0];
        read_value <= register_value;
      end
      if (in_valid && in_index == 2'd1) begin
        node_hit <= (in_data == NODE);
      end
    end
  end

  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= in_valid;
      if (substitute_high) begin
        ring_out_data <= read_value[15:8];
      end else if (substitute_low) begin
        ring_out_data <= read_value[7:0];
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

  // byte 3 is still on the pins when the write is taken
  assign write_taken = ring_in_valid & in_valid & (in_index == 2'd2) & node_hit & frame_write;
  assign write_data = {in_data[6:0], ring_in_data};

  // register file
  always_comb begin
    register_value = 16'd0;
    case (in_data[6:0])
      7'h00: register_value = IDENTITY;
      7'h01: register_value = {13'd0, carrier_en};
      7'h02: register_value = {4'd0, finger_en};
      7'h03: register_value = {1'b0, load};
      7'h04: register_value = {1'b0, pn_phase};
      7'h05: register_value = {12'd0, status[3:0]};
      7'h06: register_value = status[19:4];
      default: begin
        for (int i = 0; i < 12; i++) begin
          if (in_data[6:0] == 7'(16 + i)) begin
            register_value = {6'd0, offset[10*i +: 10]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge rclk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      carrier_en <= 3'd0;
      finger_en <= 12'd0;
      load <= LOAD_DEFAULT;
      pn_phase <= 15'd0;
      offset <= '0;
    end else if (write_taken) begin
      case (frame_address)
        7'h01: carrier_en <= write_data[2:0];
        7'h02: finger_en <= write_data[11:0];
        7'h03: load <= write_data[14:0];
        7'h04: pn_phase <= write_data[14:0];
        default: begin
          for (int i = 0; i < 12; i++) begin
            if (frame_address == 7'(16 + i)) begin
              offset[10*i +: 10] <= write_data[9:0];
            end
          end
        end
      endcase
    end
  end

  // events wait for the next snapshot and are dropped while the crossing is in reset
  always_ff @(posedge rclk or negedge rclk_side_rst_n) begin
    if (!rclk_side_rst_n) begin
      pn_pending <= 1'b0;
      overrun_clear_pending <= 1'b0;
      frame_err_clear_pending <= 1'b0;
    end else begin
      pn_pending <= (write_taken && frame_address == 7'h04) || (pn_pending && !idle);
      overrun_clear_pending <= (write_taken && frame_address == 7'h05 && write_data[0]) || (overrun_clear_pending && !idle);
      frame_err_clear_pending <= (write_taken && frame_address == 7'h06) || (frame_err_clear_pending && !idle);
    end
  end

  // rclk side of the crossing, which takes a dclk reset at an rclk edge, so that the status copy clears at
  // an edge and a read never takes it while it clears. dclk_taken_n clears at the assertion and keeps the
  // copy's input low until the copy has asserted, so a reset that ends between two rclk edges is taken too.
  always_ff @(posedge rclk or negedge dclk_rst_n) begin
    if (!dclk_rst_n) begin
      dclk_taken_n <= 1'b0;
    end else begin
      dclk_taken_n <= dclk_taken_n | ~dclk_copy_n;
    end
  end

  sync_cell u_dclk_reset (
    .clk   (rclk),
    .rst_n (1'b1),
    .d     (dclk_rst_n & (dclk_taken_n | ~dclk_copy_n)),
    .q     (dclk_copy_n)
  );

  // scan needs the reset straight from its pin
  assign dclk_synced_n = test_mode ? dclk_rst_n : dclk_copy_n;

  assign rclk_side_rst_n = register_rst_n & dclk_synced_n;

  sync_cell u_acknowledge_sync (
    .clk   (rclk),
    .rst_n (rclk_side_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // A third stage on the acknowledge: a core status taken into status_hold as the dclk reset asserts
  // comes with an acknowledge that reaches idle an edge after the reset copy has cleared this side, even
  // where both synchronizers resolve late and early, so the status copy never shows it to a read.
  always_ff @(posedge rclk or negedge rclk_side_rst_n) begin
    if (!rclk_side_rst_n) begin
      acknowledge_late <= 1'b0;
    end else begin
      acknowledge_late <= acknowledge_synced;
    end
  end

  assign idle = (request == acknowledge_late);

  always_ff @(posedge rclk or negedge rclk_side_rst_n) begin
    if (!rclk_side_rst_n) begin
      request <= 1'b0;
      status <= 20'd0;
    end else if (idle) begin
      request <= ~request;
      status <= status_hold;
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (rclk),
    .enable      (idle),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // held from request to acknowledge
  always_ff @(posedge snapshot_clk or negedge rclk_side_rst_n) begin
    if (!rclk_side_rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= {frame_err_clear_pending, overrun_clear_pending, pn_pending, pn_phase, load, offset, finger_en, carrier_en};
    end
  end

  // dclk side of the crossing, which takes an rclk reset at a dclk edge so that the shadows and the
  // core never see a configuration pulse or the shadow gate's enable clear mid-cycle
  reset_sync #(
    .CLOCKED_ASSERTION (1'b1)
  ) u_rclk_reset (
    .clk       (dclk),
    .rst_in_n  (rclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rclk_synced_n)
  );

  // A dclk reset holds the acknowledge and status_hold only once the rclk side has taken it, so that they
  // stay still while the rclk side may still read them. The request synchronizer and the pulses stop at
  // the assertion, so no transfer reaches the core or the shadows until the crossing has cleared. Both
  // release with the copy; every register here then has its reset value at its input.
  assign dclk_side_rst_n = dclk_synced_n & rclk_synced_n;
  assign transfer_rst_n = dclk_side_rst_n & (dclk_taken_n | test_mode);

  sync_cell u_request_sync (
    .clk   (dclk),
    .rst_n (transfer_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign transfer = (request_synced != request_seen);

  always_ff @(posedge dclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      request_seen <= 1'b0;
      cfg_pn_load <= 1'b0;
      cfg_overrun_clear <= 1'b0;
      cfg_frame_err_clear <= 1'b0;
    end else begin
      request_seen <= request_synced;
      cfg_pn_load <= transfer & snapshot[165];
      cfg_overrun_clear <= transfer & snapshot[166];
      cfg_frame_err_clear <= transfer & snapshot[167];
    end
  end

  // the status waits until the clears of the same transfer have acted
  always_ff @(posedge dclk or negedge dclk_side_rst_n) begin
    if (!dclk_side_rst_n) begin
      acknowledge_delay <= 3'd0;
      acknowledge <= 1'b0;
      status_hold <= 20'd0;
    end else begin
      acknowledge_delay <= {acknowledge_delay[1:0], transfer};
      if (acknowledge_delay[2]) begin
        acknowledge <= ~acknowledge;
        status_hold <= {stat_frame_err1, stat_frame_err0, stat_lane_aligned, stat_pn_locked, stat_overrun};
      end
    end
  end

  clock_gate u_shadow_gate (
    .clk         (dclk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge dclk_rst_n) begin
    if (!dclk_rst_n) begin
      cfg_carrier_en <= 3'd0;
      cfg_finger_en <= 12'd0;
      cfg_offset <= '0;
      cfg_load <= LOAD_DEFAULT;
      cfg_pn_phase <= 15'd0;
    end else begin
      cfg_carrier_en <= snapshot[2:0];
      cfg_finger_en <= snapshot[14:3];
      cfg_offset <= snapshot[134:15];
      cfg_load <= snapshot[149:135];
      cfg_pn_phase <= snapshot[164:150];
    end
  end

  always_ff @(posedge dclk or negedge dclk_rst_n) begin
    if (!dclk_rst_n) begin
      cfg_valid <= 1'b0;
    end else if (transfer) begin
      cfg_valid <= 1'b1;
    end
  end

endmodule
