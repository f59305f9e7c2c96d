# Implementation of chennai_ofdm

include flow/config.mk
include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

TOP = chennai_ofdm
FLOW = build/flow
LOGS = $(FLOW)/logs
REPORTS = $(FLOW)/reports
STAMPS = $(FLOW)/stamps
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODES = func shift capture

export TOP THREADS DONT_USE PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN BAND_HEIGHT MACRO_HALO CAPTURE_CHANNEL FFT_CHANNEL DEMAP_CHANNEL NORTH_STRIP SIGNAL_LAYERS
export FLOORPLAN_RECORD = $(REPORTS)/2_floorplan.record
export RAIL_WIDTH M5_STRAP_WIDTH M5_STRAP_PITCH MESH_WIDTH MESH_PITCH TAP_DISTANCE PLACE_DENSITY SCAN_CHAINS

.PHONY: all synth floorplan grid scan gplace stitch place cts hold groute route gds final def timing timing-cts picture check-floorplan check-floorplan-bad equivalence early bench mutants ci signoff clean FORCE

all: place

# Stage stamps change only when the content of a stage's inputs changes
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D) $(LOGS) $(REPORTS)
	@{ sha256sum $(2) $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis
$(eval $(call stamp,synth,$(RTL_FILES) constraints/func.sdc,tools/synth.tcl,$(FFT_BUTTERFLIES) $(DONT_USE) $(SLOW_LIBS)))
$(FLOW)/1_synth.v: $(STAMPS)/synth
	@echo "synthesis: $(words $(RTL_FILES)) files, FFT_BUTTERFLIES=$(FFT_BUTTERFLIES)"
	rm -rf $(FLOW)/synth_stages
	@SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" DONT_USE="$(DONT_USE)" \
	FFT_BUTTERFLIES=$(FFT_BUTTERFLIES) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_STAGES=$(FLOW)/synth_stages SYNTH_NETLIST=$@.tmp \
	$(SYNTH) > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	mv $@.tmp $@
synth: $(FLOW)/1_synth.v

# Layout stages, each saving its database
LAYOUT_COMMON = flow/setup.tcl constraints/func.sdc
define layout_stage
$$(eval $$(call stamp,$(1),$(2),$(3) $(LAYOUT_COMMON),$(4)))
$(FLOW)/$(1).odb: $(STAMPS)/$(1)
	@echo "$(1): $(firstword $(3))"
	$(5) STAGE_IN=$(2) STAGE_OUT=$$@.tmp $(PNR) $(firstword $(3)) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	mv $$@.tmp $$@
endef

FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(BAND_HEIGHT) $(MACRO_HALO) $(CAPTURE_CHANNEL) $(FFT_CHANNEL) $(DEMAP_CHANNEL) $(NORTH_STRIP) $(SIGNAL_LAYERS)
GRID_SETTINGS = $(TAP_DISTANCE) $(MACRO_HALO) $(RAIL_WIDTH) $(M5_STRAP_WIDTH) $(M5_STRAP_PITCH) $(MESH_WIDTH) $(MESH_PITCH)

$(eval $(call layout_stage,2_floorplan,$(FLOW)/1_synth.v,flow/floorplan.tcl,$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,3_grid,$(FLOW)/2_floorplan.odb,flow/grid.tcl,$(GRID_SETTINGS)))
$(eval $(call layout_stage,4_scan,$(FLOW)/3_grid.odb,flow/scan_swap.tcl,))
$(eval $(call layout_stage,5_gplace,$(FLOW)/4_scan.odb,flow/global_place.tcl,$(PLACE_DENSITY)))
$(eval $(call layout_stage,6_stitch,$(FLOW)/5_gplace.odb,flow/scan_stitch.tcl,$(SCAN_CHAINS)))
$(eval $(call layout_stage,7_place,$(FLOW)/6_stitch.odb,flow/detail_place.tcl,))
$(FLOW)/7_place.def: $(FLOW)/7_place.odb
# From the clock tree on, hold is repaired at the slow and the fast corner together
$(eval $(call layout_stage,8_cts,$(FLOW)/7_place.odb,flow/clock_tree.tcl,,CORNERS="slow fast"))
$(FLOW)/8_cts.def: $(FLOW)/8_cts.odb
$(eval $(call layout_stage,9_shift_hold,$(FLOW)/8_cts.odb,flow/test_hold.tcl constraints/shift.sdc,,MODE=shift CLOCKS_BUILT=1 CORNERS="slow fast"))
$(eval $(call layout_stage,10_capture_hold,$(FLOW)/9_shift_hold.odb,flow/test_hold.tcl constraints/capture.sdc,,MODE=capture CLOCKS_BUILT=1 CORNERS="slow fast"))
$(FLOW)/10_capture_hold.def: $(FLOW)/10_capture_hold.odb
$(eval $(call layout_stage,11_groute,$(FLOW)/10_capture_hold.odb,flow/global_route.tcl,,CLOCKS_BUILT=1 CORNERS="slow fast"))
$(eval $(call layout_stage,12_route,$(FLOW)/11_groute.odb,flow/detail_route.tcl,,CLOCKS_BUILT=1 CORNERS="slow fast"))
$(FLOW)/12_route.def: $(FLOW)/12_route.odb

# Final views that sign-off reads: the routed DEF and its GDS
$(FLOW)/final.def: $(FLOW)/12_route.def
	cp $< $@
GDS_TECH = $(FLOW)/gds/$(TOP).lyt
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(GDS_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(realpath $(FLOW))
# Read the DEF by its real path, since the technology's LEF paths count from the DEF's folder and
# a DEF read through the build link loses every via with only a warning.
$(FLOW)/final.gds: $(FLOW)/final.def $(GDS_TECH)
	@echo "gds: merging $< with the cells' layouts"
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) -rd in_def=$(realpath $<) \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$(abspath $(FLOW)/final.tmp.gds) -rd tech_file=$(realpath $(GDS_TECH)) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@if grep -v 'DEF UNITS' $(LOGS)/gds.log | grep -m 3 '^Warning'; then \
	  echo "gds: the merge dropped vias or shapes of the DEF"; rm $(FLOW)/final.tmp.gds; exit 1; fi
	mv $(FLOW)/final.tmp.gds $@

floorplan: $(FLOW)/2_floorplan.odb
grid: $(FLOW)/3_grid.odb
scan: $(FLOW)/4_scan.odb
gplace: $(FLOW)/5_gplace.odb
stitch: $(FLOW)/6_stitch.odb
place: $(FLOW)/7_place.odb
cts: $(FLOW)/8_cts.odb
hold: $(FLOW)/10_capture_hold.odb
groute: $(FLOW)/11_groute.odb
route: $(FLOW)/12_route.odb
final: $(FLOW)/final.def
gds: $(FLOW)/final.gds

def: $(FLOW)/7_place.def

# Constraint, macro and supply checks of each mode, with its timing at the slow corner
define mode_checks
$(REPORTS)/$(1)_%.rpt: $(FLOW)/$(1).odb constraints/%.sdc flow/check.tcl
	@echo "timing: $(1), $$* mode"
	STAGE_IN=$$< MODE=$$* CLOCKS_BUILT=$(2) REPORT=$$@.tmp $(PNR) flow/check.tcl > $(LOGS)/check_$(1)_$$*.log 2>&1 || { tail -20 $(LOGS)/check_$(1)_$$*.log; exit 1; }
	mv $$@.tmp $$@
	@head -3 $$@
endef
$(eval $(call mode_checks,7_place,0))
$(eval $(call mode_checks,8_cts,1))
$(eval $(call mode_checks,10_capture_hold,1))
timing: $(foreach mode,$(MODES),$(REPORTS)/7_place_$(mode).rpt)
timing-cts: $(foreach mode,$(MODES),$(REPORTS)/10_capture_hold_$(mode).rpt)

# Floorplan and scan targets on the placed design, and once on a design that breaks them
check-floorplan: $(FLOW)/7_place.odb
	STAGE_IN=$< $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E '^  |^check_floorplan'
check-floorplan-bad: $(FLOW)/7_place.odb
	STAGE_IN=$< STAGE_OUT=$(FLOW)/bad_floorplan.odb $(PNR) tests/cases/floorplan/break.tcl > $(LOGS)/bad_floorplan.log 2>&1
	@if STAGE_IN=$(FLOW)/bad_floorplan.odb $(PNR) scripts/check_floorplan.tcl > $(LOGS)/check_bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a design with a turned macro and a pin on the wrong edge"; exit 1; fi
	@grep FAIL $(LOGS)/check_bad_floorplan.log
	@echo "check_floorplan: failed on the broken design, as it should"

# Layout picture, from the routed DEF as it stands, so that drawing never starts the flow
# The viewer's image is cut to 32 colours, which keeps the committed file small.
PICTURE_DIR = build/picture
PICTURE_DEF = $(FLOW)/12_route.def
PICTURE_RESOLUTION = 0.25
picture:
	@test -f $(PICTURE_DEF) || { echo "picture: no routed DEF at $(PICTURE_DEF)"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_DIR)/layout.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(PICTURE_DIR)/picture.log 2>&1 || { tail -20 $(PICTURE_DIR)/picture.log; exit 1; }
	magick $(PICTURE_DIR)/layout.png +dither -colors 32 -set comment "Drawn by flow/picture.tcl (make picture) from $(notdir $(PICTURE_DEF))" PNG8:doc/layout.png
	@ls -l doc/layout.png

# Equivalence of the placed netlist with the RTL
$(FLOW)/7_place.v: $(FLOW)/7_place.odb flow/write_netlist.tcl
	STAGE_IN=$< NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl > $(LOGS)/write_netlist.log 2>&1
equivalence: $(FLOW)/7_place.v
	$(call equivalence,$<)

# Early sign-off of the constraints and taps on the placed DEF
early: $(FLOW)/7_place.def
	signoff run signoff/$(TOP).toml --early $<

# Sign-off of the lock, the design description, the testbench and its coverage
SIGNOFF_JOBS ?= 8
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS)

