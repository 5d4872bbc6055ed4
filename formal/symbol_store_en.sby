[tasks]
equivalent
fault

[options]
mode prove
depth 3
timeout 1200

[engines]
smtbmc z3

[script]
read_slang --top symbol_store_miter symbol_store.sv mutant.sv clock_gate.sv sg13g2_slgcp_1.sv symbol_ram.sv symbol_macro.sv symbol_path.sv symbol_store_miter.sv
select -set queue_checks t:$check a:src=*symbol_store.sv:* a:src=*mutant.sv:* %u %i
select -assert-count 6 @queue_checks
chformal -remove @queue_checks
prep -top symbol_store_miter
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
rtl/symbol_store.sv
rtl/symbol_ram.sv
rtl/clock_gate.sv
tb/sg13g2_slgcp_1.sv
formal/ungate.py
formal/symbol_macro.sv
formal/symbol_path.sv
formal/symbol_store_miter.sv
equivalent: mutant.sv build/formal/mutants/ram_en4_stuck_1.sv
fault: mutant.sv build/formal/mutants/ram_en4_no_read.sv
