# power changes proved equivalent to release 1.1 by k-induction, in a miter of the release copy and the
# gated module; a proof passes only on sby's PASS by induction, so a failure, time-out, unknown result or
# error fails it, and each fault case must fail with a counterexample
PYTHON ?= python3
RELEASE := 2ed762d
POWER := build/formal/power

.PHONY: power-equiv-symbol_store power-equiv-symbol_store-fault

# symbol store: queue entries behind per-entry gates, write pins held between writes
$(POWER)/symbol_store_release.sv: FORCE
	@mkdir -p $(POWER)
	git show $(RELEASE):rtl/symbol_store.sv | sed 's/^module symbol_store (/module symbol_store_release (/' > $@
	grep -q "^module symbol_store_release (" $@

$(POWER)/symbol_store_fault.sv: rtl/symbol_store.sv
	@mkdir -p $(POWER)
	sed 's/\.enable      (tail_select\[e\]),/.enable      (tail_select[(e + 1) % DEPTH]),/' $< > $@
	grep -q "tail_select\[(e + 1) % DEPTH\]" $@

power-equiv-symbol_store: $(POWER)/symbol_store_release.sv
	sby -f -d $(POWER)/symbol_store_equivalent formal/power/symbol_store.sby equivalent
	grep -q "successful proof by k-induction" $(POWER)/symbol_store_equivalent/logfile.txt
	grep -q "^PASS " $(POWER)/symbol_store_equivalent/status

# each entry's gate opens one entry late
power-equiv-symbol_store-fault: $(POWER)/symbol_store_release.sv $(POWER)/symbol_store_fault.sv
	! sby -f -d $(POWER)/symbol_store_fault formal/power/symbol_store.sby fault
	grep -q "^FAIL " $(POWER)/symbol_store_fault/status
	grep "counterexample trace \[basecase\]" $(POWER)/symbol_store_fault/logfile.txt
	grep "failed assertion" $(POWER)/symbol_store_fault/logfile.txt

.PHONY: FORCE
FORCE:
