# the placed design held to the floorplan and scan plan, with the flow's own settings as the targets
source flow/settings.tcl
source flow/clocks.tcl
if {[info exists ::env(CHECK_SETTING)]} {
    set [lindex $::env(CHECK_SETTING) 0] [lindex $::env(CHECK_SETTING) 1]
}
set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
    puts "FLOORPLAN FAIL: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc expect {condition what} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok: $what"
    } else {
        puts "FAIL: $what"
        incr failures
    }
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# outline
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
expect {abs($width / $height - $aspect_ratio) < 0.01 && $width > $height} \
    [format "outline %.1f x %.1f um, 3:2 with the long side east-west" $width $height]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
expect {abs($utilization - $target_utilization) <= 0.03} \
    [format "utilization %.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# macros by the floorplan table
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
}
expect {[dict size $macros] == 8} "[dict size $macros] macros"
proc macro {wrapper} {
    global macros
    if {![dict exists $macros $wrapper/u_ram]} {
        puts "FLOORPLAN FAIL: no macro $wrapper/u_ram"
        exit 1
    }
    return [dict get $macros $wrapper/u_ram]
}
proc edges {wrapper} {
    set box [[macro $wrapper] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_llx core_lly core_urx core_ury
set centre_x [expr {($core_llx + $core_urx) / 2}]

foreach {wrapper orientation} {u_sym_c0a0 R0 u_sym_c1a0 R0 u_sym_c0a1 MX u_sym_c1a1 MX
        u_smp0 R0 u_smp1 MX u_sym_c2a0 R0 u_sym_c2a1 MX} {
    set inst [macro $wrapper]
    lassign [edges $wrapper] llx lly urx ury
    expect {[$inst getOrient] eq $orientation} "$wrapper is $orientation, pins facing [expr {$orientation eq "R0" ? "south" : "north"}]"
    expect {$llx >= $core_llx && $lly >= $core_lly && $urx <= $core_urx && $ury <= $core_ury} "$wrapper inside the core"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "$wrapper fixed"
    expect {[$inst getLocation] eq [list [expr {[lindex [$inst getLocation] 0] / 5 * 5}] [expr {[lindex [$inst getLocation] 1] / 5 * 5}]]} \
        "$wrapper on the manufacturing grid"
}

# north and south rows: two symbol buffers each along the edge, east part, partners above each other
lassign [edges u_sym_c0a0] west_llx west_lly west_urx west_ury
lassign [edges u_sym_c1a0] east_llx east_lly east_urx east_ury
expect {$core_ury - max($west_ury, $east_ury) < 3.78 && abs($west_ury - $east_ury) < 1e-3} "north row on the north edge"
expect {$east_llx - $west_urx >= 100} [format "north gap %.1f um" [expr {$east_llx - $west_urx}]]
expect {$core_urx - $east_urx < 0.48 && $west_llx > $core_llx + 100} "north row in the east part"
foreach {north south} {u_sym_c0a0 u_sym_c0a1 u_sym_c1a0 u_sym_c1a1} {
    lassign [edges $north] nllx
    lassign [edges $south] sllx slly
    expect {$nllx == $sllx && $slly == $core_lly} "$south on the south edge below $north"
}

# facing pairs in the middle band
foreach {high low side} {u_smp0 u_smp1 west u_sym_c2a0 u_sym_c2a1 east} {
    lassign [edges $high] hllx hlly hurx hury
    lassign [edges $low] lllx llly lurx lury
    expect {$hllx == $lllx && $hlly - $lury >= 100} [format "%s over %s, channel %.1f um" $high $low [expr {$hlly - $lury}]]
    set pair_centre [expr {($hllx + $hurx) / 2}]
    expect {$side eq "west" ? $pair_centre < $centre_x : $pair_centre > $centre_x} "$high and $low $side of centre"
}
lassign [edges u_sym_c2a0] c2llx c2lly c2urx
expect {$core_urx - $c2urx >= 100} [format "carrier 2 pair %.1f um clear of the east edge" [expr {$core_urx - $c2urx}]]

# keep-outs: no cell within 40 um of a pin edge or 20 um of another macro edge
set boxes {}
dict for {name inst} $macros {
    lassign [edges [lindex [split $name /] 0]] llx lly urx ury
    set llx [expr {$llx - $halo_other}]
    set urx [expr {$urx + $halo_other}]
    if {[$inst getOrient] eq "R0"} {
        set lly [expr {$lly - $halo_pin_edge}]
        set ury [expr {$ury + $halo_other}]
    } else {
        set lly [expr {$lly - $halo_other}]
        set ury [expr {$ury + $halo_pin_edge}]
    }
    lappend boxes [list $name $llx $lly $urx $ury]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $boxes {
        lassign $keepout name llx lly urx ury
        if {[um [$box xMax]] > $llx + 1e-3 && [um [$box xMin]] < $urx - 1e-3 && [um [$box yMax]] > $lly + 1e-3 && [um [$box yMin]] < $ury - 1e-3} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] in the keep-out of $name"
            }
        }
    }
}
expect {$intruders == 0} "$intruders cells in macro keep-outs"

