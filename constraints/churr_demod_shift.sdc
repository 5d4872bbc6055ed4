# clocks: scan shift at 25 MHz on all four clock pins
create_clock -name dclk -period 40.0 [get_ports dclk]
create_clock -name rxclk0 -period 40.0 [get_ports rxclk0]
create_clock -name rxclk1 -period 40.0 [get_ports rxclk1]
create_clock -name rclk -period 40.0 [get_ports rclk]

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the reset synchronizers are bypassed, so the reset pins reach the flops directly
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] churr_demod_common.sdc]

# functional ports: 25% of their clock's period each way
foreach {clock inputs outputs} {
    rxclk0 {rx0_data* rx0_frame} {}
    rxclk1 {rx1_data* rx1_frame} {}
    dclk {out_ready slot_strobe} {out_valid out_i* out_q* out_carrier* out_first}
    rclk {ring_in_valid ring_in_data*} {ring_out_valid ring_out_data*}
} {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    }
}

source [file join [file dirname [info script]] churr_demod_scan.sdc]
