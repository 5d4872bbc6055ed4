module cov_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pil_valid,
  input  logic [3:0]         pil_finger,
  input  logic               pil_first,
  input  logic               pil_last,
  input  logic [3:0]         pil_hs,
  input  logic signed [8:0]  pil_y0i,
  input  logic signed [8:0]  pil_y0q,
  input  logic signed [8:0]  pil_y1i,
  input  logic signed [8:0]  pil_y1q,
  output logic               cov_done,
  output logic [3:0]         cov_done_finger,
  output logic [3:0]         cov_done_hs,
  input  logic [3:0]         cov_finger,
  output logic [15:0]        cov_r00_scaled,
  output logic [15:0]        cov_r11_scaled,
  output logic signed [16:0] cov_a,
  output logic signed [16:0] cov_b,
  output logic signed [15:0] cov_h0i,
  output logic signed [15:0] cov_h0q,
  output logic signed [15:0] cov_h1i,
  output logic signed [15:0] cov_h1q,
  output logic [3:0]         cov_hs
);

  localparam int FINGERS = 12;

  logic               product_valid;
  logic [3:0]         product_finger;
  logic               product_first;
  logic               product_last;
  logic [3:0]         product_hs;
  logic [17:0]        product_r00;
  logic [17:0]        product_r11;
  logic signed [18:0] product_ar;
  logic signed [18:0] product_ai;
  logic signed [8:0]  product_y0i;
  logic signed [8:0]  product_y0q;
  logic signed [8:0]  product_y1i;
  logic signed [8:0]  product_y1q;

  logic               partial_valid;
  logic [3:0]         partial_finger;
  logic               partial_first;
  logic               partial_last;
  logic [3:0]         partial_hs;
  logic signed [8:0]  partial_y0i;
  logic signed [8:0]  partial_y0q;
  logic signed [8:0]  partial_y1i;
  logic signed [8:0]  partial_y1q;
  logic signed [8:0]  operand_a [8];
  logic signed [8:0]  operand_b [8];
  logic signed [13:0] partial_low [8];
  logic signed [13:0] partial_high [8];
  logic signed [17:0] full [8];

  logic [23:0]        sum_r00;
  logic [23:0]        sum_r11;
  logic signed [24:0] sum_ar;
  logic signed [24:0] sum_ai;
  logic signed [15:0] sum_h0i;
  logic signed [15:0] sum_h0q;
  logic signed [15:0] sum_h1i;
  logic signed [15:0] sum_h1q;

  logic [23:0]        base_r00;
  logic [23:0]        base_r11;
  logic signed [24:0] base_ar;
  logic signed [24:0] base_ai;
  logic signed [15:0] base_h0i;
  logic signed [15:0] base_h0q;
  logic signed [15:0] base_h1i;
  logic signed [15:0] base_h1q;

  logic [23:0]        bank_r00 [FINGERS];
  logic [23:0]        bank_r11 [FINGERS];
  logic signed [24:0] bank_ar [FINGERS];
  logic signed [24:0] bank_ai [FINGERS];
  logic signed [15:0] bank_h0i [FINGERS];
  logic signed [15:0] bank_h0q [FINGERS];
  logic signed [15:0] bank_h1i [FINGERS];
  logic signed [15:0] bank_h1q [FINGERS];
  logic [3:0]         bank_hs [FINGERS];
  logic [FINGERS-1:0] bank_enable;
  logic [FINGERS-1:0] bank_clk;
  logic               partial_clk;
  logic               product_clk;

  // chip products: squares of y0 and y1, then the cross terms
  assign operand_a[0] = pil_y0i;
  assign operand_b[0] = pil_y0i;
  assign operand_a[1] = pil_y0q;
  assign operand_b[1] = pil_y0q;
  assign operand_a[2] = pil_y1i;
  assign operand_b[2] = pil_y1i;
  assign operand_a[3] = pil_y1q;
  assign operand_b[3] = pil_y1q;
  assign operand_a[4] = pil_y0i;
  assign operand_b[4] = pil_y1i;
  assign operand_a[5] = pil_y0q;
  assign operand_b[5] = pil_y1q;
  assign operand_a[6] = pil_y0q;
  assign operand_b[6] = pil_y1i;
  assign operand_a[7] = pil_y0i;
  assign operand_b[7] = pil_y1q;

  // partial products split at bit 4 of the second operand, since a whole 9x9 product and its sum
  // do not fit one cycle at the slow corner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= pil_valid;
    end
  end

  // finger and half-slot tags run every cycle, since cov_done_finger and cov_done_hs show them
  always_ff @(posedge clk) begin
    partial_finger <= pil_finger;
    partial_hs <= pil_hs;
  end

  // pil_valid is the despreader's register, so it drives the gate directly. The pilot chips come from
  // registers that the despreader loads only for pilot jobs, so the multipliers stay still between chips.
  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (pil_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_first <= pil_first;
    partial_last <= pil_last;
    partial_y0i <= pil_y0i;
    partial_y0q <= pil_y0q;
    partial_y1i <= pil_y1i;
    partial_y1q <= pil_y1q;
  end

  for (genvar m = 0; m < 8; m++) begin : g_partial
    always_ff @(posedge partial_clk) begin
      partial_low[m] <= operand_a[m] * $signed({1'b0, operand_b[m][3:0]});
      partial_high[m] <= operand_a[m] * $signed(operand_b[m][8:4]);
    end

    assign full[m] = 18'(partial_low[m]) + (18'(partial_high[m]) <<< 4);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_finger <= partial_finger;
    product_hs <= partial_hs;
  end

  // the partial products hold while idle, so the product adders do not toggle
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_first <= partial_first;
    product_last <= partial_last;
    product_r00 <= $unsigned(full[0]) + $unsigned(full[1]);
    product_r11 <= $unsigned(full[2]) + $unsigned(full[3]);
    product_ar <= 19'(full[4]) + 19'(full[5]);
    product_ai <= 19'(full[6]) - 19'(full[7]);
    product_y0i <= partial_y0i;
    product_y0q <= partial_y0q;
    product_y1i <= partial_y1i;
    product_y1q <= partial_y1q;
  end

  // one-cycle accumulate: read, add and write back the chip's finger
  always_comb begin
    base_r00 = '0;
    base_r11 = '0;
    base_ar = '0;
    base_ai = '0;
    base_h0i = '0;
    base_h0q = '0;
    base_h1i = '0;
    base_h1q = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (product_finger == 4'(f) && !product_first) begin
        base_r00 = bank_r00[f];
        base_r11 = bank_r11[f];
        base_ar = bank_ar[f];
        base_ai = bank_ai[f];
        base_h0i = bank_h0i[f];
        base_h0q = bank_h0q[f];
        base_h1i = bank_h1i[f];
        base_h1q = bank_h1q[f];
      end
    end
  end

  assign sum_r00 = base_r00 + 24'(product_r00);
  assign sum_r11 = base_r11 + 24'(product_r11);
  assign sum_ar = base_ar + 25'(product_ar);
  assign sum_ai = base_ai + 25'(product_ai);
  assign sum_h0i = base_h0i + 16'(product_y0i);
  assign sum_h0q = base_h0q + 16'(product_y0q);
  assign sum_h1i = base_h1i + 16'(product_y1i);
  assign sum_h1q = base_h1q + 16'(product_y1q);

  // bank select, one cycle ahead of the product stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        bank_enable[f] <= partial_valid && partial_finger == 4'(f);
      end
    end
  end

  // accumulator banks, one clock gate per finger
  for (genvar f = 0; f < FINGERS; f++) begin : g_bank
    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[f]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[f])
    );

    logic [23:0]        r00;
    logic [23:0]        r11;
    logic signed [24:0] ar;
    logic signed [24:0] ai;
    logic signed [15:0] h0i;
    logic signed [15:0] h0q;
    logic signed [15:0] h1i;
    logic signed [15:0] h1q;
    logic [3:0]         hs;

    always_ff @(posedge bank_clk[f]) begin
      r00 <= sum_r00;
      r11 <= sum_r11;
      ar <= sum_ar;
      ai <= sum_ai;
      h0i <= sum_h0i;
      h0q <= sum_h0q;
      h1i <= sum_h1i;
      h1q <= sum_h1q;
      hs <= product_hs;
    end

    assign bank_r00[f] = r00;
    assign bank_r11[f] = r11;
    assign bank_ar[f] = ar;
    assign bank_ai[f] = ai;
    assign bank_h0i[f] = h0i;
    assign bank_h0q[f] = h0q;
    assign bank_h1i[f] = h1i;
    assign bank_h1q[f] = h1q;
    assign bank_hs[f] = hs;
  end

  // finger complete once its last chip is written back
  assign cov_done = product_valid && product_last;
  assign cov_done_finger = product_finger;
  assign cov_done_hs = product_hs;

  // solver read port
  always_comb begin
    cov_r00_scaled = '0;
    cov_r11_scaled = '0;
    cov_a = '0;
    cov_b = '0;
    cov_h0i = '0;
    cov_h0q = '0;
    cov_h1i = '0;
    cov_h1q = '0;
    cov_hs = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (cov_finger == 4'(f)) begin
        cov_r00_scaled = bank_r00[f][23:8];
        cov_r11_scaled = bank_r11[f][23:8];
        cov_a = bank_ar[f][24:8];
        cov_b = bank_ai[f][24:8];
        cov_h0i = bank_h0i[f];
        cov_h0q = bank_h0q[f];
        cov_h1i = bank_h1i[f];
        cov_h1q = bank_h1q[f];
        cov_hs = bank_hs[f];
      end
    end
  end

endmodule
