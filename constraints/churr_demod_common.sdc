# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks dclk]
set_clock_uncertainty -setup 0.70 [get_clocks {rxclk0 rxclk1}]
set_clock_uncertainty -setup 0.80 [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The four clocks come from independent sources (baseband PLL, two RF transceivers, ring), so they are
# asynchronous and not exclusive ("Clock Groups & Relationships", Asynchronous Clocks; "What is the difference
# between asynchronous, logically_exclusive, and physically_exclusive clock groups?", Practical Example).
# A plain asynchronous group would remove every path between the clocks from analysis ("How do you tell
# PrimeTime that two clocks are asynchronous with set_clock_groups?", Technical Explanation), and the grouping
# carries the same risk as a false path ("What is the difference ...", Common Mistake). The groups therefore
# keep their paths with -allow_paths, and each crossing below gets a bound.
set_clock_groups -asynchronous -allow_paths -group dclk -group rxclk0 -group rxclk1 -group rclk

# Every crossing is a two-flop synchronizer, a Gray pointer, a FIFO word or a value held until a synchronized
# handshake, which the grouping does not make safe ("How do you tell PrimeTime ...", Follow-up Question & Model
# Response). Each bound keeps the launch-to-capture delay within one dclk period, so that a Gray pointer moves
# by one code and a held word settles before its qualifier arrives, whatever the clock arrivals.
# The clocks have no fixed phase, so hold across them has no meaning ("Clock Groups & Relationships",
# Asynchronous Clocks); each bound comes with a hold false path of the same pair.

# lane 0 write pointer, FIFO words and write-side reset into dclk
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks rxclk0] -to [get_clocks dclk]
# lane 0 into dclk: no hold across asynchronous clocks
set_false_path -hold -from [get_clocks rxclk0] -to [get_clocks dclk]
# lane 0 read pointer and read-side reset back into rxclk0
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks rxclk0]
# dclk into lane 0: no hold across asynchronous clocks
set_false_path -hold -from [get_clocks dclk] -to [get_clocks rxclk0]

# lane 1 write pointer, FIFO words and write-side reset into dclk
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks rxclk1] -to [get_clocks dclk]
# lane 1 into dclk: no hold across asynchronous clocks
set_false_path -hold -from [get_clocks rxclk1] -to [get_clocks dclk]
# lane 1 read pointer and read-side reset back into rxclk1
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks rxclk1]
# dclk into lane 1: no hold across asynchronous clocks
set_false_path -hold -from [get_clocks dclk] -to [get_clocks rxclk1]

# A lane or rclk reset reaches the dclk side as data, and that side's copy comes back to hold the lane write
# side or the rclk logic. The copy must arrive while the domain's own reset is still asserted, that is within
# one lane clock period (33.9 ns) or one rclk period (40 ns) less the three dclk periods of the synchronizer.
# The two legs of each round trip share what is left: 8.5 ns on a lane and 14.6 ns on the ring.
# lane 0 reset into the read side's synchronizer, half the lane budget
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_rx0_reset/u_sync/q*}] -to [get_cells {u_sample_store/g_lane[0].u_lane_reset/u_sync/stage*}]
# read side's copy back to the lane 0 write side, the other half
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_sample_store/g_lane[0].u_lane_reset/u_sync/q*}] -to [get_clocks rxclk0]
# lane 1 reset into the read side's synchronizer, half the lane budget
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_rx1_reset/u_sync/q*}] -to [get_cells {u_sample_store/g_lane[1].u_lane_reset/u_sync/stage*}]
# read side's copy back to the lane 1 write side, the other half
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_sample_store/g_lane[1].u_lane_reset/u_sync/q*}] -to [get_clocks rxclk1]
# rclk reset into the dclk side's synchronizer, half the ring budget
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_rclk_reset/u_sync/q*}] -to [get_cells {u_ring_if/u_rclk_reset/u_sync/stage*}]
# dclk side's copy back to the rclk logic, the other half
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_ring_if/u_rclk_reset/u_sync/q*}] -to [get_clocks rclk]

# A dclk reset reaches the rclk side of the configuration crossing as data, and that side's copy comes back to
# hold the dclk side. The copy's release must reach the dclk side before the rclk side's first request after
# it, an rclk period (40 ns) later, and the leg into the synchronizer must leave at most one rclk edge between
# the reset's arrival there and that of an acknowledge sent as the reset asserts, which the third acknowledge
# stage then covers. The reset also clears dclk_taken_n at once, which stops the dclk side's transfers; that
# must act before the core's release, at least two dclk periods after the assertion. Each leg takes the
# ring's 7.0 ns.
# dclk reset into the rclk side's synchronizer
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_dclk_reset/u_sync/q*}] -to [get_cells {u_ring_if/u_dclk_reset/stage*}]
# dclk reset into the register that catches it at once
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_dclk_reset/u_sync/q*}] -to [get_cells {u_ring_if/dclk_taken_n*}]
# rclk side's copy back to the dclk side of the crossing
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_ring_if/u_dclk_reset/q*}] -to [get_clocks dclk]
# caught reset back to the dclk side's request synchronizer and pulses
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_ring_if/dclk_taken_n*}] -to [get_clocks dclk]

# ring configuration request and held register values into dclk
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks dclk]
# ring into dclk: no hold across asynchronous clocks
set_false_path -hold -from [get_clocks rclk] -to [get_clocks dclk]
# acknowledge and held status back into rclk
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks rclk]
# dclk into the ring: no hold across asynchronous clocks
set_false_path -hold -from [get_clocks dclk] -to [get_clocks rclk]

# Each reset pin is asserted asynchronously and released through a synchronizer of its domain, so it has no
# clock of its own. Its delay to the synchronizer, and in test mode to every flop of the domain, is bounded
# by one dclk period instead; a hold check against an unrelated edge has no meaning.
set resets [get_ports {rst_dclk_n rst_rx0_n rst_rx1_n rst_rclk_n}]
# asynchronous reset inputs, bounded
set_max_delay 8.477 -ignore_clock_latency -from $resets
# asynchronous reset inputs: no hold
set_false_path -hold -from $resets

# port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
