# Clock gates in the tree: gated branches built by the flow, since the tree builder gives a small branch an
# H-tree of buf_16 (37 of them for 166 registers), and each gate then moved up the tree. Gated branches take
# buf_4 clusters, buf_16 groups and one buf_16 beside the gate; a gate moves onto a net within this reach (um).
# A buf_8 group buffer of a 384-register branch drove 442 fF at 0.35 ns of slew, 0.50 ns, and the buffer
# that the slew repair then put behind it took 0.39 ns: the path to rel14's latest dclk register.
set gate_branch_buffer sg13g2_buf_16
set gate_reach 600

# the registers below a clock net, through buffers, inverters and clock gates
proc registers_below {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [load_pins $net] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match *lgcp* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend registers $pin
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $registers
}

# The tree builder clusters the clock gates with the registers, so that each gated branch starts at a leaf
# and its registers come its own delay (0.6 to 0.9 ns) after the others. Each gate is moved onto the latest
# tree net within reach that has room under the fanout limit and is ahead of the latest free register by
# at least the branch's own delay; the balancing that follows delays what then comes early.
proc raise_gates {clock room reach} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]

    # tree nets ahead of every gate, with the arrival at their driver
    set free_nets {}
    set nets [list $port_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [load_pins $net] {
            set inst [$pin getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                dict set free_nets [$output getName] [list $output [late_arrival [$inst findITerm X]] [$inst getLocation]]
                lappend nets $output
            }
        }
    }
    set latest 0.0
    dict for {name entry} $free_nets {
        foreach pin [load_pins [lindex $entry 0]] {
            if {[[[$pin getInst] getMaster] isSequential] && ![string match *lgcp* [[[$pin getInst] getMaster] getName]]} {
                set latest [expr {max($latest, [late_arrival $pin])}]
            }
        }
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {![dict exists $free_nets [[$clock_pin getNet] getName]]} {
            continue
        }
        set arrival [late_arrival $clock_pin]
        set last 0.0
        foreach pin [registers_below [[$inst findITerm GCLK] getNet]] {
            set last [expr {max($last, [late_arrival $pin])}]
        }
        set wanted [expr {$latest - ($last - $arrival)}]
        if {$arrival <= $wanted} {
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_arrival -1.0
        dict for {name entry} $free_nets {
            lassign $entry net driven location
            lassign $location net_x net_y
            if {$driven > $wanted || $driven <= $best_arrival || [llength [load_pins $net]] >= $room
                    || abs($net_x - $x) + abs($net_y - $y) > $reach_dbu} {
                continue
            }
            set best $net
            set best_arrival $driven
        }
        if {$best eq ""} {
            utl::warn FLW 65 [format "%s: no tree net within reach ahead of %.3f ns" [$inst getName] $wanted]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
        utl::report [format "%s: from %.3f ns to %s at %.3f ns, branch %.3f ns" [$inst getName] $arrival \
            [$best getName] $best_arrival [expr {$last - $arrival}]]
    }
    utl::report [format "%d clock gates raised, free registers up to %.3f ns" $moved $latest]
    return $moved
}

# The tree builder gives a small gated branch an H-tree of its strongest buffer, three or four levels for 48
# registers, which made the branch 0.6 to 1.0 ns long. Each gate's branch is built again: its registers in
# clusters of at most count within span under a leaf buffer, the clusters in groups of at most count under
# branch buffers, until at most count loads remain, which a root buffer beside the gate drives.
proc rebuild_gated_tree {gate count span leaf branch root} {
    set block [ord::get_db_block]
    set net [[$gate findITerm GCLK] getNet]
    set registers {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [load_pins $current] {
            set inst [$pin getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend registers $pin
            }
        }
    }
    foreach pin $registers {
        $pin disconnect
        $pin connect $net
    }
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    set loads $registers
    set master $leaf
    set level 0
    while {[llength $loads] > $count} {
        set inputs {}
        set index 0
        foreach group [split_loads $loads $count $span] {
            set buffer [clock_buffer clkbuf_gate_[$gate getId]_${level}_$index $master $net $group {*}[centroid $group]]
            lappend inputs [$buffer findITerm A]
            incr index
        }
        set loads $inputs
        set master $branch
        set span 1e15
        incr level
    }
    # the gate cell is weak, so it drives one strong buffer beside it
    if {[llength $loads] > 1} {
        lassign [$gate getLocation] x y
        clock_buffer clkbuf_gate_[$gate getId]_root $root $net $loads $x $y
        incr level
    }
    return [list [llength $buffers] [llength $registers] $level]
}
