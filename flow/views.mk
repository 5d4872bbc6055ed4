# hand-off views of the final database: layout, abstract, netlist, parasitics, late and early timing models of
# both modes at both corners, constraints of both modes that read no other file, and the lane report
VIEWS ?= build/views
VIEW_DATABASE ?= $(BUILD)/$(FINAL).odb
# names the run in the constraints, the models and the lane report
VIEW_RUN ?= make views
VIEW_LOGS = $(VIEWS)/logs
VIEW_WORK = $(VIEWS)/work
VIEW_EXPORT = $(VIEWS)/signoff
VIEW_ORIGIN = $$(cat $(VIEW_WORK)/origin)
VIEW_SESSION = VIEWS=$(VIEWS) VIEW_DATABASE=$(VIEW_EXPORT)/layout/final.odb VIEW_ORIGIN="$(VIEW_ORIGIN)" \
	$(OPENROAD) flow/views.tcl

# the abstract against the layout's outline, the netlist's ports and the floorplan's pin plan
VIEW_ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract.py --netlist $(VIEWS)/$(DESIGN_TOP).v --def $(BUILD)/$(FINAL).def \
	--top $(DESIGN_TOP)

# A model or hand-off constraint may read a port's slack worse than flat timing by up to VIEW_WORSE, and better
# by no more than VIEW_BETTER, in ns.
VIEW_WORSE ?= 0.1
VIEW_BETTER ?= 0.005
VIEW_COMPARE = $(PYTHON) scripts/compare_views.py --worse $(VIEW_WORSE) --better $(VIEW_BETTER)

# the loads of the models' output tables, in pF, the committed load among them
VIEW_LOADS ?= 0.001 0.030 0.0468 0.078 0.1296 0.216 0.36 0.6
VIEW_MODEL = $(PYTHON) flow/timing_model.py --constraints constraints/$(DESIGN_TOP)_common.sdc --origin "$(VIEW_ORIGIN)"
VIEW_SPEF = $$(ls $(VIEW_EXPORT)/parasitics/$*_*.spef)

.PHONY: views views-compare views-compare-fault views-abstract-fault

# Sign-off's own export and extraction of the database are the ones timed, since the extraction follows the
# export's names. Each openroad session holds one corner, and the corners run side by side.
views: eco-gds
	rm -rf $(VIEW_WORK) $(VIEW_LOGS)
	mkdir -p $(VIEW_WORK) $(VIEW_LOGS)
	echo "$(VIEW_DATABASE) (sha256 $$(sha256sum $(VIEW_DATABASE) | cut -c1-16)), sign-off's extraction, $(VIEW_RUN)" \
		> $(VIEW_WORK)/origin
	signoff run signoff/$(DESIGN_TOP).toml --only parasitics -D build=$(BUILD) -D stage=$(FINAL) \
		--out $(VIEW_EXPORT) -j $(THREADS) > $(VIEW_LOGS)/signoff.log 2>&1
	cp $(BUILD)/$(FINAL).gds $(VIEWS)/$(DESIGN_TOP).gds
	VIEW_STEP=layout VIEW_CORNER=slow $(VIEW_SESSION) > $(VIEW_LOGS)/layout.log 2>&1
	$(VIEW_ABSTRACT_CHECK) --lef $(VIEWS)/$(DESIGN_TOP).lef > $(VIEW_LOGS)/abstract.log 2>&1 \
		|| (tail -n 5 $(VIEW_LOGS)/abstract.log; exit 1)
	$(MAKE) --no-print-directory -j 2 views-flat-slow views-flat-fast

	@# constraints that stand alone
	for mode in func shift; do \
		$(PYTHON) flow/views_sdc.py constraints/$(DESIGN_TOP)_$$mode.sdc --origin "$(VIEW_ORIGIN)" \
			--arrivals slow=$(VIEW_WORK)/arrivals_slow.tsv fast=$(VIEW_WORK)/arrivals_fast.tsv \
			--output $(VIEWS)/$(DESIGN_TOP)_$$mode.sdc || exit 1; \
	done
	$(MAKE) --no-print-directory -j 2 views-model-slow views-model-fast

	@# per lane at both corners, and the comparison; a miss of their limits is reported in the view, and
	@# make lane-report and make views-compare judge it
	$(PYTHON) scripts/timing_checks.py lane --database $(VIEW_EXPORT)/layout/final.odb --threads $(THREADS) \
		--spef-slow $(VIEW_EXPORT)/parasitics/slow_1p08V_125C.spef \
		--spef-fast $(VIEW_EXPORT)/parasitics/fast_1p32V_m40C.spef --build $(VIEW_WORK)/lanes \
		--report-file $(VIEWS)/$(DESIGN_TOP)_lanes.rpt --origin "$(VIEW_ORIGIN)" --allow-misses \
		> $(VIEW_LOGS)/lanes.log 2>&1
	$(VIEW_COMPARE) --work $(VIEW_WORK) --report $(VIEWS)/$(DESIGN_TOP)_models.rpt --allow-misses \
		> $(VIEW_LOGS)/compare.log 2>&1
	tail -n 1 $(VIEW_LOGS)/lanes.log $(VIEW_LOGS)/compare.log
	ls -l $(VIEWS)

