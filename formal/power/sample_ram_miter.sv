module sample_ram_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic [31:0] macro_word
);

  logic [31:0] rd_data [2];

  sample_ram_release u_release (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[0])
  );

  sample_ram u_gated (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[1])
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
      assert (rd_data[0] == rd_data[1]);
    end
  end

  // invariants: both macros alike, and the gated capture register follows the macro unless it just moved
  always_comb begin
    assert (u_release.u_ram.read_register == u_gated.u_ram.read_register);
    if (!starting && !u_gated.accessed) begin
      assert (rd_data[1] == u_gated.u_ram.read_register);
    end
  end

endmodule
