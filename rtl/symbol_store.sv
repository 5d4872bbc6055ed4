module symbol_store (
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
  output logic [127:0] read_data,
  output logic [23:0]  record_hs,
  output logic [59:0]  record_newest,
  output logic [5:0]   record_valid,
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

  logic [13:0] sym_chip;
  logic [3:0]  sym_base;
  logic [3:0]  half_seen;
  logic        half_step;
  logic [2:0]  finished;
  logic        done_wait;
  logic [1:0]  read_carrier_d1;
  logic [1:0]  read_carrier_d2;

  // Chip d of half-slot h sits at word (288h + d) mod 512, and 288h mod 512 is 32 times (9h mod 16). An
  // entry keeps the word, h and the top bit of d, from which the record logic gets d back.
  assign sym_base = sym_hs + {sym_hs[0], 3'd0};
  assign sym_chip = {sym_d[9], sym_hs, sym_d[8:5] + sym_base, sym_d[4:0]};

  // half-slot starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_seen <= '0;
    end else begin
      half_seen <= half_count;
    end
  end

  assign half_step = (half_count != half_seen);

  for (genvar c = 0; c < 3; c++) begin : g_carrier
    logic [1:0]  entry_finger [DEPTH];
    logic [13:0] entry_chip [DEPTH];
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
    logic [13:0] head_chip;
    logic [1:0]  head_finger;
    logic [3:0]  head_hs;
    logic [3:0]  head_base;
    logic [9:0]  head_d;
    logic [3:0]  current_hs;
    logic [9:0]  current_newest;
    logic [1:0]  current_age;
    logic        current_valid;
    logic [3:0]  previous_hs;
    logic [9:0]  previous_newest;
    logic [1:0]  previous_age;
    logic        previous_valid;
    logic        join_current;
    logic        join_previous;
    logic [63:0] lane_mask;

    assign push = sym_valid & (sym_carrier == 2'(c));
    assign reading = read_valid & (read_carrier == 2'(c));
    assign pop = (count != 3'd0) & ~reading;
    assign count_next = count + 3'(push) - 3'(pop);
    assign head_next = head + 2'(pop);
    assign head_chip = entry_chip[pin_entry];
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
      logic [13:0] chip;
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
          chip <= sym_chip;
          x0 <= sym_x0;
          x1 <= sym_x1;
        end
      end

      assign entry_finger[e] = finger;
      assign entry_chip[e] = chip;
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

    // Records of the two half-slots written last, each with its newest chip. A record takes only writes
    // of its own count, and only until three half-slot starts have passed without one, so that a
    // half-slot 16 later, which has the same count, starts a new record.
    assign head_hs = head_chip[12:9];
    assign head_base = head_hs + {head_hs[0], 3'd0};
    assign head_d = {head_chip[13], head_chip[8:5] - head_base, head_chip[4:0]};
    assign join_current = current_valid && current_hs == head_hs && current_age != 2'd3;
    assign join_previous = previous_valid && previous_hs == head_hs && previous_age != 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        current_hs <= '0;
        current_newest <= '0;
        current_age <= '0;
        current_valid <= 1'b0;
        previous_hs <= '0;
        previous_newest <= '0;
        previous_age <= '0;
        previous_valid <= 1'b0;
      end else begin
        if (half_step && current_age != 2'd3) begin
          current_age <= current_age + 2'd1;
        end
        if (half_step && previous_age != 2'd3) begin
          previous_age <= previous_age + 2'd1;
        end
        if (pop && join_current) begin
          current_age <= '0;
          if (head_d > current_newest) begin
            current_newest <= head_d;
          end
        end else if (pop && join_previous) begin
          previous_age <= '0;
          if (head_d > previous_newest) begin
            previous_newest <= head_d;
          end
        end else if (pop) begin
          current_hs <= head_hs;
          current_newest <= head_d;
          current_age <= '0;
          current_valid <= 1'b1;
          previous_hs <= current_hs;
          previous_newest <= current_newest;
          previous_age <= (half_step && current_age != 2'd3) ? current_age + 2'd1 : current_age;
          previous_valid <= current_valid;
        end
      end
    end

    // macro pins, reads take priority
    for (genvar f = 0; f < 4; f++) begin : g_lane
      assign lane_mask[16*f +: 16] = {16{head_finger == 2'(f)}};
    end

    for (genvar a = 0; a < 2; a++) begin : g_antenna
      assign ram_en[2*c+a] = reading | pop;
      assign ram_we[2*c+a] = pop;
      assign ram_addr[9*(2*c+a) +: 9] = reading ? read_address : head_chip[8:0];
      assign ram_wmask[64*(2*c+a) +: 64] = lane_mask;
    end

    assign ram_wdata[64*(2*c) +: 64] = {4{entry_x0[pin_entry]}};
    assign ram_wdata[64*(2*c+1) +: 64] = {4{entry_x1[pin_entry]}};
    assign record_hs[8*c +: 8] = {previous_hs, current_hs};
    assign record_newest[20*c +: 20] = {previous_newest, current_newest};
    assign record_valid[2*c +: 2] = {previous_valid, current_valid};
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