# Flat timing of one corner under the committed constraints of both modes, with the clock arrivals that their
# budgets count from and the raw figures of the models, and the timer's own model of each mode.
views-flat-%:
	cp $(VIEW_SPEF) $(VIEWS)/$(DESIGN_TOP)_$*.spef
	for mode in func shift; do \
		arrivals=$$(test $$mode = func && echo $(VIEW_WORK)/arrivals_$*.tsv); \
		VIEW_CORNER=$* VIEW_STEP=flat VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=constraints/$(DESIGN_TOP)_$$mode.sdc \
			VIEW_RECORDS=$(VIEW_WORK)/flat_$${mode}_$*.tsv VIEW_ARRIVALS=$$arrivals \
			VIEW_ARCS=$(VIEW_WORK)/arcs_$${mode}_$*.tsv VIEW_LOADS="$(VIEW_LOADS)" \
			$(VIEW_SESSION) > $(VIEW_LOGS)/flat_$${mode}_$*.log 2>&1 && \
		VIEW_CORNER=$* VIEW_STEP=model VIEW_MODE=$$mode VIEW_SPEF=$(VIEW_SPEF) \
			$(VIEW_SESSION) > $(VIEW_LOGS)/timer_model_$${mode}_$*.log 2>&1 || exit 1; \
	done

# The models of one corner: a draft gives the hand-off driving cells' delays into the model's pins, which the
# models then leave out; each model timed alone, and the flat database under the hand-off constraints.
views-model-%:
	for mode in func shift; do \
		$(VIEW_MODEL) --timer $(VIEW_WORK)/$(DESIGN_TOP)_$${mode}_$*_timer.lib \
			--arcs $(VIEW_WORK)/arcs_$${mode}_$*.tsv --mode $$mode --corner $* \
			--max $(VIEW_WORK)/draft_$${mode}_$*_max.lib --min $(VIEW_WORK)/draft_$${mode}_$*_min.lib && \
		VIEW_CORNER=$* VIEW_STEP=model_check VIEW_SDC=$(VIEWS)/$(DESIGN_TOP)_$$mode.sdc \
			VIEW_MODEL_MAX=$(VIEW_WORK)/draft_$${mode}_$*_max.lib VIEW_MODEL_MIN=$(VIEW_WORK)/draft_$${mode}_$*_min.lib \
			VIEW_RECORDS=$(VIEW_WORK)/draft_$${mode}_$*.tsv VIEW_PINS=$(VIEW_WORK)/pins_$${mode}_$*.tsv \
			$(VIEW_SESSION) > $(VIEW_LOGS)/draft_$${mode}_$*.log 2>&1 && \
		$(VIEW_MODEL) --timer $(VIEW_WORK)/$(DESIGN_TOP)_$${mode}_$*_timer.lib \
			--arcs $(VIEW_WORK)/arcs_$${mode}_$*.tsv --mode $$mode --corner $* \
			--pins $(VIEW_WORK)/pins_$${mode}_$*.tsv --max $(VIEWS)/$(DESIGN_TOP)_$${mode}_$*_max.lib \
			--min $(VIEWS)/$(DESIGN_TOP)_$${mode}_$*_min.lib && \
		VIEW_CORNER=$* VIEW_STEP=model_check VIEW_SDC=$(VIEWS)/$(DESIGN_TOP)_$$mode.sdc \
			VIEW_MODEL_MAX=$(VIEWS)/$(DESIGN_TOP)_$${mode}_$*_max.lib \
			VIEW_MODEL_MIN=$(VIEWS)/$(DESIGN_TOP)_$${mode}_$*_min.lib \
			VIEW_RECORDS=$(VIEW_WORK)/model_$${mode}_$*.tsv \
			$(VIEW_SESSION) > $(VIEW_LOGS)/model_check_$${mode}_$*.log 2>&1 && \
		VIEW_CORNER=$* VIEW_STEP=flat VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEWS)/$(DESIGN_TOP)_$$mode.sdc \
			VIEW_RECORDS=$(VIEW_WORK)/handoff_$${mode}_$*.tsv \
			$(VIEW_SESSION) > $(VIEW_LOGS)/handoff_$${mode}_$*.log 2>&1 || exit 1; \
	done

# the models and the hand-off constraints against flat timing under the committed constraints, from the records
# of the last make views
views-compare:
	$(VIEW_COMPARE) --work $(VIEW_WORK)

