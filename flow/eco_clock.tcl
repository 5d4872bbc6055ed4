# Clock edits of the ECO's first round, judged on sign-off's extraction of the routed tree, and the clock
# figures by which every round is judged. The figures the tree and balance stages work from are estimates:
# on flow8's routed database (signoff-5) the weight solver's output clock leaves ran 560 to 710 um to four
# or five registers each, 0.19 to 0.28 ns of slew at the slow corner, and three SRAM clocks came out 0.03
# to 0.05 ns earlier than the latest register less the skew limit.

# pin slew at the slow corner over which a dclk leaf net is split, at most this many loads and this span
# (um) a group; sign-off's limit is 150 ps at the typical corner, which flow8's leaves read 0.81 times
# their slow slew
set eco_clock_slew 0.15
set eco_clock_group 8
set eco_clock_span 200
set eco_clock_buffer sg13g2_buf_8
# an SRAM clock earlier than the latest register less this is delayed by one buffer beside its pins, while
# it stays the SRAM lead ahead of its capture registers; a buf_4 there drives one or two SRAM clock pins
# over a few um, which the slow corner gives about this delay (a buffer at the branch's last buffer would
# drive the branch's whole wire again: 0.14 to 0.22 ns on flow8's database)
set eco_clock_window 0.56
set eco_clock_sram_stage 0.08

proc dclk_sinks {} {
    set block [ord::get_db_block]
    set pins [lmap entry [dict get [flops_by_clock $block] dclk] {[lindex $entry 0] findITerm CLK}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return [list $pins $macros]
}

proc pin_slew {iterm} {
    return [get_property [get_pins [$iterm getName /]] slew_max]
}

# dclk skew over every sink, SRAM clock pins included, the latest register, and the number of dclk
# register and SRAM clock pins over the slew of a split
proc clock_figures {} {
    global eco_clock_slew
    lassign [dclk_sinks] pins macros
    set latest 0.0
    set earliest 1e9
    set slow 0
    foreach iterm [concat $pins [concat {*}[lmap macro $macros {macro_clock_pins $macro}]]] {
        set arrival [late_arrival $iterm]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        if {[pin_slew $iterm] > $eco_clock_slew} {
            incr slow
        }
    }
    return [list [expr {$latest - $earliest}] $slow]
}

# a buffer at the centre of each group of a slow leaf net's loads
proc split_slow_clock_nets {prefix} {
    global eco_clock_slew eco_clock_group eco_clock_span eco_clock_buffer
    set block [ord::get_db_block]
    lassign [dclk_sinks] pins macros
    set nets {}
    foreach iterm $pins {
        if {[pin_slew $iterm] > $eco_clock_slew} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    set added 0
    dict for {name net} $nets {
        set loads [load_pins $net]
        set groups [split_loads $loads $eco_clock_group [expr {$eco_clock_span * [$block getDbUnitsPerMicron]}]]
        foreach group $groups {
            lassign [centroid $group] x y
            clock_buffer ${prefix}_$added $eco_clock_buffer $net $group $x $y
            incr added
        }
        utl::report "clock net $name: [llength $loads] loads in [llength $groups] groups"
    }
    return $added
}

# one buffer ahead of each SRAM clock that is earlier than the window allows
proc delay_early_macro_clocks {prefix} {
    global eco_clock_window eco_clock_sram_stage sram_clock_lead sram_clock_buffer
    lassign [dclk_sinks] pins macros
    set latest 0.0
    foreach iterm $pins {
        set latest [expr {max($latest, [late_arrival $iterm])}]
    }
    set added 0
    foreach macro $macros {
        set clock_pins [macro_clock_pins $macro]
        set arrival [late_arrival [lindex $clock_pins 0]]
        if {$arrival >= $latest - $eco_clock_window} {
            continue
        }
        set earliest 1e9
        foreach flop [read_captures $macro] {
            set earliest [expr {min($earliest, [late_arrival [$flop findITerm CLK]])}]
        }
        set net [[lindex $clock_pins 0] getNet]
        set stage $eco_clock_sram_stage
        if {$arrival + $stage > $earliest - $sram_clock_lead} {
            utl::warn FLW 76 [format "%s clock at %.3f ns left early: one stage more (%.3f ns) would bring it within %.2f ns of its capture registers" \
                [$macro getName] $arrival $stage $sram_clock_lead]
            continue
        }
        lassign [centroid $clock_pins] x y
        clock_buffer ${prefix}_$added $sram_clock_buffer $net $clock_pins $x $y
        utl::report [format "%s clock at %.3f ns, latest register %.3f ns, capture registers from %.3f ns: one buffer" \
            [$macro getName] $arrival $latest $earliest]
        incr added
    }
    return $added
}
