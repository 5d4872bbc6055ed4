module combiner #(
  parameter int COMBINER_CMULS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         w_valid,
  input  logic [3:0]   w_finger,
  input  logic [11:0]  w_enable,
  input  logic         w_first,
  input  logic [63:0]  w_data,
  input  logic         solve_done,
  input  logic [3:0]   solve_hs,
  input  logic [11:0]  solve_en,
  input  logic         data_stored,
  input  logic [3:0]   data_stored_hs,
  input  logic [2:0]   write_valid,
  input  logic [26:0]  write_word,
  // used only with eight multipliers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   write_waiting,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         read_valid,
  output logic [1:0]   read_carrier,
  output logic [8:0]   read_address,
  input  logic [127:0] read_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [11:0]  out_i,
  output logic [11:0]  out_q,
  output logic [1:0]   out_carrier,
  output logic         out_first,
  input  logic         cfg_overrun_clear,
  output logic         stat_overrun
);

  // one chip takes PASSES cycles of the multipliers
  localparam int PASSES = 8 / COMBINER_CMULS;
  // read, read data, operands, real products, pass sum, then one stage per further pass and the result
  localparam int LATENCY = (PASSES > 2) ? PASSES + 5 : 7;
  localparam int SLOTS = (LATENCY + PASSES - 1) / PASSES + 1;
  localparam int SKID = SLOTS - 1;

  // A burst's mark of each carrier is its first chip whose word has been written again since the burst
  // was requested, 400 while there is none.
  typedef struct packed {
    logic [13:0] limit;
    logic [11:0] fingers;
    logic        stale;
    logic [2:0][8:0] mark;
  } request_t;

  typedef struct packed {
    logic       first;
    logic [1:0] carrier;
    logic [11:0] i;
    logic [11:0] q;
  } chip_t;

  logic [11:0][63:0] weight;
  logic [63:0]       weight_word;
  logic [11:0]       weight_clk;

  logic        wfirst;
  logic        last_valid;
  logic [3:0]  last_hs;
  logic [13:0] last_limit;
  logic [11:0] last_fingers;
  logic [13:0] base_chip;
  logic [14:0] first_limit;
  logic [14:0] second_limit;
  logic        request_first;
  logic        request_second;
  request_t    first_entry;
  request_t    second_entry;

  request_t [1:0] queue;
  logic [1:0]     queue_count;
  request_t [2:0] joined;
  request_t [2:0] list;
  logic [2:0]     list_count;
  logic           start;
  logic           dropped;

  logic        busy;
  logic [2:0]  carriers;
  logic [1:0]  carrier;
  logic [11:0] fingers;
  logic [8:0]  count;
  logic [13:0] limit;
  logic [13:0] start_limit;
  logic [2:0][8:0] burst_mark;
  logic [2:0][8:0] burst_low;
  logic        cut;
  logic        first;
  logic        issue;
  logic        last_chip;
  logic [2:0]  remaining;
  logic        finishing;
  logic        spacing_ok;
  logic        yield;
  logic [3:0]  outstanding;
  logic        take;

  logic [2:0]  overwritten;
  logic        overrun;
  logic        cut_now;
  logic        affected;
  logic        overrun_event;

  logic [LATENCY-1:1] tag_valid;
  logic [LATENCY-1:1] tag_zero;
  logic [LATENCY-1:1] tag_first;
  logic [LATENCY-1:1][1:0] tag_carrier;
  logic [3:0]  mask_d1;
  logic [3:0]  mask_d2;

  logic [127:0] masked;
  logic [127:0] held;
  logic [16*COMBINER_CMULS-1:0] x_first;
  logic [16*COMBINER_CMULS-1:0] x_next;
  logic [32*COMBINER_CMULS-1:0] w_first_pass;
  logic [32*COMBINER_CMULS-1:0] w_next;
  logic [16*COMBINER_CMULS-1:0] operand_x;
  logic [32*COMBINER_CMULS-1:0] operand_w;
  logic [1:0]   operand_carrier;
  logic [1:0]   pass;
  logic [1:0]   pass_next;
  logic         operand_enable;
  logic         operand_clk;
  logic         held_clk;
  logic         product_enable;
  logic         product_clk;
  logic         sum_enable;
  logic         sum_clk;

  logic signed [23:0] partial_ii [COMBINER_CMULS];
  logic signed [23:0] partial_qq [COMBINER_CMULS];
  logic signed [23:0] partial_iq [COMBINER_CMULS];
  logic signed [23:0] partial_qi [COMBINER_CMULS];
  logic signed [27:0] pass_re;
  logic signed [27:0] pass_im;
  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;
  logic signed [19:0] rounded_re;
  logic signed [19:0] rounded_im;
  logic [11:0]  result_i;
  logic [11:0]  result_q;
  chip_t        result;
  logic         result_valid;

  chip_t [SKID-1:0] skid;
  logic [2:0]   skid_count;
  logic [2:0]   skid_count_next;
  logic         out_free;
  logic         out_valid_next;
  logic         skid_enable;
  logic         skid_clk;

  assign wfirst = w_valid & w_first;

  // weight registers, one clock gate per finger
  for (genvar f = 0; f < 12; f++) begin : g_weight
    logic [63:0] bank;

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (w_enable[f]),
      .test_enable (scan_en),
      .gated_clk   (weight_clk[f])
    );

    always_ff @(posedge weight_clk[f] or negedge rst_n) begin
      if (!rst_n) begin
        bank <= '0;
      end else if (w_valid && w_finger == 4'(f)) begin
        bank <= w_data;
      end
    end

    assign weight[f] = bank;
  end

  // burst requests, chip limits 512 ahead of the first chip, mod 12,800
  assign base_chip = 14'(solve_hs) * 14'd800;
  assign first_limit = 15'(base_chip) + 15'd512;
  assign second_limit = 15'(base_chip) + 15'd912;

  // Every write of a burst's own chips comes before its request: burst 1 is requested once the latest
  // finger's pilot is in, after its data chips 0 to 399, and burst 2 once every finger's last data chip is
  // in the buffers. So any later write to the word of a chip not yet read overwrites it.
  always_comb begin
    first_entry.limit = (first_limit >= 15'd12800) ? 14'(first_limit - 15'd12800) : first_limit[13:0];
    first_entry.fingers = solve_en;
    first_entry.stale = 1'b0;
    first_entry.mark = {3{9'd400}};
    second_entry.limit = last_limit;
    second_entry.fingers = last_fingers;
    second_entry.stale = wfirst;
    second_entry.mark = {3{9'd400}};
  end

  // a buffer write of carrier c to the word of chip p of a burst whose chip 0 is on word base lowers the
  // burst's mark to p, unless chip p was read already (p below low)
  function automatic logic [8:0] marked(input logic [8:0] mark, input logic valid, input logic [8:0] word,
                                        input logic [8:0] base, input logic [8:0] low);
    logic [8:0] place;
    place = word - base;
    marked = (valid && place >= low && place < mark) ? place : mark;
  endfunction

  assign request_first = w_valid & solve_done & (solve_en != 12'd0);
  assign request_second = data_stored & last_valid & (data_stored_hs == last_hs);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_hs <= '0;
      last_limit <= '0;
      last_fingers <= '0;
    end else if (request_first) begin
      last_valid <= 1'b1;
      last_hs <= solve_hs;
      last_limit <= (second_limit >= 15'd12800) ? 14'(second_limit - 15'd12800) : second_limit[13:0];
      last_fingers <= solve_en;
    end else if (request_second) begin
      last_valid <= 1'b0;
    end
  end

  // waiting bursts in order, older half-slots first, with this cycle's buffer writes in their marks
  always_comb begin
    joined = '0;
    joined[0] = queue[0];
    joined[1] = queue[1];
    joined[0].stale = queue[0].stale | wfirst;
    joined[1].stale = queue[1].stale | wfirst;
    list_count = 3'(queue_count);
    if (request_second) begin
      joined[list_count[1:0]] = second_entry;
      list_count = list_count + 3'd1;
    end
    if (request_first && list_count != 3'd3) begin
      joined[list_count[1:0]] = first_entry;
    end
    if (request_first) begin
      list_count = list_count + 3'd1;
    end
  end

  always_comb begin
    list = joined;
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 3; c++) begin
        list[k].mark[c] = marked(joined[k].mark[c], write_valid[c], write_word[9*c +: 9], joined[k].limit[8:0],
                                 9'd0);
      end
    end
  end

  assign start = (!busy || finishing) && list_count != 3'd0;
  assign dropped = (list_count - 3'(start)) > 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
    end else begin
      if (start) begin
        queue[0] <= list[1];
        queue[1] <= list[2];
      end else begin
        queue[0] <= list[0];
        queue[1] <= list[1];
      end
      if (dropped) begin
        queue_count <= 2'd2;
      end else begin
        queue_count <= 2'(list_count - 3'(start));
      end
    end
  end

  // read schedule
  assign last_chip = (count == 9'd399);
  assign remaining = carriers & ~(3'b001 << carrier);
  assign finishing = issue && last_chip && (cut || cut_now || remaining == 3'd0);
  assign take = out_valid & out_ready;

  if (PASSES == 1) begin : g_yield
    logic       read_last;
    logic [1:0] carrier_last;

    // a waiting write takes the cycle after a read of its pair
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_last <= 1'b0;
        carrier_last <= '0;
      end else begin
        read_last <= read_valid;
        carrier_last <= carrier;
      end
    end

    assign yield = read_last && carrier_last == carrier && write_waiting[carrier];
    assign spacing_ok = 1'b1;
  end else begin : g_spacing
    logic [1:0] gap;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gap <= 2'(PASSES - 1);
      end else if (issue) begin
        gap <= '0;
      end else if (gap != 2'(PASSES - 1)) begin
        gap <= gap + 2'd1;
      end
    end

    assign yield = 1'b0;
    assign spacing_ok = (gap == 2'(PASSES - 1));
  end

  assign issue = busy && spacing_ok && !yield && outstanding < 4'(SLOTS);
  assign read_valid = issue & ~cut;
  assign read_carrier = carrier;
  assign read_address = limit[8:0];

  // Overrun check: a read is cut from the carrier's mark on. The running burst's marks take the buffer
  // writes of chips not yet read, which are those from count on in the carrier being read. No write of a
  // carrier comes in a cycle that reads it, so a write is in the mark before the next read.
  for (genvar c = 0; c < 3; c++) begin : g_check
    assign burst_low[c] = (carrier == 2'(c)) ? count : 9'd0;
    assign overwritten[c] = (count >= burst_mark[c]);
  end

  assign overrun = read_valid && overwritten[carrier];
  assign cut_now = overrun || (wfirst && busy && !cut);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      carriers <= '0;
      carrier <= '0;
      fingers <= '0;
      count <= '0;
      limit <= '0;
      start_limit <= '0;
      burst_mark <= '0;
      cut <= 1'b0;
      first <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      carriers <= {|list[0].fingers[11:8], |list[0].fingers[7:4], |list[0].fingers[3:0]};
      if (list[0].fingers[3:0] != 4'd0) begin
        carrier <= 2'd0;
      end else if (list[0].fingers[7:4] != 4'd0) begin
        carrier <= 2'd1;
      end else begin
        carrier <= 2'd2;
      end
      fingers <= list[0].fingers;
      count <= '0;
      limit <= list[0].limit;
      start_limit <= list[0].limit;
      burst_mark <= list[0].mark;
      cut <= list[0].stale;
      first <= 1'b1;
    end else begin
      if (finishing) begin
        busy <= 1'b0;
      end
      if (cut_now) begin
        cut <= 1'b1;
      end
      for (int c = 0; c < 3; c++) begin
        burst_mark[c] <= marked(burst_mark[c], write_valid[c], write_word[9*c +: 9], start_limit[8:0],
                                burst_low[c]);
      end
      if (issue) begin
        first <= 1'b0;
        if (last_chip) begin
          count <= '0;
          limit <= start_limit;
          carriers <= remaining;
          if (remaining[0]) begin
            carrier <= 2'd0;
          end else if (remaining[1]) begin
            carrier <= 2'd1;
          end else begin
            carrier <= 2'd2;
          end
        end else begin
          count <= count + 9'd1;
          limit <= (limit == 14'd12799) ? 14'd0 : limit + 14'd1;
        end
      end
    end
  end

  // chips issued and not yet taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(issue) - 4'(take);
    end
  end

  // chip tags along the pipeline. A new half-slot's first weight zeroes every
  // chip whose weights are not yet all loaded, since its products would mix
  // two half-slots.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_zero <= '0;
      tag_first <= '0;
      tag_carrier <= '0;
      mask_d1 <= '0;
      mask_d2 <= '0;
    end else begin
      tag_valid[1] <= issue;
      tag_zero[1] <= cut || cut_now;
      tag_first[1] <= first;
      tag_carrier[1] <= carrier;
      for (int j = 2; j < LATENCY; j++) begin
        tag_valid[j] <= tag_valid[j-1];
        tag_zero[j] <= tag_zero[j-1] || (wfirst && j <= PASSES + 1);
        tag_first[j] <= tag_first[j-1];
        tag_carrier[j] <= tag_carrier[j-1];
      end
      mask_d1 <= fingers[4*carrier +: 4];
      mask_d2 <= mask_d1;
    end
  end

  always_comb begin
    affected = busy && !cut;
    for (int j = 1; j <= PASSES; j++) begin
      affected = affected || (tag_valid[j] && !tag_zero[j]);
    end
    affected = affected || queue_count != 2'd0 || request_second;
  end

  assign overrun_event = overrun || (wfirst && affected) || dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_overrun <= 1'b0;
    end else if (overrun_event) begin
      stat_overrun <= 1'b1;
    end else if (cfg_overrun_clear) begin
      stat_overrun <= 1'b0;
    end
  end

  // operands of one pass, disabled fingers zeroed
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int f = 0; f < 4; f++) begin
        masked[64*a+16*f +: 16] = read_data[64*a+16*f +: 16] & {16{mask_d2[f]}};
      end
    end
  end

  // the finger's whole weight word is picked first and its antenna half after it
  always_comb begin
    for (int m = 0; m < COMBINER_CMULS; m++) begin
      weight_word = weight[4*tag_carrier[2]+m%4];
      x_first[16*m +: 16] = masked[16*m +: 16];
      w_first_pass[32*m +: 32] = weight_word[32*(m/4) +: 32];
      x_next[16*m +: 16] = '0;
      w_next[32*m +: 32] = '0;
      for (int k = 1; k < PASSES; k++) begin
        if (pass == 2'(k - 1)) begin
          weight_word = weight[4*operand_carrier+(k*COMBINER_CMULS+m)%4];
          x_next[16*m +: 16] = held[16*(k*COMBINER_CMULS+m) +: 16];
          w_next[32*m +: 32] = weight_word[32*((k*COMBINER_CMULS+m)/4) +: 32];
        end
      end
    end
  end

  // operand and pipeline gates, each enable a register set a cycle ahead. The
  // operands load exactly when operand_enable is high, and every later stage
  // opens in the cycle after the stage before it loaded.
  always_comb begin
    if (tag_valid[2]) begin
      pass_next = '0;
    end else if (pass != 2'(PASSES - 1)) begin
      pass_next = pass + 2'd1;
    end else begin
      pass_next = pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_enable <= 1'b1;
      product_enable <= 1'b0;
      sum_enable <= 1'b0;
    end else begin
      operand_enable <= tag_valid[1] || pass_next != 2'(PASSES - 1);
      product_enable <= operand_enable;
      sum_enable <= product_enable;
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (tag_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // operands
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_x <= '0;
      operand_w <= '0;
      pass <= '0;
    end else if (tag_valid[2]) begin
      operand_x <= x_first;
      operand_w <= w_first_pass;
      pass <= '0;
    end else if (pass != 2'(PASSES - 1)) begin
      operand_x <= x_next;
      operand_w <= w_next;
      pass <= pass + 2'd1;
    end
  end

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      operand_carrier <= '0;
    end else if (tag_valid[2]) begin
      held <= masked;
      operand_carrier <= tag_carrier[2];
    end
  end

  // complex multipliers, conj(w) * x: the four real products of each
  for (genvar m = 0; m < COMBINER_CMULS; m++) begin : g_cmul
    logic signed [7:0]  x_i;
    logic signed [7:0]  x_q;
    logic signed [15:0] w_i;
    logic signed [15:0] w_q;

    assign x_i = operand_x[16*m+8 +: 8];
    assign x_q = operand_x[16*m +: 8];
    assign w_i = operand_w[32*m +: 16];
    assign w_q = operand_w[32*m+16 +: 16];

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_ii[m] <= '0;
        partial_qq[m] <= '0;
        partial_iq[m] <= '0;
        partial_qi[m] <= '0;
      end else begin
        partial_ii[m] <= w_i * x_i;
        partial_qq[m] <= w_q * x_q;
        partial_iq[m] <= w_i * x_q;
        partial_qi[m] <= w_q * x_i;
      end
    end
  end

  // the real products of every multiplier summed into one pass sum, a carry-save
  // tree and one carry chain, so that the accumulate stage adds only two terms
  always_comb begin
    pass_re = '0;
    pass_im = '0;
    for (int m = 0; m < COMBINER_CMULS; m++) begin
      pass_re = pass_re + 28'(partial_ii[m]) + 28'(partial_qq[m]);
      pass_im = pass_im + 28'(partial_iq[m]) - 28'(partial_qi[m]);
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      sum_re <= pass_re;
      sum_im <= pass_im;
    end
  end

  // partial sums with the rounding constant
  if (PASSES == 1) begin : g_single
    logic signed [19:0] rounded_re_q;
    logic signed [19:0] rounded_im_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rounded_re_q <= '0;
        rounded_im_q <= '0;
      end else if (tag_valid[5]) begin
        rounded_re_q <= 20'((sum_re + 28'sd128) >>> 8);
        rounded_im_q <= 20'((sum_im + 28'sd128) >>> 8);
      end
    end

    assign rounded_re = rounded_re_q;
    assign rounded_im = rounded_im_q;
  end else begin : g_passes
    logic signed [27:0] acc_re;
    logic signed [27:0] acc_im;
    logic               accumulate;
    logic               accumulate_ahead;
    logic               accumulate_enable;
    logic               accumulate_clk;

    always_comb begin
      accumulate = 1'b0;
      for (int j = 6; j <= PASSES + 3; j++) begin
        accumulate = accumulate || tag_valid[j];
      end
    end

    // the accumulator loads with tag_valid[5] to tag_valid[PASSES + 3], one stage ahead here
    always_comb begin
      accumulate_ahead = 1'b0;
      for (int j = 4; j <= PASSES + 2; j++) begin
        accumulate_ahead = accumulate_ahead || tag_valid[j];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulate_enable <= 1'b0;
      end else begin
        accumulate_enable <= accumulate_ahead;
      end
    end

    clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (accumulate_enable),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_re <= '0;
        acc_im <= '0;
      end else if (tag_valid[5]) begin
        acc_re <= sum_re + 28'sd128;
        acc_im <= sum_im + 28'sd128;
      end else if (accumulate) begin
        acc_re <= acc_re + sum_re;
        acc_im <= acc_im + sum_im;
      end
    end

    assign rounded_re = 20'((acc_re + sum_re) >>> 8);
    assign rounded_im = 20'((acc_im + sum_im) >>> 8);
  end

  // saturate to 12 bits
  always_comb begin
    if (rounded_re[19] && rounded_re[18:11] != 8'hff) begin
      result_i = 12'h800;
    end else if (!rounded_re[19] && rounded_re[18:11] != 8'h00) begin
      result_i = 12'h7ff;
    end else begin
      result_i = rounded_re[11:0];
    end
    if (rounded_im[19] && rounded_im[18:11] != 8'hff) begin
      result_q = 12'h800;
    end else if (!rounded_im[19] && rounded_im[18:11] != 8'h00) begin
      result_q = 12'h7ff;
    end else begin
      result_q = rounded_im[11:0];
    end
  end

  assign result_valid = tag_valid[LATENCY-1];
  assign result.first = tag_first[LATENCY-1];
  assign result.carrier = tag_carrier[LATENCY-1];
  assign result.i = tag_zero[LATENCY-1] ? 12'd0 : result_i;
  assign result.q = tag_zero[LATENCY-1] ? 12'd0 : result_q;

  // output register with a skid buffer behind it
  assign out_free = !out_valid || out_ready;

  always_comb begin
    out_valid_next = out_valid;
    skid_count_next = skid_count;
    if (out_free) begin
      if (skid_count != 3'd0) begin
        out_valid_next = 1'b1;
        skid_count_next = skid_count - 3'd1 + 3'(result_valid);
      end else begin
        out_valid_next = result_valid;
      end
    end else if (result_valid) begin
      skid_count_next = skid_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_carrier <= '0;
      out_i <= '0;
      out_q <= '0;
      skid_count <= '0;
    end else begin
      out_valid <= out_valid_next;
      skid_count <= skid_count_next;
      if (out_free) begin
        if (skid_count != 3'd0) begin
          {out_first, out_carrier, out_i, out_q} <= skid[0];
        end else begin
          {out_first, out_carrier, out_i, out_q} <= result;
        end
      end
    end
  end

  // The skid buffer moves only while it holds a chip or takes one behind a
  // full output register. Both are known a cycle ahead except for out_ready in
  // that cycle, so the enable assumes it low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_enable <= 1'b0;
    end else begin
      skid_enable <= out_valid_next && (skid_count_next != 3'd0 || tag_valid[LATENCY-2]);
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else if (out_free) begin
      if (skid_count != 3'd0) begin
        for (int s = 0; s < SKID; s++) begin
          if (s == int'(skid_count) - 1) begin
            skid[s] <= result;
          end else if (s < SKID - 1) begin
            skid[s] <= skid[s+1];
          end
        end
      end
    end else if (result_valid) begin
      for (int s = 0; s < SKID; s++) begin
        if (s == int'(skid_count)) begin
          skid[s] <= result;
        end
      end
    end
  end

endmodule
