source flow/settings.tcl
source flow/load.tcl
source flow/clocks.tcl

load_stage $build/4_pdn.odb
read_constraints
set_dont_use [concat $dont_use $repair_dont_use]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routing layers; Metal2 and Metal3 carry the pin access and the SRAM buses, so the router sees less of them
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# a buffer at every switching port
buffer_ports -inputs -outputs

# global placement, at a density a little above the cells' share of the free rows
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {min(0.8, max(0.6, $cell_area / $row_area + 0.15))}]
utl::report [format "cells fill %.1f%% of the rows, placement density %.2f" [expr {100 * $cell_area / $row_area}] $density]

# Each lane bit's input buffer and capture registers go in the row of its pin at the core's west edge, so
# that the nine bits' data paths match; on signoff-4's database, where the placer put them, one bit of lane 0
# took 0.71 ns from its pin against 0.26 for the others. These cells and the SRAM read data registers below
# are placed ahead of the placer, which then places their logic around them.
set placed_by_script {}
proc place_in_row {insts x y} {
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::placed_by_script $inst
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach bterm [$block getBTerms] {
    if {![regexp {^rx[01]_(data\[[0-9]+\]|frame)$} [$bterm getName]]} {
        continue
    }
    set cells {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isOutputSignal] || [lsearch -exact $cells $inst] >= 0} {
                continue
            }
            set master [$inst getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend cells $inst
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[$master isSequential]} {
                lappend cells $inst
            }
        }
    }
    set box [$bterm getBBox]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height}]
    place_in_row $cells [$core xMin] [expr {[$core yMin] + $row * $row_height}]
}

# Each SRAM read data register goes beside its pin, just outside the keep-out. Read data nets that ran to
# registers placed by their logic loaded the pins with up to 70.75 fF against the macros' 64.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set below [expr {[$inst getOrient] eq "R0"}]
    set edge [expr {$below ? [$box yMin] - round($halo_pin_edge * $dbu) - $row_height : [$box yMax] + round($halo_pin_edge * $dbu)}]
    set index 0
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads [lmap pin [[$iterm getNet] getITerms] {expr {[$pin isOutputSignal] ? [continue] : [$pin getInst]}}]
        if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isSequential]} {
            continue
        }
        lassign [$iterm getAvgXY] found x
        set offset [expr {($index % 3) * $row_height}]
        place_in_row $loads [expr {$x - [[[lindex $loads 0] getMaster] getWidth] / 2}] \
            [expr {$below ? $edge - $offset : $edge + $offset}]
        incr index
    }
}

# The placer counts the macro keep-outs as fixed cells inside each lane fence and then diverges, so the
# fences become plain blockages for global placement, which keep the other cells out of them. The lane
# cells are then moved inside and the fences set up again for the legalizer.
set fences {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set blockage [odb::dbBlockage_create $block {*}$corners]
    lappend fences [$group getName] $corners [$group getInsts] $blockage
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
global_placement -timing_driven -density $density
foreach inst $placed_by_script {
    $inst setPlacementStatus PLACED
}
foreach {name corners members blockage} $fences {
    odb::dbBlockage_destroy $blockage
    lassign $corners llx lly urx ury
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $llx $lly $urx $ury
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        $inst setLocation [expr {min(max($x, $llx), $urx - [$master getWidth])}] \
            [expr {min(max($y, $lly), $ury - [$master getHeight])}]
    }
}

