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
