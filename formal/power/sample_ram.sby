[tasks]
equivalent
fault

[options]
mode prove
depth 4
timeout 1200

[engines]
smtbmc z3

[script]
read_slang --top sample_ram_miter sample_ram.sv sample_ram_release.sv clock_gate.sv sg13g2_slgcp_1.sv sample_ram_macro.sv sample_ram_miter.sv
prep -top sample_ram_miter
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
sample_ram_release.sv build/formal/power/sample_ram_release.sv
formal/ungate.py
tb/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
formal/power/sample_ram_macro.sv
formal/power/sample_ram_miter.sv
equivalent: sample_ram.sv rtl/sample_ram.sv
fault: sample_ram.sv build/formal/power/sample_ram_fault.sv
