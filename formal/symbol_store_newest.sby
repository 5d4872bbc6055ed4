[tasks]
proof
fault

[options]
mode prove
depth 3
fault: depth 8
timeout 600

[engines]
smtbmc yices

[script]
proof: read_slang --top symbol_store_newest_check symbol_store.sv clock_gate.sv sg13g2_slgcp_1.sv symbol_store_newest_check.sv
fault: read_slang -D MUTANT --top symbol_store_newest_check mutant.sv clock_gate.sv sg13g2_slgcp_1.sv symbol_store_newest_check.sv
# the store's own queue overflow checks are dropped, so overflowing inputs are covered too
select -set queue_checks t:$check a:src=*symbol_store.sv:* a:src=*mutant.sv:* %u %i
select -assert-count 3 @queue_checks
chformal -remove @queue_checks
prep -top symbol_store_newest_check
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
rtl/symbol_store.sv
rtl/clock_gate.sv
tb/sg13g2_slgcp_1.sv
formal/ungate.py
formal/symbol_store_newest_check.sv
fault: mutant.sv build/formal/mutants/newest_c0_d2_stuck_0.sv
