module sample_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   lane_rst_n,
  output logic [1:0]   read_lane_rst_n,
  input  logic [1:0]   tick_phase,
  input  logic [1:0]   tick_carrier,
  input  logic [9:0]   tick_sample,
  input  logic [135:0] fifo_words0,
  input  logic [3:0]   wr_ptr_gray0,
  output logic [3:0]   rd_ptr_gray0,
  input  logic [135:0] fifo_words1,
  input  logic [3:0]   wr_ptr_gray1,
  output logic [3:0]   rd_ptr_gray1,
  input  logic         cfg_frame_err_clear,
  output logic         smp_wr_en,
  output logic [8:0]   smp_wr_addr,
  output logic [31:0]  smp_wr_mask,
  output logic [31:0]  smp0_wr_data,
  output logic [31:0]  smp1_wr_data,
  output logic [1:0]   stat_lane_aligned,
  output logic [7:0]   stat_frame_err0,
  output logic [7:0]   stat_frame_err1
);

  logic                tick;
  logic                carrier_zero;
  logic [1:0][135:0]   words;
  logic [1:0][3:0]     wr_ptr_gray;
  wire  [1:0][3:0]     rd_ptr_gray;
  wire  [1:0][7:0]     frame_err;
  wire  [1:0][15:0]    sample;
  logic                upper_half;

  assign tick = (tick_phase == 2'd0);
  assign carrier_zero = (tick_carrier == 2'd0);

  assign words[0] = fifo_words0;
  assign words[1] = fifo_words1;
  assign wr_ptr_gray[0] = wr_ptr_gray0;
  assign wr_ptr_gray[1] = wr_ptr_gray1;
  assign rd_ptr_gray0 = rd_ptr_gray[0];
  assign rd_ptr_gray1 = rd_ptr_gray[1];
  assign stat_frame_err0 = frame_err[0];
  assign stat_frame_err1 = frame_err[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        lane_synced_n;
    logic        read_rst_n;
    logic [3:0]  wr_synced;
    logic [3:0]  wr_bin;
    logic [3:0]  rd_ptr;
    logic [3:0]  rd_ptr_next;
    logic [3:0]  rd_gray;
    logic [7:0]  errors;
    logic [15:0] value;
    logic [3:0]  count;
    logic [16:0] head;
    logic        head_frame;
    logic        aligned;
    logic        take;
    logic        pop;
    logic        flush;
    logic        error;

    // read side held while the core or the lane is in reset, with the lane reset taken at a dclk
    // edge so that errors and value, which survive it, never see the read side clear mid-cycle
    reset_sync #(
      .CLOCKED_ASSERTION (1'b1)
    ) u_lane_reset (
      .clk       (clk),
      .rst_in_n  (lane_rst_n[lane]),
      .test_mode (test_mode),
      .rst_out_n (lane_synced_n)
    );

    assign read_rst_n = rst_n & lane_synced_n;
    assign read_lane_rst_n[lane] = lane_synced_n;

    for (genvar i = 0; i < 4; i++) begin : g_wr_sync
      sync_cell u_sync (
        .clk   (clk),
        .rst_n (read_rst_n),
        .d     (wr_ptr_gray[lane][i]),
        .q     (wr_synced[i])
      );
    end

    assign wr_bin[3] = wr_synced[3];
    assign wr_bin[2] = wr_bin[3] ^ wr_synced[2];
    assign wr_bin[1] = wr_bin[2] ^ wr_synced[1];
    assign wr_bin[0] = wr_bin[1] ^ wr_synced[0];

    assign count = wr_bin - rd_ptr;
    assign head = words[lane][17*rd_ptr[2:0] +: 17];
    assign head_frame = head[16];

    // alignment decision in the tick cycle
    always_comb begin
      take = 1'b0;
      pop = 1'b0;
      flush = 1'b0;
      error = 1'b0;
      if (tick) begin
        if (!aligned) begin
          if (count != 4'd0 && !head_frame) begin
            pop = 1'b1;
          end else if (head_frame && carrier_zero && count >= 4'd2) begin
            take = 1'b1;
            pop = 1'b1;
          end
        end else begin
          if (count == 4'd0 || count == 4'd8) begin
            flush = 1'b1;
          end else if (head_frame != carrier_zero) begin
            flush = 1'b1;
            error = 1'b1;
          end else begin
            take = 1'b1;
            pop = 1'b1;
          end
        end
      end
    end

    assign rd_ptr_next = rd_ptr + 4'd1;

    always_ff @(posedge clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        aligned <= 1'b0;
        rd_ptr <= 4'd0;
        rd_gray <= 4'd0;
      end else begin
        if (take) begin
          aligned <= 1'b1;
        end else if (flush) begin
          aligned <= 1'b0;
        end
        if (flush) begin
          rd_ptr <= wr_bin;
          rd_gray <= wr_synced;
        end else if (pop) begin
          rd_ptr <= rd_ptr_next;
          rd_gray <= rd_ptr_next ^ {1'b0, rd_ptr_next[3:1]};
        end
      end
    end

    // frame errors, kept over a lane reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        errors <= 8'd0;
      end else if (cfg_frame_err_clear) begin
        errors <= 8'd0;
      end else if (error && errors != 8'hFF) begin
        errors <= errors + 8'd1;
      end
    end

    // loaded only in the tick cycle, so that the port a data pins stay still between writes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else if (tick) begin
        value <= take ? head[15:0] : 16'd0;
      end
    end

    assign rd_ptr_gray[lane] = rd_gray;
    assign frame_err[lane] = errors;
    assign sample[lane] = value;
    assign stat_lane_aligned[lane] = aligned;
  end

  // port a write in cycle 1 of the tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_wr_en <= 1'b0;
      smp_wr_addr <= 9'd0;
      upper_half <= 1'b0;
    end else begin
      smp_wr_en <= tick;
      smp_wr_addr <= tick_sample[9:1];
      upper_half <= tick_sample[0];
    end
  end

  assign smp_wr_mask = {{16{upper_half}}, {16{~upper_half}}};
  assign smp0_wr_data = {sample[0], sample[0]};
  assign smp1_wr_data = {sample[1], sample[1]};

endmodule
