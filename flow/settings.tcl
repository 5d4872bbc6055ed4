# kit views, read from the installed PDK at run time
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $kit/sg13g2_sram/lef/$master.lef
}

# corners: slow for setup, fast for hold
# the SRAMs are characterised at -55 C where the cells are at -40 C
set corners {slow fast}
set corner_cells(slow) sg13g2_stdcell_slow_1p08V_125C
set corner_cells(fast) sg13g2_stdcell_fast_1p32V_m40C
set corner_macros(slow) slow_1p08V_125C
set corner_macros(fast) fast_1p32V_m55C
foreach corner $corners {
    set libs($corner) [list $kit/sg13g2_stdcell/lib/$corner_cells($corner).lib]
    foreach master $macro_masters {
        lappend libs($corner) $kit/sg13g2_sram/lib/${master}_$corner_macros($corner).lib
    }
}

# cells the flow never picks
# the clock gates come only from the clock_gate wrapper, scan flops only from the scan stage
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_antennanp
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# flop and its scan twin
set plain_flop sg13g2_dfrbpq_1
set scan_flop sg13g2_sdfrbpq_1

# clock targets of the specification
set dclk_period 8.477

# routing: signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip
set signal_layers Metal1-Metal5
set site CoreSite

# outline: cells and macros fill 53% of the core, 3:2 with the long side east-west
set target_utilization 0.53
set aspect_ratio 1.5

# macro keep-outs
set halo_pin_edge 40.0
set halo_other 20.0

# build folder and threads come from make
set build $::env(BUILD)
set threads $::env(THREADS)

# the flow times the functional mode, with the test inputs left free
set sdc constraints/churr_demod_func.sdc
