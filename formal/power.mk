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

.PHONY: power-equiv-slot_timer power-equiv-slot_timer-fault

# slot timer: tick, target, code and history gates
power-equiv-slot_timer: $(POWER)/slot_timer_release.sv
	sby -f -d $(POWER)/slot_timer_equivalent formal/power/slot_timer.sby equivalent
	grep -q "successful proof by k-induction" $(POWER)/slot_timer_equivalent/logfile.txt
	grep -q "^PASS " $(POWER)/slot_timer_equivalent/status

# the tick gate opened a cycle early, and the code gate shut on a late load
power-equiv-slot_timer-fault: $(POWER)/slot_timer_release.sv
	test "$$(grep -c -x '      tick_next <= slot_strobe || (!strobe && tick_phase == 2.d2);' rtl/slot_timer.sv)" = 1
	sed "s/^      tick_next <= slot_strobe || (!strobe \&\& tick_phase == 2'd2);$$/      tick_next <= slot_strobe || (!strobe \&\& tick_phase == 2'd1);/" rtl/slot_timer.sv > $(POWER)/slot_timer_fault.sv
	! cmp -s rtl/slot_timer.sv $(POWER)/slot_timer_fault.sv
	! sby -f -d $(POWER)/slot_timer_fault formal/power/slot_timer.sby fault
	grep -q "^FAIL " $(POWER)/slot_timer_fault/status
	grep "counterexample trace \[basecase\]" $(POWER)/slot_timer_fault/logfile.txt
	grep "failed assertion" $(POWER)/slot_timer_fault/logfile.txt
	test "$$(grep -c '^      code_next <= cfg_pn_load || (pn_stepping' rtl/slot_timer.sv)" = 1
	sed 's/^      code_next <= cfg_pn_load || (pn_stepping/      code_next <= (pn_stepping/' rtl/slot_timer.sv > $(POWER)/slot_timer_fault.sv
	! cmp -s rtl/slot_timer.sv $(POWER)/slot_timer_fault.sv
	! sby -f -d $(POWER)/slot_timer_fault_load formal/power/slot_timer.sby fault
	grep -q "^FAIL " $(POWER)/slot_timer_fault_load/status
	grep "counterexample trace \[basecase\]" $(POWER)/slot_timer_fault_load/logfile.txt
	grep "failed assertion" $(POWER)/slot_timer_fault_load/logfile.txt

.PHONY: power-equiv-despreader power-equiv-despreader-fault

# despreader: timeline, zero count, half-slot tag, sample, pilot and symbol gates
power-equiv-despreader: $(POWER)/despreader_release.sv
	sby -f -d $(POWER)/despreader_equivalent formal/power/despreader.sby equivalent
	grep -q "successful proof by k-induction" $(POWER)/despreader_equivalent/logfile.txt
	grep -q "^PASS " $(POWER)/despreader_equivalent/status

# the sample gate opened by the read a cycle before the data arrives, and the timeline gate shut on a
# late clear
power-equiv-despreader-fault: $(POWER)/despreader_release.sv
	test "$$(grep -c -x '    .enable      (read_pipe\[1\]),' rtl/despreader.sv)" = 1
	sed 's/^    .enable      (read_pipe\[1\]),$$/    .enable      (read_pipe[0]),/' rtl/despreader.sv > $(POWER)/despreader_fault.sv
	! cmp -s rtl/despreader.sv $(POWER)/despreader_fault.sv
	! sby -f -d $(POWER)/despreader_fault formal/power/despreader.sby fault
	grep -q "^FAIL " $(POWER)/despreader_fault/status
	grep "counterexample trace \[basecase\]" $(POWER)/despreader_fault/logfile.txt
	grep "failed assertion" $(POWER)/despreader_fault/logfile.txt
	test "$$(grep -c -x '      timeline_next <= clear || (pn_locked && ref_sample == {4.d0, fetch_offset});' rtl/despreader.sv)" = 1
	sed 's/^      timeline_next <= clear || (pn_locked/      timeline_next <= (pn_locked/' rtl/despreader.sv > $(POWER)/despreader_fault.sv
	! cmp -s rtl/despreader.sv $(POWER)/despreader_fault.sv
	! sby -f -d $(POWER)/despreader_fault_clear formal/power/despreader.sby fault
	grep -q "^FAIL " $(POWER)/despreader_fault_clear/status
	grep "counterexample trace \[basecase\]" $(POWER)/despreader_fault_clear/logfile.txt
	grep "failed assertion" $(POWER)/despreader_fault_clear/logfile.txt
