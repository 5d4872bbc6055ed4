# clock port and edge of a clock pin, traced back through buffers, inverters and clock gates
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $cell]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# flops by domain: a dict from clock port to a list of {inst inverted}
proc flops_by_clock {block} {
    set domains {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp_* [$master getName]]} {
            continue
        }
        set source [clock_source [$inst findITerm CLK]]
        if {$source eq ""} {
            utl::error FLW 20 "no clock port found for [$inst getName]"
        }
        lassign $source port inverted
        dict lappend domains $port [list $inst $inverted]
    }
    return $domains
}

# a synchronizer's first stage takes a foreign flop or a constant (a reset synchronizer), and ends no chain
proc first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set cell [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $cell]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[string match sg13g2_tie* $cell]} {
            return 1
        }
        if {[dict exists $domain_of [$driver getName]]} {
            return [expr {[dict get $domain_of [$driver getName]] ne [dict get $domain_of [$inst getName]]}]
        }
        return 0
    }
    return 0
}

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

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

proc load_pins {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# loads split in halves across their longer side until each group has at most count loads and spans at
# most span (dbu) in x plus y
proc split_loads {loads count span} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ([llength $loads] <= $count && $dx + $dy <= $span)} {
        return [list $loads]
    }
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$dx >= $dy ? $x : $y}] $iterm]
    }
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [split_loads [lrange $sorted $half end] $count $span]]
}

# a clock buffer or inverter between net and loads, at x y
proc clock_buffer {name master net loads x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    foreach iterm [$buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        $iterm connect [expr {[$iterm isOutputSignal] ? $output : $net}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Subtrees of a clock with registers earlier than the window before the target are delayed, a buffer at a
# time at their driver, wherever the subtree's own latest register stays within the target after one more
# stage; a buffer goes on the highest such net, so that a branch takes one buffer for all its leaves. The
# target is the first round's latest register, so that no delayed subtree pulls the others after it. The
# buffer is as strong as the tree's own, since a weak one at the root of a branch delays and slows the whole
# branch (with buf_4 and a moving target the latest register went from 2.286 to 2.993 ns in eight rounds).
proc balance_subtrees {flops window rounds stage master prefix refresh} {
    set block [ord::get_db_block]
    set count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$round > 1} {
            uplevel #0 $refresh
        }
        set latest_of {}
        set earliest_of {}
        set parent_of {}
        set latest 0.0
        set earliest 1e9
        foreach flop $flops {
            set clock_pin [$flop findITerm CLK]
            set arrival [late_arrival $clock_pin]
            set latest [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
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
        set bound [expr {$target - $window}]
        set candidates {}
        dict for {name arrival} $latest_of {
            if {[dict get $earliest_of $name] < $bound && $arrival + $stage <= $target && [dict exists $parent_of $name]} {
                dict set candidates $name 1
            }
        }
        set added 0
        foreach name [dict keys $candidates] {
            if {[dict exists $candidates [dict get $parent_of $name]]} {
                continue
            }
            set net [$block findNet $name]
            lassign [[[driver_of $net] getInst] getLocation] x y
            clock_buffer ${prefix}_$count $master $net [load_pins $net] $x $y
            incr count
            incr added
        }
        utl::report [format "balance round %d: registers from %.3f to %.3f ns (target %.3f ns), %d subtrees with registers before %.3f ns delayed" \
            $round $earliest $latest $target $added $bound]
        if {!$added} {
            break
        }
    }
    return $count
}

# read data capture registers of a macro, through the buffers that repair put on the read data
proc read_captures {macro} {
    set captures {}
    foreach iterm [$macro getITerms] {
        if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach pin [load_pins $net] {
                set load [$pin getInst]
                if {[[$load getMaster] isSequential]} {
                    lappend captures $load
                } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm X] getNet]
                }
            }
        }
    }
    return $captures
}

proc macro_clock_pins {macro} {
    return [lmap iterm [$macro getITerms] {expr {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}

# One buffer more ahead of a macro's clock pins, if they stay at least the lead ahead of its earliest capture
# register after it. The buffer goes between the last buffer of the branch and the pins.
proc lead_macro_clock {macro lead master name} {
    set pins [macro_clock_pins $macro]
    set earliest 1e9
    foreach flop [read_captures $macro] {
        set earliest [expr {min($earliest, [late_arrival [$flop findITerm CLK]])}]
    }
    set net [[lindex $pins 0] getNet]
    set last [[driver_of $net] getInst]
    set arrival [late_arrival [lindex $pins 0]]
    set stage [expr {[late_arrival [$last findITerm X]] - [late_arrival [$last findITerm A]]}]
    if {$arrival + $stage > $earliest - $lead} {
        return 0
    }
    lassign [$last getLocation] x y
    clock_buffer $name $master $net $pins $x $y
    return 1
}
