[tasks]
equivalent
fault

[options]
mode prove
depth 4
fault: depth 10
timeout 1200

[engines]
smtbmc z3

[script]
read_slang --top slot_timer_miter slot_timer_release.sv slot_timer.sv clock_gate.sv sg13g2_slgcp_1.sv slot_timer_miter.sv
prep -top slot_timer_miter
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
rtl/clock_gate.sv
tb/sg13g2_slgcp_1.sv
formal/power/slot_timer_miter.sv
formal/ungate.py
slot_timer_release.sv build/formal/power/slot_timer_release.sv
equivalent: slot_timer.sv rtl/slot_timer.sv
fault: slot_timer.sv build/formal/power/slot_timer_fault.sv
