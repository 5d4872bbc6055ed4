# the hand-off views in a chip floorplan, as the top owner takes them: the block with stand-in pins on the die
# edges, a TopMetal2 grid onto its supply pins, its ports routed on the chip's layers, and the chip-level paths
# timed under the hand-off constraints in both modes at both corners; it reads $(VIEWS) as 'make views' leaves it
CHIP ?= build/chip
CHIP_RUN = CHIP_VIEWS=$(VIEWS) CHIP_BUILD=$(CHIP) $(OPENROAD) flow/chip.tcl
CHIP_FAULT = $(CHIP)/fault

.PHONY: chip chip-fault

$(CHIP)/chip.odb: flow/chip.tcl flow/settings.tcl $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP)_func_slow_max.lib
	@mkdir -p $(CHIP)
	CHIP_STEP=layout $(CHIP_RUN) > $(CHIP)/layout.log 2>&1 || { grep -E "^(CHIP|miss)" $(CHIP)/layout.log; tail -3 $(CHIP)/layout.log; exit 1; }
	@grep -E "^CHIP" $(CHIP)/layout.log

# every mode and corner, run past a failure, which then fails the target
chip: $(CHIP)/chip.odb
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			CHIP_STEP=timing CHIP_MODE=$$mode CHIP_CORNER=$$corner $(CHIP_RUN) \
				> $(CHIP)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
			grep -E "^(CHIP|miss)" $(CHIP)/timing_$${mode}_$$corner.log || tail -3 $(CHIP)/timing_$${mode}_$$corner.log; \
		done; \
	done; \
	exit $$status

# An abstract with lane 0's frame pin moved 40 um inside the west edge must fail, and so must hand-off
# constraints that name a slot strobe port the block does not have.
chip-fault: $(CHIP)/chip.odb
	@mkdir -p $(CHIP_FAULT)/lef $(CHIP_FAULT)/sdc
	awk '/^ *PIN rx0_frame$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 40; $$4 += 40} /^ *END rx0_frame$$/ {pin = 0} {print}' \
		$(VIEWS)/$(DESIGN_TOP).lef > $(CHIP_FAULT)/lef/moved_pin.lef
	! cmp -s $(VIEWS)/$(DESIGN_TOP).lef $(CHIP_FAULT)/lef/moved_pin.lef
	! CHIP_STEP=layout CHIP_LEF=$(CHIP_FAULT)/lef/moved_pin.lef CHIP_VIEWS=$(VIEWS) CHIP_BUILD=$(CHIP_FAULT)/lef \
		$(OPENROAD) flow/chip.tcl > $(CHIP_FAULT)/moved_pin.log 2>&1
	grep "^CHIP FAIL: .*pin rx0_frame is 40.00 um inside the block's outline" $(CHIP_FAULT)/moved_pin.log
	sed 's/\[get_ports slot_strobe\]/[get_ports slot_strobe_n]/' $(VIEWS)/$(DESIGN_TOP)_func.sdc \
		> $(CHIP_FAULT)/sdc/$(DESIGN_TOP)_func.sdc
	grep -q slot_strobe_n $(CHIP_FAULT)/sdc/$(DESIGN_TOP)_func.sdc
	ln -sf $(abspath $(CHIP))/chip.odb $(abspath $(CHIP))/chip.spef $(CHIP_FAULT)/sdc/
	! CHIP_STEP=timing CHIP_MODE=func CHIP_CORNER=slow CHIP_SDC=$(CHIP_FAULT)/sdc/$(DESIGN_TOP)_func.sdc \
		CHIP_VIEWS=$(VIEWS) CHIP_BUILD=$(CHIP_FAULT)/sdc $(OPENROAD) flow/chip.tcl > $(CHIP_FAULT)/missing_port.log 2>&1
	grep "^CHIP FAIL: constraints .*slot_strobe_n" $(CHIP_FAULT)/missing_port.log
