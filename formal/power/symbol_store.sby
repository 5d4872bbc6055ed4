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
read_slang --top symbol_store_miter symbol_store.sv symbol_store_release.sv clock_gate.sv sg13g2_slgcp_1.sv symbol_store_miter.sv
select -set queue_checks t:$check a:src=*symbol_store.sv:* a:src=*symbol_store_release.sv:* %u %i
select -assert-count 6 @queue_checks
chformal -remove @queue_checks
prep -top symbol_store_miter
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
symbol_store_release.sv build/formal/power/symbol_store_release.sv
formal/ungate.py
tb/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
formal/power/symbol_store_miter.sv
equivalent: symbol_store.sv rtl/symbol_store.sv
fault: symbol_store.sv build/formal/power/symbol_store_fault.sv
