# Sign-off's extraction read into the flow's own database. Its names are flat and keep the netlist's
# slashes, and the flow's names match them when every slash is read as a divider, except where a name
# mixes a plain and an escaped slash: the clock gate cells inside the weight solver's gate wrappers
# (u_weight_solver/u_hold_gate\/u_cell). Those are looked up with every slash escaped, and given their own
# names back once read. A name that still matches nothing would leave a net timed without its wires, so it
# stops the session.
proc read_extraction {corner spef} {
    set block [ord::get_db_block]
    set renamed {}
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[regexp {(^|[^\\])/} $name] && [string first "\\/" $name] >= 0} {
            $object rename [regsub -all {(^|[^\\])/} $name {\1\\/}]
            lappend renamed $object $name
        }
    }
    utl::teeStringBegin
    read_spef -corner $corner $spef
    set messages [utl::teeStringEnd]
    foreach {object name} $renamed {
        $object rename $name
    }
    set unmatched [regexp -all -inline -line {^\[WARNING STA-16\d\d\].*} $messages]
    if {[llength $unmatched]} {
        utl::error FLW 75 "[llength $unmatched] names of $spef not found, the first: [lindex $unmatched 0]"
    }
    utl::report "parasitics of the $corner corner from $spef, [expr {[llength $renamed] / 2}] names looked up with escaped slashes"
}
