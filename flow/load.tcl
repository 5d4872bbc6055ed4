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
    wire_model
}

# The flow's wire model, calibrated to sign-off's extraction. The kit flow's per-layer figures give Metal5
# 0.086 fF/um, half of Metal4's 0.166, while the extraction rules that sign-off uses give Metal5 the
# capacitance of Metal4 within 2% in every pattern (Metal5 over Metal4 and Metal4 over Metal3 at 0.21 um
# spacing: 0.1181 and 0.1184 fF/um coupling, 0.0167 and 0.0169 fF/um to the layer below), so Metal5 takes
# Metal4's figure. Sign-off extracts the slow corner with 1.12 times and the fast corner with 0.88 times
# the rules' capacitance, and so does the flow at its corners. The clock nets are routed on Metal4 and
# Metal5 and are timed with Metal4's wires.
# scale: optional capacitance factors by layer, for timing repair on global routes
proc wire_model {{scale {}}} {
    global corners clock_wire_layer
    set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    set text [read $file]
    close $file
    set layers {}
    foreach {line layer res cap} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
        dict set layers $layer [list $res $cap]
    }
    set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text]
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text line signal_res signal_cap]
        || [dict size $layers] != 5 || [llength $vias] != 18} {
        utl::error FLW 17 "the kit flow's wire figures could not be read"
    }
    dict set layers Metal5 [list [lindex [dict get $layers Metal5] 0] [lindex [dict get $layers Metal4] 1]]
    array set spread {slow 1.12 fast 0.88}
    foreach corner $corners {
        dict for {layer rc} $layers {
            lassign $rc res cap
            set factor [expr {[dict exists $scale $layer] ? [dict get $scale $layer] : 1.0}]
            set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $spread($corner) * $factor}]
        }
        foreach {line via res} $vias {
            set_layer_rc -corner $corner -via $via -resistance $res
        }
        set_wire_rc -corner $corner -signal -resistance $signal_res -capacitance [expr {$signal_cap * $spread($corner)}]
        lassign [dict get $layers $clock_wire_layer] res cap
        set_wire_rc -corner $corner -clock -resistance $res -capacitance [expr {$cap * $spread($corner)}]
    }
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
