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

# symbol buffer wrapper: read data capture registers clocked only in the cycle after an access; the
# macro model moves its output after any access and holds it otherwise
.PHONY: power-equiv-symbol_ram power-equiv-symbol_ram-fault

$(POWER)/symbol_ram_release.sv: FORCE
	@mkdir -p $(POWER)
	git show $(RELEASE):rtl/symbol_ram.sv | sed 's/^module symbol_ram (/module symbol_ram_release (/' > $@
	grep -q "^module symbol_ram_release (" $@

$(POWER)/symbol_ram_fault.sv: rtl/symbol_ram.sv
	@mkdir -p $(POWER)
	sed 's/\.enable      (accessed),/.enable      (en),/' $< > $@
	grep -q "\.enable      (en)," $@

power-equiv-symbol_ram: $(POWER)/symbol_ram_release.sv
	sby -f -d $(POWER)/symbol_ram_equivalent formal/power/symbol_ram.sby equivalent
	grep -q "successful proof by k-induction" $(POWER)/symbol_ram_equivalent/logfile.txt
	grep -q "^PASS " $(POWER)/symbol_ram_equivalent/status

# the gate takes the access itself, a cycle early
power-equiv-symbol_ram-fault: $(POWER)/symbol_ram_release.sv $(POWER)/symbol_ram_fault.sv
	! sby -f -d $(POWER)/symbol_ram_fault formal/power/symbol_ram.sby fault
	grep -q "^FAIL " $(POWER)/symbol_ram_fault/status
	grep "counterexample trace \[basecase\]" $(POWER)/symbol_ram_fault/logfile.txt
	grep "failed assertion" $(POWER)/symbol_ram_fault/logfile.txt

# sample buffer wrapper: port b capture registers clocked only in the cycle after a read; the macro
# model moves port b's output after a port b access and holds it otherwise
.PHONY: power-equiv-sample_ram power-equiv-sample_ram-fault

$(POWER)/sample_ram_release.sv: FORCE
	@mkdir -p $(POWER)
	git show $(RELEASE):rtl/sample_ram.sv | sed 's/^module sample_ram (/module sample_ram_release (/' > $@
	grep -q "^module sample_ram_release (" $@

$(POWER)/sample_ram_fault.sv: rtl/sample_ram.sv
	@mkdir -p $(POWER)
	sed 's/\.enable      (accessed),/.enable      (rd_en),/' $< > $@
	grep -q "\.enable      (rd_en)," $@

power-equiv-sample_ram: $(POWER)/sample_ram_release.sv
	sby -f -d $(POWER)/sample_ram_equivalent formal/power/sample_ram.sby equivalent
	grep -q "successful proof by k-induction" $(POWER)/sample_ram_equivalent/logfile.txt
	grep -q "^PASS " $(POWER)/sample_ram_equivalent/status

# the gate takes the read itself, a cycle early
power-equiv-sample_ram-fault: $(POWER)/sample_ram_release.sv $(POWER)/sample_ram_fault.sv
	! sby -f -d $(POWER)/sample_ram_fault formal/power/sample_ram.sby fault
	grep -q "^FAIL " $(POWER)/sample_ram_fault/status
	grep "counterexample trace \[basecase\]" $(POWER)/sample_ram_fault/logfile.txt
	grep "failed assertion" $(POWER)/sample_ram_fault/logfile.txt

# sample store: each lane's sample register loaded only in the tick cycle, so the port a data holds
# between writes; the data is compared only in a write cycle
.PHONY: power-equiv-sample_store power-equiv-sample_store-fault

$(POWER)/sample_store_release.sv: FORCE
	@mkdir -p $(POWER)
	git show $(RELEASE):rtl/sample_store.sv | sed 's/^module sample_store (/module sample_store_release (/' > $@
	grep -q "^module sample_store_release (" $@

$(POWER)/sample_store_fault.sv: rtl/sample_store.sv
	@mkdir -p $(POWER)
	sed 's/      end else if (tick) begin/      end else if (tick_phase == 2'"'"'d1) begin/' $< > $@
	grep -q "end else if (tick_phase == 2'd1) begin" $@

power-equiv-sample_store: $(POWER)/sample_store_release.sv
	sby -f -d $(POWER)/sample_store_equivalent formal/power/sample_store.sby equivalent
	grep -q "successful proof by k-induction" $(POWER)/sample_store_equivalent/logfile.txt
	grep -q "^PASS " $(POWER)/sample_store_equivalent/status

# the sample register loaded a cycle late
power-equiv-sample_store-fault: $(POWER)/sample_store_release.sv $(POWER)/sample_store_fault.sv
	! sby -f -d $(POWER)/sample_store_fault formal/power/sample_store.sby fault
	grep -q "^FAIL " $(POWER)/sample_store_fault/status
	grep "counterexample trace \[basecase\]" $(POWER)/sample_store_fault/logfile.txt
	grep "failed assertion" $(POWER)/sample_store_fault/logfile.txt

.PHONY: FORCE
FORCE:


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

POWER_FORMAL := $(POWER)
POWER_RELEASE := $(RELEASE)


.PHONY: power-equiv-weight_solver power-equiv-weight_solver-fault power-ungate-fault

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

# without the memory mapping the tag and divider arrays stay memories on their gated clocks, which
# ungate.py must refuse
power-ungate-fault: $(POWER_FORMAL)/weight_solver_release.sv
	! sby -f -d $(POWER_FORMAL)/weight_solver_unmapped formal/power/weight_solver_equiv.sby unmapped
	grep -q "^ERROR" $(POWER_FORMAL)/weight_solver_unmapped/status
	grep "still on gated clock" $(POWER_FORMAL)/weight_solver_unmapped/model/design.log
	grep -q "UNGATE FAIL: .* still on a gated clock after the rewrite" $(POWER_FORMAL)/weight_solver_unmapped/model/design.log

