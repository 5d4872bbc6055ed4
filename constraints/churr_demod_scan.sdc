# scan ports: 25% of the chain clock's period each way, in both modes
# the chains are the dclk chains, then one each for rxclk0, rxclk1 and rclk
set scan_width [llength [get_ports scan_in*]]
set scan_clocks {}
for {set chain 0} {$chain < $scan_width - 3} {incr chain} {
    lappend scan_clocks dclk
}
lappend scan_clocks rxclk0 rxclk1 rclk

set chain 0
foreach clock $scan_clocks {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set scan_input [get_ports [format {scan_in[%d]} $chain]]
    set_input_delay {*}$outside -max $budget $scan_input
    set_input_delay {*}$outside -min 0.0 $scan_input
    set scan_output [get_ports [format {scan_out[%d]} $chain]]
    set_output_delay {*}$outside -max $budget $scan_output
    set_output_delay {*}$outside -min 0.0 $scan_output
    incr chain
}

# the scan enable and the test mode reach every domain, and are timed on dclk
set outside [at_mean_arrival dclk]
set budget [expr {0.25 * [get_property [get_clocks dclk] period]}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
