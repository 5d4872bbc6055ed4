source flow/settings.tcl

# One corner a session: with several loaded, a timing model takes the slow corner's clock to output.
set top $::env(DESIGN_TOP)
set views $::env(VIEWS)
set work $views/work
set step $::env(VIEW_STEP)
if {$step ni {layout flat model model_check}} {
    utl::error FLW 42 "no view step $step"
}
file mkdir $work
set_thread_count $threads

# worst setup and hold slack of every signal port, from an input or to an output
proc record_ports {path} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set records [open $path w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports || [[$block findBTerm $name] getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths $side $port -path_delay $delay]
            lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        }
        puts $records [join [list $name $direction {*}$slacks] \t]
    }
    close $records
}

# sign-off's export of the routed database, whose names its extraction follows, at one corner
proc load_routed {} {
    global libs
    foreach lib $libs($::env(VIEW_CORNER)) {
        read_liberty $lib
    }
    read_db $::env(VIEW_DATABASE)
    set spef $::env(VIEW_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set ::clock_tree_built 1
    set ::churr_demod_corner $::env(VIEW_CORNER)
}

# abstract, netlist, and a top that holds the block alone for timing its model
if {$step eq "layout"} {
    read_db $::env(VIEW_DATABASE)
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog -remove_cells $fill_cells $views/$top.v

    set directions {}
    set indices {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> name index]} {
            dict lappend indices $name $index
        }
        dict set directions $name [string tolower [$bterm getIoType]]
    }
    set names [dict keys $directions]
    set wrapper [open $work/wrapper.v w]
    puts $wrapper "module ${top}_wrapper ([join $names {, }]);"
    foreach name $names {
        set range ""
        if {[dict exists $indices $name]} {
            set bits [dict get $indices $name]
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        puts $wrapper "  [dict get $directions $name] $range$name;"
    }
    puts $wrapper "  $top u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
}

# Flat timing of the routed database under one mode's constraints. Under the committed ones, the port budgets
# count from the clock arrival at the register that the helper finds nearest the mean, early for the early side
# of a check and late for the late side; those arrivals are the figures that the hand-off constraints take.
if {$step eq "flat"} {
    load_routed
    read_sdc $::env(VIEW_SDC)
    record_ports $::env(VIEW_RECORDS)
    if {[info exists ::env(VIEW_ARRIVALS)]} {
        set arrivals [open $::env(VIEW_ARRIVALS) w]
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            set keys [array names ::clock_arrival::chosen $clock,*]
            if {[llength $keys] != 1} {
                utl::error FLW 41 "the constraints count $clock's port budgets from [llength $keys] registers"
            }
            set pin $::clock_arrival::chosen([lindex $keys 0])
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            puts $arrivals [join [list $clock [format %.3f $early] [format %.3f $late] [get_full_name $pin] \
                [format %.3f [mean_clock_arrival $clock]]] \t]
        }
        close $arrivals
    }
}

# The timing model counts a clock port's driving cell into every arc, so it is written from copies of the
# constraints that drive only the other inputs.
if {$step eq "model"} {
    load_routed
    set copies $work/model_constraints
    file mkdir $copies
    foreach path [glob constraints/*.sdc] {
        set file [open $path]
        set text [read $file]
        close $file
        set file [open $copies/[file tail $path] w]
        puts -nonewline $file [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]}]
        close $file
    }
    read_sdc $copies/${top}_func.sdc
    set library ${top}_func_$::env(VIEW_CORNER)
    write_timing_model -library_name $library -cell_name $top $work/$library.lib

    # The model gives the supplies as plain inputs and its area as the sum of the cells'; the top reads the
    # supplies as power pins and the area as the outline's.
    set file [open $work/$library.lib]
    set text [read $file]
    close $file
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
    set voltage [lindex [regexp -inline -line {^\s*nom_voltage\s*:\s*([0-9.]+)} $text] 1]
    set source "$top, mode func, $::env(VIEW_CORNER) corner, written by flow/views.tcl from $::env(VIEW_ORIGIN)"
    set edits [list \
        {comment\s*:\s*"";} "comment : \"$source\";" \
        {(voltage_unit\s*:\s*"1v";)} "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" \
        {area : [0-9.]+ *\n} "area : $area;\n" \
        {pin\("VDD"\) \{[^{}]*\}} "pg_pin(\"VDD\") {\n      pg_type : primary_power;\n      voltage_name : \"VDD\";\n    }" \
        {pin\("VSS"\) \{[^{}]*\}} "pg_pin(\"VSS\") {\n      pg_type : primary_ground;\n      voltage_name : \"VSS\";\n    }"]
    foreach {pattern replacement} $edits {
        if {![regsub $pattern $text $replacement text]} {
            utl::error FLW 40 "the timing model has no match for $pattern"
        }
    }
    set file [open $views/$library.lib w]
    puts -nonewline $file $text
    close $file
}

# the model alone in a top of its own, under the hand-off constraints
if {$step eq "model_check"} {
    read_lef $tech_lef
    read_lef $views/$top.lef
    set library ${top}_func_$::env(VIEW_CORNER)
    read_liberty [lindex $libs($::env(VIEW_CORNER)) 0]
    read_liberty $views/$library.lib
    read_verilog $work/wrapper.v
    link_design ${top}_wrapper
    set ::churr_demod_corner $::env(VIEW_CORNER)
    read_sdc $::env(VIEW_SDC)
    record_ports $::env(VIEW_RECORDS)
}
