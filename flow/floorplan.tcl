source flow/settings.tcl
source flow/load.tcl
source flow/clocks.tcl

load_stage $build/2_scan.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constants, and no buffers from synthesis
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# Outline: frozen at RTL freeze, where the synthesized cells with 15% of room for the tree, hold and repair
# buffers and the macros filled 53% of it. It no longer follows the synthesized area, which one register
# more in the weight solver had grown by 4.32 um in width, past the die area allowed.
set growth 0.15
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.48
set row_height 3.78
lassign $core_size core_width core_height
utl::report [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization with room for repair %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area * (1 + $growth) + $macro_area) / $core_width / $core_height}]]

# a margin of whole sites and rows between the pins on the die edge and the core
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros by query
# netlist names keep the flattened hierarchy's divider escaped
proc macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq "$wrapper/u_ram"} {
            return $inst
        }
    }
    utl::error FLW 30 "no macro $wrapper/u_ram"
}
proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc snap {value pitch} {
    return [expr {$pitch * floor($value / $pitch + 1e-9)}]
}
lassign [size_of [macro u_sym_c0a0]] symbol_width symbol_height
lassign [size_of [macro u_smp0]] sample_width sample_height

# edge rows: two symbol buffers each, flush with the east edge, pins facing the core
set north_gap 120.0
set east_x [snap [expr {$core_urx - $symbol_width}] $site_width]
set west_x [snap [expr {$east_x - $north_gap - $symbol_width}] $site_width]
set north_y [snap [expr {$core_ury - $symbol_height - $core_lly}] $row_height]
set north_y [expr {$north_y + $core_lly}]
set south_y $core_lly
set placements [list \
    u_sym_c0a0 $west_x $north_y R0 \
    u_sym_c1a0 $east_x $north_y R0 \
    u_sym_c0a1 $west_x $south_y MX \
    u_sym_c1a1 $east_x $south_y MX]

# middle band: the sample pair west of centre and the carrier 2 pair east of centre, each facing its channel
set west_strip 260.0
set east_clearance 220.0
set sample_channel 140.0
set carrier_channel 120.0
set middle_y [expr {($core_lly + $core_ury) / 2}]
set sample_x [snap [expr {$core_llx + $west_strip}] $site_width]
set sample_low_y [expr {$core_lly + [snap [expr {$middle_y - $sample_channel / 2 - $sample_height - $core_lly}] $row_height]}]
set sample_high_y [expr {$core_lly + [snap [expr {$middle_y + $sample_channel / 2 - $core_lly}] $row_height] + $row_height}]
set carrier_x [snap [expr {$core_urx - $east_clearance - $symbol_width}] $site_width]
set carrier_low_y [expr {$core_lly + [snap [expr {$middle_y - $carrier_channel / 2 - $symbol_height - $core_lly}] $row_height]}]
set carrier_high_y [expr {$core_lly + [snap [expr {$middle_y + $carrier_channel / 2 - $core_lly}] $row_height] + $row_height}]
lappend placements \
    u_smp0 $sample_x $sample_high_y R0 \
    u_smp1 $sample_x $sample_low_y MX \
    u_sym_c2a0 $carrier_x $carrier_high_y R0 \
    u_sym_c2a1 $carrier_x $carrier_low_y MX

foreach {wrapper x y orientation} $placements {
    place_macro -macro_name [[macro $wrapper] getName] -location [list $x $y] -orientation $orientation -exact
    [macro $wrapper] setPlacementStatus FIRM
}

