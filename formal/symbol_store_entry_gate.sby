[tasks]
equivalent
fault

[options]
mode prove
depth 2
fault: depth 8
timeout 1200

[engines]
smtbmc yices

[script]
equivalent: read_slang --top symbol_store_entry_gate_miter symbol_store.sv mutant.sv clock_gate.sv sg13g2_slgcp_1.sv symbol_store_entry_gate_miter.sv
fault: read_slang -D OUTPUTS_ONLY --top symbol_store_entry_gate_miter symbol_store.sv mutant.sv clock_gate.sv sg13g2_slgcp_1.sv symbol_store_entry_gate_miter.sv
# the unit's own queue overflow checks are dropped from both copies, so overflowing inputs are covered too
select -set queue_checks t:$check a:src=*symbol_store.sv:* a:src=*mutant.sv:* %u %i
select -assert-count 6 @queue_checks
chformal -remove @queue_checks
prep -top symbol_store_entry_gate_miter
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
rtl/symbol_store.sv
rtl/clock_gate.sv
tb/sg13g2_slgcp_1.sv
formal/ungate.py
formal/symbol_store_entry_gate_miter.sv
equivalent: mutant.sv build/formal/mutants/entry_gate_c2e3_test_stuck_1.sv
fault: mutant.sv build/formal/mutants/entry_gate_c2e3_enable_stuck_0.sv
