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
read_slang --top symbol_ram_miter symbol_ram.sv symbol_ram_release.sv clock_gate.sv sg13g2_slgcp_1.sv symbol_ram_macro.sv symbol_ram_miter.sv
prep -top symbol_ram_miter
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
symbol_ram_release.sv build/formal/power/symbol_ram_release.sv
formal/ungate.py
tb/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
formal/power/symbol_ram_macro.sv
formal/power/symbol_ram_miter.sv
equivalent: symbol_ram.sv rtl/symbol_ram.sv
fault: symbol_ram.sv build/formal/power/symbol_ram_fault.sv
