module churr_demod (
  input  logic        dclk,
  input  logic        rst_dclk_n,
  input  logic        slot_strobe,
  input  logic        rxclk0,
  input  logic        rst_rx0_n,
  input  logic [7:0]  rx0_data,
  input  logic        rx0_frame,
  input  logic        rxclk1,
  input  logic        rst_rx1_n,
  input  logic [7:0]  rx1_data,
  input  logic        rx1_frame,
  input  logic        rclk,
  input  logic        rst_rclk_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [1:0]  out_carrier,
  output logic        out_first,
  input  logic        scan_en,
  input  logic        test_mode,
  // the chains are stitched into the netlist after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  localparam int COMBINER_CMULS = 4;

  logic         dclk_rst_n;
  logic         rx0_rst_n;
  logic         rx1_rst_n;
  // the dclk side of the ring crossing samples it as data, to take its assertion at a dclk edge
  /* verilator lint_off SYNCASYNCNET */
  logic         rclk_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [1:0]   read_lane_rst_n;

  logic [135:0] fifo_words0;
  logic [3:0]   wr_ptr_gray0;
  logic [3:0]   rd_ptr_gray0;
  logic [135:0] fifo_words1;
  logic [3:0]   wr_ptr_gray1;
  logic [3:0]   rd_ptr_gray1;

  logic [1:0]   tick_phase;
  logic [1:0]   tick_carrier;
  logic [9:0]   tick_sample;
  logic [12:0]  ref_sample;
  logic [3:0]   half_count;
  logic [41:0]  pn_history_i;
  logic [41:0]  pn_history_q;
  logic         finger_restart;

  logic         smp_wr_en;
  logic [8:0]   smp_wr_addr;
  logic [31:0]  smp_wr_mask;
  logic [31:0]  smp0_wr_data;
  logic [31:0]  smp1_wr_data;
  logic         smp_rd_en;
  logic [8:0]   smp_rd_addr;
  logic [31:0]  smp0_rd_data;
  logic [31:0]  smp1_rd_data;

  logic         pil_valid;
  logic [3:0]   pil_finger;
  logic         pil_first;
  logic         pil_last;
  logic [3:0]   pil_hs;
  logic [8:0]   pil_y0i;
  logic [8:0]   pil_y0q;
  logic [8:0]   pil_y1i;
  logic [8:0]   pil_y1q;
  logic [11:0]  fin_en;

  logic         sym_valid;
  logic [1:0]   sym_carrier;
  logic [1:0]   sym_finger;
  logic [3:0]   sym_hs;
  logic [9:0]   sym_d;
  logic [15:0]  sym_x0;
  logic [15:0]  sym_x1;
  logic         data_done;
  logic [3:0]   data_hs;

  logic         cov_done;
  logic [3:0]   cov_done_finger;
  logic [3:0]   cov_done_hs;
  logic [3:0]   cov_finger;
  logic [15:0]  cov_r00_scaled;
  logic [15:0]  cov_r11_scaled;
  logic [16:0]  cov_a;
  logic [16:0]  cov_b;
  logic [15:0]  cov_h0i;
  logic [15:0]  cov_h0q;
  logic [15:0]  cov_h1i;
  logic [15:0]  cov_h1q;
  logic [3:0]   cov_hs;

  logic         w_valid;
  logic [3:0]   w_finger;
  logic [11:0]  w_enable;
  logic         w_first;
  logic [63:0]  w_data;
  logic         solve_done;
  logic [3:0]   solve_hs;
  logic [11:0]  solve_en;

  logic         read_valid;
  logic [1:0]   read_carrier;
  logic [8:0]   read_address;
  logic [127:0] read_data;
  logic [2:0]   write_valid;
  logic [26:0]  write_word;
  logic [2:0]   write_waiting;
  logic         data_stored;
  logic [3:0]   data_stored_hs;
  logic [5:0]   ram_en;
  logic [5:0]   ram_we;
  logic [53:0]  ram_addr;
  logic [383:0] ram_wdata;
  logic [383:0] ram_wmask;
  logic [383:0] ram_rdata;

  logic         cfg_valid;
  logic [2:0]   cfg_carrier_en;
  logic [11:0]  cfg_finger_en;
  logic [119:0] cfg_offset;
  logic [14:0]  cfg_load;
  logic [14:0]  cfg_pn_phase;
  logic         cfg_pn_load;
  logic         cfg_overrun_clear;
  logic         cfg_frame_err_clear;
  logic         stat_overrun;
  logic         stat_pn_locked;
  logic [1:0]   stat_lane_aligned;
  logic [7:0]   stat_frame_err0;
  logic [7:0]   stat_frame_err1;

  assign scan_out = 10'd0;

  // domain resets
  reset_sync u_dclk_reset (
    .clk       (dclk),
    .rst_in_n  (rst_dclk_n),
    .test_mode (test_mode),
    .rst_out_n (dclk_rst_n)
  );

  reset_sync u_rx0_reset (
    .clk       (rxclk0),
    .rst_in_n  (rst_rx0_n),
    .test_mode (test_mode),
    .rst_out_n (rx0_rst_n)
  );

  reset_sync u_rx1_reset (
    .clk       (rxclk1),
    .rst_in_n  (rst_rx1_n),
    .test_mode (test_mode),
    .rst_out_n (rx1_rst_n)
  );

  reset_sync u_rclk_reset (
    .clk       (rclk),
    .rst_in_n  (rst_rclk_n),
    .test_mode (test_mode),
    .rst_out_n (rclk_rst_n)
  );

  // lanes
  rx_lane u_rx_lane0 (
    .rxclk           (rxclk0),
    .rst_n           (rx0_rst_n),
    .core_rst_n      (dclk_rst_n),
    .read_lane_rst_n (read_lane_rst_n[0]),
    .test_mode       (test_mode),
    .rx_data         (rx0_data),
    .rx_frame        (rx0_frame),
    .rd_ptr_gray     (rd_ptr_gray0),
    .fifo_words      (fifo_words0),
    .wr_ptr_gray     (wr_ptr_gray0)
  );

  rx_lane u_rx_lane1 (
    .rxclk           (rxclk1),
    .rst_n           (rx1_rst_n),
    .core_rst_n      (dclk_rst_n),
    .read_lane_rst_n (read_lane_rst_n[1]),
    .test_mode       (test_mode),
    .rx_data         (rx1_data),
    .rx_frame        (rx1_frame),
    .rd_ptr_gray     (rd_ptr_gray1),
    .fifo_words      (fifo_words1),
    .wr_ptr_gray     (wr_ptr_gray1)
  );

  sample_store u_sample_store (
    .clk                 (dclk),
    .rst_n               (dclk_rst_n),
    .test_mode           (test_mode),
    .lane_rst_n          ({rx1_rst_n, rx0_rst_n}),
    .read_lane_rst_n     (read_lane_rst_n),
    .tick_phase          (tick_phase),
    .tick_carrier        (tick_carrier),
    .tick_sample         (tick_sample),
    .fifo_words0         (fifo_words0),
    .wr_ptr_gray0        (wr_ptr_gray0),
    .rd_ptr_gray0        (rd_ptr_gray0),
    .fifo_words1         (fifo_words1),
    .wr_ptr_gray1        (wr_ptr_gray1),
    .rd_ptr_gray1        (rd_ptr_gray1),
    .cfg_frame_err_clear (cfg_frame_err_clear),
    .smp_wr_en           (smp_wr_en),
    .smp_wr_addr         (smp_wr_addr),
    .smp_wr_mask         (smp_wr_mask),
    .smp0_wr_data        (smp0_wr_data),
    .smp1_wr_data        (smp1_wr_data),
    .stat_lane_aligned   (stat_lane_aligned),
    .stat_frame_err0     (stat_frame_err0),
    .stat_frame_err1     (stat_frame_err1)
  );

  // sample history
  sample_ram u_smp0 (
    .clk     (dclk),
    .rst_n   (dclk_rst_n),
    .scan_en (scan_en),
    .wr_en   (smp_wr_en),
    .wr_addr (smp_wr_addr),
    .wr_data (smp0_wr_data),
    .wr_mask (smp_wr_mask),
    .rd_en   (smp_rd_en),
    .rd_addr (smp_rd_addr),
    .rd_data (smp0_rd_data)
  );

  sample_ram u_smp1 (
    .clk     (dclk),
    .rst_n   (dclk_rst_n),
    .scan_en (scan_en),
    .wr_en   (smp_wr_en),
    .wr_addr (smp_wr_addr),
    .wr_data (smp1_wr_data),
    .wr_mask (smp_wr_mask),
    .rd_en   (smp_rd_en),
    .rd_addr (smp_rd_addr),
    .rd_data (smp1_rd_data)
  );

  // timing and fingers
  slot_timer u_slot_timer (
    .clk            (dclk),
    .rst_n          (dclk_rst_n),
    .scan_en        (scan_en),
    .slot_strobe    (slot_strobe),
    .cfg_pn_load    (cfg_pn_load),
    .cfg_pn_phase   (cfg_pn_phase),
    .tick_phase     (tick_phase),
    .tick_carrier   (tick_carrier),
    .tick_sample    (tick_sample),
    .ref_sample     (ref_sample),
    .half_count     (half_count),
    .pn_history_i   (pn_history_i),
    .pn_history_q   (pn_history_q),
    .finger_restart (finger_restart),
    .stat_pn_locked (stat_pn_locked)
  );

  despreader u_despreader (
    .clk            (dclk),
    .rst_n          (dclk_rst_n),
    .scan_en        (scan_en),
    .tick_phase     (tick_phase),
    .tick_carrier   (tick_carrier),
    .tick_sample    (tick_sample),
    .ref_sample     (ref_sample),
    .half_count     (half_count),
    .pn_history_i   (pn_history_i),
    .pn_history_q   (pn_history_q),
    .pn_locked      (stat_pn_locked),
    .finger_restart (finger_restart),
    .cfg_valid      (cfg_valid),
    .cfg_carrier_en (cfg_carrier_en),
    .cfg_finger_en  (cfg_finger_en),
    .cfg_offset     (cfg_offset),
    .cfg_pn_load    (cfg_pn_load),
    .rd_en          (smp_rd_en),
    .rd_addr        (smp_rd_addr),
    .rd_data0       (smp0_rd_data),
    .rd_data1       (smp1_rd_data),
    .pil_valid      (pil_valid),
    .pil_finger     (pil_finger),
    .pil_first      (pil_first),
    .pil_last       (pil_last),
    .pil_hs         (pil_hs),
    .pil_y0i        (pil_y0i),
    .pil_y0q        (pil_y0q),
    .pil_y1i        (pil_y1i),
    .pil_y1q        (pil_y1q),
    .fin_en         (fin_en),
    .sym_valid      (sym_valid),
    .sym_carrier    (sym_carrier),
    .sym_finger     (sym_finger),
    .sym_hs         (sym_hs),
    .sym_d          (sym_d),
    .sym_x0         (sym_x0),
    .sym_x1         (sym_x1),
    .data_done      (data_done),
    .data_hs        (data_hs)
  );

  // pilot estimate and solve
  cov_estimator u_cov_estimator (
    .clk             (dclk),
    .rst_n           (dclk_rst_n),
    .scan_en         (scan_en),
    .pil_valid       (pil_valid),
    .pil_finger      (pil_finger),
    .pil_first       (pil_first),
    .pil_last        (pil_last),
    .pil_hs          (pil_hs),
    .pil_y0i         (pil_y0i),
    .pil_y0q         (pil_y0q),
    .pil_y1i         (pil_y1i),
    .pil_y1q         (pil_y1q),
    .cov_done        (cov_done),
    .cov_done_finger (cov_done_finger),
    .cov_done_hs     (cov_done_hs),
    .cov_finger      (cov_finger),
    .cov_r00_scaled  (cov_r00_scaled),
    .cov_r11_scaled  (cov_r11_scaled),
    .cov_a           (cov_a),
    .cov_b           (cov_b),
    .cov_h0i         (cov_h0i),
    .cov_h0q         (cov_h0q),
    .cov_h1i         (cov_h1i),
    .cov_h1q         (cov_h1q),
    .cov_hs          (cov_hs)
  );

  weight_solver u_weight_solver (
    .clk             (dclk),
    .rst_n           (dclk_rst_n),
    .scan_en         (scan_en),
    .cfg_load        (cfg_load),
    .fin_en          (fin_en),
    .cov_done        (cov_done),
    .cov_done_finger (cov_done_finger),
    .cov_done_hs     (cov_done_hs),
    .cov_finger      (cov_finger),
    .cov_r00_scaled  (cov_r00_scaled),
    .cov_r11_scaled  (cov_r11_scaled),
    .cov_a           (cov_a),
    .cov_b           (cov_b),
    .cov_h0i         (cov_h0i),
    .cov_h0q         (cov_h0q),
    .cov_h1i         (cov_h1i),
    .cov_h1q         (cov_h1q),
    .cov_hs          (cov_hs),
    .w_valid         (w_valid),
    .w_finger        (w_finger),
    .w_enable        (w_enable),
    .w_first         (w_first),
    .w_data          (w_data),
    .solve_done      (solve_done),
    .solve_hs        (solve_hs),
    .solve_en        (solve_en)
  );

  // symbol buffers
  symbol_store u_symbol_store (
    .clk            (dclk),
    .rst_n          (dclk_rst_n),
    .scan_en        (scan_en),
    .sym_valid      (sym_valid),
    .sym_carrier    (sym_carrier),
    .sym_finger     (sym_finger),
    .sym_hs         (sym_hs),
    .sym_d          (sym_d),
    .sym_x0         (sym_x0),
    .sym_x1         (sym_x1),
    .data_done      (data_done),
    .data_hs        (data_hs),
    .read_valid     (read_valid),
    .read_carrier   (read_carrier),
    .read_address   (read_address),
    .read_data      (read_data),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_waiting  (write_waiting),
    .data_stored    (data_stored),
    .data_stored_hs (data_stored_hs),
    .ram_en         (ram_en),
    .ram_we         (ram_we),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .ram_wmask      (ram_wmask),
    .ram_rdata      (ram_rdata)
  );

  symbol_ram u_sym_c0a0 (
    .clk     (dclk),
    .rst_n   (dclk_rst_n),
    .scan_en (scan_en),
    .en      (ram_en[0]),
    .we      (ram_we[0]),
    .addr    (ram_addr[8:0]),
    .wdata   (ram_wdata[63:0]),
    .wmask   (ram_wmask[63:0]),
    .rdata   (ram_rdata[63:0])
  );

  symbol_ram u_sym_c0a1 (
    .clk     (dclk),
    .rst_n   (dclk_rst_n),
    .scan_en (scan_en),
    .en      (ram_en[1]),
    .we      (ram_we[1]),
    .addr    (ram_addr[17:9]),
    .wdata   (ram_wdata[127:64]),
    .wmask   (ram_wmask[127:64]),
    .rdata   (ram_rdata[127:64])
  );

  symbol_ram u_sym_c1a0 (
    .clk     (dclk),
    .rst_n   (dclk_rst_n),
    .scan_en (scan_en),
    .en      (ram_en[2]),
    .we      (ram_we[2]),
    .addr    (ram_addr[26:18]),
    .wdata   (ram_wdata[191:128]),
    .wmask   (ram_wmask[191:128]),
    .rdata   (ram_rdata[191:128])
  );

  symbol_ram u_sym_c1a1 (
    .clk     (dclk),
    .rst_n   (dclk_rst_n),
    .scan_en (scan_en),
    .en      (ram_en[3]),
    .we      (ram_we[3]),
    .addr    (ram_addr[35:27]),
    .wdata   (ram_wdata[255:192]),
    .wmask   (ram_wmask[255:192]),
    .rdata   (ram_rdata[255:192])
  );

  symbol_ram u_sym_c2a0 (
    .clk     (dclk),
    .rst_n   (dclk_rst_n),
    .scan_en (scan_en),
    .en      (ram_en[4]),
    .we      (ram_we[4]),
    .addr    (ram_addr[44:36]),
    .wdata   (ram_wdata[319:256]),
    .wmask   (ram_wmask[319:256]),
    .rdata   (ram_rdata[319:256])
  );

  symbol_ram u_sym_c2a1 (
    .clk     (dclk),
    .rst_n   (dclk_rst_n),
    .scan_en (scan_en),
    .en      (ram_en[5]),
    .we      (ram_we[5]),
    .addr    (ram_addr[53:45]),
    .wdata   (ram_wdata[383:320]),
    .wmask   (ram_wmask[383:320]),
    .rdata   (ram_rdata[383:320])
  );

  // combining and output
  combiner #(
    .COMBINER_CMULS (COMBINER_CMULS)
  ) u_combiner (
    .clk               (dclk),
    .rst_n             (dclk_rst_n),
    .scan_en           (scan_en),
    .w_valid           (w_valid),
    .w_finger          (w_finger),
    .w_enable          (w_enable),
    .w_first           (w_first),
    .w_data            (w_data),
    .solve_done        (solve_done),
    .solve_hs          (solve_hs),
    .solve_en          (solve_en),
    .data_stored       (data_stored),
    .data_stored_hs    (data_stored_hs),
    .write_valid       (write_valid),
    .write_word        (write_word),
    .write_waiting     (write_waiting),
    .read_valid        (read_valid),
    .read_carrier      (read_carrier),
    .read_address      (read_address),
    .read_data         (read_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_i             (out_i),
    .out_q             (out_q),
    .out_carrier       (out_carrier),
    .out_first         (out_first),
    .cfg_overrun_clear (cfg_overrun_clear),
    .stat_overrun      (stat_overrun)
  );

  // register ring
  ring_if u_ring_if (
    .rclk                (rclk),
    .rclk_rst_n          (rclk_rst_n),
    .dclk                (dclk),
    .dclk_rst_n          (dclk_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .cfg_valid           (cfg_valid),
    .cfg_carrier_en      (cfg_carrier_en),
    .cfg_finger_en       (cfg_finger_en),
    .cfg_offset          (cfg_offset),
    .cfg_load            (cfg_load),
    .cfg_pn_phase        (cfg_pn_phase),
    .cfg_pn_load         (cfg_pn_load),
    .cfg_overrun_clear   (cfg_overrun_clear),
    .cfg_frame_err_clear (cfg_frame_err_clear),
    .stat_overrun        (stat_overrun),
    .stat_pn_locked      (stat_pn_locked),
    .stat_lane_aligned   (stat_lane_aligned),
    .stat_frame_err0     (stat_frame_err0),
    .stat_frame_err1     (stat_frame_err1)
  );

endmodule
