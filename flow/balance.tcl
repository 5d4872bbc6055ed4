source flow/settings.tcl
source flow/load.tcl
source flow/repair.tcl
source flow/clocks.tcl

# A session of its own, since timing repair after these steps stops on their incremental routes (EST-0104,
# inconsistent parasitics state), even once the design is routed again from scratch.
load_stage $build/6_cts.odb
set ::clock_tree_built 1
read_constraints
file mkdir $build/reports
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
wire_model $grt_timing_scale
estimate_parasitics -global_routing
timing_summary "global route"

# The tree is balanced again on the global routes, which on signoff-4's database left dclk's registers
# 0.79 ns apart where placement's estimate had them within 0.4, and the SRAM clocks are brought back to
# their lead.
set block [ord::get_db_block]
set dclk_flops [lmap entry [dict get [flops_by_clock $block] dclk] {lindex $entry 0}]
set refresh {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
global_route -start_incremental
balance_subtrees $dclk_flops $clock_balance_window $clock_balance_rounds $clock_balance_stage $clock_balance_buffer \
    clkbuf_route_balance $refresh
uplevel #0 $refresh
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
for {set round 1} {$round <= 4} {incr round} {
    set added 0
    foreach macro $macros {
        incr added [lead_macro_clock $macro $sram_clock_lead $sram_clock_buffer clkbuf_route_sram_[$macro getId]_$round]
    }
    if {!$added} {
        break
    }
    uplevel #0 $refresh
}
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach macro $macros {
    foreach iterm [macro_clock_pins $macro] {
        utl::report [format "%s: %.3f ns" [$iterm getName /] [late_arrival $iterm]]
    }
}
timing_summary "global route, tree balanced"
write_db $build/6_balance.odb
