# duty of every unit, clock gate and SRAM pin group over the workload run of the bench
DUTY_BUILD ?= build/duty
DUTY_THREADS ?= 2

.PHONY: duty duty-fault

duty:
	$(PYTHON) scripts/duty.py --build $(DUTY_BUILD) --threads $(DUTY_THREADS)

# a unit signal that the design lacks must fail before the build, and so must a run without its case files
duty-fault:
	@mkdir -p $(DUTY_BUILD)
	! $(PYTHON) scripts/duty.py --build $(DUTY_BUILD) --threads $(DUTY_THREADS) \
		--unit u_combiner=busy,tag_valid,result_hold > $(DUTY_BUILD)/fault_signal.log 2>&1
	grep "DUTY FAIL: unit u_combiner names u_combiner.result_hold, which the design churr_demod does not have" \
		$(DUTY_BUILD)/fault_signal.log
	! $(PYTHON) scripts/duty.py --build $(DUTY_BUILD)/fault --threads $(DUTY_THREADS) --cases $(DUTY_BUILD)/missing \
		> $(DUTY_BUILD)/fault_cases.log 2>&1
	grep "DUTY FAIL: run workload did not end with BENCH PASS" $(DUTY_BUILD)/fault_cases.log
