# flow: synthesis, scan, floorplan, power grid and placement, each stage run again only when the content
# of its inputs changes (flow/stage.py keeps a digest of them beside each result)
THREADS ?= 8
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
		--inputs $(DESIGN_FILES) flow/synth.tcl flow/settings.tcl \
		--settings top=$(DESIGN_TOP) files="$(DESIGN_FILES)" -- yosys -c flow/synth.tcl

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

# clock tree, timing repair on it, routing, fill and the layout stream
ROUTE_COMMON = flow/repair.tcl $(FLOW_COMMON) $(CONSTRAINTS)
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
GDS_LAYOUTS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

.PHONY: cts balance grt drt final gds

cts: place
	@$(STAGE) cts --build $(BUILD) --outputs 6_cts.odb \
		--inputs $(BUILD)/place.stamp flow/cts.tcl flow/clocks.tcl flow/gates.tcl $(ROUTE_COMMON) -- $(OPENROAD) flow/cts.tcl

balance: cts
	@$(STAGE) balance --build $(BUILD) --outputs 6_balance.odb \
		--inputs $(BUILD)/cts.stamp flow/balance.tcl flow/clocks.tcl $(ROUTE_COMMON) -- $(OPENROAD) flow/balance.tcl

grt: balance
	@$(STAGE) grt --build $(BUILD) --outputs 7_grt.odb \
		--inputs $(BUILD)/balance.stamp flow/grt.tcl flow/clocks.tcl $(ROUTE_COMMON) -- $(OPENROAD) flow/grt.tcl

drt: grt
	@$(STAGE) drt --build $(BUILD) --outputs 8_drt.odb \
		--inputs $(BUILD)/grt.stamp flow/drt.tcl $(ROUTE_COMMON) -- $(OPENROAD) flow/drt.tcl

final: drt
	@$(STAGE) final --build $(BUILD) --outputs 9_final.odb 9_final.def 9_final.v \
		--inputs $(BUILD)/drt.stamp flow/final.tcl $(FLOW_COMMON) -- $(OPENROAD) flow/final.tcl

gds: final
	@$(STAGE) gds --build $(BUILD) --outputs 9_final.gds \
		--inputs $(BUILD)/final.stamp flow/gds.py $(GDS_LEFS) $(GDS_LAYOUTS) \
		-- klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/9_final.def -rd top_name=$(DESIGN_TOP) \
		-rd gds_file=$(BUILD)/9_final.gds -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)"

# sign-off's own extraction of the routed database at the slow and fast corners, for the ECO
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml signoff/$(DESIGN_TOP).limits.toml design.json \
	$(CONSTRAINTS) constraints/churr_demod_shift.sdc
PARASITICS = parasitics_final/parasitics
parasitics: final
	@$(STAGE) parasitics --build $(BUILD) \
		--outputs $(PARASITICS)/slow_1p08V_125C.spef $(PARASITICS)/fast_1p32V_m40C.spef \
		--inputs $(BUILD)/final.stamp $(SIGNOFF_CONFIG) \
		-- signoff run signoff/$(DESIGN_TOP).toml --only parasitics -D build=$(BUILD) -D stage=9_final \
		--out $(BUILD)/parasitics_final -j $(THREADS)

# ECO rounds on the routed database for the last electrical, setup and hold misses, each on sign-off's own
# extraction of the database it starts from. A round is kept only when sign-off's extraction of its result
# reads better, and the rounds stop at the first that doesn't; 10_eco is the last one kept.
.PHONY: parasitics eco eco-gds signoff layout-image
eco: final parasitics
	@$(STAGE) eco --build $(BUILD) --outputs 10_eco.odb 10_eco.def 10_eco.v \
		--inputs $(BUILD)/final.stamp $(BUILD)/parasitics.stamp flow/eco.tcl flow/eco_rounds.py flow/eco_measure.tcl \
		flow/eco_clock.tcl flow/extraction.tcl flow/clocks.tcl \
		$(ROUTE_COMMON) $(SIGNOFF_CONFIG) \
		-- $(PYTHON) flow/eco_rounds.py --build $(BUILD) --config signoff/$(DESIGN_TOP).toml \
		--input-parasitics $(BUILD)/$(PARASITICS) --threads $(THREADS)

