proc read_libraries {} {
    global corners libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_abstracts {} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# A name in the constraints that matches nothing stops the flow. The flow times shift paths with the
# functional constraints by leaving the scan enable free. It leaves test mode free too, so that the reset
# pins' paths through the synchronizers' test bypass to every flop are repaired against their bound of one
# dclk period, as the shift mode times them; paths from test mode itself are not timed, since it is held
# constant in both modes and only ever changes with the clocks stopped.
proc read_constraints {} {
    global sdc
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING STA-\d+\].*} $messages warning]} {
        utl::error FLW 10 "constraints: $warning"
    }
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    # test mode is constant in each mode that sign-off times
    set_false_path -from [get_ports test_mode]
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    # clock nets are routed on Metal4 and Metal5
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc load_stage {odb} {
    global threads
    set_thread_count $threads
    read_libraries
    read_db $odb
}

# check_setup only prints, so its output is the verdict
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    if {[regexp -line {^Warning: .*} $messages warning]} {
        utl::error FLW 11 "check_setup: $warning"
    }
}

# macros fixed, inside the core, on the manufacturing grid and clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            utl::error FLW 12 "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 13 "macro $name is outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            utl::error FLW 14 "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name llx lly urx ury
            if {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]} {
                utl::error FLW 15 "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# every supply pin on the net of its kind
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER {set expected VDD}
                GROUND {set expected VSS}
                default {continue}
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                utl::error FLW 16 "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
