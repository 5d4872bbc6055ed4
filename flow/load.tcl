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
# functional constraints by leaving the scan enable free; test mode stays off, since it only ever changes
# with the clocks stopped.
proc read_constraints {} {
    global sdc
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING STA-\d+\].*} $messages warning]} {
        utl::error FLW 10 "constraints: $warning"
    }
    unset_case_analysis [get_ports scan_en]
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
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