# pins by edge
set die [$block getDieArea]
proc side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    }
    return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        rx* - rst_rx* {set expected west}
        out_* {set expected east}
        scan_* - test_mode {set expected south}
        default {set expected north}
    }
    if {[side $bterm] ne $expected} {
        lappend wrong "$name [side $bterm]"
    }
}
expect {![llength $wrong]} "pins on their edges[expr {[llength $wrong] ? ": wrong [join $wrong {, }]" : ""}]"
proc pin_span {lane} {
    set low 1e12
    set high -1e12
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match rx${lane}_* [$bterm getName]] || [$bterm getName] in [list rxclk$lane rst_rx${lane}_n]} {
            set box [$bterm getBBox]
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
    }
    return [list $low $high]
}
lassign [pin_span 0] lane0_low
lassign [pin_span 1] lane1_low lane1_high
expect {$lane0_low > $lane1_high} "lane 0 pins above lane 1 pins"
set dclk_box [[$block findBTerm dclk] getBBox]
expect {[um [$dclk_box xMin]] >= $west_urx && [um [$dclk_box xMax]] <= $east_llx} "dclk pin in the north gap"

# routing and supply layers
set tech [[ord::get_db] getTech]
set top_signal [lindex [split $signal_layers -] 1]
expect {$top_signal eq "Metal5"} "signals routed on $signal_layers"
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0} {
    expect {[[$tech findRoutingLayer $max_layer] getName] eq "Metal5"} "block routing layers end at Metal5"
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                expect {[[$box getTechLayer] getName] eq "TopMetal1"} "[$bterm getName] pin on TopMetal1"
                break
            }
            break
        }
    }
}
expect {[lsort [dict keys $supply_layers]] eq {Metal1 Metal5 TopMetal1}} "grid on [lsort [dict keys $supply_layers]], TopMetal2 unused"

# scan chains: one clock each, the dclk chains first, then rxclk0, rxclk1 and rclk
set domains [flops_by_clock $block]
set domain_of {}
set edge_of {}
dict for {clock entries} $domains {
    foreach entry $entries {
        dict set domain_of [[lindex $entry 0] getName] $clock
        dict set edge_of [[lindex $entry 0] getName] [lindex $entry 1]
    }
}
set width 0
while {[$block findBTerm "scan_in\[$width\]"] ne "NULL"} {
    incr width
}
set expected_clocks [concat [lrepeat [expr {$width - 3}] dclk] rxclk0 rxclk1 rclk]
set chained 0
for {set chain 0} {$chain < $width} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    # the next scan input, through any buffers that repair put on the way
    while {$net ne $end} {
        set next ""
        set frontier [list $net]
        while {[llength $frontier] && $next eq ""} {
            set current [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {$current eq $end} {
                set next end
                break
            }
            foreach pin [$current getITerms] {
                set inst [$pin getInst]
                if {[[$pin getMTerm] getName] eq "SCD"} {
                    set next $inst
                    break
                }
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
                    lappend frontier [[$inst findITerm X] getNet]
                }
            }
        }
        if {$next eq "end"} {
            set net $end
            break
        }
        if {$next eq "" || [llength $flops] > 100000} {
            break
        }
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    set clocks [lsort -unique [lmap inst $flops {dict get $domain_of [$inst getName]}]]
    expect {$net eq $end && [llength $flops]} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through [llength $flops] flops"
    expect {$clocks eq [list [lindex $expected_clocks $chain]]} "chain $chain on $clocks"
    set edges [lmap inst $flops {dict get $edge_of [$inst getName]}]
    expect {[lsort -integer -decreasing $edges] eq $edges} "chain $chain with its falling-edge flops first"
    if {[llength $flops]} {
        expect {![first_stage [lindex $flops end] $domain_of]} "chain $chain ends on [[lindex $flops end] getName], no synchronizer first stage"
    }
    # The scan ports are fixed by the hand-off abstract, so the 65 enable registers of the clock gates
    # lengthened the seven dclk chains from 1,199 to about 1,208 flops, 48 us of shift at 25 MHz.
    if {[lindex $expected_clocks $chain] eq "dclk"} {
        expect {[llength $flops] <= 1250} "dclk chain $chain of [llength $flops] flops, at most 1,250"
    }
    incr chained [llength $flops]
}
expect {$chained == [dict size $domain_of]} "$chained of [dict size $domain_of] flops on chains"

if {$failures} {
    puts "FLOORPLAN FAIL: $failures failed"
    exit 1
}
puts "FLOORPLAN PASS"
