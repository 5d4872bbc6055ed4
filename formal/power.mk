# clock-gated units against their release copies, each in a miter with every output compared in every cycle;
# a proof passes only on sby's PASS by induction, so a failure, time-out, unknown result or error fails it
POWER_RELEASE ?= 2ed762d
POWER_FORMAL ?= build/formal/power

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

# every weight bank gated by finger 0's enable, so a write to any other finger is lost
power-equiv-combiner-fault: $(POWER_FORMAL)/combiner_release.sv
	sed 's/^      \.enable      (w_enable\[f\]),$$/      .enable      (w_enable[0]),/' rtl/combiner.sv > $(POWER_FORMAL)/combiner_fault.sv
	test "$$(diff rtl/combiner.sv $(POWER_FORMAL)/combiner_fault.sv | grep -c '^>')" = 1
	! sby -f -d $(POWER_FORMAL)/combiner_fault formal/power/combiner_equiv.sby fault
	grep -q "^FAIL " $(POWER_FORMAL)/combiner_fault/status
	grep "counterexample trace \[basecase\]" $(POWER_FORMAL)/combiner_fault/logfile.txt
	grep "failed assertion" $(POWER_FORMAL)/combiner_fault/logfile.txt
