# kit views, read from the installed PDK at run time
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $kit/sg13g2_sram/lef/$master.lef
}

# corners: slow for setup, fast for hold
# the SRAMs are characterised at -55 C where the cells are at -40 C
set corners {slow fast}
set corner_cells(slow) sg13g2_stdcell_slow_1p08V_125C
set corner_cells(fast) sg13g2_stdcell_fast_1p32V_m40C
set corner_macros(slow) slow_1p08V_125C
set corner_macros(fast) fast_1p32V_m55C
foreach corner $corners {
    set libs($corner) [list $kit/sg13g2_stdcell/lib/$corner_cells($corner).lib]
    foreach master $macro_masters {
        lappend libs($corner) $kit/sg13g2_sram/lib/${master}_$corner_macros($corner).lib
    }
}

# cells the flow never picks
# the clock gates come only from the clock_gate wrapper, scan flops only from the scan stage; repair may size a
# scan flop up to sg13g2_sdfrbpq_2, since rel14's worst path began at a register that drove 88 fF, 0.73 ns
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_antennanp
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# flop and its scan twin
set plain_flop sg13g2_dfrbpq_1
set scan_flop sg13g2_sdfrbpq_1

# clock targets of the specification
set dclk_period 8.477

# ABC maps the logic against the part of the period that a register-to-register path has for its gates:
# the period less clock-to-output (0.46 ns), setup (0.34 ns), the setup uncertainty (0.25 ns) and about
# 0.75 ns for clock skew and wires. Until the ABC script carried the target, the mapping had none, and the
# weight solver's multiplier paths came out at 8.3 ns of gates, 1.1 ns over at global route.
set logic_budget [expr {$dclk_period - 1.8}]

# routing: signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip
set signal_layers Metal1-Metal5
set site CoreSite

# outline frozen at RTL freeze: core in um, with 21 sites and 3 rows to the die edge, die 2,711.04 x
# 1,818.18 um; the floorplan check holds it to the plan's 53% utilization and 3:2, long side east-west
set core_size {2690.88 1795.5}
set target_utilization 0.53
set aspect_ratio 1.5

# macro keep-outs
set halo_pin_edge 40.0
set halo_other 20.0

# build folder and threads come from make
set build $::env(BUILD)
set threads $::env(THREADS)

# the flow times the functional mode, with the test inputs left free
set sdc constraints/churr_demod_func.sdc

# clock tree: the kit's fanout limit of 8 binds the tree too, so leaf clusters of 8 at most
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# leaf buffer of each gated branch that the flow builds under its clock gate: a buf_4 drives a cluster of
# eight registers within 60 um well inside the slew target (runs/power-2.rst)
set cts_sink_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 400

# Steps after the tree: clock nets whose loads see more than the slew target at the slow corner are split
# into groups no wider than the span (um), and dclk subtrees with registers earlier than the window (ns) before
# the latest register are delayed by buffers of about the stage's delay, after the tree and again on the
# global routes. Sign-off holds clock pins to 150 ps at the typical corner and dclk's skew to 0.6 ns.
set clock_slew_target 0.2
set clock_group_span 100
set clock_group_buffer sg13g2_buf_8
set clock_balance_window 0.35
set clock_balance_buffer sg13g2_buf_16
set clock_balance_rounds 8
set clock_balance_stage 0.15

# lane capture branch: a buffer on the lane tree about two stages ahead of the lane's other registers, then
# buffers for the rising-edge registers and one inverter for the falling-edge ones
set lane_branch_root sg13g2_buf_8
set lane_branch_leaf sg13g2_buf_4
set lane_branch_inverter sg13g2_inv_4
set lane_branch_lead 0.2

# SRAM clock pins on branches of their own, this far ahead of their read data capture registers
set sram_clock_lead 0.1
set sram_clock_buffer sg13g2_buf_4
set sram_clock_stage 0.2

# Repair never picks the weakest buffer. On the routed database of signoff-4 the worst path began at a buf_1
# that repair had hung on 302 fF, a chain of 30 buf_1 rebuffer cells set the path before the ECO, and
# buf_1 cells drove 283 SRAM mask inputs.
set repair_dont_use {sg13g2_buf_1}

# SRAM inputs: each driven from a buffer beside its pin, whose short wire to the pin repair leaves alone, so
# that the pins' own slew limit (0.595 ns at the slow corner) holds whatever repair does upstream
set sram_input_buffer sg13g2_buf_4

# repair after the tree, at both corners; SRAM inputs need up to 1.05 ns of hold at the slow corner
set setup_margin 0.0
set hold_margin 0.08

# Slew and capacitance repair before routing keeps 10% in hand: the detailed router's wires run longer than
# global routing's, and on the routed database of 0b4153e's second ECO round 69 slew and 30 capacitance pins
# came out over that estimates had left under their limits.
set repair_slew_margin 10
set repair_cap_margin 10

# Global routing keeps signals on Metal2 to Metal5 and clock nets on Metal4 and Metal5, whose wires have a
# quarter of the resistance of Metal2's; the tree is built and timed with Metal4's wire model. On the
# tree of the first routed run, Metal4's wires moved the latest dclk register from 2.692 to 2.116 ns.
set signal_route_layers Metal2-Metal5
set clock_route_layers Metal4-Metal5
set clock_wire_layer Metal4

# Timing on global routes takes less capacitance than the kit's figures. Global route's grid counts short
# nets about twice as long as they are routed, and the kit's Metal2 and Metal3 figures sit about 20% above
# the extraction's; with these factors the 39 worst paths of flow4's global-routed database came within
# 0.16 ns (mean) of the extraction of its routed database, against 0.79 ns. The factors undercount a third of
# the nets of 100 um and more by over 10%, and some SRAM-driven ones by over 20%, so slew and capacitance
# repair on global routes keeps 25% in hand.
set grt_timing_scale {Metal2 0.65 Metal3 0.85 Metal4 0.95 Metal5 1.0}
set grt_design_margin 25

# global route: Metal2 and Metal3 carry the pin access and the SRAM buses, so the router sees less of them
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10

# detailed route: signals on Metal1 to Metal5
set route_bottom Metal1
set route_top Metal5

# fill: plain fill cells, since decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