# Electrical repair and useful skew for the slew and setup misses that the ECO rounds leave, on sign-off's
# extraction of 10_eco: a capture register short of setup gets its clock behind small buffers, within what
# its launched paths, the hold paths into it and the latest register's clock allow (flow/eco_skew.tcl).
SKEW_PARASITICS = parasitics_eco/parasitics
.PHONY: skew-parasitics skew
skew-parasitics: eco
	@$(STAGE) skew-parasitics --build $(BUILD) \
		--outputs $(SKEW_PARASITICS)/slow_1p08V_125C.spef $(SKEW_PARASITICS)/fast_1p32V_m40C.spef \
		--inputs $(BUILD)/eco.stamp $(SIGNOFF_CONFIG) \
		-- signoff run signoff/$(DESIGN_TOP).toml --only parasitics -D build=$(BUILD) -D stage=10_eco \
		--out $(BUILD)/parasitics_eco -j $(THREADS)

skew: eco skew-parasitics
	@$(STAGE) skew --build $(BUILD) --outputs 11_skew.odb 11_skew.def 11_skew.v \
		--inputs $(BUILD)/eco.stamp $(BUILD)/skew-parasitics.stamp flow/eco_skew.tcl flow/eco_clock.tcl \
		flow/extraction.tcl flow/clocks.tcl $(ROUTE_COMMON) \
		-- env SKEW_INPUT=10_eco SKEW_OUTPUT=11_skew SKEW_SPEF_SLOW=$(BUILD)/$(SKEW_PARASITICS)/slow_1p08V_125C.spef \
		SKEW_SPEF_FAST=$(BUILD)/$(SKEW_PARASITICS)/fast_1p32V_m40C.spef $(OPENROAD) flow/eco_skew.tcl

FINAL = 11_skew
FINAL_STAGE = skew
eco-gds: $(FINAL_STAGE)
	@$(STAGE) eco-gds --build $(BUILD) --outputs $(FINAL).gds \
		--inputs $(BUILD)/$(FINAL_STAGE).stamp flow/gds.py $(GDS_LEFS) $(GDS_LAYOUTS) \
		-- klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/$(FINAL).def -rd top_name=$(DESIGN_TOP) \
		-rd gds_file=$(BUILD)/$(FINAL).gds -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)"

include flow/views.mk flow/chip.mk formal/mutants.mk formal/power.mk scripts/duty.mk

# the whole sign-off: every stage to the layout stream, the sign-off command and the project's own checks,
# all of them run past a failure, which then fails the target; the own checks read sign-off's export of the
# database, whose names its extraction follows (on the flow's own database 52 clock gate pins went without
# parasitics)
SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=
signoff: eco-gds
	status=0; \
	signoff run signoff/$(DESIGN_TOP).toml -D build=$(BUILD) -D stage=$(FINAL) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) -j $(THREADS) || status=1; \
	$(MAKE) -k own-checks DATABASE=$(SIGNOFF_OUT)/layout/final.odb \
		SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
		|| status=1; \
	exit $$status

# continuous integration: the flow through placement stops on an unconstrained endpoint, a name in the
# constraints that matches nothing, an illegal macro or cell, or an unconnected supply
ci-flow: place

ci-early: place
	signoff run signoff/churr_demod.toml -D build=$(BUILD) --early $(BUILD)/5_place.odb --out $(BUILD)/signoff_early -j $(THREADS)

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

# the project's own checks beside the sign-off command, each ending in a PASS or FAIL line and failing when it
# cannot run; DATABASE selects the database that the layout checks read
CHECKS ?= build/checks
DATABASE ?= $(BUILD)/5_place.odb

.PHONY: scan-shift scan-shift-fault reset-x reset-x-fault reset-race reset-race-fault solve-bound solve-bound-fault \
	accumulate-check accumulate-check-fault cases-extra cases-extra-fault cases-extra-before

# chains traced from scan_in to scan_out in the database's netlist and shifted one clock at a time
scan-shift:
	$(PYTHON) scripts/scan_shift.py --database $(DATABASE) --build $(CHECKS)/scan

