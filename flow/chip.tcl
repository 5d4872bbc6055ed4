source flow/settings.tcl

set top $::env(DESIGN_TOP)
set views $::env(CHIP_VIEWS)
set chip $::env(CHIP_BUILD)
file mkdir $chip
set_thread_count $threads

proc fail {message} {
    puts "CHIP FAIL: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "no file $path"
    }
    return $path
}

# misses are collected so that one run lists all of them
set misses {}
proc miss {message} {
    global misses
    puts "miss: $message"
    lappend misses $message
}

proc finish {what} {
    global misses
    if {[llength $misses]} {
        fail "$what: [llength $misses] misses, the first: [lindex $misses 0]"
    }
    puts "CHIP PASS: $what"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# chip plan: lanes face the west pads, the stream the decoder to the east, clocks, strobe and ring the north
# edge, and the test ports the south edge
set plan {
    west {rxclk0 rxclk1 rx0_data rx1_data rx0_frame rx1_frame rst_rx0_n rst_rx1_n}
    east {out_valid out_ready out_i out_q out_carrier out_first}
    north {dclk rst_dclk_n slot_strobe rclk rst_rclk_n ring_in_valid ring_in_data ring_out_valid ring_out_data}
    south {scan_en test_mode scan_in scan_out}
}
proc planned_side {port} {
    global plan
    regsub {\[\d+\]$} $port {} base
    dict for {side ports} $plan {
        if {$base in $ports} {
            return $side
        }
    }
    return ""
}

# The block has a late and an early model of each mode at each corner, read with -max and -min.
proc block_models {mode corner} {
    global views top
    return [list [need $views/${top}_${mode}_${corner}_max.lib] [need $views/${top}_${mode}_${corner}_min.lib]]
}

if {$::env(CHIP_STEP) eq "layout"} {
    set abstract $views/$top.lef
    if {[info exists ::env(CHIP_LEF)]} {
        set abstract $::env(CHIP_LEF)
    }
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef [need $abstract]
    read_liberty $kit/sg13g2_stdcell/lib/$corner_cells(slow).lib
    read_liberty [lindex [block_models func slow] 0]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "$abstract has no macro $top"
    }

    # chip top with the block's own ports, buses by their highest and lowest bit
    set ports {}
    set bits {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set bit ""
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        dict set ports $name [string tolower [$mterm getIoType]]
        dict lappend bits $name $bit
    }
    set wrapper $chip/${top}_chip.v
    set file [open $wrapper w]
    puts $file "// written by flow/chip.tcl from the abstract's pins"
    puts $file "module ${top}_chip ([join [dict keys $ports] {, }]);"
    set connections {}
    dict for {name direction} $ports {
        set range ""
        set indices [dict get $bits $name]
        if {[lindex $indices 0] ne ""} {
            set indices [lsort -integer $indices]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        puts $file "    $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    puts $file "    $top u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    utl::teeStringBegin
    read_verilog $wrapper
    link_design ${top}_chip
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING [A-Z]+-\d+\].*} $messages warning]} {
        fail "chip top: $warning"
    }
    set block [ord::get_db_block]
    set inst [$block findInst u_block]

    # every signal pin on the block's outline, on a layer that the chip routes
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set chip_layers {Metal2 Metal3 Metal4 Metal5}
    set pin_sides {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        if {[planned_side $name] eq ""} {
            miss "port $name has no edge in the chip plan"
            continue
        }
        set sides {}
        set reach {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $chip_layers} {
                    continue
                }
                set gaps [dict create \
                    west [microns [$box xMin]] east [expr {$width - [microns [$box xMax]]}] \
                    south [microns [$box yMin]] north [expr {$height - [microns [$box yMax]]}]]
                dict for {side gap} $gaps {
                    if {abs($gap) < 1e-6} {
                        lappend sides $side
                    }
                }
                lappend reach [tcl::mathfunc::min {*}[dict values $gaps]]
            }
        }
        if {![llength $reach]} {
            miss "pin $name has no shape on the chip's routing layers $chip_layers"
        } elseif {![llength $sides]} {
            miss [format "pin %s is %.2f um inside the block's outline, out of the chip's reach" \
                $name [tcl::mathfunc::min {*}$reach]]
        } else {
            dict set pin_sides $name [lindex $sides 0]
        }
    }
    finish "[dict size $pin_sides] signal pins on the block's edges"

    # the orientation that turns every pin to its planned edge
    set turns {
        R0 {west west east east south south north north}
        MY {west east east west south south north north}
        MX {west west east east south north north south}
        R180 {west east east west south north north south}
    }
    set best ""
    dict for {orientation turn} $turns {
        set wrong {}
        dict for {name side} $pin_sides {
            if {[dict get $turn $side] ne [planned_side $name]} {
                lappend wrong $name
            }
        }
        if {$best eq "" || [llength $wrong] < [llength $best_wrong]} {
            set best $orientation
            set best_wrong $wrong
        }
    }
    foreach name $best_wrong {
        miss "pin $name cannot face the chip's [planned_side $name] edge in any orientation with the others"
    }
    finish "block placed $best"

    # The chip keeps a slot of the outline fixed at RTL freeze for the block, with channels for the chip's
    # wires between the slot and the pins of the pads and neighbours on the die edge. Their widths are whole
    # tracks of the cells' grid, so that the block's pins stay on the chip's tracks in every orientation.
    set slot_width 2711.04
    set slot_height 1818.18
    set track_x 0.48
    set track_y 0.42
    set channel_x [expr {250 * $track_x}]
    set channel_y [expr {300 * $track_y}]
    set die_width [expr {$slot_width + 2 * $channel_x}]
    set die_height [expr {$slot_height + 2 * $channel_y}]
    if {$width > $slot_width + 1e-6 || $height > $slot_height + 1e-6} {
        miss [format "the block's outline of %.2f x %.2f um overlaps the channels and neighbours around its slot of %.2f x %.2f um" \
            $width $height $slot_width $slot_height]
    }
    finish "block outline within its slot"
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $channel_x $channel_y [expr {$channel_x + $slot_width}] [expr {$channel_y + $slot_height}]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
    }
    make_tracks TopMetal1
    make_tracks TopMetal2

    set dbu [$block getDbUnitsPerMicron]
    $inst setOrient $best
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($channel_x * $dbu) - [$box xMin]}] [expr {round($channel_y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::report [format "die %.2f x %.2f um, block %s at (%.2f, %.2f)" $die_width $die_height $best \
        [microns [$box xMin]] [microns [$box yMin]]]
    foreach other [$block getInsts] {
        if {$other ne $inst} {
            miss "the chip holds another instance, [$other getName]"
        }
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [microns [$box xMax]] > $die_width || [microns [$box yMax]] > $die_height} {
        miss "the block leaves the die"
    }

    # stand-in pins: the west pads, the decoder's pins to the east, and the chip's north and south
    # neighbours, each straight across the channel from its block pin on the same layer
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set pin [lindex [$mterm getMPins] 0]
        set shape [lindex [$pin getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set pin_box [$iterm getBBox]
        set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set size [list [microns [$pin_box dx]] [microns [$pin_box dy]]]
        switch [planned_side $name] {
            west {set x 0}
            east {set x $die_width}
            south {set y 0}
            north {set y $die_height}
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    }
    finish "stand-in pins"

    # chip grid: TopMetal2 straps across the die, which are the chip's supply pins, joined to the block's
    # TopMetal1 supply pins where they cross
    add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -power VDD -ground VSS
    set strap_width 10.0
    set strap_pitch 75.6
    define_pdn_grid -name chip -pins TopMetal2
    add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
    define_pdn_grid -name block -macro -instances u_block
    add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
    pdngen

    # every TopMetal1 supply pin of the block takes vias from TopMetal2 straps of its own net
    set supply_pins 0
    set supply_vias 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            miss "supply $name of the block is on no net"
            continue
        }
        set cuts {}
        foreach wire [$net getSWires] {
            foreach sbox [$wire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                    lappend cuts [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
                    continue
                }
                # the master's box in chip coordinates, for the four upright orientations
                set llx [$shape xMin]
                set lly [$shape yMin]
                set urx [$shape xMax]
                set ury [$shape yMax]
                if {$best in {MY R180}} {
                    lassign [list [expr {[$master getWidth] - $urx}] [expr {[$master getWidth] - $llx}]] llx urx
                }
                if {$best in {MX R180}} {
                    lassign [list [expr {[$master getHeight] - $ury}] [expr {[$master getHeight] - $lly}]] lly ury
                }
                set llx [expr {$llx + [$box xMin]}]
                set urx [expr {$urx + [$box xMin]}]
                set lly [expr {$lly + [$box yMin]}]
                set ury [expr {$ury + [$box yMin]}]
                set count 0
                foreach cut $cuts {
                    lassign $cut cut_llx cut_lly cut_urx cut_ury
                    if {$cut_llx >= $llx && $cut_urx <= $urx && $cut_lly >= $lly && $cut_ury <= $ury} {
                        incr count
                    }
                }
                incr supply_pins
                incr supply_vias $count
                if {!$count} {
                    miss [format "%s pin of the block at x %.2f um takes no via from a TopMetal2 strap" \
                        $name [microns $llx]]
                }
            }
        }
    }
    if {!$supply_pins} {
        miss "the abstract has no TopMetal1 supply pin"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    finish "$supply_pins TopMetal1 supply pins reached from TopMetal2 by $supply_vias via arrays"

    # the block's ports to the stand-in pins on the chip's signal layers, outside the block
    set_routing_layers -signal Metal2-Metal5
    global_route -verbose
    set drc_report $chip/chip_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
    }
    if {$violations} {
        miss "$violations routing violations, listed in $drc_report"
    }

    # every net wired from its block pin to its stand-in pin
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        incr nets
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            miss "net [$net getName] is not routed"
            continue
        }
        # the extent of the net's wiring, from its path points
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set xs {}
        set ys {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                lassign [$decoder getPoint] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set span [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        lassign $span span_llx span_lly span_urx span_ury
        set ends [concat [$net getITerms] [$net getBTerms]]
        if {[llength $ends] != 2} {
            miss "net [$net getName] has [llength $ends] pins"
        }
        foreach end $ends {
            set end_box [$end getBBox]
            if {[$end_box xMax] < $span_llx || [$end_box xMin] > $span_urx
                || [$end_box yMax] < $span_lly || [$end_box yMin] > $span_ury} {
                miss "net [$net getName] does not reach [$end getName]"
            }
        }
    }
    finish "$nets nets routed with no violation"

    # chip wires for timing
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $chip/chip.spef
    write_db $chip/chip.odb
    write_def $chip/chip.def
    puts "CHIP PASS: layout"
    exit 0
}

if {$::env(CHIP_STEP) ne "timing"} {
    fail "CHIP_STEP is layout or timing, not $::env(CHIP_STEP)"
}

# one mode and one corner a session, as the block is signed off
set mode $::env(CHIP_MODE)
set corner $::env(CHIP_CORNER)
set sdc $views/${top}_$mode.sdc
if {[info exists ::env(CHIP_SDC)]} {
    set sdc $::env(CHIP_SDC)
}
lassign [block_models $mode $corner] late early
read_liberty [need $kit/sg13g2_stdcell/lib/$corner_cells($corner).lib]
read_liberty -max $late
read_liberty -min $early
read_db [need $chip/chip.odb]
read_spef [need $chip/chip.spef]

# The hand-off constraints on the chip's stand-in pins, which carry the block's port names. They count the
# port budgets from the block's clock pins with the mean arrival at its registers written in, and take the
# corner from this variable.
set ::churr_demod_corner $corner
utl::teeStringBegin
set failed [catch {read_sdc [need $sdc]} error]
set messages [utl::teeStringEnd]
if {$failed} {
    fail "constraints $sdc: $error"
}
if {[regexp -line {^\[WARNING STA-\d+\].*} $messages warning]} {
    fail "constraints $sdc: $warning"
}

# every chip-level path constrained; the reset pins count as unconstrained endpoints of the model's
# checks, and are constrained by their bound alone
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
set unconstrained {}
regexp {unconstrained endpoints\.\n((?:  \S+\n?)+)} $messages -> unconstrained
foreach pin $unconstrained {
    utl::teeStringBegin
    report_checks -through [get_pins $pin] -path_delay max -format full
    set path [utl::teeStringEnd]
    if {![regexp {max_delay} $path]} {
        fail "check_setup: $pin is not constrained"
    }
}
set messages [regsub {Warning: There are \d+ unconstrained endpoints\.\n(  \S+\n?)+} $messages {}]
if {[regexp -line {^Warning: .*} $messages warning]} {
    fail "check_setup: $warning"
}

# slack of every chip-level path against the budgets, worst first
set report $chip/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
set endpoints [llength [sta::endpoints]]
utl::report [format "%s %s: setup %.3f ns, hold %.3f ns, %d endpoints" $mode $corner $setup $hold $endpoints]
if {$setup < 0} {
    miss [format "setup %.3f ns in %s at %s" $setup $mode $corner]
}
if {$hold < 0} {
    miss [format "hold %.3f ns in %s at %s" $hold $mode $corner]
}
finish [format "%s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
