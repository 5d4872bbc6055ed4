yosys -import
source flow/settings.tcl

set top $::env(DESIGN_TOP)
set reports $build/reports
file mkdir $reports

# kit cells and macros as black boxes
foreach lib $libs(slow) {
    read_liberty -lib $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --top $top {*}$::env(DESIGN_FILES)
hierarchy -check -top $top

# assertions and prints are for simulation
chformal -remove
delete t:\$print

# the solver and the combiner keep their own modules, so that their arithmetic is mapped as one piece
foreach module {weight_solver combiner} {
    set found [string trim [tee -q -s result.string select -list-mod $module\$*]]
    if {[llength $found] == 1} {
        yosys rename $found $module
        chtype -map $found $module
        setattr -mod -set keep_hierarchy 1 $module
    }
}

# Register arrays become one flip-flop per element before synth's memory passes, which would otherwise widen
# them (four 14-bit elements of partial_high into one 56-bit word) and so break the register pairing of
# sign-off's rtl check (run record rtl-1).
yosys proc
memory_collect
memory_map

# everything else flat, with the instance paths of the RTL
# multipliers as Booth arrays and carry chains as Kogge-Stone trees, for the dclk period
synth -top $top -booth -run :fine
flatten -separator /
synth -top $top -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:

# registers named after their RTL signals, before unused aliases go, so that a flip-flop keeps its own
# register's name and not that of a top-level net it drives
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flops: reset flops only, so that each has the scan twin of the scan stage
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $libs(slow) 0] {*}$dont_use_args
opt

setundef -zero

# logic mapped for delay against the logic budget, buffers removed again in the floorplan stage
set abc_script $build/abc_delay.script
set file [open $abc_script w]
# yosys puts -D and the target for {D}; without it in the script the mapping had no delay target at all
puts $file "strash\ndch\nmap {D} -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c {D}\ndnsize -c {D}"
close $file
set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell sg13g2_buf_4\nset_load 0.03"
close $file
abc -script $abc_script -liberty [lindex $libs(slow) 0] {*}$dont_use_args -constr $constr \
    -D [expr {round($logic_budget * 1000)}]

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $reports/synth_check.txt check -assert -mapped
set liberty_args {}
foreach lib $libs(slow) {
    lappend liberty_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat -top $top -hierarchy {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
