[tasks]
unit
equivalent
fault

[options]
mode prove
depth 3
unit: depth 4
fault: depth 24
timeout 1200

[engines]
smtbmc yices

[script]
unit: read_slang --top slot_timer_history_miter slot_timer.sv mutant.sv clock_gate.sv sg13g2_slgcp_1.sv slot_timer_history_miter.sv
unit: prep -top slot_timer_history_miter
equivalent: read_slang --top slot_timer_history_despreader_miter slot_timer.sv mutant.sv despreader.sv clock_gate.sv sg13g2_slgcp_1.sv slot_timer_history_despreader_miter.sv
fault: read_slang -D OUTPUTS_ONLY --top slot_timer_history_despreader_miter slot_timer.sv mutant.sv despreader.sv clock_gate.sv sg13g2_slgcp_1.sv slot_timer_history_despreader_miter.sv
~unit: prep -top slot_timer_history_despreader_miter
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
rtl/slot_timer.sv
rtl/despreader.sv
rtl/clock_gate.sv
tb/sg13g2_slgcp_1.sv
formal/ungate.py
formal/slot_timer_history_miter.sv
formal/slot_timer_history_despreader_miter.sv
unit: mutant.sv build/formal/mutants/pn_history_q7_hold_inverted.sv
equivalent: mutant.sv build/formal/mutants/pn_history_q7_hold_inverted.sv
fault: mutant.sv build/formal/mutants/pn_history_q0_shift_inverted.sv
