# Engineering change: repairs of release 1.2, made on release 1.2's routed database
#
# The repairs stand as patches applied after release 1.2's own, to copies under the build folder. The
# patched RTL is synthesized with the release's settings, and the steps of eco/flow bring the logic that
# differs into release 1.2's routed database.

REPAIR = build/repair
REPAIR_SRC = $(REPAIR)/src
REPAIR_PATCHES = $(ECO_PATCHES) eco/repair/rtl.patch $(wildcard eco/repair/tb.patch eco/repair/long.patch)
REPAIR_RTL_FILES = $(patsubst rtl/%,$(REPAIR_SRC)/rtl/%,$(RTL_FILES))
REPAIR_STAMPS = $(REPAIR)/stamps
REPAIR_LOGS = $(REPAIR)/logs
REPAIR_REPORTS = $(REPAIR)/reports
REPAIR_START_DB = $(ECO)/12_hold.odb
REPAIR_START = $(REPAIR)/start.txt
REPAIR_FINAL_DB = $(abspath $(REPAIR)/12_hold.odb)

.PHONY: repair repair-sources repair-synth repair-design repair-timing repair-changes repair-views repair-checks repair-bench

# Stamp each step by the content of its inputs
define repair_stamp
$(REPAIR_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D) $(REPAIR_LOGS) $(REPAIR_REPORTS)
	@{ sha256sum $(2) $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "repair $(1): inputs changed"; fi
endef

# Patched copies of the RTL and the bench
REPAIR_SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(REPAIR_PATCHES)
$(REPAIR_STAMPS)/sources: FORCE
	@mkdir -p $(@D)
	@sha256sum $(REPAIR_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "repair sources: inputs changed"; fi
$(REPAIR_SRC)/done: $(REPAIR_STAMPS)/sources
	rm -rf $(REPAIR_SRC) && mkdir -p $(REPAIR_SRC)
	cp -r rtl tb $(REPAIR_SRC)/
	@for p in $(REPAIR_PATCHES); do echo "repair: applying $$p"; patch -s -p1 -d $(REPAIR_SRC) < $$p || exit 1; done
	@touch $@
repair-sources: $(REPAIR_SRC)/done

# Design description of the patched copy, with release 1.2's twelve bench runs
$(REPAIR)/design.json: design.json eco/design.py $(REPAIR_SRC)/done
	python3 eco/design.py design.json $(REPAIR_SRC) $@
repair-design: $(REPAIR)/design.json

# Synthesis of the patched RTL with the release's script and settings, redone only when the RTL changes
REPAIR_SYNTH_INPUTS = $(REPAIR_RTL_FILES) constraints/func.sdc tools/synth.tcl
$(REPAIR_STAMPS)/synth: $(REPAIR_SRC)/done FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(REPAIR_SYNTH_INPUTS); echo '$(FFT_BUTTERFLIES) $(DONT_USE) $(SLOW_LIBS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "repair synthesis: inputs changed"; fi
$(REPAIR)/1_synth.v: $(REPAIR_STAMPS)/synth
	@mkdir -p $(REPAIR_LOGS)
	@echo "repair synthesis: $(words $(REPAIR_RTL_FILES)) patched files, FFT_BUTTERFLIES=$(FFT_BUTTERFLIES)"
	rm -rf $(REPAIR)/synth_stages
	@SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" DONT_USE="$(DONT_USE)" \
	FFT_BUTTERFLIES=$(FFT_BUTTERFLIES) RTL_FILES="$(REPAIR_RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_STAGES=$(REPAIR)/synth_stages SYNTH_NETLIST=$@.tmp \
	$(SYNTH) > $(REPAIR_LOGS)/1_synth.log 2>&1 || { tail -30 $(REPAIR_LOGS)/1_synth.log; exit 1; }
	mv $@.tmp $@
repair-synth: $(REPAIR)/1_synth.v

# Run a step's script on its first input and save the database it writes
define repair_step
$$(eval $$(call repair_stamp,$(1),$(2),$(3) $(ECO_COMMON),$(4)))
$(REPAIR)/$(1).odb: $(REPAIR_STAMPS)/$(1)
	@echo "repair $(1): $(firstword $(3))"
	$(5) ECO_START=$(REPAIR_START) ECO_REPORTS=$(REPAIR_REPORTS) STAGE_IN=$(firstword $(2)) STAGE_OUT=$$@.tmp \
	  $(PNR) $(firstword $(3)) > $(REPAIR_LOGS)/$(1).log 2>&1 || { tail -30 $(REPAIR_LOGS)/$(1).log; exit 1; }
	mv $$@.tmp $$@
endef

# Record release 1.2's cells, wires and scan order
$(eval $(call repair_stamp,start,$(REPAIR_START_DB),eco/flow/start.tcl $(ECO_COMMON),))
$(REPAIR_START): $(REPAIR_STAMPS)/start
	@echo "repair start: $(REPAIR_START_DB)"
	ECO_START=$@.tmp STAGE_IN=$(REPAIR_START_DB) $(PNR) eco/flow/start.tcl > $(REPAIR_LOGS)/start.log 2>&1 || { tail -30 $(REPAIR_LOGS)/start.log; exit 1; }
	mv $@.tmp $@

# Build the reference, bring in the changed logic, place it, stitch its flops and clock them
$(eval $(call repair_step,2_scan,$(REPAIR)/1_synth.v,flow/scan_swap.tcl,))
$(eval $(call repair_step,3_reference,$(REPAIR)/2_scan.odb $(REPAIR_START),eco/flow/reference.tcl,))
$(eval $(call repair_step,4_netlist,$(REPAIR_START_DB) $(REPAIR)/3_reference.odb $(REPAIR_START),eco/flow/netlist.tcl $(ECO_HOOKS),,ECO_REFERENCE=$(REPAIR)/3_reference.odb $(ECO_ROUTED)))
$(eval $(call repair_step,5_place,$(REPAIR)/4_netlist.odb $(REPAIR_START),eco/repair/flow/place.tcl,,$(ECO_ROUTED)))
$(eval $(call repair_step,6_stitch,$(REPAIR)/5_place.odb,eco/flow/scan_stitch.tcl,$(SCAN_CHAINS),$(ECO_ROUTED)))
$(eval $(call repair_step,7_clock,$(REPAIR)/6_stitch.odb $(REPAIR_START),eco/flow/clock.tcl,,$(ECO_ROUTED)))

# Repair each mode, route, then raise hold at the pass-through inputs
$(eval $(call repair_step,8_func,$(REPAIR)/7_clock.odb $(REPAIR_START),eco/flow/repair.tcl constraints/func.sdc $(ECO_HOOKS),,MODE=func $(ECO_ROUTED)))
$(eval $(call repair_step,9_shift,$(REPAIR)/8_func.odb $(REPAIR_START),eco/flow/repair.tcl constraints/shift.sdc $(ECO_HOOKS),,MODE=shift $(ECO_ROUTED)))
$(eval $(call repair_step,10_capture,$(REPAIR)/9_shift.odb $(REPAIR_START),eco/flow/repair.tcl constraints/capture.sdc $(ECO_HOOKS),,MODE=capture $(ECO_ROUTED)))
$(eval $(call repair_step,11_route,$(REPAIR)/10_capture.odb $(REPAIR_START),eco/flow/route.tcl $(ECO_HOOKS),,$(ECO_ROUTED)))
$(eval $(call repair_step,12_hold,$(REPAIR)/11_route.odb $(REPAIR_START),eco/flow/port_hold.tcl $(ECO_HOOKS),,MODE=func $(ECO_ROUTED)))

# Time each mode on extracted wires and fail on any negative slack
$(REPAIR_REPORTS)/timing_%.rpt: $(REPAIR)/12_hold.odb constraints/%.sdc eco/flow/timing.tcl $(ECO_HOOKS)
	@echo "repair timing: $* mode"
	STAGE_IN=$< MODE=$* $(ECO_ROUTED) REPORT=$@.tmp $(PNR) eco/flow/timing.tcl > $(REPAIR_LOGS)/timing_$*.log 2>&1 || { tail -20 $(REPAIR_LOGS)/timing_$*.log; exit 1; }
	mv $@.tmp $@
repair-timing: $(foreach mode,$(MODES),$(REPAIR_REPORTS)/timing_$(mode).rpt)
	@cat $(foreach mode,$(MODES),$(REPAIR_LOGS)/timing_$(mode).log) | grep '^timing:'

# Count the cells added, removed, resized and moved, and the nets rerouted, against release 1.2
$(REPAIR_REPORTS)/changes.txt: $(REPAIR)/12_hold.odb $(REPAIR_START) eco/flow/changes.tcl
	STAGE_IN=$< ECO_START=$(REPAIR_START) REPORT=$@.tmp $(PNR) eco/flow/changes.tcl > $(REPAIR_LOGS)/changes.log 2>&1 || { tail -20 $(REPAIR_LOGS)/changes.log; exit 1; }
	mv $@.tmp $@
	@grep '^changes:' $(REPAIR_LOGS)/changes.log
repair-changes: $(REPAIR_REPORTS)/changes.txt

# Write the views that the repair's sign-off reads, merged as the flow's own
$(REPAIR)/final.def: $(REPAIR)/12_hold.odb
	cp $(REPAIR)/12_hold.def $@
REPAIR_GDS_TECH = $(REPAIR)/gds/$(TOP).lyt
$(REPAIR_GDS_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(realpath $(REPAIR))
$(REPAIR)/final.gds: $(REPAIR)/final.def $(REPAIR_GDS_TECH)
	@echo "repair gds: merging $< with the cells' layouts"
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) -rd in_def=$(realpath $<) \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$(abspath $(REPAIR)/final.tmp.gds) -rd tech_file=$(realpath $(REPAIR_GDS_TECH)) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(REPAIR_LOGS)/gds.log 2>&1 || { tail -20 $(REPAIR_LOGS)/gds.log; exit 1; }
	@if grep -v 'DEF UNITS' $(REPAIR_LOGS)/gds.log | grep -m 3 '^Warning'; then \
	  echo "repair gds: the merge dropped vias or shapes of the DEF"; rm $(REPAIR)/final.tmp.gds; exit 1; fi
	mv $(REPAIR)/final.tmp.gds $@

repair: $(REPAIR)/final.gds repair-timing repair-changes

# Hand-off views and project checks on the repaired database, each in folders of their own
repair-views:
	@$(MAKE) --no-print-directory views VIEWS=$(REPAIR)/views VIEWS_DB=$(REPAIR_FINAL_DB) FLOW_GDS=$(REPAIR)/final.gds

repair-checks:
	@$(MAKE) --no-print-directory -k checks FINAL_DB=$(REPAIR_FINAL_DB) CHECKS=$(REPAIR)/checks VIEWS=$(REPAIR)/views \
	  XPROP_RTL="$(REPAIR_RTL_FILES)" XPROP_NETLIST=$(REPAIR)/1_synth.v

# Take the chain lengths from the repair's stitch record when the checks read its database
ifeq ($(FINAL_DB),$(REPAIR_FINAL_DB))
$(SCAN_CHAINS_FILE): LOGS = $(REPAIR_LOGS)
$(SCAN_CHAINS_FILE): $(REPAIR_LOGS)/6_stitch.log
endif

# Lock, design description and bench of the patched copy, for continuous integration
repair-bench: $(REPAIR)/design.json
	signoff run signoff/$(TOP)_eco_repair.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/repair_bench

-include eco/repair/long.mk
include eco/repair/faults.mk
include eco/repair/queue_probe.mk
