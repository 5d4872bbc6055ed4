# churr-demod: the specification's limits, IHP SG13G2, flat top level
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 placed cells

# setup at the slow corner with maximum RC, hold also at the fast corner with minimum RC
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1, TopMetal2 left to the chip

[timing]
max_delay_ns = 8.477           # every crossing and asynchronous input within one dclk period

# uncertainty in both modes
[[timing.clock]]
name = "dclk"
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["rxclk0", "rxclk1"]
uncertainty_ns = [0.05, 0.7]

[[timing.clock]]
name = "rclk"
uncertainty_ns = [0.05, 0.8]

# functional periods
[[timing.clock]]
name = "dclk"
modes = ["func"]
period_ns = 8.477              # 117.9648 MHz, 96 times the chip rate

[[timing.clock]]
name = ["rxclk0", "rxclk1"]
modes = ["func"]
period_ns = 33.908             # 29.4912 MHz, DDR

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 40.0

# scan shift at 25 MHz on all four clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

# drivers and loads in both modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30

# lanes: every bit valid from 5.0 ns before to 5.0 ns after each edge at the pins
[[timing.port]]
name = ["rx0_*", "rx1_*"]
modes = ["func"]
input_ns = [5.0, 11.954]
both_edges = true
against = "pin"

# output stream to the decoder
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.4]

# slot strobe
[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 3.8]

# register ring on rclk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# scan ports against their chain's clock, and every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# throughput: a three-carrier half-slot of 2,400 data chips in under 5,000 cycles
[[goal]]
figure = "bench_combine_cycles"
max = 4999

# weight solve: all twelve finger weight pairs within 96 dclk cycles of the last pilot chip
[[goal]]
figure = "bench_solve_cycles"
max = 96

# outline at RTL freeze: 53% utilization of the synthesized cells with room for the tree and repair, and the
# eight macros, at 3:2 with the long side east-west (die 2,711.0 x 1,818.2 um)
[[goal]]
figure = "die_area_um2"
max = 4930000