# a bit corrupted on its way into chain 7 must show at its output, and a missing database must fail
scan-shift-fault:
	@mkdir -p $(CHECKS)
	! $(PYTHON) scripts/scan_shift.py --database $(DATABASE) --build $(CHECKS)/scan_fault --corrupt-chain 7 \
		> $(CHECKS)/scan_fault.log 2>&1
	grep -E "^chain 7 cycle [0-9]+: scan_out" $(CHECKS)/scan_fault.log
	grep "SCAN SHIFT FAIL" $(CHECKS)/scan_fault.log
	! $(PYTHON) scripts/scan_shift.py --database $(CHECKS)/missing.odb --build $(CHECKS)/scan_fault \
		> $(CHECKS)/scan_missing.log 2>&1
	grep "SCAN SHIFT FAIL: no database" $(CHECKS)/scan_missing.log

# four-state simulation of the RTL in Icarus: no control output unknown after the resets
reset-x:
	$(PYTHON) scripts/reset_x.py --build $(CHECKS)/reset_x

# an output forced unknown after reset must fail, as must an unknown ring input that the ring forwards, and a
# bench that is not there
reset-x-fault:
	@mkdir -p $(CHECKS)
	! $(PYTHON) scripts/reset_x.py --build $(CHECKS)/reset_x_fault --cycles 4000 --force-x out_valid \
		> $(CHECKS)/reset_x_fault.log 2>&1
	grep -m1 "^unknown out_valid x" $(CHECKS)/reset_x_fault.log
	grep "RESET X FAIL" $(CHECKS)/reset_x_fault.log
	! $(PYTHON) scripts/reset_x.py --build $(CHECKS)/reset_x_fault --cycles 4000 --unknown-input ring_in_valid \
		> $(CHECKS)/reset_x_input.log 2>&1
	grep -m1 "^unknown ring_out_valid x" $(CHECKS)/reset_x_input.log
	! $(PYTHON) scripts/reset_x.py --build $(CHECKS)/reset_x_fault --bench tests/missing_tb.sv \
		> $(CHECKS)/reset_x_missing.log 2>&1
	grep "RESET X FAIL: no file tests/missing_tb.sv" $(CHECKS)/reset_x_missing.log

# the design's RTL as it was at a commit: $(1) the folder, $(2) the commit
define rtl_at
@mkdir -p $(1)/rtl
git show $(2):design.json > $(1)/design.json
for file in $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))'); do \
	git show $(2):$$file > $(1)/$$file || exit 1; \
done
endef

# lane and ring resets whose two clears arrive a fraction of a cycle apart, in either order: frame error
# counts, antenna 0 samples, configuration shadows and pulses must stay undisturbed; dclk resets that fall
# a fraction of a cycle from the edge that takes a STATUS or FRAME_ERR read: the read returns the old value
# or zero, and the ring's status copy changes only at rclk edges; dclk resets of one to two dclk periods
# just after a PN_PHASE write, between rclk edges or across one: the next strobe leaves the code unlocked
# and starts no burst, while a PN_PHASE write after the reset lets it lock; after a start-up with test_mode
# high, configuration reads back and a dclk reset that falls just before the edge that takes a STATUS or
# FRAME_ERR read makes the read return zero
reset-race:
	$(PYTHON) scripts/reset_race.py --build $(CHECKS)/reset_race