# Mutants drawn into the RTL, each run through the bench until a run fails
MUTANT_JOBS ?= 10
mutants:
	signoff run signoff/$(TOP).toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants

# Continuous integration, each step counted
# Every demodulating run of a mutant takes about three minutes, and the repaired RTL's three long runs play five
# frames each, side by side, so those two steps start first and run beside the other steps, which share the rest
# of the cores.
# The patched copies and the cell models are made before, so that no two steps make them at once.
CI_STEPS = bench repair-bench place timing equivalence early check-floorplan check-floorplan-bad
CI_BACKGROUND = mutants repair-long
CI_LOG = build/ci
ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@$(MAKE) --no-print-directory repair-sources $(CHECK_CELLS)/done
	@for step in $(CI_BACKGROUND); do \
	  echo "ci: $$step, beside the other steps"; \
	  { start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step > $(CI_LOG)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	    echo "$$result $$(( $$(date +%s) - start ))" > $(CI_LOG)/$$step.result; } & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory SIGNOFF_JOBS=4 $$step; then passed=$$((passed + 1)); result=passed; else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: waiting for $(CI_BACKGROUND)"; \
	wait; \
	grep -E '^(PASS|OPEN|FAIL|ERROR) |^ +(fail|note: survivor)|^SIGNOFF' $(CI_LOG)/mutants.log || true; \
	grep -E '^(BENCH|repair-long)' $(CI_LOG)/repair-long.log | tail -8 || true; \
	for step in $(CI_BACKGROUND); do \
	  if test -f $(CI_LOG)/$$step.result; then read result seconds < $(CI_LOG)/$$step.result; else result=FAILED; seconds=0; fi; \
	  echo "ci: $$step $$result in $$seconds s"; \
	  if test "$$result" = passed; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off: every stage from an empty build folder to release 1.1's routed database, release 1.2's engineering
# change on it, the repairs on release 1.2's routed database and the repaired layout's views, whose pin orders
# sign-off compares with the committed ones, then the whole sign-off run of the repaired layout, the project's own
# checks on its routed database and the long runs of the repaired RTL
# SIGNOFF_CHECKS narrows the run to a list of checks (the verdict is then partial), and SIGNOFF_FLAGS adds
# options such as -j or --record.
SIGNOFF_CHECKS ?=
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(FLOW) $(CHECKS) $(VIEWS) $(ECO) $(REPAIR)
	$(MAKE) --no-print-directory $(FLOW)/final.gds
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory repair
	$(MAKE) --no-print-directory repair-design repair-views
	@status=0; \
	signoff run signoff/$(TOP)_eco_repair.toml $(if $(SIGNOFF_CHECKS),--only $(SIGNOFF_CHECKS)) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory repair-checks || status=1; \
	$(MAKE) --no-print-directory repair-long || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW)
include tests/checks.mk
include views.mk
include eco/eco.mk
include eco/repair/eco.mk
