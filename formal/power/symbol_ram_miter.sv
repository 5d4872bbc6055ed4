module symbol_ram_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic [63:0] macro_word
);

  logic [63:0] rdata [2];

  symbol_ram_release u_release (
    .clk   (clk),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .wmask (wmask),
    .rdata (rdata[0])
  );

  symbol_ram u_gated (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (en),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .wmask   (wmask),
    .rdata   (rdata[1])
  );

  // first cycle
  logic starting = 1'b1;

  always_ff @(posedge clk) begin
    starting <= 1'b0;
  end

  // reset in the first cycle; both macros power up showing the same word
  always_comb begin
    if (starting) begin
      assume (!rst_n);
      assume (u_release.u_ram.read_register == u_gated.u_ram.read_register);
    end
  end

  // the capture register is the only output; it is unknown in both copies until the first clock edge
  always_comb begin
    if (!starting) begin
      assert (rdata[0] == rdata[1]);
    end
  end

  // invariants: both macros alike, and the gated capture register follows the macro unless it just moved
  always_comb begin
    assert (u_release.u_ram.read_register == u_gated.u_ram.read_register);
    if (!starting && !u_gated.accessed) begin
      assert (rdata[1] == u_gated.u_ram.read_register);
    end
  end

endmodule
