# figures of one corner for the clock, lane, SRAM hold and utilization checks, written as tab-separated records
set database $::env(CHECK_DATABASE)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)
set records [open $::env(CHECK_OUTPUT) w]
proc record {args} {
    global records
    puts $records [join $args "\t"]
}
if {![file exists $database]} {
    puts "no database $database"
    exit 1
}

# one corner a session, cells and macros
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_cells(slow) sg13g2_stdcell_slow_1p08V_125C
set corner_cells(fast) sg13g2_stdcell_fast_1p32V_m40C
set corner_macros(slow) slow_1p08V_125C
set corner_macros(fast) fast_1p32V_m55C
if {$report ne "utilization"} {
    read_liberty $kit/sg13g2_stdcell/lib/$corner_cells($corner).lib
    foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${master}_$corner_macros($corner).lib
    }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization: cells and macros over the core
if {$report eq "utilization"} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    record area $cells $macros [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    close $records
    exit 0
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
record database [expr {$routed ? "routed" : "placed"}]

# clock networks: from each clock port through buffers, inverters and clock gates; a net that drives more
# sinks than a tree leaf ever does means there is no tree yet
proc clock_cell {inst} {
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d|clkbuf|clkinv)_\d+$|^sg13g2_\w*lgcp_\d+$} $cell]} {
        return 1
    }
    return 0
}
foreach clock {dclk rxclk0 rxclk1 rclk} {
    set nets [list [[$block findBTerm $clock] getNet]]
    set largest 0
    set widest ""
    set tree_cells 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr sinks
            set inst [$iterm getInst]
            if {[clock_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
                incr tree_cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        if {$sinks > $largest} {
            set largest $sinks
            set widest [$net getName]
        }
    }
    set tree($clock) [expr {$largest <= 64}]
    record tree $clock [expr {$tree($clock) ? "yes" : "no"}] $largest $widest $tree_cells
}

# parasitics: extracted on a routed database, estimated on a placed one
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    # the extraction's names are flat and keep the netlist's slashes, which its header's divider leaves
    # literal; a name it gives that the database lacks would leave a net timed without wires
    set spef $::env(CHECK_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    utl::teeStringBegin
    read_spef $spef
    set messages [utl::teeStringEnd]
    sta::set_path_divider /
    set unmatched [regexp -all -inline -line {^\[WARNING STA-16\d\d\].*} $messages]
    if {[llength $unmatched]} {
        puts "[llength $unmatched] names of the extraction not found in $database, the first: [lindex $unmatched 0]"
        exit 1
    }
    record parasitics spef
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    record parasitics extracted
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    # the flow routes clock nets on Metal4 and Metal5
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    record parasitics placement
}

# the functional constraints, with propagated clocks once a tree is built
set ::clock_tree_built [expr {$tree(dclk) && $tree(rxclk0) && $tree(rxclk1)}]
read_sdc constraints/churr_demod_func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock port and inversion of a clock pin
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![clock_cell $driver]} {
            return {}
        }
        if {[regexp {inv} [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    return {}
}

# latency of a clock pin: its rising arrival less the time of the port edge that causes it; the constraints
# give every clock the default waveform, so the falling edge is at half the period
proc latency {iterm} {
    set source [clock_source $iterm]
    if {$source eq ""} {
        return {}
    }
    lassign $source clock inverted
    set pin [get_pins [$iterm getName /]]
    set edge [expr {$inverted ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    return [list $clock $inverted $late $early]
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![regexp {lgcp} [$master getName]]}]
}

# every register and macro clock pin
if {$report in {clock lane}} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach name {A_CLK B_CLK} {
                set iterm [$inst findITerm $name]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    set figures [latency $iterm]
                    if {$figures eq ""} {
                        record unclocked [$iterm getName /]
                    } else {
                        record sink [$iterm getName /] macro {*}$figures
                    }
                }
            }
        } elseif {[sequential $inst]} {
            set iterm [$inst findITerm CLK]
            set figures [latency $iterm]
            if {$figures eq ""} {
                record unclocked [$iterm getName /]
            } else {
                record sink [$iterm getName /] register {*}$figures
            }
        }
    }
}

# registers that a net reaches through logic alone
proc endpoints {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[sequential $inst] || [[$inst getMaster] isBlock]} {
                lappend found $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# SRAM read data capture registers, for the clock order of each macro
if {$report eq "clock"} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![regexp {^[AB]_DOUT} $name] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach end [endpoints [$iterm getNet]] {
                record capture [$inst getName] [string index $name 0]_CLK [[$end getInst] getName]/CLK
            }
        }
    }
}

# lanes: data delay from each pin to each capture register, and the slack against the window
if {$report eq "lane"} {
    foreach lane {0 1} {
        foreach port [get_ports [list rx${lane}_data* rx${lane}_frame]] {
            set name [get_full_name $port]
            set bterm [$block findBTerm $name]
            foreach end [endpoints [$bterm getNet]] {
                set target [get_pins [$end getName /]]
                foreach path [find_timing_paths -from $port -to $target -path_delay max -group_path_count 2 -endpoint_path_count 2] {
                    set points [get_property $path points]
                    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                    record data $lane $name [$end getName /] $delay
                }
            }
            set setup [get_property [lindex [find_timing_paths -from $port -path_delay max] 0] slack]
            set hold [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]
            record slack $lane $name $setup $hold
        }
    }
}

# hold slack of every SRAM input pin that has a timing check
if {$report eq "sram"} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name [[$iterm getMTerm] getName]
            if {[regexp {CLK$} $name]} {
                continue
            }
            set slack [get_property [get_pins [$iterm getName /]] slack_min]
            record sram_pin [$inst getName] $name $slack
        }
    }
}

close $records