# the operand gate opened by the product stage's enable, a cycle late for every operand load, then the
# product gate opened by the operand stage's enable, a cycle early, which the cut products must not hide
power-equiv-weight_solver-fault: $(POWER_FORMAL)/weight_solver_release.sv
	sed "s/.enable      (operand_load),/.enable      (product_load),/" rtl/weight_solver.sv > $(POWER_FORMAL)/weight_solver_fault.sv
	test "$$(diff rtl/weight_solver.sv $(POWER_FORMAL)/weight_solver_fault.sv | grep -c '^>')" = 1
	! sby -f -d $(POWER_FORMAL)/weight_solver_fault formal/power/weight_solver_equiv.sby fault
	grep -q "^FAIL " $(POWER_FORMAL)/weight_solver_fault/status
	grep "counterexample trace: " $(POWER_FORMAL)/weight_solver_fault/logfile.txt
	grep "failed assertion" $(POWER_FORMAL)/weight_solver_fault/logfile.txt
	sed "s/^    .enable      (product_load),$$/    .enable      (operand_load),/" rtl/weight_solver.sv > $(POWER_FORMAL)/weight_solver_fault.sv
	test "$$(diff rtl/weight_solver.sv $(POWER_FORMAL)/weight_solver_fault.sv | grep -c '^>')" = 1
	! sby -f -d $(POWER_FORMAL)/weight_solver_fault_product formal/power/weight_solver_equiv.sby fault
	grep -q "^FAIL " $(POWER_FORMAL)/weight_solver_fault_product/status
	grep "counterexample trace: " $(POWER_FORMAL)/weight_solver_fault_product/logfile.txt
	grep "failed assertion" $(POWER_FORMAL)/weight_solver_fault_product/logfile.txt


.PHONY: power-equiv-combiner power-equiv-combiner-bounded power-equiv-combiner-fault

# combiner
$(POWER_FORMAL)/combiner_release.sv:
	mkdir -p $(POWER_FORMAL)
	git show $(POWER_RELEASE):rtl/combiner.sv | sed 's/^module combiner\b/module combiner_release/' > $@.tmp
	grep -q "^module combiner_release" $@.tmp
	mv $@.tmp $@

power-equiv-combiner: $(POWER_FORMAL)/combiner_release.sv
	sby -f -d $(POWER_FORMAL)/combiner_equivalent formal/power/combiner_equiv.sby equivalent
	grep -q "successful proof by k-induction" $(POWER_FORMAL)/combiner_equivalent/logfile.txt
	grep -q "^PASS " $(POWER_FORMAL)/combiner_equivalent/status

# the same miter checked for 16 cycles from reset only, which is no proof
power-equiv-combiner-bounded: $(POWER_FORMAL)/combiner_release.sv
	sby -f -d $(POWER_FORMAL)/combiner_bounded formal/power/combiner_equiv.sby bounded
	grep -q "^PASS " $(POWER_FORMAL)/combiner_bounded/status

# every weight bank gated by finger 0's enable, so a write to any other finger is lost, then the product
# gate opened a cycle late, which the cut products must not hide
power-equiv-combiner-fault: $(POWER_FORMAL)/combiner_release.sv
	sed 's/^      \.enable      (w_enable\[f\]),$$/      .enable      (w_enable[0]),/' rtl/combiner.sv > $(POWER_FORMAL)/combiner_fault.sv
	test "$$(diff rtl/combiner.sv $(POWER_FORMAL)/combiner_fault.sv | grep -c '^>')" = 1
	! sby -f -d $(POWER_FORMAL)/combiner_fault formal/power/combiner_equiv.sby fault
	grep -q "^FAIL " $(POWER_FORMAL)/combiner_fault/status
	grep "counterexample trace \[basecase\]" $(POWER_FORMAL)/combiner_fault/logfile.txt
	grep "failed assertion" $(POWER_FORMAL)/combiner_fault/logfile.txt
	sed 's/^    \.enable      (product_enable),$$/    .enable      (sum_enable),/' rtl/combiner.sv > $(POWER_FORMAL)/combiner_fault.sv
	test "$$(diff rtl/combiner.sv $(POWER_FORMAL)/combiner_fault.sv | grep -c '^>')" = 1
	! sby -f -d $(POWER_FORMAL)/combiner_fault_product formal/power/combiner_equiv.sby fault
	grep -q "^FAIL " $(POWER_FORMAL)/combiner_fault_product/status
	grep "counterexample trace \[basecase\]" $(POWER_FORMAL)/combiner_fault_product/logfile.txt
	grep "failed assertion" $(POWER_FORMAL)/combiner_fault_product/logfile.txt

# every unit changed for power, and every fault case
.PHONY: power-equiv power-equiv-fault
power-equiv: power-equiv-combiner power-equiv-weight_solver power-equiv-cov_estimator power-equiv-despreader \
	power-equiv-slot_timer power-equiv-symbol_store power-equiv-symbol_ram power-equiv-sample_ram power-equiv-sample_store
power-equiv-fault: power-equiv-combiner-fault power-equiv-weight_solver-fault power-equiv-cov_estimator-fault \
	power-equiv-despreader-fault power-equiv-slot_timer-fault power-equiv-symbol_store-fault power-equiv-symbol_ram-fault \
	power-equiv-sample_ram-fault power-equiv-sample_store-fault power-ungate-fault
