source flow/settings.tcl
source flow/load.tcl
source flow/repair.tcl
source flow/clocks.tcl
source flow/gates.tcl

load_stage $build/5_place.odb
read_constraints
set_dont_use [concat $dont_use $repair_dont_use]
set block [ord::get_db_block]
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers

# The SRAM clock pins are taken off dclk while the tree is built and hung on it afterwards, ahead of their
# read data capture registers; the tree builder would otherwise balance them with the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend sram_clocks $inst $iterm
            $iterm disconnect
        }
    }
}

# The lane capture registers come off their clocks as well. Once the tree is built, each lane gets a branch
# of its own: a buffer on the lane tree, the rising-edge registers under buffers and the falling-edge ones
# under one sized inverter, so that both edges pass two matched stages. Cloned inverters, one a register,
# left lane 0 with 0.586 ns of skew and 431 ps of clock slew.
proc lane_captures {block lane} {
    set port_net [[$block findBTerm rxclk$lane] getNet]
    set rising {}
    set inverter ""
    foreach bterm [$block getBTerms] {
        if {![string match "rx${lane}_data*" [$bterm getName]] && [$bterm getName] ne "rx${lane}_frame"} {
            continue
        }
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach pin [load_pins $net] {
                set load [$pin getInst]
                if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm X] getNet]
                    continue
                }
                if {![[$load getMaster] isSequential]} {
                    continue
                }
                set clock_pin [$load findITerm CLK]
                if {[$clock_pin getNet] eq $port_net} {
                    lappend rising $clock_pin
                    continue
                }
                set driver [[driver_of [$clock_pin getNet]] getInst]
                if {![string match sg13g2_inv_* [[$driver getMaster] getName]] || [[$driver findITerm A] getNet] ne $port_net} {
                    utl::error FLW 63 "capture register [$load getName] of lane $lane is clocked neither by rxclk$lane nor by its inverse"
                }
                set inverter $driver
            }
        }
    }
    if {[llength $rising] != 9 || $inverter eq ""} {
        utl::error FLW 64 "lane $lane: [llength $rising] rising capture registers and inverter '$inverter', expected 9 and one"
    }
    return [list $port_net $rising $inverter]
}
set lanes {}
foreach lane {0 1} {
    lassign [lane_captures $block $lane] port_net rising inverter
    foreach iterm $rising {
        $iterm disconnect
    }
    [$inverter findITerm A] disconnect
    dict set lanes $lane [list $port_net $rising $inverter]
}

# tree for every clock, without dummy loads, which would count against the fanout limit
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -dont_use_dummy_load -obstruction_aware -repair_clock_nets
report_cts

# gated branches of the tree builder replaced by clusters under the gate
set gate_span [expr {round($cts_cluster_diameter * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lassign [rebuild_gated_tree $inst $cts_cluster_size $gate_span $cts_sink_buffer $gate_branch_buffer $cts_root_buffer] removed registers levels
        utl::report "[$inst getName]: $registers registers, $levels levels in place of $removed buffers"
    }
}
global_connect

# The tree builder hangs up to 32 cluster buffers on the root of a small tree (the lanes, the gated
# branches), over the fanout limit; such loads are split by location into groups under buffers of their own.
set split_count 0
set split 1
while {$split} {
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads [load_pins $net]
        if {[llength $loads] <= $cts_cluster_size} {
            continue
        }
        foreach group [split_loads $loads $cts_cluster_size 1e15] {
            clock_buffer clkbuf_split_$split_count $cts_root_buffer $net $group {*}[centroid $group]
            incr split_count
        }
        utl::report "[$net getName]: [llength $loads] loads split under buffers"
        set split 1
    }
}
global_connect
join_lane_groups
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# lane capture branches, hung on the lane tree where it is about two stages ahead of the lane's other registers
foreach lane [dict keys $lanes] {
    lassign [dict get $lanes $lane] port_net rising inverter
    set arrivals {}
    set options {}
    set nets [list $port_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads [load_pins $net]
        set driver [driver_of $net]
        if {[llength $loads] < $cts_cluster_size} {
            lappend options [list $net [expr {$driver eq "" ? 0.0 : [late_arrival $driver]}]]
        }
        foreach pin $loads {
            set master [[$pin getInst] getMaster]
            if {[$master isSequential]} {
                lappend arrivals [late_arrival $pin]
            } elseif {[string match sg13g2_buf_* [$master getName]]} {
                lappend nets [[[$pin getInst] findITerm X] getNet]
            }
        }
    }
    set arrivals [lsort -real $arrivals]
    set target [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $lane_branch_lead}]
    set options [lsort -real -index 1 [lmap option $options {list [lindex $option 0] [expr {abs([lindex $option 1] - $target)}]}]]
    set parent [lindex $options 0 0]
    set falling [load_pins [[$inverter findITerm Y] getNet]]
    set root [clock_buffer clkbuf_lane$lane $lane_branch_root $parent {} {*}[centroid [concat $rising $falling]]]
    set root_net [[$root findITerm X] getNet]
    set index 0
    foreach group [split_loads $rising [expr {([llength $rising] + 1) / 2}] 1e15] {
        clock_buffer clkbuf_lane${lane}_rise_$index $lane_branch_leaf $root_net $group {*}[centroid $group]
        incr index
    }
    $inverter swapMaster [[ord::get_db] findMaster $lane_branch_inverter]
    [$inverter findITerm A] connect $root_net
    $inverter setLocation {*}[centroid $falling]
    $inverter setPlacementStatus PLACED
    utl::report [format "lane %d: capture branch on %s, the lane's other registers from %.3f to %.3f ns" \
        $lane [$parent getName] [lindex $arrivals 0] [lindex $arrivals end]]
}
global_connect
join_lane_groups
detailed_placement
estimate_parasitics -placement

