module symbol_store_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sym_valid,
  input  logic [1:0]   sym_carrier,
  input  logic [1:0]   sym_finger,
  input  logic [3:0]   sym_hs,
  input  logic [9:0]   sym_d,
  input  logic [15:0]  sym_x0,
  input  logic [15:0]  sym_x1,
  input  logic         data_done,
  input  logic [3:0]   data_hs,
  input  logic         read_valid,
  input  logic [1:0]   read_carrier,
  input  logic [8:0]   read_address,
  input  logic [383:0] ram_rdata
);

  logic [127:0] read_data [2];
  logic [41:0]  written_chip [2];
  logic [2:0]   written_valid [2];
  logic [2:0]   write_waiting [2];
  logic         data_stored [2];
  logic [3:0]   data_stored_hs [2];
  logic [5:0]   ram_en [2];
  logic [5:0]   ram_we [2];
  logic [53:0]  ram_addr [2];
  logic [383:0] ram_wdata [2];
  logic [383:0] ram_wmask [2];

  symbol_store_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .read_data      (read_data[0]),
    .written_chip   (written_chip[0]),
    .written_valid  (written_valid[0]),
    .write_waiting  (write_waiting[0]),
    .data_stored    (data_stored[0]),
    .data_stored_hs (data_stored_hs[0]),
    .ram_en         (ram_en[0]),
    .ram_we         (ram_we[0]),
    .ram_addr       (ram_addr[0]),
    .ram_wdata      (ram_wdata[0]),
    .ram_wmask      (ram_wmask[0]),
    .ram_rdata      (ram_rdata)
  );

  symbol_store u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .read_data      (read_data[1]),
    .written_chip   (written_chip[1]),
    .written_valid  (written_valid[1]),
    .write_waiting  (write_waiting[1]),
    .data_stored    (data_stored[1]),
    .data_stored_hs (data_stored_hs[1]),
    .ram_en         (ram_en[1]),
    .ram_we         (ram_we[1]),
    .ram_addr       (ram_addr[1]),
    .ram_wdata      (ram_wdata[1]),
    .ram_wmask      (ram_wmask[1]),
    .ram_rdata      (ram_rdata)
  );

  // first cycle
  logic starting = 1'b1;

  always_ff @(posedge clk) begin
    starting <= 1'b0;
  end

  // reset in the first cycle
  always_comb begin
    if (starting) begin
      assume (!rst_n);
    end
  end

  // outputs
  always_comb begin
    assert (read_data[0] == read_data[1]);
    assert (written_chip[0] == written_chip[1]);
    assert (written_valid[0] == written_valid[1]);
    assert (write_waiting[0] == write_waiting[1]);
    assert (data_stored[0] == data_stored[1]);
    assert (data_stored_hs[0] == data_stored_hs[1]);
    assert (ram_en[0] == ram_en[1]);
    assert (ram_we[0] == ram_we[1]);
  end

  // a macro's address alike at every access, its data and mask at every write
  for (genvar m = 0; m < 6; m++) begin : g_macro
    always_comb begin
      if (ram_en[0][m]) begin
        assert (ram_addr[0][9*m +: 9] == ram_addr[1][9*m +: 9]);
      end
      if (ram_en[0][m] && ram_we[0][m]) begin
        assert (ram_wdata[0][64*m +: 64] == ram_wdata[1][64*m +: 64]);
        assert (ram_wmask[0][64*m +: 64] == ram_wmask[1][64*m +: 64]);
      end
    end
  end

  // queue state alike; entries without a reset start alike
  for (genvar c = 0; c < 3; c++) begin : g_carrier
    logic same_queue;

    assign same_queue = u_release.g_carrier[c].head == u_gated.g_carrier[c].head
                     && u_release.g_carrier[c].tail == u_gated.g_carrier[c].tail
                     && u_release.g_carrier[c].count == u_gated.g_carrier[c].count
                     && u_release.g_carrier[c].pending == u_gated.g_carrier[c].pending
                     && u_release.g_carrier[c].newest == u_gated.g_carrier[c].newest
                     && u_release.g_carrier[c].newest_valid == u_gated.g_carrier[c].newest_valid;

    always_comb begin
      assert (same_queue);
      assert (u_gated.g_carrier[c].tail_select == 4'(1) << u_gated.g_carrier[c].tail);
      assert (u_gated.g_carrier[c].count == 3'd0 || u_gated.g_carrier[c].pin_entry == u_gated.g_carrier[c].head);
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic same_entry;

      assign same_entry = u_release.g_carrier[c].entry_finger[e] == u_gated.g_carrier[c].entry_finger[e]
                       && u_release.g_carrier[c].entry_chip[e] == u_gated.g_carrier[c].entry_chip[e]
                       && u_release.g_carrier[c].entry_x0[e] == u_gated.g_carrier[c].entry_x0[e]
                       && u_release.g_carrier[c].entry_x1[e] == u_gated.g_carrier[c].entry_x1[e];

      always_comb begin
        if (starting) begin
          assume (same_entry);
        end
        assert (same_entry);
      end
    end
  end

  always_comb begin
    assert (u_release.done_wait == u_gated.done_wait);
    assert (u_release.read_carrier_d1 == u_gated.read_carrier_d1);
    assert (u_release.read_carrier_d2 == u_gated.read_carrier_d2);
  end

endmodule
