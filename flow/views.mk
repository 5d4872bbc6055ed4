# hand-off views of the final database: abstract, timing models and parasitics at both corners, netlist and
# the constraints of both modes, one openroad session a corner
VIEWS ?= build/views
VIEW_DATABASE ?= $(BUILD)/$(FINAL).odb
views: eco-gds
	VIEWS=$(VIEWS) VIEW_DATABASE=$(VIEW_DATABASE) VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_slow.log 2>&1
	VIEWS=$(VIEWS) VIEW_DATABASE=$(VIEW_DATABASE) VIEW_CORNER=fast $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_fast.log 2>&1
	cp $(BUILD)/$(FINAL).gds $(VIEWS)/$(DESIGN_TOP).gds
	ls -l $(VIEWS)
