# clock-gated units proved equal to their release copies at every output in every cycle, each in a miter of
# both copies with the gates rewritten as enables; a proof passes only on sby's PASS by induction, so a
# failure, time-out, unknown result or error fails it
PYTHON ?= python3
POWER := build/formal/power
RELEASE := 2ed762d

.PHONY: power-equiv-cov_estimator power-equiv-cov_estimator-fault

$(POWER)/%_release.sv:
	@mkdir -p $(POWER)
	git show $(RELEASE):rtl/$*.sv | sed 's/^module $* (/module $*_release (/' > $@
	grep -q "^module $*_release ($$" $@

# covariance estimator: partial, product and bank gates
power-equiv-cov_estimator: $(POWER)/cov_estimator_release.sv
	sby -f -d $(POWER)/cov_estimator_equivalent formal/power/cov_estimator.sby equivalent
	grep -q "successful proof by k-induction" $(POWER)/cov_estimator_equivalent/logfile.txt
	grep -q "^PASS " $(POWER)/cov_estimator_equivalent/status

# the product gate opened by pil_valid, a cycle early
power-equiv-cov_estimator-fault: $(POWER)/cov_estimator_release.sv
	test "$$(grep -c -x '    .enable      (partial_valid),' rtl/cov_estimator.sv)" = 1
	sed 's/^    .enable      (partial_valid),$$/    .enable      (pil_valid),/' rtl/cov_estimator.sv > $(POWER)/cov_estimator_fault.sv
	! sby -f -d $(POWER)/cov_estimator_fault formal/power/cov_estimator.sby fault
	grep -q "^FAIL " $(POWER)/cov_estimator_fault/status
	grep "counterexample trace \[basecase\]" $(POWER)/cov_estimator_fault/logfile.txt
	grep "failed assertion" $(POWER)/cov_estimator_fault/logfile.txt
