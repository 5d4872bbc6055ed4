source flow/settings.tcl
source flow/load.tcl

set_thread_count $threads
read_libraries
read_abstracts
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 1 "no scan_en port"
}

# every flop becomes its scan twin, with the enable on scan_en and the data input left for stitching
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $scan_flop} {
        continue
    }
    if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp_* [$master getName]]} {
        continue
    }
    if {[$master getName] ne $plain_flop} {
        utl::error FLW 2 "[$inst getName] is a [$master getName], which has no scan twin"
    }

    # the twin has two more pins, so the flop is made again under its own name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
utl::report "scan flops: $swapped"

write_db $build/2_scan.odb