# A late model whose setup arc of out_ready reads 0.05 ns short, rising and falling, must fail, and so must a
# missing record.
VIEW_FAULT = $(VIEW_LOGS)/fault
views-compare-fault:
	rm -rf $(VIEW_FAULT)
	mkdir -p $(VIEW_FAULT)/work
	cp $(VIEW_WORK)/*.tsv $(VIEW_FAULT)/work/
	awk '/pin\("out_ready"\)/ {pin = 1} pin && /timing_type : setup_rising/ {arc = 1} arc && /^      }$$/ {pin = arc = 0} \
		arc && /values\(/ {match($$0, /[-0-9.]+/); $$0 = substr($$0, 1, RSTART - 1) \
		sprintf("%.5f", substr($$0, RSTART, RLENGTH) - 0.05) substr($$0, RSTART + RLENGTH)} {print}' \
		$(VIEWS)/$(DESIGN_TOP)_func_slow_max.lib > $(VIEW_FAULT)/optimistic_max.lib
	test $$(diff $(VIEWS)/$(DESIGN_TOP)_func_slow_max.lib $(VIEW_FAULT)/optimistic_max.lib | grep -c '^>') = 2
	VIEW_CORNER=slow VIEW_STEP=model_check VIEW_SDC=$(VIEWS)/$(DESIGN_TOP)_func.sdc \
		VIEW_MODEL_MAX=$(VIEW_FAULT)/optimistic_max.lib VIEW_MODEL_MIN=$(VIEWS)/$(DESIGN_TOP)_func_slow_min.lib \
		VIEW_RECORDS=$(VIEW_FAULT)/work/model_func_slow.tsv $(VIEW_SESSION) > $(VIEW_FAULT)/model_check.log 2>&1
	! $(VIEW_COMPARE) --work $(VIEW_FAULT)/work > $(VIEW_FAULT)/compare.log 2>&1
	grep -E "^miss: model func slow: out_ready setup reads \+0\.05[0-9] ns better" $(VIEW_FAULT)/compare.log
	rm $(VIEW_FAULT)/work/flat_shift_fast.tsv
	! $(VIEW_COMPARE) --work $(VIEW_FAULT)/work > $(VIEW_FAULT)/compare_missing.log 2>&1
	grep "VIEWS COMPARE FAIL: no record" $(VIEW_FAULT)/compare_missing.log

# a pin moved onto TopMetal2 must fail, and so must a missing abstract
views-abstract-fault:
	@mkdir -p $(VIEW_LOGS)
	sed '0,/LAYER Metal3 ;/s//LAYER TopMetal2 ;/' $(VIEWS)/$(DESIGN_TOP).lef > $(VIEW_LOGS)/moved_pin.lef
	! $(VIEW_ABSTRACT_CHECK) --lef $(VIEW_LOGS)/moved_pin.lef > $(VIEW_LOGS)/abstract_fault.log 2>&1
	grep -E "^miss: pin \S+ on TopMetal2 at the \w+ edge, planned on Metal3" $(VIEW_LOGS)/abstract_fault.log
	! $(VIEW_ABSTRACT_CHECK) --lef $(VIEW_LOGS)/missing.lef > $(VIEW_LOGS)/abstract_missing.log 2>&1
	grep "ABSTRACT FAIL: no file" $(VIEW_LOGS)/abstract_missing.log

# the abstract against release 1.1's, which the chip floorplan holds: the outline and every pin's name, layer
# and rectangles must be unchanged; a pin moved by one track must fail
RELEASE_LEF ?= build/release/$(DESIGN_TOP).lef
.PHONY: views-lef-compare views-lef-compare-fault
views-lef-compare:
	@mkdir -p $(VIEW_LOGS)
	$(PYTHON) scripts/compare_lef.py $(RELEASE_LEF) $(VIEWS)/$(DESIGN_TOP).lef | tee $(VIEW_LOGS)/lef_compare.log

views-lef-compare-fault:
	@mkdir -p $(VIEW_LOGS)
	awk '/^  PIN out_valid$$/ {pin=1} pin && /^ *RECT / && !done {$$2 = sprintf("%.3f", $$2 + 0.48); $$4 = sprintf("%.3f", $$4 + 0.48); done=1} {print}' \
		$(VIEWS)/$(DESIGN_TOP).lef > $(VIEW_LOGS)/moved_out_valid.lef
	! $(PYTHON) scripts/compare_lef.py $(RELEASE_LEF) $(VIEW_LOGS)/moved_out_valid.lef > $(VIEW_LOGS)/lef_compare_fault.log 2>&1
	grep "miss: pin out_valid: shapes differ" $(VIEW_LOGS)/lef_compare_fault.log
	! $(PYTHON) scripts/compare_lef.py $(VIEW_LOGS)/missing.lef $(VIEWS)/$(DESIGN_TOP).lef > $(VIEW_LOGS)/lef_compare_missing.log 2>&1
	grep "LEF COMPARE FAIL: no file" $(VIEW_LOGS)/lef_compare_missing.log

