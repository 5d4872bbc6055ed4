module symbol_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sym_valid,
  input  logic [1:0]   sym_carrier,
  input  logic [1:0]   sym_finger,
  input  logic [3:0]   sym_hs,
  // the word is d mod 512 plus the half-slot's base, so bit 9 of d is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   sym_d,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  sym_x0,
  input  logic [15:0]  sym_x1,
  input  logic         data_done,
  input  logic [3:0]   data_hs,
  input  logic         read_valid,
  input  logic [1:0]   read_carrier,
  input  logic [8:0]   read_address,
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
  output logic [383:0] ram_wmask,
  input  logic [383:0] ram_rdata
);

  // four writes per carrier tick at most, drained on every cycle that the
  // combiner leaves free, so three entries are the peak and four are kept
  localparam int DEPTH = 4;

  logic [8:0]  sym_word;
  logic [3:0]  sym_base;
  logic [2:0]  finished;
  logic        done_wait;
  logic [1:0]  read_carrier_d1;
  logic [1:0]  read_carrier_d2;

  // Chip d of half-slot h sits at word (288h + d) mod 512, and 288h mod 512 is 32 times (9h mod 16)
  assign sym_base = sym_hs + {sym_hs[0], 3'd0};
  assign sym_word = {sym_d[8:5] + sym_base, sym_d[4:0]};

  for (genvar c = 0; c < 3; c++) begin : g_carrier
    logic [1:0]  entry_finger [DEPTH];
    logic [8:0]  entry_word [DEPTH];
    logic [15:0] entry_x0 [DEPTH];
    logic [15:0] entry_x1 [DEPTH];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [DEPTH-1:0] tail_select;
    logic [1:0]  pin_entry;
    logic [1:0]  head_next;
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic [2:0]  pending;
    logic        push;
    logic        pop;
    logic        reading;
    logic [8:0]  head_word;
    logic [1:0]  head_finger;
    logic [63:0] lane_mask;

    assign push = sym_valid & (sym_carrier == 2'(c));
    assign reading = read_valid & (read_carrier == 2'(c));
    assign pop = (count != 3'd0) & ~reading;
    assign count_next = count + 3'(push) - 3'(pop);
    assign head_next = head + 2'(pop);
    assign head_word = entry_word[pin_entry];
    assign head_finger = entry_finger[pin_entry];

    // queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        if (push) begin
          tail <= tail + 2'd1;
        end
        if (pop) begin
          head <= head + 2'd1;
        end
        count <= count_next;
        assert (!(push && !pop && count == 3'(DEPTH)));
      end
    end

    // one-hot copy of tail, the gate enables of the entries
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_select <= DEPTH'(1);
      end else if (push) begin
        tail_select <= {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
      end
    end

    // The write pins show the head entry while the queue holds one, and the entry written last while it
    // is empty, so that the macro inputs stay still between writes.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_entry <= 2'(DEPTH - 1);
      end else if (count_next != 3'd0) begin
        pin_entry <= head_next;
      end else begin
        pin_entry <= head_next - 2'd1;
      end
    end

    // queue entries, clocked only while tail points at them
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [1:0]  finger;
      logic [8:0]  word;
      logic [15:0] x0;
      logic [15:0] x1;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (tail_select[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (push && tail == 2'(e)) begin
          finger <= sym_finger;
          word <= sym_word;
          x0 <= sym_x0;
          x1 <= sym_x1;
        end
      end

      assign entry_finger[e] = finger;
      assign entry_word[e] = word;
      assign entry_x0[e] = x0;
      assign entry_x1[e] = x1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= '0;
      end else if (data_done) begin
        pending <= count_next;
      end else if (pop && pending != 3'd0) begin
        pending <= pending - 3'd1;
      end
    end

    // macro pins, reads take priority
    for (genvar f = 0; f < 4; f++) begin : g_lane
      assign lane_mask[16*f +: 16] = {16{head_finger == 2'(f)}};
    end

    for (genvar a = 0; a < 2; a++) begin : g_antenna
      assign ram_en[2*c+a] = reading | pop;
      assign ram_we[2*c+a] = pop;
      assign ram_addr[9*(2*c+a) +: 9] = reading ? read_address : head_word;
      assign ram_wmask[64*(2*c+a) +: 64] = lane_mask;
    end

    assign ram_wdata[64*(2*c) +: 64] = {4{entry_x0[pin_entry]}};
    assign ram_wdata[64*(2*c+1) +: 64] = {4{entry_x1[pin_entry]}};
    // each buffer write, for the combiner's overrun check
    assign write_valid[c] = pop;
    assign write_word[9*c +: 9] = head_word;
    assign write_waiting[c] = (count != 3'd0);
    assign finished[c] = (pending == 3'd0);
  end

  // burst 2 waits until the writes queued up to data_done are made
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_wait <= 1'b0;
      data_stored_hs <= '0;
    end else if (data_done) begin
      done_wait <= 1'b1;
      data_stored_hs <= data_hs;
    end else if (data_stored) begin
      done_wait <= 1'b0;
    end
  end

  assign data_stored = done_wait & (&finished);

  // read data of the carrier read two cycles ago
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_carrier_d1 <= '0;
      read_carrier_d2 <= '0;
    end else begin
      read_carrier_d1 <= read_carrier;
      read_carrier_d2 <= read_carrier_d1;
    end
  end

  always_comb begin
    case (read_carrier_d2)
      2'd1: read_data = ram_rdata[255:128];
      2'd2: read_data = ram_rdata[383:256];
      default: read_data = ram_rdata[127:0];
    endcase
  end

endmodule