# The tree builder leaves some clock nets spanning hundreds of micrometres, with registers hung directly on
# branch nets (clknet_7_91 of the first calibrated tree: a buf_16 at x 2,488 um driving five leaf buffers and
# a register 1,100 um of wire away, 0.77 ns of slew at the slow corner). Each such net's loads are split by
# location into groups no wider than the span, each under a buffer of its own at its centre.
set span_dbu [expr {round($clock_group_span * [$block getDbUnitsPerMicron])}]
set slew_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq ""} {
        continue
    }
    set loads [load_pins $net]
    set worst 0.0
    foreach iterm $loads {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
    }
    if {$worst <= $clock_slew_target} {
        continue
    }
    set groups [split_loads $loads 1000000 $span_dbu]
    foreach group $groups {
        clock_buffer clkbuf_slew_$slew_count $clock_group_buffer $net $group {*}[centroid $group]
        incr slew_count
    }
    utl::report [format "%s: slew %.3f ns, %d loads in %d groups" [$net getName] $worst [llength $loads] [llength $groups]]
}
utl::report "$slew_count buffers on clock nets wider than their slew allows"
estimate_parasitics -placement

# gates up the tree, ahead of the free registers by their branch's delay
raise_gates dclk $cts_cluster_size $gate_reach
estimate_parasitics -placement

# dclk subtrees whose registers come early are delayed towards the latest register
set dclk_flops [lmap entry [dict get [flops_by_clock $block] dclk] {lindex $entry 0}]
balance_subtrees $dclk_flops $clock_balance_window $clock_balance_rounds $clock_balance_stage $clock_balance_buffer \
    clkbuf_balance {estimate_parasitics -placement}
global_connect
join_lane_groups
detailed_placement
estimate_parasitics -placement

# Each SRAM gets a branch of its own from a net above its capture registers that no clock gate drives and
# that has room under the fanout limit, the latest one ahead of them by more than the lead. Buffers are then
# added to the branch, one at a time, while the SRAM clock stays that lead ahead of the earliest register.
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
dict for {macro pins} $sram_clocks {
    set captures [read_captures $macro]
    if {![llength $captures]} {
        utl::error FLW 60 "no read data capture registers of [$macro getName]"
    }
    set earliest 1e9
    foreach flop $captures {
        set earliest [expr {min($earliest, [late_arrival [$flop findITerm CLK]])}]
    }

    # nets from each capture register's leaf up to the port, with the arrival at their driver
    set candidates {}
    foreach flop $captures {
        set steps {}
        set net [[$flop findITerm CLK] getNet]
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                lappend steps [list $net 0.0 0]
                break
            }
            set gate [string match *lgcp* [[[$driver getInst] getMaster] getName]]
            lappend steps [list $net [late_arrival $driver] $gate]
            set net [[[$driver getInst] findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
        }
        set gates [lsearch -index 2 -all $steps 1]
        set free [expr {[llength $gates] ? [lindex $gates end] + 1 : 0}]
        foreach step [lrange $steps $free end] {
            dict set candidates [lindex $step 0] [lindex $step 1]
        }
    }
    # nets with room under the fanout limit, the latest first
    set options {}
    dict for {net arrival} $candidates {
        if {$arrival <= $earliest - $sram_clock_lead - $sram_clock_stage && [llength [load_pins $net]] < $cts_cluster_size} {
            lappend options [list $net $arrival]
        }
    }
    set options [lsort -real -decreasing -index 1 $options]
    if {![llength $options]} {
        utl::error FLW 61 "no net with room ahead of the capture registers of [$macro getName]"
    }
    lassign [lindex $options 0] chosen best
    set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_[$macro getId]_0]
    set output [odb::dbNet_create $block [$buffer getName]_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm X] connect $output
    lassign [[lindex $pins 0] getAvgXY] found x y
    $buffer setLocation $x [expr {$y + ([$macro getOrient] eq "R0" ? -45000 : 45000)}]
    $buffer setPlacementStatus PLACED
    foreach iterm $pins {
        $iterm connect $output
    }
    # the branch moves up the tree while its first buffer leaves the SRAM clock short of its lead
    estimate_parasitics -placement
    set option 0
    while {[late_arrival [lindex $pins 0]] > $earliest - $sram_clock_lead} {
        incr option
        if {$option >= [llength $options]} {
            utl::error FLW 62 "no net early enough ahead of the capture registers of [$macro getName]"
        }
        lassign [lindex $options $option] chosen best
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $chosen
        estimate_parasitics -placement
    }
    utl::report [format "%s: branch from %s at %.3f ns, capture registers from %.3f ns" [$macro getName] [$chosen getName] $best $earliest]
}

# one buffer more on each branch that is still a buffer delay or more ahead of its target
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach macro [dict keys $sram_clocks] {
        incr added [lead_macro_clock $macro $sram_clock_lead $sram_clock_buffer clkbuf_sram_[$macro getId]_$round]
    }
    if {!$added} {
        break
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
dict for {macro pins} $sram_clocks {
    foreach iterm $pins {
        utl::report [format "%s: %.3f ns" [$iterm getName /] [late_arrival $iterm]]
    }
}
report_clock_skew
timing_summary "after the tree"

# repair at both corners: setup first, then hold with a margin, never at the cost of setup
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -hold -hold_margin $hold_margin
timing_summary "after repair"

# legal rows, the lane fences keeping their clock and repair buffers
join_lane_groups
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew
timing_summary "placed tree"
check_constraints

write_db $build/6_cts.odb
