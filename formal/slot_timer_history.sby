[tasks]
equivalent
locked
fault

[options]
mode prove
depth 4
timeout 1200

[engines]
smtbmc yices

[script]
equivalent: read_slang --top slot_timer_history_miter slot_timer.sv mutant.sv clock_gate.sv sg13g2_slgcp_1.sv slot_timer_history_miter.sv
~equivalent: read_slang -D LOCKED_BITS --top slot_timer_history_miter slot_timer.sv mutant.sv clock_gate.sv sg13g2_slgcp_1.sv slot_timer_history_miter.sv
prep -top slot_timer_history_miter
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
rtl/slot_timer.sv
rtl/clock_gate.sv
tb/sg13g2_slgcp_1.sv
formal/ungate.py
formal/slot_timer_history_miter.sv
equivalent: mutant.sv build/formal/mutants/pn_history_q7_hold_inverted.sv
locked: mutant.sv build/formal/mutants/pn_history_q7_hold_inverted.sv
fault: mutant.sv build/formal/mutants/pn_history_q7_shift_inverted.sv
