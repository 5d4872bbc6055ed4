source flow/settings.tcl
source flow/load.tcl
source flow/repair.tcl
source flow/clocks.tcl

load_stage $build/5_place.odb
read_constraints
set_dont_use $dont_use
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

# tree for every clock, without dummy loads, which would count against the fanout limit
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -dont_use_dummy_load -obstruction_aware -repair_clock_nets
report_cts

# The tree builder hangs up to 32 cluster buffers on the root of a small tree (the lanes, the gated
# branches), over the fanout limit; such loads are split by location into groups under buffers of their own.
proc bisect {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$wide ? $x : $y}] $iterm]
    }
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}
set split_master [[ord::get_db] findMaster $cts_root_buffer]
set split_count 0
set split 1
while {$split} {
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads] <= $cts_cluster_size} {
            continue
        }
        foreach group [bisect $loads $cts_cluster_size] {
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set buffer [odb::dbInst_create $block $split_master clkbuf_split_$split_count]
            set output [odb::dbNet_create $block clknet_split_$split_count]
            $output setSigType CLOCK
            incr split_count
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
            $buffer setPlacementStatus PLACED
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

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}
proc late_arrival {iterm} {
    return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

# Settings of the steps after the tree, kept here since no other stage reads them: clock nets whose loads see
# more than the slew target at the slow corner are split into groups of at most the span (um), and dclk
# subtrees with registers earlier than the window (ns) before the latest register are delayed by buffers of
# about the stage's delay; sign-off holds clock pins to 150 ps at the typical corner, and dclk's skew is held
# to 0.6 ns
set clock_slew_target 0.2
set clock_group_span 100
set clock_group_buffer sg13g2_buf_8
set clock_balance_window 0.35
set clock_balance_buffer sg13g2_buf_16
set clock_balance_rounds 8
set clock_balance_stage 0.15

# The tree builder leaves some clock nets spanning hundreds of micrometres, with registers hung directly on
# branch nets (clknet_7_91 of the first calibrated tree: a buf_16 at x 2,488 um driving five leaf buffers and
# a register 1,100 um of wire away, 0.77 ns of slew at the slow corner). Each such net's loads are split by
# location into groups no wider than the span, each under a buffer of its own at its centre.
proc span_groups {loads span} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || $dx + $dy <= $span} {
        return [list $loads]
    }
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$dx >= $dy ? $x : $y}] $iterm]
    }
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [span_groups [lrange $sorted 0 [expr {$half - 1}]] $span] [span_groups [lrange $sorted $half end] $span]]
}
proc clock_buffer {name master net loads x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
set span_dbu [expr {round($clock_group_span * [$block getDbUnitsPerMicron])}]
set slew_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq ""} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set worst 0.0
    foreach iterm $loads {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
    }
    if {$worst <= $clock_slew_target} {
        continue
    }
    set groups [span_groups $loads $span_dbu]
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        clock_buffer clkbuf_slew_$slew_count $clock_group_buffer $net $group \
            [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
        incr slew_count
    }
    utl::report [format "%s: slew %.3f ns, %d loads in %d groups" [$net getName] $worst [llength $loads] [llength $groups]]
}
utl::report "$slew_count buffers on clock nets wider than their slew allows"
estimate_parasitics -placement

