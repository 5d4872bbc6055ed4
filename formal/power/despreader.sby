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
read_slang --top despreader_miter despreader_release.sv despreader.sv clock_gate.sv sg13g2_slgcp_1.sv despreader_miter.sv
prep -top despreader_miter
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
rtl/clock_gate.sv
tb/sg13g2_slgcp_1.sv
formal/power/despreader_miter.sv
formal/ungate.py
despreader_release.sv build/formal/power/despreader_release.sv
equivalent: despreader.sv rtl/despreader.sv
fault: despreader.sv build/formal/power/despreader_fault.sv
