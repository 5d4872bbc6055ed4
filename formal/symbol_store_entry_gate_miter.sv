module symbol_store_entry_gate_miter (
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

  logic [127:0]   read_data [2];
  logic [2:0]     write_valid [2];
  logic [26:0]    write_word [2];
  logic [2:0]     write_waiting [2];
  logic           data_stored [2];
  logic [3:0]     data_stored_hs [2];
  logic [5:0]     ram_en [2];
  logic [5:0]     ram_we [2];
  logic [53:0]    ram_addr [2];
  logic [383:0]   ram_wdata [2];
  logic [383:0]   ram_wmask [2];

  symbol_store u_original (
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
    .ram_rdata      (ram_rdata),
    .read_data      (read_data[0]),
    .write_valid    (write_valid[0]),
    .write_word     (write_word[0]),
    .write_waiting  (write_waiting[0]),
    .data_stored    (data_stored[0]),
    .data_stored_hs (data_stored_hs[0]),
    .ram_en         (ram_en[0]),
    .ram_we         (ram_we[0]),
    .ram_addr       (ram_addr[0]),
    .ram_wdata      (ram_wdata[0]),
    .ram_wmask      (ram_wmask[0])
  );

  symbol_store_mutant u_mutant (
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
    .ram_rdata      (ram_rdata),
    .read_data      (read_data[1]),
    .write_valid    (write_valid[1]),
    .write_word     (write_word[1]),
    .write_waiting  (write_waiting[1]),
    .data_stored    (data_stored[1]),
    .data_stored_hs (data_stored_hs[1]),
    .ram_en         (ram_en[1]),
    .ram_we         (ram_we[1]),
    .ram_addr       (ram_addr[1]),
    .ram_wdata      (ram_wdata[1]),
    .ram_wmask      (ram_wmask[1])
  );

  // first cycle
  logic starting = 1'b1;

  always_ff @(posedge clk) begin
    starting <= 1'b0;
  end

  // The model's flip-flops take no clock, and each rewritten gate's enable is its latch input, which
  // reads GATE | SCE only while clk is low, so clk is held low to keep the enable exact.
  always_comb begin
    assume (!clk);
  end

  // reset in the first cycle; scan_en stays free, so both modes are covered
  always_comb begin
    if (starting) begin
      assume (!rst_n);
    end
  end

  // outputs, in every cycle
  always_comb begin
    assert (read_data[0] == read_data[1]);
    assert (write_valid[0] == write_valid[1]);
    assert (write_word[0] == write_word[1]);
    assert (write_waiting[0] == write_waiting[1]);
    assert (data_stored[0] == data_stored[1]);
    assert (data_stored_hs[0] == data_stored_hs[1]);
    assert (ram_en[0] == ram_en[1]);
    assert (ram_we[0] == ram_we[1]);
    assert (ram_addr[0] == ram_addr[1]);
    assert (ram_wdata[0] == ram_wdata[1]);
    assert (ram_wmask[0] == ram_wmask[1]);
  end

  // The fault case keeps only the outputs above, so that its counterexample must reach an output.
`ifndef OUTPUTS_ONLY
  // invariants: every register alike in both copies, and tail_select one-hot at tail
  always_comb begin
    assert (u_original.done_wait == u_mutant.done_wait);
    assert (u_original.data_stored_hs == u_mutant.data_stored_hs);
    assert (u_original.read_carrier_d1 == u_mutant.read_carrier_d1);
    assert (u_original.read_carrier_d2 == u_mutant.read_carrier_d2);
  end
`endif

  for (genvar c = 0; c < 3; c++) begin : g_carrier
    logic same_queue;
    logic same_entries;

    assign same_queue = u_original.g_carrier[c].head == u_mutant.g_carrier[c].head
                     && u_original.g_carrier[c].tail == u_mutant.g_carrier[c].tail
                     && u_original.g_carrier[c].count == u_mutant.g_carrier[c].count
                     && u_original.g_carrier[c].tail_select == u_mutant.g_carrier[c].tail_select
                     && u_original.g_carrier[c].pin_entry == u_mutant.g_carrier[c].pin_entry
                     && u_original.g_carrier[c].pending == u_mutant.g_carrier[c].pending;

    assign same_entries = u_original.g_carrier[c].entry_finger == u_mutant.g_carrier[c].entry_finger
                       && u_original.g_carrier[c].entry_word == u_mutant.g_carrier[c].entry_word
                       && u_original.g_carrier[c].entry_x0 == u_mutant.g_carrier[c].entry_x0
                       && u_original.g_carrier[c].entry_x1 == u_mutant.g_carrier[c].entry_x1;

    // the queue entries have no reset, so both copies start with the same contents
    always_comb begin
      if (starting) begin
        assume (same_entries);
      end
    end

`ifndef OUTPUTS_ONLY
    always_comb begin
      assert (same_queue);
      assert (same_entries);
      assert (u_original.g_carrier[c].tail_select == 4'b0001 << u_original.g_carrier[c].tail);
    end
`endif
  end

endmodule