# Subtrees of dclk with registers earlier than the window before the tree's latest register are delayed, a
# buffer at a time at their driver, wherever the subtree's own latest register stays within the target after
# one more stage; a buffer goes on the highest such net, so that a branch takes one buffer for all its leaves.
# The target is the first round's latest register, so that no delayed subtree pulls the others after it. The
# buffer is as strong as the tree's own, since a weak one at the root of a branch delays and slows the whole
# branch (with buf_4 and a moving target the latest register went from 2.286 to 2.993 ns in eight rounds).
set dclk_flops [lmap entry [dict get [flops_by_clock $block] dclk] {lindex $entry 0}]
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}
set balance_count 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set latest_of {}
    set earliest_of {}
    set parent_of {}
    set latest 0.0
    foreach flop $dclk_flops {
        set clock_pin [$flop findITerm CLK]
        set arrival [late_arrival $clock_pin]
        set latest [expr {max($latest, $arrival)}]
        set net [$clock_pin getNet]
        while {$net ne "NULL"} {
            set name [$net getName]
            set seen [dict exists $latest_of $name]
            if {$seen && [dict get $latest_of $name] >= $arrival && [dict get $earliest_of $name] <= $arrival} {
                break
            }
            if {!$seen} {
                dict set latest_of $name $arrival
                dict set earliest_of $name $arrival
            } else {
                dict set latest_of $name [expr {max([dict get $latest_of $name], $arrival)}]
                dict set earliest_of $name [expr {min([dict get $earliest_of $name], $arrival)}]
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                break
            }
            set input [clock_input [$driver getInst]]
            if {$input eq ""} {
                break
            }
            dict set parent_of $name [[$input getNet] getName]
            set net [$input getNet]
        }
    }
    if {$round == 1} {
        set target $latest
    }
    set bound [expr {$target - $clock_balance_window}]
    set candidates {}
    dict for {name arrival} $latest_of {
        if {[dict get $earliest_of $name] < $bound && $arrival + $clock_balance_stage <= $target && [dict exists $parent_of $name]} {
            dict set candidates $name 1
        }
    }
    set added 0
    foreach name [dict keys $candidates] {
        set parent [dict get $parent_of $name]
        if {[dict exists $candidates $parent]} {
            continue
        }
        set net [$block findNet $name]
        set driver [driver_of $net]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        lassign [[$driver getInst] getLocation] x y
        clock_buffer clkbuf_balance_$balance_count $clock_balance_buffer $net $loads $x $y
        incr balance_count
        incr added
    }
    utl::report [format "balance round %d: latest register %.3f ns (target %.3f ns), %d subtrees with registers before %.3f ns delayed" $round $latest $target $added $bound]
    if {!$added} {
        break
    }
}
global_connect
join_lane_groups
detailed_placement
estimate_parasitics -placement

# Each SRAM gets a branch of its own from a net above its capture registers that no clock gate drives and
# that has room under the fanout limit, the latest one ahead of them by more than the lead. Buffers are then
# added to the branch, one at a time, while the SRAM clock stays that lead ahead of the earliest register.
proc load_count {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]
}
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
set branches {}
dict for {macro pins} $sram_clocks {
    set captures {}
    foreach iterm [$macro getITerms] {
        if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        # through the buffers that repair put on the read data
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach pin [$net getITerms] {
                set load [$pin getInst]
                if {[$pin isOutputSignal]} {
                    continue
                } elseif {[[$load getMaster] isSequential]} {
                    lappend captures $load
                } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm X] getNet]
                }
            }
        }
    }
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
        if {$arrival <= $earliest - $sram_clock_lead - $sram_clock_stage && [load_count $net] < $cts_cluster_size} {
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
    dict set branches $macro [list $buffer $earliest]
    utl::report [format "%s: branch from %s at %.3f ns, capture registers from %.3f ns" [$macro getName] [$chosen getName] $best $earliest]
}

# one buffer more on each branch that is still a buffer delay or more ahead of its target
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set added 0
    dict for {macro branch} $branches {
        lassign $branch last earliest
        set pins [dict get $sram_clocks $macro]
        set arrival [late_arrival [lindex $pins 0]]
        set stage [expr {[late_arrival [$last findITerm X]] - [late_arrival [$last findITerm A]]}]
        if {$arrival + $stage > $earliest - $sram_clock_lead} {
            continue
        }
        set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_[$macro getId]_$round]
        set output [odb::dbNet_create $block [$buffer getName]_clk]
        $output setSigType CLOCK
        set input [[$last findITerm X] getNet]
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        lassign [$last getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set branches $macro [list $buffer $earliest]
        incr added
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
