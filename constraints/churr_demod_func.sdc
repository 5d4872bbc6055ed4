# clocks
create_clock -name dclk -period 8.477 [get_ports dclk]
create_clock -name rxclk0 -period 33.908 [get_ports rxclk0]
create_clock -name rxclk1 -period 33.908 [get_ports rxclk1]
create_clock -name rclk -period 40.0 [get_ports rclk]

# functional mode: scan shift and the test bypass of the reset synchronizers are off
set_case_analysis 0 [get_ports scan_en]
# functional mode: test mode off
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] churr_demod_common.sdc]

# lanes: every bit valid from 5.0 ns before to 5.0 ns after each edge at the pin, I and frame taken on the
# rising edge and Q on the falling edge, so the window opens 16.954 - 5.0 ns after the other edge
foreach lane {0 1} {
    set lane_inputs [get_ports [list rx${lane}_data* rx${lane}_frame]]
    set_input_delay -clock rxclk$lane -max 11.954 $lane_inputs
    set_input_delay -clock rxclk$lane -min 5.0 $lane_inputs
    set_input_delay -clock rxclk$lane -clock_fall -max 11.954 -add_delay $lane_inputs
    set_input_delay -clock rxclk$lane -clock_fall -min 5.0 -add_delay $lane_inputs
}

# output stream to the decoder
set dclk_outside [at_mean_arrival dclk]
set_input_delay {*}$dclk_outside -max 3.4 [get_ports out_ready]
set_input_delay {*}$dclk_outside -min 0.0 [get_ports out_ready]
set stream [get_ports {out_valid out_i* out_q* out_carrier* out_first}]
set_output_delay {*}$dclk_outside -max 3.4 $stream
set_output_delay {*}$dclk_outside -min 0.0 $stream

# slot strobe
set_input_delay {*}$dclk_outside -max 3.8 [get_ports slot_strobe]
set_input_delay {*}$dclk_outside -min 0.0 [get_ports slot_strobe]

# register ring
set rclk_outside [at_mean_arrival rclk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$rclk_outside -max 20.0 $ring_inputs
set_input_delay {*}$rclk_outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$rclk_outside -max 20.0 $ring_outputs
set_output_delay {*}$rclk_outside -min 0.0 $ring_outputs

source [file join [file dirname [info script]] churr_demod_scan.sdc]
