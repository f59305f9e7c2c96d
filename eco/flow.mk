# Engineering change stage on the routed database

ECO_LOGS = $(ECO)/logs
ECO_REPORTS = $(ECO)/reports
ECO_START_DB = $(FLOW)/12_route.odb
ECO_START = $(ECO)/start.txt
ECO_FINAL_DB = $(abspath $(ECO)/12_hold.odb)
export ECO_HOOKS = tools/eco_hooks.tcl

.PHONY: eco eco-timing eco-changes

# Stamp each step by the content of its inputs, as the flow does
define eco_stamp
$(ECO_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D) $(ECO_LOGS) $(ECO_REPORTS)
	@{ sha256sum $(2) $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

# Run a step's script on its first input and save the database it writes
ECO_COMMON = flow/setup.tcl constraints/func.sdc
define eco_step
$$(eval $$(call eco_stamp,$(1),$(2),$(3) $(ECO_COMMON),$(4)))
$(ECO)/$(1).odb: $(ECO_STAMPS)/$(1)
	@echo "eco $(1): $(firstword $(3))"
	$(5) ECO_START=$(ECO_START) ECO_REPORTS=$(ECO_REPORTS) STAGE_IN=$(firstword $(2)) STAGE_OUT=$$@.tmp \
	  $(PNR) $(firstword $(3)) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }
	mv $$@.tmp $$@
endef

# Record the start database's cells, wires and scan order
$(eval $(call eco_stamp,start,$(ECO_START_DB),eco/flow/start.tcl $(ECO_COMMON),))
$(ECO_START): $(ECO_STAMPS)/start
	@echo "eco start: $(ECO_START_DB)"
	ECO_START=$@.tmp STAGE_IN=$(ECO_START_DB) $(PNR) eco/flow/start.tcl > $(ECO_LOGS)/start.log 2>&1 || { tail -30 $(ECO_LOGS)/start.log; exit 1; }
	mv $@.tmp $@

# Build the reference from the changed netlist with the flow's scan swap and the start database's chains
$(eval $(call eco_step,2_scan,$(ECO)/1_synth.v,flow/scan_swap.tcl,))
$(eval $(call eco_step,3_reference,$(ECO)/2_scan.odb $(ECO_START),eco/flow/reference.tcl,))

# Bring in the changed logic, place it, stitch its flops and hang them on the clock leaves
ECO_ROUTED = CLOCKS_BUILT=1 CORNERS="slow fast"
$(eval $(call eco_step,4_netlist,$(ECO_START_DB) $(ECO)/3_reference.odb $(ECO_START),eco/flow/netlist.tcl $(ECO_HOOKS),,ECO_REFERENCE=$(ECO)/3_reference.odb $(ECO_ROUTED)))
$(eval $(call eco_step,5_place,$(ECO)/4_netlist.odb $(ECO_START),eco/flow/place.tcl,,$(ECO_ROUTED)))
$(eval $(call eco_step,6_stitch,$(ECO)/5_place.odb,eco/flow/scan_stitch.tcl,$(SCAN_CHAINS),$(ECO_ROUTED)))
$(eval $(call eco_step,7_clock,$(ECO)/6_stitch.odb $(ECO_START),eco/flow/clock.tcl,,$(ECO_ROUTED)))

# Repair each mode at the slow and the fast corner, route, then raise hold at the pass-through inputs
$(eval $(call eco_step,8_func,$(ECO)/7_clock.odb $(ECO_START),eco/flow/repair.tcl constraints/func.sdc $(ECO_HOOKS),,MODE=func $(ECO_ROUTED)))
$(eval $(call eco_step,9_shift,$(ECO)/8_func.odb $(ECO_START),eco/flow/repair.tcl constraints/shift.sdc $(ECO_HOOKS),,MODE=shift $(ECO_ROUTED)))
$(eval $(call eco_step,10_capture,$(ECO)/9_shift.odb $(ECO_START),eco/flow/repair.tcl constraints/capture.sdc $(ECO_HOOKS),,MODE=capture $(ECO_ROUTED)))
$(eval $(call eco_step,11_route,$(ECO)/10_capture.odb $(ECO_START),eco/flow/route.tcl $(ECO_HOOKS),,$(ECO_ROUTED)))
$(eval $(call eco_step,12_hold,$(ECO)/11_route.odb $(ECO_START),eco/flow/port_hold.tcl $(ECO_HOOKS),,MODE=func $(ECO_ROUTED)))

# Time each mode on extracted wires and fail on any negative slack
$(ECO_REPORTS)/timing_%.rpt: $(ECO)/12_hold.odb constraints/%.sdc eco/flow/timing.tcl $(ECO_HOOKS)
	@echo "eco timing: $* mode"
	STAGE_IN=$< MODE=$* $(ECO_ROUTED) REPORT=$@.tmp $(PNR) eco/flow/timing.tcl > $(ECO_LOGS)/timing_$*.log 2>&1 || { tail -20 $(ECO_LOGS)/timing_$*.log; exit 1; }
	mv $@.tmp $@
eco-timing: $(foreach mode,$(MODES),$(ECO_REPORTS)/timing_$(mode).rpt)
	@cat $(foreach mode,$(MODES),$(ECO_LOGS)/timing_$(mode).log) | grep '^timing:'

# Count the cells added, removed, resized and moved, and the nets rerouted, against the start database
$(ECO_REPORTS)/changes.txt: $(ECO)/12_hold.odb $(ECO_START) eco/flow/changes.tcl
	STAGE_IN=$< ECO_START=$(ECO_START) REPORT=$@.tmp $(PNR) eco/flow/changes.tcl > $(ECO_LOGS)/changes.log 2>&1 || { tail -20 $(ECO_LOGS)/changes.log; exit 1; }
	mv $@.tmp $@
	@grep '^changes:' $(ECO_LOGS)/changes.log
eco-changes: $(ECO_REPORTS)/changes.txt

# Write the views that the change's sign-off reads, merged as the flow's own
# The step writes its DEF beside the database, just before the database takes its name.
$(ECO)/final.def: $(ECO)/12_hold.odb
	cp $(ECO)/12_hold.def $@
ECO_GDS_TECH = $(ECO)/gds/$(TOP).lyt
$(ECO_GDS_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(realpath $(ECO))
$(ECO)/final.gds: $(ECO)/final.def $(ECO_GDS_TECH)
	@echo "eco gds: merging $< with the cells' layouts"
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) -rd in_def=$(realpath $<) \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$(abspath $(ECO)/final.tmp.gds) -rd tech_file=$(realpath $(ECO_GDS_TECH)) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@if grep -v 'DEF UNITS' $(ECO_LOGS)/gds.log | grep -m 3 '^Warning'; then \
	  echo "eco gds: the merge dropped vias or shapes of the DEF"; rm $(ECO)/final.tmp.gds; exit 1; fi
	mv $(ECO)/final.tmp.gds $@

eco: $(ECO)/final.gds eco-timing eco-changes

# Take the chain lengths from the change's stitch record when the checks read its database
ifeq ($(FINAL_DB),$(ECO_FINAL_DB))
$(SCAN_CHAINS_FILE): LOGS = $(ECO_LOGS)
$(SCAN_CHAINS_FILE): $(ECO_LOGS)/6_stitch.log
endif
