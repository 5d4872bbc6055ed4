# surviving mutants proved equivalent to the original by k-induction, each in a miter of both copies, or
# answered by a property proved on the original; a proof passes only on sby's PASS by induction, so a
# failure, time-out, unknown result or error fails it
PYTHON ?= python3
FORMAL := build/formal
MUTANT_FILES := $(FORMAL)/mutants

.PHONY: proofs proofs-fault proof-output-mask proof-ram-en4 proof-output-mask-fault proof-ram-en4-fault
.PHONY: proof-entry-gate-c2e3 proof-pn-history-q7 proof-entry-gate-c2e3-fault proof-pn-history-q7-fault

proofs: proof-output-mask proof-ram-en4 proof-entry-gate-c2e3 proof-pn-history-q7

# weight_solver with output_mask never reset
proof-output-mask:
	$(PYTHON) formal/mutate.py output_mask_unreset $(MUTANT_FILES)/output_mask_unreset.sv
	sby -f -d $(FORMAL)/weight_solver_mask_equivalent formal/weight_solver_mask.sby equivalent
	grep -q "successful proof by k-induction" $(FORMAL)/weight_solver_mask_equivalent/logfile.txt
	grep -q "^PASS " $(FORMAL)/weight_solver_mask_equivalent/status

# symbol_store with ram_en[4] stuck at 1, with buffer c2a0
proof-ram-en4:
	$(PYTHON) formal/mutate.py ram_en4_stuck_1 $(MUTANT_FILES)/ram_en4_stuck_1.sv
	sby -f -d $(FORMAL)/symbol_store_en_equivalent formal/symbol_store_en.sby equivalent
	grep -q "successful proof by k-induction" $(FORMAL)/symbol_store_en_equivalent/logfile.txt
	grep -q "^PASS " $(FORMAL)/symbol_store_en_equivalent/status

# symbol_store with the test enable of carrier 2's entry 3 gate stuck at 1; scan_en stays a free input
proof-entry-gate-c2e3:
	$(PYTHON) formal/mutate.py entry_gate_c2e3_test_stuck_1 $(MUTANT_FILES)/entry_gate_c2e3_test_stuck_1.sv
	sby -f -d $(FORMAL)/symbol_store_entry_gate_equivalent formal/symbol_store_entry_gate.sby equivalent
	grep -q "successful proof by k-induction" $(FORMAL)/symbol_store_entry_gate_equivalent/logfile.txt
	grep -q "^PASS " $(FORMAL)/symbol_store_entry_gate_equivalent/status

# slot_timer with bit 7 of pn_history_q inverted on the hold path. The slot timer alone is not
# equivalent, since a chip start without a chip advance (a strobe before the PN lock) inverts the bit,
# so its own miter must fail. The despreader is the only reader of pn_history_q, and the pair of both
# units is proved equivalent at every output of either.
proof-pn-history-q7:
	$(PYTHON) formal/mutate.py pn_history_q7_hold_inverted $(MUTANT_FILES)/pn_history_q7_hold_inverted.sv
	! sby -f -d $(FORMAL)/slot_timer_history_unit formal/slot_timer_history.sby unit
	grep -q "^FAIL " $(FORMAL)/slot_timer_history_unit/status
	grep "counterexample trace \[basecase\]" $(FORMAL)/slot_timer_history_unit/logfile.txt
	sby -f -d $(FORMAL)/slot_timer_history_equivalent formal/slot_timer_history.sby equivalent
	grep -q "successful proof by k-induction" $(FORMAL)/slot_timer_history_equivalent/logfile.txt
	grep -q "^PASS " $(FORMAL)/slot_timer_history_equivalent/status

# the same miters and checks must fail, with a counterexample, on mutants that are not equivalent
proofs-fault: proof-output-mask-fault proof-ram-en4-fault proof-entry-gate-c2e3-fault proof-pn-history-q7-fault

# solve_done never reset
proof-output-mask-fault:
	$(PYTHON) formal/mutate.py solve_done_unreset $(MUTANT_FILES)/solve_done_unreset.sv
	! sby -f -d $(FORMAL)/weight_solver_mask_fault formal/weight_solver_mask.sby fault
	grep -q "^FAIL " $(FORMAL)/weight_solver_mask_fault/status
	grep "counterexample trace \[basecase\]" $(FORMAL)/weight_solver_mask_fault/logfile.txt
	grep "failed assertion" $(FORMAL)/weight_solver_mask_fault/logfile.txt

# reads of buffer c2a0 dropped, its writes kept
proof-ram-en4-fault:
	$(PYTHON) formal/mutate.py ram_en4_no_read $(MUTANT_FILES)/ram_en4_no_read.sv
	! sby -f -d $(FORMAL)/symbol_store_en_fault formal/symbol_store_en.sby fault
	grep -q "^FAIL " $(FORMAL)/symbol_store_en_fault/status
	grep "counterexample trace \[basecase\]" $(FORMAL)/symbol_store_en_fault/logfile.txt
	grep "failed assertion" $(FORMAL)/symbol_store_en_fault/logfile.txt

# the enable of carrier 2's entry 3 gate stuck at 0
proof-entry-gate-c2e3-fault:
	$(PYTHON) formal/mutate.py entry_gate_c2e3_enable_stuck_0 $(MUTANT_FILES)/entry_gate_c2e3_enable_stuck_0.sv
	! sby -f -d $(FORMAL)/symbol_store_entry_gate_fault formal/symbol_store_entry_gate.sby fault
	grep -q "^FAIL " $(FORMAL)/symbol_store_entry_gate_fault/status
	grep "counterexample trace \[basecase\]" $(FORMAL)/symbol_store_entry_gate_fault/logfile.txt
	grep "failed assertion" $(FORMAL)/symbol_store_entry_gate_fault/logfile.txt

# bit 0 of pn_history_q inverted on the shift path, which changes the code of every chip since the lock
proof-pn-history-q7-fault:
	$(PYTHON) formal/mutate.py pn_history_q0_shift_inverted $(MUTANT_FILES)/pn_history_q0_shift_inverted.sv
	! sby -f -d $(FORMAL)/slot_timer_history_fault formal/slot_timer_history.sby fault
	grep -q "^FAIL " $(FORMAL)/slot_timer_history_fault/status
	grep "counterexample trace \[basecase\]" $(FORMAL)/slot_timer_history_fault/logfile.txt
	grep "failed assertion" $(FORMAL)/slot_timer_history_fault/logfile.txt
