module cov_estimator_miter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pil_valid,
  input  logic [3:0]        pil_finger,
  input  logic              pil_first,
  input  logic              pil_last,
  input  logic [3:0]        pil_hs,
  input  logic signed [8:0] pil_y0i,
  input  logic signed [8:0] pil_y0q,
  input  logic signed [8:0] pil_y1i,
  input  logic signed [8:0] pil_y1q,
  input  logic [3:0]        cov_finger
);

  logic               cov_done [2];
  logic [3:0]         cov_done_finger [2];
  logic [3:0]         cov_done_hs [2];
  logic [15:0]        cov_r00_scaled [2];
  logic [15:0]        cov_r11_scaled [2];
  logic signed [16:0] cov_a [2];
  logic signed [16:0] cov_b [2];
  logic signed [15:0] cov_h0i [2];
  logic signed [15:0] cov_h0q [2];
  logic signed [15:0] cov_h1i [2];
  logic signed [15:0] cov_h1q [2];
  logic [3:0]         cov_hs [2];

  cov_estimator_release u_release (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .cov_done        (cov_done[0]),
    .cov_done_finger (cov_done_finger[0]),
    .cov_done_hs     (cov_done_hs[0]),
    .cov_finger      (cov_finger),
    .cov_r00_scaled  (cov_r00_scaled[0]),
    .cov_r11_scaled  (cov_r11_scaled[0]),
    .cov_a           (cov_a[0]),
    .cov_b           (cov_b[0]),
    .cov_h0i         (cov_h0i[0]),
    .cov_h0q         (cov_h0q[0]),
    .cov_h1i         (cov_h1i[0]),
    .cov_h1q         (cov_h1q[0]),
    .cov_hs          (cov_hs[0])
  );

  cov_estimator u_gated (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .cov_done        (cov_done[1]),
    .cov_done_finger (cov_done_finger[1]),
    .cov_done_hs     (cov_done_hs[1]),
    .cov_finger      (cov_finger),
    .cov_r00_scaled  (cov_r00_scaled[1]),
    .cov_r11_scaled  (cov_r11_scaled[1]),
    .cov_a           (cov_a[1]),
    .cov_b           (cov_b[1]),
    .cov_h0i         (cov_h0i[1]),
    .cov_h0q         (cov_h0q[1]),
    .cov_h1i         (cov_h1i[1]),
    .cov_h1q         (cov_h1q[1]),
    .cov_hs          (cov_hs[1])
  );

  // first cycle
  logic starting = 1'b1;

  always_ff @(posedge clk) begin
    starting <= 1'b0;
  end

  // stage contents that the next stage or a bank can take
  logic same_partial;
  logic same_product;
  logic same_banks;

  assign same_partial = u_release.partial_first == u_gated.partial_first
                     && u_release.partial_last == u_gated.partial_last
                     && u_release.partial_y0i == u_gated.partial_y0i
                     && u_release.partial_y0q == u_gated.partial_y0q
                     && u_release.partial_y1i == u_gated.partial_y1i
                     && u_release.partial_y1q == u_gated.partial_y1q
                     && u_release.partial_low == u_gated.partial_low
                     && u_release.partial_high == u_gated.partial_high;

  assign same_product = u_release.product_first == u_gated.product_first
                     && u_release.product_last == u_gated.product_last
                     && u_release.product_r00 == u_gated.product_r00
                     && u_release.product_r11 == u_gated.product_r11
                     && u_release.product_ar == u_gated.product_ar
                     && u_release.product_ai == u_gated.product_ai
                     && u_release.product_y0i == u_gated.product_y0i
                     && u_release.product_y0q == u_gated.product_y0q
                     && u_release.product_y1i == u_gated.product_y1i
                     && u_release.product_y1q == u_gated.product_y1q;

  assign same_banks = u_release.bank_r00 == u_gated.bank_r00
                   && u_release.bank_r11 == u_gated.bank_r11
                   && u_release.bank_ar == u_gated.bank_ar
                   && u_release.bank_ai == u_gated.bank_ai
                   && u_release.bank_h0i == u_gated.bank_h0i
                   && u_release.bank_h0q == u_gated.bank_h0q
                   && u_release.bank_h1i == u_gated.bank_h1i
                   && u_release.bank_h1q == u_gated.bank_h1q
                   && u_release.bank_hs == u_gated.bank_hs;

  // functional mode only. With scan_en high every gate is open and the banks take sums of stale products, in
  // both copies alike but from different stale values. Scan shift replaces these registers' contents anyway.
  always_comb begin
    assume (!scan_en);
  end

  // reset in the first cycle; registers without a reset start alike
  always_comb begin
    if (starting) begin
      assume (!rst_n);
      assume (u_release.partial_finger == u_gated.partial_finger);
      assume (u_release.partial_hs == u_gated.partial_hs);
      assume (u_release.product_finger == u_gated.product_finger);
      assume (u_release.product_hs == u_gated.product_hs);
      assume (same_partial);
      assume (same_product);
      assume (same_banks);
    end
  end

  // outputs
  always_comb begin
    assert (cov_done[0] == cov_done[1]);
    assert (cov_done_finger[0] == cov_done_finger[1]);
    assert (cov_done_hs[0] == cov_done_hs[1]);
    assert (cov_r00_scaled[0] == cov_r00_scaled[1]);
    assert (cov_r11_scaled[0] == cov_r11_scaled[1]);
    assert (cov_a[0] == cov_a[1]);
    assert (cov_b[0] == cov_b[1]);
    assert (cov_h0i[0] == cov_h0i[1]);
    assert (cov_h0q[0] == cov_h0q[1]);
    assert (cov_h1i[0] == cov_h1i[1]);
    assert (cov_h1q[0] == cov_h1q[1]);
    assert (cov_hs[0] == cov_hs[1]);
  end

  // invariants: the gated stages match wherever their valid bit is set, the banks always
  always_comb begin
    assert (u_release.partial_valid == u_gated.partial_valid);
    assert (u_release.product_valid == u_gated.product_valid);
    assert (u_release.partial_finger == u_gated.partial_finger);
    assert (u_release.partial_hs == u_gated.partial_hs);
    assert (u_release.product_finger == u_gated.product_finger);
    assert (u_release.product_hs == u_gated.product_hs);
    assert (u_release.bank_enable == u_gated.bank_enable);
    assert (!u_release.partial_valid || same_partial);
    assert (!u_release.product_valid || same_product);
    assert (same_banks);
  end

endmodule
