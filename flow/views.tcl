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

# worst setup and hold slack of every signal port, from an input or to an output, at a register or port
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
            set paths [clocked_ends $side $port -path_delay $delay]
            lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        }
        puts $records [join [list $name $direction {*}$slacks] \t]
    }
    close $records
}

# Raw figures for the timing models, in ns: each input's worst check against each clock edge, each reset
# pin's worst bounded path, and each output's late and early arrival at every load of the model's table.
# Data counts from the port's own arrival before its driving cell, a clock from its source.
proc measure_arcs {path loads} {
    set records [open $path w]
    foreach port [signal_ports] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            measure_input $records $port $name
        }
    }
    # the extraction is read again after each load, since the timer keeps the port net's reduction from the
    # load it first saw
    foreach load $loads {
        set_load $load [all_outputs]
        read_extraction
        foreach port [signal_ports] {
            if {[get_property $port direction] eq "output"} {
                measure_output $records $port [get_full_name $port] $load
            }
        }
    }
    close $records
}

proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

proc signal_ports {} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni $clock_ports && [[$block findBTerm $name] getSigType] ni {POWER GROUND}} {
            lappend ports $port
        }
    }
    return $ports
}

# from the path's own points, since a path end's arrival can carry a clock period that its points don't
proc data_delay {path_end} {
    set points [get_property $path_end points]
    return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# the worst path ends of a search that end at a register or port: a set_max_delay from a reset pin also ends
# paths at the test bypass's gate, where the held test_mode stops them (on run rel15a's database the worst
# such end at the fast corner), and those take no clock
proc clocked_ends {args} {
    set ends {}
    foreach end [find_timing_paths {*}$args -group_path_count 20 -endpoint_path_count 1] {
        if {![catch {get_name [get_property $end endpoint_clock]}]} {
            lappend ends $end
        }
    }
    return [lrange $ends 0 0]
}

proc measure_input {records port name} {
    # a port bounded by set_max_delay alone, a reset pin, is one arc whatever clock its paths end at; the
    # timer frees a search's path ends at the next search, so each is read at once
    set bounded {}
    set clocks {}
    foreach delay {max min} {
        foreach end [clocked_ends -from $port -path_delay $delay] {
            lappend bounded [$end is_path_delay]
            lappend clocks [get_name [get_property $end endpoint_clock]]
        }
    }
    set clocks [lsort -unique $clocks]
    if {[llength [lsort -unique $bounded]] > 1} {
        utl::error FLW 43 "$name has bounded and clocked paths, which the model writer does not combine"
    }
    if {[lindex $bounded 0] == 1} {
        if {[llength $clocks] != 1} {
            utl::error FLW 44 "$name is bounded to registers of [llength $clocks] clocks"
        }
        foreach transition {rise fall} {
            foreach end [clocked_ends -${transition}_from $port -path_delay max] {
                puts $records [join [list bound $name $transition $clocks rise max [format %.5f [data_delay $end]] \
                    0 [ns [$end margin]] [get_full_name [get_property $end endpoint]]] \t]
            }
        }
        return
    }
    foreach clock $clocks {
        foreach edge {rise fall} {
            foreach transition {rise fall} {
                foreach delay {max min} {
                    foreach end [find_timing_paths -${transition}_from $port -${edge}_to [get_clocks $clock] \
                        -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                        if {[$end is_path_delay] || ![$end is_check]} {
                            utl::error FLW 45 "$name reaches [get_full_name [get_property $end endpoint]] by\
                                a path that is not a register check"
                        }
                        puts $records [join [list check $name $transition $clock $edge $delay \
                            [format %.5f [data_delay $end]] [ns [$end target_clk_delay]] [ns [$end margin]] \
                            [get_full_name [get_property $end endpoint]]] \t]
                    }
                }
            }
        }
    }
}

proc measure_output {records port name load} {
    foreach clock [all_clocks] {
        if {[llength [find_timing_paths -fall_from $clock -to $port -group_path_count 1]]} {
            utl::error FLW 46 "$name is launched on a falling edge of [get_name $clock], which the model writer\
                does not take"
        }
        foreach transition {rise fall} {
            foreach delay {max min} {
                foreach end [find_timing_paths -rise_from $clock -${transition}_to $port -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1] {
                    set arrival [get_property [lindex [get_property $end points] end] arrival]
                    puts $records [join [list output $name $transition [get_name $clock] rise $delay \
                        [format %.5f $arrival] $load 0 [get_full_name [get_property $end startpoint]]] \t]
                }
            }
        }
    }
}

proc read_extraction {} {
    set spef $::env(VIEW_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

# the driving cell's delay into each model pin: a clock's arrival, and a data input's first step after its port
proc record_pins {path} {
    set records [open $path w]
    foreach clock [all_clocks] {
        set pin [get_pins u_block/[get_full_name [get_property $clock sources]]]
        foreach delay {max min} {
            foreach edge {rise fall} {
                set arrival [expr {[get_property $pin arrival_${delay}_$edge] - [sta::time_sta_ui [$clock time $edge]]}]
                puts $records [join [list clock [get_name $clock] $edge $delay [format %.5f $arrival]] \t]
            }
        }
    }
    foreach port [signal_ports] {
        if {[get_property $port direction] ne "input"} {
            continue
        }
        foreach transition {rise fall} {
            foreach delay {max min} {
                foreach end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1] {
                    set points [get_property $end points]
                    puts $records [join [list data [get_full_name $port] $transition $delay [format %.5f \
                        [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]]] \t]
                }
            }
        }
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
    read_extraction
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
    if {[info exists ::env(VIEW_ARRIVALS)] && $::env(VIEW_ARRIVALS) ne ""} {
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
    if {[info exists ::env(VIEW_ARCS)]} {
        measure_arcs $::env(VIEW_ARCS) $::env(VIEW_LOADS)
    }
}

# The timer's own model gives the pins, their loads, the clock insertion and the output transitions that the
# models keep. It counts a clock port's driving cell into every arc, so it is written from copies of the
# constraints that drive only the other inputs. Its arcs leave out the derates, and flow/timing_model.py
# replaces them.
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
    set mode $::env(VIEW_MODE)
    read_sdc $copies/${top}_$mode.sdc
    set library ${top}_${mode}_$::env(VIEW_CORNER)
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
    set source "$top, mode $mode, $::env(VIEW_CORNER) corner, from $::env(VIEW_ORIGIN)"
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
    set file [open $work/${library}_timer.lib w]
    puts -nonewline $file $text
    close $file
}

# The model alone in a top of its own, under the hand-off constraints, with the late model for setup and
# the early one for hold. With VIEW_PINS it also writes the delay of each input's driving cell into the
# model's pin, which the models then leave out of their arcs.
if {$step eq "model_check"} {
    read_lef $tech_lef
    read_lef $views/$top.lef
    read_liberty [lindex $libs($::env(VIEW_CORNER)) 0]
    read_liberty -max $::env(VIEW_MODEL_MAX)
    read_liberty -min $::env(VIEW_MODEL_MIN)
    read_verilog $work/wrapper.v
    link_design ${top}_wrapper
    set ::churr_demod_corner $::env(VIEW_CORNER)
    read_sdc $::env(VIEW_SDC)
    record_ports $::env(VIEW_RECORDS)
    if {[info exists ::env(VIEW_PINS)]} {
        record_pins $::env(VIEW_PINS)
    }
}
