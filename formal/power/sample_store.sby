[tasks]
equivalent
fault

[options]
mode prove
equivalent: depth 4
# a write of a taken sample needs the lane reset released and two pointer stages
fault: depth 16
timeout 1200

[engines]
smtbmc z3

[script]
read_slang --top sample_store_miter sample_store.sv sample_store_release.sv sync_cell.sv reset_sync.sv sample_store_miter.sv
prep -top sample_store_miter

[files]
sample_store_release.sv build/formal/power/sample_store_release.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
formal/power/sample_store_miter.sv
equivalent: sample_store.sv rtl/sample_store.sv
fault: sample_store.sv build/formal/power/sample_store_fault.sv
