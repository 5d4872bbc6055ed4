# hand-off views of the final database: layout, abstract, netlist, parasitics and timing models at both corners,
# constraints of both modes that read no other file, and the lane report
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

# the models' and hand-off constraints' port slack may differ from flat timing by this much, in ns
VIEW_TOLERANCE ?= 0.1

.PHONY: views views-compare views-compare-fault views-abstract-fault

# Sign-off's own export and extraction of the database are the ones timed, since the extraction follows the
# export's names. Each openroad session holds one corner.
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

	@# parasitics, flat timing under the committed constraints and the clock arrivals their budgets count from
	for corner in slow fast; do \
		spef=$$(ls $(VIEW_EXPORT)/parasitics/$${corner}_*.spef) && cp $$spef $(VIEWS)/$(DESIGN_TOP)_$$corner.spef && \
		VIEW_CORNER=$$corner VIEW_STEP=flat VIEW_SPEF=$$spef VIEW_SDC=constraints/$(DESIGN_TOP)_func.sdc \
			VIEW_RECORDS=$(VIEW_WORK)/flat_func_$$corner.tsv VIEW_ARRIVALS=$(VIEW_WORK)/arrivals_$$corner.tsv \
			$(VIEW_SESSION) > $(VIEW_LOGS)/flat_func_$$corner.log 2>&1 && \
		VIEW_CORNER=$$corner VIEW_STEP=flat VIEW_SPEF=$$spef VIEW_SDC=constraints/$(DESIGN_TOP)_shift.sdc \
			VIEW_RECORDS=$(VIEW_WORK)/flat_shift_$$corner.tsv \
			$(VIEW_SESSION) > $(VIEW_LOGS)/flat_shift_$$corner.log 2>&1 || exit 1; \
	done

	@# constraints that stand alone
	for mode in func shift; do \
		$(PYTHON) flow/views_sdc.py constraints/$(DESIGN_TOP)_$$mode.sdc --origin "$(VIEW_ORIGIN)" \
			--arrivals slow=$(VIEW_WORK)/arrivals_slow.tsv fast=$(VIEW_WORK)/arrivals_fast.tsv \
			--output $(VIEWS)/$(DESIGN_TOP)_$$mode.sdc || exit 1; \
	done

	@# timing models; each model alone and the flat database under the hand-off constraints
	for corner in slow fast; do \
		spef=$$(ls $(VIEW_EXPORT)/parasitics/$${corner}_*.spef) && \
		VIEW_CORNER=$$corner VIEW_STEP=model VIEW_SPEF=$$spef \
			$(VIEW_SESSION) > $(VIEW_LOGS)/model_$$corner.log 2>&1 && \
		VIEW_CORNER=$$corner VIEW_STEP=model_check VIEW_SDC=$(VIEWS)/$(DESIGN_TOP)_func.sdc \
			VIEW_RECORDS=$(VIEW_WORK)/model_func_$$corner.tsv \
			$(VIEW_SESSION) > $(VIEW_LOGS)/model_check_$$corner.log 2>&1 || exit 1; \
		for mode in func shift; do \
			VIEW_CORNER=$$corner VIEW_STEP=flat VIEW_SPEF=$$spef VIEW_SDC=$(VIEWS)/$(DESIGN_TOP)_$$mode.sdc \
				VIEW_RECORDS=$(VIEW_WORK)/handoff_$${mode}_$$corner.tsv \
				$(VIEW_SESSION) > $(VIEW_LOGS)/handoff_$${mode}_$$corner.log 2>&1 || exit 1; \
		done; \
	done

	@# per lane at both corners, and the comparison; a miss of their limits is reported in the view, and
	@# make lane-report and make views-compare judge it
	$(PYTHON) scripts/timing_checks.py lane --database $(VIEW_EXPORT)/layout/final.odb --threads $(THREADS) \
		--spef-slow $(VIEW_EXPORT)/parasitics/slow_1p08V_125C.spef \
		--spef-fast $(VIEW_EXPORT)/parasitics/fast_1p32V_m40C.spef --build $(VIEW_WORK)/lanes \
		--report-file $(VIEWS)/$(DESIGN_TOP)_lanes.rpt --origin "$(VIEW_ORIGIN)" --allow-misses \
		> $(VIEW_LOGS)/lanes.log 2>&1
	$(PYTHON) scripts/compare_views.py --work $(VIEW_WORK) --tolerance $(VIEW_TOLERANCE) \
		--report $(VIEWS)/$(DESIGN_TOP)_models.rpt --allow-misses > $(VIEW_LOGS)/compare.log 2>&1
	tail -n 1 $(VIEW_LOGS)/lanes.log $(VIEW_LOGS)/compare.log
	ls -l $(VIEWS)

# the models and the hand-off constraints against flat timing under the committed constraints, from the records
# of the last make views
views-compare:
	$(PYTHON) scripts/compare_views.py --work $(VIEW_WORK) --tolerance $(VIEW_TOLERANCE)

# a tolerance below the differences found must fail, and so must a missing record
views-compare-fault:
	@mkdir -p $(VIEW_LOGS)
	! $(PYTHON) scripts/compare_views.py --work $(VIEW_WORK) --tolerance 0.0001 > $(VIEW_LOGS)/compare_fault.log 2>&1
	grep -m1 -E "^miss: .* differs by [-+][0-9.]+ ns" $(VIEW_LOGS)/compare_fault.log
	! $(PYTHON) scripts/compare_views.py --work $(VIEW_LOGS)/missing > $(VIEW_LOGS)/compare_missing.log 2>&1
	grep "VIEWS COMPARE FAIL: no record" $(VIEW_LOGS)/compare_missing.log

# a pin moved onto TopMetal2 must fail, and so must a missing abstract
views-abstract-fault:
	@mkdir -p $(VIEW_LOGS)
	sed '0,/LAYER Metal3 ;/s//LAYER TopMetal2 ;/' $(VIEWS)/$(DESIGN_TOP).lef > $(VIEW_LOGS)/moved_pin.lef
	! $(VIEW_ABSTRACT_CHECK) --lef $(VIEW_LOGS)/moved_pin.lef > $(VIEW_LOGS)/abstract_fault.log 2>&1
	grep -E "^miss: pin \S+ on TopMetal2 at the \w+ edge, planned on Metal3" $(VIEW_LOGS)/abstract_fault.log
	! $(VIEW_ABSTRACT_CHECK) --lef $(VIEW_LOGS)/missing.lef > $(VIEW_LOGS)/abstract_missing.log 2>&1
	grep "ABSTRACT FAIL: no file" $(VIEW_LOGS)/abstract_missing.log
