module sample_store_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   lane_rst_n,
  input  logic [1:0]   tick_phase,
  input  logic [1:0]   tick_carrier,
  input  logic [9:0]   tick_sample,
  input  logic [135:0] fifo_words0,
  input  logic [3:0]   wr_ptr_gray0,
  input  logic [135:0] fifo_words1,
  input  logic [3:0]   wr_ptr_gray1,
  input  logic         cfg_frame_err_clear
);

  logic [3:0]  rd_ptr_gray0 [2];
  logic [3:0]  rd_ptr_gray1 [2];
  logic        smp_wr_en [2];
  logic [8:0]  smp_wr_addr [2];
  logic [31:0] smp_wr_mask [2];
  logic [31:0] smp0_wr_data [2];
  logic [31:0] smp1_wr_data [2];
  logic [1:0]  stat_lane_aligned [2];
  logic [7:0]  stat_frame_err0 [2];
  logic [7:0]  stat_frame_err1 [2];

  sample_store_release u_release (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .lane_rst_n          (lane_rst_n),
    .tick_phase          (tick_phase),
    .tick_carrier        (tick_carrier),
    .tick_sample         (tick_sample),
    .fifo_words0         (fifo_words0),
    .wr_ptr_gray0        (wr_ptr_gray0),
    .rd_ptr_gray0        (rd_ptr_gray0[0]),
    .fifo_words1         (fifo_words1),
    .wr_ptr_gray1        (wr_ptr_gray1),
    .rd_ptr_gray1        (rd_ptr_gray1[0]),
    .cfg_frame_err_clear (cfg_frame_err_clear),
    .smp_wr_en           (smp_wr_en[0]),
    .smp_wr_addr         (smp_wr_addr[0]),
    .smp_wr_mask         (smp_wr_mask[0]),
    .smp0_wr_data        (smp0_wr_data[0]),
    .smp1_wr_data        (smp1_wr_data[0]),
    .stat_lane_aligned   (stat_lane_aligned[0]),
    .stat_frame_err0     (stat_frame_err0[0]),
    .stat_frame_err1     (stat_frame_err1[0])
  );

  sample_store u_changed (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .lane_rst_n          (lane_rst_n),
    .tick_phase          (tick_phase),
    .tick_carrier        (tick_carrier),
    .tick_sample         (tick_sample),
    .fifo_words0         (fifo_words0),
    .wr_ptr_gray0        (wr_ptr_gray0),
    .rd_ptr_gray0        (rd_ptr_gray0[1]),
    .fifo_words1         (fifo_words1),
    .wr_ptr_gray1        (wr_ptr_gray1),
    .rd_ptr_gray1        (rd_ptr_gray1[1]),
    .cfg_frame_err_clear (cfg_frame_err_clear),
    .smp_wr_en           (smp_wr_en[1]),
    .smp_wr_addr         (smp_wr_addr[1]),
    .smp_wr_mask         (smp_wr_mask[1]),
    .smp0_wr_data        (smp0_wr_data[1]),
    .smp1_wr_data        (smp1_wr_data[1]),
    .stat_lane_aligned   (stat_lane_aligned[1]),
    .stat_frame_err0     (stat_frame_err0[1]),
    .stat_frame_err1     (stat_frame_err1[1])
  );

  // first cycle
  logic starting = 1'b1;

  always_ff @(posedge clk) begin
    starting <= 1'b0;
  end

  // core and both lanes in reset in the first cycle
  always_comb begin
    if (starting) begin
      assume (!rst_n);
      assume (lane_rst_n == 2'b00);
    end
  end

  // outputs; the port a data only in a write cycle
  always_comb begin
    assert (rd_ptr_gray0[0] == rd_ptr_gray0[1]);
    assert (rd_ptr_gray1[0] == rd_ptr_gray1[1]);
    assert (smp_wr_en[0] == smp_wr_en[1]);
    assert (smp_wr_addr[0] == smp_wr_addr[1]);
    assert (smp_wr_mask[0] == smp_wr_mask[1]);
    assert (stat_lane_aligned[0] == stat_lane_aligned[1]);
    assert (stat_frame_err0[0] == stat_frame_err0[1]);
    assert (stat_frame_err1[0] == stat_frame_err1[1]);
    if (smp_wr_en[0]) begin
      assert (smp0_wr_data[0] == smp0_wr_data[1]);
      assert (smp1_wr_data[0] == smp1_wr_data[1]);
    end
  end

  // invariants: read side state alike in both lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_comb begin
      assert (u_release.g_lane[lane].rd_ptr == u_changed.g_lane[lane].rd_ptr);
      assert (u_release.g_lane[lane].wr_synced == u_changed.g_lane[lane].wr_synced);
      assert (u_release.g_lane[lane].lane_synced_n == u_changed.g_lane[lane].lane_synced_n);
      assert (u_release.g_lane[lane].u_lane_reset.u_sync.stage == u_changed.g_lane[lane].u_lane_reset.u_sync.stage);
    end

    for (genvar i = 0; i < 4; i++) begin : g_bit
      always_comb begin
        assert (u_release.g_lane[lane].g_wr_sync[i].u_sync.stage == u_changed.g_lane[lane].g_wr_sync[i].u_sync.stage);
      end
    end
  end

endmodule
