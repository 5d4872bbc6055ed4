module symbol_path #(
  parameter bit MUTANT = 1'b0
) (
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
  output logic [127:0] read_data,
  output logic [2:0]   write_valid,
  output logic [26:0]  write_word,
  output logic [2:0]   write_waiting,
  output logic         data_stored,
  output logic [3:0]   data_stored_hs,
  output logic [5:0]   ram_en,
  output logic [5:0]   ram_we,
  output logic [53:0]  ram_addr,
  output logic [383:0] ram_wdata,
  output logic [383:0] ram_wmask
);

  logic [63:0]  c2a0_rdata;
  logic [383:0] ram_rdata;

  // the other five buffers answer alike in both copies, since their pins are compared
  assign ram_rdata = {other_rdata[383:320], c2a0_rdata, other_rdata[255:0]};

  if (MUTANT) begin : g_store
    symbol_store_mutant u_store (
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
  end else begin : g_store
    symbol_store u_store (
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
  end

  symbol_ram u_sym_c2a0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (ram_en[4]),
    .we      (ram_we[4]),
    .addr    (ram_addr[44:36]),
    .wdata   (ram_wdata[319:256]),
    .wmask   (ram_wmask[319:256]),
    .rdata   (c2a0_rdata)
  );

endmodule
