[tasks]
equivalent
fault
unmapped

[options]
equivalent: mode prove
fault: mode bmc
unmapped: mode bmc
equivalent: depth 2
fault: depth 8
unmapped: depth 2
timeout 1200

[engines]
smtbmc yices

[script]
read_slang --top weight_solver_equiv weight_solver.sv weight_solver_release.sv clock_gate.sv sg13g2_slgcp_1.sv weight_solver_equiv.sv
prep -top weight_solver_equiv
~unmapped: memory_map
~unmapped: opt_clean
~unmapped: select -assert-none t:$mem t:$mem_v2
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
exec -expect-return 0 -- python3 cut_products.py u_release u_power ungated.il cut.il
design -reset
read_rtlil cut.il

[files]
weight_solver_release.sv build/formal/power/weight_solver_release.sv
rtl/clock_gate.sv
tb/sg13g2_slgcp_1.sv
formal/power/weight_solver_equiv.sv
formal/ungate.py
formal/cut_products.py
equivalent: weight_solver.sv rtl/weight_solver.sv
unmapped: weight_solver.sv rtl/weight_solver.sv
fault: weight_solver.sv build/formal/power/weight_solver_fault.sv
