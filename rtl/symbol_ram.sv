module symbol_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] read_word;
  logic        accessed;
  logic        capture_clk;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The output only moves after an access, so the capture registers are clocked in the cycle after
  // one. The gate is held open in reset to load them with whatever the macro shows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accessed <= 1'b1;
    end else begin
      accessed <= en;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accessed),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // capture at the macro pins, nothing in between
  always_ff @(posedge capture_clk) begin
    rdata <= read_word;
  end

endmodule
