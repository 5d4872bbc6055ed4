[tasks]
equivalent
bounded
fault

[options]
equivalent: mode prove
equivalent: depth 2
bounded: mode bmc
bounded: depth 16
fault: mode prove
fault: depth 10
timeout 1200

[engines]
smtbmc yices

[script]
read_slang --top combiner_miter combiner_release.sv combiner.sv clock_gate.sv sg13g2_slgcp_1.sv combiner_miter.sv
prep -top combiner_miter
async2sync t:$aldff t:$adff
dffunmap
write_rtlil gated.il
exec -expect-return 0 -- python3 ungate.py clk gated.il ungated.il
exec -expect-return 0 -- python3 cut_products.py u_release u_gated ungated.il cut.il
design -reset
read_rtlil cut.il

[files]
rtl/clock_gate.sv
tb/sg13g2_slgcp_1.sv
formal/power/combiner_miter.sv
formal/ungate.py
formal/cut_products.py
combiner_release.sv build/formal/power/combiner_release.sv
equivalent: combiner.sv rtl/combiner.sv
bounded: combiner.sv rtl/combiner.sv
fault: combiner.sv build/formal/power/combiner_fault.sv
