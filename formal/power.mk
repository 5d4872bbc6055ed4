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
