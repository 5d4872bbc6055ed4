# Clock and repair buffers join no group, so the legalizer would push those of a lane out of its exclusive
# fence. A buffer or gate that only drives members of a lane's group joins it, repeated up the tree to the
# port; registers stay where their own logic put them.
proc join_lane_groups {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[$group getRegion] eq "NULL"} {
            continue
        }
        set members {}
        foreach inst [$group getInsts] {
            dict set members [$inst getName] 1
        }
        set joined 0
        set changed 1
        while {$changed} {
            set changed 0
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential] || [dict exists $members [$inst getName]]} {
                    continue
                }
                set loads 0
                set outside 0
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                        continue
                    }
                    foreach pin [[$iterm getNet] getITerms] {
                        if {[$pin isOutputSignal]} {
                            continue
                        }
                        incr loads
                        if {![dict exists $members [[$pin getInst] getName]]} {
                            incr outside
                        }
                    }
                    if {[llength [[$iterm getNet] getBTerms]]} {
                        incr outside
                    }
                }
                if {$loads && !$outside} {
                    $group addInst $inst
                    dict set members [$inst getName] 1
                    incr joined
                    set changed 1
                }
            }
        }
        utl::report "[$group getName]: $joined cells joined the fence"
    }
}

# setup at the slow corner and hold at both, as one line for the run table
proc timing_summary {stage} {
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    utl::report [format "%s: setup WNS %.3f ns, TNS %.1f ns; hold WNS %.3f ns, TNS %.1f ns" \
        $stage $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Setup repair can string dozens of rebuffer cells in series, each driving the next, and then leave them on
# the worst path (43 buf_2 cells, 5.4 ns, in the weight solver after the tree of flow6). Every chain of three
# or more is removed.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set next {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1 && [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            dict set next [$inst getName] [[[lindex $loads 0] getInst] getName]
        }
    }
    set heads [dict keys $next]
    foreach name [dict values $next] {
        set heads [lsearch -all -inline -not -exact $heads $name]
    }
    set names {}
    set longest 0
    foreach head $heads {
        set chain [list $head]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        set longest [expr {max($longest, [llength $chain])}]
        if {[llength $chain] >= 3} {
            lappend names {*}$chain
        }
    }
    utl::report "rebuffer chains: longest [expr {$longest}], [llength $names] cells in chains of three or more removed"
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}
