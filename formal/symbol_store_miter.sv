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
  input  logic [383:0] other_rdata,
  input  logic [63:0]  buffer_word
);

  logic [127:0] read_data [2];
  logic [2:0]   write_valid [2];
  logic [26:0]  write_word [2];
  logic [2:0]   write_waiting [2];
  logic         data_stored [2];
  logic [3:0]   data_stored_hs [2];
  logic [5:0]   ram_en [2];
  logic [5:0]   ram_we [2];
  logic [53:0]  ram_addr [2];
  logic [383:0] ram_wdata [2];
  logic [383:0] ram_wmask [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    symbol_path #(
      .MUTANT (copy == 1)
    ) u_path (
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
      .other_rdata    (other_rdata),
      .read_data      (read_data[copy]),
      .write_valid    (write_valid[copy]),
      .write_word     (write_word[copy]),
      .write_waiting  (write_waiting[copy]),
      .data_stored    (data_stored[copy]),
      .data_stored_hs (data_stored_hs[copy]),
      .ram_en         (ram_en[copy]),
      .ram_we         (ram_we[copy]),
      .ram_addr       (ram_addr[copy]),
      .ram_wdata      (ram_wdata[copy]),
      .ram_wmask      (ram_wmask[copy])
    );
  end

  // first cycle
  logic starting = 1'b1;

  always_ff @(posedge clk) begin
    starting <= 1'b0;
  end

  // the combiner's reads of the last two cycles
  logic read_d1;
  logic read_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      read_d1 <= read_valid;
      read_d2 <= read_d1;
    end
  end

  // symbol store state
  logic same_queues;
  logic same_entries;
  logic same_store;

  assign same_queues = g_copy[0].u_path.g_store.u_store.g_carrier[0].head == g_copy[1].u_path.g_store.u_store.g_carrier[0].head
                    && g_copy[0].u_path.g_store.u_store.g_carrier[1].head == g_copy[1].u_path.g_store.u_store.g_carrier[1].head
                    && g_copy[0].u_path.g_store.u_store.g_carrier[2].head == g_copy[1].u_path.g_store.u_store.g_carrier[2].head
                    && g_copy[0].u_path.g_store.u_store.g_carrier[0].tail == g_copy[1].u_path.g_store.u_store.g_carrier[0].tail
                    && g_copy[0].u_path.g_store.u_store.g_carrier[1].tail == g_copy[1].u_path.g_store.u_store.g_carrier[1].tail
                    && g_copy[0].u_path.g_store.u_store.g_carrier[2].tail == g_copy[1].u_path.g_store.u_store.g_carrier[2].tail
                    && g_copy[0].u_path.g_store.u_store.g_carrier[0].count == g_copy[1].u_path.g_store.u_store.g_carrier[0].count
                    && g_copy[0].u_path.g_store.u_store.g_carrier[1].count == g_copy[1].u_path.g_store.u_store.g_carrier[1].count
                    && g_copy[0].u_path.g_store.u_store.g_carrier[2].count == g_copy[1].u_path.g_store.u_store.g_carrier[2].count
                    && g_copy[0].u_path.g_store.u_store.g_carrier[0].pending == g_copy[1].u_path.g_store.u_store.g_carrier[0].pending
                    && g_copy[0].u_path.g_store.u_store.g_carrier[1].pending == g_copy[1].u_path.g_store.u_store.g_carrier[1].pending
                    && g_copy[0].u_path.g_store.u_store.g_carrier[2].pending == g_copy[1].u_path.g_store.u_store.g_carrier[2].pending
                    && g_copy[0].u_path.g_store.u_store.g_carrier[0].tail_select == g_copy[1].u_path.g_store.u_store.g_carrier[0].tail_select
                    && g_copy[0].u_path.g_store.u_store.g_carrier[1].tail_select == g_copy[1].u_path.g_store.u_store.g_carrier[1].tail_select
                    && g_copy[0].u_path.g_store.u_store.g_carrier[2].tail_select == g_copy[1].u_path.g_store.u_store.g_carrier[2].tail_select
                    && g_copy[0].u_path.g_store.u_store.g_carrier[0].pin_entry == g_copy[1].u_path.g_store.u_store.g_carrier[0].pin_entry
                    && g_copy[0].u_path.g_store.u_store.g_carrier[1].pin_entry == g_copy[1].u_path.g_store.u_store.g_carrier[1].pin_entry
                    && g_copy[0].u_path.g_store.u_store.g_carrier[2].pin_entry == g_copy[1].u_path.g_store.u_store.g_carrier[2].pin_entry;

  assign same_entries = g_copy[0].u_path.g_store.u_store.g_carrier[0].entry_finger == g_copy[1].u_path.g_store.u_store.g_carrier[0].entry_finger
                     && g_copy[0].u_path.g_store.u_store.g_carrier[1].entry_finger == g_copy[1].u_path.g_store.u_store.g_carrier[1].entry_finger
                     && g_copy[0].u_path.g_store.u_store.g_carrier[2].entry_finger == g_copy[1].u_path.g_store.u_store.g_carrier[2].entry_finger
                     && g_copy[0].u_path.g_store.u_store.g_carrier[0].entry_word == g_copy[1].u_path.g_store.u_store.g_carrier[0].entry_word
                     && g_copy[0].u_path.g_store.u_store.g_carrier[1].entry_word == g_copy[1].u_path.g_store.u_store.g_carrier[1].entry_word
                     && g_copy[0].u_path.g_store.u_store.g_carrier[2].entry_word == g_copy[1].u_path.g_store.u_store.g_carrier[2].entry_word
                     && g_copy[0].u_path.g_store.u_store.g_carrier[0].entry_x0 == g_copy[1].u_path.g_store.u_store.g_carrier[0].entry_x0
                     && g_copy[0].u_path.g_store.u_store.g_carrier[1].entry_x0 == g_copy[1].u_path.g_store.u_store.g_carrier[1].entry_x0
                     && g_copy[0].u_path.g_store.u_store.g_carrier[2].entry_x0 == g_copy[1].u_path.g_store.u_store.g_carrier[2].entry_x0
                     && g_copy[0].u_path.g_store.u_store.g_carrier[0].entry_x1 == g_copy[1].u_path.g_store.u_store.g_carrier[0].entry_x1
                     && g_copy[0].u_path.g_store.u_store.g_carrier[1].entry_x1 == g_copy[1].u_path.g_store.u_store.g_carrier[1].entry_x1
                     && g_copy[0].u_path.g_store.u_store.g_carrier[2].entry_x1 == g_copy[1].u_path.g_store.u_store.g_carrier[2].entry_x1;

  assign same_store = g_copy[0].u_path.g_store.u_store.done_wait == g_copy[1].u_path.g_store.u_store.done_wait
                   && g_copy[0].u_path.g_store.u_store.data_stored_hs == g_copy[1].u_path.g_store.u_store.data_stored_hs
                   && g_copy[0].u_path.g_store.u_store.read_carrier_d1 == g_copy[1].u_path.g_store.u_store.read_carrier_d1
                   && g_copy[0].u_path.g_store.u_store.read_carrier_d2 == g_copy[1].u_path.g_store.u_store.read_carrier_d2;

  // reset in the first cycle; registers without a reset start alike
  always_comb begin
    if (starting) begin
      assume (!rst_n);
      assume (same_entries);
      assume (g_copy[0].u_path.u_sym_c2a0.u_ram.read_register == g_copy[1].u_path.u_sym_c2a0.u_ram.read_register);
      assume (g_copy[0].u_path.u_sym_c2a0.rdata == g_copy[1].u_path.u_sym_c2a0.rdata);
    end
  end

  // outputs to the combiner; read data only two cycles after a read of the combiner
  always_comb begin
    assert (write_valid[0] == write_valid[1]);
    assert (write_word[0] == write_word[1]);
    assert (write_waiting[0] == write_waiting[1]);
    assert (data_stored[0] == data_stored[1]);
    assert (data_stored_hs[0] == data_stored_hs[1]);
    assert (!read_d2 || read_data[0] == read_data[1]);
  end

  // pins of the other five buffers and the write side of u_sym_c2a0
  always_comb begin
    assert (ram_en[0][3:0] == ram_en[1][3:0]);
    assert (ram_en[0][5] == ram_en[1][5]);
    assert ((ram_en[0][4] & ram_we[0][4]) == (ram_en[1][4] & ram_we[1][4]));
    assert (ram_we[0] == ram_we[1]);
    assert (ram_addr[0] == ram_addr[1]);
    assert (ram_wdata[0] == ram_wdata[1]);
    assert (ram_wmask[0] == ram_wmask[1]);
  end

  // invariants: the buffer's read word alike after a read of carrier 2
  always_comb begin
    assert (same_queues);
    assert (same_entries);
    assert (same_store);
    if (read_d1 && g_copy[0].u_path.g_store.u_store.read_carrier_d1 == 2'd2) begin
      assert (g_copy[0].u_path.u_sym_c2a0.u_ram.read_register == g_copy[1].u_path.u_sym_c2a0.u_ram.read_register);
    end
    if (read_d2 && g_copy[0].u_path.g_store.u_store.read_carrier_d2 == 2'd2) begin
      assert (g_copy[0].u_path.u_sym_c2a0.rdata == g_copy[1].u_path.u_sym_c2a0.rdata);
    end
  end

endmodule
