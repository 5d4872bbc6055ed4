module symbol_store_newest_check (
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
  input  logic [3:0]   half_count,
  input  logic         read_valid,
  input  logic [1:0]   read_carrier,
  input  logic [8:0]   read_address,
  input  logic [383:0] ram_rdata
);

  logic [127:0] read_data;
  logic [23:0]  record_hs;
  logic [59:0]  record_newest;
  logic [5:0]   record_valid;
  logic [2:0]   write_waiting;
  logic         data_stored;
  logic [3:0]   data_stored_hs;
  logic [5:0]   ram_en;
  logic [5:0]   ram_we;
  logic [53:0]  ram_addr;
  logic [383:0] ram_wdata;
  logic [383:0] ram_wmask;

`ifdef MUTANT
  symbol_store_mutant u_store (
`else
  symbol_store u_store (
`endif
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
    .half_count     (half_count),
    .read_valid     (read_valid),
    .read_carrier   (read_carrier),
    .read_address   (read_address),
    .ram_rdata      (ram_rdata),
    .read_data      (read_data),
    .record_hs      (record_hs),
    .record_newest  (record_newest),
    .record_valid   (record_valid),
    .write_waiting  (write_waiting),
    .data_stored    (data_stored),
    .data_stored_hs (data_stored_hs),
    .ram_en         (ram_en),
    .ram_we         (ram_we),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .ram_wmask      (ram_wmask)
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

  // reset in the first cycle, free after it
  always_comb begin
    if (starting) begin
      assume (!rst_n);
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_carrier
    logic        write;
    logic        join_current;
    logic        join_previous;
    logic [13:0] chip;
    logic [3:0]  hs;
    logic [12:0] shift;
    logic [9:0]  written;
    logic [9:0]  largest_current;
    logic [9:0]  largest_previous;

    // a buffer write and the record it joins, as the store decides them
    assign write = ram_we[2*c];
    assign join_current = u_store.g_carrier[c].join_current;
    assign join_previous = u_store.g_carrier[c].join_previous;

    // Chip d of half-slot h is at word (288h + d) mod 512, and the entry keeps the word, h and d[9], so d
    // is taken back here by a subtraction of its own rather than by the store's decode.
    assign chip = u_store.g_carrier[c].head_chip;
    assign hs = chip[12:9];
    assign shift = 13'd288 * 13'(hs);
    assign written = {chip[13], chip[8:0] - shift[8:0]};

    // largest chip written to each record
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        largest_current <= '0;
        largest_previous <= '0;
      end else if (write && join_current) begin
        if (written > largest_current) begin
          largest_current <= written;
        end
      end else if (write && join_previous) begin
        if (written > largest_previous) begin
          largest_previous <= written;
        end
      end else if (write) begin
        largest_current <= written;
        largest_previous <= largest_current;
      end
    end

    always_comb begin
      if (record_valid[2*c]) begin
        assert (record_newest[20*c +: 10] == largest_current);
      end
      if (record_valid[2*c+1]) begin
        assert (record_newest[20*c+10 +: 10] == largest_previous);
      end
    end
  end

endmodule
