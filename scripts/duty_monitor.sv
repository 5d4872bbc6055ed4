// bound into the design by scripts/duty.py, which reads the line that each probe prints at the end of the run

module duty_unit_probe #(
  parameter string NAME = "",
  parameter int    TERMS = 1
) (
  input logic             clk,
  input logic             window,
  input logic [TERMS-1:0] terms
);

  longint unsigned cycles = 0;
  longint unsigned working = 0;
  longint unsigned term_cycles [TERMS];

  initial begin
    foreach (term_cycles[i]) term_cycles[i] = 0;
  end

  always @(posedge clk) begin
    if (window) begin
      cycles++;
      if (|terms) begin
        working++;
      end
      for (int i = 0; i < TERMS; i++) begin
        if (terms[i]) begin
          term_cycles[i]++;
        end
      end
    end
  end

  final begin
    $write("DUTY unit %s %0d %0d", NAME, cycles, working);
    for (int i = 0; i < TERMS; i++) begin
      $write(" %0d", term_cycles[i]);
    end
    $write("\n");
  end

endmodule

// one per clock_gate instance; enable is taken as the cell's latch sees it, just before the rising edge
module duty_gate_probe (
  input logic clk,
  input logic window,
  input logic enable,
  input logic gated_clk
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  longint unsigned pulses = 0;

  always @(posedge clk) begin
    if (window) begin
      cycles++;
      if (enable) begin
        enabled++;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (window) begin
      pulses++;
    end
  end

  final begin
    $display("DUTY gate %m %0d %0d %0d", cycles, enabled, pulses);
  end

endmodule

// one per SRAM pin group; a change is counted against the value at the previous rising edge
module duty_port_probe #(
  parameter string GROUP = "",
  parameter int    ADDRESS_BITS = 1,
  parameter int    DATA_BITS = 1
) (
  input logic                    clk,
  input logic                    window,
  input logic                    enable,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0]    data,
  input logic [DATA_BITS-1:0]    mask
);

  longint unsigned cycles = 0;
  longint unsigned active = 0;
  longint unsigned address_moves = 0;
  longint unsigned data_moves = 0;
  longint unsigned mask_moves = 0;
  longint unsigned any_moves = 0;
  logic [ADDRESS_BITS-1:0] last_address = '0;
  logic [DATA_BITS-1:0]    last_data = '0;
  logic [DATA_BITS-1:0]    last_mask = '0;
  bit                      seen = 1'b0;

  always @(posedge clk) begin
    if (window && seen) begin
      cycles++;
      if (enable) begin
        active++;
      end else begin
        if (address != last_address) begin
          address_moves++;
        end
        if (data != last_data) begin
          data_moves++;
        end
        if (mask != last_mask) begin
          mask_moves++;
        end
        if (address != last_address || data != last_data) begin
          any_moves++;
        end
      end
    end
    last_address = address;
    last_data = data;
    last_mask = mask;
    seen = 1'b1;
  end

  final begin
    $display("DUTY port %m %s %0d %0d %0d %0d %0d %0d", GROUP, cycles, active, address_moves, data_moves,
             mask_moves, any_moves);
  end

endmodule
