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
read_slang --top weight_solver_miter weight_solver.sv mutant.sv clock_gate.sv sg13g2_slgcp_1.sv weight_solver_miter.sv
prep -top weight_solver_miter
memory_map
opt_clean
select -assert-none t:$mem t:$mem_v2
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
rtl/weight_solver.sv
rtl/clock_gate.sv
tb/sg13g2_slgcp_1.sv
formal/weight_solver_miter.sv
formal/ungate.py
equivalent: mutant.sv build/formal/mutants/output_mask_unreset.sv
fault: mutant.sv build/formal/mutants/solve_done_unreset.sv