# dclk pin: in the north gap, nearest the centre of the dclk registers
set domains [flops_by_clock $block]
set sum 0.0
foreach entry [dict get $domains dclk] {
    set box [[lindex $entry 0] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centre [expr {$sum / [llength [dict get $domains dclk]]}]
proc macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq "$wrapper/u_ram"} {
            return $inst
        }
    }
    utl::error FLW 30 "no macro $wrapper/u_ram"
}
set gap_west [expr {double([[[macro u_sym_c0a0] getBBox] xMax]) / $dbu + $halo_other}]
set gap_east [expr {double([[[macro u_sym_c1a0] getBBox] xMin]) / $dbu - $halo_other}]
set pin_x [expr {0.48 * round(min($gap_east - 10, max($gap_west + 10, $centre)) / 0.48)}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
place_pin -pin_name dclk -layer Metal2 -location [list $pin_x $die_top] -force_to_die_boundary
place_pin -pin_name rst_dclk_n -layer Metal2 -location [list [expr {$pin_x - 4.8}] $die_top] -force_to_die_boundary
place_pin -pin_name slot_strobe -layer Metal2 -location [list [expr {$pin_x + 4.8}] $die_top] -force_to_die_boundary
utl::report [format "dclk registers centred at x %.1f um, dclk pin at x %.1f um" $centre $pin_x]

# scan chains, stitched by location: the dclk registers in strips from west to east, one chain each for
# the lanes and the ring, falling-edge flops first in a chain
set domain_of {}
dict for {clock entries} $domains {
    if {$clock ni {dclk rxclk0 rxclk1 rclk}} {
        utl::error FLW 40 "[llength $entries] flops on an unexpected clock $clock"
    }
    foreach entry $entries {
        dict set domain_of [[lindex $entry 0] getName] $clock
    }
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of flops in bands of four cell rows, alternating direction from band to band
proc serpentine {insts upward} {
    set band [expr {round(15.12 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set rows {}
    foreach inst $insts {
        lassign [centre $inst] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set order {}
    set forward 1
    foreach row [lsort -integer -[expr {$upward ? "increasing" : "decreasing"}] [dict keys $rows]] {
        set items [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} {
            set items [lreverse $items]
        }
        lappend order {*}[lmap item $items {lindex $item 1}]
        set forward [expr {!$forward}]
    }
    return $order
}

proc split_edges {entries} {
    set falling {}
    set rising {}
    foreach entry $entries {
        lassign $entry inst inverted
        if {$inverted} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    return [list $falling $rising]
}

set scan_width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set dclk_chains [expr {$scan_width - 3}]
set dclk_entries [lsort -integer -index 1 [lmap entry [dict get $domains dclk] {
    list $entry [lindex [centre [lindex $entry 0]] 0]
}]]
set per_chain [expr {int(ceil(double([llength $dclk_entries]) / $dclk_chains))}]
set chains {}
for {set chain 0} {$chain < $dclk_chains} {incr chain} {
    set strip [lmap item [lrange $dclk_entries [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {lindex $item 0}]
    lassign [split_edges $strip] falling rising
    # up the west half of the strip and down the east half, so that both ends are at the south edge
    set half [expr {[llength $rising] / 2}]
    set west [lrange $rising 0 [expr {$half - 1}]]
    set east [lrange $rising $half end]
    lappend chains [concat [serpentine $falling 1] [serpentine $west 1] [serpentine $east 0]]
}
foreach clock {rxclk0 rxclk1 rclk} {
    lassign [split_edges [dict get $domains $clock]] falling rising
    lappend chains [concat [serpentine $falling 1] [serpentine $rising 1]]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
proc place_at_port {inst bterm} {
    set block [ord::get_db_block]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set chain_index 0
foreach chain $chains {
    if {![llength $chain]} {
        utl::error FLW 41 "scan chain $chain_index is empty"
    }
    # keep a synchronizer's first stage off the end of the chain
    if {[first_stage [lindex $chain end] $domain_of]} {
        for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $chain $index] $domain_of]} {
                break
            }
        }
        if {$index < 0} {
            utl::error FLW 42 "scan chain $chain_index has only synchronizer first stages"
        }
        set last [lindex $chain end]
        lset chain end [lindex $chain $index]
        lset chain $index $last
    }

    # scan input through a buffer at its pin
    set input [$block findBTerm "scan_in\[$chain_index\]"]
    set buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$chain_index]
    set net [odb::dbNet_create $block scan_input_$chain_index]
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm X] connect $net
    place_at_port $buffer $input

    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # scan output: the tie cell of the RTL gives way to a buffer from the last flop
    set output [$block findBTerm "scan_out\[$chain_index\]"]
    foreach pin [[$output getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            odb::dbInst_destroy [$pin getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_output_buffer_$chain_index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect [$output getNet]
    place_at_port $buffer $output
    utl::report [format "scan chain %d: %d flops on %s" $chain_index [llength $chain] [dict get $domain_of [[lindex $chain 0] getName]]]
    incr chain_index
}

# electrical repair, setup repair on the placed wires, then legal rows
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 5
detailed_placement
optimize_mirroring
check_placement -verbose

# legal macros, and supplies of the new cells
check_macros
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# every endpoint constrained
estimate_parasitics -placement
check_constraints

write_db $build/5_place.odb
