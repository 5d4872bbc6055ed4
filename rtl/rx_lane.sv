module rx_lane (
  input  logic         rxclk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         read_lane_rst_n,
  input  logic         test_mode,
  input  logic [7:0]   rx_data,
  input  logic         rx_frame,
  input  logic [3:0]   rd_ptr_gray,
  output logic [135:0] fifo_words,
  output logic [3:0]   wr_ptr_gray
);

  logic       core_synced_n;
  logic       lane_rst_n;
  logic       rxclk_inverted;
  logic       frame_rise;
  logic [7:0] i_rise;
  logic [7:0] q_fall;
  logic       captured;
  logic [3:0] rd_ptr_synced;
  logic [3:0] wr_ptr;
  logic [3:0] wr_ptr_next;
  logic       full;
  logic       write;
  logic [16:0] entry_word [8];

  // held while the lane or the core is in reset
  reset_sync u_core_reset (
    .clk       (rxclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_synced_n)
  );

  // a lane reset clears this side only once the read side has taken it at a dclk edge, so the read
  // side never sees the entries or the write pointer clear under it, and the release still follows
  // rst_n alone, since the read side releases later
  assign lane_rst_n = (rst_n | read_lane_rst_n) & core_synced_n;

  // ddr capture
  always_ff @(posedge rxclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      frame_rise <= 1'b0;
      i_rise <= 8'd0;
      captured <= 1'b0;
    end else begin
      frame_rise <= rx_frame;
      i_rise <= rx_data;
      captured <= 1'b1;
    end
  end

  assign rxclk_inverted = ~rxclk;

  always_ff @(posedge rxclk_inverted or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      q_fall <= 8'd0;
    end else begin
      q_fall <= rx_data;
    end
  end

  // fifo write side
  for (genvar i = 0; i < 4; i++) begin : g_rd_sync
    sync_cell u_sync (
      .clk   (rxclk),
      .rst_n (lane_rst_n),
      .d     (rd_ptr_gray[i]),
      .q     (rd_ptr_synced[i])
    );
  end

  assign full = (wr_ptr_gray == {~rd_ptr_synced[3:2], rd_ptr_synced[1:0]});
  assign write = captured & ~full;
  assign wr_ptr_next = wr_ptr + 4'd1;

  always_ff @(posedge rxclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      wr_ptr <= 4'd0;
      wr_ptr_gray <= 4'd0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      wr_ptr_gray <= wr_ptr_next ^ {1'b0, wr_ptr_next[3:1]};
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    always_ff @(posedge rxclk or negedge lane_rst_n) begin
      if (!lane_rst_n) begin
        entry_word[entry] <= '0;
      end else if (write && wr_ptr[2:0] == entry) begin
        entry_word[entry] <= {frame_rise, i_rise, q_fall};
      end
    end

    assign fifo_words[17*entry +: 17] = entry_word[entry];
  end

endmodule
