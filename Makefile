# flow: synthesis, scan, floorplan, power grid and placement, each stage run again only when the content
# of its inputs changes (flow/stage.py keeps a digest of them beside each result)
THREADS ?= 4
BUILD ?= build/flow
DESIGN_JSON ?= design.json
PYTHON ?= python3

DESIGN_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export BUILD THREADS DESIGN_TOP DESIGN_FILES

STAGE = $(PYTHON) flow/stage.py
OPENROAD = openroad -exit -no_init -threads $(THREADS)
FLOW_COMMON = flow/settings.tcl flow/load.tcl
CONSTRAINTS = constraints/churr_demod_func.sdc constraints/churr_demod_common.sdc constraints/churr_demod_scan.sdc

.PHONY: flow synth scan floorplan pdn place place-report ci-flow ci-early check-floorplan check-floorplan-fault

flow: place-report

synth:
	@$(STAGE) synth --build $(BUILD) --outputs 1_synth.v \
		--inputs $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl flow/settings.tcl \
		--settings top=$(DESIGN_TOP) -- yosys -c flow/synth.tcl

scan: synth
	@$(STAGE) scan --build $(BUILD) --outputs 2_scan.odb \
		--inputs $(BUILD)/synth.stamp flow/scan.tcl $(FLOW_COMMON) -- $(OPENROAD) flow/scan.tcl

floorplan: scan
	@$(STAGE) floorplan --build $(BUILD) --outputs 3_floorplan.odb \
		--inputs $(BUILD)/scan.stamp flow/floorplan.tcl flow/clocks.tcl $(FLOW_COMMON) $(CONSTRAINTS) \
		-- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn --build $(BUILD) --outputs 4_pdn.odb \
		--inputs $(BUILD)/floorplan.stamp flow/pdn.tcl $(FLOW_COMMON) -- $(OPENROAD) flow/pdn.tcl

place: pdn
	@$(STAGE) place --build $(BUILD) --outputs 5_place.odb \
		--inputs $(BUILD)/pdn.stamp flow/place.tcl flow/clocks.tcl $(FLOW_COMMON) $(CONSTRAINTS) \
		-- $(OPENROAD) flow/place.tcl

# timing, size and congestion at placement, and the layout picture
place-report: place
	@$(STAGE) place-report --build $(BUILD) --outputs reports/place_summary.txt place.png \
		--inputs $(BUILD)/place.stamp flow/report.tcl flow/image.py flow/clocks.tcl $(FLOW_COMMON) $(CONSTRAINTS) \
		-- sh -c '$(OPENROAD) flow/report.tcl && klayout -zz -r flow/image.py -rd shapes=$(BUILD)/5_place_shapes.txt -rd image=$(BUILD)/place.png -rd width=1200'
	@cat $(BUILD)/reports/place_summary.txt

# continuous integration: the flow through placement stops on an unconstrained endpoint, a name in the
# constraints that matches nothing, an illegal macro or cell, or an unconnected supply
ci-flow: place

ci-early: place
	signoff run signoff/churr_demod.toml --early $(BUILD)/5_place.odb --out $(BUILD)/signoff_early -j $(THREADS)

# the placed design against the floorplan and scan plan
check-floorplan: place
	CHECK_DATABASE=$(BUILD)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail, and say why, on a wrong utilization target and on a database that is not there
check-floorplan-fault: place
	CHECK_DATABASE=$(BUILD)/5_place.odb CHECK_SETTING="target_utilization 0.40" \
		$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_fault_setting.log 2>&1; \
		test $$? -ne 0 && grep "FAIL: utilization" $(BUILD)/check_fault_setting.log
	CHECK_DATABASE=$(BUILD)/missing.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_fault_missing.log 2>&1; \
		test $$? -ne 0 && grep "missing.odb" $(BUILD)/check_fault_missing.log