# the RTL before the reset mend must fail on a counted frame error, on cleared shadows and on a load pulse cut
# just before an edge, the RTL before the status copy took the dclk reset at an rclk edge must fail on a
# status copy cleared between edges, the RTL before the crossing took every dclk reset must fail on a lock
# after a short dclk reset between rclk edges and across one, the RTL with the crossing's dclk reset taken
# through its rclk copy also in test mode must fail on a status read that returns the old value, and a bench
# that is not there must fail
RESET_RACE_BEFORE ?= 42c69fa
RESET_RACE_OLD = $(CHECKS)/reset_race_before
STATUS_RACE_BEFORE ?= 94b0b37
STATUS_RACE_OLD = $(CHECKS)/status_race_before
PN_RACE_BEFORE ?= 136ed33
PN_RACE_OLD = $(CHECKS)/pn_race_before
TEST_MODE_RACE = $(CHECKS)/test_mode_race_copy
reset-race-fault:
	@rm -rf $(RESET_RACE_OLD) $(STATUS_RACE_OLD) $(PN_RACE_OLD) $(TEST_MODE_RACE)
	$(call rtl_at,$(RESET_RACE_OLD),$(RESET_RACE_BEFORE))
	! $(PYTHON) scripts/reset_race.py --root $(RESET_RACE_OLD) --build $(CHECKS)/reset_race_fault \
		> $(CHECKS)/reset_race_fault.log 2>&1
	grep -m1 -E "^miss: lane 0 reset .*, FIFO storage cleared .*: FRAME_ERR [0-9a-f]{4} after the reset" \
		$(CHECKS)/reset_race_fault.log
	grep -m1 -E "^miss: ring reset .*, rclk side cleared .*: shadows changed under the ring reset" \
		$(CHECKS)/reset_race_fault.log
	grep -m1 -E "^miss: ring reset .*: cfg_pn_load went 0 [0-9.]+ ns before a dclk edge" $(CHECKS)/reset_race_fault.log
	grep "RESET RACE FAIL" $(CHECKS)/reset_race_fault.log
	$(call rtl_at,$(STATUS_RACE_OLD),$(STATUS_RACE_BEFORE))
	! $(PYTHON) scripts/reset_race.py --root $(STATUS_RACE_OLD) --build $(CHECKS)/status_race_fault --part status \
		> $(CHECKS)/status_race_fault.log 2>&1
	grep -m1 -E "^miss: STATUS read, dclk reset .*: the status copy went 00000 [0-9.]+ ns before an rclk edge" \
		$(CHECKS)/status_race_fault.log
	grep -m1 -E "^miss: FRAME_ERR read, dclk reset .*: the status copy went 00000 [0-9.]+ ns after an rclk edge" \
		$(CHECKS)/status_race_fault.log
	grep "RESET RACE FAIL" $(CHECKS)/status_race_fault.log
	$(call rtl_at,$(PN_RACE_OLD),$(PN_RACE_BEFORE))
	! $(PYTHON) scripts/reset_race.py --root $(PN_RACE_OLD) --build $(CHECKS)/pn_race_fault --part pn \
		> $(CHECKS)/pn_race_fault.log 2>&1
	grep -m1 -E "^miss: PN_PHASE write .*, between rclk edges: STATUS.pn_locked reads 1 after the strobe" \
		$(CHECKS)/pn_race_fault.log
	grep -m1 -E "^miss: PN_PHASE write .*, across an rclk edge: STATUS.pn_locked reads 1 after the strobe" \
		$(CHECKS)/pn_race_fault.log
	grep -m1 -E "^miss: PN_PHASE write .*: out_valid [0-9]+ cycles after the strobe" $(CHECKS)/pn_race_fault.log
	grep "RESET RACE FAIL" $(CHECKS)/pn_race_fault.log
	mkdir -p $(TEST_MODE_RACE)/rtl
	cp design.json $(TEST_MODE_RACE)/design.json
	cp rtl/*.sv $(TEST_MODE_RACE)/rtl/
	sed -i "s/assign dclk_synced_n = test_mode ? /assign dclk_synced_n = 1'b0 ? /" $(TEST_MODE_RACE)/rtl/ring_if.sv
	grep -q "assign dclk_synced_n = 1'b0 ? " $(TEST_MODE_RACE)/rtl/ring_if.sv
	! $(PYTHON) scripts/reset_race.py --root $(TEST_MODE_RACE) --build $(CHECKS)/test_mode_race_fault --part testmode \
		> $(CHECKS)/test_mode_race_fault.log 2>&1
	grep -m1 -E "^miss: STATUS read, dclk reset .*, test_mode high: bytes 2 and 3 read [0-9a-f]{4}, not zero" \
		$(CHECKS)/test_mode_race_fault.log
	grep -m1 -E "^miss: FRAME_ERR read, dclk reset .*, test_mode high: bytes 2 and 3 read [0-9a-f]{4}, not zero" \
		$(CHECKS)/test_mode_race_fault.log
	grep "RESET RACE FAIL" $(CHECKS)/test_mode_race_fault.log
	! $(PYTHON) scripts/reset_race.py --build $(CHECKS)/reset_race_fault --bench tests/missing_tb.sv \
		> $(CHECKS)/reset_race_missing.log 2>&1
	grep "RESET RACE FAIL: no file tests/missing_tb.sv" $(CHECKS)/reset_race_missing.log

# solve_cycles of the workload and one-offset runs of the sign-off bench held to the solve bound
solve-bound:
	$(PYTHON) scripts/solve_bound.py --build $(CHECKS)/bench --threads $(THREADS)

# a bound below the measured figure must fail, and so must runs without their case files
solve-bound-fault:
	@mkdir -p $(CHECKS)
	! $(PYTHON) scripts/solve_bound.py --build $(CHECKS)/bench --threads $(THREADS) --runs workload --limit 20 \
		> $(CHECKS)/solve_bound_fault.log 2>&1
	grep -E "solve_cycles [0-9]+ over 20" $(CHECKS)/solve_bound_fault.log
	! $(PYTHON) scripts/solve_bound.py --build $(CHECKS)/bench --threads $(THREADS) --cases $(CHECKS)/missing \
		> $(CHECKS)/solve_bound_missing.log 2>&1
	grep "SOLVE BOUND FAIL: run workload did not end with BENCH PASS" $(CHECKS)/solve_bound_missing.log

# overrun cases beside the sign-off bench's twelve runs, on the same bench build
EXTRA_CASES = idle_resume regrid_overrun empty_stall stale_stall overrun_edge dropped_regrid dropped_reload idle_stall \
	waiting_cut waiting_idle dropped_later

cases-extra:
	$(PYTHON) scripts/bench_cases.py --build $(CHECKS)/bench --threads $(THREADS) $(EXTRA_CASES)

# runs without their case files must fail, and so must the cases of a stall across a dropped half-slot and over
# fifteen idle half-slots on the RTL before the overrun check followed the rule
cases-extra-fault: cases-extra-before
	@mkdir -p $(CHECKS)
	! $(PYTHON) scripts/bench_cases.py --build $(CHECKS)/bench --threads $(THREADS) --cases $(CHECKS)/missing \
		$(EXTRA_CASES) > $(CHECKS)/cases_extra_missing.log 2>&1
	grep "^BENCH CASES FAIL: .* did not end with BENCH PASS" $(CHECKS)/cases_extra_missing.log

# the RTL of release 1.3, whose check also cut a read once two later half-slots of its carrier had written and
# once the half-slot count reached the burst's own plus 15. Each run must end without BENCH PASS on the cut
# that it reads intact chips as, so a run that fails for another reason, a missing case file among them, fails
# the target. waiting_cut passes on that RTL as well, whose records also took writes while a burst waited, so
# it is not listed.
CASES_BEFORE ?= 94b0b37
CASES_BEFORE_RUNS = dropped_regrid dropped_reload idle_stall stale_stall waiting_idle dropped_later
CASES_OLD = $(CHECKS)/cases_before
cases-extra-before:
	@rm -rf $(CASES_OLD)
	$(call rtl_at,$(CASES_OLD),$(CASES_BEFORE))
	! $(PYTHON) scripts/bench_cases.py --root $(CASES_OLD) --build $(CHECKS)/bench_before --threads $(THREADS) \
		$(CASES_BEFORE_RUNS) > $(CHECKS)/cases_before.log 2>&1
	for run in $(CASES_BEFORE_RUNS); do \
		grep "^$$run: failed" $(CHECKS)/cases_before.log || exit 1; \
	done
	grep -m1 -E "^BENCH FAIL dropped_regrid: burst 1 cut at chip [0-9]+, outside chips 176 to 176" \
		$(CHECKS)/bench_before/dropped_regrid.log
	grep -m1 -E "^BENCH FAIL dropped_reload: burst 1 cut at chip [0-9]+, outside chips 176 to 176" \
		$(CHECKS)/bench_before/dropped_reload.log
	grep -m1 -E "^BENCH FAIL idle_stall: burst 1 chip [0-9]+ carrier 0: 0 0, expected" $(CHECKS)/bench_before/idle_stall.log
	grep -m1 -E "^BENCH FAIL stale_stall: burst 1 chip [0-9]+ carrier 0: 0 0, expected" $(CHECKS)/bench_before/stale_stall.log
	grep -m1 -E "^BENCH FAIL waiting_idle: burst 0 chip [0-9]+ carrier 2: 0 0, expected" $(CHECKS)/bench_before/waiting_idle.log
	grep -m1 -E "^BENCH FAIL dropped_later: burst 3 cut at chip [0-9]+, outside chips 176 to 176" \
		$(CHECKS)/bench_before/dropped_later.log

# every covariance accumulator bit of the synthesized netlist loops back to itself through logic alone
accumulate-check:
	$(PYTHON) scripts/accumulate_check.py --netlist $(BUILD)/1_synth.v --build $(CHECKS)/accumulate

# a register added in one accumulator loop must fail, and so must a missing netlist
accumulate-check-fault:
	@mkdir -p $(CHECKS)/accumulate_fault
	$(PYTHON) tests/accumulate_fault.py $(BUILD)/1_synth.v $(CHECKS)/accumulate_fault/netlist.v \
		'u_cov_estimator/g_bank[0].ar[7]'
	! $(PYTHON) scripts/accumulate_check.py --netlist $(CHECKS)/accumulate_fault/netlist.v \
		--build $(CHECKS)/accumulate_fault > $(CHECKS)/accumulate_fault.log 2>&1
	grep -F 'u_cov_estimator/g_bank[0].ar[7]$$_DFF_P_: its output does not reach its input' $(CHECKS)/accumulate_fault.log
	! $(PYTHON) scripts/accumulate_check.py --netlist $(CHECKS)/missing.v --build $(CHECKS)/accumulate_fault \
		> $(CHECKS)/accumulate_missing.log 2>&1
	grep "ACCUMULATE FAIL: no netlist" $(CHECKS)/accumulate_missing.log

# layout targets of the specification that the sign-off command does not measure; the clock parts fail until a
# tree is built, and the SRAM hold until the database is routed
SPEF_SLOW ?=
SPEF_FAST ?=
TIMING_CHECK = $(PYTHON) scripts/timing_checks.py --database $(DATABASE) --threads $(THREADS) \
	--spef-slow "$(SPEF_SLOW)" --spef-fast "$(SPEF_FAST)"

.PHONY: utilization utilization-fault clock-report clock-report-fault lane-report lane-report-fault \
	sram-hold sram-hold-fault

utilization:
	$(TIMING_CHECK) utilization --build $(CHECKS)/timing

# a target far from the measured figure must fail, and so must a missing database
utilization-fault:
	@mkdir -p $(CHECKS)
	! $(TIMING_CHECK) utilization --build $(CHECKS)/timing_fault --utilization 0.40 > $(CHECKS)/utilization_fault.log 2>&1
	grep -E "UTILIZATION FAIL: utilization [0-9.]+% outside 37% to 43%" $(CHECKS)/utilization_fault.log
	! $(PYTHON) scripts/timing_checks.py utilization --database $(CHECKS)/missing.odb > $(CHECKS)/utilization_missing.log 2>&1
	grep "UTILIZATION FAIL: no database" $(CHECKS)/utilization_missing.log

# dclk insertion delay and skew, and each SRAM clock pin ahead of its read data capture registers
clock-report:
	$(TIMING_CHECK) clock --build $(CHECKS)/timing

# limits below any tree's figures must fail, and so must a missing database and an extraction with a name
# the database lacks
clock-report-fault:
	@mkdir -p $(CHECKS)
	! $(TIMING_CHECK) clock --build $(CHECKS)/timing_fault --insertion-limit 0.1 --skew-limit 0.01 \
		> $(CHECKS)/clock_report_fault.log 2>&1
	grep -E "CLOCK REPORT FAIL: (no clock tree yet|insertion delay [0-9.]+ ns over 0.1)" $(CHECKS)/clock_report_fault.log
	! $(PYTHON) scripts/timing_checks.py clock --database $(CHECKS)/missing.odb > $(CHECKS)/clock_report_missing.log 2>&1
	grep "CLOCK REPORT FAIL: no database" $(CHECKS)/clock_report_missing.log
	test -n "$(SPEF_SLOW)"
	sed '0,/^\*1 /s//*1 no_such_net_/' $(SPEF_SLOW) > $(CHECKS)/unmatched.spef
	! $(PYTHON) scripts/timing_checks.py clock --database $(DATABASE) --threads $(THREADS) --spef-slow $(CHECKS)/unmatched.spef \
		--build $(CHECKS)/timing_unmatched > $(CHECKS)/clock_report_unmatched.log 2>&1
	grep "names of the extraction not found" $(CHECKS)/timing_unmatched/clock.slow.log
	rm -f $(CHECKS)/unmatched.spef

# per lane at both corners: clock skew, data spread across the nine bits and slack against the window
lane-report:
	$(TIMING_CHECK) lane --build $(CHECKS)/timing

# a spread limit below the measured spread must fail, and so must a missing database
lane-report-fault:
	@mkdir -p $(CHECKS)
	! $(TIMING_CHECK) lane --build $(CHECKS)/timing_fault --spread-limit 0.01 > $(CHECKS)/lane_report_fault.log 2>&1
	grep -E "miss: lane 0: data spread [0-9.]+ ns over 0.01 at the slow corner" $(CHECKS)/lane_report_fault.log
	! $(PYTHON) scripts/timing_checks.py lane --database $(CHECKS)/missing.odb > $(CHECKS)/lane_report_missing.log 2>&1
	grep "LANE REPORT FAIL: no database" $(CHECKS)/lane_report_missing.log

# hold slack of every SRAM input pin at both corners, routed
sram-hold:
	$(TIMING_CHECK) sram --build $(CHECKS)/timing

# a required hold slack above any pin's must fail, and so must a missing database
sram-hold-fault:
	@mkdir -p $(CHECKS)
	! $(TIMING_CHECK) sram --build $(CHECKS)/timing_fault --hold-required 5.0 > $(CHECKS)/sram_hold_fault.log 2>&1
	grep -E "miss: u_smp0/u_ram: [0-9]+ input pins with hold below 5.0 ns at the fast corner" $(CHECKS)/sram_hold_fault.log
	! $(PYTHON) scripts/timing_checks.py sram --database $(CHECKS)/missing.odb > $(CHECKS)/sram_hold_missing.log 2>&1
	grep "SRAM HOLD FAIL: no database" $(CHECKS)/sram_hold_missing.log

# each clock gate's enable straight from a flip-flop in the synthesized netlist; the ring interface's two
# gates of release 1.0 take one gate of logic, which the rclk and dclk periods leave far inside their setup
GATE_ALLOW = --allow "u_ring_if/u_shadow_gate/u_cell=enable is the request synchronizer's output against its seen flag, one xor2" \
	--allow "u_ring_if/u_snapshot_gate/u_cell=enable is the rclk handshake's idle state, one nand2"
gate-enables:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/gate_enables.py $(BUILD)/1_synth.v $(GATE_ALLOW) --table $(CHECKS)/gate_enables.tsv

# the same netlist without the two allowances must fail, and so must a missing netlist
gate-enables-fault:
	@mkdir -p $(CHECKS)
	! $(PYTHON) scripts/gate_enables.py $(BUILD)/1_synth.v > $(CHECKS)/gate_enables_fault.log 2>&1
	grep "miss: u_ring_if/u_shadow_gate/u_cell: enable u_ring_if/transfer comes from sg13g2_xor2_1" $(CHECKS)/gate_enables_fault.log
	grep "GATE ENABLE FAIL: 2 of" $(CHECKS)/gate_enables_fault.log
	! $(PYTHON) scripts/gate_enables.py $(CHECKS)/missing.v > $(CHECKS)/gate_enables_missing.log 2>&1
	grep "GATE ENABLE FAIL: no netlist" $(CHECKS)/gate_enables_missing.log

# every own check, and every fault run; make -k runs them all past a failure
.PHONY: own-checks own-checks-fault
own-checks: scan-shift reset-x reset-race solve-bound accumulate-check utilization clock-report lane-report sram-hold gate-enables
own-checks-fault: scan-shift-fault reset-x-fault reset-race-fault solve-bound-fault accumulate-check-fault utilization-fault \
	clock-report-fault lane-report-fault sram-hold-fault gate-enables-fault

# picture of the signed-off layout for the repository's front page
layout-image: eco-gds
	klayout -zz -r flow/layout_image.py -rd gds=$(BUILD)/$(FINAL).gds -rd image=$(BUILD)/layout.png -rd width=1200
