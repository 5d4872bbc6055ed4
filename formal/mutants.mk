# surviving mutants proved equivalent to the original by k-induction, each in a miter of both copies; a
# proof passes only on sby's PASS by induction, so a failure, time-out, unknown result or error fails it
PYTHON ?= python3
FORMAL := build/formal
MUTANT_FILES := $(FORMAL)/mutants

.PHONY: proofs proofs-fault proof-output-mask proof-ram-en4 proof-output-mask-fault proof-ram-en4-fault

proofs: proof-output-mask proof-ram-en4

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

# the same miters must fail, with a counterexample, on mutants that are not equivalent
proofs-fault: proof-output-mask-fault proof-ram-en4-fault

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