# keep-outs: 40 um on the pin edge, 20 um elsewhere; the rows go under the smaller halo, the rest is blocked
proc keepout {inst} {
    global halo_pin_edge halo_other
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set llx [expr {double([$box xMin]) / $dbu - $halo_other}]
    set lly [expr {double([$box yMin]) / $dbu - $halo_other}]
    set urx [expr {double([$box xMax]) / $dbu + $halo_other}]
    set ury [expr {double([$box yMax]) / $dbu + $halo_other}]
    if {[$inst getOrient] eq "R0"} {
        set lly [expr {$lly - $halo_pin_edge + $halo_other}]
    } else {
        set ury [expr {$ury + $halo_pin_edge - $halo_other}]
    }
    return [list $llx $lly $urx $ury]
}
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other
foreach {wrapper x y orientation} $placements {
    lassign [keepout [macro $wrapper]] llx lly urx ury
    set box [[macro $wrapper] getBBox]
    if {$orientation eq "R0"} {
        set ury [expr {double([$box yMin]) / $dbu}]
    } else {
        set lly [expr {double([$box yMax]) / $dbu}]
    }
    odb::dbBlockage_create $block [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
        [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
}

# every macro with its keep-out inside the core, and no two keep-outs overlapping
set boxes {}
foreach {wrapper x y orientation} $placements {
    lassign [keepout [macro $wrapper]] llx lly urx ury
    set box [[macro $wrapper] getBBox]
    foreach {low high edge} [list [expr {double([$box xMin]) / $dbu}] $core_llx west [expr {double([$box yMin]) / $dbu}] $core_lly south] {
        if {$low < $high - 1e-6} {
            utl::error FLW 31 "$wrapper crosses the $edge core edge"
        }
    }
    if {[$box xMax] > round($core_urx * $dbu) || [$box yMax] > round($core_ury * $dbu)} {
        utl::error FLW 32 "$wrapper crosses the north or east core edge"
    }
    foreach {other olx oly oux ouy} $boxes {
        if {$llx < $oux && $olx < $urx && $lly < $ouy && $oly < $ury} {
            utl::error FLW 33 "keep-outs of $wrapper and $other overlap"
        }
    }
    lappend boxes $wrapper $llx $lly $urx $ury
}

# lane capture and FIFO write side: the flops of each lane clock and the logic that feeds them
set domains [flops_by_clock $block]
proc lane_cells {flops} {
    set members {}
    set frontier {}
    foreach entry $flops {
        set inst [lindex $entry 0]
        dict set members [$inst getName] $inst
        lappend frontier $inst
    }
    while {[llength $frontier]} {
        set inst [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach pin [$net getITerms] {
                set driver [$pin getInst]
                set master [$driver getMaster]
                if {![$pin isOutputSignal] || [$master isBlock] || [$master isSequential]} {
                    continue
                }
                if {![dict exists $members [$driver getName]]} {
                    dict set members [$driver getName] $driver
                    lappend frontier $driver
                }
            }
        }
    }
    return [dict values $members]
}

# each lane gets a fence at the west edge beside its pins, lane 0 above lane 1
set fence_density 0.5
set fence_gap 20.0
foreach lane {0 1} {
    set cells [lane_cells [dict get $domains rxclk$lane]]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set width [snap [expr {min($west_strip - 2 * $halo_other, max(60.0, sqrt($area / $fence_density)))}] $site_width]
    set height [expr {$row_height * ceil($area / $fence_density / $width / $row_height)}]
    if {$lane == 0} {
        set low [expr {$core_lly + [snap [expr {$middle_y + $fence_gap / 2 - $core_lly}] $row_height]}]
    } else {
        set low [expr {$core_lly + [snap [expr {$middle_y - $fence_gap / 2 - $height - $core_lly}] $row_height]}]
    }
    set high [expr {$low + $height}]
    set fence($lane) [list $core_llx $low [expr {$core_llx + $width}] $high]
    utl::report [format "lane %d: %d cells, %.0f um2, fence %.1f x %.1f um" $lane [llength $cells] $area $width $height]

    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($core_llx * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($core_llx + $width) * $dbu)}] [expr {round($high * $dbu)}]
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst $cells {
        $group addInst $inst
    }
}

# pins by edge
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary -unique $names]
}
proc span {low high} {
    return [format "%.2f-%.2f" $low $high]
}
foreach lane {0 1} {
    lassign $fence($lane) llx low urx high
    set data [ports rx${lane}_data*]
    set order [concat [lrange $data 0 3] rxclk$lane [lrange $data 4 end] rx${lane}_frame rst_rx${lane}_n]
    set_io_pin_constraint -region left:[span $low $high] -pin_names $order -group -order
}
set north_row_west [expr {$west_x - $halo_other}]
set gap_west [expr {$west_x + $symbol_width + $halo_other}]
set gap_east [expr {$east_x - $halo_other}]
set_io_pin_constraint -region top:[span $core_llx $north_row_west] \
    -pin_names [ports rclk rst_rclk_n ring_*]
set_io_pin_constraint -region top:[span $gap_west $gap_east] -pin_names [ports dclk rst_dclk_n slot_strobe]
set_io_pin_constraint -region right:[span [expr {$south_y + $symbol_height + $halo_pin_edge}] [expr {$north_y - $halo_pin_edge}]] \
    -pin_names [ports out_*]
set_io_pin_constraint -region bottom:[span $core_llx $north_row_west] -pin_names [ports scan_* test_mode]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2

# Soft blockages keep the global placer from filling the mouths of the macro channels, where the read
# buses turn into the core.
set mouth 30.0
foreach {high low} {u_smp0 u_smp1 u_sym_c2a0 u_sym_c2a1} {
    set top [expr {double([[[macro $high] getBBox] yMin]) / $dbu - $halo_pin_edge}]
    set bottom [expr {double([[[macro $low] getBBox] yMax]) / $dbu + $halo_pin_edge}]
    set left [expr {double([[[macro $high] getBBox] xMin]) / $dbu}]
    set right [expr {double([[[macro $high] getBBox] xMax]) / $dbu}]
    foreach {x1 x2} [list $left [expr {$left + $mouth}] [expr {$right - $mouth}] $right] {
        set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($top * $dbu)}]]
        $blockage setSoft
    }
}

write_db $build/3_floorplan.odb
