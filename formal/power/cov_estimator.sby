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
read_slang --top cov_estimator_miter cov_estimator_release.sv cov_estimator.sv clock_gate.sv sg13g2_slgcp_1.sv cov_estimator_miter.sv
prep -top cov_estimator_miter
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
design -reset
read_rtlil ungated.il

[files]
rtl/clock_gate.sv
tb/sg13g2_slgcp_1.sv
formal/power/cov_estimator_miter.sv
formal/ungate.py
cov_estimator_release.sv build/formal/power/cov_estimator_release.sv
equivalent: cov_estimator.sv rtl/cov_estimator.sv
fault: cov_estimator.sv build/formal/power/cov_estimator_fault.sv
