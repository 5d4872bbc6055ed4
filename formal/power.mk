# gated units proved equivalent to their release copies by k-induction, each in a miter of both; a proof
# passes only on sby's PASS by induction, so a failure, time-out, unknown result or error fails it
PYTHON ?= python3
RELEASE := 2ed762d
POWER_FORMAL := build/formal/power

.PHONY: power-equiv-weight_solver power-equiv-weight_solver-fault

# weight solver
$(POWER_FORMAL)/weight_solver_release.sv:
	mkdir -p $(POWER_FORMAL)
	git show $(RELEASE):rtl/weight_solver.sv | sed "s/^module weight_solver (/module weight_solver_release (/" > $@.tmp
	test "$$(grep -c '^module weight_solver_release ($$' $@.tmp)" = 1
	mv $@.tmp $@

power-equiv-weight_solver: $(POWER_FORMAL)/weight_solver_release.sv
	sby -f -d $(POWER_FORMAL)/weight_solver_equivalent formal/power/weight_solver_equiv.sby equivalent
	grep -q "successful proof by k-induction" $(POWER_FORMAL)/weight_solver_equivalent/logfile.txt
	grep -q "^PASS " $(POWER_FORMAL)/weight_solver_equivalent/status

# the operand gate opened by the product stage's enable, a cycle late for every operand load
power-equiv-weight_solver-fault: $(POWER_FORMAL)/weight_solver_release.sv
	sed "s/.enable      (operand_load),/.enable      (product_load),/" rtl/weight_solver.sv > $(POWER_FORMAL)/weight_solver_fault.sv
	test "$$(diff rtl/weight_solver.sv $(POWER_FORMAL)/weight_solver_fault.sv | grep -c '^>')" = 1
	! sby -f -d $(POWER_FORMAL)/weight_solver_fault formal/power/weight_solver_equiv.sby fault
	grep -q "^FAIL " $(POWER_FORMAL)/weight_solver_fault/status
	grep "counterexample trace: " $(POWER_FORMAL)/weight_solver_fault/logfile.txt
	grep "failed assertion" $(POWER_FORMAL)/weight_solver_fault/logfile.txt
